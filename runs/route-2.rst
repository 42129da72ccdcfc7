Run route-2: routing tracks on the site grid
============================================

Run route-1 stopped in detailed routing with 54,743 violations after three
iterations, nearly all Metal2 shorts and spacing. The platform's tracks put
Metal1 to Metal5 vertical tracks at 0.42 um, while the cells' pins follow the
0.48 um site grid, which is also Metal2's pitch in the technology LEF. In a
NAND2, pin A spans x = 1.27 to 1.60 um, which a 0.48 um track at 1.44 um
crosses and the 0.42 um tracks at 1.26 and 1.68 um miss.

``flow/global_route.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) now destroys the track
grids of Metal1 to Metal5 and makes them again at 0.48 um in x and 0.42 um in
y, a ninth of the 3.78 um row. The stitched and clock-tree databases of run
route-1 were reused, since neither stage reads the tracks.

Commands
--------

.. code-block:: text

   make -f flow/Makefile final

Global route
------------

Route-2a also set a layer adjustment of 0.3 on Metal2 to Metal5. Global
route then kept an overflow through five rounds of 30 extra iterations,
dropping the non-default rule of one clock net in each round
(``clknet_1_1_0_clk_core``, ``clknet_3_5_0_clk_core_regs`` among them), and
was stopped after 35 minutes. Route-2b keeps the floorplan's adjustments
(about 7%), and the first routing pass ended with no overflow after 13 extra
iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2         1052524        246570           23.43%             0 /  0 /  0
   Metal3         1263592        303810           24.04%             0 /  0 /  0
   Metal4         1061336         66902            6.30%             0 /  0 /  0
   Metal5         1254440         60994            4.86%             0 /  0 /  0
   Total          4631892        678276           14.64%             0 /  0 /  0

The total demand fell from 777,205 to 678,276 grid edges against route-1,
with the same cells.

The repair at global route left 53 strung rebuffer cells (146 in route-1),
which were removed before the second routing pass. That pass also ended
with no overflow (total demand 679,521) and no antenna violation.

Slack at global route, one corner loaded at a time:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-2b
   * - ``clk`` setup WNS and TNS, slow (ns)
     - -0.717, -13.1 (57 endpoints)
     - -0.866, -13.1 (72 endpoints)
   * - ``sens_clk`` setup WNS, slow (ns)
     - -0.035
     - -0.046
   * - Hold WNS, slow (ns)
     - 0.098
     - 0.159
   * - Hold WNS, fast (ns)
     - -0.028 (2 endpoints)
     - -0.033 (2 endpoints)
   * - Global-route overflow
     - 0
     - 0

Detailed route
--------------

Detailed routing (route-2b) ran its first iteration and was then stopped at
the end of the session. Against route-1, the new tracks took the violations
after the first iteration from 109,436 to 79,694 and Metal2 spacing from
40,548 to 15,279, but Metal2 shorts stay high:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 79694.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  15279      0   1443      0    121      0     21
   Recheck            145      0   7840      0   4508      0   1010      0    326
   Short                0    130  36763    307  11099     59    397      5    225

The first iteration took 22 minutes on eight threads, as in route-1, so the
tracks alone do not give the shorter route that a third of the time would
mean. Where the Metal2 shorts gather was not read, since the router writes
its marker file only every fifth iteration.

A count of signal pins in 20 um bins of the globally routed database gives a
median of 53 pins a bin, 94 at the 95th percentile and 147 at most, and the
densest bins hold cells over 80 to 130% of their area (cells counted in the
bin of their origin). The placer's target density of 0.70, with the tree,
hold and repair buffers added since, packs some regions far tighter than
the L's 53%, which is a likely cause of the remaining Metal2 shorts. It was
not confirmed against the router's markers.

Not checked
-----------

No detailed route finished, so fill, seal ring, GDS, the whole sign-off run
and the project checks on the routed chip were not run. Route-2b ran through
``make -f flow/Makefile final``, so the stages up to ``grt`` are stamped and
the next call starts at ``route``.
