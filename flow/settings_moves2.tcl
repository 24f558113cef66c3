# derivative at MOVES = 2: only what differs from the 800 MHz block, which gives its grid, pins and their order

# inputs and outputs
set netlist [setting_from_env NETLIST build/rce_moves2/synth/rce.v]
set results_dir [setting_from_env RESULTS_DIR build/rce_moves2/layout]

# floorplan
# The outline is derived as the delivered one: 46% starting utilization of the L's core over the
# derivative's synthesized cells and its 14 macros gives a square box of 228.83 um, taken up to the
# site and row grid, with the notch at its shares rounded to the grid (doc/plan.rst, derivative).
set die_width 228.852
set die_height 228.960
set notch_width 91.530
set notch_height 103.140

# macros
# One row of four staging macros, its bottom edge on the delivered shifter band of 36.72 um. The
# upper vector row holds two pairs only, which leaves the north-west corner to the register file in
# front of its pins, and the tag pair leads the lower row, next to the request pins.
set macro_counts {fakeram_256x64 8 fakeram7_256x34 2 fakeram7_64x256 4}
set staging_band 36.72
set vector_rows {{0 1} {tags 2 3}}

# power grid
# The bumps' lattice starts at the fourth VDD strap and 7.02 um from the south edge, so that no
# column stands within a pad of the notch's west edge and no row lies on the core's north edge or
# within a pad of the notch's south edge.
set bump_origin {38.56 7.02}
