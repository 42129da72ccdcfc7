Run signoff-12: the store channels without the SRAM diodes (in progress)
========================================================================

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

Against issue 15's target for global route (+0.15 ns at slow) this misses by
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
