# inputs and outputs
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design rce
set platform_dir [setting_from_env PLATFORM_DIR [file join [setting_from_env FLOW_HOME /opt/orfs/flow] platforms asap7]]
set netlist [setting_from_env NETLIST build/synth/rce.v]
set func_sdc [setting_from_env FUNC_SDC constraints/rce_func.sdc]
set shift_sdc [setting_from_env SHIFT_SDC constraints/rce_shift.sdc]
set results_dir [setting_from_env RESULTS_DIR build/layout]
set threads 4

set stages {floorplan macros pins taps grid scan_swap global_place scan_stitch repair detail_place
  spares cts global_route detail_route finish}

# libraries
set vt_flavours {R L SL}
set corner SS
set library_releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set macro_masters {fakeram_256x64 fakeram7_256x34 fakeram7_64x256}

# floorplan
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_margin 2.16

# The outline is fixed at the second RTL freeze: 46% starting utilization of the L's core over the
# synthesized cells and the macros gives a square box of 275.80 um, taken up to the site and row
# grid, with the notch at its shares rounded to the grid (doc/plan.rst, sizes and margins).
set die_width 275.832
set die_height 275.940
set notch_width 110.322
set notch_height 124.200
set notch_width_share 0.40
set notch_height_share 0.45
set utilization 46.0
set utilization_tolerance 0.5

# macros
set macro_counts {fakeram_256x64 8 fakeram7_256x34 2 fakeram7_64x256 8}
set macro_halo 2.16
set staging_channel 21.6
set staging_clearance_north 10.8
set staging_row_gap 4.32
set staging_band ""
set vector_channel 10.8
set vector_gap 2.16
set vector_clearance_north 2.16
set vector_row_gap 4.32
# pairs of each row from the notch westwards: the tag pair and the vector slices
set vector_rows {{tags 0 1} {2 3}}
set allowed_orientations {R0 MY}

# pins: edge, span as shares of the edge from its west or south end, order, ports
# Interleaved groups spread each bus over the whole span, so that the R and W data bits of
# each byte lie together under the staging macros.
set pin_layer_horizontal_edge M5
set pin_layer_vertical_edge M4
set pin_depth 0.084
set strap_clearance 0.1
set pin_groups {
  south       0.02  0.22  in_turn     {axi_arid axi_araddr axi_arlen axi_arsize axi_arburst axi_arvalid
                                       axi_arready axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst
                                       axi_awvalid axi_awready axi_rid axi_rresp axi_rlast axi_rvalid
                                       axi_rready axi_bid axi_bresp axi_bvalid axi_bready}
  south       0.24  0.49  interleaved {axi_rdata[127:0] axi_wdata[127:0] axi_wstrb[15:0]}
  south       0.495 0.505 in_turn     {clk rst_n}
  south       0.51  0.98  interleaved {axi_rdata[255:128] axi_wdata[255:128] axi_wstrb[31:16]
                                       axi_wlast axi_wvalid axi_wready}
  west        0.30  0.55  in_turn     {hz_rd_valid hz_rd_addr hz_rd_block hz_wr_valid hz_wr_addr hz_wr_block}
  west        0.78  0.98  in_turn     {reg_clk reg_rst_n reg_req reg_ack reg_we reg_addr reg_wdata reg_rdata
                                       scan_en test_mode scan_in scan_out}
  notch_west  0.02  0.13  in_turn     {req_valid req_ready req_data}
  notch_south 0.02  0.20  in_turn     {req_written_valid req_written_id cpl_valid cpl_id cpl_status}
}

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set row_min_width 2.16

# power grid
# straps: width, spacing of the VDD and VSS pair, pitch, offset
# layer rc: resistance and capacitance per um, in the libraries' kohm and fF
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {0.12 0.072 5.4 0.3}
set strap_m6 {0.288 0.096 5.4 0.513}
set strap_m7 {0.544 0.16 10.8 1.2}
# The top straps stand twice as dense as the bumps need, near the layers' 2 um width limit, because
# the static drop with one 1.6 um strap pair each 21.6 um reached 3.9% on VSS in the west arm beside
# the notch, over 35 um from the nearest VSS bump.
set strap_m8 {1.8 1.0 10.8 4.0}
set strap_m9 {1.8 1.0 10.8 4.0}
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114
set rc_m8 {0.0084 0.0}
set rc_m9 {0.0089 0.0}
set supply_pin_layer M9

# scan
set scan_chains 8
set scan_chains_by_clock {clk {0 1 2 3 4 5 6} reg_clk {7}}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_enable_port scan_en
set scan_enable_fanout 32
set scan_band 6.48

# routing layers, M8 and M9 for the supplies alone
set signal_layers M1-M7
set route_signal_layers M2-M7
set route_clock_layers M4-M7

# placement
set place_density 0.60
set random_seed 1

# reset synchronizers
# Pairs of a synchronizer's instance prefix and its reset pin. Each listed synchronizer, with its
# select, is placed in the core row nearest its pin before global placement and held there. Left to
# the placer, the core reset's fall reached req_ready 1.118 ns after rst_n in the frozen design (run
# 59), over the specification's 1.0 ns.
set reset_sync_at_pin {u_core_reset rst_n}

# placement regions
# The hazard table is held against the west edge in front of its lookup pins, and the lookup
# contexts under the lower row of vector macros beside the cache's lookup pipeline. Regions that
# hold each slot's move contexts, pool and R write queue beside its staging macros cost 26% more
# wire and four times the crowded routing edges with no gain in slack, so they are left out.
# A soft hold places once inside the regions and then goes on without them.
set place_regions [setting_from_env PLACE_REGIONS {hazard lookup}]
set region_hold [setting_from_env REGION_HOLD soft]
set region_fill 0.5
set slot_region_reach 10.8
set hazard_region_reach 10.8

# spare cells
# Clusters go where the ECO is expected: the hazard table first, then each slot's sequencer.
# Each entry names the registers whose spread the clusters follow, and how many clusters.
set spare_clusters {hazard {u_hazard.*} 5 slot {g_slot*.u_slot.*} 3 intake {u_intake.*} 1}
set spare_cluster_cells {NAND2x2 4 NOR2x2 4 INVx2 4 BUFx4 3 AND2x2 2 OR2x2 2 AO21x1 2 AO22x1 2
  OA21x2 2 OA22x2 2 XOR2x2 2 XNOR2x2 1 SDFHx1 3}
set spare_flavour R
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_tie_fanout 24
set spare_pitch {1.62 0.54}

# clock tree
set timing_corners {SS FF}
set port_buffer BUFx4_ASAP7_75t_R
set case_held_ports {scan_en test_mode}
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_max_skew 40
set cts_max_slew 70
set cts_sink_cluster_size 24
set cts_sink_cluster_diameter 30
set setup_margin 10
# Hold margins from scripts/hold_margin.py, which compares each stage's hold slack at SS and FF
# with sign-off's endpoint by endpoint. Run 7 set the tree's margin (its differences cover 99% of
# the ends within 50 ps of slack at 11.7 ps). In the second outline (run 20) the R capture
# registers at the south edge read up to 10.6 ps better in the routed stage and 12.0 ps in the
# global routes than in sign-off, so those margins take the new differences, each with 1 ps more,
# rounded up.
set hold_margin 13
set hold_buffer_percent 10

# global route
set route_hold_margin 14
set route_adjustments {M2 0.4 M3 0.3 M4 0.25 M5 0.25 M6 0.2 M7 0.2}

# detailed route
set route_threads 4
set routed_hold_margin 12

# finish
# each threshold flavour has its own implant, so its rows need fillers of the same flavour
set filler_cells {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}

# a speed grade's own settings, read over these
set grade_settings [setting_from_env GRADE_SETTINGS ""]
if {$grade_settings ne ""} {
  source $grade_settings
}
