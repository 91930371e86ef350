# global route
# the flow's own antenna repair keeps no margin below the ratios, so the hook after global routing repairs instead
export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# detailed route and fill
# decoupling cells go in ahead of the router, plain fill after it
export PRE_DETAIL_ROUTE_TCL = flow/decap.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
