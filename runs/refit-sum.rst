Refit's middle field summed in a cycle of its own (run refit-sum)
=================================================================

At global route, runs signoff-12, signoff-13 and signoff-14 missed setup at
the slow corner only in the refit unit. In signoff-14, 11 endpoints of
``u_refit.keystone_fit`` and ``u_refit.smile_fit`` failed by up to 0.098 ns
(0.728 ns in all), from ``accumulator[1]`` or ``curve[0]``
(runs/signoff-14.rst, runs/tree-setup-1.rst). The placement that those runs
share shows the same path, with the same limit gate, before any clock tree
or route:

.. code-block:: text

   Startpoint: u_core.u_refit.accumulator[1]$_DFFE_PN0P_
        1    0.006    0.144    0.178    4.604 ^ _221282_/Y (sg13g2_nor3_2)
        1    0.074    1.012    0.897    5.502 v _221283_/Y (sg13g2_nand3_1)
        1    0.014    0.210    0.298    5.800 ^ _221285_/Y (sg13g2_nand2_2)
        6    0.071    0.079    0.225    6.024 ^ fanout33328/X (sg13g2_buf_8)
                    0.063    0.000    6.602 v u_core.u_refit.smile_fit[32]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                      0.309   slack (MET)

Cause
-----

In the ``LIMIT`` state the middle field was ``limit22(accumulator + curve)``:
the 48-bit sum of the scaled slope and curvature terms, its compare against
the 22-bit range and the select into 44 bits of both fit registers, all in
one cycle. The add takes about 3.7 ns of the path at placement, and
the limit decision (``_221283_``) drives the select's buffer tree over
0.074 pF, where global route found 0.079 pF and 0.936 ns.

Fix
---

``TERMS`` now goes to a new state ``SUM``, which writes
``accumulator + curve`` into ``accumulator``, and ``LIMIT`` saturates that
register. ``accumulator`` and ``curve`` are free there: after ``LIMIT`` no
state reads either until ``IDLE`` clears ``accumulator``, and ``curve`` is
written again only in the next fit's ``SCALE_CURVE``. A fit takes one cycle
more. The specification's refit timing (Refit rate) now counts the fit
itself, 329 cycles from the measurement to the first coefficient request,
and the warp's margin before a refit write holds with 772 cycles.

The new refit unit bench (``tb/unit/run_refit.py``, part of ``make unit``)
drives 2,000 random fits into the refit unit alone and compares every
coefficient write with the reference model's fit, scaling and smoothing.
Shifts and scale registers are drawn up to their full range, so each field of
both fits lies below, inside and above its range hundreds of times. The
top-level bench never reaches those limits (coverage lists both limit
branches as not taken). On the RTL before the change and after it, all 3,267
writes match:

.. code-block:: text

   2000 jobs, 1634 keystone fits, 3267 coefficient writes
   keystone fits below/inside/above the range: c0 531/609/494, c1 564/465/605, c2 632/371/631
   smile fits below/inside/above the range: c0 180/242/172, c1 226/161/207, c2 224/146/224
   FIGURE refit_event_to_request_cycles 329 to 329
   BENCH PASS

The frozen RTL (``--revision 562edb3``) prints 328 cycles and the same
counts. The bench fails when one expected word is corrupted (``--wrong``) and
on a variant whose ``SUM`` adds one more.

Synthesis
---------

Both versions were synthesized with ``make synth`` (the frozen RTL in a
second clone at 562edb3) and timed as ``scripts/cone_timing.tcl`` does, at
the slow corner with ideal clocks and no wires.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Before (562edb3)
     - After
   * - Logic cells without buffers and ties (sign-off ``size``)
     - 63,022
     - 63,015
   * - Registers
     - 8,555
     - 8,556
   * - All cells (sign-off ``size``)
     - 132,619
     - 132,760
   * - Fit registers' cone, logic cells (ABC buffers)
     - 1,020 (1,508)
     - 531 (1,045)
   * - Worst path from ``accumulator`` or ``curve`` into the fit registers,
       ABC buffers kept (arrival, slack)
     - 9.368 ns, -2.281 ns
     - 3.911 ns, +3.166 ns
   * - The same with ABC buffers removed
     - 4.615 ns, +2.446 ns
     - 3.718 ns, +3.259 ns
   * - Worst path into ``accumulator``, ABC buffers kept
     - 8.571 ns, -1.494 ns
     - 8.481 ns, -1.406 ns
   * - The same with ABC buffers removed
     - 5.809 ns, +1.224 ns (from ``position[0]``)
     - 7.579 ns, -0.566 ns (from ``state[13]``)

The one register more is the state machine's, which Yosys encodes one-hot.
ABC maps the whole chip afresh, so the cell count moves elsewhere as well.
With ABC's buffers removed, the accumulator's input select is driven
unbuffered from a state register through nets of 37 to 79 loads, which
accounts for the -0.566 ns. Placement buffers those nets (below).

Placement
---------

``make place NUM_CORES=2`` placed the new synthesis with the flow of 562edb3.
The placement before the change is the one that runs signoff-12 to
signoff-14 share (kept from signoff-11, whose placement stage had the same
inputs), and its synthesis has the same cell count and area as the frozen
RTL's above. ``make check-place`` ran on both,
and each refit register group was timed at slow with the flow's placement
parasitics and ideal clocks:

.. code-block:: text

   load_design 3_place.odb 3_place.sdc
   estimate_parasitics -placement
   report_checks -to [get_pins -hierarchical u_core.u_refit.keystone_fit*/D] -path_delay max -corner slow

.. list-table::
   :header-rows: 1

   * - Placement, setup at slow
     - Before (signoff-12 to signoff-14)
     - After
   * - ``clk`` worst, all endpoints
     - +0.303 ns
     - +0.299 ns
   * - Worst setup and total, all groups
     - -0.145 ns, -1.734 ns
     - -0.138 ns, -1.681 ns
   * - ``keystone_fit``
     - +0.312 ns
     - +1.181 ns
   * - ``smile_fit``
     - +0.309 ns
     - +1.168 ns
   * - ``accumulator``
     - +0.508 ns (from ``position[0]``)
     - +0.418 ns (from ``state[3]``)
   * - ``curve``
     - +0.469 ns
     - +0.918 ns
   * - ``multiplicand``
     - +0.465 ns
     - +0.754 ns
   * - ``step_word``
     - +0.664 ns
     - +0.351 ns (from ``state[17]``)
   * - Hold at fast, worst
     - +0.001 ns
     - +0.001 ns
   * - Standard cells, area
     - 74,230, 1,134,914 um2
     - 74,285, 1,133,238 um2
   * - Utilization of the L
     - 53.80%
     - 53.75%

The fit registers gain 0.86 ns. The refit unit's worst endpoint gains only
0.042 ns, because it moves to ``step_word`` at +0.351 ns and ``accumulator``
at +0.418 ns. Both start at a state register whose decode drives a buffer
tree (the smoothing step's select between the two fits, and the
accumulator's input select, which now has one more input). At placement the
fit paths were 0.31 ns from failing and ended 0.098 ns short at global route,
so these two groups may now set the refit's slack there.

Checks
------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make model-test``
     - 50 passed
   * - ``make unit``
     - all 9 correlator cases pass, 1,812 cycles a band as before, and the
       refit bench passes
   * - ``--only lock,design,bench -j 2``
     - 16 of 16. Figures unchanged: 87,381 frame cycles, 1,405 drain cycles,
       26 bands refit
   * - ``--only coverage -j 2``
     - lines 97.6%, branches 96.2%, as before
   * - ``--only mutants -j 2``
     - 26 of 30 and 17 of 20 with the same survivors (1, 2, 3, 28 and 100,
       101, 103), 1,160 s
   * - ``--only gatesim -j 4`` on the new synthesis
     - 11 of 12 items: every run on the synthesized netlist passes from three
       random starts and from all ones (233 s). The final netlist's item
       cannot run without a final database.
   * - ``make test JOBS=2 NUM_CORES=2``
     - passes in 26 min: model tests, both unit benches, lock, design,
       bench, coverage and mutants as above (mutants 1,265 s), the placed
       database's checks, the congestion route with no overflow (12.09%
       usage, 5.13 m) and ``--early`` on the placed database (lock,
       exceptions, constrained and sdc pass)

Not run
-------

The new placement has not been through the scan stitch, the tree stage or
global route, so whether the refit unit now reaches +0.15 ns at global route
is not measured. ``step_word`` and ``accumulator`` lie 0.35 and 0.42 ns from
failing at placement. The sign-off's ``equiv`` and ``rtl`` checks and the
final netlist's gate-level runs need a final database and were not run.
``scripts/rtl_equiv.py`` cannot read ``brf_refit`` (Yosys stops on the
``fit_row`` array, which it keeps as a memory), and a proof that matches
registers does not apply to a change that adds a state, so the equality of
the written words rests on the refit unit bench and the top-level bench. No
drawn mutant lies in the changed lines. Placement ran at 2 threads against
the 8 that the flow pins.
