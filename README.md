# Strait-BRF

Strait-BRF is a hyperspectral band-registration processor for push-broom
sorting cameras, built as one flat chip in IHP SG13G2. It takes sensor frames
of up to 1024 pixels by 128 bands of 12 bits, corrects keystone and smile by
bilinear resampling with per-band polynomials, bins the bands in pairs and
sends 64 bands out. A correlator measures keystone and smile from the image
and a refit stage updates the polynomials. The core clock is 133.33 MHz; the
chip has 13 SRAMs and 82 pads on an L-shaped core.

![placed layout](runs/placed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and pads in [doc/interface.rst](doc/interface.rst), the
integration notes in [doc/integration.rst](doc/integration.rst) and the
review findings in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Figures come from the runs named, on the RTL of the commit given under Status.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Frame accepted (first pixel in to last pixel stored) | at most 87,400 cycles | 87,381 | bench `workload`, `FIGURE frame_cycles` |
| Drain (last input pixel to last binned pixel, at the pads) | at most 2,100 cycles | 1,405 | bench `workload`, `FIGURE drain_cycles` |
| Bands refit in a frame | at least 26 | 26 | bench `workload`, `FIGURE refit_bands` |
| Bench runs | all pass | 16 of 16 items | `make bench` |
| Bench runs on gates (synthesis netlist and stitched placed netlist) | all pass | 22 of 22 | `signoff --only gatesim` on the placed database, not on the routed one |
| Line and branch coverage | at least 90% | 97.6% and 96.3% | `make coverage` (in CI) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 16 of 20 | `make mutants`, runs/mutants.rst (second pass) |
| Cell instances | about 31,000 | 62,672 logic cells without the 69,095 ABC buffers (8,460 flops, 35 clock gates) | synthesis of runs/place-7.rst; runs/synth-1.rst |
| Utilization of the L | 53% at RTL freeze | 53.06% | runs/place-7.rst, runs/route-1.rst |
| Scan chains | 8 of equal length, shift through every chain | 8 of 1,057 or 1,058 flops, shift simulation passes on the stitched netlist | runs/route-1.rst |
| clk setup after the tree, slow corner, 5% OCV, 225 ps | no negative slack | -0.620 ns (36 endpoints) at the tree, -0.866 ns (72) at global route | runs/route-1.rst, runs/route-2.rst |
| Hold after the tree, fast corner | no negative slack | -0.033 ns (2 endpoints) at global route | runs/route-2.rst |
| Output registers beside their pads (DR-8) | beside the pad | 55 to 76 um from the pad pin, two at 111 and 171 um; `out_clk` 68 um | runs/route-1.rst |
| Global-route overflow | none | 0 | runs/route-2.rst |
| Setup and hold after routing, every mode and corner | no negative slack | not run yet | |
| Static IR drop per rail | at most 1.6% | not run yet | |
| Supply current density | at most 35% of DCCURRENTDENSITY | not run yet (script ready) | |
| DRC, LVS, antennas | clean | not run yet | |


## Status

The chip is not signed off. The RTL is frozen (see the specification), with
the outline of the table in its Floorplan section. Flow figures come from
runs route-1 and route-2 (route-2 on the flow of commit 93a5893, with the RTL
and constraints of commit 19810e5, whose CI dry run passed); the bench,
coverage and mutant figures were taken again on commit a568c90 with the same
RTL. runs/runs.csv lists every flow run.

Closed:

- Specification, interface, integration notes and the review table (DR-1 to
  DR-12 and the second review's cases R2-1 to R2-4, each with its test or run).
- Bit-accurate reference model with 50 tests, and the generator of the
  bench's seven cases in tests/cases/.
- The whole RTL at full size (`BUTTERFLIES` = 1, because the band-selection
  rule fixes the refit rate and a second butterfly would not raise it), frozen.
- The top-level bench through the pads (11 runs, about 25 s of simulation),
  its power window on the busiest frame of the workload, and the correlator's
  unit bench; both benches match the model bit for bit. Every run also passes
  on gates, on the synthesis netlist and on the stitched placed netlist.
- Constraints for `func`, `shift` and `bist`, and the flow SDC.
- The flow through global placement on the L-shaped floorplan, with its
  checks, the early sign-off run and the floorplan check, all in CI.
- Scan stitching, the clock trees and global routing as staged flow targets
  (`make -f flow/Makefile grt`), with the SRAMs on the register tree, hold
  repaired corner by corner for the divided clocks and the output registers
  at their pads.

Open:

- Detailed routing has not finished. Run route-1 was stopped with 54,743
  violations after three iterations, nearly all on Metal2, where the
  platform's tracks miss the cells' pin grid. Run route-2 routes on tracks at
  the site pitch and reaches global route with no overflow, but its detailed
  route did not finish within the session (runs/route-2.rst). So fill, seal
  ring, GDS and the whole sign-off run in every mode and corner are still to
  come, and so are the project checks on the routed chip, the gate-level runs
  on the final netlist and the power and drop figures. `flow/finish.py` (fill
  in tiles and the kit's seal ring) has been run on a globally routed test
  GDS only. `make signoff` (the flow to GDS, the whole sign-off, then the
  project's checks with their self-tests: scan shift simulation, four-state
  reset simulation, utilization, clock trunks, electromigration) is written
  but has not yet run through.
- Setup after the tree misses by up to 0.87 ns at global route, mostly on
  refit's `step_word`, the store's stream registers and the peak tracker, and
  fast hold by 0.03 ns on two endpoints. The clk tree spreads its registers
  over about 1.7 ns at the slow corner, the gated subtrees arriving last.
- The cell count is about twice the plan's 31,000. The correlator alone is
  about 30,000 cells (complex multiplier, butterfly buffer, cross-power).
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
| `make signoff` | `make chip`, then the whole sign-off run and the project's checks |
