Run signoff-15: the refit's middle term in its own cycle, trunks laid along their guides (stopped in detailed routing)
======================================================================================================================

Run signoff-15 is ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of main, started at 01:00 UTC on 2026-12-26 at commit cde13ee. Against
run signoff-14 it carries the refit change of runs/refit-sum.rst from
synthesis on. Before its route stage the clone moved to commit 9eafdc0,
whose flow changes (flow/eco_common.tcl, flow/antennas.tcl and
flow/eco_route.tcl, runs/trunk-guides.rst) are inputs of the route and eco
stages alone, so every stage before them has the same inputs at both
commits.

Stages so far
-------------

The stages' one-corner reports, ``clk`` at slow (setup) and all groups at
fast (hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup at slow
     - Hold at fast
     - signoff-14
   * - synthesis to scan stitch
     - 01:24
     -
     -
     -
   * - tree
     - 01:30
     - +0.258 ns, 0 endpoints
     - +0.059 ns
     - +0.285 ns / +0.053 ns
   * - global route
     - 02:20
     - -0.300 ns, 13 endpoints, -1.868 ns in all
     - -0.059 ns (``clk_div2``, 1 endpoint)
     - -0.098 ns (11) / +0.081 ns

The tree stage meets the closure target of +0.15 ns at slow, and global
route misses it by 0.45 ns. The refit's fit registers are no longer among the
failing endpoints. The new synthesis gave a new placement, so the families at
global route are not those of signoff-12 to signoff-14, whose placement was
shared. The 13 failing endpoints, read on the stage's database with its
global-route parasitics at slow:

.. code-block:: text

   u_core.u_corr.u_peak.numerator[12]$_DFFE_PN0P_/D     10.273   10.573   -0.300 (VIOLATED)
   u_core.u_corr.u_peak.numerator[13]$_DFFE_PN0P_/D     10.267   10.544   -0.277 (VIOLATED)
   u_core.u_corr.u_peak.numerator[14]$_DFFE_PN0P_/D     10.229   10.473   -0.244 (VIOLATED)
   u_core.u_corr.u_peak.denominator[17]$_DFFE_PN0P_/D   10.272   10.460   -0.188 (VIOLATED)
   u_core.u_corr.u_peak.denominator[18]$_DFFE_PN0P_/D   10.304   10.461   -0.157 (VIOLATED)
   u_core.u_store.g_stream[1].u_stream.buffer[0][4]$_DFFE_PP_/D   9.884   10.027   -0.143 (VIOLATED)

plus six more of ``g_stream[1]``'s ``buffer[0]`` down to -0.019 ns and
``denominator[16]`` at -0.075 ns. The worst path starts at
``u_peak.which``, fans out through five buffers, and runs through the
operand's subtraction into ``numerator[12]``; its last cell but one, a
sg13g2_xnor2_1, drives 0.101 pF with a 1.308 ns edge and 1.045 ns of delay.
As in the refit's path of signoff-14 (a sg13g2_nand3_1 on 0.079 pF), a small
gate drives a long wire that the global-route stage's setup repair, which
does not buffer, cannot split, and whose slew and load stay within the
library's limits, so the electrical repair leaves it too. Buffering such
wires before routing, by a wire-length or slew bound on the placement's
repair, is the next step for the closure target; it was not tried.

The one hold miss (-0.057 ns at slow, -0.059 ns at fast) runs from the
receiver's ``cap_pix[13]`` (``sens_clk``) through three hold delay cells into
``u_tx.out_sof_q``'s scan input (``clk_div2``). The flow's constraints leave
the scan enable free, and the eco stage's repair and its shift-mode sessions
take such scan links up.

Detailed routing
----------------

Detailed routing started at 02:20 and ran at its pinned 14 threads beside
the eco trial of runs/trunk-guides.rst (6 threads, to 02:53) and a CI check
of main (nice 19, to 03:20), so its times are not the stage's. It was
stopped at 03:50 for the end of the session, after iteration 6:

.. code-block:: text

   38,081  18,110  16,959  1,153  343  312  302

Signoff-14's detailed route stood at 90 after the same iteration and ended at
23. The stages through global route are stamped in the run's clone, so the
next ``make signoff`` there starts again at detailed routing.
