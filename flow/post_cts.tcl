# clock transition at the slow corner
# The aim is 0.8 of the constraints' limit, for what extraction adds to the estimate; a configuration may set its own.
source flow/clock_slew.tcl
estimate_parasitics -placement
repair_clock_slew [expr {[info exists ::env(CLOCK_SLEW_AIM)] ? $::env(CLOCK_SLEW_AIM) : 0.120}]

# a configuration's own rule for the clock trunk
if {[info exists ::env(CLOCK_TRUNK_TCL)] && $::env(CLOCK_TRUNK_TCL) ne ""} {
  source $::env(CLOCK_TRUNK_TCL)
}

# port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

repair_timing_helper
detailed_placement
