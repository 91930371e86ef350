# global route
# the flow's own antenna repair keeps no margin below the ratios, so the hook after global routing repairs instead
export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# detailed route and fill
# plain fill only, since the kit's decap cells break its Metal1 spacing beside some cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
