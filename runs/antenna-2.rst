Diodes at the SRAM edges (run antenna-2)
========================================

Run signoff-8 ended with 135 nets over the antenna ratio after the eco route,
the worst at 452.5 on Metal4 at an SRAM data input, and 19 of the 132 nets on
its routed database ended at SRAM inputs (runs/antenna-1.rst). The SRAM
abstracts carry no antenna values, so ``check_antennas`` cannot see a long
wire that reaches an SRAM gate on a higher metal than its driver, and the
repair rounds after detailed routing cannot mend it. The kit's remedy is a
diode beside every SRAM input and beside every gate that an SRAM output
drives, placed before global routing.

The step
--------

``flow/sram_diodes.tcl`` runs last in the tree stage, after the three hold
sessions and before the stage's reports. On place-8's tree it finds these
pins:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Diode
   * - SRAM data, address, control and BIST inputs driven by logic
     - 1,239
     - one each
   * - SRAM clock inputs (``A_CLK``, ``A_BIST_CLK``)
     - 26
     - one each
   * - gate inputs driven by an SRAM output
     - 887
     - one each
   * - SRAM inputs tied by a tie cell
     - 1,117
     - none

Every tied input has a tie cell of its own, 24 to 102 um from the pin, as
near as any diode can stand, so its output diffusion already protects the
net. The SRAMs' rows are cut 20 um from the macros, and the pin channels
hold the collars and read registers at about 66% density.

Each diode is fixed (``FIRM``) on the free site nearest its pin, counting a
site under a placed cell 25 um farther, and ``detailed_placement`` then moves
the logic out of the way. Registers and clock tree cells are held during that
legalisation, so that no clock net changes after the tree. The diodes keep
``FIRM``, so that no later legalisation moves them, and they carry the
property ``brf_pin``, which names the pin that each one protects.
``flow/sram_diodes_check.tcl`` puts any diode back on that pin's net after
the repairs of the global-route stage and of the eco stage, because load
splitting and rebuffering can move it to a new buffer's net. The diodes are
named ``sram_diode_N``, which keeps them apart from the antenna rounds'
own diodes. The step stops when the database already holds such diodes, which
was seen once on the trial's own output.

Three versions of the placement were tried on the same database:

.. list-table::
   :header-rows: 1

   * - Placement of the diodes
     - Distance to pin, mean / max (um)
     - Cells moved
     - Largest move (um)
   * - legalized with everything else
     - 28.3 / 118.6
     - 221
     - 60.1 (clock buffers up to 55 um)
   * - fixed on the nearest free site, registers and tree held
     - 17.4 / 42.1
     - 3,400
     - 70.4
   * - the same, with a site under a cell counted 25 um farther (committed)
     - 23.5 / 57.0
     - 1,387
     - 56.0

In the first, the diodes at strip 6's data pins ended up to 119 um away, and
with clock buffers moving, hold at the slow corner fell by 29 ps. In the
committed version 209 cells move by more than 20 um, most of them tie cells
and small gates in one crowded row above strip 6's pins (x 530 to 575 um,
y 1402 um).

Trial
-----

The trial ran on a copy of place-8's tree-stage database (``4_cts.odb``)
with the committed step, in a flow variant of its own, at 2 threads. Global
route is the stock global-route stage (``do-5_1_grt``) of this commit, on
the database without the diodes and on the one with them, and both were
timed with ``flow/cts_report.tcl``. That stage routes once and repairs
nothing, so its slack lies far below the figures of the whole global-route
stage, which repairs in ``flow/grt_unchain.tcl``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without diodes
     - With diodes
   * - tree stage, setup at slow (worst / total)
     - -0.161 / -1.170 ns
     - -0.161 / -1.170 ns
   * - tree stage, hold at slow / fast
     - +0.191 / +0.053 ns
     - +0.191 / +0.055 ns
   * - tree stage, worst setup into an SRAM input, slow
     - +0.473 ns (strip 6)
     - +0.129 ns (strip 2)
   * - tree stage, worst SRAM read path, slow
     - +0.646 ns (strip 0)
     - +0.634 ns (strip 0)
   * - global route, overflow
     - 0
     - 0
   * - global route, wire length
     - 6,236,179 um
     - 6,266,556 um (+0.5%)
   * - global route, Metal4 / Metal5 usage
     - 11.63% / 8.76%
     - 11.99% / 9.17%
   * - global route before repair, setup at slow
     - -3.256 ns, -358.7 ns over 834 endpoints
     - -3.438 ns, -487.6 ns over 957 endpoints
   * - global route before repair, SRAM inputs at slow
     - -35.1 ns over 43 endpoints
     - -33.3 ns over 39 endpoints
   * - global route before repair, worst SRAM read path, slow
     - +0.584 ns
     - +0.576 ns
   * - global route before repair, hold at slow / fast
     - +0.101 / -0.171 ns
     - -0.003 / -0.135 ns

The read path from the SRAM outputs, which binds at sign-off, loses 8 to
12 ps. The diodes' own load is small (1.1 fF each), but their branches are
not: in the first version the BIST background nets of strip 0, whose buf_2
drivers fed 8 pins, now feed 16, with 41 fF more each. Setup into the SRAM
inputs fell by up to 0.59 ns at the tree stage and stays positive there.

At global route the worst path is unchanged, the correlator's fetch into
strip 6's ``A_ADDR[0]`` (-3.256 against -3.438 ns). Most of the extra total
comes from the stream buffers of ``g_stream[1]`` in the store's north
channel: the net of ``_185569_`` (an xor2_1 that did not move) took 1,526 um
of guides against 648 um without the diodes, and drove 0.275 pF at a slew of
3.49 ns. The diodes add demand in channels that were already the tightest
part of the chip, and the router detours some nets round them.

Diodes after repair
-------------------

The repairs of the global-route stage were run once more in a session of
their own on the trial's global route (4 threads), with the stage's margins
and ``flow/sram_diodes_check.tcl`` after each one:

.. code-block:: text

   [INFO RSZ-0038] Inserted 566 buffers in 483 nets.
   sram diodes: 76 of 2152 put back on their pins' nets
   [INFO RSZ-0040] Inserted 280 buffers.
   sram diodes: 0 of 2152 put back on their pins' nets
   [INFO RSZ-0032] Inserted 187 hold buffers.
   sram diodes: 0 of 2152 put back on their pins' nets

``repair_design`` had moved 76 diodes behind its new buffers, and setup and
hold repair moved none. ``detailed_placement`` after the hold repair moved
cells by up to 162.7 um but no diode, and every diode was still ``FIRM``.
The check also put back a diode that had been moved to another net on
purpose. A diode that is put back after the last ``repair_design`` adds its
branch to a net that the repair has already sized, so its slew is checked
again only in the eco stage.

Not run
-------

The whole of ``flow/grt_unchain.tcl`` was started on the trial's database
and stopped in its first route, because at 3 threads it would not have
ended within the session, so no repaired global-route slack is given here.
Detailed routing, the antenna rounds and the antenna check on a routed
database were not run, and neither was the stricter antenna deck. No GDS of
this design was at hand to run it on before the change.

Correction
----------

The premise above is wrong for this kit's SRAMs. Their LEFs give an
``ANTENNAGATEAREA`` on every input pin (154, 282 and 278 inputs on the
256x32, 256x64 and 64x64 macros; 0.20085 um2 on Metal2 at ``A_DIN[0]`` of
the 256x32) and an ``ANTENNADIFFAREA`` on every output, and
``check_antennas`` reads them: it was ``check_antennas`` that found the 19
SRAM-input nets of runs/antenna-1.rst. Run signoff-10, which had no SRAM
diodes, ended with no net over the ratio after the route stage's rounds and
after the eco. Run signoff-11 routed the 2,152 diodes, which raised the
placement density of the west store channel from 52.0% to 56.4%, and its
detailed route stalled there (runs/signoff-11.rst). The step was removed
at commit 38313a0.
