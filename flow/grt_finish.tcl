source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Output paths into out_clk stay out of the repairs' setup view. With both
# corners loaded it reads the forwarded clock short (out_pix[0] at -1.17 ns
# in run signoff-11's first try), setup repair chased it, and hold repair
# backs out a buffer only when the worst setup slack of the whole view falls.
# The exception is taken off again before the constraints are written.
set_false_path -setup -to [get_clocks out_clk]

# The repair strings rebuffer cells again: run place-8's global route ended
# with 23 strings of up to 38 cells, one of them 4.8 ns long on the path from
# u_cmul.sum_re_q into u_xpow.product_re. They go in a session of their own,
# because remove_buffers stops with GRT-0703 once the global router holds
# routes, and sizing and pin swaps repair what they leave.
source $::env(BRF_ROOT)/flow/unchain.tcl
check_placement -verbose

pin_access
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3

# Every full route moves nets that no repair has seen. In run signoff-10 the
# stage's three full routes after repair left 25 pins over the slew limit and
# a nor2_2 of the g_stream[1] buffer writes at 0.316 pF (-1.000 ns), and in
# the first try of run signoff-11 a setup repair followed by a full route
# went from -1.141 to -1.693 ns (-84.8 ns in all). From here on the repairs
# are routed incrementally, so that only the nets that they change move.
# The incremental route may leave overflow for the moment: in the third try
# of run signoff-11 it stopped with GRT-0232 when it rerouted the 2,738 nets
# that the repairs and the legalisation had touched. Overflow that is left
# at the end, or a route whose overflow cannot be read, gets a full route.
source $::env(BRF_ROOT)/flow/grt_overflow.tcl
global_route -start_incremental -allow_congestion

# slew and capacitance
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# setup
# Rebuffering is left out, because its strings cannot be removed while the
# router holds routes (164 strung cells in signoff-11's first try).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -sequence "unbuffer,sizeup,swap,clone,split" -repair_tns 100 -verbose

# hold, with the divided clocks as the tree stage left them
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.1 -verbose
detailed_placement
check_placement -verbose
brf_end_incremental "grt finish" $::env(REPORTS_DIR)/congestion_post_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

unset_path_exceptions -setup -to [get_clocks out_clk]
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
