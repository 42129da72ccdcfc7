proc loads_of { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || [$iterm isClocked] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && ![$iterm isSpecial] } {
      return $iterm
    }
  }
  return "NULL"
}

proc input_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "INPUT" && ![$iterm isSpecial] } {
      return $iterm
    }
  }
  return "NULL"
}

proc report_state { label } {
  puts "eco: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  set label [string map {" " _ , ""} $label]
  report_check_types -max_slew -max_capacitance -violators > $::out_dir/$label.electrical.rpt
  report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 3 > $::out_dir/$label.setup.rpt
  puts "eco: slew [sta::max_slew_violation_count] and capacitance\
    [sta::max_capacitance_violation_count] pins over their limits"
}

proc centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# The sign-off reads the slow corner with the extracted capacitance scaled by
# 1.12, the typical corner at nominal and the fast corner by 0.88, as the
# kit's corner rules stand to nominal.
proc read_corners { spef } {
  foreach corner $::env(CORNERS) {
    set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    exec sed -e "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $spef > $spef.$corner
    if { [catch { exec grep -q "^\\*C_UNIT $scale PF\$" $spef.$corner }] } {
      error "eco: the capacitance unit of $spef.$corner was not scaled"
    }
    read_spef -corner $corner $spef.$corner
  }
}

# The platform's estimates set every via to 2 ohm in the database, where the
# extractor reads them. The cuts take the technology LEF's resistance again.
proc set_cut_resistance { } {
  set tech [ord::get_db_tech]
  set lef [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  foreach line [split [read $lef] "\n"] {
    if { [regexp {^\s*LAYER\s+(\S+)} $line -> name] } {
      set layer $name
      set cut 0
    } elseif { [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
      set cut 1
    } elseif { $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms] } {
      [$tech findLayer $layer] setResistance $ohms
      puts "eco: $layer $ohms ohm a cut"
    }
  }
  close $lef
}

# Extraction rewrites the wires that it reads (the router's patches are
# dropped), so a database is never written after it.
proc extract_to { spef } {
  set_cut_resistance
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(BRF_RCX_RULES)
  write_spef $spef
}

# Routed length of a net's wire in um. dbWire's own getLength comes back as
# a pointer in Tcl, so the path segments are summed.
proc wire_length { wire } {
  set total 0
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { ![$shape isVia] } {
        set total [expr { $total + abs([$shape getDX] - [$shape getDY]) }]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  return [expr { $total / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# worst setup and hold slack of the paths that each clock captures, over the
# loaded corners
# Asked by path group, find_timing_paths answers for a group without paths of
# its own ("gated clock", "path delay") with another group's worst path: in
# run signoff-10 both read out_clk's -0.933 ns and failed the compare.
# out_clk is left out, because a session with both corners loaded reads the
# forwarded clock 5.75 ns short (runs/out-clk.rst). The eco never touches its
# registers or the pads, and the sign-off times it one corner at a time.
proc clock_slacks { } {
  set lines {}
  foreach clock [lsort [lmap clock_object [all_clocks] { get_full_name $clock_object }]] {
    if { $clock eq "out_clk" } {
      continue
    }
    set slacks {}
    foreach delay {max min} {
      set worst ""
      foreach path [find_timing_paths -to [get_clocks $clock] -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if { $worst eq "" || $slack < $worst } {
          set worst $slack
        }
      }
      if { $worst ne "" } {
        lappend slacks $worst
      }
    }
    # a clock without both checks, such as one that captures nothing, is left out
    if { [llength $slacks] == 2 } {
      lappend lines [list $clock {*}$slacks]
    }
  }
  if { ![llength $lines] } {
    error "eco: no clock has both a setup and a hold figure"
  }
  return $lines
}

# connections and places of every net's pins
proc pin_snapshot { block } {
  set pins_of [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [[$iterm getMTerm] getName]]
    }
    dict set pins_of [$net getName] [lsort $pins]
  }
  return $pins_of
}

proc placement_snapshot { block } {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $placed
}

# Cells that kept their master and place are locked, so that only new and
# resized cells move.
proc legalize_changed { block placed } {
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
}

# Nets whose pins changed or moved lose their wires. Their routed length
# before the change is appended to a file, for the route's record.
proc unroute_changed { block before lengths_file } {
  set changed 0
  set lengths [open $lengths_file a]
  set after [pin_snapshot $block]
  foreach net [$block getNets] {
    set name [$net getName]
    if { [dict exists $before $name] && [dict get $before $name] == [dict get $after $name] } {
      continue
    }
    if { [$net getWire] == "NULL" } {
      continue
    }
    if { [$net getSigType] == "CLOCK" } {
      error "eco: clock net $name changed"
    }
    puts $lengths [format "%s %.2f" $name [wire_length [$net getWire]]]
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
  close $lengths
  return $changed
}

# trunk guides
# Every route after detailed routing lays the clock trunks afresh (see
# flow/clock_ndr.tcl), and the global router then finds them other paths
# through a full die. In run signoff-14 the antenna round after the eco laid
# clknet_1_0_0_clk_core on 3,269 um instead of the eco route's 2,513 um, so
# the spi clock's leaf behind it came 0.50 ns later at the fast corner, and
# hold at the shift registers fell from +0.033 to -0.346 ns after every
# repair had run. A trunk whose pins stay as they were is therefore routed
# along the guides that its last wires followed, which the database keeps.
# Those guides are taken before the global route and put back after it.
proc trunk_guides { } {
  set saved [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if { $rule == "NULL" || [$rule getName] != "CLOCK_TRUNK" } {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set saved [$net getName] $guides
  }
  if { [dict size $saved] == 0 } {
    error "trunk guides: no net carries CLOCK_TRUNK"
  }
  return $saved
}

proc guides_cover_pins { net guides } {
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set covered 0
    foreach guide $guides {
      set box [lindex $guide 2]
      if { [$pin xMin] <= [$box xMax] && [$pin xMax] >= [$box xMin]
           && [$pin yMin] <= [$box yMax] && [$pin yMax] >= [$box yMin] } {
        set covered 1
        break
      }
    }
    if { !$covered } {
      return 0
    }
  }
  return 1
}

proc restore_trunk_guides { saved changed } {
  set block [ord::get_db_block]
  set restored 0
  set fresh {}
  dict for {name guides} $saved {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "trunk guides: net $name is gone"
    }
    if { [lsearch -exact $changed $name] >= 0 || ![llength $guides] || ![guides_cover_pins $net $guides] } {
      lappend fresh $name
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach guide $guides {
      lassign $guide layer via_layer box connected jumper
      set copy [odb::dbGuide_create $net $layer $via_layer $box 0]
      $copy setIsConnectedToTerm $connected
      $copy setIsJumper $jumper
    }
    incr restored
  }
  puts "trunk guides: $restored trunks routed along their last guides, fresh guides for [llength $fresh]: $fresh"
}
