source [file join [file dirname [info script]] common.tcl]

open_stage macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach {master count} $macro_counts {
  if {[llength [macro_instances $master]] != $count} {
    error "the netlist has [llength [macro_instances $master]] $master, the floorplan is made for $count"
  }
}

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# the core's bounding box, and the inner corner of the notch from the die's outline
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
lassign [notch_corner] corner_x corner_y
set corner_x [expr {$corner_x - [dbu $core_margin]}]
set corner_y [expr {$corner_y - [dbu $core_margin]}]

# Macro corners are put on a 2.16 um grid from the core's corner, which is a whole number of
# rows, sites and M4 tracks, so that the macro pins sit on tracks in both orientations.
set grid [dbu 2.16]

proc snap_down {value} {
  return [expr {$::core_left + (($value - $::core_left) / $::grid) * $::grid}]
}

proc snap_down_y {value} {
  return [expr {$::core_bottom + (($value - $::core_bottom) / $::grid) * $::grid}]
}

proc grid_up {length} {
  return [expr {(($length + $::grid - 1) / $::grid) * $::grid}]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# staging: two rows of four in the south band against the east edge, below the notch.
# The two macros of a slot face each other across a channel, the rows stand apart so that the
# router can pass between the pin edges' corners, the lower row stands on the band that
# holds the shifter, the W data and the R capture registers, and a strip is left under the
# notch for the completion pins.
set staging [macro_instances fakeram7_64x256]
set staging_master [[lindex $staging 0] getMaster]
set staging_width [$staging_master getWidth]
set staging_height [$staging_master getHeight]
set staging_pitch [grid_up [expr {$staging_width + [dbu $staging_channel]}]]
set slot_width [grid_up [expr {$staging_pitch + $staging_width}]]
set staging_left [snap_down [expr {$core_right - 2 * $slot_width}]]
set staging_top [expr {$corner_y - [dbu $staging_clearance_north]}]
set staging_row_pitch [grid_up [expr {$staging_height + [dbu $staging_row_gap]}]]
set staging_rows [expr {([llength $staging] + 3) / 4}]
set staging_bottom [snap_down_y [expr {$staging_top - ($staging_rows - 1) * $staging_row_pitch - $staging_height}]]

# A single row stands on the band that the shifter and the data registers need, not under the
# notch, where it would leave that band twice as deep and the 256-bit paths that much longer.
if {$staging_band ne ""} {
  set staging_bottom [expr {$core_bottom + [grid_up [dbu $staging_band]]}]
  if {$staging_bottom + ($staging_rows - 1) * $staging_row_pitch + $staging_height > $staging_top} {
    error "the staging rows do not fit between the shifter's band and the notch"
  }
}
foreach {mirrored plain} $staging {
  set slot [expr {[lsearch -exact $staging $mirrored] / 2}]
  set x [expr {$staging_left + ($slot % 2) * $slot_width}]
  set y [expr {$staging_bottom + ($slot / 2) * $staging_row_pitch}]
  place $mirrored $x $y MY
  place $plain [expr {$x + $staging_pitch}] $y R0
}

# vectors and tags: pairs in the west arm against the notch's west edge, one pair for each
# 64-bit slice with way 0 mirrored and way 1 plain, so that the slice's way select lies in
# their channel. The rows run west from the notch's west edge in the order of the settings, the
# upper row flush with the north edge and the lower row facing the lookup pipeline by the inner
# corner, with the tag pair nearest the request pins.
set vectors [macro_instances fakeram_256x64]
set tags [macro_instances fakeram7_256x34]
set vector_height [[[lindex $vectors 0] getMaster] getHeight]
set slices [expr {[llength $vectors] / 2}]
set pairs [dict create tags [list [lindex $tags 0] [lindex $tags 1]]]
for {set slice 0} {$slice < $slices} {incr slice} {
  dict set pairs $slice [list [lindex $vectors $slice] [lindex $vectors [expr {$slice + $slices}]]]
}
set row_top [expr {$core_top - [dbu $vector_clearance_north]}]
foreach row $vector_rows {
  set y [snap_down_y [expr {$row_top - $vector_height}]]
  set right $corner_x
  foreach name $row {
    lassign [dict get $pairs $name] way0 way1
    set width [[$way0 getMaster] getWidth]
    set pitch [grid_up [expr {$width + [dbu $vector_channel]}]]
    set pair_left [snap_down [expr {$right - $pitch - $width}]]
    place $way0 $pair_left $y MY
    place $way1 [expr {$pair_left + $pitch}] $y R0
    set right [expr {$pair_left - [dbu $vector_gap]}]
  }
  set row_top [expr {$y - [dbu $vector_row_gap]}]
}

# halos, kept in the database, and hard keep-outs over them for the placers
set halo [dbu $macro_halo]
foreach inst [concat $staging $vectors $tags] {
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  create_blockage -region [list [microns [expr {max([$box xMin] - $halo, $core_left)}]] \
    [microns [expr {max([$box yMin] - $halo, $core_bottom)}]] \
    [microns [expr {min([$box xMax] + $halo, $core_right)}]] \
    [microns [expr {min([$box yMax] + $halo, $core_top)}]]]
  puts [format "macro %-40s %-16s %-3s at %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

save_stage macros
