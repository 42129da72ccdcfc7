source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# The repair strings rebuffer cells again: run place-8's global route ended
# with 23 strings of up to 38 cells, one of them 4.8 ns long on the path from
# u_cmul.sum_re_q into u_xpow.product_re. They go in a session of their own,
# because remove_buffers stops with GRT-0703 once the global router holds
# routes, and sizing and pin swaps repair what they leave.
source $::env(BRF_ROOT)/flow/unchain.tcl
check_placement -verbose

proc route_again { name } {
  pin_access
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  estimate_parasitics -global_routing
}

route_again post_repair

# Moves after the first repair_design leave slew behind: run place-8's global
# route ended with a nand3_1 of strip 2's enable driving 0.271 pF at 3.64 ns
# against the 2.507 ns limit (-0.684 ns, the worst setup path). Slew and
# capacitance are repaired once more on the routes that setup repair left,
# and hold comes last. In run signoff-10 this repair and its route came after
# hold repair, which had ended at +0.080 ns, and the stage's report then read
# -0.247 ns at fast (38 endpoints, the sensor inputs and strip 8's address).
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement -verbose
source $::env(BRF_ROOT)/flow/sram_diodes_check.tcl
route_again post_slew

# Setup once more on the routes that the slew repair left. In run signoff-10
# the stage's last routes left a nor2_2 driving the g_stream[1] buffer writes
# into 0.316 pF (slew 2.03 ns), after setup had last been repaired on earlier
# routes: -1.000 ns at global route and -0.526 ns in the sign-off's timing on
# the routed database, 23 of its 24 failing endpoints. A reroute of that
# stage's final database moved such nets again (worst -1.184 ns, other nets
# over the slew limit), so setup is repaired on the routes that stand, and
# the strings it may leave are counted (remove_buffers is refused here while
# the global router holds routes).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
set strung_left 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match rebuffer* [$inst getName]] } {
    continue
  }
  set driver [[$inst findITerm A] getNet]
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]] } {
      incr strung_left
    }
  }
}
puts "rebuffer cells driven by another rebuffer cell after the last setup repair: $strung_left"
detailed_placement
check_placement -verbose
source $::env(BRF_ROOT)/flow/sram_diodes_check.tcl
route_again post_setup
report_worst_slack -max -digits 3
report_tns -digits 3

# hold, with the divided clocks as the tree stage left them
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
route_again post_hold

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
