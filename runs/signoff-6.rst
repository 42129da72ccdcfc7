Run signoff-6: every clock net off the double-width rule, one eco round
=======================================================================

Run signoff-6 is ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` in the clean
clone of runs signoff-4 and signoff-5, pulled to commit 09cb2ef (15:56 to
17:33). The stages up to the route were unchanged and kept; the eco stage,
final report, fill, GDS, the whole sign-off run and the project checks ran
again. The change: the eco stage takes every clock net off the double-width
rule and routes it again, and runs one round.

.. code-block:: text

   SIGNOFF FAIL strait_brf (not signed off): 21 passed; failed: routing, drc,
   lvs, parasitics, slack, clocks; open: antenna, electrical; not applicable:
   frozen, rebuilt, levels, faults, record

routing, drc, lvs, parasitics and clocks fail only on pending rows of run
signoff-4 under which nothing fails any more: no net is open, the router's
rules hold, the GDS passes the kit's DRC deck (main rules) and LVS, every
loaded net has parasitics, and no clock pin is over 150 ps. signoff/pending
holds this run's 34 misses.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-4
     - signoff-5
     - signoff-6
   * - open nets
     - 1
     - 8
     - 0
   * - antenna nets
     - 24
     - 7
     - 23
   * - DRC
     - one Metal5 window
     - clean
     - clean
   * - setup, func slow: endpoints / core worst
     - 82 / -0.756
     - 365 / -2.376
     - 79 / -1.346
   * - hold, worst
     - -0.046
     - -0.179
     - -0.481 (fast), -0.413 (slow)
   * - recovery, func slow
     - -0.195
     - met
     - -0.203
   * - spi_miso output, shift slow
     - met
     - met
     - -0.145

The worst setup path in the core is the store's ``run_x`` path of
runs/signoff-5.rst, again through the net that the stage's route detoured
after a resize. Hold misses at every corner on store-buffer scan paths
(``g_stream[3].buffer[0][32]`` to ``g_stream[2].buffer[1][59]``/SCD), 53
endpoints at the fast corner; the stage's hold repair had left +0.05 ns
before its route, which routed every clock net again. The cause is not
analysed further.

Project checks: scan shift simulation (8 chains), four-state reset
simulation, utilization and signal layers pass, each after its self-test. The
clock-trunk check fails on the database itself (clk_core 0.20 um wide on
Metal3 for 95.7 um), as it must with the rule off, and electromigration on 17
cell supply pin segments on Metal1.
