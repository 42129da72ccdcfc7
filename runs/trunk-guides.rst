Trunk guides: the clock trunks laid again along their own paths
===============================================================

Run signoff-14 stopped in the eco stage's compare (runs/signoff-14.rst).
Every route after detailed routing takes the clock trunks' wires off and lays
them again (flow/clock_ndr.tcl), and the global router chose a new path for
``clknet_1_0_0_clk_core`` each time: 2,724 um after detailed routing, 3,043
at the end of the route stage, 2,513 after the eco route and 3,269 after the
antenna round that follows it. The last one moved the macro tree's leaf 9 by
0.5 ns at the fast corner after the eco's repairs had run, and hold on
``clk`` fell from -0.033 to -0.346 ns.

The trials below rerun the antenna round after the eco on run signoff-14's
database from before that round (``5_4_eco.odb``, four nets over the ratio),
at 6 threads in a scratch folder, with flow/antennas.tcl as changed.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk guides
     - Router violations after each iteration
     - Result
   * - A
     - the global router's fresh guides plus those of the global-route
       stage (``5_1_grt.odb``), 303 guides on 17 trunks
     - 1,025, 131, 130, 43, 34, 30, 30, then 30 in the first stubborn
       iteration
     - stopped by hand after 30 minutes; ``sens_clk_core`` in 23 of the 30
       violations (26 of them Metal spacing)
   * - B
     - the guides that each trunk's wires followed, taken from the input
       database before the global route and put back after it, on trunks
       whose pins are unchanged and covered by those guides
     - 1,010, 29, 9, 1, 0
     - 0 nets over the ratio, 21 minutes

Trial A made the trunks fight for paths that other nets had taken since the
global-route stage. In trial B each trunk is routed where its own wires lay a
moment before, which nothing else has taken, and the router follows them:

.. list-table::
   :header-rows: 1

   * - Trunk (um of wire)
     - Before the round
     - Signoff-14's round
     - Trial B
   * - ``clknet_1_0_0_clk_core``
     - 2,513
     - 3,269
     - 2,487
   * - ``clknet_1_1_0_clk_core``
     - 2,188
     - 2,148
     - 2,175
   * - ``clk_core``
     - 1,556
     - 1,474
     - 1,556
   * - ``sens_clk_core``
     - 1,484
     - 1,467
     - 1,462
   * - ``clknet_0_clk_core_regs``
     - 647
     - 642
     - 647

The other twelve trunks are within 4 um of their length before the round in
trial B. Trial B's rule is what flow/eco_common.tcl now does in every antenna
round and in the eco route, where the eco's input keeps the route stage's
guides, so the eco route lays the trunks where the eco's timing view saw
them.
