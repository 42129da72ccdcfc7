Strait-BRF integration notes
============================

``strait_brf`` is delivered as one flat level in IHP SG13G2 that holds the pad
ring, the seal ring, the fill and the core ``brf_core``. Its ports are the
pads of the interface specification, and the pad list gives the order and
position of every pad. The analog bias and temperature-sense block is not
part of this design. It is placed in the notch of the L-shaped core and uses
four analog pads of the ring.

Release 1.0 is cut from run signoff-12 (runs/signoff-12.rst), and every
measured figure below comes from that run unless another is named. Its stages
are the flow of commit 38313a0, and its ``make signoff`` ran at commit a8ea836
with 12 jobs. The chip is not signed off. The sign-off ended in SIGNOFF OPEN
with 26 groups passed and three open. Hold misses by 0.019 ns on one scan
link in ``shift`` at the fast corner, one clock pin is 11.84 ps over the slew
limit at the typical corner, and the sign-off's top-layer item counts the
bond-pad pins on TopMetal2. The hand-off read-back check also fails on this
database. Setup, the electrical limits, antennas, DRC, LVS and static IR drop
pass, and so does every project check of that ``make signoff`` (the scan,
BIST and reset simulations of the final netlist, utilization, clock trunks,
EM, signal layers and the notch). Open items lists each miss.

Outline
-------

Coordinates are die coordinates in um, with the origin at the die's
lower-left corner.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2817.12 by 2611.98 um (7.358 mm²)
   * - Pad ring, from the die edge inwards
     - 70 um seal-ring offset, 70 um bond pad, 180 um pad cell, 40 um gap to
       the core
   * - Core bounding box
     - 2097.12 by 1886.22 um, from (360.00, 362.88) to (2457.12, 2249.10)
   * - Notch (north-east corner of the core)
     - x 1722.72 to 2457.12, y 1587.60 to 2249.10 (734.40 by 661.50 um,
       0.486 mm²)
   * - Core area of the L
     - 3.470 mm²
   * - Pads
     - 82: 62 signal, 4 analog, 5 core supply pairs, 3 I/O supply pairs

The notch is kept free on every layer of the design. A placement blockage
covers it, so no cell is placed there, and every routing layer carries an
obstruction over it, so no signal wire or supply strap enters it. On
Metal1 to Metal5 the obstruction is the notch itself. On TopMetal1 and
TopMetal2 it reaches out to the inner edge of the pad row (x up to 2497.12,
y up to 2291.98), so the core ring is cut beside the notch and runs along its
inner edges instead. The obstructions are held in the final database, and the
final DEF carries the placement blockage alone.

The notch's dummy fill is held in a cell of its own, ``strait_brf_notch_fill``,
which is placed once in the top cell, unrotated, at the notch's lower-left
corner (1722.72, 1587.60). It contains the fill that the finishing step
draws inside the notch and nothing else, 73,900 shapes on Activ, GatPoly and
Metal1 to TopMetal2 in the final GDS, and the analog block replaces it at chip
integration. No fill shape crosses the notch's edges, because the finishing
step leaves a 0.42 um gap along them. The finishing step takes the notch from
the floorplan stage's own figures, the same ones that place the blockage and
the obstructions.

``make notch`` reads the final GDS flattened and fails on any shape outside
``strait_brf_notch_fill`` that overlaps the notch box above. Outline layers
(prBoundary and the boundary datatype of each layer) are not counted, because
the die's outline covers the notch. The pad ring and the routing band below
lie outside the box. The standard-cell rows beside the notch end at
x 1722.24, one site short of its west edge, so the N-well and pSD that the end
cells draw 0.24 um past their boundary stay outside the notch. On the final
GDS of run signoff-12 the check finds no shape in the notch outside the fill
cell.

The 42 um band between the notch's north edge and the pad row (y 2249.10 to
2291.00) carries the routes of the three north pads that face the notch
(``rst_n``, ``scan_en``, ``test_mode``, pad cells at x 1723 to 1963) on
Metal2 to Metal5, west to the north arm. East of the ``test_mode`` route,
which ends at x 1923.0, the band holds no wire of this design up to the
corner cell at x 2497, so the connections of ``ana_io[0]`` and ``ana_io[1]``
to the notch cross nothing.

Analog pads
-----------

The four analog pads are ``sg13g2_IOPadAnalog`` cells in the slots nearest
the north-east corner. Their ``pad`` pin is joined only to the bond pad and
their ``padres`` pin is left open, so the analog block makes every core-side
connection itself. The pad cells take ``VDD``, ``VSS``, ``IOVDD`` and
``IOVSS`` from the abutted pad ring.

.. list-table::
   :header-rows: 1

   * - Port
     - Instance
     - Edge
     - Pad cell
     - Bond pad centre
   * - ``ana_io[0]``
     - ``u_pad_ana_io_0``
     - north
     - x 2337 to 2417, y 2291 to 2471
     - (2377, 2506)
   * - ``ana_io[1]``
     - ``u_pad_ana_io_1``
     - north
     - x 2417 to 2497, y 2291 to 2471
     - (2457, 2506)
   * - ``ana_io[2]``
     - ``u_pad_ana_io_2``
     - east
     - x 2497 to 2677, y 2211 to 2291
     - (2712, 2251)
   * - ``ana_io[3]``
     - ``u_pad_ana_io_3``
     - east
     - x 2497 to 2677, y 2131 to 2211
     - (2712, 2171)

The analog pad's Liberty has typical tables only, so the sign-off times paths
through it with a cell derate of 10% and marks them as estimates.

Supplies and power
------------------

``VDD`` feeds the standard cells and the SRAMs (``VDD!`` and ``VDDARRAY!``),
and ``VSS`` their ground. Both come in through five pads each, one pair on
every edge and a second pair on the south edge. ``IOVDD`` and ``IOVSS`` feed
the pad ring only, through three pairs. The core ring runs on TopMetal1 and
TopMetal2 around the L.

Power was taken from the final netlist with its parasitics in mode ``func`` at
the typical corner (1.2 V, 25 C), with the activity of the bench run
``workload`` over its busiest frame (655.35 us from 2,005,232 ns). This run
is the peak workload: full-rate imaging of a random-texture scene with both
lanes and the correlator busy. Glitch power is left out, because the
activity comes from a simulation without cell delays.

.. list-table:: Power on the peak workload (report.json of the sign-off)
   :header-rows: 1

   * - Part
     - mW
   * - Clock network
     - 45.5
   * - Registers
     - 35.8
   * - Combinational logic
     - 16.8
   * - SRAMs
     - 6.5
   * - Core on ``VDD`` (sum of the above)
     - 104.5
   * - Pad cells
     - 73.6
   * - Total
     - 178.2

Leakage is 0.02 mW of the total. The core therefore draws 87.1 mA from
``VDD`` at the peak, and 108.9 mA at the 1.25 times the peak power against
which the supply is sized. The current of each core supply pad comes from the
sign-off's static analysis of each rail, fed at its bond pads, as
``make ir-report`` sums it at the pads (runs/ir.txt).

.. list-table:: Core supply pad currents at the peak workload
   :header-rows: 1

   * - Pad
     - Edge
     - Bond pad centre
     - mA
   * - ``u_pad_vdd_w``
     - west
     - (105, 1493)
     - 33.9
   * - ``u_pad_vdd_n``
     - north
     - (1104, 2506)
     - 8.0
   * - ``u_pad_vdd_s0``
     - south
     - (765, 105)
     - 9.2
   * - ``u_pad_vdd_s1``
     - south
     - (1953, 105)
     - 5.3
   * - ``u_pad_vdd_e``
     - east
     - (2712, 954)
     - 30.8
   * - ``u_pad_vss_w``
     - west
     - (105, 1399)
     - 37.5
   * - ``u_pad_vss_n``
     - north
     - (1186, 2506)
     - 6.2
   * - ``u_pad_vss_s0``
     - south
     - (864, 105)
     - 7.5
   * - ``u_pad_vss_s1``
     - south
     - (2052, 105)
     - 6.1
   * - ``u_pad_vss_e``
     - east
     - (2712, 1051)
     - 29.7

The west and east pads carry about three quarters of each rail (74% of
``VDD`` and 77% of ``VSS``). The east pair and the second south pair face the
arm beside the notch and deliver 36.1 mA of ``VDD`` and 35.8 mA of ``VSS``,
close to the 40.2 mA that the cells of the core's east half draw.
The pad cells' own current is not in these figures. ``IOVDD`` and ``IOVSS``
were not analysed, because they feed no logic cell or macro.

Static drop is limited to 2% of 1.2 V per rail at 1.25 times the peak
power. Drop is linear in current, so the sign-off's limit at the peak itself
is 1.6%.

.. list-table:: Static drop (runs/ir.txt)
   :header-rows: 1

   * - Rail
     - Worst at the peak
     - At 1.25 times the peak
     - Limit
     - Place
   * - ``VDD``
     - 11.18 mV, 0.931%
     - 1.164%
     - 2%
     - (1390.1, 903.4), west half of the south arm
   * - ``VSS``
     - 9.01 mV, 0.751%
     - 0.938%
     - 2%
     - (870.5, 1474.2), west half of the south arm

The part of the east half that is fed through the arm beside the notch
reaches 1.069% on ``VDD`` and 0.864% on ``VSS`` at 1.25 times the peak, and
the north arm 1.087% and 0.861%.

``make ir-report`` writes runs/ir.txt (the figures by rail, region and pad)
and runs/ir-drop.png (a drop map of each rail) from the last sign-off run. It
fails when the drop at 1.25 times the peak exceeds 2%, and when its inputs
are missing, cannot be read or disagree with each other.

``make em`` takes the current of every supply wire, via and pad connection
from the same analysis (runs/em.txt). Each is held to 35% of the LEF's
``DCCURRENTDENSITY`` (70% of it, derated to half), and each at or above a
quarter of that limit is listed. No element of either rail exceeds the limit.
The worst is a Metal1 ``VSS`` rail at (826.6, 1474.2), near the worst ``VSS``
drop, at 33.1% of ``DCCURRENTDENSITY``. The worst ``VDD`` element, also a
Metal1 rail, is at 26.8% (851.3, 1478.0).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk``
     - pad ``clk``
     - 7.5 ns
     - core clock
   * - ``sens_clk``
     - pad ``sens_clk``, forwarded by the sensor
     - 10 ns
     - asynchronous to ``clk``
   * - ``spi_sclk``
     - pad ``spi_sclk``, runs only during a transfer
     - 80 ns
     - asynchronous to ``clk``
   * - ``clk_div2``
     - ``clk`` divided by 2, inside the chip
     - 15 ns
     - launches the output data
   * - ``out_clk``
     - pad ``out_clk``, from a register on the falling edge of ``clk``
     - 15 ns
     - rises 11.25 ns after the ``clk_div2`` edge that launches a word

Every reset is active low and asserts asynchronously. The ``rst_n`` pad is
released through two-stage synchronizers in the core and sensor domains. The
SPI shift register and bit counter are cleared while ``rst_n`` is low or
``spi_cs_n`` is high, because ``spi_sclk`` runs only during a transfer. The
register bits ``CTRL.rx_reset`` and ``CTRL.pipe_reset`` reset the receiver and
the datapath alone, and both are set by ``rst_n``.

Port timing
-----------

Every port budget is set at the pins, against the clock that the board
forwards or receives. The constraints are in constraints/ (``func.sdc``,
``shift.sdc``, ``bist.sdc`` and the files they read). Slack is that of the
sign-off in mode ``func``, taken per endpoint from
``build/signoff/full/timing/func/<corner>/sta.tsv``. The
slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C, each with
5% OCV, 225 ps of setup and 50 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget at the pins
     - Setup slack, slow
     - Hold slack, fast
   * - ``sens_pix``, ``sens_valid``, ``sens_sof``
     - rising ``sens_clk`` at its pin
     - data valid 1.0 to 4.5 ns after the edge
     - 1.025 ns (``sens_pix[4]`` to ``u_core.u_rx.cap_pix[4]``)
     - 1.531 ns (``sens_pix[5]``)
   * - ``out_pix``, ``out_valid``, ``out_sof``
     - rising ``out_clk`` at its pin
     - 6.0 ns setup, 1.0 ns hold, 10 pF
     - 4.231 ns (``out_pix[5]``)
     - 2.124 ns (``out_pix[18]``)
   * - ``spi_mosi``, ``spi_cs_n``
     - falling ``spi_sclk`` (master's launch)
     - valid 16 ns after the falling edge
     - 19.649 ns (``spi_mosi``)
     - 40.645 ns (``spi_mosi``), removal 0.686 ns (``spi_cs_n``)
   * - ``spi_miso``
     - rising ``spi_sclk`` (master's sample)
     - valid 16 ns before the rising edge, launched on the falling edge, 10 pF
     - 16.595 ns
     - 42.335 ns
   * - ``rst_n``
     - ``clk``
     - asynchronous assertion, release within one ``clk`` period
     - 4.295 ns, recovery 3.893 ns
     - no hold check

The output registers sit beside their pads on one ``clk_div2`` tree, with a
skew of 0.040 ns across the 26 registers at the slow corner, and ``out_clk``
uses the same pad type (``sg13g2_IOPadOut16mA``) as the data. The 26 sensor
capture registers see 0.404 ns of skew on ``sens_clk`` at the slow corner.
The output pads' Liberty capacitance limit of 2.10 pF lies below the 10 pF
board load, so the sign-off holds each outside pin to its pad's delay tables
(up to 15 pF) instead. In ``shift`` the tester's inputs and outputs are timed
at 10 ns against pad ``clk`` at 40 ns.

Reset sequence
--------------

1. Hold ``rst_n`` low with ``clk`` and ``sens_clk`` running. ``spi_cs_n``
   may be high or low, because the SPI shift register is cleared either way.
2. Release ``rst_n``. The core leaves reset at the second rising ``clk``
   edge after the release. ``CTRL`` reads 0x0003 (``rx_reset`` and
   ``pipe_reset`` set), so the receiver takes no pixels and the output port
   sends nothing.
3. Over SPI, write ``LINE_LENGTH``, ``BAND_COUNT``, ``SCALE1``, ``SCALE2``,
   ``REFIT_CTRL`` and ``PEAK_THRESHOLD`` as the optics need, then every
   coefficient word (``COEF_ADDR``, then ``COEF_DATA3`` to ``COEF_DATA0``
   for each word, or one burst to ``COEF_DATA3``).
4. Write ``CTRL`` with ``rx_reset`` and ``pipe_reset`` cleared and
   ``refit_enable`` as wanted. The receiver drops pixels until the next
   ``sens_sof``, and the pipeline starts with that frame, so a frame is never
   taken up in its middle.

A write takes effect in the core within 8 core cycles of its 32nd rising
``spi_sclk`` edge. Setting ``pipe_reset`` or ``rx_reset`` later stops that
part alone. ``pipe_reset`` restarts ``FRAME_COUNT`` and ``REFIT_COUNT`` at 0 and
``rx_reset`` clears ``FRAME_CYCLES``. Both keep the other registers and the
coefficients.

Test mode and BIST
------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, ``sens_clk``, ``spi_sclk`` from their pads
   * - ``shift`` (scan)
     - 1
     - 1 to shift, 0 to capture
     - every domain from pad ``clk``, 40 ns (25 MHz)
   * - ``bist``
     - 0
     - 0
     - ``clk`` at 7.5 ns and ``spi_sclk``

``test_mode`` is static. While it is 1, four test clock multiplexers in
``u_core.u_clkrst`` pass pad ``clk`` to every domain and every reset net
follows the ``rst_n`` pad, so ``rst_n`` must be held high while shifting.
The flops and clock gates see ``scan_en`` only while ``test_mode`` is 1.

.. list-table::
   :header-rows: 1

   * - Item
     - Implementation
   * - Chains
     - eight, of 1,069 or 1,070 flops, chain ``i`` from ``sens_pix[i]`` to
       ``out_pix[i]`` while ``test_mode`` is 1
   * - Order
     - stitched by placement, listed in ``chains.txt`` beside the final
       database
   * - Chain ends
     - ``u_core.u_scan_out_0`` to ``_7``
   * - Falling-edge flop
     - the ``spi_miso`` register, at the head of chain 3
   * - Clock gates
     - ``sg13g2_slgcp_1`` in ``brf_cg``, test enable from ``scan_en``

Memory BIST runs over SPI in ``func`` pin settings:

1. Leave ``CTRL.rx_reset`` and ``CTRL.pipe_reset`` set (as after reset), or
   set them.
2. Clear ``STATUS.bist_done`` and ``bist_fail`` by writing 1 to them, then
   write ``CTRL`` with ``bist_start`` and both reset bits set, and
   ``bist_march_x`` set for March X instead of the 14N March test. A start
   without both reset bits set, before and in the written value, is refused
   and sets ``STATUS.bist_refused``.
3. Poll ``STATUS`` until ``bist_done`` is set. ``bist_fail`` is the OR of
   ``BIST_FAIL``, which has one sticky bit per SRAM (bits 0 to 9 the store
   strips, 10 the coefficients, 11 the workspace, 12 the scratch).
4. Load the coefficients again, because BIST leaves every SRAM's contents
   undefined, and then release the reset bits as in the reset sequence.

Hierarchy
---------

A flat synthesis keeps the RTL instance path in each cell name, with a dot as
separator (``u_core.u_clkrst.u_div2_buf``). Registers are named after their
output signal.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_pad_*``
     - kit I/O cells
     - 82 pads, named ``u_pad_<port>`` or ``u_pad_<port>_<bit>``
   * - ``u_core.u_clkrst``
     - ``brf_clkrst``
     - divider, forwarded clock, test clock multiplexers, reset
       synchronizers
   * - ``u_core.u_spi``, ``u_core.u_regs``
     - ``brf_spi``, ``brf_regs``
     - SPI slave, register file
   * - ``u_core.u_rx``
     - ``brf_rx``
     - receiver with its FIFO ``u_fifo``
   * - ``u_core.u_store``
     - ``brf_store``
     - band store control, four window buffers
   * - ``u_core.u_warp``
     - ``brf_warp``
     - warp evaluator and coefficient port
   * - ``u_core.u_lane0``, ``u_core.u_lane1``
     - ``brf_lane``
     - interpolator lanes
   * - ``u_core.u_binner``, ``u_core.u_tx``
     - ``brf_binner``, ``brf_tx``
     - binner, output port
   * - ``u_core.u_corr``, ``u_core.u_refit``
     - ``brf_corr``, ``brf_refit``
     - correlator, refit
   * - ``u_core.u_bist``
     - ``brf_bist``
     - March controller
   * - ``u_core.u_strip_0`` to ``u_core.u_strip_9``
     - ``brf_sram_256x32``
     - band store strips (``RM_IHPSG13_1P_256x32_c2_bm_bist``)
   * - ``u_core.u_coef_ram``, ``u_core.u_work_ram``
     - ``brf_sram_256x64``
     - coefficient SRAM, workspace (``RM_IHPSG13_1P_256x64_c2_bm_bist``)
   * - ``u_core.u_scratch_ram``
     - ``brf_sram_64x64``
     - scratch (``RM_IHPSG13_1P_64x64_c2_bm_bist``)
   * - ``u_core.u_<sram>_collar``
     - ``brf_bist_collar``
     - one collar beside each SRAM

Each wrapper's macro instance is ``u_sram`` (``u_core.u_strip_3.u_sram``).
The wrapper ties ``A_DLY`` to 1 and both bit masks to all ones, and clocks the
BIST port from ``clk``.

Hand-off views
--------------

``make signoff`` builds the routed chip from a clean checkout and runs the
sign-off. ``make handoff`` then collects the views of the routed chip in
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - GDS with seal ring and fill
     - ``gds/strait_brf.gds``
   * - Abstract
     - ``lef/strait_brf.lef``
   * - Netlist, without and with supply pins
     - ``netlist/strait_brf.v``, ``netlist/strait_brf.pg.v``
   * - Timing model for each corner
     - ``liberty/strait_brf_<corner>.lib``
   * - Parasitics for each corner
     - ``spef/strait_brf_<corner>.spef``
   * - Constraints
     - ``sdc/`` (the mode files and the files they read), and
       ``sdc/effective/`` as the sign-off read them
   * - Pad list from the final database
     - ``pads.rst``

The abstract blocks every routing layer over the die except that layer's
keep-out over the notch, so the analog block can be placed and connected
there. On TopMetal1 and TopMetal2 the opening reaches the pad rows, as the
keep-out does.

Open items
----------

The items below are open in run signoff-12, and their figures are that
run's, except the smile measurement's, which the specification gives. Every
miss of a sign-off check also stands in signoff/pending with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause and state
   * - Hold on one scan link in ``shift``
     - -0.019 ns at fast, 1 of 26,957 endpoints, from ``u_clkrst.out_clk``
       into the scan input of ``u_corr.u_xpow.z_high[59]`` (the first link
       of chain 2)
     - The eco stage's hold repair in ``shift`` at fast left the link at
       -0.021 ns in its own view and could not mend it within its margin
       (``RSZ-0064``). Hold in ``shift`` is met at slow (+0.129 ns) and
       typical (+0.022 ns), and in ``func`` and ``bist`` at every corner.
   * - Clock pin slew at typical
     - 161.84 ps against 150 ps at ``u_store.g_strip[3].captured[14]``, 1 of
       8,555 clock pins, in ``func``, ``shift`` and ``bist``
     - The pin's leaf (``clock_spread_6_1_net``) carries three capture
       registers of strip 3 on 1,056 um of routed wire from one
       ``sg13g2_buf_16``.
   * - Top routing layer
     - the sign-off counts 66 port nets above Metal5
     - Their only shapes there are the bond-pad pins on TopMetal2. No signal
       wire lies above Metal5, which ``make signal-layers`` checks instead
       and passes (80,642 routed nets on Metal5 and below).
       The row is marked as a tool limitation in signoff/pending.
   * - Hand-off read-back
     - ``make handoff``'s check fails on the final database
     - Two ``sg13g2_buf_16`` clock buffers of the tree stage's clock spread
       (``clock_spread_21_0`` and ``clock_spread_21_2``, on
       ``clknet_leaf_7_clk_core``) drive nothing, so their output nets have
       no wire and no parasitics in any SPEF. The tree stage is corrected
       for the next run.
   * - Flow timing of ``out_clk``
     - the eco stage's two-corner view reads -0.921 ns of setup after the
       stage, where the sign-off reads +0.166 ns at slow
     - With both corners in one session the flow's timing view reads the
       forwarded clock's latency short (runs/out-clk.rst). The flow's repair
       and its compare therefore leave the ``out_clk`` group out, and the
       sign-off times it one corner at a time.
   * - Smile measurement
     - smile converges to 55 to 70% of its value
     - The parabola peak reads about half of a fractional shift on a
       whitened peak (specification, Measurement accuracy).
   * - Cell count
     - 63,022 logic cells, against the requirements' about 31,000 cell
       instances
     - The correlator's smallest setting (``BUTTERFLIES`` = 1) already
       gives about 62,600 cells, which the specification takes as the
       planned size. The sign-off's size check passes.
