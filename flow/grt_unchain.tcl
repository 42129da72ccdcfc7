# Repair on global-route parasitics, in a session of its own. The stock
# stage's incremental routes after repair stalled for over 15 minutes in run
# signoff-7 and dropped the trunk rule on congested nets, so every route here
# is a full one, with the tracks and layer adjustments that global route
# stored. Rebuffer strings are removed first, because remove_buffers crashes
# while the global router is in incremental mode.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(BRF_ROOT)/flow/unchain.tcl
check_placement -verbose

proc route_again { name } {
  pin_access
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  estimate_parasitics -global_routing
}

route_again post_unchain
report_worst_slack -max
report_worst_slack -min

# electrical limits and setup
# out_clk's output paths are misread with both corners loaded (flow/grt_finish.tcl)
set_false_path -setup -to [get_clocks out_clk]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
detailed_placement
check_placement -verbose

unset_path_exceptions -setup -to [get_clocks out_clk]
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
