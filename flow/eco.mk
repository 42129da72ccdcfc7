# Repair on the routed database (flow/eco.tcl), and the antenna repair after
# routing that the route stage leaves out
include $(dir $(lastword $(MAKEFILE_LIST)))detail_route.mk

export BRF_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# the incremental routes run at a pinned thread count, beside other work
export NUM_CORES = 8
