Run signoff-3: make signoff from a clean checkout
==================================================

Run signoff-3 was the first ``make signoff`` from a fresh clone of main, with
its own empty build folder, on 12 threads. It ran in four invocations, since
the flow changed under it: the route stage came from commit 0d2efe8, the eco
stage (runs/eco-1.rst) from bc804f6 and then 2212b1b. The machine stopped
during the fourth invocation, the recorded sign-off run, and its build folder
went with it. The figures below are those that the run had printed by then;
``record`` never wrote runs/signoff.csv, so that file still holds signoff-1's.

Invocations
-----------

.. list-table::
   :header-rows: 1

   * - Invocation
     - Commit
     - What ran
     - Result
   * - 1
     - 0d2efe8
     - synthesis to the detailed route (run route-3c)
     - every router iteration's count equal to route-3b's, 79,694 down to
       74 markers; 99.5 minutes at 14 threads beside other runs; stopped
       once the route stage had ended
   * - 2 (signoff-3a)
     - bc804f6
     - eco stage, two rounds
     - round 1: 0 router markers, 358 diodes, 31 antenna nets left, setup
       -2.939 ns and hold -0.120 ns after its route. Round 2 stopped in
       its detailed route: DRT-0206 in checkConnectivity on
       ``clknet_0_u_core.sens_clock``
   * - 3
     - 2212b1b
     - eco stage in one round, then final report, fill and GDS
     - see below; the sign-off run started here was stopped to rerun it with
       ``--record``
   * - 4
     - 2212b1b
     - ``make signoff JOBS=12 SIGNOFF_ARGS=--record``, from the GDS of
       invocation 3
     - cut off when the machine stopped, with drc, lvs, record and the
       project checks still to run

Eco stage (invocation 3)
------------------------

The repair's view, on parasitics extracted as the sign-off reads them, went
from -2.293 to -1.111 ns at the slow corner; what was left was the
``out_clk`` group, and ``clk`` alone stood at -0.060 ns. Hold came to
+0.050 ns. The detailed route of the changed nets ran from 14,537 markers to
0. Antenna repair put 327 diodes on 171 nets, the route after it came to 0
markers again, and 31 nets were left over the ratio.

Extracted again after the route, setup at the slow corner read -3.907 ns
(TNS -159.1 ns), hold -0.127 ns, with 171 slew and 93 capacitance misses. The
worst path ran through a fanout buffer that setup repair had chosen while its
net had no wires yet:

.. code-block:: text

   pos1_r0[1] ... fanout45444/X (sg13g2_dlygate4sd3_1), 0.738 pF ... lane1

Commit 2212b1b had already barred buf_1 and buf_2 for new buffers, after the
same effect in eco-1d and signoff-3a; the repair then took a delay cell
instead. Commit ed18413 bars the delay cells as well during the electrical
and setup repair, and frees them again for the hold repair.

Sign-off (invocation 4)
-----------------------

Checks that had reported when the machine stopped:

.. list-table::
   :header-rows: 1

   * - Result
     - Checks
   * - pass
     - lock, design, size, structure, bench (16 of 16), placement,
       crossings, equiv, coverage, grid, corners, macros, gatesim (22 of 22),
       exceptions, constrained, sdc, power, mutants, ir
   * - open (every item on the pending list)
     - antenna (31 nets, worst ratio 265.8), clocks (24 of 27 items)
   * - fail
     - electrical (13 of 37 items passed), parasitics (0 of 3), slack
       (46 of 63), routing (3 of 11)

The failed items of ``parasitics`` and ``routing`` were not read before the
folder was lost; run signoff-4 repeats the whole run.

Not run
-------

drc, lvs, record and the six project checks of invocation 4.
