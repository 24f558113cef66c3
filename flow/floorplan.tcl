source [file join [file dirname [info script]] common.tcl]

lassign [library_files] lefs libs
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# measured area of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The die is the bounding box less the north-east notch, and the core is the die inset by the
# margin on every side, so the notch has the same size in both.
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set margin_dbu [expr {round($core_margin * $dbu)}]
set die_width [expr {round($die_width * $dbu)}]
set die_height [expr {round($die_height * $dbu)}]
set notch_width [expr {round($notch_width * $dbu)}]
set notch_height [expr {round($notch_height * $dbu)}]
foreach {name length step} [list die_width $die_width $site_dbu die_height $die_height $row_dbu \
    notch_width $notch_width $site_dbu notch_height $notch_height $row_dbu] {
  if {$length % $step} {
    error "$name is off the site and row grid"
  }
}
set core_area [expr {(double($die_width - 2 * $margin_dbu) * ($die_height - 2 * $margin_dbu) - double($notch_width) * $notch_height) / ($dbu * $dbu)}]
set corner_x [expr {$die_width - $notch_width}]
set corner_y [expr {$die_height - $notch_height}]

proc microns {values} {
  return [lmap value $values {expr {double($value) / $::dbu}}]
}

set die_polygon [microns [list 0 0 $die_width 0 $die_width $corner_y $corner_x $corner_y $corner_x $die_height 0 $die_height]]
set m $margin_dbu
set core_polygon [microns [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$corner_y - $m}] \
  [expr {$corner_x - $m}] [expr {$corner_y - $m}] [expr {$corner_x - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]]
initialize_floorplan -site $site -die_area $die_polygon -core_area $core_polygon

set die_area [expr {(double($die_width) * $die_height - double($notch_width) * $notch_height) / ($dbu * $dbu)}]
puts [format "outline: W %.3f um, H %.3f um, notch %.3f x %.3f um, L area %.1f um2" \
  [microns $die_width] [microns $die_height] [microns $notch_width] [microns $notch_height] $die_area]
puts [format "core: L area %.1f um2, cells %.1f um2, macros %.1f um2, starting utilization %.2f%% (specified %.1f%%)" \
  $core_area $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $utilization]

# routing tracks: layer, x offset and pitch, y offset and pitch
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1 0.009 0.036 0.009 0.036
  M3 0.009 0.036 0.009 0.036
  M4 0.009 0.036 0.012 0.048
  M5 0.012 0.048 0.012 0.048
  M6 0.012 0.048 0.016 0.064
  M7 0.016 0.064 0.016 0.064
  M8 0.116 0.080 0.116 0.080
  M9 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 carries seven tracks in each row height, on the cells' pin grid
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

save_stage floorplan
