source $::env(FLOORPLAN_RULES)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# each role: master, name pattern, slot name
set roles {
  {RM_IHPSG13_1P_256x32_c2_bm_bist {u_strip_([0-9]+)} strip_%s}
  {RM_IHPSG13_1P_256x64_c2_bm_bist {u_coef_ram} coef}
  {RM_IHPSG13_1P_256x64_c2_bm_bist {u_work_ram} work}
  {RM_IHPSG13_1P_64x64_c2_bm_bist {u_scratch_ram} scratch}
}

set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set slot ""
  foreach role $roles {
    lassign $role role_master pattern slot_format
    if { [$master getName] == $role_master && [regexp $pattern [$inst getName] -> index] } {
      set slot [format $slot_format [expr { [info exists index] ? $index : "" }]]
      unset -nocomplain index
      break
    }
  }
  if { $slot == "" || ![info exists ::macro_slots($slot)] } {
    error "macro [$inst getName] ([$master getName]) matches no slot"
  }
  if { [dict exists $used $slot] } {
    error "macros [dict get $used $slot] and [$inst getName] both match slot $slot"
  }
  dict set used $slot [$inst getName]

  # The slot gives the lower-left corner of the outline, whatever the orientation.
  lassign $::macro_slots($slot) x y orient
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x [expr { round(($x + $::floorplan(core_x)) * $dbu) - [$box xMin] }]
  set y [expr { round(($y + $::floorplan(core_y)) * $dbu) - [$box yMin] }]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] in slot $slot at [expr { [[$inst getBBox] xMin] / double($dbu) }]\
    [expr { [[$inst getBBox] yMin] / double($dbu) }] $orient"
}

foreach slot [array names ::macro_slots] {
  if { ![dict exists $used $slot] } {
    error "no macro for slot $slot"
  }
}

# bands under the SRAMs whose pins face up
foreach {slot ram} {coef u_coef_ram scratch u_scratch_ram} {
  lassign $::floorplan(region_${slot}_pocket) x0 y0 x1 y1
  set pocket {}
  foreach value [list [expr { $x0 + $::floorplan(core_x) }] [expr { $y0 + $::floorplan(core_y) }] \
                   [expr { $x1 + $::floorplan(core_x) }] [expr { $y1 + $::floorplan(core_y) }]] {
    lappend pocket [expr { round($value * $dbu) }]
  }
  odb::dbBlockage_create $block {*}$pocket
  puts "placement blockage under $ram: $x0 $y0 $x1 $y1 (core um)"
}
