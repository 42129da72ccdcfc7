# Strait-BRF

Strait-BRF is a hyperspectral band-registration processor for push-broom
sorting cameras, built as one flat chip in IHP SG13G2. It takes sensor frames
of up to 1024 pixels by 128 bands of 12 bits, corrects keystone and smile by
bilinear resampling with per-band polynomials, bins the bands in pairs and
sends 64 bands out. A correlator measures keystone and smile from the image
and a refit stage updates the polynomials. The core clock is 133.33 MHz; the
chip has 13 SRAMs and 82 pads on an L-shaped core.

![routed layout](runs/routed.png)

The picture is of a routed database from before the eco stage; it was not drawn
again from run signoff-6, and run signoff-7 did not reach a final database.

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and pads in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the
review findings in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the runs named; the routed chip's come from run signoff-6
(commit 09cb2ef, runs/signoff-6.rst), whose stages up to the route are those
of run signoff-4, `make signoff` from a clean checkout of commit ed18413. Run
signoff-7 (commit e404ba4, runs/signoff-7.rst) carries the closure fixes below
but stopped before the sign-off, so no routed figure comes from it yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame accepted (first pixel in to last pixel stored) | at most 87,400 cycles | 87,381 | bench `workload`, `FIGURE frame_cycles` |
| Drain (last input pixel to last binned pixel, at the pads) | at most 2,100 cycles | 1,405 | bench `workload`, `FIGURE drain_cycles` |
| Bands refit in a frame | at least 26 | 26 | bench `workload`, `FIGURE refit_bands` |
| Bench runs | all pass | 16 of 16 items | run signoff-4 (`bench`) |
| Bench runs on gates (synthesis and final netlists) | all pass | 22 of 22 | run signoff-4 (`gatesim`) |
| Line and branch coverage | at least 90% | 97.6% and 96.3% | `make coverage` (in CI) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 16 of 20 | runs/mutants.rst, run signoff-4 |
| Cell instances | about 62,600 logic cells (sign-off's bar 1.5 times) | 62,562 logic cells without the ABC buffers, 131,738 with them (8,460 flops) | run signoff-4 (`size` passes) |
| Utilization of the L | 53% at RTL freeze (at most 54%) | 53.06% at freeze, 53.46% after stitching; 53.7% placed with the fitted parasitics | runs/place-7.rst, run signoff-4 (`make utilization`), run signoff-7 (`make check-place`) |
| Scan chains | 8 of equal length, shift through every chain | 8 of 1,057 or 1,058 flops, shift simulation passes on the final netlist | runs/route-1.rst, run signoff-4 (`make scan-sim`) |
| Output registers beside their pads (DR-8) | beside the pad | 55 to 76 um from the pad pin, two at 111 and 171 um; `out_clk` 68 um | runs/route-1.rst |
| Global-route overflow | none | 0 | runs/route-2.rst, run signoff-4 |
| Detailed-route violations, opens | none | 74 router markers after the route stage; 0 markers and no open net after the eco stage | run signoff-6 |
| Setup after routing, `func` slow / typical / fast | no negative slack | -5.057 / -1.790 / -0.060 ns on the chain heads' scan inputs (bound scoped since, see Status); core paths -1.346 ns (run_x), recovery -0.203 ns (1) at slow | run signoff-6 |
| Setup after routing, `shift` | no negative slack | `spi_miso` output -0.145 ns at slow, the rest met | run signoff-6 |
| Hold after routing | no negative slack | -0.481 ns at fast (53 endpoints in `func`), -0.413 ns at slow, on store-buffer scan paths | run signoff-6 |
| Clock pin slew at typical | at most 150 ps | met | run signoff-6 |
| Power on the workload's busy window | | 175.6 mW | run signoff-6 |
| Static IR drop per rail | at most 1.6% | VDD 1.37% (16.5 mV), VSS 1.17% (14 mV) | run signoff-4 (`ir`) |
| Supply current density | at most 35% of DCCURRENTDENSITY | 17 cell supply pin segments on Metal1 over it | run signoff-6 (`make em`) |
| Clock trunks | twice minimum width, current within 35% | fail: clk_core 0.20 um on Metal3 (pass in run signoff-4, with the rule that left nets open) | run signoff-6 (`make clock-trunks`) |
| DRC, LVS, antennas | clean | DRC (main rules) and LVS pass; 23 antenna nets | run signoff-6 |


## Status

The chip is not signed off (SIGNOFF FAIL in run signoff-6, the last whole
sign-off run). The RTL is frozen (see the specification); one change since,
with its reason in the specification's Modes section and the commit: the
flops and clock gates take `scan_en` AND `test_mode`. Run signoff-4 was the
first `make signoff` from a clean checkout in one invocation (commit ed18413,
2 h 27 min at 12 jobs); the routed chip's figures come from signoff-6 (commit
09cb2ef), and its misses stand in signoff/pending. Run signoff-7 (commit
e404ba4) carries the closure fixes listed under Closed and was stopped in
the global-route stage; runs/runs.csv lists every flow run.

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

Open:

OPEN_PLACEHOLDER
- `routing:top_layer` counts the ports' bond-pad pins on TopMetal2 as nets
  above Metal5; the row starts with 'tool:', and `make signal-layers` stands
  in and passes.
- The parabola peak reads about half of a fractional shift on a whitened
  peak, so smile converges to 55 to 70% of its value (specification,
  Measurement accuracy).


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
