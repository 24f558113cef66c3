source [file join [file dirname [info script]] common.tcl]

set frozen_odb [setting_from_env ECO_FROZEN_ODB build/layout/15_finish.odb]
set plan_file [setting_from_env ECO_PLAN [file join $results_dir plan.txt]]

read_libraries $timing_corners
read_db $frozen_odb
set ::clock_tree_built 1
read_constraints $timing_corners
read_parasitics_model
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die_before [[$block getDieArea] ll]
lappend die_before {*}[[$block getDieArea] ur]

# placement status of every cell before the change, to lock them around legalization
set status_before {}
foreach inst [$block getInsts] {
  dict set status_before [$inst getName] [list [$inst getPlacementStatus] [$inst getMaster]]
}

remove_fillers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc touch_net {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

# edits of the plan
set touched_nets {}
set added {}
set spares_used {}
set removed {}
set plan [open $plan_file]
while {[gets $plan line] >= 0} {
  set words [split [string trim $line]]
  switch -- [lindex $words 0] {
    spare {
      # a spare leaves its tie cells and its dont_touch, which would keep repairs off it
      set inst [find_inst [lindex $words 1]]
      $inst setDoNotTouch 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          touch_net [$iterm getNet]
          $iterm disconnect
        }
      }
      lappend spares_used $inst
    }
    create {
      lassign $words - name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco: no cell $master_name"
      }
      set inst [odb::dbInst_create $block $master $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    connect {
      lassign $words - name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
      }
      touch_net [$iterm getNet]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      set net [find_net $net_name]
      $iterm connect $net
      touch_net $net
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        touch_net [$iterm getNet]
      }
      lappend removed [lindex $words 1]
      odb::dbInst_destroy $inst
    }
    "" {}
    default {
      error "eco: unknown plan line: $line"
    }
  }
}
close $plan
global_connect
puts "eco: [llength $spares_used] spares used, [llength $added] cells added, [llength $removed] removed, [dict size $touched_nets] nets touched"

# nets left without a pin go
set emptied 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $emptied nets left without pins were removed"

# New cells are placed near their loads. Every other cell is locked while they are legalized,
# so that only they move.
proc lock_old_cells {} {
  set locked 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::status_before $name] && [$inst getMaster] eq [lindex [dict get $::status_before $name] 1]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  return $locked
}

proc unlock_old_cells {} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $::status_before [$inst getName]] 0]
    }
  }
}

proc moved_cell_nets {locations} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
          touch_net [$iterm getNet]
        }
      }
    }
  }
}

proc cell_locations {} {
  set locations {}
  foreach inst [$::block getInsts] {
    dict set locations [$inst getName] [$inst getLocation]
  }
  return $locations
}

# Timing of the change on placement estimates. Every unchanged cell is held dont_touch meanwhile,
# so that only the new cells and the spares in use are sized and only their nets are buffered.
set held 0
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $status_before [$inst getName]] && [lsearch -exact $spares_used $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
    incr held
  }
}
puts "eco: $held unchanged cells held for the repair of the change"
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin -copy_registers off
report_corner_timing eco_placed
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

set locations [cell_locations]
puts "eco: [lock_old_cells] cells locked"
detailed_placement
unlock_old_cells
check_placement -verbose
moved_cell_nets $locations

# the touched nets are routed again from scratch
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
puts "eco: wires of [destroy_wires [dict keys $touched_nets]] nets destroyed"
global_route -end_incremental -congestion_report_file [file join $results_dir eco_congestion.rpt]

set_thread_count $route_threads
set drc_report [file join $results_dir eco_route_drc.rpt]
detailed_route -output_drc $drc_report
puts "eco: router markers after the incremental route: [drc_markers $drc_report]"

# timing repair on extracted wires, with the flow's margins
repair_extracted $setup_margin $routed_hold_margin $drc_report
report_corner_timing eco_routed

# fill and the views
set fillers {}
foreach flavour $vt_flavours {
  foreach cell $filler_cells {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
set finish_drc [file join $results_dir eco_finish_drc.rpt]
detailed_route -check_only -output_drc $finish_drc
puts "eco: router markers after fill: [drc_markers $finish_drc]"

set die_after [[$block getDieArea] ll]
lappend die_after {*}[[$block getDieArea] ur]
if {$die_after ne $die_before} {
  error "eco: the die changed from $die_before to $die_after"
}

write_db [file join $results_dir $design.odb]
write_def [file join $results_dir $design.def]
write_verilog [file join $results_dir ${design}_routed.v]
