# scan links off the clock tree
# The eco stage holds every data net into a cell of the clock tree
# (flow/eco.tcl), so a scan link that shares such a net gets no hold repair
# there. In run signoff-12 the link from the out_clk register, whose output
# also drives the forwarded clock's pad, into u_xpow.z_high[59] ended 0.019 ns
# short at the fast corner in shift, with no buffer inserted. A register whose
# output also feeds a clock gate, the clock tree or a clock's port therefore
# sends its scan data through a buffer of its own, on a plain data net.
set block [ord::get_db_block]
set link_buffer [[ord::get_db] findMaster sg13g2_buf_2]

set ::scan_clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ::scan_clock_sources [get_full_name $source]
  }
}

proc scan_feeds_clock { iterm depth } {
  set inst [$iterm getInst]
  set cell [[$inst getMaster] getName]
  if { [$iterm isClocked] || [string match sg13g2_*lgcp_* $cell] } {
    return 1
  }
  if { $depth == 0 || !([[$inst getMaster] isPad] || [regexp {^sg13g2_(buf|inv|mux2|dlygate)} $cell]) } {
    return 0
  }
  foreach output [$inst getITerms] {
    if { [$output getIoType] ni {OUTPUT INOUT} || [[$output getMTerm] getSigType] in {POWER GROUND}
         || [$output getNet] == "NULL" } {
      continue
    }
    if { "[$inst getName]/[[$output getMTerm] getName]" in $::scan_clock_sources } {
      return 1
    }
    foreach port [[$output getNet] getBTerms] {
      if { [$port getName] in $::scan_clock_sources } {
        return 1
      }
    }
    foreach load [[$output getNet] getITerms] {
      if { [$load isInputSignal] && [scan_feeds_clock $load [expr { $depth - 1 }]] } {
        return 1
      }
    }
  }
  return 0
}

set links [dict create]
foreach inst [$block getInsts] {
  set scan [$inst findITerm SCD]
  if { $scan == "NULL" || [$scan getNet] == "NULL" } {
    continue
  }
  dict lappend links [[$scan getNet] getName] $scan
}

set buffered 0
dict for {name scans} $links {
  set net [$block findNet $name]
  set driver "NULL"
  set clocked 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] && $iterm ni $scans && [scan_feeds_clock $iterm 4] } {
      set clocked 1
    }
  }
  if { !$clocked || $driver == "NULL" || ![[[$driver getInst] getMaster] isSequential] } {
    continue
  }
  set buffer [odb::dbInst_create $block $link_buffer scan_link_buffer_$buffered]
  set link [odb::dbNet_create $block scan_link_$buffered]
  foreach scan $scans {
    $scan disconnect
    $scan connect $link
  }
  foreach iterm [$buffer getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm connect $net
    } elseif { [$iterm isOutputSignal] } {
      $iterm connect $link
    }
  }
  $buffer setLocation {*}[[$driver getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "scan: [[$driver getInst] getName] feeds the clock tree, its scan link on scan_link_$buffered"
  incr buffered
}
puts "scan: $buffered scan links buffered off clock tree nets"
