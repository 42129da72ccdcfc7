Run signoff-12: the store channels without the SRAM diodes
===========================================================

Run signoff-12 is ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 38313a0 with ``../shared`` beside it, started at 10:13 UTC on
2026-12-25 with the build of run signoff-11 copied in. Synthesis, floorplan
and placement had inputs of unchanged content and were kept
(scripts/stage.py names them). Scan stitching ran again, because its shift
simulation's script changed at commit 40f7a1a, and every later stage ran at
38313a0.

The change
----------

Run signoff-11's detailed route stalled in the west store channel between
strips 6 and 4, where the tree stage's 2,152 SRAM diodes had raised the
placement density from 52.0% to 56.4% (runs/signoff-11.rst). In the tree
stage's database of that run, the box x 650 to 900 um, y 1,380 to 1,500 um
held 144 of them: 110 beside SRAM inputs and 34 beside gates behind SRAM
outputs (the box between strips 5 and 7 in the east column held 102 and 48).

The diodes rested on the premise that the SRAMs' abstracts carry no antenna
values (runs/antenna-2.rst). The kit's SRAM LEFs do carry them: every input
pin has an ``ANTENNAGATEAREA`` (154 inputs on the 256x32 macro, 282 on the
256x64 and 278 on the 64x64, for example 0.20085 um2 on Metal2 at
``A_DIN[0]``) and every output an ``ANTENNADIFFAREA`` (0.988 um2 at
``A_DOUT[0]``). ``check_antennas`` reads them, and it was ``check_antennas``
that found the 19 SRAM-input nets of run signoff-8 (runs/antenna-1.rst).
Run signoff-10 had no SRAM diodes and ended with no net over the ratio after
the route stage's two antenna rounds and after the eco. Commit 38313a0
therefore removes the step and its check, and the antenna repairs after
global and detailed routing take the SRAM nets as they take every other.

Tree stage
----------

Unchanged from signoff-11 but for the diodes, the stage reads at slow and
fast (``brf_4_cts_slack_*.rpt``):

.. code-block:: text

   scene check group worst_ns tns_ns failing
   slow   max  clk           -0.161     -1.075     17
   slow   min  clk            0.255      0.000      0
   fast   min  clk            0.053      0.000      0

The 17 endpoints are the correlator's sample loader
(``u_corr.u_load.samples`` and ``sc_wdata``), all from
``u_corr.u_sched.job[1]``, whose output net carries a hold delay cell
(``hold43622``, sg13g2_dlygate4sd3_1, 0.901 ns) ahead of the loader's
decode, so the hold repair's cell on the shared driver costs every setup
path behind it.

Global route
------------

Both global-route stages ran in one pass each, ``grt-route`` from 10:30 to
11:20 and ``grt`` from 11:20 to 11:50 (signoff-11's fourth try: 75 minutes
for ``grt`` alone):

.. code-block:: text

   grt-route, stock route         0 overflow, 18.00% usage (signoff-11: 18.19%)
   grt-route, first repair        worst slack max -3.31 before it (signoff-11: -4.33)
   grt finish, full route         worst slack max -0.799, tns -2.137 (signoff-11: -2.760, -282.3)
   [INFO RSZ-0038] Inserted 36 buffers in 60 nets.
   final |  0 | 56 | ... | -0.082 | ...         (setup repair, no rebuffering)
   [INFO RSZ-0032] Inserted 41 hold buffers.   (+0.080 ns)
   grt finish: overflow after the incremental route: 0
   worst slack max -0.194
   grt final: slew 38 and capacitance 29 pins over their limits
   grt final: overflow after the incremental route: 0
   grt final: slew 28 and capacitance 28 pins over their limits after repair
   [INFO GRT-0015] Inserted 187 diodes.        (then 9, then none left)

The repairs' incremental route left no overflow, so no full route followed
it, and no clock net lost the trunk rule (no ``GRT-0273``). The stage's
one-corner reports (``brf_5_1_grt_slack_*.rpt``):

.. code-block:: text

   scene check group worst_ns tns_ns failing
   slow   max  clk           -0.097     -0.582     11
   slow   min  clk            0.168      0.000      0
   fast   min  clk           -0.068     -0.439     14

Against the closure target for global route (+0.15 ns at slow) this misses by
0.247 ns (signoff-11: -0.425 ns, 21 endpoints), and hold at fast is
0.068 ns short on 14 endpoints (signoff-11: -0.135 ns, 8), both left to the
eco stage.

Detailed route
--------------

Detailed routing (``route-dr``, 14 threads) ran from 11:50 to 13:28, 1 h 40 min:

.. list-table::
   :header-rows: 1

   * - Iteration
     - signoff-10
     - signoff-11
     - signoff-12
   * - 0
     - 31,386
     - 38,839
     - 35,709
   * - 1
     - 13,331
     - 19,715
     - 17,027
   * - 2
     - 12,432
     - 18,814
     - 15,427
   * - 3
     - 448
     - 4,095
     - 784
   * - 4
     - 23
     - 3,359
     - 213
   * - last
     - 0 after 8
     - (stopped in iteration 5)
     - 17 after 12

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17.
   Total wire length = 4771813 um.
   Total number of vias = 592343.
   Elapsed time: 1:40:40[h:]min:sec. CPU time: user 47072.79 sys 115.55 (781%).

The 17 markers (10 Metal spacing, 7 shorts, on Metal2 and Metal3) lie in
two spots of the west store channel between strips 6 and 4, at x 950 um,
y 1,415 to 1,431 um, just east of the strips' column, and at x 832 to
877 um, y 1,436 to 1,438 um. The route stage's antenna rounds route again
after their repairs.

Route stage
-----------

The route stage's two antenna rounds (flow/antennas.tcl) ran from 13:28 to
14:03 and cleared both the antennas and the 17 markers:

.. code-block:: text

   antennas: 39 nets over the ratio on 5_2_route.odb
   [INFO GRT-0015] Inserted 62 diodes.
   antennas: 41 nets changed, wires of 0 more taken off (the repair takes off its own)
   (detailed route: 1693, 86, 59, 1, 1, 0 violations)
   antennas: 1 nets over the ratio after the round
   [INFO GRT-0015] Inserted 2 diodes.
   antennas: 3 nets changed, wires of 0 more taken off (the repair takes off its own)
   (detailed route: 1012, 20, 3, 0 violations)
   antennas: 0 nets over the ratio after the round

So the routed database before the eco (``5_3_fillcell.odb``) has no marker
and no net over the ratio (signoff-10: 35 nets, then 1, then 0). The first
round rerouted two clock nets with their diodes (``clock_spread_5_0_net``
and ``sens_clk_core``).

Sign-off timing on the routed database before the eco
-----------------------------------------------------

The sign-off's own timing ran on the route stage's database
(``5_3_fillcell.odb`` copied as ``6_final.odb`` into a scratch clone of
commit febc458, which has the constraints and sign-off configuration of
38313a0): ``signoff run signoff/strait_brf.toml --only slack -j 4`` with its
own ``--out``, from 14:04 to 15:22 (4,657 s). Worst slack in ns from each
mode's and corner's ``setup.rpt`` and ``hold.rpt``, with the number of hold
endpoints that miss as the verdict counts them:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Hold endpoints missing
   * - ``func``, ``bist``
     - slow
     - +0.187
     - +0.143
     - 0
   * - ``func``, ``bist``
     - typical
     - +2.232
     - +0.015
     - 0
   * - ``func``, ``bist``
     - fast
     - +2.801
     - -0.056
     - 9
   * - ``shift``
     - slow
     - +0.831
     - +0.073
     - 0
   * - ``shift``
     - typical
     - +3.332
     - -0.023
     - 1
   * - ``shift``
     - fast
     - +4.740
     - -0.072
     - 14

The run's own lines:

.. code-block:: text

   FAIL  slack        56 of 62 items passed, 4657 s
     fail hold/func/fast_1p32V_m40C: -0.055455 ns (at least 0), u_core.u_warp.g_poly[3].value[23]$_DFF_PN0_/Q to u_core.u_warp.c1_fy[7]$_DFF_PN0_/D; 9 of 9826 endpoints miss, by 0.1877 ns in all
     fail hold/shift/typ_1p20V_25C: -0.02254 ns (at least 0), u_core.u_spi.req_commit$_DFFE_PN0P_/Q to u_core.u_regs.cmd_commit$_DFFE_PN0P_/D; 1 of 26957 endpoints miss, by 0.02254 ns in all
     fail hold/shift/fast_1p32V_m40C: -0.071853 ns (at least 0), u_core.u_spi.req_commit$_DFFE_PN0P_/Q to u_core.u_regs.cmd_commit$_DFFE_PN0P_/D; 14 of 26957 endpoints miss, by 0.3909 ns in all
     fail hold/bist/fast_1p32V_m40C: -0.055455 ns (at least 0), u_core.u_warp.g_poly[3].value[23]$_DFF_PN0_/Q to u_core.u_warp.c1_fy[7]$_DFF_PN0_/D; 9 of 9826 endpoints miss, by 0.1877 ns in all
     fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row strait_brf:slack:setup/func/slow_1p08V_125C: remove the row
     fail pending/setup/bist/slow_1p08V_125C: nothing fails under the pending row strait_brf:slack:setup/bist/slow_1p08V_125C: remove the row
   figures: period_ns=7.5 setup_slack_ns=0.1871 hold_slack_ns=-0.071853

Setup is met at every corner in every mode before any eco, so the closure's
target for the routed database (at least 0 in the sign-off's view) holds,
with +0.187 ns at slow (signoff-10: -0.526 ns). The eco stage's own
extraction read the same +0.187 ns on this database. The hold misses are
the warp evaluator's ``c1_fy``/``c1_fx`` registers in ``func`` and ``bist``
at fast (worst ``u_warp.c1_fy[7]`` from ``g_poly[3].value[23]``) and the
register file's SPI command registers in ``shift`` (worst
``u_regs.cmd_commit`` from ``u_spi.req_commit``, -0.072 ns at fast), all
for the eco stage to repair.

Eco stage
---------

The eco stage ran from 14:04 to 14:50 and passed its compare:

.. code-block:: text

   eco: routed, before repair
   worst slack max 0.187
   worst slack min -0.072
   [INFO RSZ-0038] Inserted 20 buffers in 25 nets.
   [INFO RSZ-0032] Inserted 115 hold buffers.
   eco: after hold repair
   worst slack max 0.187
   worst slack min -0.021
   eco: rerouted nets' wire 28539 um before, 7874 um after
   antennas: 3 nets over the ratio on 5_4_eco.odb
   antennas: 0 nets over the ratio after the round
   clock      setup_before setup_after hold_before hold_after
   clk             0.187      0.166     -0.072     -0.019
   sens_clk        0.737      0.723      0.102      0.101
   spi_sclk        1.853      1.853     -0.032      0.156

The shift-mode session at fast (flow/eco_hold.tcl) left one scan link
short, which its repair could not mend within its margin:

.. code-block:: text

   u_core.u_corr.u_xpow.z_high[59]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    1.140    1.119   -0.021 (VIOLATED)
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The compare fails a clock whose slack falls below the lower of its figure
before the stage and zero, so ``clk``'s setup, which went from +0.187 to
+0.166 ns, passes. The closure plan asks for a failure when either figure gets
worse at all; the stage's rule lets hold repair spend positive setup slack,
and its comment in flow/eco_compare.tcl still says "got worse". Both are
listed as open. The two-corner figures that the stage prints after its route
(``worst slack max -0.916``) include ``out_clk``'s misread output path,
which the compare leaves out (runs/out-clk.rst).

The final stage (fill, ``6_report``) ended at 14:57 and the GDS stage (seal
ring, front- and back-end fill) at about 15:05, so every stage of the chip
is commit 38313a0's (synthesis, floorplan and placement with inputs of the
same content).

Sign-off
--------

The sign-off run of ``make signoff`` started at about 15:05. By 15:55 it had
printed every group but ``lvs``, ``ir``'s neighbours and the last few; these
passed: ``lock``, ``design``, ``size``, ``placement``, ``structure``,
``bench`` (16 of 16), ``antenna`` (on the final database), ``crossings``,
``equiv``, ``coverage``, ``grid``, ``macros``, ``power``, ``parasitics``,
``corners``, ``drc``, ``gatesim`` (22 of 22), ``ir``, ``exceptions`` and
``constrained``. Its own lines for the rest:

.. code-block:: text

   FAIL  electrical   28 of 46 items passed, 2468 s
           fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
           (the same for each of the 18 electrical rows)
   FAIL  slack        59 of 62 items passed, 2474 s
           fail hold/shift/fast_1p32V_m40C: -0.018942 ns (at least 0), u_core.u_clkrst.out_clk$_DFF_PN0_/Q to u_core.u_corr.u_xpow.z_high[59]$_DFFE_PN0P_/SCD; 1 of 26957 endpoints miss, by 0.01894 ns in all
           fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row strait_brf:slack:setup/func/slow_1p08V_125C: remove the row
           fail pending/setup/bist/slow_1p08V_125C: nothing fails under the pending row strait_brf:slack:setup/bist/slow_1p08V_125C: remove the row
   OPEN  routing      5 of 6 items passed, 2910 s
           fail top_layer: 66 nets above Metal5: ana_io[0] on TopMetal2 ... [open: tool: ...]
   OPEN  clocks       24 of 27 items passed, 2962 s
           fail slew/func/typ_1p20V_25C: 161.84 ps (at most 150), u_core.u_store.g_strip[3].captured[14]$_DFF_P_/CLK; 1 of 8555 pins over
           (the same in shift and bist)

So on this run's final database setup is met at every corner in every mode,
every electrical limit holds, antennas, DRC and IR pass, and hold misses on
one scan link in ``shift`` at fast by 0.019 ns (the one that the eco's
session left at -0.021 ns). One clock pin is over 150 ps at typical
(161.84 ps, signoff-10: 13 pins, 493.89 ps). signoff/pending drops the
setup and electrical rows that the run asks to remove, gives the clock
rows this run's figure and adds the shift hold row.

``lvs``, the remaining groups, the verdict and the project checks were not
reached when the session ended.

make signoff to its verdict
---------------------------

The next session moved the run's clone to commit a8ea836, which differs from
38313a0 only in README.md, runs/ and signoff/pending, and ran ``make signoff
JOBS=12 SIGNOFF_ARGS=--record`` again from 16:29 UTC. Every stage reported
``inputs unchanged, outputs present``, so the make ran the sign-off and the
project checks alone, on the same final database. It ended with exit code 0
after 124 min 57 s (sign-off 64 min, project checks 61 min):

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 2643 s
   OPEN  slack        59 of 60 items passed, 2648 s
           fail hold/shift/fast_1p32V_m40C: -0.018942 ns (at least 0), u_core.u_clkrst.out_clk$_DFF_PN0_/Q to u_core.u_corr.u_xpow.z_high[59]$_DFFE_PN0P_/SCD; 1 of 26957 endpoints miss, by 0.01894 ns in all [open: ...]
   OPEN  routing      5 of 6 items passed, 2935 s
   OPEN  clocks       24 of 27 items passed, 2938 s
           fail slew/func/typ_1p20V_25C: 161.84 ps (at most 150), u_core.u_store.g_strip[3].captured[14]$_DFF_P_/CLK; 1 of 8555 pins over [open: ...]
   PASS  drc          3 of 3 items passed, 3464 s
   PASS  ir           2 of 2 items passed, 3549 s
   PASS  lvs          27 of 27 items passed, 3826 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN strait_brf (not signed off): 26 passed; open: routing, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record

Every other group passed as in the part above (``bench`` 16 of 16,
``gatesim`` 22 of 22, ``mutants`` 2 of 2, ``rtl`` 6 of 6). The project
checks that followed all passed, each after its self-test failed on its
broken copies:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, shift
   SCAN SHIFT PASS: 8 chains, shift and capture against the RTL
   BIST SIM PASS: 14N and March X on 13 SRAMs at 7.5 ns, started and read over SPI
   RESET XSIM PASS: out_valid, out_sof, out_clk, spi_miso known from reset onwards
   utilization of the L 54.25% (target 53.00% +- 2.00)
   UTILIZATION PASS
   CLOCK TRUNKS PASS
   EM PASS
   PASS signal layers: 80642 routed nets on Metal5 and below; ports above it only on their bond pads
   notch (1722.72,1587.6;2457.12,2249.1): 0 shapes outside strait_brf_notch_fill lie in it
   NOTCH PASS

The scan capture compares 7,844 of the 8,555 flops with the RTL (the other
711 are loaded with their reset value). runs/signoff.csv holds the run's
figures (setup +0.166 ns, hold -0.019 ns, 178.15 mW, 4.78 m of wire).

The run is therefore ``SIGNOFF OPEN``: the three open items are those of
signoff/pending, and no check failed outside it. The two sign-off misses are
traced in runs/closure-13-prep.rst. Release 1.0 is cut from this run
(runs/release-1.0.rst).

Strict antenna deck
-------------------

``make antenna-strict`` ran once on the run's final GDS (53 min) and flags
six gate shapes, in three pairs, on Metal3 and counted again on each layer
above (30 items), at ratios of 205.8, 205.2 and 200.4 against 200. All are
within the 220 that may stand; the target fails on any item. Run
signoff-10's database had two, at 212.5 and 209.5 (runs/antenna-3.rst).
