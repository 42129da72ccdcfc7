# the master launches spi_cs_n on the falling spi_sclk, and the constraints time the two clocks together
related_clocks = [["spi_sclk", "spi_cs_n"]]

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[timing]
max_fanout = 8

# the falling spi_cs_n that starts a transfer releases the SPI resets
[[timing.clock]]
name = "spi_cs_n"
modes = ["func", "bist"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.225]

# board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad"]
reason = "sg13g2_IOPadOut16mA drives the 10 pF board load, above its Liberty max_capacitance (2.1 pF at the slow corner), while its delay tables reach 15 pF"

[[timing.analog_port]]
name = ["ana_io"]
reason = "analog pads of the bias and temperature-sense block, whose core side this design leaves open"

# asynchronous resets
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode drives every reset net straight from the pad, and the tester holds rst_n inactive while it shifts and captures"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_clkrst.spi_armed*"]
modes = ["func", "bist"]
reason = "rst_n clears spi_armed at once, and the next falling spi_cs_n sets it and so releases the SPI registers 40 ns ahead of the first rising spi_sclk. spi_cs_n has no edge while a transfer runs, so a release of rst_n during a transfer leaves the rest of it ignored, and a release within the recovery time of a falling spi_cs_n either takes or ignores that whole transfer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core.u_clkrst.rx_run"]
to = ["u_core.u_clkrst.*"]
modes = ["func", "bist"]
reason = "rst_n and the receiver reset bit are released through a two-stage synchronizer in each clock domain"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi.*", "*spi_miso*"]
reason = "spi_cs_n clears the SPI shift register, bit counter and miso register asynchronously, and its release is timed as recovery against spi_sclk half a period before the first rising edge. In test_mode the clear follows rst_n alone"

# sensor fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx.u_fifo.*wr_gray*", "u_core.u_rx.u_fifo.*rd_gray*"]
reason = "FIFO pointers cross in Gray code through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx.u_fifo.mem*"]
reason = "a FIFO word is read only after the write pointer that covers it has passed the synchronizer"

# spi handshake
[[crossing]]
scheme = "synchroniser"
from = ["*req_toggle", "*ack_toggle"]
reason = "request and acknowledge toggles cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["*req_write", "*req_commit", "*req_addr", "*req_data", "*read_data"]
reason = "request fields and read data are loaded with their toggle and stay still until the other side has synchronized it"

# test pins
[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "the tester holds both for a whole test, and func and bist hold them low by case analysis"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops and chain stitching are added by the flow after synthesis, and the RTL ties each chain end low until then"
