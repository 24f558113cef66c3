source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
file mkdir $results_dir

proc library_files {} {
  global platform_dir vt_flavours corner macro_masters
  set lefs [list [file join $platform_dir lef asap7_tech_1x_201209.lef]]
  set libs {}
  foreach flavour $vt_flavours {
    lappend lefs [file join $platform_dir lef asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*]]
    }
  }
  foreach master $macro_masters {
    lappend lefs [file join $platform_dir lef $master.lef]
    lappend libs [file join $platform_dir lib NLDM $master.lib]
  }
  return [list $lefs $libs]
}

proc read_libraries {} {
  lassign [library_files] lefs libs
  foreach lib $libs {
    read_liberty $lib
  }
}

proc read_parasitics_model {} {
  global platform_dir rc_m8 rc_m9
  source [file join $platform_dir setRC.tcl]
  set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
  # the kit leaves the power-only layers without resistance
  set_layer_rc -layer M8 -resistance [lindex $rc_m8 0] -capacitance [lindex $rc_m8 1] -fitted
  set_layer_rc -layer M9 -resistance [lindex $rc_m9 0] -capacitance [lindex $rc_m9 1] -fitted
}

proc stage_file {stage extension} {
  global results_dir
  set index [expr {[lsearch -exact $::stages $stage] + 1}]
  return [file join $results_dir "${index}_${stage}.$extension"]
}

proc open_stage {stage} {
  global func_sdc route_signal_layers route_clock_layers
  set previous [lindex $::stages [expr {[lsearch -exact $::stages $stage] - 1}]]
  read_libraries
  read_db [stage_file $previous odb]
  read_sdc $func_sdc
  read_parasitics_model
  set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

# inner corner of the die's notch, in database units
proc notch_corner {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      return $point
    }
  }
  error "the die has no notch"
}

proc macro_instances {master} {
  set by_name {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}
