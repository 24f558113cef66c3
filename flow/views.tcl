source [file join [file dirname [info script]] common.tcl]

set view [setting_from_env VIEW abstract]
set views_dir [setting_from_env VIEWS_DIR build/views]
file mkdir $views_dir

# One corner a session: with several loaded, a fast view takes the slow clock-to-output.
set corner [setting_from_env VIEW_CORNER $corner]
read_libraries
read_db [file join $results_dir $design.odb]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_parasitics_model

if {$view eq "abstract"} {
  write_abstract_lef [file join $views_dir $design.lef]
  extract_parasitics
  write_spef [file join $views_dir $design.spef]
} elseif {$view eq "liberty"} {
  extract_parasitics -for_timing
  write_timing_model -library_name ${design}_[string tolower $corner] \
    [file join $views_dir ${design}_[string tolower $corner].lib]
} else {
  error "views: no view $view"
}
