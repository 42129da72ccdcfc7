# Worst setup and hold of each clock's paths after the eco stage, against the
# routed database before it, both from the same extraction and corner scaling
# (flow/eco_common.tcl). The stage fails when a clock's worst setup or hold
# gets worse and ends below the margin that the eco's repairs keep (0.1 ns of
# setup in flow/eco.tcl, HOLD_SLACK_MARGIN of hold). Hold repair spends setup
# slack above that margin by design, and a reroute moves slack by a few
# picoseconds, so a loss above the margin stays in the table alone.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BRF_ROOT)/flow/eco_common.tcl
load_design $::env(BRF_ECO_FINAL) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(BRF_ROOT)/constraints/flow.sdc
set ::out_dir $::env(RESULTS_DIR)/$::env(BRF_ECO_DIR)

extract_to $::out_dir/eco_final.spef
read_corners $::out_dir/eco_final.spef
report_state "after the eco stage"

set before [dict create]
set figures [open $::out_dir/slack_before.txt]
foreach line [split [string trim [read $figures]] "\n"] {
  lassign $line clock setup hold
  dict set before $clock [list $setup $hold]
}
close $figures

set setup_margin 0.1
set hold_margin $::env(HOLD_SLACK_MARGIN)
set worse 0
set table [open $::out_dir/slack.txt w]
puts $table [format "%-10s %10s %10s %10s %10s" clock setup_before setup_after hold_before hold_after]
foreach line [clock_slacks] {
  lassign $line clock setup hold
  if { ![dict exists $before $clock] } {
    error "eco: clock $clock has no figure from before the stage"
  }
  lassign [dict get $before $clock] setup_before hold_before
  puts $table [format "%-10s %10.3f %10.3f %10.3f %10.3f" $clock $setup_before $setup $hold_before $hold]
  # a picosecond of room for the extraction's rounding
  set setup_lost [expr { $setup < $setup_before - 0.001 && $setup < $setup_margin }]
  set hold_lost [expr { $hold < $hold_before - 0.001 && $hold < $hold_margin }]
  if { $setup_lost || $hold_lost } {
    puts "eco: $clock got worse, setup $setup_before to $setup ns, hold $hold_before to $hold ns"
    incr worse
  }
}
close $table
puts [read [open $::out_dir/slack.txt]]
if { $worse } {
  error "eco: worst slack got worse in the eco stage for $worse clocks"
}
