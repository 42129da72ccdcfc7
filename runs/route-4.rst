Run route-4: antenna repair and an incremental route after it
==============================================================

Route-3b left 74 router markers and 163 nets over the antenna ratio. The
antenna repair after routing now runs in two sessions of its own
(flow/route_antennas.tcl, flow/route_repair.tcl) on the routed database of
route-3b, which the route stage gives unchanged.

The repair takes the filler cells out of the rows, since with them in place the
detailed placer cannot legalize the diodes (DPL-0036 in route-3), inserts 313
diodes and puts the fillers back. The incremental route after it crashed while
writing its wires back, once in route-3b and again in a fresh session
(route-4a), each time after coming down to 29 markers:

.. code-block:: text

   [INFO DRT-0180] Post processing.
   Signal 11 received
    2# odb::dbWireEncoder::newPath(odb::dbTechLayer*, odb::dbWireType, odb::dbTechLayerRule*)
    3# drt::io::Writer::updateDbConn(odb::dbBlock*, odb::dbTech*, bool)

The crashing call takes a layer rule, so route-4b cleared the clock nets'
non-default rule (467 nets) ahead of the route. The wires already routed keep
their double width. That route did not crash, and it also removed every
marker that route-3b had left:

.. list-table::
   :header-rows: 1

   * - Iteration
     - route-4a (rule kept)
     - route-4b (rule cleared)
   * - 0
     - 7,146
     - 4,893
   * - 1
     - 2,566
     - 850
   * - 2
     - 2,526
     - 779
   * - 3
     - 363
     - 5
   * - 4
     - 140
     - 0
   * - 11
     - 29, then signal 11
     -

After route-4b, ``check_antennas`` finds 9 nets (10 pins) over the ratio,
against 163 before the repair. The route took 7.2 minutes on four threads.

Route-4a and route-4b ran by hand, the repair at 8 threads and the routes at
8 and 4 threads, with the scripts of commit b671f1a.

Sign-off on route-4b
--------------------

Run signoff-2 took route-4b's database to GDS and judged it. ``routing`` and
``parasitics`` then found 110 clock nets open, every one a net that had
carried the rule. The router had written back only part of their wires:

.. code-block:: text

   fail opens: 110 of 79553 signal nets open: clknet_2_1_0_u_core.clk_div2
     (clkbuf_2_1_1_u_core.clk_div2/A on Metal1 at 1473.410 451.915 um does not
     reach clkbuf_2_1_0_u_core.clk_div2/X), ...
   fail rules/Min_Area/Metal2: 77 ...   rules/Min_Area/Metal3: 88 ...

With the clock trees cut, hold missed by up to 0.16 ns at the fast corner on
30 endpoints. Run signoff-2 was stopped there, and the route stage went back
to route-3b's database, without antenna repair after routing (commit
f870eb8). Route-4b's zero markers therefore do not stand.

Not checked
-----------

Whether the crash comes from the rule itself or from the clock nets' wider
wires was not isolated. Two ways remain to be tried: repair the antennas at
global route with more margin, so that no repair is needed after routing, or
destroy the wires of the clock nets that the repair touches and route them
again with their rule.
