source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. tools routed_repair.tcl]
source [file join [file dirname [info script]] .. tools power_test.tcl]

set_thread_count $threads
file mkdir $results_dir

proc library_files {{library_corner ""}} {
  global platform_dir vt_flavours corner macro_masters library_releases
  if {$library_corner eq ""} {
    set library_corner $corner
  }
  set lefs [list [file join $platform_dir lef asap7_tech_1x_201209.lef]]
  set libs {}
  foreach flavour $vt_flavours {
    lappend lefs [file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    dict for {group release} $library_releases {
      lappend libs {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavour}VT_${library_corner}_nldm_${release}.lib*]]
    }
  }
  foreach master $macro_masters {
    lappend lefs [file join $platform_dir lef $master.lef]
    lappend libs [file join $platform_dir lib NLDM $master.lib]
  }
  return [list $lefs $libs]
}

# one corner by default; with several, each gets its own libraries, the macros' typical view in each
proc read_libraries {{corners {}}} {
  if {[llength $corners] == 0} {
    lassign [library_files] lefs libs
    foreach lib $libs {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach library_corner $corners {
    lassign [library_files $library_corner] lefs libs
    foreach lib $libs {
      read_liberty -corner $library_corner $lib
    }
  }
}

proc read_parasitics_model {} {
  global platform_dir rc_m8 rc_m9
  source [file join $platform_dir setRC.tcl]
  set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
  # the kit leaves the power-only layers without resistance
  set_layer_rc -layer M8 -resistance [lindex $rc_m8 0] -capacitance [lindex $rc_m8 1] -fitted
  set_layer_rc -layer M9 -resistance [lindex $rc_m9 0] -capacitance [lindex $rc_m9 1] -fitted
}

proc stage_file {stage extension} {
  global results_dir
  set index [expr {[lsearch -exact $::stages $stage] + 1}]
  return [file join $results_dir "${index}_${stage}.$extension"]
}

proc open_stage {stage {corners {}}} {
  global func_sdc route_signal_layers route_clock_layers
  set previous [lindex $::stages [expr {[lsearch -exact $::stages $stage] - 1}]]
  read_libraries $corners
  read_db [stage_file $previous odb]

  # port budgets follow the tree once it stands
  set ::clock_tree_built [expr {[lsearch -exact $::stages $stage] > [lsearch -exact $::stages cts]}]
  read_constraints $corners
  read_parasitics_model
  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
}

# The functional mode alone before the tree. Behind it, with several corners, the shift mode is
# timed beside it, so that repairs see its hold and removal checks, which the functional mode's
# case analysis and reset exceptions hide.
proc read_constraints {corners} {
  global func_sdc shift_sdc
  if {[llength $corners] == 0 || !$::clock_tree_built} {
    read_sdc $func_sdc
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
    return
  }
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  foreach corner $corners {
    lassign [library_files $corner] lefs libs
    define_scene shift_$corner -mode shift -liberty $libs
  }
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

# inner corner of the die's notch, in database units
proc notch_corner {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      return $point
    }
  }
  error "the die has no notch"
}

proc macro_instances {master} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}

# worst slack and total negative slack at each corner, in ps
proc report_corner_timing {label} {
  foreach scene [sta::scenes] {
    set line [format "timing %-12s %-3s" $label [$scene name]]
    foreach {check side} {setup max hold min} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      append line [format "  %s worst %8.1f tns %10.1f" $check $worst $total]
    }
    puts $line
  }
}

# worst hold slack of every endpoint in each scene, in ps, which the hold margins are derived from
proc report_hold_endpoints {stage} {
  set report [file join $::results_dir ${stage}_hold_endpoints.rpt]
  file delete $report
  foreach scene [sta::scenes] {
    set handle [open $report a]
    puts $handle "scene [$scene name]"
    close $handle
    report_checks -scenes [$scene name] -path_delay min -format end -group_path_count 1000000 \
      -endpoint_path_count 1 -digits 3 >> $report
  }
}

# Router markers from the router's report, since its check returns no count. The router blocks
# the notch as lying outside the die, so a pin that ends on the notch's edge meets that blockage,
# which is in neither the database nor the GDS. Such markers are counted apart, and every other
# marker stops the stage.
proc drc_markers {report} {
  lassign [notch_corner] corner_x corner_y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  set at_notch 0
  set others {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr total
      set type [string trim [lindex [split $line :] 1]]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set sources [string trim $sources]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
      set on_west [expr {$x0 <= $corner_x + 1 && $x1 >= $corner_x - 1 && $y0 >= $corner_y}]
      set on_south [expr {$y0 <= $corner_y + 1 && $y1 >= $corner_y - 1 && $x0 >= $corner_x}]
      if {[regexp {^net:\S+ obstruction:$} $sources] && ($on_west || $on_south)} {
        incr at_notch
      } else {
        lappend others "$type: $sources at $line"
      }
    }
  }
  close $file
  if {$at_notch + [llength $others] != $total} {
    error "[expr {$total - $at_notch - [llength $others]}] router markers without a box in $report"
  }
  foreach other [lrange $others 0 9] {
    puts "router marker: $other"
  }
  if {[llength $others]} {
    error "[llength $others] router markers other than the notch's blockage in $report"
  }
  return "$total, $at_notch of them between a pin on the notch's edge and the router's blockage of the notch"
}

# the scan enable must reach its flops through a buffer tree, not straight from the port
proc check_scan_enable {} {
  set net [[[ord::get_db_block] findBTerm $::scan_enable_port] getNet]
  set loads [llength [$net getITerms]]
  if {$loads > $::scan_enable_fanout} {
    error "the scan enable port drives $loads pins, over $::scan_enable_fanout"
  }
  puts "scan enable port drives $loads pins"
}

# Case analysis holds the test controls constant, so repairs see no slew on their trees and may
# rebuild them weak. Their limits are repaired with the case lifted for the while.
proc repair_test_controls {} {
  set ports [get_ports $::case_held_ports]
  unset_case_analysis $ports
  repair_design
  set_case_analysis 0 $ports
}

# Worst slacks in ps and the open ends of the timing, for holding one constraint set against another.
# An input port that drives nothing is listed apart, since check_setup counts it as an endpoint.
proc write_timing_figures {path} {
  set handle [open $path w]
  puts $handle [format "setup %.2f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $handle [format "hold %.2f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
  with_output_to_variable report {check_setup -verbose -unconstrained_endpoints -no_input_delay}
  set kind ""
  foreach line [split $report "\n"] {
    if {[string match "Warning: There are * unconstrained endpoints." $line]} {
      set kind unconstrained
    } elseif {[string match "Warning: There are * input ports missing set_input_delay." $line]} {
      set kind no_input_delay
    } elseif {[string match "Warning:*" $line]} {
      error "write_timing_figures: unexpected report line: $line"
    } elseif {$kind ne "" && [string trim $line] ne ""} {
      set name [string trim $line]
      set port [get_ports -quiet $name]
      if {$kind eq "unconstrained" && [llength $port] == 1 && [get_property $port direction] eq "input"
          && [llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]] == 0} {
        puts $handle "unread_input $name"
      } else {
        puts $handle "$kind $name"
      }
    }
  }
  close $handle
}
