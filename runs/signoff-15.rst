Run signoff-15: the refit's middle term in its own cycle, trunks laid along their guides (in progress)
======================================================================================================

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
worst endpoints. The global route's first repair ended at -0.296 ns on
``u_corr.u_peak.numerator[12]``; its worst paths were not read. The new
synthesis gave a new placement, so the families at global route are not those
of signoff-12 to signoff-14, whose placement was shared. The eco stage
repairs the one hold miss.
