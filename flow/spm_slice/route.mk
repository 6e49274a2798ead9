# Routing and final settings of the bank slice

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_DIR)/route_access.tcl

# Detailed route
# Fill and decap cells go in ahead of the router, so that it sees the decap
# cells' M1 and no wire is drawn too close to them afterwards.
export PRE_DETAIL_ROUTE_TCL = $(SLICE_DIR)/route_fill.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(SLICE_DIR)/final_report.tcl
export SLICE_HOLD_AREA_MAX = 0.10
