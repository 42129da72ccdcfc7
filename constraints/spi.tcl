# spi port in mode 0 the master launches mosi and cs_n on the falling edge, half a period ahead of the rising
# edge that samples them
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 16.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs

# The spi_cs_n clock starts at its multiplexer, up to its 16 ns input delay and 4 ns of pad, inverter and
# multiplexer after the falling spi_sclk.
set_clock_latency -source -min 0.0 [get_clocks spi_cs_n]
set_clock_latency -source -max 20.0 [get_clocks spi_cs_n]

# miso leaves on the falling edge and must reach the master 16 ns before its next rising edge
set_output_delay -clock spi_sclk -max 16.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# request handshake
# Request and acknowledge toggles cross through synchronizers, and the fields and read data
# that they qualify stay still until taken. One core period bounds both, and a hold check means nothing between
# unrelated clocks.
if {$mode eq "flow"} {
    # The flow writes its constraints back after each stage, and a bound on registers loses them once scan
    # replaces the flops, so the flow bounds the whole crossing.
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks clk]
    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks spi_sclk]

    # With test_mode free, the SPI registers also take clk through their test multiplexers, but the clears that
    # spi_cs_n reaches are then driven by rst_n. spi_armed meets the other domains only through its scan output,
    # which shifts on clk. So spi_cs_n reaches spi_sclk alone, in either mode.
    set_false_path -from [get_clocks spi_cs_n] -to [get_clocks {clk sens_clk clk_div2 out_clk}]
    set_false_path -from [get_clocks clk] -through [get_ports spi_cs_n] -to [get_pins -quiet u_core.u_spi.*/RESET_B]
    set_false_path -from [get_clocks clk] -through [get_pins -quiet u_core.u_clkrst.spi_armed*/Q] \
        -to [get_pins -quiet u_core.u_spi.*/RESET_B]

    # spi_armed captures a constant on spi_cs_n and only its scan input on clk, so nothing is captured on spi_cs_n.
    # Without this the hold repair strung 40 delay cells on the scan input against the clock's 16 ns latency.
    set_false_path -to [get_clocks spi_cs_n]
} else {
    set_max_delay 7.5 -ignore_clock_latency -from [get_cells u_core.u_spi.req_*] -to [get_clocks clk]
    set_max_delay 7.5 -ignore_clock_latency -from [get_cells {u_core.u_regs.ack_toggle* u_core.u_regs.read_data*}] \
        -to [get_clocks spi_sclk]
}

# the crossings keep their bounds above, and a hold check means nothing between these unrelated clocks
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
