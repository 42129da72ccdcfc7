# Incremental detailed route after the antenna repair, in a session of its own.
# With the clock nets' non-default rule in place the router crashed while
# writing its wires back (signal 11 in dbWireEncoder::newPath, runs route-3b
# and route-4a), so the rule comes off first. The wires already routed keep
# their width.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_diodes.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route: non-default rule cleared on $cleared nets"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log {*}$::env(DETAILED_ROUTE_ARGS)
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
