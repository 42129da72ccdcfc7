# detailed route (read by the route stage only, so that editing it reruns no
# earlier stage)
include $(dir $(lastword $(MAKEFILE_LIST)))chip.mk

# The router runs a fixed number of iterations a pass and writes its markers
# after each, so that a pass that does not converge still leaves a routed
# database and a marker file to read. A further pass (flow/route_more.tcl)
# continues from the routed database.
export DETAILED_ROUTE_ARGS = -droute_end_iter $(BRF_DRT_ITERATIONS) -drc_report_iter_step 1 -verbose 1
export BRF_DRT_ITERATIONS ?= 12
# one antenna repair and reroute after the pass; more are left to later passes
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
