source [file join [file dirname [info script]] common.tcl]

open_stage global_route $timing_corners

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routing stops with an error on any overflow, so detailed routing never starts from one.
global_route -congestion_report_file [file join $results_dir global_route_congestion.rpt]

estimate_parasitics -global_routing
report_corner_timing routed

# repair on the routes, rerouting only what it changed
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
if {[info exists power_setup_floor]} {
  # cells on paths with slack are made smaller by the workload's power, down to the setup floor
  price_workload_power $power_activity $power_scope
  repair_timing -recover_power 100 -setup_margin $power_setup_floor
  report_corner_timing recovered
}
# The tree stage left hold a few ps in hand, so only ends that the routes took under a
# smaller margin are padded again, rather than every end near the first margin.
repair_timing -hold -hold_margin $route_hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent
repair_test_controls
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $results_dir global_route_congestion.rpt]
check_scan_enable

estimate_parasitics -global_routing
report_corner_timing repaired
set report [file join $results_dir global_route_timing.rpt]
file delete $report
foreach corner $timing_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_hold_endpoints global_route

# the kit has no antenna rules, but the check runs so that a rule added later is seen
puts "antenna violations: [check_antennas]"

save_stage global_route
