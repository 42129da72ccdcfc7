Run signoff-13: scan links off the clock tree and leaves split by macro side (stopped in detailed route)
========================================================================================================

Run signoff-13 is ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 74008fe (branch closure-13, whose flow equals main's at
8feffb0 apart from flow/eco_compare.tcl, which only the eco stage reads),
started at 18:32 UTC on 2026-12-25 with run signoff-12's synthesis,
floorplan and placement copied in; their inputs have the same content, so
scripts/stage.py kept them. It carries three changes against signoff-12:

- the scan stitch gives a register whose output also feeds the clock tree,
  a clock gate or a clock's port a buffer of its own for its scan link
  (flow/scan_links.tcl), so that the eco's hold repair can reach the link
  that signoff-12 left at -0.019 ns in ``shift`` at fast;
- the tree stage splits a long clock leaf by the side of a macro that its
  sinks lie on, since no vertical routing layer crosses an SRAM (signoff-12's
  161.84 ps at ``g_strip[3].captured[14]``);
- the tree stage removes a leaf buffer that the clock balance step leaves
  with no load (signoff-12's ``clock_spread_21_0`` and ``_2``).

runs/closure-13-prep.rst gives the causes and the trials on signoff-12's
databases.

Stages so far
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - stitch
     - 18:37
     - 15 scan links buffered off clock tree nets; shift simulation passes on
       all eight chains
   * - cts
     - 18:44
     - two loadless spread buffers removed (``clock_spread_26_0`` and
       ``_2``); 654 and 120 hold buffers; ten leaves split by macro side
   * - grt-route
     - 19:27
     -
   * - grt
     - 19:46
     - no overflow after any repair, no full route after them; 185 and 8
       diodes
   * - route-dr
     - stopped at 21:13
     - 35,291, 16,803, 15,205, 657, 142, 98, 82, 77 and 77 violations after
       iterations 0 to 8 (signoff-12: 35,709, 17,027, 15,427, 784, 213, ...,
       17 after 12)

The stages' one-corner reports at slow (setup) and fast (hold), ``clk``:

.. list-table::
   :header-rows: 1

   * - Stage
     - signoff-12 setup / hold
     - signoff-13 setup / hold
   * - tree
     - -0.161 ns (17) / +0.053 ns
     - -0.161 ns (17) / +0.053 ns
   * - global route
     - -0.097 ns (11) / -0.068 ns (14)
     - -0.104 ns (12) / +0.051 ns

Global route now meets hold at fast without the eco, and setup is where
signoff-12 left it. The tree stage's setup is unchanged, because its 17
worst paths start at ``u_corr.u_sched.job[1]`` behind the hold delay cell
that the changes do not touch; the closure target of +0.15 ns at the tree stage and at
global route are still missed.

Detailed routing (14 threads) ran from 19:46 and converged as in
signoff-12, but more slowly once other runs shared the machine (18 minutes
for iteration 9). It was stopped at 21:13 in iteration 9, because run
signoff-14 carries the same changes together with the tree stage's fix
(runs/tree-setup-1.rst) and needed the cores. No route, eco or sign-off ran,
so this run judges none of the three changes on routed wires; signoff-14
does.
