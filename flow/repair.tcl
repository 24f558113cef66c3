source [file join [file dirname [info script]] common.tcl]

open_stage repair

# slew, load and fanout
# The scan enable is held at 0 by case analysis in the functional constraints, so its net is
# named for repair explicitly, or it would keep every scan flop as a load of the port.
estimate_parasitics -placement
repair_design -case_ports

set scan_enable [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]
puts "repair: scan enable port drives [llength [$scan_enable getITerms]] pins"

save_stage repair
