set output $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if { [$block getName] ne "strait_brf" } {
  error "handoff: the database holds [$block getName], not strait_brf"
}

# abstract of the chip, each occupied layer blocked over the whole die
set lef $output/lef/strait_brf.lef
write_abstract_lef -bloat_occupied_layers $lef

# The notch belongs to the analog block, so each layer's blockage is cut
# around that layer's keep-out, the routing obstruction over the notch.
set core [$block getCoreArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax] } {
    set notch $box
  }
}
if { $notch eq "" } {
  error "handoff: no placement blockage at the core's north-east corner"
}
set dbu [$block getDbUnitsPerMicron]
set keepout [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] <= [$notch xMin] && [$box yMin] <= [$notch yMin]
       && [$box xMax] >= [$notch xMax] && [$box yMax] >= [$notch yMax] } {
    dict set keepout [[$box getTechLayer] getName] \
      [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { double($value) / $dbu } }]
  }
}

set stream [open $lef]
set lines [split [read $stream] "\n"]
close $stream
set layer ""
set obstructions 0
set written {}
set cut 0
foreach line $lines {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set obstructions 1
  } elseif { [regexp {^\s*END\s*$} $line] } {
    set obstructions 0
  }
  if { !$obstructions || [regexp {^\s*LAYER (\S+) ;} $line -> layer] || ![dict exists $keepout $layer]
       || ![regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1] } {
    lappend written $line
    continue
  }
  lassign [dict get $keepout $layer] kx0 ky0 kx1 ky1
  set kx0 [expr { max($kx0, $x0) }]
  set ky0 [expr { max($ky0, $y0) }]
  set kx1 [expr { min($kx1, $x1) }]
  set ky1 [expr { min($ky1, $y1) }]
  foreach rect [list [list $x0 $y0 $x1 $ky0] [list $x0 $ky1 $x1 $y1] [list $x0 $ky0 $kx0 $ky1] [list $kx1 $ky0 $x1 $ky1]] {
    lassign $rect rx0 ry0 rx1 ry1
    if { $rx1 > $rx0 && $ry1 > $ry0 } {
      lappend written "${indent}RECT  [format {%g %g %g %g} $rx0 $ry0 $rx1 $ry1] ;"
    }
  }
  incr cut
}
if { $cut != [dict size $keepout] || $cut == 0 } {
  error "handoff: $cut blockages cut for [dict size $keepout] keep-outs ([dict keys $keepout])"
}
set stream [open $lef w]
puts -nonewline $stream [join $written "\n"]
close $stream
puts "handoff: abstract open over the notch on [dict keys $keepout]"

# Cells without a signal pin (fill, pad ring fill, corners, bond pads, supply
# pads) are left out, as in the netlist that the sign-off simulates and extracts.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  set signals [lmap term [[[ord::get_db] findMaster $master] getMTerms] {
    if { [$term getSigType] in {POWER GROUND} } continue
    set term
  }]
  if { [llength $signals] == 0 } {
    lappend physical $master
  }
}
puts "handoff: left out of the netlist: $physical"
write_verilog -remove_cells $physical $output/netlist/strait_brf.v
write_verilog -include_pwr_gnd -remove_cells $physical $output/netlist/strait_brf.pg.v
