source [file join [file dirname [info script]] common.tcl]

open_stage taps

# Rows are cut around every macro by its halo, and row pieces too short to be worth a tap are
# dropped, so that no cell can land in a sliver beside a macro or along the notch.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage taps
