# Timing repair after the clock tree

# Read the constraints again against the built tree
# Port delays then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(UNIT_SDC)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
