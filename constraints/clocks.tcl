# clocks
if {$mode eq "shift"} {
    # every domain takes pad clk through the test clock multiplexers
    create_clock -name clk -period 40.0 [get_ports clk]
} else {
    create_clock -name clk -period 7.5 [get_ports clk]
    create_clock -name sens_clk -period 10.0 [get_ports sens_clk]
    create_clock -name spi_sclk -period 80.0 [get_ports spi_sclk]

    # The falling spi_cs_n that starts a transfer clocks spi_armed, which releases the SPI resets. The clock starts at
    # the register's clock multiplexer, so that the port stays data on its way to the SPI clears and those nets are
    # buffered as data. Its rising edge is the falling spi_cs_n, which comes with the master's falling spi_sclk.
    # The flow leaves test_mode free and starts the clock on the multiplexer's functional input instead, so that clk
    # also reaches spi_armed there and its scan links get a tree and hold repair.
    if {$mode eq "flow"} {
        set spi_select_pin {u_core.u_clkrst.u_spi_select_mux.u_mux/A0 u_core/u_clkrst/u_spi_select_mux/u_mux/A0}
    } else {
        set spi_select_pin {u_core.u_clkrst.u_spi_select_mux.u_mux/X u_core/u_clkrst/u_spi_select_mux/u_mux/X}
    }
    create_clock -name spi_cs_n -period 80.0 -waveform {40.0 80.0} [get_pins -quiet $spi_select_pin]

    # clk_div2 starts at the buffer behind the divider register, because a clock on the register's own output crashes the tree builder
    # synthesis may join the hierarchy in its name with dots or with slashes
    set divider [get_pins -quiet {u_core.u_clkrst.u_div2_buf/X u_core/u_clkrst/u_div2_buf/X}]
    create_generated_clock -name clk_div2 -source [get_ports clk] -master_clock clk -divide_by 2 $divider

    # the half-rate register samples the inverted divider on falling clk edges, so out_clk rises on edge 4, 11.25 ns after the clk_div2 edge that launches its data
    create_generated_clock -name out_clk -source [get_ports clk] -master_clock clk -edges {4 6 8} [get_ports out_clk]
}

# margins
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the analog pad has the same tables at every corner, so it takes the derate of a cell with a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
