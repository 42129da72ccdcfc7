# detailed route (read by the route stage only, so that editing it reruns no
# earlier stage)
include $(dir $(lastword $(MAKEFILE_LIST)))chip.mk

# The router writes its markers after each iteration. Route-3 came from
# 79,694 violations to 74 in eleven iterations.
export DETAILED_ROUTE_ARGS = -droute_end_iter $(BRF_DRT_ITERATIONS) -drc_report_iter_step 1 -verbose 1
export BRF_DRT_ITERATIONS ?= 12

# the route runs alone on the machine, with the thread count pinned
export NUM_CORES = 14

# Antenna repair after routing stays out of this stage. The stock repair
# stopped at DPL-0036, since the filler cells leave the diodes no room (run
# route-3), the router crashed writing back its incremental pass after the
# repair in a session of its own (runs route-3b and route-4a), and with the
# clock nets' rule cleared it left 110 clock nets open (run route-4b).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(BRF_ROOT)/flow/route_save.tcl
