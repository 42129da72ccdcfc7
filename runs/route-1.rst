Run route-1: the stitched chip through clock tree, routing and GDS
==================================================================

The chip was taken from the placed database of the base variant through
scan stitching, the clock trees, global and detailed routing, fill and the
GDS in the variant ``scan``, with the stages of ``flow/Makefile`` (``stitch``,
``cts``, ``grt``, ``route``, ``final``, ``gds``) pinned to eight threads. The
base stages were rerun first, because the flow SDC changed. Placement came out
at 53.06% of the L, as in run place-7.

Commands
--------

.. code-block:: text

   make -f flow/Makefile grt
   make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=flow/chip.mk ... FLOW_VARIANT=scan \
     run RUN_SCRIPT=flow/grt_unchain.tcl RUN_LOG_NAME_STEM=5_1_grt_unchain
   make -f flow/Makefile run-route run-final

The ``grt`` stage was run through ``make`` with the stock global route and its
incremental repair. Its second step (``flow/grt_unchain.tcl``) was added after
that and run by hand on the stage's result, followed by the ``route`` and
``final`` steps, so the stamps of ``grt``, ``route`` and ``final`` were not
written by this run.

Changes against run cts-1
-------------------------

* ``scan_en`` is bounded at 37.5 ns in the flow SDC, as the shift mode times
  it against a 40 ns cycle, and is false towards ``sens_clk`` and
  ``spi_sclk``, whose registers see it only in ``test_mode``. Hold repair no
  longer fills its tree with delay cells against a 7.5 ns bound.
* The SRAM clock pins (``A_CLK`` and ``A_BIST_CLK``) are taken off the root
  before the tree is built and hung on the input net of the nearest leaf
  buffer at full depth afterwards (``flow/sram_clock.tcl``, ``flow/cts.tcl``).
* Hold is repaired after the setup repair in three sessions
  (``flow/hold.tcl``): every clock but ``clk_div2`` and ``out_clk`` with both
  corners loaded, so that repair sees setup at the slow corner, then the
  divided clocks at the fast corner alone and at the slow corner alone. With
  both corners loaded, ``clk_div2`` took the slow latency up to its divider
  at the fast corner, and a first try of this run put nine delay cells on a
  scan path into ``out_pix_q[23]`` for a hold miss of -31 ns that no single
  corner has.
* The output registers and the test multiplexers in front of the pads are
  moved to the core edge in front of their pads before stitching
  (``flow/output_registers.tcl``).
* Global route repairs setup and hold (the divided clocks' hold left out, as
  above), then the rebuffer strings that this repair leaves are removed in a
  session of their own and the design is routed globally again.

Clock tree
----------

.. code-block:: text

   sram clock: 26 pins taken off their clock nets
   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0099]  Sinks 2860
   [INFO CTS-0102]  Path depth 9 - 10
   hold: repair at corners slow fast
   [INFO RSZ-0032] Inserted 990 hold buffers.
   hold: repair at corners fast
   [INFO RSZ-0032] Inserted 94 hold buffers.

The tree step built 2,831 clock cells and the three hold sessions inserted
1,084 hold buffers. Each SRAM joined a leaf buffer's input net 40 to 378 um
from that buffer. The output registers ended 55 to 76 um from their pads'
``c2p`` pins, which is the 40 um gap to the core and the first rows, except
``out_pix[15]`` (111 um) and ``out_pix[23]`` (171 um), which the legalizer
pushed aside. ``out_clk``'s register is 68 um from its pad (734 um in cts-1).

Global route
------------

The stock global route with incremental repair inserted 268 buffers and
resized 312 cells, but strung rebuffer cells along side paths, 20 in a row on
the path from ``u_refit.state[7]`` to ``u_refit.step_word[51]``. Removing the
146 strung cells inside the stock step crashed the router
(``grt::GlobalRouter::removeNet`` in incremental mode), so they are removed in
a session of their own, the paths are sized again, and the design is routed
anew. Routing it anew with heavier layer adjustments (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) needed more than 30 extra iterations and dropped the
non-default rule of a clock net, so the floorplan's own adjustments stay.

.. code-block:: text

   Metal2         1383021        291346           21.07%             0 /  0 /  0
   Metal3         1238134        330298           26.68%             0 /  0 /  0
   Total          5242347        779658           14.87%             0 /  0 /  0
   [INFO GRT-0012] Found 0 antenna violations.

Results
-------

Slack is read with one corner loaded at a time, from placement parasitics
after the tree and from global-route parasitics after global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1b (both corners)
     - route-1, tree
     - route-1, global route
   * - ``clk`` setup WNS and TNS, slow (ns)
     - -4.724
     - -0.620, -6.6 (36 endpoints)
     - -0.717, -13.1 (57 endpoints)
   * - ``sens_clk`` setup WNS, slow (ns)
     - n/a
     - -0.106
     - -0.035
   * - ``clk_div2`` and ``out_clk`` setup WNS, slow (ns)
     - n/a
     - 5.246, 4.322
     - 4.979, 4.588
   * - Hold WNS, slow (ns)
     - -1.881
     - 0.111
     - 0.098
   * - Hold WNS, fast (ns)
     - -5.776
     - -0.136 (3 endpoints)
     - -0.028 (2), ``clk_div2`` -0.003 (1)
   * - Global-route overflow
     - 0
     - n/a
     - 0

Detailed route
--------------

Detailed routing started from this result with fill cells placed first
(``flow/route_fill.tcl``) and was stopped in its fourth iteration, because it
was not converging:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 109436.    (iteration 0, 20 min)
   [INFO DRT-0199]   Number of violations = 58797.     (iteration 1, 18 min)
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3 Metal4 Metal5
   Metal Spacing      244      0  27003      0    687     68      5
   Short                0      0  27853      1   2650    202     78
   [INFO DRT-0199]   Number of violations = 54743.     (iteration 2, 19 min)

Nearly all of them are Metal2 shorts and spacing. The platform's routing
tracks put vertical tracks at a 0.42 um pitch, while the cells' pins lie on
the 0.48 um site grid (Metal2's own pitch in the technology LEF is 0.48 um),
so many pins sit between two tracks. ``flow/global_route.tcl`` now remakes
the tracks of Metal1 to Metal5 at 0.48 um vertically and 0.42 um
horizontally (a ninth of the 3.78 um row) before global route, and sets a
layer adjustment of 0.3. That is run route-2.

Not checked
-----------

No detailed route finished, so fill, seal ring, GDS and sign-off were not run
on this result. The shift simulation ran on the stitched netlist before the
tree, not after it. Gate-level bench runs passed on the stitched placed
netlist (22 of 22) and on the clock-tree netlist of a trial of this run, not
on a routed one.
