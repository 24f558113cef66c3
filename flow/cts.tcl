source [file join [file dirname [info script]] common.tcl]

open_stage cts $timing_corners

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# port buffers
# Every switching port meets a buffer alone, so its drive and load stay the neighbour's and the
# buffer's. Constant ports (the test controls) and the clock inputs are left out.
buffer_ports -buffer_cell $port_buffer
detailed_placement

# tree
# Clock wires keep the estimate from the extraction rules. A fixed clock wire value (set_wire_rc
# -clock on M5) replaces that estimate, and the tree then balanced at placement came apart at
# global routing (113 ps of skew at SS against 78 ps without it).
if {[info exists gate_sizes]} {
  source [file join [file dirname [info script]] clock_gates.tcl]
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -no_inverters \
  -max_skew $cts_max_skew -max_slew $cts_max_slew \
  -sink_clustering_size $cts_sink_cluster_size -sink_clustering_max_diameter $cts_sink_cluster_diameter
if {[info exists gate_sizes]} {
  size_clock_gates $block $gate_sizes
}

# macros on the register tree
# The tree builder hangs each macro on a leaf buffer of its own within the register tree, so the
# macros are balanced with the registers rather than given a tree apart. That is checked here:
# every macro must hang from the ungated tree of its clock.
proc ungated_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$net getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set net [[$inst findITerm clk] getNet]
    if {[ungated_source $net] ne "clk"} {
      error "clock tree: macro [$inst getName] does not hang from the ungated tree of clk"
    }
    lappend macros $inst
  }
}

# A clock of ten registers or fewer may be left without a tree, which sign-off fails.
foreach clock [all_clocks] {
  set port [$block findBTerm [get_name $clock]]
  set net [$port getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  if {$direct > 0} {
    insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer -buffer_name "[get_name $clock]_root" \
      -net_name "[get_name $clock]_root"
    puts "clock tree: [get_name $clock] had $direct registers on its port, a root buffer was added"
  }
}

source [file join [file dirname [info script]] scan_leaves.tcl]

# timing repair against the tree
# The port budgets count from the tree's mean arrival, so the constraints are read again now,
# with the shift mode beside the functional one.
set ::clock_tree_built 1
read_constraints $timing_corners
estimate_parasitics -placement
report_corner_timing tree
set latencies {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {![get_property [get_property $pin instance] is_macro]} {
    lappend latencies [get_property $pin arrival_max_rise]
  }
}
puts [format "clock tree: clk registers arrive from %.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$latencies] \
  [tcl::mathfunc::max {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
foreach inst $macros {
  puts [format "clock tree: %-48s arrives %6.1f ps" [string map {\\ ""} [$inst getName]] \
    [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]]
}

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -max_buffer_percent $hold_buffer_percent

repair_test_controls
detailed_placement
check_placement -verbose
check_scan_enable

# reports
estimate_parasitics -placement
report_corner_timing repaired
set report [file join $results_dir cts_timing.rpt]
file delete $report
foreach corner $timing_corners {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 >> $report
  report_clock_skew -scenes $corner -digits 1
  report_clock_skew -hold -scenes $corner -digits 1
  report_clock_latency -scenes $corner -digits 1
}
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_hold_endpoints cts

save_stage cts
