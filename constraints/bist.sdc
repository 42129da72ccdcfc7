set mode bist
set constraints [file dirname [file normalize [info script]]]

source [file join $constraints clocks.tcl]

# BIST runs with the functional clocks and resets, and scan is off
# the SRAMs select their BIST port inside the macro, whose views give A_BIST_EN no arc, so this mode times the same paths as func
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# scan data inputs
# the synthesized netlist has no scan flops yet
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data]} {
    # In this mode test_mode is 0, so the internal scan enable (scan_en and test_mode) is 0 and no scan data input
    # is ever captured. Links launched on clk_div2 stay timed, because they are the only paths inside that clock,
    # and the others take the 40 ns shift cycle as their bound, links across a domain's edge too.
    set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {clk sens_clk spi_sclk spi_cs_n}] -to $scan_data

    # hold is not checked on them for the same reason, and the shift mode keeps it
    set_false_path -hold -from [get_clocks {clk sens_clk spi_sclk spi_cs_n}] -to $scan_data
}

source [file join $constraints common.tcl]
source [file join $constraints sensor.tcl]
source [file join $constraints output.tcl]
source [file join $constraints spi.tcl]
