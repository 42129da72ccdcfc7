# Repair on the routed database, with parasitics extracted from its wires.
# The nets that the repair changes lose their wires, and flow/eco_route.tcl
# routes them again. New nets have no parasitics until then (EST-0027).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BRF_ROOT)/flow/eco_common.tcl
load_design $::env(BRF_ECO_IN) 5_1_grt.sdc
set first_round [expr { $::env(BRF_ECO_ROUND) == 1 }]

set ::clock_tree_built 1
read_sdc $::env(BRF_ROOT)/constraints/flow.sdc

set ::out_dir $::env(RESULTS_DIR)/$::env(BRF_ECO_DIR)
set out_dir $::out_dir
file mkdir $out_dir
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# parasitics extracted in a session of their own (flow/eco_extract.tcl)
read_corners $out_dir/eco.spef
report_state "routed, before repair"

# placement and connections before the repair
set before [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [[$iterm getMTerm] getName]]
  }
  dict set before [$net getName] [lsort $pins]
}
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# The clock and scan edits are made in the first round only.
set reroute {}
if { $first_round } {
  # Clock nets' rule
  # Every net comes off the double-width rule and is routed again at the
  # default rule. Nets routed under the rule came out of the stage's routes
  # open at their Metal1 pins: one trunk net that kept its route-stage wires
  # in run signoff-4, and 8 of the 12 trunk nets routed afresh under the rule
  # in run signoff-5 (routing, lvs and parasitics), where the second round's
  # router had stopped on such a net in run signoff-3a (DRT-0206). Without the
  # rule the stage routed 458 tree nets with no open (signoff-4), and the
  # trunks' width stays open (make clock-trunks).
  set reroute {}
  set cleared 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] != "NULL" } {
      $net setNonDefaultRule NULL
      lappend reroute [$net getName]
      incr cleared
    }
  }
  puts "eco: CLOCK_TRUNK taken off $cleared clock nets"


  # Clock fanout
  # The tree builder left some gated clocks' first level above the fanout limit
  # of 8. Their loads are split by position into groups of at most 8, each
  # behind a buffer of its own at the group's centre.
  set clock_buffer [$db findMaster sg13g2_buf_16]
  set split 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set loads [loads_of $net]
    set count [llength $loads]
    if { $count <= 8 } {
      continue
    }
    set keyed {}
    set xs {}
    set ys {}
    foreach iterm $loads {
      lassign [centre $iterm] x y
      lappend keyed [list $x $y $iterm]
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set wide [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] }]
    set axis [expr { $wide ? 0 : 1 }]
    set keyed [lsort -integer -index $axis $keyed]
    set groups [expr { ($count + 7) / 8 }]
    set size [expr { ($count + $groups - 1) / $groups }]
    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $keyed [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
      set name "eco_split_${split}_$group"
      set buffer [odb::dbInst_create $block $clock_buffer $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $branch
        incr sum_x $x
        incr sum_y $y
      }
      [input_of $buffer] connect $net
      [output_of $buffer] connect $branch
      $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
      $buffer setPlacementStatus PLACED
    }
    puts "eco: [$net getName] split into $groups branches of at most $size loads"
    incr split
  }

  # out_clk register
  # Its clock mux drives about 0.7 mm of wire to the register beside the pad,
  # and the clock pin's slew misses 150 ps, so a buffer beside the mux drives it.
  set mux [$block findInst u_core.u_clkrst.u_out_clk_mux.u_mux]
  set mux_net [[output_of $mux] getNet]
  set buffer [odb::dbInst_create $block $clock_buffer eco_out_clk_buffer]
  set branch [odb::dbNet_create $block eco_out_clk_net]
  $branch setSigType CLOCK
  foreach iterm [loads_of $mux_net] {
    $iterm disconnect
    $iterm connect $branch
  }
  [input_of $buffer] connect $mux_net
  [output_of $buffer] connect $branch
  lassign [centre [output_of $mux]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
}

# Electrical limits, then setup at the slow corner
# A net that the repair adds has no parasitics before it is routed, and
# fanout buffers chosen on that basis drove up to 0.7 pF once routed (a buf_1
# in runs eco-1d and signoff-3a, a delay cell in signoff-3). New buffers are
# buf_4 and up, and setup repair only sizes cells and swaps pins.
set small_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
set_dont_use $small_buffers
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -verbose
report_state "after setup repair"
unset_dont_use $small_buffers

# Hold
# As at the tree stage, the divided clocks keep the hold repair that each
# corner had alone there. Both corners loaded, they would take the slow
# latency up to the divider at the fast corner too.
set_false_path -hold -from [get_clocks {clk_div2 out_clk}]
set_false_path -hold -to [get_clocks {clk_div2 out_clk}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_state "after hold repair"

# Legalization
# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name]
       && [dict get $placed $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed or moved lose their wires
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [[$iterm getMTerm] getName]]
  }
  if { (![dict exists $before $name] || [dict get $before $name] != [lsort $pins]
        || [lsearch -exact $reroute $name] >= 0) && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "eco: wires of $changed nets taken off"
orfs_write_db $out_dir/5_4_eco_placed.odb
orfs_write_sdc $out_dir/5_4_eco_placed.sdc
