Strait-BRF interface
====================

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Timing
   * - ``clk``
     - in
     - 1
     - core clock, 133.33 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous, low active
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static in ``func``
   * - ``sens_clk``
     - in
     - 1
     - 100 MHz forwarded clock, asynchronous to ``clk``
   * - ``sens_pix``
     - in
     - 24
     - 1.0 to 4.5 ns after the rising ``sens_clk`` at the pin
   * - ``sens_valid``, ``sens_sof``
     - in
     - 1 each
     - as ``sens_pix``
   * - ``out_clk``
     - out
     - 1
     - 66.67 MHz forwarded clock
   * - ``out_pix``
     - out
     - 24
     - 6.0 ns setup and 1.0 ns hold at the rising ``out_clk``, 10 pF
   * - ``out_valid``, ``out_sof``
     - out
     - 1 each
     - as ``out_pix``
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - 1 each
     - SPI mode 0, 12.5 MHz
   * - ``spi_miso``
     - out
     - 1
     - launched on the falling ``spi_sclk``
   * - ``ana_io``
     - inout
     - 4
     - analog pads of the bias and temperature-sense block

Pads
----

The chip has 82 pads: 62 signal pads, 4 analog pads, 5 core supply pairs and
3 I/O supply pairs. Order counts along each edge from its start: the west
edge from its north end, the north and south edges from their west ends and
the east edge from its south end. The side that a pad faces, arm or notch,
is that of the first-cut floorplan. Resizing the L can move a north pad
between arm and notch, but never changes the order; the pad list that the
floorplan generator writes gives the sides of the present core. Input pads are
``sg13g2_IOPadIn`` and output pads ``sg13g2_IOPadOut16mA``. The ``padres``
pins of the analog pads are left open for the analog block. In ``test_mode``
scan chain ``i`` (0 to 7) shifts in from ``sens_pix[i]`` and out on
``out_pix[i]``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Instance
     - Port or net
     - Cell
     - Faces
   * - west
     - 1
     - ``u_pad_sens_clk``
     - ``sens_clk``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 2
     - ``u_pad_sens_valid``
     - ``sens_valid``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 3
     - ``u_pad_sens_sof``
     - ``sens_sof``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 4
     - ``u_pad_sens_pix_0``
     - ``sens_pix[0]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 5
     - ``u_pad_sens_pix_1``
     - ``sens_pix[1]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 6
     - ``u_pad_sens_pix_2``
     - ``sens_pix[2]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 7
     - ``u_pad_sens_pix_3``
     - ``sens_pix[3]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 8
     - ``u_pad_sens_pix_4``
     - ``sens_pix[4]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 9
     - ``u_pad_vdd_w``
     - VDD supply
     - ``sg13g2_IOPadVdd``
     - arm
   * - west
     - 10
     - ``u_pad_vss_w``
     - VSS supply
     - ``sg13g2_IOPadVss``
     - arm
   * - west
     - 11
     - ``u_pad_sens_pix_5``
     - ``sens_pix[5]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 12
     - ``u_pad_sens_pix_6``
     - ``sens_pix[6]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 13
     - ``u_pad_sens_pix_7``
     - ``sens_pix[7]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 14
     - ``u_pad_sens_pix_8``
     - ``sens_pix[8]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 15
     - ``u_pad_sens_pix_9``
     - ``sens_pix[9]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 16
     - ``u_pad_sens_pix_10``
     - ``sens_pix[10]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 17
     - ``u_pad_iovdd_w``
     - IOVDD supply
     - ``sg13g2_IOPadIOVdd``
     - arm
   * - west
     - 18
     - ``u_pad_iovss_w``
     - IOVSS supply
     - ``sg13g2_IOPadIOVss``
     - arm
   * - west
     - 19
     - ``u_pad_sens_pix_11``
     - ``sens_pix[11]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 20
     - ``u_pad_sens_pix_12``
     - ``sens_pix[12]``
     - ``sg13g2_IOPadIn``
     - arm
   * - west
     - 21
     - ``u_pad_sens_pix_13``
     - ``sens_pix[13]``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 1
     - ``u_pad_sens_pix_14``
     - ``sens_pix[14]``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 2
     - ``u_pad_sens_pix_15``
     - ``sens_pix[15]``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 3
     - ``u_pad_sens_pix_16``
     - ``sens_pix[16]``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 4
     - ``u_pad_sens_pix_17``
     - ``sens_pix[17]``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 5
     - ``u_pad_sens_pix_18``
     - ``sens_pix[18]``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 6
     - ``u_pad_sens_pix_19``
     - ``sens_pix[19]``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 7
     - ``u_pad_sens_pix_20``
     - ``sens_pix[20]``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 8
     - ``u_pad_sens_pix_21``
     - ``sens_pix[21]``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 9
     - ``u_pad_sens_pix_22``
     - ``sens_pix[22]``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 10
     - ``u_pad_vdd_n``
     - VDD supply
     - ``sg13g2_IOPadVdd``
     - arm
   * - north
     - 11
     - ``u_pad_vss_n``
     - VSS supply
     - ``sg13g2_IOPadVss``
     - arm
   * - north
     - 12
     - ``u_pad_sens_pix_23``
     - ``sens_pix[23]``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 13
     - ``u_pad_clk``
     - ``clk``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 14
     - ``u_pad_spi_sclk``
     - ``spi_sclk``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 15
     - ``u_pad_spi_cs_n``
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 16
     - ``u_pad_spi_mosi``
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - arm
   * - north
     - 17
     - ``u_pad_spi_miso``
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - notch
   * - north
     - 18
     - ``u_pad_rst_n``
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - notch
   * - north
     - 19
     - ``u_pad_scan_en``
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - notch
   * - north
     - 20
     - ``u_pad_test_mode``
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - notch
   * - north
     - 21
     - ``u_pad_ana_io_0``
     - ``ana_io[0]``
     - ``sg13g2_IOPadAnalog``
     - notch
   * - north
     - 22
     - ``u_pad_ana_io_1``
     - ``ana_io[1]``
     - ``sg13g2_IOPadAnalog``
     - notch
   * - east
     - 1
     - ``u_pad_out_pix_13``
     - ``out_pix[13]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - east
     - 2
     - ``u_pad_out_pix_14``
     - ``out_pix[14]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - east
     - 3
     - ``u_pad_out_pix_15``
     - ``out_pix[15]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - east
     - 4
     - ``u_pad_out_pix_16``
     - ``out_pix[16]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - east
     - 5
     - ``u_pad_out_pix_17``
     - ``out_pix[17]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - east
     - 6
     - ``u_pad_out_pix_18``
     - ``out_pix[18]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - east
     - 7
     - ``u_pad_vdd_e``
     - VDD supply
     - ``sg13g2_IOPadVdd``
     - arm
   * - east
     - 8
     - ``u_pad_vss_e``
     - VSS supply
     - ``sg13g2_IOPadVss``
     - arm
   * - east
     - 9
     - ``u_pad_out_pix_19``
     - ``out_pix[19]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - east
     - 10
     - ``u_pad_out_pix_20``
     - ``out_pix[20]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - east
     - 11
     - ``u_pad_out_pix_21``
     - ``out_pix[21]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - east
     - 12
     - ``u_pad_out_pix_22``
     - ``out_pix[22]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - east
     - 13
     - ``u_pad_out_pix_23``
     - ``out_pix[23]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - east
     - 14
     - ``u_pad_iovdd_e``
     - IOVDD supply
     - ``sg13g2_IOPadIOVdd``
     - notch
   * - east
     - 15
     - ``u_pad_iovss_e``
     - IOVSS supply
     - ``sg13g2_IOPadIOVss``
     - notch
   * - east
     - 16
     - ``u_pad_ana_io_3``
     - ``ana_io[3]``
     - ``sg13g2_IOPadAnalog``
     - notch
   * - east
     - 17
     - ``u_pad_ana_io_2``
     - ``ana_io[2]``
     - ``sg13g2_IOPadAnalog``
     - notch
   * - south
     - 1
     - ``u_pad_out_sof``
     - ``out_sof``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 2
     - ``u_pad_out_valid``
     - ``out_valid``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 3
     - ``u_pad_out_pix_0``
     - ``out_pix[0]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 4
     - ``u_pad_out_pix_1``
     - ``out_pix[1]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 5
     - ``u_pad_vdd_s0``
     - VDD supply
     - ``sg13g2_IOPadVdd``
     - arm
   * - south
     - 6
     - ``u_pad_vss_s0``
     - VSS supply
     - ``sg13g2_IOPadVss``
     - arm
   * - south
     - 7
     - ``u_pad_out_pix_2``
     - ``out_pix[2]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 8
     - ``u_pad_out_pix_3``
     - ``out_pix[3]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 9
     - ``u_pad_out_pix_4``
     - ``out_pix[4]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 10
     - ``u_pad_out_pix_5``
     - ``out_pix[5]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 11
     - ``u_pad_iovdd_s``
     - IOVDD supply
     - ``sg13g2_IOPadIOVdd``
     - arm
   * - south
     - 12
     - ``u_pad_iovss_s``
     - IOVSS supply
     - ``sg13g2_IOPadIOVss``
     - arm
   * - south
     - 13
     - ``u_pad_out_pix_6``
     - ``out_pix[6]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 14
     - ``u_pad_out_pix_7``
     - ``out_pix[7]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 15
     - ``u_pad_out_pix_8``
     - ``out_pix[8]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 16
     - ``u_pad_out_pix_9``
     - ``out_pix[9]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 17
     - ``u_pad_vdd_s1``
     - VDD supply
     - ``sg13g2_IOPadVdd``
     - arm
   * - south
     - 18
     - ``u_pad_vss_s1``
     - VSS supply
     - ``sg13g2_IOPadVss``
     - arm
   * - south
     - 19
     - ``u_pad_out_pix_10``
     - ``out_pix[10]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 20
     - ``u_pad_out_clk``
     - ``out_clk``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 21
     - ``u_pad_out_pix_11``
     - ``out_pix[11]``
     - ``sg13g2_IOPadOut16mA``
     - arm
   * - south
     - 22
     - ``u_pad_out_pix_12``
     - ``out_pix[12]``
     - ``sg13g2_IOPadOut16mA``
     - arm

SPI protocol
------------

The port is an SPI mode-0 slave (clock idle low, data sampled on the rising
edge, shifted out on the falling edge), most significant bit first. Every
transfer is 32 bits with ``spi_cs_n`` low:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 31
     - 1 for a write, 0 for a read
   * - 30:24
     - register address
   * - 23:16
     - turnaround, ignored
   * - 15:0
     - write data from ``spi_mosi``, or read data on ``spi_miso``

A write may go on past bit 31. Each further 16 bits are written as another
write to the next address, except that the address after ``COEF_DATA0`` is
``COEF_DATA3``, so a burst to ``COEF_DATA3`` loads consecutive coefficient
words. Reads are always 32 bits.

``spi_miso`` is 0 outside the read data bits. A transfer that ends before its
32nd bit has no effect, and the next transfer starts afresh. A write takes
effect in the core within 8 core cycles of the 32nd rising edge. A write
to ``COEF_DATA0`` reaches the coefficient SRAM within 16 core cycles, because
it waits for the warp's and refit's accesses. The next
transfer may start after ``spi_cs_n`` has been high for at least one
``spi_sclk`` period.

Registers
---------

All registers are 16 bits. Unused bits read as 0. Writes to read-only
registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - R
     - 0xB7F1
     - chip identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0003
     - bit 0 ``rx_reset``, bit 1 ``pipe_reset``, bit 2 ``refit_enable``,
       bit 3 ``bist_start`` (write 1, reads 0; starts BIST only when
       ``rx_reset`` and ``pipe_reset`` are set both before the write and in
       the written value), bit 4 ``bist_march_x``, bit 5 ``ref_band``
   * - 0x02
     - ``LINE_LENGTH``
     - RW
     - 1024
     - ``L``, bits 10:0, even, 64 to 1024
   * - 0x03
     - ``BAND_COUNT``
     - RW
     - 128
     - ``NB``, bits 7:0, even, 8 to 128
   * - 0x04
     - ``REFIT_CTRL``
     - RW
     - 0x0052
     - bits 2:0 ``REFIT_SMOOTH``, bits 7:4 ``REFIT_STRIDE``
   * - 0x05
     - ``PEAK_THRESHOLD``
     - RW
     - 2560
     - signed peak limit for accepting a measurement
   * - 0x06
     - ``SCALE1``
     - RW
     - 4096
     - ``1024/L``, 12 fraction bits
   * - 0x07
     - ``SCALE2``
     - RW
     - 4096
     - ``(1024/L)^2``, 12 fraction bits
   * - 0x08
     - ``COEF_ADDR``
     - RW
     - 0
     - coefficient word address, bits 7:0
   * - 0x09
     - ``COEF_DATA3``
     - RW
     - 0
     - bits 63:48 of the coefficient word
   * - 0x0A
     - ``COEF_DATA2``
     - RW
     - 0
     - bits 47:32
   * - 0x0B
     - ``COEF_DATA1``
     - RW
     - 0
     - bits 31:16
   * - 0x0C
     - ``COEF_DATA0``
     - RW
     - 0
     - bits 15:0
   * - 0x0D
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``bist_done``, bit 1 ``bist_running``, bit 2 ``bist_fail``,
       bit 3 ``corr_overrun``, bit 4 ``bist_refused``
   * - 0x0E
     - ``BIST_FAIL``
     - R
     - 0
     - one bit per SRAM: bits 9:0 store strips 0 to 9, bit 10 coefficients,
       bit 11 workspace, bit 12 scratch
   * - 0x0F
     - ``FRAME_ERRORS``
     - R, W clears
     - 0
     - abandoned frames, saturating
   * - 0x10
     - ``FRAME_COUNT``
     - R
     - 0
     - frames started since the last pipeline reset, bits 15:0
   * - 0x11
     - ``REFIT_COUNT``
     - R
     - 0
     - bands refit in the last fully measured frame
   * - 0x12
     - ``FRAME_CYCLES_LO``
     - R
     - 0
     - ``FRAME_CYCLES`` bits 15:0
   * - 0x13
     - ``FRAME_CYCLES_HI``
     - R
     - 0
     - ``FRAME_CYCLES`` bit 16
   * - 0x14
     - ``DROP_COUNT``
     - R, W clears
     - 0
     - dropped sensor pairs, saturating

Addresses 0x15 to 0x7F read as 0, and writes to them are ignored.

Coefficient access
------------------

A coefficient word is written by writing ``COEF_ADDR``, then ``COEF_DATA3`` to
``COEF_DATA1`` (held in a staging register) and finally ``COEF_DATA0``, which
writes the 64-bit word and increments ``COEF_ADDR``. It is read by reading
``COEF_DATA3``, which fetches the word at ``COEF_ADDR`` into the staging
register and returns bits 63:48. ``COEF_DATA2``, ``COEF_DATA1`` and
``COEF_DATA0`` return the staging register's bits, which hold the word last
fetched or the value last written to each, and reading ``COEF_DATA0``
increments ``COEF_ADDR``.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Coefficient SRAM
     - warp read, refit read and write, SPI read and write
     - One access per cycle, in the priority warp, refit, SPI. The warp
       reads its four words in four consecutive cycles at the start of each
       pair. A waiting request is served within 8 cycles. No request is
       granted while ``rst_n`` is asserted or in the first cycle after its
       release.
   * - Coefficient word
     - warp read against the refit write of the same band
     - The warp reads pair ``k``'s words before refit of band ``2k`` or
       ``2k+1`` writes them, so new coefficients are first used in the next
       frame. This holds for a frame without gaps. After a gap within the
       frame the pair may read the old or the new words.
   * - Coefficient word
     - refit read and write against an SPI write of the same word
     - Refit reads, smooths and writes back in separate accesses. An SPI
       write between its read and its write is overwritten by a value
       smoothed from the old word. Otherwise the later write stays. The
       order is free. Software sets ``pipe_reset`` before loading
       coefficients to avoid the race.
   * - Coefficient word
     - SPI read against a refit write of the same word
     - The read returns the word before or after the write. The order is
       free.
   * - ``PEAK_THRESHOLD``, ``SCALE1``, ``SCALE2``, ``REFIT_CTRL``,
       ``CTRL.refit_enable``, ``CTRL.ref_band``
     - SPI write against measurements and fits in progress
     - Each correlation's peak is judged against ``PEAK_THRESHOLD`` as it
       stands when that correlation is searched. A keystone fit takes
       ``SCALE1`` and ``SCALE2`` when refit computes it after its band's
       measurement, and the smile fit when it is committed.
       ``REFIT_SMOOTH`` is taken at each write-back, and ``REFIT_STRIDE``,
       ``refit_enable`` and ``ref_band`` when a frame starts. Which
       measurement or fit a write reaches first is free.
   * - Coefficient SRAM
     - SPI access while ``pipe_reset`` is set
     - Served. The coefficient port runs on the chip reset alone.
   * - Store strip
     - receiver write, lane stream read, correlator read
     - The write wins, then the lane streams in line order. A stream read
       lost to the write is retried within the window's lead. Correlator
       reads take cycles with no other request on the strip, and their data
       follows exactly 2 cycles after the grant. No correlator read is
       granted while the pipeline is in reset.
   * - Band line
     - correlator copy and reference reads against the overwrite of the
       line
     - Within the limits of ``L`` and ``S`` every read is done first. A
       selected band whose windows cannot be copied is skipped and
       ``corr_overrun`` is set. If band ``REF_BAND + 3`` completes before
       the reference band has been taken up, no band of that frame is
       measured and ``corr_overrun`` is set.
   * - Workspace and scratch
     - correlator only
     - No conflict at the ports.
   * - Every SRAM
     - BIST against imaging
     - A ``CTRL`` write with ``bist_start`` starts BIST only if
       ``rx_reset`` and ``pipe_reset`` are set both before the write and in
       the written value, and BIST is not running. Otherwise the start is
       refused, ``bist_refused`` is set and the other bits of the write take
       effect. While BIST runs the receiver and the pipeline are held in
       reset whatever ``CTRL`` holds.
   * - Coefficient SRAM
     - SPI coefficient access while BIST runs
     - The SRAM takes its BIST port, so a write is lost and a read returns
       undefined data. BIST leaves every SRAM's contents undefined.
   * - Register file
     - SPI write against the core's status updates
     - A status event in the cycle of a W1C or clearing write is kept.
   * - Pipeline
     - ``pipe_reset`` set in mid-frame
     - The pipeline stops at once. The output port finishes the word on its
       pins and at most one more, and ``out_valid`` falls at a rising
       ``clk_div2`` edge and stays low. Measurements
       in progress are dropped, and a refit write already granted completes.
       With ``rx_reset`` clear, the receiver drops and counts in
       ``DROP_COUNT`` every pair that arrives while the bit is set and after its release until a pair with
       ``sens_sof``, which starts frame 0. No frame error is counted.
   * - Receiver
     - ``rx_reset`` set in mid-frame
     - The FIFO empties and nothing is captured or counted. The cut frame's
       output stops within the binned band in progress. After release the
       sensor side leaves reset through its two-stage synchronizer on
       ``sens_clk``, and the first pair with ``sens_sof`` captured from then
       on starts a new frame. No frame error is counted. The cut frame's
       correlator work is dropped when that frame starts, as for a frame
       abandoned by ``sens_sof`` (specification, Write-back).
   * - SPI shift register
     - ``rst_n`` asserted or ``spi_cs_n`` raised during a transfer
     - The transfer has no effect. The next transfer starts afresh,
       including the first transfer after ``rst_n`` is released. After
       ``rst_n`` the port takes a transfer only from a falling ``spi_cs_n``
       that follows the release, so the bits that a cut transfer goes on
       sending are ignored.
