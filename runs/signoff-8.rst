Run signoff-8: 120 um pin channels
==================================

Run signoff-8 is ``make signoff JOBS=12 SIGNOFF_ARGS=--record`` in a fresh
clone of the repository. The stages through detailed routing ran at commit
d411573, and the eco stage and everything after it at commit e43901b, whose
changes against d411573 touch only the eco stage, checks and documents. It carries the floorplan fix for
the congestion that stopped run signoff-7, and it is the first run since
signoff-6 to reach detailed routing.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Commit
     - Ended
     - What it showed
   * - signoff-8a
     - c3f34fe
     - detailed placement, DPL-0036
     - partial blockages at 45% in the store's channels became 16,539 dummy
       instances in global placement; reverted
   * - signoff-8b
     - f4078c1
     - global route, EST-0104
     - the 120 um channels routed with no overflow through every repair, and
       the antenna repair left no net over the ratio; the parasitics estimate
       after the antenna repair stopped the stage
   * - signoff-8c
     - d0665b5
     - global route, EST-0104
     - a full route after the antenna repair did not clear the estimator's
       state, so the stage now ends after the antenna repair
   * - signoff-8
     - d411573
     - see below
     -

Channels
--------

The store's rows 1 and 2 face each other across one pin channel, as do rows
3 and 4, so each channel carries the pins of four SRAMs. At 80 um it had 40 um
of rows between the halos, which the repair buffers of run signoff-7 filled to
54.7%. The channels are now 120 um, with 80 um of rows, and the store grows by
80 um into the receiver's band above it. The die and the core keep their
size.

The placer fills the wider channels to its target density as well (65.3% of
the rows between strips 2 and 0, 66.3% between strips 6 and 4), but the
channel has twice the horizontal tracks, and global route now has room:

.. code-block:: text

   placed (make congestion)    Total  5251685  654758  12.47%  0 / 0 / 0   48 s
   after setup repair          Total  4793220  672270  14.03%  0 / 0 / 0
   after hold repair           Total  4793220  672592  14.03%  0 / 0 / 0

No net lost the trunk rule (no GRT-0273), and each full route took about a
minute, against 18 in signoff-7.

Timing before detailed routing
------------------------------

The sensor capture registers now start in front of their pads, and the tree
stage reads ``sens_clk`` at +1.263 ns (-0.594 in signoff-7), with hold met at
both corners. The global-route stage's setup repair inserted 505 buffers and
resized 513 cells, and its hold repair fixed 44 endpoints. The flow's
two-corner view ends that repair on ``out_pix[2]`` (-1.623 ns against the
0.3 ns margin), a misreading of the forwarded clock (runs/out-clk.rst). Read
on the stage's database one corner at a time with ``func`` constraints and
propagated clocks, with global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, worst and total
     - Hold, worst
   * - slow
     - -0.526 ns, -7.63 ns (about 30 endpoints)
     - +0.237 ns
   * - fast
     - met (+2.207 ns)
     - +0.081 ns

The worst setup paths are the correlator's divider
(``u_peak.which`` into ``u_peak.remainder``, 40 gates) and the receiver's
write data into the correlator's column sampler, which crosses the chip from
the west edge and carries a hold buffer and a delay cell near its start:

.. code-block:: text

     3    0.106    0.675    1.089    4.614 ^ hold46589/X (sg13g2_dlygate4sd3_1)
                                    -0.509   slack (VIOLATED)   u_core.u_corr.u_colsamp.ws_wdata[46]/D

Detailed route
--------------

Detailed routing took 68 minutes at 14 threads and ended with no marker:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 68534.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 2290.      (iteration 3)
   [INFO DRT-0199]   Number of violations = 0.         (iteration 12)
   Total wire length = 4981215 um.
   Total number of vias = 624199.

Read one corner at a time on the routed database before the eco stage
(``5_3_fillcell.odb`` with the eco stage's own extraction), in ``func``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, worst and total
     - Hold, worst
   * - slow
     - -0.659 ns, -3.90 ns (``u_lane1.s0_p11[4]``)
     - +0.028 ns
   * - fast
     - met
     - -0.092 ns (``cap_pix[13]`` into ``out_sof_q``/SCD), -0.016 ns
       (a collar's BIST address into the coefficient SRAM)

Against signoff-6 (core setup -1.346 ns and hold -0.481 ns after its eco
stage), the route stage now loses little: setup went from -0.526 ns at global
route to -0.659 ns, where signoff-6's route lost 1.83 ns. The target of
-0.10 ns before any eco is not met.

Eco stage
---------

The reworked eco stage ran on a routed database for the first time here, and
it stopped four times before it ran through. Each stop was fixed at its
cause and the stage started again from the same routed database:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stop
     - Cause and fix
   * - d411573
     - ``RSZ-3006`` in ``repair_design``
     - buffering the scan enable at ``u_corr.u_cg.u_gate/SCE``, a load on a
       dont_touch cell of the tree; the data inputs of the tree's cells (38
       nets) are now held as well
   * - b934549
     - ``can't use non-numeric string`` in the length record
     - ``dbWire getLength`` is a pointer in Tcl; the length is summed from
       the wire's path segments
   * - bcf4f90
     - ``eco: clock net clknet_leaf_347_clk_core_regs changed``
     - setup repair sized a register up, which moves its clock pin; no
       sequential cell is resized in the stage now
   * - ea88444
     - ``ODB-0373`` in the antenna repair after the eco route
     - a diode for a dont_touch clock net; the antenna repair may now reach
       every net. The eco route found 135 nets over the ratio, which the
       antenna repair of the global-route stage (30% margin, 0 nets over on
       the global route) had not foreseen
   * - 832fc58
     - ``DRT-0352`` (input route guides are congested)
     - the antenna repair put 212 diodes on the 135 nets, and detailed
       routing refused its guides; the stage now ends with the eco route and
       reports the nets over the ratio, which stay open

Sign-off and project checks
---------------------------

After the final stage, ``make signoff-run SIGNOFF_ARGS=--record`` and ``make
project-checks``, which ``make signoff`` runs one after the other, ran side by
side in the clone. ``make em`` then stopped because the sign-off's ``ir``
check had not yet written its currents, and it ran again once the sign-off
had ended. The layout checks pass:

.. code-block:: text

   PASS  grid         11 of 11 items passed, 1898 s
   PASS  drc          3 of 3 items passed, 1918 s
   PASS  macros       15 of 15 items passed, 1952 s
   PASS  power        5 of 5 items passed, 2054 s
   PASS  lvs          27 of 27 items passed, 2112 s

The project checks on the final netlist and database:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, shift
   SCAN SHIFT PASS: 8 chains, shift and capture against the RTL
   BIST SIM PASS: 14N and March X on 13 SRAMs at 7.5 ns, started and read over SPI
   RESET XSIM PASS: out_valid, out_sof, out_clk, spi_miso known from reset onwards
   UTILIZATION PASS
   CLOCK TRUNKS PASS

``make em`` fails: 19 Metal1 rail segments over 35% of DCCURRENTDENSITY,
worst 0.566 mA/um against 0.350 in the channel between the store's rows 3 and
4 (y 1406 um). ``make signal-layers`` passes.

The sign-off's verdict, as printed:

.. code-block:: text

   SIGNOFF FAIL strait_brf (not signed off): 23 passed; failed: slack, clocks, electrical, exceptions; open: routing, antenna; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-6
     - signoff-8
   * - setup, slow (``func``)
     - -5.057 ns (chain heads), core -1.346 ns
     - -1.270 ns, 25 endpoints
   * - setup, typical and fast
     - -1.790 and -0.060 ns
     - met
   * - recovery, slow
     - -0.203 ns
     - met (+0.973 ns)
   * - ``spi_miso`` in ``shift``
     - -0.145 ns
     - met (+0.983 ns)
   * - hold, fast (``func``)
     - -0.481 ns, 53 endpoints
     - -0.250 ns, 36 endpoints
   * - slew and capacitance, slow
     - 113 and 67 pins
     - 2 and 1 pins
   * - clock pin slew, typical
     - met
     - 7 pins over 150 ps (193.66 ps)
   * - antenna nets
     - 23
     - 135
   * - clock trunks
     - fail
     - pass
   * - EM segments over 35%
     - 17
     - 19

Several pending rows of signoff-6 had nothing left to fail and the sign-off
asked for their removal; signoff/pending now holds the rows of this run. The
exceptions check found the four 40 ns scan-data bounds across the sensor and
SPI domains' edges matching no path, since this run's chains cross no such
edge through a scan input.

What was not done
-----------------

The antenna repair after the eco route is out of the stage; the remaining
setup loss of the eco route, the two hold links, the clock pin slew and the
EM rows are not analysed beyond the lines above. ``signoff run --release``
and ``make handoff`` did not run on this database.
