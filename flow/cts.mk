# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The trunk, its spread and the trees below the clock gates are built by the hook, so the
# builder's own run takes only ring_clk. Its flags repeat the settings above, which CTS_ARGS replaces.
export PRE_CTS_TCL = flow/clock_trunk.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -distance_between_buffers 100 -repair_clock_nets -dont_use_dummy_load -clk_nets ring_clk
