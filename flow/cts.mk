# clock tree
# CTS_ARGS replaces the flow's separate tree variables, so clusters and limits are all given here.
# Clusters of 8 keep the kit's fanout limit on the leaves. CTS_TOOL_ARGS holds the tree builder's own bounds.
# buffers of drive 4 and up only; weaker cells behind the clock gates missed the clock transition at the slow corner
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -balance_levels -repair_clock_nets -buf_list "sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
  $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl

# repair margins, here and after global routing
# hold into the memories needs a tenth of a nanosecond in hand
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
