source [file join [file dirname [info script]] common.tcl]

open_stage global_place

global_placement -timing_driven -density $place_density -random_seed $random_seed

save_stage global_place
