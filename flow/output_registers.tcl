# output registers beside their pads
# Each register that drives an output pad, and the test multiplexer between
# them, is moved to the core edge in front of the pad's c2p pin before
# legalization, because the wire from register to pad adds straight to the
# output delay against out_clk (and spi_miso's against the tester in shift).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr { round(6.0 * $dbu) }]

proc output_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set moved 0
foreach pad [$block getInsts] {
  if { ![string match u_pad_out_* [$pad getName]] && [$pad getName] != "u_pad_spi_miso" } {
    continue
  }
  set pin [$pad findITerm c2p]
  set pin_box [$pin getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set y [expr { min(max($y, [$core yMin] + $inset), [$core yMax] - $inset) }]

  set net [$pin getNet]
  for { set depth 0 } { $depth < 3 } { incr depth } {
    set driver [output_driver $net]
    if { $driver == "" || [[$driver getMaster] isPad] } {
      break
    }
    $driver setLocation $x $y
    incr moved
    if { [[$driver getMaster] isSequential] } {
      break
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" \
             && [[$iterm getMTerm] getName] ni {S S0 S1} } {
        set next [$iterm getNet]
        break
      }
    }
    if { $next == "" } {
      break
    }
    set net $next
  }
}
puts "output registers: $moved cells moved to their pads"

# Capture registers beside the sensor pads. Each sensor input has two real
# bounds on one wire: func setup against sens_clk with 4.5 ns of input delay,
# and shift-mode hold against clk with none, which the hold repair meets with
# delay cells. In run signoff-7 the last delay cell on sens_pix[5] drove
# 0.27 pF of wire to a capture register placed away from the pad, and func
# setup failed by 0.594 ns at the tree stage (runs/signoff-7.rst). Each
# register that a sensor pad drives directly starts in front of that pad.
set captured 0
foreach pad [$block getInsts] {
  if { ![string match u_pad_sens_pix* [$pad getName]] \
         && [$pad getName] ni {u_pad_sens_valid u_pad_sens_sof} } {
    continue
  }
  set pin [$pad findITerm p2c]
  set net [$pin getNet]
  if { $net == "NULL" } {
    error "capture registers: [$pad getName] p2c has no net"
  }
  set pin_box [$pin getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set x [expr { min(max($x, [$core xMin] + $inset), [$core xMax] - $inset) }]
  set y [expr { min(max($y, [$core yMin] + $inset), [$core yMax] - $inset) }]
  set found 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [[$inst getMaster] isSequential] \
           && [[$iterm getMTerm] getName] == "D" } {
      $inst setLocation $x $y
      incr found
    }
  }
  if { $found == 0 } {
    error "capture registers: no register's D pin on [$net getName] from [$pad getName]"
  }
  incr captured $found
}
puts "capture registers: $captured cells moved to the sensor pads"
