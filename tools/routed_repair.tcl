# Timing repair on extracted wires with the router's own command, which routes and extracts
# again after each round. The layout stages call this proc, so the command stays in tools/.
proc repair_extracted {setup_margin hold_margin drc_report} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -hold_args {-hold_missed_only} \
    -design_args {-case_ports} -route_args [list -output_drc $drc_report]
}
