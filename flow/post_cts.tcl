# clock transition at the slow corner
# The aim is 0.8 of the constraints' limit, for what extraction adds to the estimate.
source flow/clock_slew.tcl
estimate_parasitics -placement
repair_clock_slew 0.120

# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

repair_timing_helper
detailed_placement
