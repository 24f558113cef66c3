source [file join [file dirname [info script]] common.tcl]

# one corner a session, as sign-off times them
set timed_odb [setting_from_env ECO_TIMING_ODB [file join $results_dir $design.odb]]
set timed_corner [setting_from_env ECO_TIMING_CORNER SS]
set instance_table [setting_from_env ECO_TIMING_INSTANCES ""]
set timing_out [setting_from_env ECO_TIMING_OUT [file join $results_dir timing_$timed_corner.tsv]]

read_libraries [list $timed_corner]
read_db $timed_odb
set ::clock_tree_built 1
read_constraints [list $timed_corner]
read_parasitics_model
extract_parasitics -for_timing

set out [open $timing_out w]
foreach scene [sta::scenes] {
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set setup_total [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
  set hold_total [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]
  puts $out [format "design\t%s\t%.1f\t%.1f\t%.1f\t%.1f" [$scene name] $setup $setup_total $hold $hold_total]
}

# worst slack through each listed instance, read at its outputs, or at its data input for a register
proc worst_through {inst side} {
  set worst ""
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set sequential [[$inst getMaster] isSequential]
    if {$sequential ? [$mterm getName] ne "D" : ![$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_$side]
    if {$slack eq "" || [string is alpha $slack]} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {$instance_table ne ""} {
  set block [ord::get_db_block]
  set table [open $instance_table]
  gets $table
  while {[gets $table line] >= 0} {
    set name [lindex [split $line \t] 0]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts $out "instance\t$name\t-\t-"
      continue
    }
    set setup [worst_through $inst max]
    set hold [worst_through $inst min]
    puts $out [format "instance\t%s\t%s\t%s" $name \
      [expr {$setup eq "" ? "untimed" : [format %.1f $setup]}] [expr {$hold eq "" ? "untimed" : [format %.1f $hold]}]]
  }
  close $table
}
close $out
puts "eco timing: $timed_corner written to $timing_out"
