Release targets on signoff-10's database (run release-dry-run)
===============================================================

Release 1.0 is cut from run signoff-11, which had not finished. Its targets
were run first on run signoff-10's final database, whose final stage and
sign-off were run by hand on the eco database (runs/signoff-10.rst). The
figures below belong to that database and are not release figures. The
targets were pointed at the run's folders, and every output was written
into the clone's build/::

    make handoff-views handoff-liberty handoff-gds handoff-spef handoff-sdc pads-check \
      CHIP=<signoff-10 results> SIGNOFF_OUT=<signoff-10 sign-off> HANDOFF=build/handoff \
      CHIP_FLOORPLAN=<signoff-10 floorplan.tcl>
    python3 scripts/check_handoff.py build/handoff --def <signoff-10 results>/6_final.def
    make ir-report ... IR_TEXT=build/reports/ir.txt IR_PICTURE=build/reports/ir-drop.png
    make em ... EM_TEXT=build/reports/em.txt
    make bist-sim scan-sim scan-capture ...

Run signoff-11 used eight threads of the machine at the same time, and the
targets used at most four, so the times are only a guide.

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
     - Result
   * - ``handoff-views`` (abstract, both netlists)
     - 24 s
     - written, the abstract open over the notch (below)
   * - ``handoff-liberty`` (three sessions)
     - 165 s
     - written, 873 unannotated drivers at each corner, none on a routed net
   * - ``handoff-gds``, ``handoff-spef``, ``handoff-sdc``
     - 1 s
     - copied, with nine effective SDC files
   * - ``pads-check``
     - 16 s
     - FAIL, chain lengths only (below)
   * - ``check_handoff.py`` self-test, then the check
     - 5 s, 115 s
     - PASS
   * - ``ir-report``
     - 24 s
     - PASS
   * - ``em`` (self-test, check, clock trunks)
     - 607 s
     - PASS
   * - ``bist-sim`` (self-test with planted faults, then good memories)
     - 365 s
     - PASS
   * - ``scan-sim`` (two broken copies, then the netlist)
     - 1184 s
     - PASS
   * - ``scan-capture`` (four broken copies, then the netlist)
     - 2598 s
     - PASS, after the fix below

Scan capture
------------

The first try stopped before any simulation. The capture lists the RTL's
registers with Yosys, and the frontend cannot elaborate the concurrent
assertion that the top gained with the scan-enable gating::

    rtl/strait_brf.sv:53:59: error: encountered unsupported SVA feature
      a_scan_enable_off: assert property (@(posedge clk_core) !test_mode_core |-> !scan_en_int);

Synthesis reads the RTL with ``--ignore-assertions``, and the inventory now
does the same. An assertion holds no register, so the list is unchanged.

After the fix, the four broken copies failed on their own chains and the
netlist passed::

    RTL capture built and simulated in 34 s: 7844 of 8555 flops named by the RTL and compared, 711 loaded with their reset value and not compared
    chain 0: 1069 flops, shift delay 1068 cycles (measured 1068), 3308 shifted bits, 874 captured bits against the RTL, PASS
    SCAN SHIFT PASS: 8 chains, shift and capture against the RTL

The BIST run reported the planted faults and passed on good memories::

    14N: ... STATUS 0x0005, BIST_FAIL 0x0840 (u_core.u_strip_6.u_sram, u_core.u_work_ram.u_sram)
    MarchX: ... STATUS 0x0005, BIST_FAIL 0x0840 (u_core.u_strip_6.u_sram, u_core.u_work_ram.u_sram)
    BIST SIM PASS: 14N and March X on 13 SRAMs at 7.5 ns, started and read over SPI

The three netlist simulations took 69 minutes together, and ``scan-capture``
shifts the same two broken copies that ``scan-sim`` does.

Pad list
--------

``make pads-check`` regenerates the table from the database and compares it
with doc/pads.rst. Every pad, supply table and analog row matches, and the
floorplan rules pass. The eight chains differ, because doc/pads.rst still
holds run signoff-6's chains of 1,057 or 1,058 flops, and signoff-10's hold
1,069 or 1,070::

    @@ -750,3 +750,3 @@
        * - 0
    -     - 1057
    +     - 1069

doc/pads.rst must be regenerated from the release database, so it was left
as it is. Because ``handoff`` depends on ``pads-check``, ``make handoff``
stops there on this database (240 s for the whole target up to that point),
and the read-back check was run on its own.

The check now counts the supply pads on each edge (one core pair on every
edge and a second on the south, an I/O pair on every edge but the north) and
fails when a core supply pad faces the notch. Its self-test adds a dropped
pad, a supply pad on another edge or facing the notch, an analog pad facing
an arm and a chain read out on another pad, and each is caught.

Hand-off views
--------------

The read-back check compared the abstract's size with the die taken from the
LEF alone, parsed the Liberty files only by pattern, and compared the SPEF
corners with each other but not with the netlist. It now takes the die from
the final DEF, has OpenROAD read the abstract and each Liberty file, and
requires the pins of doc/pads.rst in both, with one abstract pin shape
centred on each of the 82 bond pads::

    netlist: 66 ports, 70 with the supplies, 80577 internal nets
    lef: 70 pins with 82 shapes on the bond pads of the pad list, size 2817.12 x 2611.98 um, obstructions on 7 layers clear of the notch
    liberty slow_1p08V_125C: reads, 73 pins, 56 delay values, mean 1.520 ns
    spef slow_1p08V_125C: 80577 nets, the netlist 80577 apart from its 66 ports
    gds: top strait_brf, outline (0.000, 0.000, 2817.120, 2611.980) um as the die

The abstract blocked every routing layer over the whole die, the notch
included, although the notch is left to the analog block. Each layer's
obstruction is now cut around that layer's keep-out in the database (the
notch on Metal1 to Metal5, and out to the pad rows on TopMetal1 and
TopMetal2). The check fails on an obstruction that reaches into the notch,
and the former abstract fails it on all seven layers::

    hand-off: lef: Metal1 obstruction (70, 70, 2747, 2541) over the notch (1722.72, 1587.6, 2457.12, 2249.1)

The ports have no net in the SPEF, because each meets its pad cell by
abutment, so the SPEF is compared with the netlist's internal nets, by count
and by name. The self-test breaks a sample folder in 19 ways, and each is
caught. On signoff-10's views, a DEF whose die is 0.01 um taller fails both
the abstract and the GDS::

    hand-off: lef: size (2817.12, 2611.98), the die is 2817.120 x 2611.990 um
    hand-off: gds: outline (0.000, 0.000, 2817.120, 2611.980), the die is (0.000, 0.000, 2817.120, 2611.990)

IR and EM
---------

Both reports ran on the sign-off's ir folder at the first try. The IR report
now ranks the parts of the L by their worst drop at 1.25 times the peak::

    VDD        11.11      0.926       1.157      2.0  pass     FILLER_143_2145 (1390.1, 903.4), west half, south arm
    VSS         8.97      0.747       0.934      2.0  pass     FILLER_64_2463 (1542.5, 604.8), east half, south arm
    worst drop by part of the L, worst first          VDD % at 1.25x  VSS % at 1.25x
    west half, south arm                                       1.157           0.931
    east half, south arm                                       1.157           0.934
    north arm                                                  1.086           0.853
    east half, arm beside the notch                            1.063           0.859

``make em`` listed the elements from 25% of ``DCCURRENTDENSITY``, which is
71% of the 35% limit, so it named one element on VDD and three on VSS and no
pad connection at all. It now lists every element from 25% of the limit
(8.75% of ``DCCURRENTDENSITY``), 181 on VDD and 155 on VSS, among them 281
Metal1 rails and 8 pad connections. The self-test adds a grid at 50% of the
limit, which must be listed, and the former listing fails it. ``make em``
writes its report to ``EM_TEXT`` and appends the clock trunks' table, which
now gives each trunk net's average current. The worst element is a VSS
Metal1 rail at 30.8% of ``DCCURRENTDENSITY`` against the 35% limit, and the
pads carry 86.42 mA of the 86.67 mA load on each rail.

Not checked
-----------

* ``signoff run --release`` and a ``make handoff`` from a clean checkout were
  not run.
* The Liberty views carry no arc for ``out_pix``, ``out_valid`` and
  ``out_sof``, whose timing is against the forwarded ``out_clk``, and give
  ``out_clk`` arcs from itself with negative delays. ``VDD``, ``VSS``,
  ``IOVDD`` and ``IOVSS`` appear as input pins, not as supply pins.
* ``IOVDD`` and ``IOVSS`` are not in the sign-off's ir check, so neither
  report covers them.
* The BIST run plants both faults in one simulation, each on its own SRAM.
