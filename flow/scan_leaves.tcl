# The chains stitched at placement join flops of different leaf buffers, and the skew between
# leaves puts most such links short of hold. Once the tree stands they are stitched again, so
# that the flops of one leaf follow each other.

proc scan_pass_through {inst} {
  return [expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [$inst findITerm A] ne "NULL"}]
}

# scan inputs and scan outputs that a net reaches, through buffers, which are noted as link buffers
proc scan_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[scan_pass_through $inst]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        set below [scan_sinks $next]
        if {[llength $below] > 0} {
          dict set ::link_buffers [$inst getName] $inst
          lappend found {*}$below
        }
      }
    }
  }
  return $found
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A synchronizer's first stage takes its D straight from a scan flop of the other clock. No chain
# may end on one, because its output would then reach a scan output port.
proc scan_first_stage {inst clock_of} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [[$iterm getInst] getName]
      return [expr {[dict exists $clock_of $source] && [dict get $clock_of $source] ne [dict get $clock_of [$inst getName]]}]
    }
  }
  return 0
}

# path through points from the first, nearest neighbour first, then shortened by 2-opt; a closed
# path also counts the way back to the first point
proc scan_short_path {points {closed 0}} {
  set count [llength $points]
  set left {}
  for {set i 1} {$i < $count} {incr i} {
    lappend left $i
  }
  set order {0}
  set here [lindex $points 0]
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    for {set i 0} {$i < [llength $left]} {incr i} {
      set distance [scan_distance $here [lindex $points [lindex $left $i]]]
      if {$distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lappend order [lindex $left $best]
    set here [lindex $points [lindex $left $best]]
    set left [lreplace $left $best $best]
  }

  # Reversing order[i+1..j] replaces the links (i, i+1) and (j, j+1) by (i, j) and (i+1, j+1).
  for {set pass 0} {$pass < 50} {incr pass} {
    set gained 0
    for {set i 0} {$i < $count - 2} {incr i} {
      set a [lindex $points [lindex $order $i]]
      set b [lindex $points [lindex $order [expr {$i + 1}]]]
      set ab [scan_distance $a $b]
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set c [lindex $points [lindex $order $j]]
        set before [expr {$ab}]
        set after [scan_distance $a $c]
        if {$j + 1 < $count || $closed} {
          set d [lindex $points [lindex $order [expr {($j + 1) % $count}]]]
          set before [expr {$before + [scan_distance $c $d]}]
          set after [expr {$after + [scan_distance $b $d]}]
        }
        if {$after < $before} {
          set order [concat [lrange $order 0 $i] [lreverse [lrange $order [expr {$i + 1}] $j]] \
            [lrange $order [expr {$j + 1}] end]]
          set b [lindex $points [lindex $order [expr {$i + 1}]]]
          set ab [scan_distance $a $b]
          set gained 1
        }
      }
    }
    if {!$gained} {
      break
    }
  }
  return $order
}

set block [ord::get_db_block]
set link_buffers [dict create]

# present chains, walked from their scan inputs
set chain_members [dict create]
set chain_head [dict create]
set chain_tail [dict create]
set clock_of [dict create]
dict for {clock chains} $scan_chains_by_clock {
  foreach chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "scan chains: scan_in\[$chain\] is not connected"
    }
    set net [$port getNet]
    set members {}
    while {1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        error "scan chains: chain $chain reaches [llength $sinks] scan inputs or outputs from net [$net getName]"
      }
      set sink [lindex $sinks 0]
      if {[string match *dbBTerm* $sink]} {
        break
      }
      set inst [$sink getInst]
      lappend members $inst
      dict set clock_of [$inst getName] $clock
      set net [[$inst findITerm QN] getNet]
    }
    if {[$sink getName] ne "scan_out\[$chain\]"} {
      error "scan chains: chain $chain ends at [$sink getName]"
    }

    # Both ends are joined again at their port buffers, or at the ports where they have none, and
    # the rest of the old links' buffers is removed.
    set head [$port getNet]
    set loads [$head getITerms]
    if {[llength $loads] == 1 && [scan_pass_through [[lindex $loads 0] getInst]]} {
      set head [[[lindex $loads 0] getInst] findITerm Y]
      set head [$head getNet]
    }
    dict set chain_head $chain $head
    set tail $sink
    foreach iterm [[$sink getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [scan_pass_through $inst] && [llength [[$sink getNet] getITerms]] == 1} {
        set tail [$inst findITerm A]
      }
    }
    dict set chain_tail $chain $tail
    dict set chain_members $chain $members
  }
}

set report [open [file join $results_dir scan_chains.txt] w]
set total_length 0
dict for {clock chains} $scan_chains_by_clock {
  # flops by leaf net
  set leaves [dict create]
  foreach chain $chains {
    foreach inst [dict get $chain_members $chain] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
  }

  # The leaves are shared out by their bearing from the clock's scan ports into sectors of equal
  # flop counts, and each sector is visited in a loop from the ports and back, so that no chain
  # needs a long wire to or from its ports.
  set xs 0
  set ys 0
  foreach chain $chains {
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
      incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set ports [list [expr {$xs / (2 * [llength $chains])}] [expr {$ys / (2 * [llength $chains])}]]
  set bearings {}
  dict for {name flops} $leaves {
    set xs 0
    set ys 0
    foreach inst $flops {
      lassign [scan_centre $inst] x y
      incr xs $x
      incr ys $y
    }
    set centre [list [expr {$xs / [llength $flops]}] [expr {$ys / [llength $flops]}]]
    lappend bearings [list [expr {atan2([lindex $centre 1] - [lindex $ports 1], [lindex $centre 0] - [lindex $ports 0])}] \
      $name $centre]
  }
  set total [llength [concat {*}[dict values $leaves]]]
  set count [llength $chains]
  set sectors [lrepeat $count {}]
  set seen 0
  foreach item [lsort -real -index 0 $bearings] {
    lassign $item bearing name centre
    set sector [expr {min($count - 1, (2 * $seen + [llength [dict get $leaves $name]]) * $count / (2 * $total))}]
    lset sectors $sector [concat [lindex $sectors $sector] [list [list $name $centre]]]
    incr seen [llength [dict get $leaves $name]]
  }

  # within a leaf, from the flop nearest the previous one
  set ordered {}
  foreach sector $sectors {
    set here $ports
    set path [scan_short_path [concat [list $ports] [lmap item $sector {lindex $item 1}]] 1]
    foreach index [lrange $path 1 end] {
      set flops [dict get $leaves [lindex $sector [expr {$index - 1}] 0]]
      set points [lmap inst $flops {scan_centre $inst}]
      set first 0
      for {set i 1} {$i < [llength $points]} {incr i} {
        if {[scan_distance $here [lindex $points $i]] < [scan_distance $here [lindex $points $first]]} {
          set first $i
        }
      }
      set flops [concat [list [lindex $flops $first]] [lreplace $flops $first $first]]
      set points [concat [list [lindex $points $first]] [lreplace $points $first $first]]
      foreach i [scan_short_path $points] {
        lappend ordered [lindex $flops $i]
      }
      set here [scan_centre [lindex $ordered end]]
    }
  }

  # cut into equal chains; the scan inputs are freed first, then linked again
  foreach chain $chains {
    foreach inst [dict get $chain_members $chain] {
      [$inst findITerm SI] disconnect
    }
    set tail [dict get $chain_tail $chain]
    $tail disconnect
  }
  for {set k 0} {$k < $count} {incr k} {
    set chain [lindex $chains $k]
    set members [lrange $ordered [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    for {set i [expr {[llength $members] - 1}]} {$i > 0 && [scan_first_stage [lindex $members $i] $clock_of]} {incr i -1} {}
    if {$i != [llength $members] - 1} {
      set members [concat [lreplace $members $i $i] [list [lindex $members $i]]]
    }

    set net [dict get $chain_head $chain]
    set length 0
    set previous {}
    foreach inst $members {
      [$inst findITerm SI] connect $net
      if {$previous ne ""} {
        set length [expr {$length + [scan_distance $previous [scan_centre $inst]]}]
      }
      set previous [scan_centre $inst]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$inst getName]"]
        [$inst findITerm QN] connect $net
      }
    }
    [dict get $chain_tail $chain] connect $net
    set total_length [expr {$total_length + $length}]
    puts $report [format "chain %d clock %s flops %d first %s last %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
    set leaf_changes 0
    for {set i 1} {$i < [llength $members]} {incr i} {
      if {[[[lindex $members $i] findITerm CLK] getNet] ne [[[lindex $members [expr {$i - 1}]] findITerm CLK] getNet]} {
        incr leaf_changes
      }
    }
    puts [format "scan leaves: chain %d on %s, %d flops, %d links between leaves, %.0f um of links" $chain $clock \
      [llength $members] $leaf_changes [expr {double($length) / [$block getDbUnitsPerMicron]}]]
  }
  puts "scan leaves: [dict size $leaves] leaves of $clock"
}
close $report

# buffers of the old links that now drive nothing
set removed 0
set changed 1
while {$changed} {
  set changed 0
  dict for {name inst} $link_buffers {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    dict unset link_buffers $name
    incr removed
    set changed 1
    break
  }
}
puts "scan leaves: [format %.0f [expr {double($total_length) / [$block getDbUnitsPerMicron]}]] um of links, $removed link buffers removed"
