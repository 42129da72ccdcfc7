Run signoff-14: stopped by the eco compare after the trunks were laid again
===========================================================================

Run signoff-14 is ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 1bcd6f3, started at 20:43 UTC on 2026-12-25 with run
signoff-13's synthesis, floorplan, placement and scan stitch copied in; their
inputs have the same content, so scripts/stage.py kept them, and the tree
stage and everything after it run at 1bcd6f3. Against run signoff-12 it
carries the scan link buffers, the leaf split by macro side and the removal
of loadless clock buffers (runs/closure-13-prep.rst, run signoff-13), the
eco compare that fails a loss below the eco's margins, and the tree stage's
two-corner hold session with the divided clocks left out for setup and the
setup margin passed to the repair (runs/tree-setup-1.rst).

Stages so far
-------------

The stages' one-corner reports, ``clk`` at slow (setup) and fast (hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup at slow
     - Hold at fast
     - signoff-12
   * - tree
     - 20:49
     - +0.285 ns, 0 endpoints
     - +0.053 ns
     - -0.161 ns (17) / +0.053 ns
   * - global route
     - 21:48
     - -0.098 ns, 11 endpoints, -0.728 ns in all
     - +0.081 ns
     - -0.097 ns (11) / -0.068 ns (14)

The tree stage meets the closure target of +0.15 ns at slow. Hold at slow
is +0.254 ns.

Global route left no overflow after any repair and needed no full route
after them. Its 11 failing endpoints are all in ``u_refit`` (``keystone_fit``
and ``smile_fit``, from ``accumulator[1]`` or ``curve[0]``) behind a nand3_1
that drives 0.079 pF alone, as in the trial of runs/tree-setup-1.rst, so
global route is still 0.248 ns short of the closure target of +0.15 ns. Hold
at fast is met before the eco (signoff-12: -0.068 ns on 14 endpoints).

Detailed routing started at 21:48 and was stopped with the session. The
next session ran the same clone at commit 562edb3, whose changes after
1bcd6f3 are records alone, so every stage through global route was kept and
``make signoff`` went on from detailed routing at 22:21 UTC on 2026-12-25.

Detailed route, route and eco
-----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - detailed route
     - 22:21 to 23:33
     - 23 violations after the last iteration, cleared by the route stage
   * - route (two antenna rounds)
     - 23:33 to 00:01
     - 47 nets over the ratio, then 2, then 0, with 0 router violations
   * - eco repair
     - 00:01 to 00:07
     - setup at slow +0.172 ns, no repair; 80 hold buffers on 73 endpoints,
       hold +0.081 ns in the repair's view; the shift mode's sessions at
       slow, typical and fast found no hold miss
   * - eco route
     - to 00:21
     - 0 router violations; hold +0.033 ns in the two-corner view
   * - antenna round after the eco
     - to 00:36
     - 4 nets over the ratio, 5 diodes, 0 nets over after the round
   * - eco compare
     - 00:38
     - failed, ``make signoff`` stopped with status 2

The compare's lines:

.. code-block:: text

   eco: clk got worse, setup 0.172312 to 0.256780 ns, hold -0.033090 to -0.346189 ns
   clock      setup_before setup_after hold_before hold_after
   clk             0.172      0.257     -0.033     -0.346
   sens_clk        0.747      0.740      0.095      0.118
   spi_sclk        1.971      1.968     -0.008      0.156
   Error: eco_compare.tcl, 51 eco: worst slack got worse in the eco stage for 1 clocks

Cause
-----

The worst hold path after the stage runs from ``u_regs.cmd_data[6]`` into
the scan input of ``u_spi.req_data[2]``, whose clock comes from ``clk``
through the macro tree's leaf ``clkbuf_leaf_9_clk_core`` and the spi clock
mux. The same report on the eco route's database reads +0.324 ns on the spi
registers. Between the two, the antenna round took every clock trunk's wires
off and laid them again, as each round does (flow/clock_ndr.tcl), and the
global router found the macro tree's first-level net another path:

.. list-table::
   :header-rows: 1

   * - Database
     - ``clknet_1_0_0_clk_core`` wire (um)
   * - detailed route
     - 2,724
   * - first antenna round
     - 3,075
   * - route stage's end (eco's timing view)
     - 3,043
   * - eco route
     - 2,513
   * - antenna round after the eco
     - 3,269

On the last one the net carries 0.452 pF, and ``clkbuf_leaf_9_clk_core``
sees a 0.945 ns edge and 0.498 ns of wire delay at the fast corner, so every
register behind that leaf is clocked about 0.5 ns later than the eco's repair
saw. The compare caught the loss as it was written to do.

Fix
---

The trunks are still taken off and laid afresh in every route after
detailed routing, since the router loses the end points of rule nets that it
reads back and partly reroutes (runs/antenna-1.rst). What changes is the
path they take: the database keeps the guides that each trunk's last wires
followed, so a trunk whose pins are unchanged is routed again along those
guides, which its own old wires have just freed (``trunk_guides`` and
``restore_trunk_guides`` in flow/eco_common.tcl, in every antenna round and
in the eco route). A trunk that gets a diode, or whose guides miss one of its
pins, still gets fresh guides. Adding the global-route stage's guides to the
fresh ones instead was tried first on the same database and left the router
at 30 violations after seven iterations, with ``sens_clk_core`` in 23 of
them, because other nets had taken those paths since. The trials are in
runs/trunk-guides.rst.

The macro tree's two first-level nets, each 2 to 3 mm long without a
repeater, make the tree this sensitive to a detour. Splitting them in the
tree stage was not tried.

Not run
-------

The final, gds and sign-off stages and the project checks did not run, so
this run gives no sign-off figures. Run signoff-15 carries the fix.
