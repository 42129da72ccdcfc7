# One round of repair of the router's own violations on a routed database
# A trunk laid again along its last guides can keep a short that no round of
# the router moves (sens_clk_core against a store net in run signoff-17, two
# markers through every antenna round). Every net in a violation loses its
# wires, and a trunk among them is laid afresh without its last guides.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BRF_ROOT)/flow/eco_common.tcl
load_design $::env(BRF_DRC_IN) 5_1_grt.sdc
set saved_guides [trunk_guides]

set block [ord::get_db_block]
set out $::env(RESULTS_DIR)/$::env(BRF_DRC_OUT)
set report $::env(REPORTS_DIR)/$::env(BRF_DRC_REPORT)

proc marker_nets { file } {
  set names {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if { ![regexp {^\s*srcs:} $line] } {
      continue
    }
    foreach source [lrange [split [string trim $line]] 1 end] {
      if { [string match net:* $source] } {
        lappend names [string range $source 4 end]
      }
    }
  }
  close $channel
  return [lsort -unique $names]
}

# The markers come from the last detailed route's own report. The router's
# stand-alone check (drt::check_drc) reads double-width trunks as spacing
# faults and missed this short, so it is not used.
set names [marker_nets $::env(BRF_DRC_MARKERS)]
puts "drc: [llength $names] nets in the router's markers: $names"
if { [llength $names] == 0 } {
  orfs_write_db $out
  exit
}

# The eco stage leaves its clock nets dont_touch, which would refuse a trunk
# laid again here the diode that the antenna round after this one gives it.
set taken 0
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "drc: marker net $name not in the database"
  }
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  $net setDoNotTouch 0
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "drc: wires of $taken nets taken off"

# as in the antenna rounds, the trunks are taken off and laid afresh
source $::env(BRF_ROOT)/flow/clock_ndr.tcl

global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file ${report}_congestion.rpt
restore_trunk_guides $saved_guides $names
detailed_route -output_drc ${report}_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
if { ![design_is_routed] } {
  error "drc: the design has unrouted nets"
}

set left [marker_nets ${report}_drc.rpt]
puts "drc: [llength $left] nets in the router's markers after the round"
if { [llength $left] > 0 } {
  error "drc: markers left on $left"
}
set over [check_antennas -report_file ${report}_antennas.log]
puts "drc: $over nets over the antenna ratio after the round"
orfs_write_db $out
