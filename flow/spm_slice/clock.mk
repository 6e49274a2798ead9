# Clock tree and repair settings of the bank slice

# Clock tree
# The skew bound covers every flop. The SRAM clock pins join the finished
# tree in the post-tree hook, at the depth of the flops next to them.
export PRE_CTS_TCL = $(SLICE_DIR)/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export POST_CTS_TCL = $(SLICE_DIR)/cts_post.tcl

# Repair after the tree
# The stock repair in the tree step runs before the port budgets move to the
# tree's mean arrival, so the post-tree hook repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 15
