source [file join [file dirname [info script]] common.tcl]

open_stage spares

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set ground [$block findNet VSS]

# instances by name, without the escapes of flattened buses
proc matching_centres {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $found
}

# Clusters split the registers' spread along its longer side into equal runs, one cluster at the
# centre of each run, so that a large unit gets spares over its whole extent.
proc cluster_centres {pattern count} {
  set points [matching_centres $pattern]
  if {[llength $points] < $count} {
    error "spares: $pattern matches [llength $points] cells, too few for $count clusters"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set total [llength $sorted]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set run [lrange $sorted [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap point $run {lindex $point 0}]] / [llength $run]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $run {lindex $point 1}]] / [llength $run]}]
    lappend centres [list $x $y]
  }
  return $centres
}

proc new_tie {name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $::spare_tie_cell] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block "${name}_low"]
  [$inst findITerm L] connect $net
  return [list $inst $net]
}

# spares: inputs on tie cells, flops on the core clock with data, scan input and
# scan enable held low, outputs open
set lattice_x [expr {round([lindex $spare_pitch 0] * $dbu)}]
set lattice_y [expr {round([lindex $spare_pitch 1] * $dbu)}]
set per_cluster [tcl::mathop::+ {*}[dict values $spare_cluster_cells]]
set columns [expr {int(ceil(sqrt($per_cluster)))}]
set gates {}
set flops {}
set ties {}
set report [open [file join $results_dir spares.txt] w]
foreach {label pattern count} $spare_clusters {
  set index 0
  foreach centre [cluster_centres $pattern $count] {
    lassign $centre centre_x centre_y
    set cluster "spare_${label}_$index"
    incr index
    set slot 0
    set tie_loads $spare_tie_fanout
    set tie_count 0
    dict for {base number} $spare_cluster_cells {
      set master [$db findMaster "${base}_ASAP7_75t_$spare_flavour"]
      if {$master eq "NULL"} {
        error "spares: no cell ${base}_ASAP7_75t_$spare_flavour"
      }
      for {set i 0} {$i < $number} {incr i} {
        set x [expr {$centre_x + ($slot % $columns - $columns / 2) * $lattice_x}]
        set y [expr {$centre_y + ($slot / $columns - $columns / 2) * $lattice_y}]
        incr slot
        set inst [odb::dbInst_create $block $master "${cluster}_[string tolower $base]_$i"]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {[$mterm getSigType] eq "CLOCK"} {
            $iterm connect $clock_net
            continue
          }
          if {[$mterm getSigType] ne "SIGNAL"} {
            continue
          }
          if {$tie_loads >= $spare_tie_fanout} {
            lassign [new_tie "${cluster}_tie_$tie_count" $x $y] tie tie_net
            lappend ties $tie
            incr tie_count
            set tie_loads 0
          }
          $iterm connect $tie_net
          incr tie_loads
        }
        if {[$master isSequential]} {
          lappend flops $inst
        } else {
          lappend gates $inst
        }
      }
    }
    puts $report [format "%-16s %4d cells %2d ties at %9.3f %9.3f" $cluster $slot $tie_count \
      [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
  }
}
close $report
global_connect

foreach inst $flops {
  if {[[$inst findITerm CLK] getNet] eq "NULL"} {
    error "spares: [$inst getName] has no clock"
  }
}

# Gates and ties are kept from every later repair. Spare flops stay free, because the tree
# builder refuses a register under dont_touch.
foreach inst [concat $gates $ties] {
  set_dont_touch [get_cells [$inst getName]]
}

detailed_placement
check_placement -verbose
puts "spares: [llength $gates] gates, [llength $flops] flops, [llength $ties] tie cells"

save_stage spares
