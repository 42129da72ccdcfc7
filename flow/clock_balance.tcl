# clock gate branches
# The register tree hangs on the clock pad's net, while every clock gate hangs
# on a leaf of the macro tree, which reaches the correlator's gate 1.9 mm from
# the pad. Its gated tree is as deep as the register tree, so in run signoff-9
# the correlator's 2,911 registers got their clock 0.9 ns after the register
# tree's mean at the slow corner, and hold repair delayed the scheduler's
# outputs by 1.6 ns on paths that are setup critical too. A gate whose tree is
# that late gets a branch of its own from the pad's net, buffered every
# 500 um, so that its tree starts about where the register tree starts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set branch_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set branch_step [expr { 500 * $dbu }]
set late_limit 0.2

set pad_net [$block findNet clk_core]
if { $pad_net == "NULL" } {
  error "clock balance: net clk_core not found"
}

proc net_driver { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && ![$iterm isSpecial] } {
      if { [$iterm isClocked] || [[$iterm getMTerm] getName] in {A CLK} } {
        return $iterm
      }
    }
  }
  return "NULL"
}

# dead buffers
# A gate moved onto its branch can leave the leaf buffer that drove it with no
# load (two buf_16 of the clock spread in run signoff-12, whose nets then had
# no wire and no parasitics). Such a buffer and its net go, and so does every
# buffer above that drove nothing else.
proc remove_dead_buffers { net } {
  while { $net != "NULL" } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr loads
      }
    }
    set driver [net_driver $net]
    if { $loads || [llength [$net getBTerms]] || $driver == "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      return
    }
    set upstream [[clock_input $inst] getNet]
    puts "clock balance: [$inst getName] drives nothing, removed with [$net getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# Each register on the core clock belongs to the tree of the first cell above
# it that is not a buffer: a clock gate, or the pad for the register tree.
proc tree_latencies { block pad_net } {
  set trees [dict create]
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } {
      continue
    }
    set clock "NULL"
    foreach iterm [$inst getITerms] {
      if { [$iterm isClocked] } {
        set clock $iterm
        break
      }
    }
    if { $clock == "NULL" } {
      continue
    }
    set driver [net_driver [$clock getNet]]
    set top ""
    while { $driver != "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      set top [[$driver getInst] getName]
      set driver [net_driver [[clock_input [$driver getInst]] getNet]]
    }
    if { $driver == "NULL" } {
      continue
    }
    set root [$driver getInst]
    set master [[$root getMaster] getName]
    if { [$driver getNet] == $pad_net } {
      set key "pad $top"
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set gate_input [clock_input $root]
      set upper [net_driver [$gate_input getNet]]
      while { $upper != "NULL" && [string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]] } {
        set upper [net_driver [[clock_input [$upper getInst]] getNet]]
      }
      if { $upper == "NULL" || [$upper getNet] != $pad_net } {
        continue
      }
      set key [$root getName]
    } else {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$clock getMTerm] getName]"]
    set latency [get_property $pin arrival_max_rise]
    if { $latency == "" || $latency > 1e6 } {
      continue
    }
    dict lappend trees $key $latency
  }
  set means [dict create]
  dict for {key latencies} $trees {
    set sum 0.0
    foreach latency $latencies {
      set sum [expr { $sum + $latency }]
    }
    dict set means $key [list [expr { $sum / [llength $latencies] }] [llength $latencies]]
  }
  return $means
}

proc report_trees { means } {
  foreach key [lsort [dict keys $means]] {
    lassign [dict get $means $key] mean count
    puts [format "clock balance: %-55s %5d registers, mean latency %.3f ns" $key $count $mean]
  }
}

# The reference is the largest tree below the pad without a gate.
estimate_parasitics -placement
set means [tree_latencies $block $pad_net]
report_trees $means
set reference ""
set largest 0
dict for {key entry} $means {
  lassign $entry mean count
  if { [string match "pad *" $key] && $count > $largest } {
    set reference $mean
    set largest $count
  }
}
if { $reference == "" } {
  error "clock balance: no register tree found below clk_core"
}
puts [format "clock balance: reference %.3f ns, the mean of %d registers" $reference $largest]

# branches
set pad_pin [net_driver $pad_net]
set pad_box [[$pad_pin getInst] getBBox]
set core [$block getCoreArea]
set start_x [expr { min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax]) }]
set start_y [expr { min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax]) }]
set branches 0
set built [dict create]
dict for {key entry} $means {
  lassign $entry mean count
  if { [string match "pad *" $key] || $mean - $reference <= $late_limit } {
    continue
  }
  set gate [$block findInst $key]
  set gate_input [clock_input $gate]
  set gate_box [$gate getBBox]
  set end_x [expr { ([$gate_box xMin] + [$gate_box xMax]) / 2 }]
  set end_y [expr { ([$gate_box yMin] + [$gate_box yMax]) / 2 }]

  # buffers along an L from the pad to the gate, first down, then across
  set vertical [expr { abs($end_y - $start_y) }]
  set length [expr { $vertical + abs($end_x - $start_x) }]
  set stages [expr { max(2, int(ceil(double($length) / $branch_step))) }]
  set original [$gate_input getNet]
  $gate_input disconnect
  set net $pad_net
  set buffers {}
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set along [expr { $length * $stage / ($stages - 1) }]
    if { $along <= $vertical } {
      set x $start_x
      set y [expr { $start_y + ($end_y > $start_y ? $along : -$along) }]
    } else {
      set x [expr { $start_x + ($end_x > $start_x ? 1 : -1) * ($along - $vertical) }]
      set y $end_y
    }
    set name "clkbuf_branch_${branches}_$stage"
    set buffer [odb::dbInst_create $block $branch_buffer $name]
    [clock_input $buffer] connect $net
    set net [odb::dbNet_create $block "clknet_branch_${branches}_$stage"]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend buffers $buffer
  }
  $gate_input connect $net
  dict set built $key [list $original $buffers $mean]
  puts [format "clock balance: %s %.3f ns after the register tree, a branch of %d buffers over %.0f um" \
    $key [expr { $mean - $reference }] $stages [expr { double($length) / $dbu }]]
  incr branches
}

# A branch stays only where it brings its tree nearer the reference.
if { $branches } {
  estimate_parasitics -placement
  set after [tree_latencies $block $pad_net]
  dict for {key entry} $built {
    lassign $entry original buffers before
    set now [lindex [dict get $after $key] 0]
    if { abs($now - $reference) < abs($before - $reference) } {
      puts [format "clock balance: %s branch kept, %.3f ns to %.3f ns" $key $before $now]
      remove_dead_buffers $original
      continue
    }
    puts [format "clock balance: %s branch removed, %.3f ns would become %.3f ns" $key $before $now]
    set gate_input [clock_input [$block findInst $key]]
    $gate_input disconnect
    $gate_input connect $original
    set nets {}
    foreach buffer $buffers {
      foreach iterm [$buffer getITerms] {
        if { [$iterm isOutputSignal] } {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $buffer
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
  estimate_parasitics -placement
  report_trees [tree_latencies $block $pad_net]
}
