Run signoff-4: make signoff from a clean checkout, in one go
============================================================

Run signoff-4 is the first ``make signoff`` that ran from a fresh clone of
main to the sign-off verdict in one invocation, with an empty build folder:
synthesis, floorplan, placement, scan stitching, clock trees, global and
detailed route, the eco stage in one round, the final report, fill, seal ring
and GDS, the whole sign-off run with ``--record``, and the project checks.

.. code-block:: text

   git clone <main at ed18413> && cd main
   make signoff JOBS=12 SIGNOFF_ARGS=--record      # 11:57 to 14:24, 2 h 27 min

The machine ran nothing else. The detailed route took 54.6 minutes at its
pinned 14 threads, and every one of its iterations gave the same count as in
runs route-3b and route-3c (79,694 down to 74 markers). The sign-off run took
19 minutes (lvs was the last check, at 1,132 s).

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL strait_brf (not signed off): 21 passed; failed: routing, drc,
   lvs, parasitics, slack, electrical; open: antenna, clocks; not applicable:
   frozen, rebuilt, levels, faults, record

``record`` wrote runs/signoff.csv (commit f7293d2). The failed items that
were not on the pending list are listed below. The rest of the 'fail' results
are pending rows of run signoff-1 under which nothing fails any more: the
router's markers and shorts, the Metal2 to Metal4 density windows, the LVS
shorts, shift-mode setup, recovery and ``spi_miso``, and the fanout of the
gated-clock roots.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, structure, bench (16 of 16), grid,
       crossings, equiv, corners, coverage, constrained, exceptions, sdc,
       macros, gatesim (22 of 22), power (175.6 mW), ir, mutants, rtl, goals
     - pass
   * - routing
     - ``clknet_0_u_core.sens_clock`` open, and one Metal3 minimum-area
       marker on it; ``top_layer`` (pending, 'tool:')
   * - lvs, parasitics
     - the same net, in three pieces; it has partial parasitics at each corner
   * - antenna
     - 24 nets over the ratio, worst 291.3 on Metal3 at an SRAM's
       ``A_BIST_ADDR[1]`` (pending)
   * - drc
     - M5Fil.h: one 800 um window at (800, 1600) um under 25% of Metal5
   * - slack
     - see Timing
   * - clocks
     - one clock pin at 150.66 ps (150) at the typical corner,
       ``u_core.u_rx.u_fifo.rd_bin[0]``
   * - electrical
     - slow corner: 108 pins over the slew limit, worst 3.396 ns (2.507), all
       on one net; 61 over the capacitance limit, worst 401.4 fF (300), and
       SRAM data outputs up to 88.5 fF (64)

Timing
------

Worst slack by mode and corner, in ns (sign-off's reports in
build/signoff/full/timing):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold fast
     - Recovery slow
   * - func, bist
     - -4.906 (82 endpoints)
     - -1.704 (5)
     - -0.007 (1)
     - -0.046 (2)
     - -0.195 (1)
   * - shift
     - pass
     - pass
     - pass
     - -0.046 (6)
     - pass

The slow corner's misses in ``func``:

.. code-block:: text

   -4.9055 sens_pix[6] -> u_core.u_corr.u_xpow.z_high[25]/SCD     chain heads' scan inputs
   -0.7561 u_core.u_store.g_stream[1].u_stream.count[2] -> u_core.u_store.run_x[4]
   -0.1946 u_core.u_clkrst.u_core_rst_sync.stage[1] -> u_core.u_clkrst.out_clk/RESET_B (recovery)
   -0.0129 sens_valid -> u_core.u_rx.cap_valid

- The chain heads' scan inputs carry the delay cells that shift-mode hold
  needs, and ``func`` times the same inputs by the sensor's 7.5 ns bound
  (runs/eco-1.rst); a scan-in register on the falling edge would end the
  conflict, and it is an RTL change.
- The ``run_x`` paths start at a register whose output drives 186 fF, then an
  inv_1 that drives 293 fF (slew 1.65 ns). The eco stage's repair had put clk
  at -0.060 ns; these nets were routed again after it, and the repair had
  seen them with no wires (EST-0027).
- The recovery path to the ``out_clk`` register runs through three buf_1
  fanout buffers of the reset tree, the last driving 238 fF (slew 1.5 ns).
  The stage's repair had it at +0.177 ns.
- Hold: the eco stage's repair left +0.050 ns, and its route took two
  store-buffer scan paths to -0.046 ns.

The flow's view after the stage's route (flow/eco_common.tcl,
``report_state``) agrees with these to the picosecond for ``clk``,
``sens_clk`` and the reset group. Its ``out_clk`` group reads -1.249 ns where
the sign-off passes the outputs with 4.3 ns to spare: the flow times both
corners in one session, in which a forwarded clock's latency mixes them.

Layout
------

``clknet_0_u_core.sens_clock`` kept the double-width rule and the wires that
the route stage had written under it. The stage gives the rule a Metal1 layer
before its route, and the net came out of that route in three pieces. In run
signoff-3a the second round's router stopped on the same net (DRT-0206). 24
nets break the antenna ratio after the stage's single antenna repair; the
worst, on an SRAM's BIST address input, reads 291.3 against 200. Antenna
repair put about 30 diodes on one long net from a nand2_1 at (408, 1686) um to
loads near (950, 2064) um, whose slew then reached 3.4 ns: those are the 108
slew misses.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift simulation on 6_final.v (self-test: swapped scan inputs
       fail chains 0 and 1)
     - pass, 8 chains
   * - four-state reset simulation (self-test: out_valid without reset)
     - pass
   * - utilization of the L
     - pass, 53.46%
   * - clock trunks
     - pass: width and current of the trunks from the pads through two
       levels
   * - electromigration (run by hand after the make, since ``make em``
       waits on a sign-off run that passes)
     - fail: 14 cell supply pins on Metal1 above 35% of DCCURRENTDENSITY, up
       to 0.481 mA/um against 0.350; rails, vias, stripes and pad
       connections under it
   * - signal layers
     - pass, 79,666 routed nets on Metal5 and below

Changes that followed
---------------------

Commit 353255f routes every clock trunk net afresh in the eco stage, runs two
rounds again so that the second repairs what the first one's new wires moved,
and adds Metal5 to the fill's gap pass. Run signoff-5 is that change.
