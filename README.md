# Strait-BRF

Strait-BRF is a hyperspectral band-registration processor for push-broom
sorting cameras, built as one flat chip in IHP SG13G2. It takes sensor frames
of up to 1024 pixels by 128 bands of 12 bits, corrects keystone and smile by
bilinear resampling with per-band polynomials, bins the bands in pairs and
sends 64 bands out. A correlator measures keystone and smile from the image
and a refit stage updates the polynomials. The core clock is 133.33 MHz; the
chip has 13 SRAMs and 82 pads on an L-shaped core.

![routed layout](runs/routed.png)

The picture is of the final database of run signoff-8 (drawn by `make -f
flow/Makefile routed-picture`). The notch at the north-east corner is kept
free for the analog block.

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and pads in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the
review findings in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The chip is not signed off. The routed chip's figures come from run
signoff-8 (runs/signoff-8.rst), `make chip` from a clean clone with its
stages through detailed routing at commit d411573 and the eco stage and
everything after it at commit e43901b, followed by the sign-off run and the
project checks. The functional figures come from the runs named. Runs
signoff-9 (commit c89c60c, runs/signoff-9.rst) and signoff-10 (commit
0e525ca, runs/signoff-10.rst) carry the closure's second round but had not
reached the sign-off when their sessions ended, so none of their figures
replaces a row below.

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

The chip is not signed off. Run signoff-8 is the last whole sign-off run.
Every layout check except antennas passed there (DRC, LVS, grid, IR, macros,
power), as did the bench, gate-level runs, crossings, equivalence and
mutants, and the project checks other than EM. What failed is setup at the
slow corner, hold on two scan links, antennas after the eco route, and supply
current density on Metal1 rails. Each is listed in signoff/pending with the
run that gave its figure. Run signoff-10 (commit 0e525ca) is the current
full run: its stages through the route stage's antenna rounds and fill are
in runs/signoff-10.rst, and it goes on from its saved stages at the eco
stage. Main has
moved on since that commit with changes that the next full run takes (hold
repair order at global route, shift-mode hold at three corners, clock leaf
splitting, the SRAM diodes), so main's own run starts from the tree stage.
The RTL changes since freeze are listed in the specification with their
reasons. runs/runs.csv lists every flow run.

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
  ran on run signoff-6's database (runs/netlist-sim.rst).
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

Open:

- Setup at the slow corner: -1.270 ns in `func` and `bist` (run signoff-8).
  Rebuffer strings left by setup repair (up to 38 cells, 4.8 ns on one
  correlator path in run place-8) are now removed after every repair, and
  slew is repaired again on the last global routes. At run signoff-10's
  global route the fetch into strip 2's enable and the correlator's
  `u_xpow` paths no longer fail, but the stage reads -1.000 ns (112
  endpoints, -26.85 ns), nearly all of it the stream buffer writes of
  `g_stream[1]` behind a nor2_2 driving 0.316 pF after the last route. The
  tree stage reads -0.161 ns: the scheduler on the register tree feeds the
  load stage on the correlator's gated tree 0.63 ns later, and hold repair's
  0.9 ns delay cell sits on the shared net. The target of +0.15 ns at the
  tree stage and at global route is not met. The sign-off's own timing on
  signoff-10's routed database, before its antenna rounds and eco, reads
  -0.526 ns at slow in `func` (24 endpoints, -8.05 ns, the same family),
  met at typical and fast, and hold -0.153 ns at fast on strip 8's address.
  A leaner leading-one stage in `u_xpow` (runs/xpow-lead.rst) was proved
  equivalent but is withdrawn, because its placement stops `make
  congestion` with GRT-0228 (an edge usage of 65,535).
- Global-route layer adjustments (0.45, 0.3, 0.1, 0.1 on Metal2 to Metal5)
  in run signoff-10: detailed routing ended with 0 markers after 8
  iterations in 69 minutes (signoff-9: 92 markers after three hours), and
  the two antenna rounds took the routed database from 35 nets over the
  ratio (signoff-9: 131) to 0 with no marker. At global route
  they cost about 0.7 ns on the worst path and 22 ns in all against the
  platform's 5% (trial tC, -0.297 ns and -4.15 ns with the same scripts).
  A setting that keeps both is still to be found.
- Hold at the fast corner after global route: -0.247 ns (38 endpoints) in
  run signoff-10, after a slew repair that came after hold repair; the order
  is changed on main (hold last).
- Hold in `shift`: -0.125 to -0.240 ns on a store scan link (run
  signoff-8). On run signoff-9's routed database the flow's view and the
  sign-off's agree (+0.199 / +0.063 / -0.025 ns at slow / typical / fast,
  runs/hold-shift-1.rst), so signoff-8's larger misses arose after the eco
  stage's repair, most likely where the trunks are laid again; this is not
  measured. The eco stage now repairs scan link hold in `shift` at each
  corner alone before its route; not yet run on a routed chip.
- Antennas: 135 nets over the ratio after the eco route (run signoff-8). The
  route and eco stages now run two repair rounds each; in run signoff-9 the
  first round found 131 nets on the routed database. A diode now stands
  beside every driven SRAM input and every gate behind an SRAM output (2,152
  on place-8's tree, runs/antenna-2.rst), which the flow's check cannot see;
  not yet routed. `make antenna-strict` judges the final GDS with the kit's
  antenna deck changed to count a driver or diode only from the layer that
  joins it, and fails on any item. On a GDS made from run signoff-9's routed
  database before its antenna rounds it flags 306 gate shapes in 57 minutes,
  where the kit's own deck flags none (runs/antenna-3.rst). It has not run on
  a final GDS.
- Supply EM: 8 Metal1 rail segments over 35% of DCCURRENTDENSITY on
  signoff-8's data with the corrected check (worst 0.420 mA/um); the TopMetal1
  straps are now at 50.4 um, not yet judged by a sign-off run.
- Clock pin slew at typical (7 pins over 150 ps) and one SRAM output over its
  capacitance limit (68.2 fF against 64) in run signoff-8. Long clock leaves
  are now split in the tree stage (41 to 18 pins over 150 ps at typical on
  place-8's tree, all 18 on output registers, runs/clock-slew-1.rst). Moving
  the SRAM read registers to the pins took the worst SRAM load from 57.9 to
  23.9 fF but global route from -5.17 to -57.86 ns in all, so it was taken
  back (runs/sram-outputs-1.rst).
- The notch: the design's shapes stay out of it except 525 row-end well and
  implant shapes on signoff-8's GDS; rows now end one site short, not yet
  judged on a GDS. `make notch` checks it.
- Release 1.0 (`signoff run --release` and the hand-off from the final
  database) is not done.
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
| `make scan-capture` | one capture on the final netlist against the RTL, after a shift through every chain |
| `make handoff` | the hand-off views in build/handoff, then `make pads-check` against doc/pads.rst |
| `make ir-report` | runs/ir.txt and runs/ir-drop.png from the last sign-off run's ir check |
| `make -f flow/Makefile routed-picture` | runs/routed.png from the final database |
