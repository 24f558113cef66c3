source [file join [file dirname [info script]] common.tcl]

open_stage scan_swap

set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm $scan_enable_port]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $scan_enable
}

# Each plain flop is rebuilt as the scan flop of the same drive and flavour, under its own name,
# with the scan enable joined and the scan input left for stitching. Flops with an asynchronous
# clear (the reset synchronizers) have no scan twin and are left as they are.
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(R|L|SL)$} $old_master -> base flavour]} {
    continue
  }
  set index [lsearch -exact $scan_swap $base]
  if {$index < 0 || $index % 2 != 0} {
    error "no scan flop for $old_master ([$inst getName])"
  }
  set new_master [$db findMaster "[lindex $scan_swap [expr {$index + 1}]]_ASAP7_75t_$flavour"]
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    [$new findITerm $pin] connect $net
  }
  [$new findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates that synthesis inferred come with their test enable tied low. It is joined to the scan
# enable, so that shift clocks every flop behind them, and tie cells left without a load are removed.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      }
    }
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
}
foreach inst [lsort -unique $ties] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
  }
}
if {$joined > 0} {
  puts "scan swap: $joined clock gates joined to $scan_enable_port"
}
global_connect

# every other register must already be a scan flop or a synchronizer's clearing flop
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![regexp {^DFFASRHQN} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left] > 0} {
  error "registers without a scan flop: [join [lrange $left 0 19] {, }]"
}
puts "scan swap: $swapped flops"

save_stage scan_swap
