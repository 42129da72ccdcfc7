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

The incremental route after those repairs rerouted 2,738 nets. It was still
iterating after 56 minutes at one core, with no new pass in its last ten,
and had dropped the trunk rule on
five clock nets (``GRT-0273`` on ``clk_core``, ``clknet_0_clk_core``,
``clknet_0_clk_core_regs``, ``clknet_1_1_0_clk_core`` and
``sens_clk_core``), as the incremental routes of run signoff-7 had. The
session ended with the stage running. Incremental routing served for 306
nets in 29 s on signoff-10's database, so the size of the change decides
it. The route and eco stages lay the trunks again under their rule.

Not run
-------

Global route did not finish, so nothing after it ran. Whether the third
try's repairs hold through the detailed route is not known.
