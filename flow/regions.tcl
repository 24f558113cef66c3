set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc bounding_box {boxes} {
  lassign [lindex $boxes 0] left bottom right top
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set left [expr {min($left, $x1)}]
    set bottom [expr {min($bottom, $y1)}]
    set right [expr {max($right, $x2)}]
    set top [expr {max($top, $y2)}]
  }
  return [list $left $bottom $right $top]
}

proc instance_boxes {insts} {
  return [lmap inst $insts {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
}

# free area of a box outside the macros and their halos, in um2
proc free_area {box} {
  lassign $box x1 y1 x2 y2
  set area [expr {double($x2 - $x1) * ($y2 - $y1)}]
  set halo [dbu $::macro_halo]
  foreach inst $::macros {
    set macro [$inst getBBox]
    set width [expr {min($x2, [$macro xMax] + $halo) - max($x1, [$macro xMin] - $halo)}]
    set height [expr {min($y2, [$macro yMax] + $halo) - max($y1, [$macro yMin] - $halo)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area - double($width) * $height}]
    }
  }
  return [expr {$area / ($::dbu * $::dbu)}]
}

# Registers join their unit by name, and a logic cell joins a unit when every load it drives
# belongs to that unit, so that each region also holds the fan-in cones that serve its unit
# alone. The placer keeps other cells out of a region's box at global placement, so a region of
# registers alone would push their logic out of reach.
proc unit_members {units} {
  set members [dict create]
  set pending {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set name [plain_name $inst]
    set ::unit_of($name) none
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[$master isSequential]} {
      dict for {unit pattern} $units {
        if {[string match $pattern $name]} {
          set ::unit_of($name) $unit
          dict lappend members $unit $inst
          break
        }
      }
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        lappend loads ""
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [plain_name [$load getInst]]
        }
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    unset ::unit_of($name)
    set sinks($name) [lsort -unique $loads]
    set cell($name) $inst
    lappend pending $name
  }

  # from the registers backwards, one level of logic a pass
  while {[llength $pending] > 0} {
    set waiting {}
    foreach name $pending {
      set found ""
      set unknown 0
      foreach load $sinks($name) {
        if {$load eq ""} {
          set found none
          break
        }
        if {![info exists ::unit_of($load)]} {
          set unknown 1
          continue
        }
        if {$::unit_of($load) eq "none" || ($found ne "" && $found ne $::unit_of($load))} {
          set found none
          break
        }
        set found $::unit_of($load)
      }
      if {$unknown && $found ne "none"} {
        lappend waiting $name
        continue
      }
      set ::unit_of($name) $found
      if {$found ne "none"} {
        dict lappend members $found $cell($name)
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      break
    }
    set pending $waiting
  }
  return $members
}

proc area_of {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
  }
  return $area
}

proc place_region {name box members} {
  if {[llength $members] == 0} {
    error "region $name has no members"
  }
  lassign $box x1 y1 x2 y2
  set core [$::block getCoreArea]
  set box [list [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
    [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set registers 0
  foreach inst $members {
    $group addInst $inst
    incr registers [[$inst getMaster] isSequential]
  }
  set area [area_of $members]
  set free [free_area $box]
  puts [format "region %-8s %5d registers, %5d logic cells, %7.1f um2 in %7.1f um2 free (%.0f%%), box %s" $name \
    $registers [expr {[llength $members] - $registers}] $area $free [expr {100.0 * $area / $free}] \
    [lmap value $box {format %.2f [expr {double($value) / $::dbu}]}]]
  if {$area > $::place_density * $free} {
    error "region $name holds more than the placement density allows"
  }
}

set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] ""]
set core [$block getCoreArea]
lassign [notch_corner] corner_x corner_y
set corner_x [expr {$corner_x - [dbu $core_margin]}]
set corner_y [expr {$corner_y - [dbu $core_margin]}]

set units [dict create]
if {"slots" in $place_regions} {
  foreach inst [macro_instances fakeram7_64x256] {
    if {![regexp {^g_slot\[(\d+)\]\.} [plain_name $inst] -> slot]} {
      error "staging macro [plain_name $inst] belongs to no slot"
    }
    dict set units slot$slot "g_slot\\\[$slot\\\].u_slot.*"
  }
}
foreach {unit pattern} {hazard u_hazard.* lookup u_lookup.*} {
  if {$unit in $place_regions} {
    dict set units $unit $pattern
  }
}
if {[dict size $units] == 0} {
  return
}
set members [unit_members $units]

# side of a box against a given edge, long enough to hold its members at the region fill
proc depth_for {members length} {
  return [dbu [expr {[area_of $members] / ($::region_fill * double($length) / $::dbu)}]]
}

# slots
# The staging field, the macros' bounding box grown by the reach, is cut between the slots'
# columns and rows, and each slot's move contexts, pool and R write queue stay in its part.
if {"slots" in $place_regions} {
  set staging [macro_instances fakeram7_64x256]
  set field [bounding_box [instance_boxes $staging]]
  set reach [dbu $slot_region_reach]
  lassign $field field_left field_bottom field_right field_top
  set field [list [expr {$field_left - $reach}] [expr {$field_bottom - $reach}] \
    [expr {$field_right + $reach}] [expr {min($field_top + $reach, $corner_y)}]]
  set slot_boxes [dict create]
  foreach inst $staging {
    regexp {^g_slot\[(\d+)\]\.} [plain_name $inst] -> slot
    dict lappend slot_boxes $slot [lindex [instance_boxes [list $inst]] 0]
  }
  dict for {slot boxes} $slot_boxes {
    dict set slot_boxes $slot [bounding_box $boxes]
  }

  # cuts halfway between neighbouring columns and rows of slots
  foreach {axis low high} {x 0 2 y 1 3} {
    set spans [lsort -integer -index 0 -unique [lmap box [dict values $slot_boxes] {list [lindex $box $low] [lindex $box $high]}]]
    set cuts($axis) [list [lindex $field $low]]
    for {set i 1} {$i < [llength $spans]} {incr i} {
      lappend cuts($axis) [expr {([lindex $spans [expr {$i - 1}] 1] + [lindex $spans $i 0]) / 2}]
    }
    lappend cuts($axis) [lindex $field $high]
    set starts($axis) [lmap span $spans {lindex $span 0}]
  }

  dict for {slot box} [lsort -stride 2 -integer [dict get $slot_boxes]] {
    set column [lsearch -exact $starts(x) [lindex $box 0]]
    set row [lsearch -exact $starts(y) [lindex $box 1]]
    set part [list [lindex $cuts(x) $column] [lindex $cuts(y) $row] \
      [lindex $cuts(x) [expr {$column + 1}]] [lindex $cuts(y) [expr {$row + 1}]]]
    place_region slot$slot $part [dict get $members slot$slot]
  }
}

# hazard table, against the west edge in front of its lookup pins
if {"hazard" in $place_regions} {
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[string match hz_* [$bterm getName]]} {
      set shape [[lindex [$bterm getBPins] 0] getBBox]
      lappend pins [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  lassign [bounding_box $pins] - pins_bottom - pins_top
  set reach [dbu $hazard_region_reach]
  set bottom [expr {$pins_bottom - $reach}]
  set top [expr {$pins_top + $reach}]
  set depth [depth_for [dict get $members hazard] [expr {$top - $bottom}]]
  place_region hazard [list [$core xMin] $bottom [expr {[$core xMin] + $depth}] $top] [dict get $members hazard]
}

# lookup contexts, between the lower row of vector macros and the inner corner, with the lookup
# pipeline of the cache
if {"lookup" in $place_regions} {
  set vector_boxes [instance_boxes [macro_instances fakeram_256x64]]
  set lowest [tcl::mathfunc::min {*}[lmap box $vector_boxes {lindex $box 1}]]
  set lower_row [lsearch -all -inline -index 1 $vector_boxes $lowest]
  lassign [bounding_box $lower_row] row_left row_bottom
  set top [expr {$row_bottom - [dbu $macro_halo]}]
  set depth [depth_for [dict get $members lookup] [expr {$corner_x - $row_left}]]
  place_region lookup [list $row_left [expr {$top - $depth}] $corner_x $top] [dict get $members lookup]
}
