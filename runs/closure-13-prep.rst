Run closure-13-prep: the scan link from the out_clk register and the clock pin behind the strip SRAMs
=====================================================================================================

Run signoff-12's final database meets every sign-off limit but two: hold on
one scan link in the ``shift`` mode at the fast corner, and the slew of one
register clock pin at the typical corner. Both were traced on that run's
databases, with its own stitched placement as the input of every trial, and
each is fixed in the stage that made it. The figures here come from copies
of signoff-12's databases in a working clone. No trial was routed.

Scan link from the out_clk register
-----------------------------------

The link runs from ``u_clkrst.out_clk``, the head of chain 2, into
``u_xpow.z_high[59]``/SCD. The register is clocked through the ``out_clk``
multiplexer and its own buffer at 0.80 ns, the capture register through the
correlator's clock gate and branch at 1.26 ns (fast corner, ``shift``). The
register's 0.26 ns and 0.05 ns of wire do not make up those 0.46 ns once the
hold time and the uncertainty are counted.
The sign-off's report and the same view read on the final database with the
sign-off's fast SPEF agree:

.. code-block:: text

   2    0.1825    0.2015    0.2636    1.0707 v u_core.u_clkrst.out_clk$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
                  0.2257    0.0508    1.1215 v u_core.u_corr.u_xpow.z_high[59]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)
                                     -0.0189   slack (VIOLATED)

The eco stage's ``shift`` session at the fast corner (flow/eco_hold.tcl) saw
the link at -0.021 ns and inserted nothing. With the resizer's trace on, it
takes up the endpoint and then finds no driver on the path that it may
buffer:

.. code-block:: text

   [DEBUG RSZ-repair_hold] repair end u_core.u_corr.u_xpow.z_high[59]$_DFFE_PN0P_/SCD hold_slack=-0.021 setup_slack=39.473
   [DEBUG RSZ-repair_hold] inserted 0
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The register's output net, ``out_clk_core``, carries the forwarded clock to
the ``u_pad_out_clk`` pad as well as the scan data. The timer does not take
it for a clock net (``sta::is_clock`` is 0 on the Q pin). The net is
dont_touch: flow/eco.tcl marks the drivers of every clock net dont_touch, the
pad among them because the ``out_clk`` port's net is a clock net, and then
holds each data net into such a cell (``eco: out_clk_core held, a load of
u_pad_out_clk``). The resizer does not buffer a dont_touch net, so none of
the eco's repairs can delay this link. The STA-1062 warning just above it in
the log concerns the ``out_clk`` clock that the session keeps from
5_1_grt.sdc, and it plays no part: read with shift.sdc alone, the same
database gives the same -0.0215 ns.

The eco held 36 data nets in signoff-12, and 12 of them also carry a scan
link. Two start at clock sources, the ``out_clk`` register and the divider
``u_clkrst.div_q`` (into ``u_tx.entry0[7]``), and ten at registers that drive
a clock gate's enable (``u_store.read_issued[0,1,3,4,5,7,8,9]``,
``u_warp.read_issued`` and ``u_scratch_ram_collar.check_access``). On the
final database the eleven others meet hold at the fast corner in ``shift`` by
0.132 ns or more (the least is ``read_issued[3]`` into
``g_strip[3].captured[15]``), so the out_clk link is the only miss, but none
of the twelve can be repaired after the stitch. No scan link hangs on a clock
net itself: on the final database every scan input is on a signal net driven
by a register (7,873), a hold delay cell (592) or a buffer (90), and no clock
gate's output or divided clock feeds one.

The fix is in the stitch. flow/scan_links.tcl runs after the chains are
connected: a register whose output also feeds a clock gate, a cell of the
clock tree (through buffers, inverters, multiplexers and pads) or a clock's
port sends its scan data through a buffer of its own (sg13g2_buf_2, placed
at the register), so the link is a plain data net that every later repair
may buffer. In a stitch of signoff-12's placement it buffers 15 links, the
12 above among them. The chains keep their order and lengths (1,069 or 1,070
flops), and the flow's checks trace a chain through a buffer as they do
through the repair's buffers on long scan nets.

To show that the eco then repairs the link, the step was run on a copy of
the eco stage's placed database from signoff-12 (``eco1/5_4_eco_placed.odb``,
with its dont_touch flags lifted for the step and set again), and the stage's
own ``shift`` session at the fast corner ran on the result, with the stage's
extraction scaled to the fast corner. Hold at fast in ``shift``, one corner a
session:

.. list-table::
   :header-rows: 1

   * - Database
     - View
     - Worst hold (ns)
     - Endpoints below 0
   * - signoff-12 final
     - shift.sdc, sign-off fast SPEF
     - -0.0189
     - 1
   * - signoff-12 eco, placed
     - shift.sdc
     - -0.0215
     - 1
   * - signoff-12 eco, placed
     - eco session (5_1_grt.sdc, shift.sdc)
     - -0.0215
     - 1
   * - with the scan link buffers
     - eco session
     - -0.0240
     - 1
   * - after the session's repair
     - eco session
     - +0.0802
     - 0
   * - after the session's repair
     - shift.sdc
     - +0.0802
     - 0

.. code-block:: text

   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.

The link itself then reads +0.212 ns, through ``scan_link_buffer_0`` and a
delay cell (``hold45854``, sg13g2_dlygate4sd3_1, 0.237 ns). With the three
sessions in the stage's order on another copy, the slow session found the
link at +0.149 ns and nothing under its margin, and the typical session
repaired it from +0.027 ns (one buffer), after which the fast session found
nothing under its margin.

The stitch and every stage after it run again in the next run, because
flow/stitch.tcl and the new flow/scan_links.tcl are inputs of the stitch.

Clock pin behind the strip SRAMs
--------------------------------

``g_strip[3].captured[14]``/CLK reads 161.8 ps at the typical corner on the
final database with the sign-off's typical SPEF (the sign-off: 161.84 ps, 1
of 8,555 pins). Its leaf net:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Net
     - ``clock_spread_6_1_net``
   * - Driver
     - ``clock_spread_6_1``, sg13g2_buf_16, at (1117.4, 1474.2) um
   * - Loads
     - 3: ``captured[14]`` at y 1795.5 um, ``captured[7]`` and ``captured[15]`` at y 1470.4 um
   * - Box of its pins
     - 112 x 325 um
   * - Routed wire
     - 1,055.6 um (Metal2 232.9, Metal3 585.5, Metal4 96.6, Metal5 140.6)
   * - Slew at the loads, typical
     - 161.8, 55.0 and 71.8 ps

The net is one of the two branches into which flow/clock_fanout.tcl split the
leaf ``clknet_2_0__leaf_u_core.u_store.g_strip[3].read_gclk`` (448 um of
reach). The split takes the sinks in order along the longer side and cuts
them into groups of equal count. This group held the two registers south of
the strip 5 SRAM and ``captured[14]``, 325 um north of them beyond the strip 3
SRAM. Its centre fell on the strip 5 SRAM, and the buffer was legalized to
that SRAM's south edge. No vertical routing layer crosses an SRAM (its
abstract obstructs Metal1 to Metal4, and signals stop at Metal5, which runs
across), so the router took the wire around the SRAMs' west end. The tree
stage's own estimate cannot see such a detour: it read the pin at 51.3 ps at
the typical corner and 68.4 ps at the slow corner.

The split in flow/clock_fanout.tcl now first separates the sinks of a leaf
that lie on either side of a macro, where the macro spans both sinks across
and lies between them, and gives each side its own buffers, split further by
reach as before. A leaf with sinks on both sides of a macro is split even
when its reach is under 400 um. A leaf with its sinks on one side splits as
it did. ``captured[14]`` now has a branch of its own
(``clock_spread_10_0``, 6 x 4 um), and its buffer's input net is the one
that goes around the SRAMs.

The cts stage ran in the clone on signoff-12's stitched placement
(``make -f flow/Makefile run-cts FLOW_ARGS=NUM_CORES=3``, FLOW_VARIANT scan).
Up to the split, its log repeats signoff-12's line for line (the same leaves
and reaches). The split now finds 10 leaves with sinks on both sides of a
macro, 4 of them under 400 um of reach (leaves of ``g_stream[0]``). Clock pin
slews were read on the stage's database with placement parasitics, one
corner a session, over the clock pins of registers, clock gates and SRAMs
(8,616 pins):

.. list-table::
   :header-rows: 1

   * - Figure (tree stage's estimate)
     - signoff-12
     - closure-13-prep
   * - ``captured[14]``, typical / slow (ps)
     - 51.3 / 68.4
     - 18.2 / 26.9
   * - Worst pin, typical (ps)
     - 223.7 (``u_tx.out_pix_q[23]``)
     - 223.7 (``u_tx.out_pix_q[23]``)
   * - Pins over 150 ps, typical / slow
     - 18 / 20
     - 18 / 20
   * - Worst pin but the output registers, typical / slow (ps)
     - 101.4 / 128.6 (``u_scratch_ram``)
     - 101.4 / 128.6 (``u_scratch_ram``)
   * - Setup at slow, ``clk`` (ns, endpoints)
     - -0.161 (17), -1.075 in all
     - -0.161 (17), -1.075 in all
   * - Hold at slow / fast (ns)
     - +0.255 / +0.053
     - +0.254 / +0.053
   * - Hold buffers, two corners / fast
     - 661 / 118
     - 661 / 118
   * - Setup skew at slow, ``clk`` (ns)
     - 1.73
     - 1.73
   * - Latency at slow, ``clk`` rise (ns)
     - 1.92 to 3.55
     - 1.92 to 3.55

The stage's skew and latency reports (``brf_4_cts_skew_*`` and
``brf_4_cts_latency_*``) are the same as signoff-12's at both corners. The
pins over 150 ps are the output registers on the four ``clk_div2`` leaves,
which the split leaves whole. On signoff-12's final database with the
sign-off's typical SPEF they read at most 94.2 ps.

Both changes together
---------------------

The stitch ran with flow/scan_links.tcl on signoff-12's placed database
(``make -f flow/Makefile run-stitch FLOW_ARGS=NUM_CORES=3``), and the cts
stage with the new split on its output. The stitch buffered 15 links, its
repair inserted 1,815 buffers in 159 nets as signoff-12's did, and the shift
simulation passed:

.. code-block:: text

   scan: 15 scan links buffered off clock tree nets
   SCAN SHIFT PASS: 8 chains, shift

The tree stage then reads setup at slow of -0.161 ns (17 endpoints, -1.075 ns
in all), hold of +0.254 ns at slow and +0.053 ns at fast, 661 and 119 hold
buffers, and the same clock pin slews as the trial above (``captured[14]``
18.2 ps at typical and 26.9 ps at slow). The ``clk`` skew and latency reports
are signoff-12's, and ``clk_div2`` moves by 0.01 ns. One difference follows
from the scan link buffer: the ``out_clk`` register keeps its stitched size,
sg13g2_sdfrbpq_1, where signoff-12's tree stage had sized it to
sg13g2_sdfrbpq_2 with the scan wire on its output. In the stage's output path
report the forwarded clock reaches the pad 0.18 ns earlier, and the
``out_clk`` group reads +3.479 ns of setup (signoff-12: +4.195 ns) and +2.384 ns of hold
(+1.618 ns) at slow.

Not run
-------

No stage after the tree stage ran with either change, so neither fix is
proven on routed wires. In particular, the slew of ``captured[14]`` after the
change rests on placement parasitics, which read the old leaf at 51.3 ps
against 161.8 ps routed. The new branch buffer's input net still goes around
the SRAMs, and its slew at the buffer's input was not read after routing.
The scan link buffers were added to the eco database directly, not by a
stitch, and the nets that they and the hold buffer changed were read without
wires. The stitched database with both changes was taken to the tree stage
and no further, so the hold repair of the 15 links after routing, and the
forwarded clock's output timing in the sign-off's ``func`` and ``bist`` modes,
were not read. The stitch and cts trials ran at 3 threads, against the 8 that
the flow pins. The chain check of scripts/check_floorplan.py stops on the
stitched database of signoff-12 as well as on the new one (``TypeError`` where
it sorts the chain-end instances), so the chains were traced with a copy of
that script that sorts them by name: they reach their pads with no chain finding.
