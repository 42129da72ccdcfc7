# Repair on the routed database, with parasitics extracted from its wires.
# The nets that the repair changes lose their wires, and flow/eco_route.tcl
# routes them again. New nets have no parasitics until then (EST-0027).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(BRF_ROOT)/flow/eco_common.tcl
load_design $::env(BRF_ECO_IN) 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(BRF_ROOT)/constraints/flow.sdc

# Output paths into out_clk stay out of this session's setup view. With both
# corners loaded it reads the forwarded clock short (-0.933 ns at out_pix[0]
# in run signoff-10), and hold repair backs out a buffer only when the worst
# setup slack of the whole view falls. Behind that false worst slack, run
# signoff-10's hold repair put three delay cells (2.1 ns) on the paths from
# u_store.g_strip[8].owner[0] into u_corr.u_fetch, which went from over
# +0.084 to -0.232 ns, and -0.320 ns in the sign-off.
set_false_path -setup -to [get_clocks out_clk]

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
set figures [open $out_dir/slack_before.txt w]
puts $figures [join [clock_slacks] "\n"]
close $figures

# placement and connections before the repair
set before [pin_snapshot $block]
set placed [placement_snapshot $block]

remove_fillers

# The second round's input comes from an antenna round's global route, and
# without the router's incremental state any resize there stopped OpenROAD
# 26Q2 (SIGSEGV in GlobalRouter::addDirtyNet, run signoff-18).
if { $::env(BRF_ECO_ROUND) != 1 } {
  global_route -start_incremental
}

# clock nets
# The tree and its wires stay as the route stage left them. Rerouting every
# clock net at the default rule (run signoff-6) detoured tree nets by up to
# 0.55 ns at the fast corner and broke hold on 53 scan paths. Only the trunks
# are routed again, below.
set clock_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        [$iterm getInst] setDoNotTouch 1
      }
    }
    incr clock_nets
  }
}
puts "eco: $clock_nets clock nets left alone"

# The resizer stops (RSZ-3006) when it would buffer a net with a load on a
# dont_touch cell, such as the scan enable at a clock gate's SCE pin, so the
# data inputs of the tree's cells stay as they are too.
set held_nets 0
foreach inst [$block getInsts] {
  if { ![$inst isDoNotTouch] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && $net != "NULL" && [$net getSigType] != "CLOCK" && ![$net isDoNotTouch] } {
      $net setDoNotTouch 1
      puts "eco: [$net getName] held, a load of [$inst getName]"
      incr held_nets
    }
  }
}
puts "eco: $held_nets data nets into the tree's cells left alone"

# Electrical limits, then setup at the slow corner
# A net that the repair adds has no parasitics before it is routed, and
# fanout buffers chosen on that basis drove up to 0.7 pF once routed (a buf_1
# in runs eco-1d and signoff-3a, a delay cell in signoff-3). New buffers are
# buf_4 and up, and setup repair only sizes cells and swaps pins.
set small_buffers [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2 */sg13g2_dlygate*}]
set_dont_use $small_buffers

# A register sized up moves its clock pin, and the clock leaf net would need
# a new route (clknet_leaf_347_clk_core_regs in run signoff-8), so no
# sequential cell is resized here.
set sequential {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isSequential] && [$master getType] == "CORE" } {
      lappend sequential [$master getName]
    }
  }
}
set_dont_use [get_lib_cells [lmap name $sequential { string cat */ $name }]]
puts "eco: [llength $sequential] sequential cells kept at their size"

# The second round, which runs only when the first lost setup, sizes cells
# alone. Its electrical repair would split again the nets that the first
# round's antenna diodes took over the fanout limit of 8, with the same
# unroutable guess at the new nets.
if { $::env(BRF_ECO_ROUND) == 1 } {
  repair_design -slew_margin 10 -cap_margin 10 -verbose
}
source $::env(BRF_ROOT)/flow/sram_inputs.tcl
# The second round sizes cells alone. A pin swap there was the first move to
# stop on the router's state above, and swaps have not been tried since.
set setup_moves [expr { $::env(BRF_ECO_ROUND) == 1 ? "sizeup,swap" : "sizeup" }]
repair_timing -setup -setup_margin 0.05 -sequence $setup_moves -verbose
report_state "after setup repair"
unset_dont_use $small_buffers

# Hold
# As at the tree stage, the divided clocks keep the hold repair that each
# corner had alone there. Both corners loaded, they would take the slow
# latency up to the divider at the fast corner too.
# Scan links into clk_div2 registers are the exception. After routing, the
# one from cap_pix[13] into out_sof_q missed hold by 0.092 ns at the fast
# corner alone (run signoff-8), and their setup is a full clk cycle with over
# 3 ns to spare, or the 40 ns shift cycle, so the two-corner view's excess
# delay costs nothing there.
set_false_path -hold -from [get_clocks {clk_div2 out_clk}]
set_false_path -hold -to [get_clocks out_clk]
set divided_data {}
foreach pin [all_registers -clock [get_clocks clk_div2] -data_pins] {
  if { [get_property $pin lib_pin_name] ne "SCD" } {
    lappend divided_data $pin
  }
}
set_false_path -hold -to $divided_data
# New nets read without wires until the route, which cost those paths another
# 0.09 ns, so hold buffers keep 0.1 ns of setup slack.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.1 -verbose
report_state "after hold repair"

legalize_changed $block $placed
if { $::env(BRF_ECO_ROUND) != 1 } {
  global_route -end_incremental
}

# trunks
# The router drops the end points of double-width segments that it reads back
# from the database and partly reroutes, which left trunk nets open after the
# stage's route in runs signoff-4 and signoff-5. The rule's script takes the
# trunks' wires off, so that the route below lays them afresh.
source $::env(BRF_ROOT)/flow/clock_ndr.tcl

# nets whose pins changed or moved lose their wires
file delete $out_dir/rerouted_before.txt
set changed [unroute_changed $block $before $out_dir/rerouted_before.txt]
puts "eco: wires of $changed nets taken off"
orfs_write_db $out_dir/5_4_eco_placed.odb
orfs_write_sdc $out_dir/5_4_eco_placed.sdc
