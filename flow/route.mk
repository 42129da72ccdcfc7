# global route
export PRE_GLOBAL_ROUTE_TCL = $(BRF_ROOT)/flow/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_REPORT_METRICS = 1

# detailed route
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_DETAIL_ROUTE_TCL = $(BRF_ROOT)/flow/route_fill.tcl
