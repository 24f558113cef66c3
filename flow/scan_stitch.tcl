source [file join [file dirname [info script]] common.tcl]

open_stage scan_stitch

set block [ord::get_db_block]

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port of a register, traced back through buffers, inverters and clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [$driver getName]
    }
    set cell [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set iterm [$cell findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# scan flops by clock
set domain [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port $inst]
  if {![dict exists $scan_chains_by_clock $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
  }
  dict set domain $inst $clock
  dict lappend flops $clock $inst
}

# A synchronizer's first stage takes its D straight from a register of the other clock. No
# chain may end on one, because its output would then reach a scan output port.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    return 0
  }
  set source [$driver getInst]
  return [expr {[dict exists $::domain $source] && [dict get $::domain $source] ne [dict get $::domain $inst]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# drops the cells that drove a port's old net, now that nothing reads it
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_drivers $input
    }
  }
}

# Each clock's flops are ordered along a serpentine over horizontal bands of the die and cut
# into equal runs, one a chain, so that each chain stays in one area and its links are short.
set band [expr {round($scan_band * [$block getDbUnitsPerMicron])}]
set report [open [file join $results_dir scan_chains.txt] w]
dict for {clock chains} $scan_chains_by_clock {
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  set keyed {}
  foreach inst [dict get $flops $clock] {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set total [llength $ordered]
  set count [llength $chains]
  for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set members [lrange $ordered $first $last]

    # start at the end nearer the chain's scan input
    set in_box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lassign [centre [lindex $members 0]] x0 y0
    lassign [centre [lindex $members end]] x1 y1
    if {abs($x1 - [$in_box xMin]) + abs($y1 - [$in_box yMin]) < abs($x0 - [$in_box xMin]) + abs($y0 - [$in_box yMin])} {
      set members [lreverse $members]
    }
    for {set i [expr {[llength $members] - 1}]} {$i > 0 && [first_stage [lindex $members $i]]} {incr i -1} {}
    if {$i != [llength $members] - 1} {
      set tail [lindex $members $i]
      set members [concat [lreplace $members $i $i] [list $tail]]
    }

    # scan_in, SI ... QN, SI ... QN, scan_out
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $net
      set net [output_net $inst]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $net
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    puts $report [format "chain %d clock %s flops %d first %s last %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report
puts "scan stitch: [dict size $domain] flops on [llength [concat {*}[dict values $scan_chains_by_clock]]] chains, each inverting at every flop"

save_stage scan_stitch
