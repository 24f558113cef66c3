source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [stage_file detail_place odb]
read_sdc $func_sdc
read_parasitics_model

# every endpoint timed, every clock pin clocked, no loop
set report [file join $results_dir check_setup.rpt]
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set handle [open $report]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
  puts $findings
  error "the functional constraints leave gaps, see $report"
}

# macros placed, fixed and inside the core
set core [[ord::get_db_block] getCoreArea]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    error "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[lsearch -exact $allowed_orientations [$inst getOrient]] < 0} {
    error "macro [$inst getName] is [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
}
check_placement

# both supplies joined from every cell to the top straps
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_verilog [file join $results_dir rce_placed.v]
