source [file join [file dirname [info script]] stage.tcl]
save_stage 2_floorplan
