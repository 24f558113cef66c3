source [file join [file dirname [info script]] common.tcl]

set view [setting_from_env VIEW abstract]
set views_dir [setting_from_env VIEWS_DIR build/views]
file mkdir $views_dir

# One corner a session: with several loaded, a fast view takes the slow clock-to-output.
set corner [setting_from_env VIEW_CORNER $corner]
read_libraries
read_db [file join $results_dir $design.odb]
set ::clock_tree_built 1

if {$view eq "sdc"} {
  # The parasitics come first, so that the port budgets take their reference pins from the
  # routed clock tree as the views give it.
  read_spef [file join $views_dir $design.spef]
  set mode [setting_from_env VIEW_MODE func]
  read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
  set_propagated_clock [all_clocks]
  set figures [setting_from_env VIEW_FIGURES ""]
  if {$figures ne ""} {
    write_timing_figures $figures
  }
  set written [setting_from_env VIEW_WRITTEN_SDC ""]
  if {$written ne ""} {
    write_sdc -digits 4 $written
  }
} else {
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_parasitics_model
}

if {$view eq "abstract"} {
  write_abstract_lef [file join $views_dir $design.lef]
  extract_parasitics
  write_spef [file join $views_dir $design.spef]
} elseif {$view eq "liberty"} {
  extract_parasitics -for_timing
  write_timing_model -library_name ${design}_[string tolower $corner] \
    [file join $views_dir ${design}_[string tolower $corner].lib]
} elseif {$view ne "sdc"} {
  error "views: no view $view"
}
