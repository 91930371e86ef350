# releases 1.6 and 2.0: release 1.5's floorplan, grid and stages, with the spares, clock tree and repairs of a
# layout that takes metal fill
include flow/config.mk

# spare-cell clusters after legalisation, before the clock tree
export POST_DETAIL_PLACE_TCL = flow/spares.tcl

# clock nets from Metal3 up
export FASTROUTE_TCL = flow/fastroute_filled.tcl
MIN_CLOCK_ROUTING_LAYER ?= Metal3
export MIN_CLOCK_ROUTING_LAYER

# clock tree: a tighter transition aim and repeaters on long clock wires, since the fill adds more to the clock nets'
# load than the tree of release 1.5 had room for, and the core_clk trunk on a non-default rule
export CTS_ARGS += -max_slew 0.090 -distance_between_buffers 250
export CLOCK_TRUNK_TCL = flow/clock_trunk.tcl
export PRE_GLOBAL_ROUTE_TCL = flow/pre_global_route_filled.tcl
export CLOCK_SLEW_AIM = 0.100
export ECO_CLOCK_SLEW_AIM = 0.120

# repair margin for setup after the tree and after global routing: the fill's bound on the critical nets takes up to
# about half a nanosecond from the paths that the net classes cannot cover with a wider keep-away alone
export SETUP_SLACK_MARGIN = 0.4
