source [file join [file dirname [info script]] common.tcl]

open_stage pins

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# outline and notch corner
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
lassign [notch_corner] corner_x corner_y

# edge: start along the edge, length, direction of travel, fixed coordinate, side the die lies on
set edges [dict create \
  south       [list 0 $die_width x 0 1] \
  west        [list 0 $die_height y 0 1] \
  notch_west  [list $corner_y [expr {$die_height - $corner_y}] y $corner_x -1] \
  notch_south [list $corner_x [expr {$die_width - $corner_x}] x $corner_y -1]]

# port bits by bus, lowest bit first
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}

proc port_bits {entry} {
  set low 0
  set high -1
  if {![regexp {^([^\[]+)\[([0-9]+):([0-9]+)\]$} $entry -> base high low]} {
    set base $entry
  }
  if {![dict exists $::buses $base]} {
    error "pin group names $base, which is no port"
  }
  set bits {}
  foreach item [lsort -integer -index 0 [dict get $::buses $base]] {
    lassign $item bit name
    if {$high < 0 || ($bit >= $low && $bit <= $high)} {
      lappend bits $name
    }
  }
  return $bits
}

proc interleave {lists} {
  set keyed {}
  foreach bits $lists {
    set count [llength $bits]
    for {set i 0} {$i < $count} {incr i} {
      lappend keyed [list [expr {($i + 0.5) / $count}] [lindex $bits $i]]
    }
  }
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

set placed [dict create]
foreach {edge from to order entries} $pin_groups {
  lassign [dict get $edges $edge] start length axis fixed inward
  if {$axis eq "x"} {
    set layer_name $pin_layer_horizontal_edge
  } else {
    set layer_name $pin_layer_vertical_edge
  }
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$axis eq "x"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set low [expr {$start + round($from * $length)}]
  set high [expr {$start + round($to * $length)}]
  set free [lmap track $tracks {expr {$track >= $low && $track <= $high ? $track : [continue]}}]

  # Pins on the vertical strap layer keep clear of the M5 strap pairs, which the grid stage lays
  # from the core's west edge and which reach the die's notch edge.
  if {$layer_name eq "M5"} {
    lassign $strap_m5 strap_width strap_spacing strap_pitch strap_offset
    set pair_start [expr {$core_margin + $strap_offset - $strap_clearance}]
    set pair_width [expr {2 * $strap_width + $strap_spacing + 2 * $strap_clearance}]
    set free [lmap track $free {
      set phase [expr {fmod(double($track) / $dbu - $pair_start, $strap_pitch)}]
      expr {$phase >= 0 && $phase <= $pair_width ? [continue] : $track}
    }]
  }

  set lists [lmap entry $entries {port_bits $entry}]
  if {$order eq "interleaved"} {
    set names [interleave $lists]
  } else {
    set names [concat {*}$lists]
  }
  set count [llength $names]
  if {$count > [llength $free]} {
    error "$edge from $from to $to has [llength $free] $layer_name tracks for $count pins"
  }

  set depth [expr {round($pin_depth * $dbu)}]
  set width [$layer getWidth]
  set centre [expr {$fixed + $inward * $depth / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set track [lindex $free [expr {int(($i + 0.5) * [llength $free] / $count)}]]
    if {$axis eq "x"} {
      set location [list [expr {double($track) / $dbu}] [expr {double($centre) / $dbu}]]
      set size [list [expr {double($width) / $dbu}] $pin_depth]
    } else {
      set location [list [expr {double($centre) / $dbu}] [expr {double($track) / $dbu}]]
      set size [list $pin_depth [expr {double($width) / $dbu}]]
    }
    set name [lindex $names $i]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    dict set placed $name $edge
  }
  puts [format "pins: %-11s %5d from %.3f to %.3f on %s" $edge $count $from $to $layer_name]
}

set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "ports in no pin group: [join $missing { }]"
}

save_stage pins
