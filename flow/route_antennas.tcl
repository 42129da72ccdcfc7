# Antenna repair on the routed database. The diodes are legalized by the
# detailed placer, which cannot move cells past the filler cells, so the
# fillers come out first and go back once the diodes are placed.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

remove_fillers
set repaired [repair_antennas]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

if { $repaired } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log {*}$::env(DETAILED_ROUTE_ARGS)
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
