source [file join [file dirname [info script]] stage.tcl]
save_stage 5_1_grt global_routing
