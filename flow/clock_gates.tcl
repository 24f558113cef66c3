# Clock gates merged by bank. Gates that share their enable, test enable and clock form one bank,
# since synthesis splits a wide enable over gates of a few flops each. The bank's flops are moved to
# its first gate, which is placed at their centre, and the other gates are removed. The tree above
# then reaches one gate a bank, and the tree builder buffers the flops below each gate, so that all
# of that part of the tree stops with its gate.

# the net ahead of the buffers and inverters that repairs put on it, and whether they invert
proc gate_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName] kind]} {
      break
    }
    set inverted [expr {$inverted ^ ($kind eq "INV")}]
    set net [[$driver findITerm A] getNet]
  }
  return [list [expr {$net eq "NULL" ? "" : [$net getName]}] $inverted]
}

proc gate_instances {block} {
  return [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
}

set block [ord::get_db_block]

# banks
set banks [dict create]
foreach inst [gate_instances $block] {
  dict lappend banks [lmap pin {ENA SE CLK} {gate_source [[$inst findITerm $pin] getNet]}] $inst
}

set gates_before 0
foreach key [lsort [dict keys $banks]] {
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $banks $key]]
  incr gates_before [llength $gates]
  set gate [lindex $gates 0]
  set net [[$gate findITerm GCLK] getNet]
  set xs 0
  set ys 0
  set count 0
  foreach other $gates {
    foreach iterm [[[$other findITerm GCLK] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        incr xs $x
        incr ys $y
        incr count
      }
    }
  }
  foreach other [lrange $gates 1 end] {
    set other_net [[$other findITerm GCLK] getNet]
    odb::dbInst_destroy $other
    odb::dbNet_destroy $other_net
  }
  if {$count > 0} {
    set master [$gate getMaster]
    $gate setLocation [expr {$xs / $count - [$master getWidth] / 2}] [expr {$ys / $count - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
  }
}
detailed_placement
puts "clock gates: $gates_before gates merged into [dict size $banks], one a bank"

# Sizes by load, once the tree stands: the smallest gate whose load keeps the slew within the aim.
# The gates then keep their sizes, as the tree's buffers do.
proc size_clock_gates {block sizes_by_load} {
  estimate_parasitics -placement
  set sizes [dict create]
  foreach {name most} $sizes_by_load {
    dict set sizes $name 0
  }
  set over {}
  foreach gate [gate_instances $block] {
    set load [get_property [get_nets [[[$gate findITerm GCLK] getNet] getName]] capacitance]
    foreach {name most} $sizes_by_load {
      if {$load <= $most} {
        break
      }
    }
    if {$load > $most} {
      lappend over [format "%s (%.1f fF)" [$gate getName] $load]
    }
    $gate swapMaster [[ord::get_db] findMaster $name]
    $gate setDoNotTouch 1
    dict incr sizes $name
  }
  detailed_placement
  puts "clock gates: [llength [gate_instances $block]] gates, by size [join [lmap {name count} $sizes {format %s=%d $name $count}] {, }]"
  if {[llength $over] > 0} {
    puts "clock gates: over the largest gate's load: [join $over {, }]"
  }
}
