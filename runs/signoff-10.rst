Run signoff-10: rebuffer strings, a second slew repair and new layer adjustments
=================================================================================

Run signoff-10 is ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` in a fresh
clone with ``../shared`` beside it. It carries run place-8's placement
blockage under the coefficient SRAM, the clock gate branch of
runs/clock-balance.rst and three changes of this round:

- setup repair strings rebuffer cells along side paths. Run place-8's
  global route ended with 23 such strings, the longest of 38 buf_1 cells,
  one of them 4.8 ns long on the path from ``u_cmul.sum_re_q`` into
  ``u_xpow.product_re``. The strings are now removed after every setup
  repair (placement, tree stage, global route), and sizing and pin swaps
  repair what they leave.
- the global-route stage repairs slew and capacitance a second time on its
  last routes. Place-8 ended the stage with strip 2's enable driven by a
  nand3_1 into 0.271 pF at 3.64 ns (-0.684 ns, its worst path).
- global-route layer adjustments of 0.45, 0.3, 0.1 and 0.1 on Metal2 to
  Metal5 in place of the platform's 5%, because run signoff-9's detailed
  route spent three hours on Metal2 while Metal4 and Metal5 carried 5% and
  4% of the global route's wire.

The run started at 16:25 UTC at commit 6a95779. Its global-route stage
stopped at 17:55 with ``GRT-0703`` in ``remove_buffers``, because the strings
were removed in the session whose global router already held routes. Commit
0e525ca moves that removal into a session of its own
(flow/grt_finish.tcl). The clone was brought to 0e525ca and ``make signoff``
started again at 17:57. Synthesis, floorplan, placement, scan stitching and
the tree stage had inputs of unchanged content and were kept (scripts/stage.py
names them), so every stage of the run is that commit's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (UTC)
     - Result
   * - synthesis to scan stitching
     - 16:25 to 16:54
     - placement's last repair left 8 rebuffer cells strung, now removed
   * - tree stage
     - 16:54 to 17:08
     - 55 strung cells removed; setup at slow -0.161 ns (clk, 17 endpoints,
       -1.067 ns); hold +0.191 / +0.053 ns at slow / fast; 608 + 121 hold
       buffers
   * - global route
     - 17:57 to 19:21
     - 0 overflow; 52 strung cells removed after setup repair; setup at slow
       -1.000 ns (clk, 112 endpoints, -26.851 ns); hold +0.018 ns at slow,
       -0.247 ns at fast (38 endpoints)
   * - detailed route
     - 19:21 to 20:30
     - 0 markers after 8 iterations, 69 minutes at 14 threads
   * - antenna round 1
     - 20:30 to 20:50
     - 35 nets over the ratio on the routed database, 58 diodes; its
       detailed route 1217, 74, 32, 0 markers; 1 net over after it
   * - antenna round 2
     - 20:50 to 21:13
     - 1 net over the ratio, 3 nets changed; its detailed route 795, 54, 18,
       6, 1, 1, 0 markers; 0 nets over the ratio after it
   * - fill
     - 21:13
     - route stage complete (``5_3_fillcell.odb``)
   * - eco stage
     - 21:14, and again 22:19 to 23:10
     - stopped by the session's end, then run again in the next session;
       its compare failed on two path groups without paths of their own

Tree stage
----------

The tree stage reads as run place-8's did (-0.161 ns, against -1.146 ns in
all there). The worst path is the scheduler's ``job[1]`` into
``u_load.samples[119]``. The scheduler is clocked from the register tree
(2.713 ns) and the load stage from the correlator's gated tree (3.342 ns),
so the short paths between them need hold delay, and hold repair put a
0.9 ns delay cell (``dlygate4sd3_1``) on ``job[1]`` ahead of the fanout that
also feeds the long paths:

.. code-block:: text

   2.713 ^ u_core.u_corr.u_sched.job[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   4.024 ^ hold43580/X (sg13g2_dlygate4sd3_1)
  10.021 ^ u_core.u_corr.u_load.samples[119]$_DFFE_PN0P_/D
  -0.161   slack (VIOLATED)

Global route
------------

The new adjustments route with no overflow and move wire up from Metal2:

.. list-table::
   :header-rows: 1

   * - Layer
     - Place-8 (platform's 5%)
     - Signoff-10
   * - Metal2
     - 23.1%
     - 30.5% of a capacity cut by 46.6%
   * - Metal3
     - 21.5%
     - 28.5% of a capacity cut by 34.5%
   * - Metal4
     - 5.2%
     - 11.8%
   * - Metal5
     - 3.7%
     - 8.8%

Total wire grew from 6.03 m to 6.24 m. Before repair the stage read
-3.27 ns on the flow's all-corner view against -1.98 ns in trial tC, which
kept the platform's adjustments on place-8's tree stage with the same
scripts.

After repair, the fetch into strip 2's enable and the ``u_xpow`` paths are
no longer among the failing endpoints. One family makes up most of the miss,
the stream buffer writes of ``g_stream[1]`` (24 endpoints from -1.000 to
-0.398 ns). A nor2_2 drives 0.316 pF at a slew of 2.03 ns after the stage's
last route, close to the repair's bound of 2.006 ns (the 2.507 ns limit with
its 20% margin):

.. code-block:: text

   2.639 ^ u_core.u_store.run_odd_delay[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
   4 0.316 2.033 1.577 8.885 ^ _201003_/Y (sg13g2_nor2_2)
  10.300 ^ u_core.u_store.g_stream[1].u_stream.buffer[0][23]$_DFFE_PP_/D
  -1.000   slack (VIOLATED)

The other families are the scheduler into the load stage (-0.221 ns), the
lanes' first stage (``u_lane0.s0_p01[11]``, -0.211 ns) and the refit
accumulator (-0.156 ns).

Trial tC ran the same scripts on place-8's tree stage with the platform's
adjustments, so it sets the layer adjustments apart (place-8's placement and
signoff-10's differ by the 8 strung cells removed at placement):

.. list-table::
   :header-rows: 1

   * - Global route, slow corner, clk
     - Place-8 (old scripts)
     - tC (new scripts, platform's adjustments)
     - Signoff-10 (new scripts, new adjustments)
   * - setup worst, total, endpoints
     - -0.684, -5.167, 45
     - -0.297, -4.151, 37
     - -1.000, -26.851, 112
   * - hold at slow / fast
     - +0.105 / +0.016
     - +0.108 / -0.005
     - +0.018 / -0.247

The scripts alone take the worst path from -0.684 to -0.297 ns, whose
families in tC are the lanes' first stage and ``u_xpow.lead`` (-0.22 ns).
The adjustments cost about 0.7 ns on the worst path and 22 ns in all,
through longer routes in the store. What they gain in detailed routing is
below.

Hold at fast read -0.247 ns (``sens_pix[2]`` into ``u_rx.cap_pix[2]``), with
strip 8's address pins and the receiver FIFO's scan links behind it. The
stage's hold repair had ended at +0.080 ns in its own two-corner view before
the second slew repair and its route. Commit b6258ca puts hold repair after
the slew repair for the next run.

Detailed route
--------------

With Metal2 and Metal3 kept free for pin access, detailed routing ran
clean in a third of run signoff-9's time, with fewer markers at every
iteration:

.. code-block:: text

   violations after each iteration
   signoff-10  31386 13331 12432 448 23 9 9 0
   signoff-9   70253 42247 40272 3811 1545 1046 742 575 538 467 210 96 92

   Total wire length = 4778200 um.
   Total number of vias = 584563.
   Elapsed time: 1:09:03[h:]min:sec. CPU time: user 38532.67 sys 125.99 (932%).

Run signoff-8 routed 4,981,215 um with 624,199 vias. The first antenna
round found 35 nets over the ratio on the routed database (signoff-9: 131):

.. code-block:: text

   antennas: 35 nets over the ratio on 5_2_route.odb
   [INFO GRT-0015] Inserted 58 diodes.

Sign-off timing on the routed database
--------------------------------------

The sign-off's own timing ran on the routed database before any antenna
round or eco (``5_2_route.odb`` copied as ``6_final.odb`` into a scratch
clone of 0e525ca, ``signoff run signoff/strait_brf.toml --only slack -j 3``
with its own ``--out``). Mode ``func``, from its ``sta.tsv``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, worst (endpoints below zero, total)
     - Hold, worst (endpoints below zero)
   * - slow
     - -0.526 ns (24, -8.05 ns)
     - +0.136 ns
   * - typical
     - +2.224 ns
     - +0.002 ns
   * - fast
     - +3.066 ns
     - -0.153 ns (30)

Of the 24 setup misses, 23 are the ``g_stream[1]`` buffer writes of the
global route and one is lane 0's first stage (``s0_p01[11]``, -0.070 ns). The
fast-corner hold misses are strip 8's address and enable pins, which the
global-route stage also read. Against run signoff-8 (-0.659 ns before its
eco in the flow's extraction, -1.270 ns after it in the sign-off), the routed
database reads better than any earlier run, and the target of 0 before the
eco is missed by one family. In ``shift``, setup is met (+0.818 ns at slow); hold
reads -0.032 ns at slow (1 endpoint, a receiver FIFO synchroniser's first
stage) and -0.122 ns at typical (9, the sensor inputs ``cap_pix``), the
flow's repair never having seen the typical corner. The fast corner of
``shift`` and mode ``bist`` had not been read when the session ended.

``signoff run --only routing`` on the same copy passes 5 of its 6 items. Its
``top_layer`` item, the 'tool:' row of signoff/pending, still counts the 66
port nets whose only shapes above Metal5 are their pins on the bond pads:

.. code-block:: text

   OPEN  routing      5 of 6 items passed, 588 s
           fail top_layer: 66 nets above Metal5: ana_io[0] on TopMetal2 at 2377.000 2506.000 um, ...

The layer adjustments therefore stay in some form, and the next step is to
find the setting that keeps detailed routing short without the timing loss
that these values cost at global route (tC against signoff-10 above).

Eco stage
---------

``make signoff`` was started again in the same clone at 0e525ca on
2026-12-24 at 22:19 UTC. Every stage through the route stage had unchanged
inputs and was kept, and the eco stage ran from its start. In its own
extraction and two-corner view:

.. list-table::
   :header-rows: 1

   * - Eco step
     - Worst setup, clk (ns)
     - Worst hold (ns)
     - Pins over slew / capacitance
   * - routed, before repair
     - -0.579 (g_stream[1] buffer writes)
     - -0.228
     - 43 / 32
   * - after slew and setup repair
     - +0.084
     - -0.228
     - 41 / 32
   * - after hold repair (186 buffers)
     - -0.232 (``g_strip[8].owner[0]`` into ``u_fetch``)
     - +0.029
     - 41 / 32
   * - after the eco route and two antenna rounds
     - -0.320
     - +0.037
     - 41 / 33

The eco route rerouted 229 nets in 24 minutes. It left 7 nets over the
antenna ratio, which the first round took to 0 (9 nets changed), and the
second round found none. The stage then stopped in its compare:

.. code-block:: text

   eco: gated clock got worse, setup -0.932737 to -0.943366 ns, hold -0.227716 to 0.037485 ns
   eco: path delay got worse, setup -0.932737 to -0.943366 ns, hold -0.227716 to 0.037485 ns
   Error: eco_compare.tcl, 43 eco: worst slack got worse in the eco stage for 2 path groups

Neither group has paths of its own. Asked for them, ``find_timing_paths``
returned the worst path of ``out_clk``, the output path into ``out_pix[0]``,
which the two-corner view reads short (runs/out-clk.rst). The compare now
takes each capturing clock's worst path and leaves ``out_clk`` to the
sign-off (commit 206a987). On this database it reads clk -0.320 ns, sens_clk
+0.147 ns and spi_sclk +2.130 ns, and it fails on a crafted figure from
before (clk -0.100 ns).

So the final stage, the GDS, the sign-off and the project checks did not run
at this commit. The sign-off's timing alone ran on the eco's database
(``5_route.odb`` as ``6_final.odb`` in the scratch clone,
``--only slack``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, before the eco
     - Setup, after the eco
     - Hold, before the eco
     - Hold, after the eco
   * - func, slow
     - -0.526 (24, -8.05)
     - -0.320 (22, -4.77)
     - +0.136
     - +0.236
   * - func, typical
     - +2.224
     - +1.855
     - +0.002
     - +0.138
   * - func, fast
     - +3.066
     - +2.637
     - -0.153 (30)
     - +0.048
   * - shift, slow / typical / fast
     - +0.818 at slow
     - +0.801 at slow
     - -0.032 / -0.122 / not read
     - +0.236 / +0.138 / +0.037

The eco thus repaired every hold miss and the g_stream[1] family, and the
sign-off and the eco's own extraction agree on the worst path to the
picosecond (-0.320468 ns). The one family left arose inside the eco. Its
hold repair put three delay cells on the paths from
``u_store.g_strip[8].owner[0]`` into ``u_corr.u_fetch.word_a``/``word_b``:

.. code-block:: text

   2.806 ^ u_core.u_store.g_strip[8].owner[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   3.508 ^ hold45591/X (sg13g2_dlygate4sd3_1)
   5.363 ^ hold45574/X (sg13g2_dlygate4sd3_1)
   6.155 v hold45575/X (sg13g2_dlygate4sd3_1)
   9.904 ^ u_core.u_corr.u_fetch.word_b[7]$_DFF_PN0_/D
  -0.320   slack (VIOLATED)

OpenROAD's hold repair backs out a buffer when the worst setup slack of the
whole view falls below the setup margin. In the eco's view that worst slack
was the misread ``out_clk`` path at -0.92 ns, so the guard never acted.
Commit 2f533bf leaves ``out_clk``'s setup out of the eco's view and has hold
repair keep 0.1 ns of setup slack.

The eco's slew repair does not see the long routes. With no estimated
parasitics it sizes new nets by wire load (EST-0027), and the nets over the
limits after the route stage (the a22oi_1 ``_185364_`` at 3.4 ns, the
capture registers ``g_strip[8].captured[14]`` and ``g_strip[0].captured[3]``
driving 0.41 and 0.38 pF over 1.8 mm of detour around the store's SRAMs)
were left as they were. Setting the repair's parasitics source to the
detailed routes crashed in ``getPinGridPositions``, and to the global routes
stopped with RSZ-0074 on a net whose pins had moved since global route. The
slew and capacitance are therefore repaired on the global route's last state
(flow/grt_final.tcl, commit 4b1726d), incrementally so that no other net
moves. On this run's ``5_1_grt.odb`` that repair took 59 nets in 29 s, left
only SRAM input pins over their limits and kept a route on every net.

Sign-off by hand
----------------

Since the compare's failure was the compare's own, the final stage and the
GDS were then run by hand in the same clone (``do-5_route.sdc``,
``run-final``, ``run-gds`` of flow/Makefile), followed by ``signoff run
signoff/strait_brf.toml -j 4`` with its own ``--out``, ``make em`` and
``make notch``. These are 0e525ca's scripts, but not one ``make signoff``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5228 s
   PASS  lvs          27 of 27 items passed, 5371 s
   OPEN  routing      5 of 6 items passed, 5900 s
   FAIL  antenna      1 of 2 items passed, 384 s
           fail pending/nets: nothing fails under the pending row strait_brf:antenna:nets: remove the row
   PASS  ir           2 of 2 items passed, 9107 s
   PASS  gatesim      22 of 22 items passed, 9325 s
   FAIL  electrical   10 of 28 items passed, 9820 s
           fail slew/func/typ_1p20V_25C: 1 pins over; worst u_core.u_strip_0.u_sram/A_WEN 0.5111 ns (at most 0.476)
           fail capacitance/func/typ_1p20V_25C: 4 pins over; worst u_core.u_store.g_strip[8].captured[14]$_DFF_P_/Q 364.8 fF (at most 300)
           fail slew/func/fast_1p32V_m40C: 3 pins over; worst u_core.u_strip_0.u_sram/A_WEN 0.4064 ns (at most 0.38), u_core.u_strip_8.u_sram/A_CLK 0.394 ns (at most 0.38)
   FAIL  slack        58 of 63 items passed, 9827 s
           fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row strait_brf:slack:hold/shift/fast_1p32V_m40C: remove the row
           fail setup/func/slow_1p08V_125C: -0.32047 ns (at least 0), u_core.u_store.g_strip[8].owner[0]$_DFFE_PN0P_/Q to u_core.u_corr.u_fetch.word_b[7]$_DFF_PN0_/D; 22 of 18370 endpoints miss, by 4.767 ns in all

Hold is met in every mode at every corner (worst +0.037 ns in ``shift`` at
fast), so the three ``shift`` hold rows and the antenna row leave
signoff/pending. ``make em`` passes, with the worst Metal1 rail at 30.8% of
DCCURRENTDENSITY (VSS at y 1428.5 um in the store's channel, signoff-8:
0.566 mA/um) now that the TopMetal1 straps stand at 50.4 um. ``make notch``
passes, with the rows ending one site short of the notch. The strict
antenna deck flags two gates at ratios of 212.5 and 209.5
(runs/antenna-3.rst). The clocks item had not reported when the session
ended, and the project checks other than EM and the notch were not run.

Open after this run
-------------------

- The ``g_stream[1]`` buffer writes: the nor2_2 drove 0.24 pF or less when
  the stage last repaired slew, and 0.316 pF after its later full routes. A
  full route of the stage's final database in a session of its own gave
  another set of nets over the limits (worst -1.184 ns, -11.3 ns in all), so
  every full route moves nets that no repair has seen. Main now repairs setup
  after the second slew repair and repairs slew once more with an
  incremental route (commits d8daa13 and 4b1726d).
- The eco's slew repair cannot see routed wire (EST-0027), and its hold
  repair worked against a false worst slack (commit 2f533bf).
- The scheduler's ``job`` registers on the register tree feed the load stage
  on the correlator's gated tree 0.63 ns later, so hold delay on the shared
  net costs the long paths 0.9 ns at the tree stage.
- Layer adjustments between the platform's 5% and this run's values, judged
  at global route for setup and by a detailed route for its time.
- Main after 0e525ca orders hold repair after the second slew repair, repairs
  scan link hold in ``shift`` at three corners in the eco stage, splits long
  clock leaves and places the SRAM diodes. None of these is in this run.
