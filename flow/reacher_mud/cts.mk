# Clock tree settings of reacher_mud

# IHP's fanout limit of 8 binds the leaves of the tree too. The leaves are bounded to drive 8, since
# with sg13g2_buf_16 free the builder made half the tree of them and doubled its area. The trunk
# and the taps come from the PRE hook, and the POST hook splits roots over the fanout limit and
# delays early branches before the repair. The layout tool's own options, a bound on skew among
# them, come from tools/tools.mk.
export CTS_ARGS = -sink_clustering_size 8 -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" $(PNR_CTS_OPTIONS)
export PRE_CTS_TCL = $(TOP_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_DIR)/clock_balance.tcl
