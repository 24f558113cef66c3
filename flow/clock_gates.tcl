# Clock gates at the leaves of the tree. Gates that share their enable, test enable and clock form
# one bank. The bank's flops are cut into clusters that one gate can drive, and each cluster gets a
# gate of its own at its centre, reusing the bank's gates first, cloning more where the flops spread
# and removing those left without flops. Each gate then drives its flops with no buffer between, and
# is sized by its load from the LVT gates of drive 2 and up, as a leaf buffer of the tree would be.

proc gate_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# sinks cut at the median of the longer side until each part fits the count and the span
proc gate_clusters {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_clusters [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [gate_clusters [lrange $sorted $half end] $size $span]]
}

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

# a gate at the centre of its cluster, driving it alone
proc gate_place {gate net cluster} {
  set xs 0
  set ys 0
  foreach sink $cluster {
    lassign $sink iterm x y
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
    incr xs $x
    incr ys $y
  }
  set master [$gate getMaster]
  $gate setLocation [expr {$xs / [llength $cluster] - [$master getWidth] / 2}] \
    [expr {$ys / [llength $cluster] - [$master getHeight] / 2}]
  $gate setPlacementStatus PLACED
}

proc gate_clone {first index} {
  set block [$first getBlock]
  set gate [odb::dbInst_create $block [$first getMaster] "[$first getName]_leaf$index"]
  foreach pin {ENA SE CLK} {
    [$gate findITerm $pin] connect [[$first findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[[[$first findITerm GCLK] getNet] getName]_leaf$index"]
  $net setSigType CLOCK
  [$gate findITerm GCLK] connect $net
  return $gate
}

proc gate_sinks {gate} {
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [concat [list $iterm] [gate_centre $iterm]]
    }
  }
  return $sinks
}

proc gate_instances {block} {
  return [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cluster_span [expr {round($gate_cluster_span * $dbu)}]

# banks
set banks [dict create]
foreach inst [gate_instances $block] {
  dict lappend banks [lmap pin {ENA SE CLK} {gate_source [[$inst findITerm $pin] getNet]}] $inst
}

set gates_before 0
set gates_after 0
foreach key [lsort [dict keys $banks]] {
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $banks $key]]
  incr gates_before [llength $gates]
  set sinks [concat {*}[lmap gate $gates {gate_sinks $gate}]]
  if {[llength $sinks] == 0} {
    continue
  }
  set index 0
  foreach cluster [gate_clusters $sinks $gate_cluster_size $cluster_span] {
    set gate [expr {$index < [llength $gates] ? [lindex $gates $index] : [gate_clone [lindex $gates 0] $index]}]
    gate_place $gate [[$gate findITerm GCLK] getNet] $cluster
    incr index
  }

  # gates left without flops
  foreach gate [lrange $gates $index end] {
    set net [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
  }
  incr gates_after $index
}
detailed_placement
puts "clock gates: $gates_before gates in [dict size $banks] banks became $gates_after, one a cluster"

# The enables now reach more gates, so their nets are buffered before the loads are weighed.
repair_design

if {$gate_leaves} {
  # A leaf over the largest gate's load is cut in two, with a clone for the second half.
  set largest [lindex $gate_sizes end]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set split 0
    foreach gate [gate_instances $block] {
      set net [[$gate findITerm GCLK] getNet]
      set sinks [gate_sinks $gate]
      if {[llength $sinks] < 2 || [get_property [get_nets [$net getName]] capacitance] <= $largest} {
        continue
      }
      lassign [gate_clusters $sinks [expr {([llength $sinks] + 1) / 2}] [expr {1 << 40}]] kept moved
      gate_place $gate $net $kept
      set clone [gate_clone $gate "s[incr split]_$round"]
      gate_place $clone [[$clone findITerm GCLK] getNet] $moved
    }
    if {$split == 0} {
      break
    }
    detailed_placement
    puts "clock gates: $split leaves over $largest fF cut in two"
  }
}

# Sizes by load: the smallest gate whose load keeps the slew within the aim, once the tree stands.
# The gates then keep their sizes, as the tree's buffers do.
proc size_clock_gates {block sizes_by_load} {
  estimate_parasitics -placement
  set sizes [dict create]
  foreach {name most} $sizes_by_load {
    dict set sizes $name 0
  }
  foreach gate [gate_instances $block] {
    set load [get_property [get_nets [[[$gate findITerm GCLK] getNet] getName]] capacitance]
    foreach {name most} $sizes_by_load {
      if {$load <= $most} {
        break
      }
    }
    $gate swapMaster [[ord::get_db] findMaster $name]
    $gate setDoNotTouch 1
    dict incr sizes $name
  }
  detailed_placement
  puts "clock gates: [llength [gate_instances $block]] gates, by size [join [lmap {name count} $sizes {format %s=%d $name $count}] {, }]"
}
