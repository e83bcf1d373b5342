source [file join [file dirname [info script]] stage.tcl]
save_stage 3_5_place_dp placement
