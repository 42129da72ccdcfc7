source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

set ::clock_tree_built 1
read_sdc $::env(BRF_ROOT)/constraints/flow.sdc

# With both corners loaded, clk_div2 takes the slow latency up to its divider
# at the fast corner too, so hold repair would delay paths that no single
# corner needs. Paths of the divided clocks are repaired in a session for
# each corner, and all others with both corners loaded, so that repair sees
# setup at the slow corner. These exceptions are not written back.
# The divided clocks' setup is misread the same way (out_pix at -1.43 ns
# against +3.48 ns at the slow corner alone), and that figure held the
# session's worst setup slack, which the repair's setup guard compares, so
# their paths are left out for setup too.
set divided [get_clocks {clk_div2 out_clk}]
set undivided [get_clocks {clk sens_clk spi_sclk}]
if { [llength $::env(CORNERS)] > 1 } {
  set_false_path -from $divided
  set_false_path -to $divided
} else {
  set_false_path -hold -from $undivided -to $undivided
}
estimate_parasitics -placement

# The repair takes back a delay cell that lowers the worst setup slack below
# the setup margin. Its own check before the insertion reads the best setup
# slack among the loads that it moves, so without the margin a cell on a
# shared driver net can cost the other loads' setup paths its whole delay.
puts "hold: repair at corners $::env(CORNERS)"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -match_cell_footprint -verbose

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement -max_displacement {2000 400}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
