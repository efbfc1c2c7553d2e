# Timing repair after the clock tree

# Read the constraints again with the tree built, so that the port delays count from the registers' mean clock
# arrival instead of the ideal clock edge.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# Repair setup and hold on the placed wires, then legalise the new cells
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Hold the SLVT share
source [file join [file dirname [info script]] slvt_share.tcl]
