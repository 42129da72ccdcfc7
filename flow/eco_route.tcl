# Global and detailed route of the nets that the repair changed
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BRF_ROOT)/flow/eco_common.tcl
load_design $::env(BRF_ECO_DIR)/5_4_eco_placed.odb 5_1_grt.sdc
set saved_guides [trunk_guides]
set ::clock_tree_built 1
read_sdc $::env(BRF_ROOT)/constraints/flow.sdc
set ::out_dir $::env(RESULTS_DIR)/$::env(BRF_ECO_DIR)
set out_dir $::out_dir

# Global route takes only the nets without wires, and detailed route keeps
# the wires that are there. An incremental global route from a fresh session
# ran for over 30 minutes in its congestion passes (run eco-1a).
set reports $::env(REPORTS_DIR)/$::env(BRF_ECO_DIR)
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file ${reports}_congestion.rpt
restore_trunk_guides $saved_guides {}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set route_args [concat [list -output_drc ${reports}_drc.rpt \
  -output_maze $out_dir/maze.log] $::env(DETAILED_ROUTE_ARGS)]
detailed_route {*}$route_args
orfs_write_db $out_dir/5_4_eco_routed.odb

# Antennas
# The repair runs in sessions of its own after this one (flow/antennas.tcl).
# In this session's router state, detailed routing refused the repaired
# guides (DRT-0352, run signoff-8).
check_antennas -report_file ${reports}_antennas.log
if { ![design_is_routed] } {
  error "eco: the design has unrouted nets"
}

# wire length of the rerouted nets, before and after
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before_file [open $out_dir/rerouted_before.txt]
set table [open $out_dir/rerouted.txt w]
set total_before 0.0
set total_after 0.0
foreach line [split [string trim [read $before_file]] "\n"] {
  lassign $line name length
  set net [$block findNet $name]
  set after [expr { $net == "NULL" || [$net getWire] == "NULL" ? 0.0 : [wire_length [$net getWire]] }]
  puts $table [format "%s %.2f %.2f" $name $length $after]
  set total_before [expr { $total_before + $length }]
  set total_after [expr { $total_after + $after }]
}
close $before_file
close $table
puts [format "eco: rerouted nets' wire %.0f um before, %.0f um after" $total_before $total_after]

orfs_write_db $::env(RESULTS_DIR)/$::env(BRF_ECO_OUT)

# timing on the new wires
extract_to $out_dir/eco_routed.spef
read_corners $out_dir/eco_routed.spef
report_state "after the route"
