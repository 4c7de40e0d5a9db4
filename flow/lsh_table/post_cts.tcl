# Timing repair after the clock tree

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which exists only once the tree is
# built, so the flow's own copy of the constraints is replaced here.
set ::clock_tree_built 1
source $::env(LSH_TABLE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stop if the tree left a signal input on no net or a register clock pin without a clock
source [file join [file dirname [info script]] .. connections.tcl]
check_connections post_cts

# Repair setup and hold
repair_timing_helper

# Legalize the repair buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect

# Stop if the repair left a signal input on no net or a register clock pin without a clock
check_connections post_cts
