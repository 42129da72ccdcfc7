# clock fanout
# The tree builder leaves some gated clocks' first level above the fanout limit
# of 8. Their loads are split by position into groups of at most 8, each
# behind a buffer of its own at the group's centre.
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]

proc clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [$iterm isClocked] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc signal_pin { inst type } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == $type && ![$iterm isSpecial] } {
      return $iterm
    }
  }
  return "NULL"
}

# an SRAM's clock pin lies far from its centre
proc pin_centre { iterm } {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set split 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads [clock_loads $net]
  set count [llength $loads]
  if { $count <= 8 } {
    continue
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [pin_centre $iterm] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set wide [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] }]
  set keyed [lsort -integer -index [expr { $wide ? 0 : 1 }] $keyed]
  set groups [expr { ($count + 7) / 8 }]
  set size [expr { ($count + $groups - 1) / $groups }]
  for { set group 0 } { $group < $groups } { incr group } {
    set members [lrange $keyed [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
    set name "clock_split_${split}_$group"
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
    [signal_pin $buffer INPUT] connect $net
    [signal_pin $buffer OUTPUT] connect $branch
    $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
    $buffer setPlacementStatus PLACED
  }
  puts "clock fanout: [$net getName] split into $groups branches of at most $size loads"
  incr split
}

# clock leaves by spread
# A leaf whose loads lie far apart, or far from its driver, has a slow edge
# at its far loads (an SRAM at 0.30 ns at the typical corner in run
# signoff-9, on 1,251 um of leaf wire). Its registers, SRAMs and clock gates
# are split by position into groups that span about 400 um, each behind a
# buffer at the group's centre.
# Leaves of the output registers stay whole, on their balanced clk_div2 tree.
# The head of scan chain 7 is one of them, and its scan input shares the
# sens_pix[7] net with the sensor register cap_pix[7]. A buffer at its leaf
# clocked it later, and the hold delay that the net then took cost cap_pix[7]
# 0.64 ns of setup (run place-8's placement, -0.110 ns against +0.526).
proc drives_pad { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isPad] } {
      return 1
    }
    if { [string match sg13g2_buf_* [$master getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" && [drives_pad [$output getNet]] } {
          return 1
        }
      }
    }
  }
  return 0
}

# Sinks on either side of a macro also go to branches of their own. No
# vertical routing layer crosses a macro (Metal2 and Metal4 are obstructed,
# and signals stop at Metal5, which runs across), so a leaf with sinks above
# and below one is routed around its end. In run signoff-12 the centre of one
# group fell on the strip 5 SRAM, the legalizer moved its buffer to that
# SRAM's south edge, and g_strip[3].captured[14], 320 um north of it beyond
# the strip 5 and strip 3 SRAMs, read 161.84 ps at the typical corner on
# 1,056 um of leaf wire.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend ::macro_boxes [$inst getBBox]
  }
}

proc macro_between { first second } {
  lassign $first x1 y1
  lassign $second x2 y2
  foreach box $::macro_boxes {
    if { [$box xMin] <= min($x1, $x2) && [$box xMax] >= max($x1, $x2)
         && [$box yMin] >= min($y1, $y2) && [$box yMax] <= max($y1, $y2) } {
      return 1
    }
  }
  return 0
}

# groups of sinks with no macro between a sink and the rest of its group
proc macro_sides { keyed } {
  set sides {}
  foreach member $keyed {
    set joined [list $member]
    set others {}
    foreach side $sides {
      set near 0
      foreach other $side {
        if { ![macro_between $member $other] } {
          set near 1
          break
        }
      }
      if { $near } {
        set joined [concat $joined $side]
      } else {
        lappend others $side
      }
    }
    set sides [linsert $others end $joined]
  }

  # members keep the leaf's order, so that a leaf on one side splits as before
  set ordered {}
  foreach side $sides {
    lappend ordered [lmap member $keyed { if { $member ni $side } { continue }; set member }]
  }
  return $ordered
}

set dbu [$block getDbUnitsPerMicron]
set spread_limit [expr { 400 * $dbu }]
set spread_split 0
set clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] == "CLOCK" } {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  set loads [clock_loads $net]
  set sinks 0
  set keyed {}
  set xs {}
  set ys {}
  set output_registers 0
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if { ![$master isBlock] && ![$master isSequential] && ![string match sg13g2_*lgcp_* [$master getName]] } {
      continue
    }
    incr sinks
    set output [[$iterm getInst] findITerm Q]
    if { $output != "NULL" && [$output getNet] != "NULL" && [drives_pad [$output getNet]] } {
      incr output_registers
    }
    lassign [pin_centre $iterm] x y
    lappend keyed [list $x $y $iterm]
    lappend xs $x
    lappend ys $y
  }
  if { $sinks == 0 || $output_registers } {
    continue
  }

  # the out_clk register keeps the one buffer below, beside its multiplexer
  set driven_by_mux 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
      set driven_by_mux [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]
    }
  }
  set reach [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sides [macro_sides $keyed]
  if { ($reach <= $spread_limit && [llength $sides] == 1) || $driven_by_mux } {
    continue
  }
  set made 0
  foreach side $sides {
    set xs [lmap member $side { lindex $member 0 }]
    set ys [lmap member $side { lindex $member 1 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set side [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $side]
    set count [llength $side]
    set groups [expr { max(1, min($count, int(ceil(double($width + $height) / $spread_limit)))) }]
    set size [expr { ($count + $groups - 1) / $groups }]
    for { set first 0 } { $first < $count } { incr first $size } {
      set members [lrange $side $first [expr { $first + $size - 1 }]]
      set name "clock_spread_${spread_split}_$made"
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
      [signal_pin $buffer INPUT] connect $net
      [signal_pin $buffer OUTPUT] connect $branch
      $buffer setLocation [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]
      $buffer setPlacementStatus PLACED
      incr made
    }
  }
  puts [format "clock fanout: %s reaches over %.0f um, %d sides of macros, %d buffers at its loads" \
    [$net getName] [expr { double($reach) / $dbu }] [llength $sides] $made]
  incr spread_split
}

# out_clk register
# Its clock multiplexer drives about 0.7 mm of wire to the register beside the
# pad, and the clock pin's slew missed 150 ps, so a buffer beside the
# multiplexer drives it.
set mux [$block findInst u_core.u_clkrst.u_out_clk_mux.u_mux]
if { $mux == "NULL" } {
  error "clock fanout: the out_clk multiplexer u_core.u_clkrst.u_out_clk_mux.u_mux not found"
}
set mux_net [[signal_pin $mux OUTPUT] getNet]
set buffer [odb::dbInst_create $block $clock_buffer out_clk_buffer]
set branch [odb::dbNet_create $block out_clk_buffer_net]
$branch setSigType CLOCK
foreach iterm [clock_loads $mux_net] {
  $iterm disconnect
  $iterm connect $branch
}
[signal_pin $buffer INPUT] connect $mux_net
[signal_pin $buffer OUTPUT] connect $branch
lassign [pin_centre [signal_pin $mux OUTPUT]] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
global_connect
