source [file join [file dirname [info script]] common.tcl]

# A fresh session on the hand-off netlist and parasitics, with no layout and no project
# constraints, reads one written view of the constraints.
set views_dir [setting_from_env VIEWS_DIR build/views]
set corner [setting_from_env VIEW_CORNER $corner]
read_libraries
read_verilog [file join $views_dir $design.v]
link_design $design
read_spef [file join $views_dir $design.spef]
read_sdc $::env(VIEW_SDC)
write_timing_figures $::env(VIEW_FIGURES)
