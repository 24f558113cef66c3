Placement regions from the data flow
====================================

The rebuilt slot placed from pins and macros alone put every move context of every slot in the west arm (flops at x 34 to 38 um, y 99 to 114 um), next to the lookup contexts and far from the staging macros of slots 1 and 3 (x 166 to 256 um). The hazard table sat in the south-west corner (x 27, y 38 um), below its lookup pins, which stand on the west edge from y 78 to 143 um. The floorplan asks for each slot's move contexts and R write queue beside its staging macros, the lookup contexts with the cache's lookup pipeline, and the hazard table against the west edge in front of its pins.

The global placement stage now builds placement regions by query (``flow/regions.tcl``). A unit's registers join it by instance name (``g_slot[s].u_slot.*``, ``u_hazard.*``, ``u_lookup.*``), and a logic cell joins it when every load it drives belongs to that unit, so that a region holds the fan-in cones that serve its unit alone. The hazard region runs along the west edge over the lookup pins' span plus 10.8 um at each end, and the lookup region lies under the lower row of vector macros from the row's west edge to the inner corner. Both boxes are sized to hold their members at half density. The slot regions cut the staging macros' bounding box, grown by 10.8 um, between the slots' columns and rows.

Regions in the placer
---------------------

The placer holds a region's members inside its box and counts the free area inside it for them alone, whatever the region type: INCLUSIVE, EXCLUSIVE and SUGGESTED gave the same counts of members and other cells in a test region. There is no soft region. With the first regions the free area left to the rest of the design fell from 29,252 to 15,242 um2, and a region of registers alone pushed their logic out of the box. With the slot, hazard and lookup regions holding registers only, the tree stage started at -1709 ps of setup at SS, and with their fan-in cones added it still started at -1126 ps. The worst path after detailed placement then ran from ``g_slot[2].u_slot.promised_q[0]`` to a context of slot 1 through the dispatch logic, which belongs to no region. Both trials were stopped there.

The regions are therefore held softly: the design is placed once inside the regions without timing, the regions are removed, and timing-driven placement goes on from those places. The units start where the data flow puts them and the placer may move them.

Trials at global route
----------------------

Each trial ran from the same netlist (the trial synthesis of the rebuilt RTL) through the tree and global route with the flow's repairs. Setup is at SS and hold at FF after the global route stage's repair. Crowded edges are the global router's count of gcell edges over the adjusted capacity, all with free tracks, so no trial had real overflow.

================================  ============  ============  ============  =============  ============  ============
regions (soft hold)               none          slots,        slots         slot           hazard,       hazard,
                                                hazard,                     contexts,      lookup        lookup
                                                lookup                      hazard,                      (kept)
                                                                            lookup
================================  ============  ============  ============  =============  ============  ============
wire at global placement (um)     708,432       892,860       892,127       950,966        741,856       742,453
setup, detailed placement (ps)    -5.2          -162.7        -235.8        -93.8          -10.2         -18.3
setup, tree before repair (ps)    -21.0         -204.6        -160.8        -129.8         -22.7         -47.7
setup at global route (ps)        +42.2         +57.3         +28.0         +24.8          +25.7         +33.7
hold at global route, FF (ps)     +8.2          +8.1          +8.2          +8.4           +10.8         +8.2
crowded edges (tracks over)       116 (117)     522 (538)     772 (803)     2606 (2751)    178 (179)     79 (79)
hold buffers, tree and GR         929           851           794           821            1066          865
================================  ============  ============  ============  =============  ============  ============

The slot regions drew the move contexts to their slots (slot 1's from x 34 to x 155 um, slot 3's from x 38 to x 148 um), but the wire grew by 26% and detailed placement ended up to 236 ps short. The contexts share the bind bus from the lookup contexts, the AR and AW arbitration, the dispatch logic and the cache's tag write, which lie in the west arm or by the AXI control pins at the south-west, so a context placed at its slot pays more in those wires than it saves towards its staging macros. The crowded edges gathered under slot 0's east macro, in the band that carries the 256-bit paths to the AXI pins (457 of the 561 entries of the congestion report in the slot-only trial). Keeping that band out of the lower slots' regions and holding the contexts alone made it worse (2,606 edges), because the contexts were then packed into the channels. Repair brought every trial to positive slack, so the slot regions bought no timing for their congestion and their 2,000 to 2,900 extra cells at global route. They stay in the script, selectable in the settings, and are left out.

The hazard and lookup regions are kept. The last two columns differ only in an unused blockage over the notch, which the kept flow dropped, so their spread (8 ps of setup, 99 crowded edges) shows how far a change that does not move the units moves these figures.

Result
------

The kept flow (commit 40b1cda) ran from the synthesized netlist to fill with ``make route LAYOUT_DIR=build/guided``, the router on 4 threads, against the stock placement of the same netlist in the same flow, which reproduces the trial layout's figures exactly. Timing is the finish stage's figures on extracted parasitics. The port figures were read at global route with ``find_timing_paths`` on the global route stage's database, in the functional mode at SS.

=====================================  ===================  ===================
figure                                 stock placement      hazard and lookup
                                                            regions
=====================================  ===================  ===================
setup, func, SS / FF                   +54.4 / +324.0 ps    +27.4 / +331.9 ps
hold, func, SS / FF                    +34.3 / +8.2 ps      +30.3 / +8.3 ps
setup, shift, SS                       +945.4 ps            +949.1 ps
hazard block outputs to their ports    +218.6 ps            +408.5 ps
hazard lookup ports to registers       +412.0 ps            +428.6 ps
hazard compare cycle                   +173.4 ps            +174.4 ps
lookup contexts to move contexts       +106.4 ps            +86.7 ps
move contexts to AXI registers         +42.1 ps             +57.5 ps
hold buffers                           933                  866
on scan inputs                         289                  267
on flop and clock gate inputs          462                  452
on macro inputs                        42                   22
on logic inputs                        2                    14
feeding another hold buffer            138                  111
crowded edges at global route          116 (117 tracks)     79 (79 tracks)
router DRC violations                  236                  236
placed cells, without fill and taps    69,568               70,091
layout time, netlist to fill           3 min 45 s           6 min 9 s
=====================================  ===================  ===================

The worst setup path moved from a move context's ``phase_q`` to ``u_axi.axi_araddr`` (+54.4 ps) to ``u_axi.aw_ptr_q[1]`` to ``u_axi.aw_span_q`` (+27.4 ps), a chain of adders within the AW arbitration, whose wires are short. Its slack changed with repair's choices, not with the regions. The 236 router violations are the same 118 end-of-line spacing and 118 short markers between the notch-edge ports and the notch in both layouts. The layout ran 2 min 24 s longer, of which timing repair took 58 s more over all stages (132 s against 74 s) and global placement and detailed routing 11 s more each. The hold buffers were counted on each routed netlist by ``scripts/hold_buffers.py``.

Register positions by unit (``scripts/layout_units.py`` on each ``10_detail_place.def``, mean of the flops, in um):

=========================  ======  ==============  ==============
unit                       flops   stock           regions
=========================  ======  ==============  ==============
slot 0 move contexts       684     37.2, 99.4      42.3, 84.8
slot 1 move contexts       684     34.1, 102.6     40.7, 87.1
slot 2 move contexts       684     35.3, 113.5     40.6, 95.6
slot 3 move contexts       684     38.3, 112.0     42.7, 101.5
slot 0 pool and queue      613     110.7, 38.1     111.5, 31.3
slot 1 pool and queue      613     190.3, 51.1     191.0, 49.6
slot 2 pool and queue      613     113.6, 119.8    114.4, 113.2
slot 3 pool and queue      613     190.6, 106.5    190.4, 104.7
lookup contexts            1020    22.4, 127.2     80.7, 146.2
hazard table               1449    27.1, 38.4      12.0, 109.3
size-vector cache          1552    100.4, 144.3    93.7, 151.1
offsets                    517     71.3, 153.6     102.3, 156.2
intake                     1220    63.6, 149.5     69.8, 143.1
AXI                        1314    98.2, 38.5      99.3, 37.0
shifter                    550     115.5, 82.9     132.1, 62.9
=========================  ======  ==============  ==============

The pools and R write queues already lay in their slots' channels without guidance. The move contexts stay in the west arm, nearer the south-west AXI pins than before.

Not done
--------

The AXI arbiters got no region: their critical path is logic-bound and their registers lie between the move contexts and the AXI pins already. Each trial ran with one placement seed. The sign-off command was not run on this layout, so its timing, DRC and IR drop figures are still those of the stock placement's record.
