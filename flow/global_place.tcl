source [file join [file dirname [info script]] common.tcl]

open_stage global_place

source [file join [file dirname [info script]] regions.tcl]

# A soft hold places once inside the regions, then drops them and goes on from those places
# with timing, so that the units start where the data flow puts them but may move.
if {$region_hold eq "soft" && [llength [[ord::get_db_block] getRegions]] > 0} {
  global_placement -density $place_density -random_seed $random_seed
  foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
  global_placement -timing_driven -incremental -density $place_density -random_seed $random_seed
} else {
  global_placement -timing_driven -density $place_density -random_seed $random_seed
}

save_stage global_place
