Signoff-17: the mended RTL from synthesis
=========================================

``make signoff JOBS=12 SIGNOFF_ARGS=--record`` from a fresh clone at commit
57f62a4, moved to 4d9b369 (the utilization row and its checks, a run record)
after the tree stage. The RTL carries the five mends of this round: the band
store's ring of strips and frame queue, the store's stop of a cut pair's
streams, the correlator's and refit's drop of an abandoned frame's work, the
output port's registers on the core reset alone, and the SPI registers held
in reset until the next falling ``spi_cs_n`` (with the constraints of
runs/spi-clock-1.rst).

Synthesis and placement
-----------------------

Synthesis gives 140,721 cells with 13 SRAMs and 82 pads (9,015 scan flops
after placement). The band store's ring adds about 2,950 cells and 440 flops
to the RTL of signoff-15. The unstitched placement fills 55.7% of the L, over
the 53% +- 2 at RTL freeze, because the L keeps its freeze size (the die is
held to the specification's area). The miss stands in signoff/pending under
``utilization``.

Tree stage and global route
---------------------------

.. code-block:: text

   scene check group worst_ns tns_ns failing
   slow   max  clk            0.194      0.000      0
   slow   max  all           -0.419     -0.419
   fast   min  all            0.037      0.000

The tree stage meets the +0.15 ns target at slow (the -0.419 ns is recovery
from the core reset synchronizer into ``u_clkrst.out_clk``). Global route
then reads -3.38 ns at slow with 1,148 failing endpoints before its repair,
and -0.890 ns with 81 after it (-0.853 ns after the hold session, hold
+0.080 ns). The worst paths all end in the correlator's peak unit
(``u_peak.numerator`` and ``denominator``) and run through small gates on
long nets:

.. code-block:: text

   3  0.165  2.453  1.936  6.032 ^ _232024_/Y (sg13g2_o21ai_1)
   2  0.116  1.082  0.916  9.208 v _232132_/Y (sg13g2_nand2_1)
   1  0.072  1.895  1.535 12.711 ^ _232288_/Y (sg13g2_nor4_1)

At the tree stage the first of these nets carried 0.041 pF. Its pins span
6 x 136 um, but the global route lays it on 742 um of wire (598 um on
Metal5), and the other two take 533 and 338 um for spans of 129 and 151 um.
Each net has pins above and below the scratch SRAM (``u_scratch_ram``,
785 x 64 um at y 533 to 597 um). The SRAM blocks Metal1 to Metal4, and
Metal5 runs horizontally, so no signal layer crosses it vertically and each
net goes round one end of the macro. The placement's estimate draws the net
straight across, so neither placement nor the tree stage sees the detour.
This is the same cause as signoff-15's miss on ``u_peak.numerator`` behind
an xnor2_1 on 0.101 pF, now with more of the peak unit on both sides of the
macro.

Detailed routing and the route stage
------------------------------------

Detailed routing took 33 minutes at 14 threads (11:53 to 12:26):

.. code-block:: text

   36,410  17,028  15,818  477  40  5  2  2  2  2  2  ...

The last two markers are one short on Metal2 between the trunk
``sens_clk_core`` and ``u_store.g_strip[8].captured[7]`` at (830.8, 1422.8) um.
They stayed through both antenna rounds of the route stage (2 nets over the
ratio, then 0), because every round lays the trunk again along its last
guides (runs/trunk-guides.rst), so the router never moves it. The eco stage's
route ended with the same kind of short, against
``u_store.g_strip[4].captured[7]``. The new stage ``drc`` after the eco takes
the router's last markers, takes the wires off their nets, lays a trunk among
them without its old guides and routes again. On a copy of the route stage's
database it ended at no marker (107, 88, 4, 4, 0) and no net over the antenna
ratio in 8 minutes. The router's stand-alone check (``drt::check_drc``) was
tried first and not used: it reported 55 spacing markers on the double-width
trunks of ``clk_core`` and ``spi_sclk_core`` and missed the short.

Eco stage
---------

.. code-block:: text

   eco: routed, before repair     worst slack max -0.618   min -0.057
   eco: after setup repair        worst slack max -0.443   min -0.057
   eco: after hold repair         worst slack max -0.443   min  0.080
   clock      setup_before setup_after hold_before hold_after
   clk            -0.618     -0.593     -0.057      0.049
   sens_clk        1.153      1.155      0.092      0.094
   spi_sclk        2.801      2.803      0.155      0.155

The setup repair left three endpoints of ``u_peak.numerator`` short (-0.443 ns
at slow, the same detoured nets), and 123 hold buffers brought hold to
+0.080 ns. The eco's reports with both corners loaded read -1.81 ns on the
``out_clk`` output paths, which the flow knows to misread in such a session
(flow/grt_finish.tcl); its compare reads each clock alone and passed.

Router-marker stage
-------------------

On the eco's database the ``drc`` stage took the wires off ``sens_clk_core``
and ``u_store.g_strip[4].captured[7]`` and ended with no marker, but with
three nets over the antenna ratio:

.. code-block:: text

   drc: 2 nets in the router's markers: sens_clk_core {u_core.u_store.g_strip\[4\].captured\[7\]}
   drc: 0 nets in the router's markers after the round
   drc: 3 nets over the antenna ratio after the round

The final stage, the GDS and the sign-off below ran on that database. An
antenna round on a copy of it first stopped at ODB-0373 (the eco leaves its
clock nets dont_touch, which refused the relaid trunk its diode). With the
trunk freed, the round ended at no marker (1161, 57, 37, 10, 4, 4, 0) and no
net over the ratio. The stage now frees the nets that it reroutes and ends
with that antenna round; no whole run has used it yet.

Sign-off
--------

``signoff run signoff/strait_brf.toml -j 12 --out build/signoff/full
--record`` on the final database (pending list of commit db3b309):

.. code-block:: text

   PASS  bench        17 of 17 items passed
   FAIL  antenna      0 of 1 items passed
   PASS  crossings    15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   28 of 28 items passed
   FAIL  slack        55 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   FAIL  clocks       27 of 30 items passed
   PASS  ir           2 of 2 items passed
   OPEN  routing      5 of 6 items passed
   PASS  mutants      2 of 2 items passed

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.59285 ns (at least 0), u_core.u_corr.u_peak.which$_DFFE_PN0P_/Q to u_core.u_corr.u_peak.numerator[14]$_DFFE_PN0P_/D; 10 of 19288 endpoints miss
   fail hold/shift/slow_1p08V_125C: -0.95012 ns (at least 0), sens_pix[7] to u_core.u_clkrst.spi_armed$_DFF_PN0_/SCD; 1 of 28336 endpoints miss
   fail hold/shift/typ_1p20V_25C: -0.66203 ns (at least 0), sens_pix[7] to u_core.u_clkrst.spi_armed$_DFF_PN0_/SCD; 2 of 28336 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.49292 ns (at least 0), sens_pix[7] to u_core.u_clkrst.spi_armed$_DFF_PN0_/SCD; 2 of 28336 endpoints miss
   fail nets: 3 nets break an antenna rule: net45581 on Metal4 at u_core.u_strip_8.u_sram/A_DIN[2] (ratio 403.39, at most 200.00), net45505 on Metal4 at u_core.u_strip_8.u_sram/A_DIN[11] (ratio 384.50, at most 200.00), sens_clk_core on Metal5 at u_core.u_clkrst.u_sens_clk_mux.u_mux/A0 (ratio 766.44, at most 200.00)
   fail pending/slew/func/typ_1p20V_25C: nothing fails under the pending row strait_brf:clocks:slew/func/typ_1p20V_25C: remove the row

The run ends ``SIGNOFF FAIL strait_brf (not signed off): 25 passed; failed:
antenna, slack, clocks; open: routing``. LVS passes 27 of 27 items and DRC
has no violation. The sign-off counts 66,775 logic cells (140,692 cells from
synthesis), and its figures are in runs/signoff.csv: power 184.7 mW on the
workload's busy window (release 1.0: 178.2 mW), static IR drop 0.98%, worst
clock-pin slew 149.98 ps at typical, and hold in ``func`` and ``bist``
+0.049 ns at fast.

The clocks item fails only on release 1.0's three pending rows for clock-pin
slew at typical, under which nothing fails now; they are removed. The SPI
crossing from ``rst_n`` passes on its new entry, which names ``spi_armed``.

The shift-mode hold misses are both scan links of ``spi_armed``: the chain
head from ``sens_pix[7]`` into its scan input, and its own link into
``u_refit.rf_wdata[48]`` (-0.135 ns at fast). ``spi_armed`` takes ``clk``
through its multiplexer in ``shift``, on the macro tree's leaf (0.69 ns of
latency at fast against 1.20 ns for the register tree's leaf of the next
flop). The flow's SDC creates ``spi_cs_n`` on that multiplexer's output,
which stops ``clk`` there, and takes every path into ``spi_cs_n`` as false.
The eco's shift-mode hold sessions read the shift SDC on top of the flow's
written one, which still creates ``spi_cs_n`` there, so their view read
+0.080 ns at fast with no miss, and no hold repair saw either link.

A flow SDC that leaves ``spi_armed`` on ``clk``, creates ``spi_cs_n`` in the
sign-off modes alone and takes every ``clk`` path into an SPI clear as false
(in ``test_mode`` those clears come from the ``rst_n`` pad) was tried. Read on
this run's tree-stage database, it showed the chain head into ``spi_armed`` at
-1.122 ns of hold at slow for the repair, and the link out of it at
+0.244 ns. With it, CI's ``make check-place`` stopped in flow/report.tcl on
the placed database::

  Error: report.tcl, 128 domain error: argument not in valid range

at its worst-setup figure (``sta::time_sta_ui [sta::worst_slack_cmd max]``),
so the change was reverted and the cause is open.

Not run on this database: ``make handoff``, ``make antenna-strict``, the IR
and EM reports under runs/.

Project checks
--------------

Beside the sign-off, each with its self-test passing first:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, shift
   SCAN SHIFT PASS: 8 chains, shift and capture against the RTL
   BIST SIM PASS: 14N and March X on 13 SRAMs at 7.5 ns, started and read over SPI
   RESET XSIM PASS: out_valid, out_sof, out_clk, spi_miso known from reset onwards
   UTILIZATION OPEN (listed in signoff/pending)
   CLOCK TRUNKS PASS
   PASS signal layers: 85824 routed nets on Metal5 and below; ports above it only on their bond pads
   notch (1722.72,1587.6;2457.12,2249.1): 0 shapes outside strait_brf_notch_fill lie in it

The capture compares 8,303 of the 9,015 flops against the RTL, and the other
712 are loaded with their reset value and not compared.
