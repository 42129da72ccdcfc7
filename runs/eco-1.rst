Run eco-1: repair on the routed database
========================================

Route-3b left the chip with setup misses of up to 2.29 ns at the slow corner,
slew and capacitance misses, 74 router markers and 163 antenna nets, and no
step of the flow had repaired anything after routing. Run eco-1 built the eco
stage (flow/eco_extract.tcl, flow/eco.tcl, flow/eco_route.tcl) in four trials
on route-3b's database, 5_3_fillcell.odb. The stage that came out of them runs
two rounds in `make -f flow/Makefile eco` (commit bc804f6).

Parasitics
----------

The repair first has to see the timing that the sign-off sees. Two
differences had hidden it from the flow:

- The platform's estimates set every cut to 2 ohm in the database, where the
  extractor reads them. The technology LEF gives 20 ohm for Via1 to Via4, and
  the sign-off uses those. The stage sets the cuts from the LEF before it
  extracts.
- The sign-off reads the slow corner's parasitics with the capacitance unit
  scaled to 1.12 pF and the fast corner's to 0.88 pF. The stage writes the
  same two copies of its SPEF and reads one for each corner.

With both, the repair's view of route-3b starts at the sign-off's figures:

.. code-block:: text

   eco: routed, before repair
   worst slack max -2.293
   worst slack min -0.004
   tns max -340.808

(run signoff-1: -2.293 ns on the core paths, -0.004 ns hold.) The flow's own
final report, with 2 ohm cuts and nominal capacitance, read -1.58 ns on the
same database.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Result
   * - eco-1a
     - repair, then ``global_route -start_incremental`` and
       ``-end_incremental`` in the same session
     - the incremental global route ran for over 30 minutes in its
       congestion passes (GRT-0273 dropped a clock net's rule); stopped
   * - eco-1b
     - database written after the extraction
     - the router stopped on 49 nets with non-orthogonal wires (DRT-1010):
       extraction rewrites the wires it reads. Extraction now runs in a
       session of its own
   * - eco-1c
     - a plain ``global_route``, which takes only the 1,185 nets without
       wires (56 s), then the detailed route
     - the repair's view went from -2.293 to -0.060 ns on clk and from
       -1.316 to 0.063 ns on the rst_n paths. The route ran 15,494, 4,061,
       3,854, 366, 132, 93, 65, 59 and 59 violations, the residue at
       route-3b's places; stopped in its ninth iteration to free the cores
   * - eco-1d
     - the double-width rule kept on the pads' clock nets and two levels
       behind them (three more nets), and taken off the trees' other 458
       nets, whose wires were routed again
     - 1,416 nets rerouted; the route ran 14,843, 1,865, 1,629, 70, 1 and 0
       violations, and wrote its wires back without the crash of route-4a.
       Antenna repair put in 355 diodes on 186 nets, and the route after it
       came to 0 violations again, with 33 antenna nets left

The crash of runs route-3b and route-4a came from the clock rule itself. The
router writes a wire of a net with a non-default rule through the rule's
layer rule, and CLOCK_TRUNK had none for Metal1, which pin access and Via1
use. The stage gives the rule a Metal1 layer at the default width, and
eco-1d wrote back 1,416 rerouted nets, clock nets among them.

Extracted again after eco-1d's route, the worst setup slack was -3.37 ns
(TNS -202 ns). Two causes:

.. code-block:: text

   8    0.635    3.980    2.887    7.948 ^ fanout45444/X (sg13g2_buf_1)
   ...
   2    0.316    1.638    2.207   12.167 v hold45539/X (sg13g2_dlygate4sd3_1)
                   1.673    0.201   12.368 v u_core.u_lane0.s1_dp[3]$_DFF_P_/SCD

- Nets that the repair adds have no parasitics until they are routed
  (EST-0027), so setup repair chose fanout buffers such as fanout45444, a
  buf_1 that drove 0.64 pF once routed. Setup repair in the stage now only
  sizes cells and swaps pins; the electrical repair still buffers long wires.
- eco-1c and eco-1d took the 34 hold delay cells off the eight scan inputs
  (``sens_pix[7:0]``), and hold repair put the same number back. Shift hold
  against a tester that may change the inputs at the clock edge needs about
  1.3 ns at the fast corner, which is about 5 ns of delay cells at the slow
  corner, and ``func`` bounds the same path (sensor input to SCD) at 7.5 ns.
  The stage leaves those cells alone. A scan-in register on the falling edge
  of the shift clock would remove the conflict; it is an RTL change.

Later runs
----------

The two-round stage as committed in bc804f6 ran first in run signoff-3a: its
second round stopped in the detailed route with DRT-0206 (checkConnectivity
on ``clknet_0_u_core.sens_clock``), so commit 2212b1b runs one round and bars
buf_1 and buf_2 as new buffers. In run signoff-3 the repair then took a
sg13g2_dlygate4sd3_1 as a fanout buffer, which drove 0.738 pF once routed and
set the worst path to -3.907 ns; commit ed18413 bars the delay cells too,
except in the hold repair (runs/signoff-3.rst).

Not run
-------

The trials ran by hand at 8 threads beside the clean-checkout route, so their
times are not the stage's. The fix of commit ed18413 had no trial of its own
before run signoff-4.
