# One round of antenna repair on a routed database
# Diodes go on the nets over the ratio, every net whose pins changed or moved
# loses its wires, and global and detailed route lay those again. A repair in
# the router's own session after detailed routing left no room for the diodes
# among the fillers (DPL-0036, run route-3), and after the eco route it was
# refused its guides (DRT-0352, run signoff-8), so each round starts from the
# written database with fresh guides for the nets it reroutes.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BRF_ROOT)/flow/eco_common.tcl
load_design $::env(BRF_ANTENNA_IN) 5_1_grt.sdc
set saved_guides [trunk_guides]

set block [ord::get_db_block]
set out $::env(RESULTS_DIR)/$::env(BRF_ANTENNA_OUT)
set report $::env(REPORTS_DIR)/$::env(BRF_ANTENNA_REPORT)

set over [check_antennas -report_file ${report}_before.log]
puts "antennas: $over nets over the ratio on [file tail $::env(BRF_ANTENNA_IN)]"
if { $over == 0 } {
  orfs_write_db $out
  exit
}

proc pin_places { block } {
  set places [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [$inst getLocation] [[$iterm getMTerm] getName]]
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

set before [pin_places $block]
remove_fillers

# Registers and the tree's cells stay where they are, so that no clock net
# changes and the tree keeps the wires that its timing was read with.
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  set clocked 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "CLOCK" } {
      set clocked 1
      break
    }
  }
  if { $clocked || [[$inst getMaster] isSequential] } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "antennas: [llength $held] registers and clock cells held in place"

# A margin of 20% puts diodes on nets near the ratio as well, because the
# reroute below lays their wires again. One round at no margin left 12 of 132
# nets over it on run signoff-8's routed database.
repair_antennas -iterations 1 -ratio_margin 20
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set after [pin_places $block]
set changed 0
set changed_names {}
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] == [dict get $after $name] } {
    continue
  }
  incr changed
  lappend changed_names $name
  # a clock net changes only by its own diode, and is routed afresh like a trunk
  if { [$net getSigType] == "CLOCK" } {
    puts "antennas: clock net $name rerouted with its diode"
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "antennas: $changed nets changed, wires of $rerouted more taken off (the repair takes off its own)"

# The router drops the end points of double-width trunk segments that it
# reads back and partly reroutes: a second round on signoff-8's database
# left clk_core and three trunk nets open (DRT-0206). As in the eco stage,
# the trunks are taken off and laid afresh.
source $::env(BRF_ROOT)/flow/clock_ndr.tcl

# as in the eco route, global route takes only the nets without wires
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file ${report}_congestion.rpt
restore_trunk_guides $saved_guides $changed_names
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
detailed_route -output_drc ${report}_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
if { ![design_is_routed] } {
  error "antennas: the design has unrouted nets"
}

set left [check_antennas -report_file ${report}_after.log]
puts "antennas: $left nets over the ratio after the round"
orfs_write_db $out
