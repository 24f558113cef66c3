source [file join [file dirname [info script]] common.tcl]

open_stage detail_place

detailed_placement

# Repair buffers that landed over macros were pushed up to 35 um off by legalizing, which
# left their nets over the slew limit, so the limits are repaired once more from legal places.
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# placed timing at the slow corner
estimate_parasitics -placement
set report [file join $results_dir detail_place_timing.rpt]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -digits 1 >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_wns -digits 1
report_tns -min -digits 1
report_wns -min -digits 1
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_wns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report

save_stage detail_place
