Run signoff-14: the tree stage's hold session without the misread setup (in progress)
=====================================================================================

Run signoff-14 is ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of commit 1bcd6f3, started at 20:43 UTC on 2026-12-25 with run
signoff-13's synthesis, floorplan, placement and scan stitch copied in; their
inputs have the same content, so scripts/stage.py kept them, and the tree
stage and everything after it run at 1bcd6f3. Against run signoff-12 it
carries the scan link buffers, the leaf split by macro side and the removal
of loadless clock buffers (runs/closure-13-prep.rst, run signoff-13), the
eco compare that fails a loss below the eco's margins, and the tree stage's
two-corner hold session with the divided clocks left out for setup and the
setup margin passed to the repair (runs/tree-setup-1.rst).

Stages so far
-------------

The stages' one-corner reports, ``clk`` at slow (setup) and fast (hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Setup at slow
     - Hold at fast
     - signoff-12
   * - tree
     - 20:49
     - +0.285 ns, 0 endpoints
     - +0.053 ns
     - -0.161 ns (17) / +0.053 ns
   * - global route
     - 21:48
     - -0.098 ns, 11 endpoints, -0.728 ns in all
     - +0.081 ns
     - -0.097 ns (11) / -0.068 ns (14)

The tree stage meets the closure target of +0.15 ns at slow. Hold at slow is +0.254 ns.

Global route left no overflow after any repair and needed no full route
after them. Its 11 failing endpoints are all in ``u_refit`` (``keystone_fit``
and ``smile_fit``, from ``accumulator[1]`` or ``curve[0]``) behind a nand3_1
that drives 0.079 pF alone, as in the trial of runs/tree-setup-1.rst, so
global route is still 0.248 ns short of the closure target of +0.15 ns. Hold at fast
is met before the eco (signoff-12: -0.068 ns on 14 endpoints).

Detailed routing started at 21:48 and was stopped with the session. The
stages through global route are stamped in the run's clone
(/var/cache/strait-brf/run14), so the next session continues from detailed
routing at the same flow content.
