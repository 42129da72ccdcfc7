# Strait-BRF

Strait-BRF is a hyperspectral band-registration processor for push-broom
sorting cameras, built as one flat chip in IHP SG13G2. It takes sensor frames
of up to 1024 pixels by 128 bands of 12 bits, corrects keystone and smile by
bilinear resampling with per-band polynomials, bins the bands in pairs and
sends 64 bands out. A correlator measures keystone and smile from the image
and a refit stage updates the polynomials. The core clock is 133.33 MHz; the
chip has 13 SRAMs and 82 pads on an L-shaped core.

![routed layout](runs/routed.png)

The picture is of the final database of run signoff-12 at commit 38313a0
(drawn by `make -f flow/Makefile routed-picture`). The notch at the north-east corner is kept
free for the analog block.

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and pads in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the
review findings in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The chip is not signed off. The routed chip's figures in the table come
from run signoff-8 (runs/signoff-8.rst), `make chip` from a clean clone with
its stages through detailed routing at commit d411573 and the eco stage and
everything after it at commit e43901b, followed by the sign-off run and the
project checks. The functional figures come from the runs named.

Run signoff-10 (commit 0e525ca, runs/signoff-10.rst) stopped in its eco
stage's compare, on two path groups that have no paths of their own, so it
is not a whole `make signoff`. Its final stage, GDS and sign-off were then
run by hand on the eco's database. There the sign-off passes DRC, LVS, grid,
macros, power, placement, crossings, equivalence, bench and coverage, finds
no net over the antenna ratio, and reads setup at -0.320 ns at slow (22
endpoints, -4.77 ns) with hold met at every corner in every mode.
`make notch` and `make em` pass on that database, and the strict antenna
deck finds two gates at ratios of 212.5 and 209.5 (runs/antenna-3.rst).
These figures do not replace a row below, because they do not come from
one commit's run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame accepted (first pixel in to last pixel stored) | at most 87,400 cycles | 87,381 | bench `workload`, `FIGURE frame_cycles` |
| Drain (last input pixel to last binned pixel, at the pads) | at most 2,100 cycles | 1,405 | bench `workload`, `FIGURE drain_cycles` |
| Bands refit in a frame | at least 26 | 26 | bench `workload`, `FIGURE refit_bands` |
| Bench runs | all pass | 16 of 16 items | run signoff-8 (`bench`) |
| Bench runs on gates (synthesis and final netlists) | all pass | 22 of 22 | run signoff-8 (`gatesim`) |
| Line and branch coverage | at least 90% | 97.6% and 96.3% | `make coverage` (in CI) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | runs/mutants.rst, third pass (`make function`) |
| Cell instances | about 62,600 logic cells (sign-off's bar 1.5 times) | 62,562 logic cells without the ABC buffers (8,460 flops) | run signoff-4, `size` passes in run signoff-8 |
| Utilization of the L | 53% at RTL freeze (at most 54%) | `make utilization` passes | run signoff-8 |
| Scan chains | 8 of equal length, shift through every chain, capture as the RTL | 8 of 1,057 or 1,058 flops; shift and capture against the RTL pass on the final netlist (7,750 flops compared) | run signoff-8 (`make scan-sim`, `make scan-capture`) |
| Global-route overflow | none | 0, through every repair | run signoff-8 |
| Detailed-route violations, opens | none | 0 markers after the route stage and after the eco route; DRC and LVS pass | run signoff-8 |
| Setup after routing, `func` and `bist`, slow / typical / fast | no negative slack | -1.270 ns at slow (`u_lane0.s0_p01[3]`, from the warp evaluator); met at typical (+1.533) and fast (+2.261) | run signoff-8 |
| Setup after routing, `shift` | no negative slack | met at every corner (`spi_miso` +0.983 ns at slow) | run signoff-8 |
| Recovery and removal | no negative slack | met (recovery +0.973 ns at slow) | run signoff-8 |
| Hold after routing | no negative slack | -0.250 ns at fast on the scan link into `out_sof_q` (`func`, `bist`); -0.125 ns slow and -0.240 ns fast on a store scan link (`shift`) | run signoff-8 |
| Power on the workload's busy window | | 178.2 mW | run signoff-8 (`power`) |
| Static IR drop per rail | at most 1.6% at peak, 2% at 1.25 times | VDD 1.061% (12.7 mV), VSS 0.876% (10.5 mV) at the peak workload's 178.2 mW; 1.326% and 1.095% at 1.25 times | run signoff-8 (`ir`, `make ir-report`, runs/ir.txt) |
| Supply current density | at most 35% of DCCURRENTDENSITY | 19 cell supply pin segments on Metal1 over it, worst 0.566 mA/um against 0.350 | run signoff-8 (`make em`) |
| Clock trunks | twice minimum width, current within 35% | pass | run signoff-8 (`make clock-trunks`) |
| Antennas | no net over the ratio | 135 nets over after the eco route | run signoff-8 |
| Signal layers | no signal wire above Metal5 | pass | run signoff-8 (`make signal-layers`) |

## Status

The chip is not signed off. Run signoff-8 is the last whole sign-off run,
and its failures are listed in signoff/pending with its figures. Run
signoff-10's eco database, signed off by hand, leaves setup at the slow
corner, clock pin and SRAM pin slews and the tool's `top_layer` item open
(see above). Main has since changed the global-route stage (one full route,
then slew, setup without rebuffering and hold repaired on an incremental
route, and a last slew repair before the antenna diodes), the eco stage
(a compare per capturing clock, hold repair that keeps setup slack, buffers
at SRAM inputs) and the tree stage (clock leaf splitting). Run signoff-11
(runs/signoff-11.rst) carried all of it with 2,152 diodes beside the SRAM
pins; its detailed route stalled in the west store channel, where the diodes
raised the placement density from 52.0% to 56.4%, and the session ended with
it running. The diodes rested on a wrong premise (the kit's SRAM LEFs carry
the antenna values that `check_antennas` reads), so commit 38313a0 removes
them. Run signoff-12 (runs/signoff-12.rst, commit 38313a0, signoff-11's
build copied in up to placement) went through both global-route stages in
80 minutes with no overflow after any repair and no full route after them:
-0.097 ns of setup at slow (11 endpoints) and -0.068 ns of hold at fast
(14) in the stage's one-corner reports (signoff-11: -0.425 and -0.135 ns).
Its detailed route converged (784 violations after iteration 3, 17 after
12, in the west store channel) in 1 h 40 min, and the route stage's two
antenna rounds left no marker and no net over the ratio. On that routed
database, before any eco, the sign-off's own timing (`--only slack` in a
scratch clone) reads setup met at every corner in every mode (+0.187 ns at
slow) and hold short by up to 0.072 ns (9 endpoints at fast in `func` and
`bist`, 14 at fast and 1 at typical in `shift`). The eco stage then passed its compare (`clk` setup
+0.187 to +0.166 ns, hold -0.072 to -0.019 ns in its two-corner view), the
final and GDS stages followed, and the sign-off run of `make signoff`
started at 15:05. By 15:55 it read setup met at every corner in every mode,
every electrical limit met, antennas, DRC, IR, power and the gate-level
runs passing, hold short by 0.019 ns on one scan link in `shift` at fast,
and one clock pin at 161.84 ps against 150 at typical; LVS, the verdict and
the project checks were not reached before the session ended, so they are
still to be run on the run's stamped stages.
The RTL changes since freeze are listed in the specification with their reasons.
runs/runs.csv lists every flow run.

Closed:

- Specification, interface, integration notes and the review table (DR-1 to
  DR-12 and the second review's cases R2-1 to R2-4, each with its test or run).
  The planned size is the first synthesis's 62,600 logic cells at
  `BUTTERFLIES` = 1, with each unit's share.
- Bit-accurate reference model with 50 tests, and the generator of the
  bench's seven cases in tests/cases/.
- The whole RTL at full size, frozen.
- The top-level bench through the pads (16 items); its `short` case holds
  the `scan_en` pin high outside `test_mode` and fails without the gate.
  Every run also passes on gates (run signoff-6).
- Constraints for `func`, `shift` and `bist`, and the flow SDC. The sensor and
  SPI crossing bounds start at the crossing schemes' own registers in `func`
  and `bist`, and the scan data inputs across a domain's edge take the 40 ns
  shift cycle, so the chain heads' scan inputs no longer meet the 7.5 ns
  bound (the -5.057 ns of run signoff-6; checked on signoff-6's netlist, where
  they now have 27.4 ns or more).
- Congestion in the band store: the pin channels between facing SRAM rows
  are 120 um (80 um in the plan), and global route has no overflow through
  every repair, with no net losing the trunk rule (runs/signoff-8.rst).
- Sensor inputs: the capture registers start in front of their pads, and the
  shift-mode hold chain no longer costs `func` setup (`sens_clk` +0.803 ns at
  slow on the routed database of run signoff-8, -0.594 ns at the tree stage of
  signoff-7).
- The eco stage runs through on a routed database in one round, sizes in
  place, leaves every clock net and register as routed and records the
  rerouted length (53,330 um before, 43,018 um after, on 133 nets in run
  signoff-8).
- The scan capture check compares all 7,750 RTL-named flops; the 24 to 29
  that differed were RTL bits that synthesis merged into another flop, which
  the comparison now loads alike (runs/netlist-sim.rst). It is one of the
  project checks.
- Recovery into the `out_clk` register and `spi_miso` in `shift`: met in run
  signoff-8 (+0.973 ns and +0.983 ns at slow), with the `spi_miso` register
  beside its pad. The clock trunks pass `make clock-trunks`.
- Layer parasitics fitted to the routed extraction (runs/route-loss.rst): the
  platform's capacitance was 10 to 60% low and cost 1.57 of the 1.83 ns that
  core paths lost between global and detailed route.
- Clock trunks: the cause of the open trunk nets of runs signoff-4 and
  signoff-5 (the router drops the end point of a double-width segment that it
  reads back and partly reroutes), and a rule on the trunks alone that a
  trial route laid with no open net and no marker (runs/signoff-7.rst).
- The flow SDC's false path from `clk` to `out_clk` is kept with its record
  (runs/out-clk.rst): every such path is a test-mode path, which `shift`
  times against the tester, and the flow's two-corner view reads the
  forwarded clock 5.75 ns short.
- The flow through GDS as staged targets that rerun when their inputs'
  content changes, and `make signoff` from a clean checkout to the verdict
  and the project checks (run signoff-4).
- Hand-off scripts: `make handoff` (GDS, LEF abstract, Liberty per corner,
  netlists, SPEF, SDC), the pad list from the final database with its check,
  `make ir-report`, `make bist-sim` (both March tests on all 13 SRAMs over
  SPI, with planted faults caught), the scan shift simulation of every bit of
  every chain, and `make em` listing everything over 25% of the limit. Each
  ran on run signoff-6's database (runs/netlist-sim.rst), and again on run
  signoff-10's database signed off by hand, where the hand-off check also
  reads the views back against the die and doc/pads.rst, the abstract is open
  over the notch, and every target passes but `pads-check`, whose chain
  lengths are signoff-6's (runs/release-dry-run.rst).
- Scan data inputs in `func` and `bist`: one 40 ns bound on the scan inputs
  launched by any clock, and no hold check on them, because `test_mode` holds
  every flop's scan enable low; a bench assertion fires if the internal scan
  enable rises outside `test_mode`. On signoff-8's routed database the
  exceptions check passes and `func`/`bist` hold is met at every corner.
- `make em` judges a rail on its drawn width and fails on a missing or zero
  pad current; `make notch` fails on any shape in the notch outside the
  notch's own fill cell (`strait_brf_notch_fill`, named in the integration
  notes). Each has a self-test that fails on a bad input.
- Stage keys name their inputs relative to the checkout, so a build copied
  into another clone keeps its finished stages.

- On run signoff-10's eco database, signed off by hand (not one commit's
  run): hold is met at every corner in every mode (worst +0.037 ns, `shift`
  at fast), `make em` passes (worst Metal1 rail at 30.8% of
  DCCURRENTDENSITY against 35%, with the TopMetal1 straps at 50.4 um),
  `make notch` passes with rows ending one site short of the notch, and the
  sign-off's antenna check finds no net over the ratio. The pending rows for
  these are removed, and the next whole run judges them again.

Open:

- Setup at the slow corner. On run signoff-10's eco database the sign-off
  reads -0.320 ns (22 endpoints, -4.77 ns), all on
  `u_store.g_strip[8].owner[0]` into `u_corr.u_fetch`. The eco's own repair
  had reached +0.084 ns, and its hold repair then added three delay cells
  (2.1 ns) there, because OpenROAD's hold repair guards only the worst setup
  slack of the whole view, and the two-corner view's worst was `out_clk`'s
  misread output path (-0.92 ns). The routed database before the eco read
  -0.526 ns (the `g_stream[1]` writes behind a nor2_2 whose net every full
  global route moved). Main leaves `out_clk`'s setup out of the repair
  sessions, has hold repair keep 0.1 ns of setup slack, repairs setup at
  global route without rebuffering and repairs slew last on an incremental
  route (runs/signoff-10.rst). On run signoff-12's routed database before
  the eco the sign-off reads +0.187 ns at slow, so the target of at least 0
  there is met; the sign-off's figure after the eco is not yet read. The
  target of +0.15 ns at the tree stage (-0.161 ns) and at global route
  (-0.097 ns in signoff-12) is not met.
- Global route. Every full route after a repair moves nets that the repair
  has not seen: in run signoff-11 the repairs reached -0.079 ns, their
  incremental route left 23 gcells of overflow, and the full route that
  cleared it to three read -0.425 ns at slow and -0.135 ns of hold at fast.
  Without the SRAM diodes (run signoff-12) the incremental routes left no
  overflow and no clock net lost its trunk rule, and the stage ended at
  -0.097 ns at slow and -0.068 ns of hold at fast, still 0.247 ns short of
  issue 15's +0.15 ns. At the tree stage the worst 17 endpoints (-0.161 ns)
  all start at `u_corr.u_sched.job[1]`, whose output carries a hold delay
  cell of 0.90 ns ahead of a fanout that also feeds the sample loader's
  setup paths (runs/signoff-12.rst).
- Electrical limits at typical and fast on signoff-10's eco database:
  u_strip_0's `A_WEN` (0.511 ns against 0.476 at typical), u_strip_8's
  clock pins at fast (0.394 ns against 0.38), and two capture registers
  under the store's SRAMs driving up to 364.8 fF against 300 over 1.8 mm of
  detour. The eco's slew repair cannot see routed wire (EST-0027); main now
  buffers SRAM inputs over 85% of their limit in the eco, splits the SRAM
  clock leaf in the tree stage and repairs slew after the last global route.
- Clock pin slew at typical: 13 of 8,555 pins over 150 ps on signoff-10's
  eco database, worst 493.89 ps at `u_rx.pop_pix[17]` (signoff-8: 7 pins,
  193.66 ps). Long clock leaves are now split in the tree stage (41 to 18
  pins over 150 ps at typical on place-8's tree, all 18 on output registers,
  runs/clock-slew-1.rst); not yet judged by a sign-off run, and the
  `pop_pix` leaf has not been read.
- Antennas: the sign-off finds no net over the ratio on signoff-10's eco
  database, and `make antenna-strict` (the kit's deck changed to count a
  driver or diode only from the layer that joins it) flags two gates at
  212.5 and 209.5, within the 220 that may stand, but fails on any item
  (runs/antenna-3.rst). The SRAM diodes of runs/antenna-2.rst are removed
  again (the kit's SRAM LEFs give each input's gate area, which
  `check_antennas` reads); run signoff-12 is the first routed run without
  them since signoff-10.
- The eco stage's compare fails a clock only when its slack falls below the
  lower of its figure before the stage and zero; issue 15 asks for a
  failure on any loss. In run signoff-12 `clk` setup went from +0.187 to
  +0.166 ns while hold repair took hold from -0.072 to -0.019 ns, which the
  stage passed. The comment in flow/eco_compare.tcl still says "got worse".
- Scan link hold in `shift` at fast: run signoff-12's eco left
  `u_xpow.z_high[59]`'s scan input at -0.021 ns in the flow's view
  (`RSZ-0064`, not repairable within the margin); the sign-off's figure is
  not yet read.
- Release 1.0 (`signoff run --release` and the hand-off from the final
  database) is not done; run signoff-12's database is its candidate.
- `routing:top_layer` counts the ports' bond-pad pins on TopMetal2 as nets
  above Metal5; the row starts with 'tool:', and `make signal-layers` stands
  in and passes. Tried again with signoff 1.6d on run signoff-10's routed
  database (`--only routing`): the same 66 port nets, the other 5 items pass.
- The parabola peak reads about half of a fractional shift on a whitened
  peak, so smile converges to 55 to 70% of its value (specification,
  Measurement accuracy).
- Mutants over all modules meet the bar with no margin (26 of 30); the four
  survivors are described in runs/mutants.rst.


## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2
PDK under `$PDK_ROOT`.

## Test command

    make test

This is what CI runs (`.ci/run` installs what is missing, then calls it). It
runs the reference model's tests, the correlator's unit bench, `signoff run
signoff/strait_brf.toml --only lock,design,bench`, the mutants, the flow
through global placement with its checks, `signoff run --early` on the placed
database and the floorplan check.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's tests |
| `make unit` | the correlator's unit bench against the model |
| `make bench` | the top-level bench through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow stages, rerun when their inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-place` | the floorplan and scan check on the placed database |
| `make chip` | the stitched chip through clock tree, routing, fill and seal ring to GDS |
| `make signoff` | `make chip`, then the whole sign-off run and the project's checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make project-checks` | on the routed chip, each with its self-test: `scan-sim`, `scan-capture`, `bist-sim`, `reset-sim`, `utilization`, `clock-trunks`, `em`, `signal-layers` |
| `make notch` | no shape of the design in the notch of the final GDS, outside the notch's fill cell |
| `make antenna-strict` | the strict antenna deck on the final GDS (about an hour, not part of `project-checks`) |
| `make scan-capture` | one capture on the final netlist against the RTL, after a shift through every chain |
| `make handoff` | the hand-off views in build/handoff, `make pads-check` against doc/pads.rst, then a read-back of each view against the die and the pad list |
| `make ir-report` | runs/ir.txt and runs/ir-drop.png (or `IR_TEXT` and `IR_PICTURE`) from the sign-off run's ir check in `SIGNOFF_OUT` |
| `make em` | supply electromigration from the same ir check, with every element at or above 25% of the 35% limit and the pad currents per edge, then the clock trunks, written to `EM_TEXT` (build/reports/em.txt) |
| `make -f flow/Makefile routed-picture` | runs/routed.png from the final database |

## Hand-off views

`make handoff` builds the views of the routed chip in `CHIP` and the sign-off
output in `SIGNOFF_OUT` into `HANDOFF` (build/handoff by default). The views
are not committed.

| View | File in build/handoff | Target |
|---|---|---|
| GDS with seal ring and fill, the notch's fill in `strait_brf_notch_fill` | `gds/strait_brf.gds` | `make handoff-gds` |
| LEF abstract, every routing layer blocked but for its keep-out over the notch | `lef/strait_brf.lef` | `make handoff-views` |
| Netlists without and with supply pins | `netlist/strait_brf.v`, `netlist/strait_brf.pg.v` | `make handoff-views` |
| Liberty at each locked corner, one OpenROAD session per corner | `liberty/strait_brf_<corner>.lib` | `make handoff-liberty` |
| SPEF at each corner, as the sign-off extracted it | `spef/strait_brf_<corner>.spef` | `make handoff-spef` |
| SDC of `func`, `shift` and `bist`, and the effective files the sign-off read | `sdc/`, `sdc/effective/` | `make handoff-sdc` |
| Pad list from the final database | `pads.rst` | `make pads-check` |

The target ends with scripts/check_handoff.py, which reads every view back.
The GDS top cell's outline must equal the die of the final DEF. OpenROAD must
read the abstract and each Liberty file, and both must carry the pins of
doc/pads.rst, with one abstract pin shape centred on each bond pad. No
obstruction of the abstract may reach into the notch. Each corner's SPEF must
hold exactly the netlist's internal nets, because the ports meet their pad
cells by abutment and have no wire to extract.
