Release 1.0
===========

Release 1.0 is cut from run signoff-12 (runs/signoff-12.rst). Its final
database, GDS and netlist were built in the run's clone by the flow of commit
38313a0, with synthesis, floorplan and placement kept from run signoff-11
because their inputs had the same content. The release is not signed off.
The release commit is tagged ``release-1.0``. Between 38313a0 and that tag
only the pad list, the records, the README, the integration notes,
runs/signoff.csv and signoff/pending changed, so no stage of the flow reads a
file that differs from the run's.

Verdicts
--------

Both runs read the same final database. ``signoff run --release`` ran in a
clean clone of commit 6deca6a whose build/flow is the run's (a link to the
run's clone), with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Threads
     - Wall time
     - Verdict as printed
   * - ``make signoff JOBS=12 SIGNOFF_ARGS=--record``
     - a8ea836
     - 12 sign-off jobs (flow stages at 8, detailed route at 14)
     - 124 min 57 s, sign-off and project checks alone (every stage stamped)
     - ``SIGNOFF OPEN strait_brf (not signed off): 26 passed; open: routing, slack, clocks; not applicable: frozen, rebuilt, levels, faults, record``
   * - ``signoff run signoff/strait_brf.toml --release -j 12 --out build/signoff/release``
     - 6deca6a
     - 12
     - 58 min 32 s
     - ``SIGNOFF FAIL strait_brf (not signed off): 27 passed; failed: routing, slack, clocks; not applicable: frozen, rebuilt, levels, faults``

The release bars allow nothing to be open, so the three pending items fail
there. They are the same three in both runs:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.018942 ns (at least 0), u_core.u_clkrst.out_clk$_DFF_PN0_/Q to u_core.u_corr.u_xpow.z_high[59]$_DFFE_PN0P_/SCD; 1 of 26957 endpoints miss, by 0.01894 ns in all
   fail top_layer: 66 nets above Metal5: ana_io[0] on TopMetal2 at 2377.000 2506.000 um, ... and 61 more
   fail slew/func/typ_1p20V_25C: 161.84 ps (at most 150), u_core.u_store.g_strip[3].captured[14]$_DFF_P_/CLK; 1 of 8555 pins over
   (and the same slew in shift and bist)

In the release run ``record`` compares the run's figures with the
runs/signoff.csv that ``make signoff --record`` wrote and passes 20 of 20.

Hand-off views
--------------

``make handoff`` ran in the same clone at 6deca6a, on the run's database and
sign-off output, in 4 min 19 s. It wrote every view: the GDS with seal ring
and fill (the notch's fill in ``strait_brf_notch_fill``), the LEF abstract,
Liberty at the three corners (one OpenROAD session per corner), the netlists
with and without supply pins, SPEF at the three corners and the SDC of
``func``, ``shift`` and ``bist`` with the nine effective files. ``pads-check``
passed against doc/pads.rst, which was regenerated from this database. The
read-back check passed on the GDS outline, the abstract, the Liberty files
and the SDC, and failed on the SPEF:

.. code-block:: text

   spef slow_1p08V_125C: 80642 nets, the netlist 80644 apart from its 66 ports
   hand-off: spef slow_1p08V_125C: 2 nets of the netlist without parasitics (clock_spread_21_0_net, clock_spread_21_2_net), 0 not in the netlist ()
   (the same at typical and fast)
   hand-off views: FAIL

The two nets belong to buf_16 clock buffers of the tree stage that drive
nothing. The tree stage split a long clock leaf into three branches, and the
clock balance step then moved the correlator's and lane 0's clock gates onto
branches of their own from the clock pad, which left two of the three
buffers without a load and their nets without wire. The buffers switch with
the clock, so they cost power as well as the check. The tree stage on main
after the release removes such a buffer with its net; on this run's tree
database that step removes exactly these two. The views of release 1.0 carry
them.

Pad list, IR and EM
-------------------

doc/pads.rst is generated from the run's final database (82 pads, chains of
1,069 or 1,070 flops) and ``make pads-check`` passes on it.

``make ir-report`` (runs/ir.txt, runs/ir-drop.png) reads the run's ``ir``
check. At 1.25 times the peak workload's 178.2 mW the static drop is 1.164%
on VDD and 0.938% on VSS against 2%. The worst points lie in the south arm
(VDD at (1390.1, 903.4), VSS at (870.5, 1474.2)); the arm beside the notch
reads 1.069% and 0.864%, fed mainly through the east pads (30.8 mA of VDD
and 29.7 mA of VSS).

``make em`` (runs/em.txt) compares every supply wire, via and pad connection
with 35% of the LEF's DC limit (70%, derated to half). It passes; the worst
element is a VSS Metal1 rail at 33.1% of DCCURRENTDENSITY, 182 VDD and 158
VSS elements are at or above 25% of the limit, and the pad currents per edge
add up to the 87.1 mA load on each rail. The clock trunks pass with their
widths and average currents in the same file.

Netlist simulations
-------------------

The project checks of the ``make signoff`` above ran on the final netlist,
each after its self-test:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-sim``
     - 8 chains of 1,069 or 1,070 flops shifted at 40 ns, every chain's
       measured shift delay as expected (1,068 or 1,069 cycles); pass (283 s); the swapped and
       broken copies fail on their own chains
   * - ``scan-capture``
     - one capture against the RTL, 7,844 of 8,555 flops compared (711 loaded
       with their reset value); pass (237 s); four broken copies fail
   * - ``bist-sim``
     - 14N and March X on all 13 SRAMs at 7.5 ns, started and read over SPI;
       ``BIST_FAIL 0x0000`` on good memories (179 s); with a stuck cell
       planted in ``u_strip_6`` and an address fault in ``u_work_ram`` both
       tests report ``BIST_FAIL 0x0840``, bits 6 and 11 (163 s)
   * - ``reset-sim``
     - ``out_valid``, ``out_sof``, ``out_clk`` and ``spi_miso`` known from
       reset onwards; pass

Integration notes
-----------------

doc/integration.rst gives the outline and the notch with its fill cell and
keep-outs, the analog pads, the supply pads and their currents, the reset
sequence, test-mode and BIST entry, port timing against the forwarded
clocks, the power figures and the open items, all from run signoff-12.

Not run
-------

The strict antenna deck ran once on the release GDS (``make antenna-strict``,
53 min, in a clone at 6deca6a) and fails, because it fails on any item:

.. code-block:: text

   strict antenna check of build/flow/results/ihp-sg13g2/strait_brf/scan/strait_brf.gds (strait_brf): 30 items in 3174 s
     rule              items  <=220   >220
     Ant.b_Metal3          6      6      0
     (the same six on Metal4, Metal5, TopMetal1 and TopMetal2)
     Ant.b_Metal3     ratio 205.8      limit 200  at (1310.360, 1374.870) um in strait_brf
     Ant.b_Metal3     ratio 205.2      limit 200  at (1363.400, 646.090) um in strait_brf
     Ant.b_Metal3     ratio 200.4      limit 200  at (406.140, 1820.905) um in strait_brf
   ANTENNA FAIL

The six flagged shapes are three pairs of gate areas, all within the 220 that
may stand. The sign-off's own antenna check passes on the same database.

Not run: the IOVDD and IOVSS rails are left out of the IR and EM analysis,
because the sign-off's ``ir`` check analyses only the rails that feed logic
cells and macros. The hand-off views were read back by the project's check
alone, not loaded into another tool flow.
