Run signoff-11: global-route repairs against route churn (in progress)
======================================================================

Run signoff-11 is ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` in a fresh
clone with ``../shared`` beside it, started on 2026-12-24 with the build of
run signoff-10 copied in up to scan stitching. Synthesis, floorplan,
placement and stitching had unchanged inputs and were kept. The tree stage
ran at commit d8daa13 and its inputs have not changed since.

Tree stage
----------

The tree stage adds clock leaf splitting and the 2,152 SRAM diodes to
signoff-10's. It reads as signoff-10's did:

.. code-block:: text

   scene check group worst_ns tns_ns failing
   slow   max  clk           -0.161     -1.075     17
   slow   min  clk            0.255      0.000      0
   fast   min  clk            0.055      0.000      0

Global route, three tries
-------------------------

The first try (commit d8daa13, 23:00 UTC) added a setup repair after the
stage's second slew repair, with a full route after it. That repair strung
164 rebuffer cells, which the session cannot remove, and the route after it
went from -1.141 ns in the repair's own view to -1.693 ns (-84.8 ns in all,
two-corner view). It was stopped at 23:55 for the second try, which added
flow/grt_final.tcl (a last slew repair on an incremental route) and was
stopped at 01:42 after that reading.

The third try (commit 69e826b, from 01:44) leaves ``out_clk``'s misread
setup out of the repairs' view, makes one full route after the strings are
removed and repairs slew, setup (without rebuffering) and hold before one
incremental route. In its view the full route read -2.760 ns (-282.3 ns in
all) before repair, slew repair then buffered 163 nets, and setup repair
ended at -0.079 ns with 0.3 ns of margin asked. Hold repair reached
+0.080 ns with 34 buffers.

The incremental route after those repairs rerouted 2,738 nets. It dropped
the trunk rule on five clock nets (``GRT-0273`` on ``clk_core``,
``clknet_0_clk_core``, ``clknet_0_clk_core_regs``, ``clknet_1_1_0_clk_core``
and ``sens_clk_core``), as the incremental routes of run signoff-7 had, and
at 03:46, an hour after it began, it stopped the stage:

.. code-block:: text

   [INFO GRT-0009] rerouting 2738 nets.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: grt_finish.tcl, 52 GRT-0232

The full route before the repairs had needed 18 extra iterations to reach
no overflow, so the channels were close to full, and an incremental route
without ``-allow_congestion`` stops at the first overflow that it cannot
remove. Incremental routing served for 306 nets in 29 s on signoff-10's
database. The route and eco stages lay the trunks again under their rule.

Fourth try
----------

Commits 6db1dd0 and f1d0d8e change two things. The incremental routes now
allow congestion and read their total overflow back from the router's own
congestion table (flow/grt_overflow.tcl, with a self-test that fails on a
wrong read). The report file could not serve, because the incremental route
wrote it under the name of the session's previous full route. Overflow left
after the repairs' incremental route gets a full route, and the last slew
repair's incremental route stops the stage on any overflow, so that detailed
routing starts with none.

Global route is also split into two stages. ``grt-route`` is the stock route,
the first repair and the removal of rebuffer strings, and ``grt`` is the last
repairs with their incremental routes. The third try's ``grt-route`` output
(the database that flow/grt_unchain.tcl wrote at 02:33 from the tree stage)
was kept: the inputs of ``grt-route`` at f1d0d8e equal in content those that
produced it, and its stamp was written for that content by hand. Only ``grt``
runs again, from 05:00 on 2026-12-25.

The first fourth-try attempt (6db1dd0) repeated the third try exactly up to
the repairs' incremental route, which left 23 gcells of overflow. Its full
route after that ran 30 extra iterations in 24 minutes and left three, each
one Metal5 track over in the store channel between strips 5 and 7
(x 1,274 to 1,282 um, y 1,411 to 1,469 um), where the channel straps' via
stacks down to the rails take horizontal Metal5 tracks every 7.56 um. The
stage stopped on them. Commit e4563d4 lets detailed routing start with up to
ten such gcells after a full route, and the stage ran again from 05:57.

Fourth try, global route
------------------------

.. code-block:: text

   worst slack max -2.760           (full route before the repairs, two corners)
   [INFO RSZ-0038] Inserted 122 buffers in 163 nets.
   final |  0 | 51 | ... | -0.079 | ...         (setup repair, no rebuffering)
   [INFO RSZ-0032] Inserted 34 hold buffers.   (+0.080 ns)
   grt finish: overflow after the incremental route: 23
   grt finish: overflow after the full route: 3
   worst slack max -0.425
   worst slack min -0.087

The full route after the repairs moved nets again and cost 0.35 ns of setup,
as the full routes of signoff-10 and the first try had. The last slew repair
(flow/grt_final.tcl) then found 77 pins over the slew limit and 38 over
capacitance, buffered 99 nets with 55 cells, and its incremental route left
no overflow. 43 and 28 pins stay over in the two-corner view. The antenna
repair put in 124 diodes.

The stage's one-corner reports (``brf_5_1_grt_slack_*.rpt``, out_clk
included):

.. code-block:: text

   scene check group worst_ns tns_ns failing
   slow   max  clk           -0.425     -2.994     21
   slow   min  clk            0.073      0.000      0
   fast   max  clk            2.463      0.000      0
   fast   min  clk           -0.135     -0.463      8

Against the closure target for global route (+0.15 ns at slow), this misses
by 0.575 ns, and hold at fast is 0.135 ns short on 8 endpoints. Both are left
to the route stage's extraction and the eco stage, whose repair read
+0.084 ns on signoff-10's routed database.

Detailed route
--------------

Detailed routing (14 threads) started at 06:12 and converged far more
slowly than signoff-10's, which began from the same placement:

.. list-table::
   :header-rows: 1

   * - Iteration
     - signoff-10
     - signoff-11
   * - 0
     - 31,386
     - 38,839
   * - 1
     - 13,331
     - 19,715
   * - 2
     - 12,432
     - 18,814
   * - 3
     - 448
     - 4,095 (42 minutes)
   * - 4
     - 23
     - 3,359 (about 40 minutes, mostly on one worker)

Of the 4,095 markers after iteration 3, 2,947 are shorts and 1,145 spacing
violations, 2,671 of them on Metal2, and 3,426 lie in one box of 250 by
70 um (x 650 to 900 um, y 1,410 to 1,470 um). That is the west store
channel between strips 6 and 4. The nets with most markers there are the
fanout buffers' nets of a select tree of nand2 and a221oi cells (``net40602``
drives nine of them) and the store's capture nets. The channel between x 650
and 850 um held 1,099 cells at 52.0% on signoff-10's global-route database
and holds 1,248 at 56.4% on this one. 131 of the new cells are the SRAM
diodes that the tree stage puts beside each SRAM input (runs/antenna-2.rst),
and 21 are repair buffers. The diodes therefore take the room that the
router needed in a channel that was already the densest of the store.

Next attempt
------------

The SRAM diodes stay, since the strict antenna deck needs them, but must not
raise the channels' density. Either they go into the macro halo along each
strip's pin edge, where no logic is placed, or the channels get a lower
placement density (a partial blockage) so that the diodes displace logic
out of them. Global route also moves setup by 0.35 ns with its last full
route; an incremental route that leaves the 23 gcells of overflow to the
detailed router would keep the repairs' -0.079 ns, but this detailed route
shows that the channel cannot take more. Both are judged at global route and
in the first iterations of detailed routing before the next full run.

Detailed routing is now a stage of its own (``route-dr``, commit f92d0e4),
so that the antenna rounds restart from its saved database.

Not run
-------

Detailed routing was still in its fifth iteration when the session ended,
so the antenna rounds, the eco stage, the final stage, GDS, the sign-off and
the project checks did not run, and no figure of this run is a routed one.
