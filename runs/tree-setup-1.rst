Run tree-setup-1: the hold repair's delay cell ahead of the sample loader
========================================================================

Runs signoff-11, signoff-12 and closure-13-prep read setup at the slow corner
of -0.161 ns at the tree stage (17 endpoints, -1.075 ns in all). Every one of
those paths starts at ``u_corr.u_sched.job[1]``, ends in the correlator's
sample loader (``u_load.samples`` and ``sc_wdata``) and passes a delay cell
that the stage's hold repair put on the register's output net. The figures
below come from run signoff-13's stitched placement and tree database (commit
74008fe), copied into a working clone. The cts stage ran there at 4 threads
(``make -f flow/Makefile run-cts FLOW_ARGS=NUM_CORES=4``), and global route
with ``run-grt-route`` and ``run-grt`` at 3 threads. Every figure is in the
flow's calibrated view (flow/layer_rc.tcl).

Cause
-----

Before the hold repair (``4_1_cts.odb``) the loader paths had +0.62 ns of
setup at slow, and the ``clk`` group's worst was +0.30 ns, the setup repair's
margin. The net ``u_sched.job[1]`` has two loads: ``_158503_`` (nand2, into
``u_load.ws_addr[2]`` and ``u_load.base_q[2]``) and ``fanout43082`` (buf_2,
which drives the loader's decode and the scan input of
``u_load.column_limit_q[5]``). Three of those endpoints were under the hold
session's margin of 0.08 ns at the fast corner:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Through
     - Hold slack at fast (ns)
   * - ``u_load.ws_addr[2]``/D
     - ``_158503_``
     - 0.039
   * - ``u_load.base_q[2]``/D
     - ``_158503_``
     - 0.05
   * - ``u_load.column_limit_q[5]``/SCD
     - ``fanout43082``
     - 0.07

The hold need is skew. ``job[1]`` is clocked from the register tree, while
the loader sits behind the correlator's clock gate, whose tree hangs on a
branch of its own from the pad's net (flow/clock_balance.tcl). That tree's
mean latency is still 0.41 ns above the register tree's at slow (3.155 ns
against 2.742 ns in the stage's log). For ``ws_addr[2]`` at fast:

.. code-block:: text

   0.050    1.099 ^ clkbuf_leaf_201_clk_core_regs/X (sg13g2_buf_16)
   0.001    1.099 ^ u_core.u_corr.u_sched.job[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   0.181    1.280 v u_core.u_corr.u_sched.job[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   0.062    1.342 ^ _158503_/Y (sg13g2_nand2_1)
   0.042    1.383 v _158505_/Y (sg13g2_o21ai_1)
            1.384   data arrival time
   0.119    0.776 ^ clkbuf_branch_0_3/X (sg13g2_buf_16)
   0.099    0.875 ^ u_core.u_corr.u_cg.u_gate/GCLK (sg13g2_slgcp_1)
   0.063    1.433 ^ clkbuf_leaf_79_u_core.u_corr.gclk/X (sg13g2_buf_16)
   0.002    1.434 ^ u_core.u_corr.u_load.ws_addr[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
            1.345   data required time
            0.039   slack (MET)

The launch clock arrives at 1.099 ns and the capture clock at 1.434 ns at
fast (2.403 and 3.243 ns at slow). The 0.335 ns between them, less 0.041 ns of
reconvergence, is more than the 0.285 ns data path can cover with the margin.

The resizer walks a failing hold path from its start and inserts its delay
cell at the first driver with loads under the margin, moving exactly those
loads behind it. At ``job[1]``/Q both loads were under the margin, so the
cell (``hold43618``, sg13g2_dlygate4sd3_1, ``hold43622`` in signoff-12) went
ahead of the whole net. Its delay is 0.325 ns at fast and 0.901 ns at slow,
for a need of 0.041 ns. Two checks should have stopped it, and neither did:

- The check before the insertion compares the cell's delay with the best
  setup slack among the loads that it moves. With the debug trace on, the
  session printed the line below: 6.28 ns, from the ``ws_addr[2]`` branch, not
  the loader's 0.62 ns.
- The check after the insertion takes the cell back when the design's worst
  setup slack falls and ends below the setup margin. The session ran with
  slow and fast loaded and no setup margin, and its worst setup slack was
  -1.433 ns on ``out_pix[0]``: with both corners loaded, the forwarded clock
  takes the fast corner's latency up to its divider (the same database reads
  +3.479 ns for the ``out_clk`` group with the slow corner alone). The loader
  paths fell to -0.161 ns without moving that figure.

.. code-block:: text

   [DEBUG RSZ-repair_hold] repair end u_core.u_corr.u_load.ws_addr[2]$_DFF_PN0_/D hold_slack=0.039 setup_slack=2.480
   [DEBUG RSZ-repair_hold]  u_core.u_corr.u_sched.job[1]$_DFF_PN0_/Q hold_slack=0.061/0.039 setup_slack=6.283/6.350 fanouts=2
   [DEBUG RSZ-repair_hold]  insert hold43618

The same session put a delay cell on ``spi_cs_n``'s pad net, ahead of the
recovery path into ``u_spi.spi_miso``/RESET_B, which read -0.041 ns at slow.
The stage's slack report lists clock groups only, so that miss showed in the
``all`` row alone, behind the loader's -0.161 ns.

Fix
---

flow/hold.tcl now leaves the divided clocks' paths out of the two-corner
session for setup as well as for hold, and passes the setup margin
(``SETUP_SLACK_MARGIN``, 0.3 ns) to the repair. The session's worst setup
slack is then the real one (+0.30 ns), and since that is under the margin,
the repair takes back any delay cell that lowers it. Each endpoint's walk then goes on to the next driver on
its path. The single-corner sessions for the divided clocks are unchanged but
for the margin. The global-route stage already keeps ``out_clk`` out of its
repairs' setup view for the same reason and gives its hold repair a setup
margin (flow/grt_finish.tcl), so the tree stage now does as that stage does.

On the same placement the cell for ``ws_addr[2]`` and ``base_q[2]`` now sits
on ``_158503_``'s output, and the one for ``column_limit_q[5]`` on
``fanout43082``'s output ahead of that scan input alone. ``job[1]``'s net has
no delay cell, and the loader paths read +0.63 ns. On the ``spi_cs_n`` path
the delay cell now follows ``_184144_`` instead of the pad, where its input
slew is low and it adds 0.71 ns instead of 1.53 ns, so the recovery check
into ``spi_miso``/RESET_B reads +0.633 ns at slow. The stage still ends with
1,069 hold cells, and its skew, latency, output-path and SRAM-output reports
match run signoff-13's tree stage byte for byte.

Results
-------

Tree stage, from the stage's reports (``brf_4_cts_slack_*.rpt``), with the
worst paths read on the same databases one corner a session:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-13
     - tree-setup-1
   * - Setup at slow, ``clk`` (ns, endpoints)
     - -0.161 (17), -1.067 in all
     - +0.285 (0)
   * - Worst setup path at slow
     - ``u_sched.job[1]`` to ``u_load.samples[119]``
     - ``u_corr.sc_q[16]`` to ``u_xpow.x[14]``
   * - Setup at slow, all groups (ns)
     - -0.161, -1.108 in all
     - +0.285
   * - Recovery at slow, ``spi_cs_n`` to ``u_spi.spi_miso`` (ns)
     - -0.041
     - +0.633
   * - Hold at slow (ns)
     - +0.254
     - +0.254
   * - Hold at fast (ns)
     - +0.053
     - +0.053
   * - Worst hold path at fast
     - ``u_tx.present_pix[14]`` to ``u_xpow.y_carry[16]``/SCD
     - the same
   * - Worst hold path at slow
     - ``u_rx.u_fifo.rd_gray[4]`` to ``g_sync[4].u_rd_gray_sync.stage[0]``
     - the same
   * - Hold cells
     - 1,069
     - 1,069

Global route ran on the new tree database (``run-grt-route`` from 19:03 to
20:10 UTC, ``run-grt`` from 20:10 to 20:39). Its first repair ended at
-0.085 ns on ``u_refit.smile_fit[29]`` (signoff-13: -0.080 ns on the same
endpoint), the full route after the unchaining read -0.988 ns, and the
finish session's lines were:

.. code-block:: text

   final |       0 |      44 |        0 |      0 |    86 |    +0.0% |   -0.098 |       -0.4 |       -0.7 |     82 | u_core.u_refit.keystone_fit\[29\]$_DFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 199 hold buffers.
   grt finish: overflow after the incremental route: 0
   worst slack max -0.098
   worst slack min 0.081

The stage's one-corner reports (``brf_5_1_grt_slack_*.rpt``) against run
signoff-13's global route of the old tree:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-13
     - tree-setup-1
   * - Setup at slow, ``clk`` (ns, endpoints)
     - -0.104 (12), -0.795 in all
     - -0.098 (11), -0.728 in all
   * - Worst setup path at slow
     - ``u_refit.accumulator[1]`` to ``u_refit.keystone_fit[29]``
     - the same
   * - Hold at slow, ``clk`` (ns)
     - +0.250
     - +0.248
   * - Hold at fast, all groups (ns)
     - +0.051
     - +0.081
   * - Worst hold path at fast
     - not read
     - ``u_rx.u_fifo.rd_gray[4]`` to ``g_sync[4].u_rd_gray_sync.stage[0]``
   * - Hold cells
     - 1,242
     - 1,268

At global route every failing endpoint is in the refit unit's fit registers
(``keystone_fit`` and ``smile_fit``, from ``accumulator[1]`` and
``curve[0]``), as in signoff-12 (-0.097 ns, from ``curve[1]``). The loader
is not among them, so the change gains little there: 0.006 ns of setup and
0.030 ns of hold at fast. On the worst path a sg13g2_nand3_1 (``_221283_``)
drives 0.079 pF alone, with a slew of 1.076 ns and a delay of 0.936 ns. The
library has no larger nand3, and the finish session's setup repair runs
without rebuffering, so neither repair can split that wire. That path is the
next step towards the closure target of +0.15 ns and was not worked on here.

Not run
-------

The closure target of +0.15 ns at slow is met at the tree stage and missed at
global route by 0.248 ns. No stage after global route ran, and the sign-off's
view was not read, so the change is not proven on routed wires. The cts stage
ran at 4 threads and global route at 3, against the 8 that the flow pins. The
correlator's gated tree is still 0.41 ns late at slow, and that skew is behind
the three hold needs above. It was left as it is.
