# Slew, capacitance and antennas on the stage's last routes, in a session of
# its own: the antenna repair leaves the parasitics estimator unusable in the
# session that runs it (EST-0104).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
estimate_parasitics -global_routing
puts "grt final: slew [sta::max_slew_violation_count] and capacitance\
  [sta::max_capacitance_violation_count] pins over their limits"

# Each full route moves nets that no repair has seen. Run signoff-10's stage
# ended with 25 pins over the slew limit and 6 over capacitance (a nor2_2 on
# the g_stream[1] buffer writes, capture registers under the store's SRAMs
# driving 0.41 pF), and a full route of its final database gave another set.
# The last repair is therefore routed incrementally, so that only the nets
# that it changes move (306 nets and 29 s on that database).
source $::env(BRF_ROOT)/flow/grt_overflow.tcl
global_route -start_incremental -allow_congestion
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose
brf_end_incremental "grt final" $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
puts "grt final: slew [sta::max_slew_violation_count] and capacitance\
  [sta::max_capacitance_violation_count] pins over their limits after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# antennas
# Diodes go in here, with a margin on the ratio for the detailed route's own
# wires, because the fillers placed before detailed routing leave them no room
# later (DPL-0036 in run route-3). 23 nets were over the ratio in run signoff-6.
repair_antennas -ratio_margin 30 -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
