source [file join [file dirname [info script]] common.tcl]

open_stage global_place

source [file join [file dirname [info script]] regions.tcl]

# reset synchronizers by their pins
# A reset's fall reaches the outputs that it masks through its synchronizer's clear, a path that
# sign-off does not time. Left to the placer, the synchronizer sits at the centre of its thousands
# of loads, and the wire from the pin to it takes most of that path.
set block [ord::get_db_block]
foreach {prefix pin_name} $reset_sync_at_pin {
  set bterm [$block findBTerm $pin_name]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set cells [lsort [lmap inst [$block getInsts] {
    if {![string match "${prefix}.*" [string map {\\ ""} [$inst getName]]]} continue
    set inst
  }]]
  if {[llength $cells] == 0} {
    error "reset_sync_at_pin: no instance matches $prefix"
  }
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }

  # the row nearest the pin with a free span centred on it
  set rows [lsort -command [list apply {{pin_y a b} {
    set da [expr {abs([[$a getBBox] yMin] - $pin_y)}]
    set db [expr {abs([[$b getBBox] yMin] - $pin_y)}]
    expr {$da < $db ? -1 : ($da > $db ? 1 : 0)}
  }} $pin_y] [$block getRows]]
  set placed 0
  foreach row $rows {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set start [expr {[$row_box xMin] + (($pin_x - $width / 2 - [$row_box xMin]) / $site_width) * $site_width}]
    set taken {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} continue
      set box [$inst getBBox]
      if {[$box yMax] <= [$row_box yMin] || [$box yMin] >= [$row_box yMax]} continue
      lappend taken [list [$box xMin] [$box xMax]]
    }
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set left [expr {$start + $step * 4 * $site_width}]
      set right [expr {$left + $width}]
      if {$left < [$row_box xMin] || $right > [$row_box xMax]} continue
      set clear 1
      foreach span $taken {
        if {[lindex $span 0] < $right && [lindex $span 1] > $left} {
          set clear 0
          break
        }
      }
      if {$clear} break
    }
    if {!$clear} continue
    set x $left
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    puts [format "reset_sync_at_pin: %d cells of %s at (%.3f, %.3f) by %s" [llength $cells] $prefix \
      [expr {$left / $micron}] [expr {[$row_box yMin] / $micron}] $pin_name]
    set placed 1
    break
  }
  if {!$placed} {
    error "reset_sync_at_pin: no free span for $prefix by $pin_name"
  }
}

# A soft hold places once inside the regions, then drops them and goes on from those places
# with timing, so that the units start where the data flow puts them but may move.
if {$region_hold eq "soft" && [llength [[ord::get_db_block] getRegions]] > 0} {
  global_placement -density $place_density -random_seed $random_seed
  foreach group [[ord::get_db_block] getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
  }
  global_placement -timing_driven -incremental -density $place_density -random_seed $random_seed
} else {
  global_placement -timing_driven -density $place_density -random_seed $random_seed
}

# the synchronizers stay where they were put, but legalization may shift them once resized
foreach {prefix pin_name} $reset_sync_at_pin {
  foreach inst [$block getInsts] {
    if {[string match "${prefix}.*" [string map {\\ ""} [$inst getName]]]} {
      $inst setPlacementStatus PLACED
    }
  }
}

save_stage global_place
