Signoff-18: the six mends, the scratch SRAM's pocket and the flow's spi_armed clock
==================================================================================

``make signoff JOBS=12 SIGNOFF_ARGS=--record`` from a fresh clone at commit
acabccd. The clone was moved to e175fcc (the bench case ``copy_cuts``, no
layout input changed) during detailed routing, and the eco stage ran three
times: at acabccd, at c2cd6f1 with the conditional second round, and at
e6c5953, moved to e50c118 before its second round began. The eco stage's
stamp therefore holds the digest of e6c5953's scripts, and a later ``make``
reruns that stage. The RTL carries the six mends (the sixth is the
correlator's clock gate, held on while a window copy or a store read is
unfinished). Two layout inputs changed against signoff-17:

- a hard placement blockage under the scratch SRAM, like the one under the
  coefficient SRAM (specification, Floorplan), so that the peak unit no longer
  lies on both sides of the macro;
- the flow's SDC starts the ``spi_cs_n`` clock on the test multiplexer's
  functional input, so that ``clk`` also reaches ``spi_armed`` in the flow,
  its tree balances it and hold repair sees its scan links. The sign-off
  modes keep the clock on the multiplexer's output.

Placement, tree stage and global route
--------------------------------------

``make check-place`` on the unstitched placement (base variant, commit
acabccd) reads 55.70% of the L, as in signoff-17, with both pockets empty.
The tree stage reads -0.145 ns at slow on 7 endpoints of ``u_peak.tracks``
(from ``sc_q`` through a hold delay cell of 0.88 ns that the tree stage's
hold repair put on the register's output), against +0.194 ns in
signoff-17, and +0.051 ns of hold at fast.

Global route shows what the pocket gained:

.. code-block:: text

   global route, setup repair      start       end
   signoff-17                      -2.664      -0.890 ns   81 endpoints
   signoff-18                      -0.777      -0.071 ns   57 endpoints

   scene check group worst_ns tns_ns failing
   slow   max  clk           -0.088     -0.212      3
   fast   min  all           -0.026     -0.030

No route overflow (Metal2 33%, Metal3 31%). The peak unit's detour is gone:
the worst paths at the start of the repair end in ``u_store.run_x``,
``u_corr.u_fetch`` and ``u_bfly``.

Detailed routing and the route stage
------------------------------------

Detailed routing took 28.6 minutes at 14 threads and ended with no marker.
42 nets were over the antenna ratio; the route stage's two antenna rounds
inserted 57 and 2 diodes and ended with none.

Eco stage
---------

The routed database read +0.113 ns of setup and -0.010 ns of hold at slow
before the eco. The first round's electrical repair split
``net43155``: the route stage's antenna diode ``ANTENNA_228`` had taken the
net of ``fanout43156`` (buf_4) to nine loads, over the fanout limit of 8.
The repair put a new buf_4 beside the driver for the eight gates and left the
driver's net to the new buffer and the diode 370 um away. Without wires on
the new nets its view read +0.099 ns, but once routed the two nets carried
0.206 and 0.402 pF, and the stage's compare stopped it:

.. code-block:: text

   clock      setup_before setup_after hold_before hold_after
   clk             0.113     -0.235     -0.010      0.002
   sens_clk        0.491      0.047      0.108      0.108
   spi_sclk        2.726      2.726      0.166      0.166

All 17 misses were stream buffers of ``u_store.g_stream[0]`` behind that
net and a nand4_1 on 0.114 pF. The eco stage now runs a second round when
the first one's compare fails, with setup sizing and hold repair but no
electrical repair. In that round every resize stopped OpenROAD with a
SIGSEGV in ``GlobalRouter::addDirtyNet`` (a pin swap first, then a size-up
alone), because its input comes from an antenna round and the router's
callbacks had no state for the nets. The round now opens the router's
incremental mode around its repair; a test of the repair session on the
same database went from -0.235 to +0.051 ns with two cells resized.

The second round on the stage's output:

.. code-block:: text

   eco: routed, before repair     worst slack max -0.235   min  0.002
   eco: after setup repair        worst slack max  0.051   min  0.002
   clock      setup_before setup_after hold_before hold_after
   clk             0.113     -0.028     -0.010     -0.010
   sens_clk        0.491      0.494      0.108      0.108

Its setup repair sized ``_210962_`` (inv_1 to inv_2) and one more cell, but
the rerouted nets gave back most of the gain: ``fanout44092`` went from
0.259 to 0.286 pF, and the split buffer ``fanout49171`` still drives
0.401 pF. The nand4_1 on 0.114 pF (1.77 ns) was not sized. Four endpoints
stayed short by up to 0.028 ns, and the hold miss from ``sens_pix[7]`` into
``u_rx.cap_pix[7]`` (-0.010 ns at fast) was left in both rounds within the
repair's setup margin (RSZ-0064). The compare failed again and the stage
stopped. To judge the database at sign-off, the following recipes were run
by hand in the clone at e50c118, in the stage order::

  make -f flow/Makefile --eval 'routesdc: ; $(SCAN_ORFS) do-5_route.sdc' routesdc
  make -f flow/Makefile run-drc run-final run-gds

The router-marker stage found no marker, and its antenna round no net over
the ratio. The first sign-off attempt found no locked limits to compare
(lock N/A) and was stopped; the run below is the second.

Sign-off
--------

``signoff run signoff/strait_brf.toml -j 12 --out build/signoff/full
--record`` on the final database (pending list of commit acabccd, that is
signoff-17's rows):

.. code-block:: text

   PASS  bench        17 of 17 items passed
   FAIL  antenna      1 of 2 items passed
   PASS  crossings    15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  electrical   16 of 28 items passed
   FAIL  slack        55 of 62 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  routing      5 of 6 items passed
   PASS  clocks       27 of 27 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          27 of 27 items passed

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.027803 ns (at least 0), u_core.u_store.stream_select_d2[37]$_DFF_PN0_/Q to u_core.u_store.g_stream[0].u_stream.buffer[1][34]$_DFFE_PP_/D; 4 of 19289 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.007092 ns (at least 0), u_core.u_tx.present_sof$_DFFE_PN0N_/Q to u_core.u_tx.out_sof_q$_DFF_PN0_/D; 1 of 10284 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.009766 ns (at least 0), sens_pix[7] to u_core.u_rx.cap_pix[7]$_DFF_P_/D; 1 of 28336 endpoints miss
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core.u_store.g_strip[8].captured[10]$_DFF_P_/Q 312.8 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_pad_clk/p2c 9 (at most 8)
   fail pending/nets: nothing fails under the pending row strait_brf:antenna:nets: remove the row

The run ends ``SIGNOFF FAIL strait_brf (not signed off): 25 passed; failed:
antenna, slack, electrical; open: routing``. The antenna item fails only on
signoff-17's pending row, under which nothing fails now, and the shift-mode
hold rows at slow and typical are stale the same way; those rows are
removed. ``bist`` repeats ``func``'s setup and hold misses, and the
capacitance and fanout items fail alike in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signoff-17
     - Signoff-18
   * - Setup, slow (``func``)
     - -0.593 ns (10 endpoints)
     - -0.028 ns (4)
   * - Hold, ``shift``, slow / typical / fast
     - -0.950 / -0.662 / -0.493 ns
     - +0.140 / +0.123 / -0.010 ns
   * - Hold, ``func``, fast
     - +0.049 ns
     - -0.007 ns
   * - Nets over the antenna ratio
     - 3
     - 0
   * - Logic cells
     - 66,775
     - 66,642
   * - Power on the workload's busy window
     - 184.7 mW
     - 187.2 mW
   * - Static IR drop (VDD at the peak)
     - 0.98%
     - 1.03%

The clock pad's output drives nine cells: the root and register-tree
buffers and seven branch buffers of the tree stage, against four branch
buffers in signoff-17. Why the tree stage made three more is not traced.
The flop ``u_store.g_strip[8].captured[10]`` drives 312.8 fF after the
eco's route; the first round's report already listed it, and the second
round repairs no electrical limit.

Project checks
--------------

Beside the sign-off, each with its self-test passing first:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, shift
   SCAN SHIFT PASS: 8 chains, shift and capture against the RTL
   BIST SIM PASS: 14N and March X on 13 SRAMs at 7.5 ns, started and read over SPI
   RESET XSIM PASS: out_valid, out_sof, out_clk, spi_miso known from reset onwards
   UTILIZATION OPEN (listed in signoff/pending): 56.18% of the L
   CLOCK TRUNKS PASS
   PASS signal layers: 85675 routed nets on Metal5 and below
   NOTCH PASS
   EM PASS

``make ir-report IR_RUN=signoff-18`` and ``make em EM_RUN=signoff-18
EM_TEXT=runs/em.txt`` wrote runs/ir.txt, runs/ir-drop.png and runs/em.txt.
Not run on this database: ``make handoff`` and ``make antenna-strict``.
