# the placed design ends its run on these checks alone: hold and clock pulse width wait for the tree
check_run {placement power_grid timed clocked}
source flow/check_placed.tcl
