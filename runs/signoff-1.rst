Run signoff-1: the whole sign-off on the routed chip
=====================================================

The first whole run of ``signoff`` judged the chip of run route-3b (74 router
markers, no antenna repair after routing) in ``func``, ``shift`` and ``bist``
at the slow, typical and fast corners, with parasitics extracted from the
final layout. It ran on commit ef858fd, on 12 threads, and took 33 minutes
after the GDS was written.

Commands
--------

.. code-block:: text

   make signoff JOBS=12 SIGNOFF_ARGS=--record
   signoff run signoff/strait_brf.toml --only drc --record --out build/signoff/drc   # signoff-1b

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL strait_brf (not signed off): 22 passed; failed: routing, antenna,
   drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels,
   faults, record

Every failed item stands in signoff/pending with its figure, 57 rows, and the
project's checks add two. ``record`` wrote the run's 18 main figures to
runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Seconds
   * - lock, design, bench, coverage, mutants
     - pass (mutants 26 of 30 and 16 of 20)
     - up to 823
   * - gatesim (synthesis and final netlists, four starts each)
     - pass, 22 of 22
     - 590
   * - size, structure, equiv, rtl, crossings
     - pass
     - up to 1,058
   * - placement, macros, grid, parasitics, corners
     - pass
     - up to 705
   * - power, ir
     - pass: 174.8 mW on the workload's busy window, drop 1.37% (16.4 mV)
     - 769, 916
   * - sdc, constrained, exceptions, goals
     - pass
     - up to 508
   * - slack
     - fail, 12 of 60 items
     - 283
   * - electrical
     - fail, 24 of 28 items
     - 275
   * - clocks
     - fail, 3 of 27 items (one clock pin's slew)
     - 495
   * - routing
     - fail, 6 of 9 items
     - 790
   * - antenna
     - fail, 163 nets
     - 150
   * - drc
     - fail, 12 of 15 items
     - 1,657
   * - lvs
     - fail, 6 shorts
     - 1,951

Timing
------

Worst slack by mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold fast
   * - func, bist
     - -4.893
     - -1.699
     - -0.0002
     - -0.004
   * - shift
     - -1.316
     - 2.148
     - 4.140
     - -0.004

In ``func`` at the slow corner 771 endpoints miss. Seven of them, and every
miss at the typical and fast corners, are chain heads' scan inputs fed from
``sens_pix``. Hold repair put up to five delay cells on those paths, and the
mode times them by the 7.5 ns bound on the sensor inputs although ``scan_en``
is 0:

.. code-block:: text

   Startpoint: sens_pix[6] (input port clocked by sens_clk)
   Endpoint: u_core.u_corr.u_xpow.z_high[25]$_DFFE_PN0P_
      4.7463 v sens_pix[6] (in)
      6.5713 v hold44786/X (sg13g2_dlygate4sd3_1)
      ...
     11.6687 v hold44029/X (sg13g2_dlygate4sd3_1)
     11.7757 v u_core.u_corr.u_xpow.z_high[25]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
      6.8826   data required time
     -4.8930   slack (VIOLATED)

The other 764 are core paths, worst -2.293 ns from the warp's ``pos1``
registers to lane 1's first stage. 291 of them run from the store's
``run_odd_delay`` to the four stream units. At global route the worst core
path read -0.866 ns (route-2b), so routing cost about 1.4 ns on it. No timing
repair has run on the routed database.

Layout
------

``routing`` finds the router's residual markers (24 and 4 spacing, 18 and 1
shorts on Metal2 and Metal3) and 9 shorts between nets, 8 of them against a
clock net with the double-width rule. ``lvs`` sees 6 of them as shorts.

``routing:top_layer`` counts 66 port nets above Metal5. Each has no wire
there, only its block pin on the bond pad (TopMetal2), which a padded chip in
this kit needs, so the row is a 'tool:' row. ``make signal-layers``
(scripts/check_signal_layers.py, which fails on a wire planted on TopMetal1)
stands in and passes: 79,487 routed nets on Metal5 and below.

``drc`` found, besides the routing markers, 840,844 fill shapes off the 5 nm
grid. The fill routine had placed its tiles from an origin of its own;
flow/finish.py now gives it the die's origin, and every fill shape of the new
GDS lies on the grid. Metal2 covers 30.9% of the die against 35% (M2.j), and
seven 800 um windows hold less than 25% of Metal2 (M2Fil.h), one of Metal3
(M3Fil.h).

Run signoff-1b repeated ``drc`` on the new GDS (19 minutes). The off-grid
markers are gone. The fill placed from the fixed origin covers less, so
Metal2 falls to 29.6% of the die and two windows now miss on Metal4:

.. code-block:: text

   FAIL  drc          3 of 9 items passed, 1140 s
           fail rule/M2.b: 13 ...    fail rule/M3.b: 4 ...
           fail rule/M2.j: 1 ...     fail rule/M2Fil.h: 7 ...
           fail rule/M3Fil.h: 1 ...  fail rule/M4Fil.h: 2 ...

signoff/pending holds signoff-1's rows with signoff-1b's DRC items.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Self-test
     - Result
   * - scan shift simulation on 6_final.v
     - swapped scan inputs fail chains 0 and 1
     - pass, 8 chains
   * - four-state reset simulation on 6_final.v
     - out_valid without reset is unknown
     - pass
   * - utilization of the L
     - pass
     - 53.46%
   * - clock trunks
     - the routed database fails before a fault is planted
     - fail: sens_clk_core 0.20 um wide on Metal2 for 41 um
   * - electromigration at the workload's peak
     - 120% segments fail, a malformed file is refused
     - fail: 16 supply pin segments on Metal1, up to 121% of 35%
   * - signal layers
     - a wire planted on TopMetal1 is found
     - pass

The clock-trunk check first stopped on the pad's inout pin (the bond pad's
net), which it now skips. The clock trees' double-width rule reaches only
their own nets, not the pad's output and the first levels behind it.

Not run
-------

Antenna repair after routing, timing and electrical repair after routing, and
the kit's extra DRC rules (off, as ``decks.extra_rules`` sets for this size).
