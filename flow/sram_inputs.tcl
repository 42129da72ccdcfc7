# SRAM inputs over most of their own slew limit
# The SRAM views limit their input slew to 0.595 ns at the slow corner, and
# repair_design leaves a long net that meets its driver's limit alone: run
# signoff-10 ended with u_strip_0's A_WEN at 0.66 ns behind 0.34 pF of wire.
# Such a pin gets a buffer of its own beside it, so the long wire ends at a
# cell input. The bound is 85% of the slow limit, for the route to come.
set sram_slew_bound 0.506
set sram_buffered {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] \
      -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    set slew [get_property $pin slew_max]
    if { $slew > $sram_slew_bound } {
      lassign [$iterm getAvgXY] found x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      # without names of its own, insert_buffer crashes naming the new cell
      set index [llength $sram_buffered]
      insert_buffer -buffer_cell [lindex [get_lib_cells */sg13g2_buf_4] 0] -load_pins $pin \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) - 4.0 }]] \
        -buffer_name sram_input_buffer_$index -net_name sram_input_net_$index
      lappend sram_buffered "[get_full_name $pin] [format %.3f $slew]"
    }
  }
}
puts "sram inputs: [llength $sram_buffered] pins over $sram_slew_bound ns buffered: $sram_buffered"
