source [file join [file dirname [info script]] common.tcl]

open_stage finish $timing_corners

# fill, and the supplies of every cell
set fillers {}
foreach flavour $vt_flavours {
  foreach cell $filler_cells {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# fillers may not touch the routes
detailed_route -check_only -output_drc [file join $results_dir finish_drc.rpt]
puts "router markers after fill: [drc_markers [file join $results_dir finish_drc.rpt]]"

# the database and the views are written before extraction, which drops the router's patches
save_stage finish
write_db [file join $results_dir $design.odb]
write_def [file join $results_dir $design.def]
write_verilog [file join $results_dir ${design}_routed.v]

# extracted timing at each corner
extract_parasitics -for_timing
report_corner_timing extracted
set report [file join $results_dir finish_timing.rpt]
file delete $report
foreach corner $timing_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 >> $report
  report_clock_skew -scenes $corner -digits 1 >> $report
  report_clock_skew -hold -scenes $corner -digits 1 >> $report
  report_clock_latency -scenes $corner -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout >> $report

