# gatesyn tools/synth.tcl OUT_DIR THREADS SDC RTL_FILES..
lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

# slow corner libraries, macros last
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {L R SL} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        set found [glob $lib_dir/asap7sc7p5t_${family}_${vt}VT_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "expected one $family ${vt}VT SS library, found: $found" }
        lappend libraries {*}$found
    }
}
set macros {fakeram_256x64 fakeram7_256x34 fakeram7_64x256}
foreach macro $macros { lappend libraries $lib_dir/$macro.lib }
foreach library $libraries { read_liberty $library }
set listing [open $out_dir/libraries.txt w]
puts $listing [join $libraries \n]
close $listing

# wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach macro $macros { read_lef $platform/lef/$macro.lef }
flow_source $platform/setRC.tcl

# cells the layout can use
# the platform's bars on the smallest cells, and scan flops, which the layout swaps in
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF*}
# flops without a scan twin: DFFHQx4 has Q where SDFH has only QN, and latches and falling-edge flops are unused
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*}

# layout estimate
# the leakage price of the leakiest threshold twin holds SLVT well under a quarter of the cells, and
# paths between registers are built 5% longer than the constraints' derate, as margin for the layout
set_layout_estimate -figures {leak_price 0.04 derate 0.05}

# registers as the RTL names them, same polarity, so that sign-off pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# design and constraints
read_rtl -top rce {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, also those held open; rce_clock_gate names its cell u_icg
set gates [get_cells -hierarchical *.u_icg]
if {![llength $gates]} { error "no clock gate cell u_icg found" }
set_dont_touch $gates

synthesize -effort high -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_check_types > $out_dir/design_rules.txt

# cell counts by kind and threshold
set counts [dict create all 0 logic 0 buffers 0 inverters 0 ties 0 flops 0 clock_gates 0 macros 0 L 0 R 0 SL 0]
set area [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict incr counts macros
        dict set area macros [expr {[dict get $area macros] + [get_property $cell area]}]
        continue
    }
    dict incr counts all
    dict set area cells [expr {[dict get $area cells] + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { dict incr counts $vt }
    if {[string match ICG* $master]} {
        dict incr counts clock_gates
    } elseif {[string match *DFF* $master]} {
        dict incr counts flops
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    } else {
        dict incr counts logic
    }
}
set slvt_share [expr {[dict get $counts SL] / double(max(1, [dict get $counts all]))}]
set summary [open $out_dir/summary.txt w]
dict for {name value} $counts { puts $summary "$name $value" }
puts $summary [format "slvt_share %.4f" $slvt_share]
puts $summary [format "cell_area_um2 %.1f" [dict get $area cells]]
puts $summary [format "macro_area_um2 %.1f" [dict get $area macros]]
close $summary

# the specification allows SLVT on at most a quarter of the cells
if {$slvt_share > 0.25} {
    puts stderr [format "SLVT on %.1f%% of the cells, over the 25%% allowed: no netlist written" [expr {100 * $slvt_share}]]
    exit 1
}

# netlist
write_netlist $out_dir/rce.v
write_register_record $out_dir/registers.tsv
