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

Eco stage
---------

The whole eco stage (``make -f flow/Makefile run-eco``, repair, the shift
mode's hold sessions at three corners, the eco route and both antenna rounds,
then the compare) was rerun at 6 threads in a scratch clone of commit
9eafdc0 on run signoff-14's route-stage database (``5_3_fillcell.odb``). Its
repair is the same as signoff-14's (setup +0.172 ns, hold +0.081 ns in the
repair's view). The eco route laid all 17 trunks along their guides and
routed to 0 violations; the antenna round after it found 4 nets over the
ratio and ended at 0. The stage took 53 minutes and its compare passed:

.. code-block:: text

   clock      setup_before setup_after hold_before hold_after
   clk             0.172      0.185     -0.033      0.042
   sens_clk        0.747      0.769      0.095      0.094
   spi_sclk        1.971      1.969     -0.008      0.156

.. list-table::
   :header-rows: 1

   * - Trunk (um of wire)
     - Route stage's end
     - Eco route
     - Stage's end
     - Signoff-14's end
   * - ``clknet_1_0_0_clk_core``
     - 3,043
     - 3,060
     - 3,060
     - 3,269
   * - ``clknet_1_1_0_clk_core``
     - 2,166
     - 2,166
     - 2,165
     - 2,148
   * - ``clknet_1_0_0_spi_sclk_core``
     - 1,170
     - 1,174
     - 1,183
     - 800
   * - ``sens_clk_core``
     - 1,421
     - 1,457
     - 1,467
     - 1,467
   * - ``clknet_0_clk_core_regs``
     - 602
     - 607
     - 601
     - 642

Hold on ``clk`` ends at +0.042 ns in the compare's two-corner view, against
+0.081 ns in the repair's view, so the reroute of the changed nets and their
neighbours still costs about 0.04 ns. The sign-off's view of this database
was not read, and the final, gds and sign-off stages did not run on it.
