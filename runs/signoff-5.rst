Run signoff-5: the eco stage in two rounds, trunks routed afresh
================================================================

Run signoff-5 is ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` in the clean
clone of run signoff-4, pulled to commit 353255f: every stage up to the route
was unchanged and kept, and the eco stage, final report, fill, GDS, sign-off
run and project checks ran again (14:45 to 16:00). The change: every clock
trunk net routed afresh under the double-width rule, two eco rounds, and the
fill's gap pass on Metal5 as well.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL strait_brf (not signed off): 21 passed; failed: routing, drc,
   lvs, parasitics, slack, clocks, electrical; open: antenna; not applicable:
   frozen, rebuilt, levels, faults, record

drc and clocks fail only on pending rows of run signoff-4 under which nothing
fails any more: the Metal5 window is filled, and no clock pin is over 150 ps
(144.0 ps at worst).

What it gained and lost against signoff-4:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-4 (one round)
     - signoff-5 (two rounds)
   * - open nets
     - 1 trunk net
     - 8 trunk nets, and 29 minimum-area markers on them
   * - antenna nets
     - 24
     - 7
   * - DRC
     - one Metal5 window
     - clean
   * - clock pin slew, typical
     - 150.66 ps
     - 144.0 ps
   * - setup, func slow: endpoints missing / core worst
     - 82 / -0.756 ns
     - 365 / -2.376 ns
   * - hold, fast corner
     - -0.046 ns
     - -0.179 ns (and -0.051 ns at the slow corner)
   * - slew / capacitance pins over, slow
     - 108 / 61
     - 78 / 59

Eco rounds
----------

The flow's view (flow/eco_common.tcl, ``report_state``), worst setup in the
``clk`` group and worst hold:

.. code-block:: text

   round 1  before repair -2.293  after repair -0.060, hold +0.050  after route -1.757, hold -0.083
   round 2  after repair  +0.052, hold +0.053                       after route -2.377, hold -0.179

Each round's repair reaches its mark, and each route loses it again. The
worst path shows why: the store's ``run_x`` path runs through a net from an
inverter whose loads lie 730 um apart. The route stage gave it 815 um of
wire; once the repair had resized a cell on it, the stage's route gave it
1,670 um (round 1) and 1,718 um (round 2), and the register before it came to
drive 449 fF. The nets that the repair changes are routed again after all
others, around wires that are already there, and the detours undo the repair.

All 8 open nets are trunk nets routed under the double-width rule; each is
broken at a Metal1 pin (for example ``wire43965/X on Metal1 ... does not
reach``). In signoff-4, with the same rule, only the trunk net that kept its
route-stage wires was open.

Project checks
--------------

On this run's database, each after its self-test: the scan shift simulation
(8 chains), the four-state reset simulation, utilization (53.46%), the clock
trunks (width and current of the routed pieces) and the signal layers
(79,737 nets) pass; electromigration fails on 16 cell supply pin segments on
Metal1 (6 on VDD, 10 on VSS). The eco change of commit 09cb2ef followed (run signoff-6): every
clock net off the rule, and one round.
