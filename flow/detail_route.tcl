source [file join [file dirname [info script]] common.tcl]

open_stage detail_route $timing_corners

set_thread_count $route_threads
detailed_route -output_drc [file join $results_dir detail_route_drc.rpt]

# hold on extracted wires
# Global routes read hold up to 21 ps better than sign-off's extraction at the fast corner, so the
# ends that extraction puts under the margin are padded and rerouted here.
repair_extracted 0 $routed_hold_margin [file join $results_dir detail_route_drc.rpt]
puts "router markers: [drc_markers [file join $results_dir detail_route_drc.rpt]]"
report_corner_timing routed
report_hold_endpoints detail_route
puts "antenna violations: [check_antennas]"

save_stage detail_route
