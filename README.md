# Strait-BRF

Strait-BRF is a hyperspectral band-registration processor for push-broom
sorting cameras, built as one flat chip in IHP SG13G2. It takes sensor frames
of up to 1024 pixels by 128 bands of 12 bits, corrects keystone and smile by
bilinear resampling with per-band polynomials, bins the bands in pairs and
sends 64 bands out. A correlator measures keystone and smile from the image
and a refit stage updates the polynomials. The core clock is 133.33 MHz; the
chip has 13 SRAMs and 82 pads on an L-shaped core.

![routed layout](runs/routed.png)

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
| Bench runs on gates (synthesis and final netlists) | all pass | 22 of 22 | run signoff-1 (`gatesim`) |
| Line and branch coverage | at least 90% | 97.6% and 96.3% | `make coverage` (in CI) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 16 of 20 | runs/mutants.rst (second pass), run signoff-1 |
| Cell instances | about 31,000 (sign-off's bar 1.5 times) | 62,562 logic cells without the ABC buffers, 131,738 with them (8,460 flops) | run signoff-1 (`size` passes) |
| Utilization of the L | 53% at RTL freeze | 53.06% at freeze, 53.46% after stitching | runs/place-7.rst, run signoff-1 (`make utilization`) |
| Scan chains | 8 of equal length, shift through every chain | 8 of 1,057 or 1,058 flops, shift simulation passes on the final netlist | runs/route-1.rst, run signoff-1 (`make scan-sim`) |
| clk setup after the tree, slow corner, 5% OCV, 225 ps | no negative slack | -0.620 ns (36 endpoints) at the tree, -0.866 ns (72) at global route | runs/route-1.rst, runs/route-2.rst |
| Hold after the tree, fast corner | no negative slack | -0.033 ns (2 endpoints) at global route | runs/route-2.rst |
| Output registers beside their pads (DR-8) | beside the pad | 55 to 76 um from the pad pin, two at 111 and 171 um; `out_clk` 68 um | runs/route-1.rst |
| Global-route overflow | none | 0 | runs/route-2.rst |
| Detailed-route violations | none | 74 router markers; 24 + 4 spacing, 19 shorts and 9 net shorts at sign-off | runs/route-3.rst, run signoff-1 |
| Setup after routing, `func` slow / typical / fast | no negative slack | -4.893 / -1.699 / -0.0002 ns; core paths alone -2.293 ns (764 endpoints) at slow, none at typical and fast | run signoff-1 |
| Hold after routing, fast corner, every mode | no negative slack | -0.004 ns (1 endpoint) | run signoff-1 |
| Power on the workload's busy window | | 174.8 mW (73.6 mW in the pads) | run signoff-1 |
| Static IR drop per rail | at most 1.6% | 1.37% (16.4 mV) | run signoff-1 |
| Supply current density | at most 35% of DCCURRENTDENSITY | 16 cell supply pins on Metal1 over it, up to 121% of that bar | run signoff-1 (`make em`) |
| DRC, LVS, antennas | clean | DRC: 17 routing markers, Metal2 density 29.6% (35%), ten 800 um windows under 25% on Metal2 to Metal4; LVS: 6 shorts; 163 antenna nets | runs/signoff-1.rst (DRC from run signoff-1b) |


## Status

The chip is not signed off. The RTL is frozen (see the specification), with
the outline of the table in its Floorplan section. The routed chip's figures
come from runs route-3b and signoff-1, the whole sign-off run on the flow of
commit ef858fd, with DRC from run signoff-1b on the GDS of commit 95a7ca6;
their misses stand in signoff/pending. The route stage of commit f870eb8 gives
the same database as ef858fd. The earlier flow figures come from runs route-1
and route-2. The bench, coverage and mutant figures come from run signoff-1
on the frozen RTL. runs/runs.csv lists every flow run.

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
  on gates, on the synthesis netlist and on the final netlist.
- Constraints for `func`, `shift` and `bist`, and the flow SDC.
- The flow through global placement on the L-shaped floorplan, with its
  checks, the early sign-off run and the floorplan check, all in CI.
- Scan stitching, the clock trees and global routing as staged flow targets
  (`make -f flow/Makefile grt`), with the SRAMs on the register tree, hold
  repaired corner by corner for the divided clocks and the output registers
  at their pads.
- Detailed routing to 74 router markers in twelve iterations, fill, seal ring
  and GDS (`make chip`), and the whole sign-off run with the project's checks
  (`make signoff`), run once through from the staged databases
  (runs/route-3.rst, runs/signoff-1.rst).
  The bench passes on the final netlist, and the scan shift simulation, the
  four-state reset simulation, the utilization check and the signal-layer
  check pass on the routed chip. Power, static drop, equivalence, crossings
  and the constraint checks pass.

Open:

- Timing after routing. At the slow corner 764 core paths miss by up to
  2.29 ns (warp to lane 1, the store's stream registers, the peak tracker),
  about 1.4 ns worse than at global route, and no repair has run on the routed
  database. Chain heads' scan inputs from `sens_pix` carry hold delay cells
  and miss the sensor inputs' 7.5 ns bound in `func` and `bist` at every
  corner. Shift mode misses on `rst_n` paths (setup -1.32 ns, recovery
  -0.39 ns) and `spi_miso`; hold misses by 4 ps on one SRAM data pin.
- Electrical limits after routing: up to 322 pins over the slew limit and 117
  over the capacitance limit at the slow corner, and six gated-clock roots
  over the fanout of 8. The out_clk register's clock slew is 356 ps (150).
- 74 router markers and 9 net shorts are left, and 163 nets break the antenna
  rule. Antenna repair after routing is out of the route stage: the stock
  repair stops at DPL-0036 with the fillers in the rows, and the incremental
  route after a repair in its own session crashed twice in the router's
  write-back. With the clock nets' non-default rule cleared it ran to zero
  markers but left 110 clock nets open (runs/route-3.rst, runs/route-4.rst).
- Metal density: Metal2 covers 29.6% of the die against 35%, and ten 800 um
  windows hold under 25% of Metal2, Metal3 or Metal4 (run signoff-1b, after
  the fill was put on the 5 nm grid).
- The clock trunks from the pads are at minimum width (the double-width rule
  covers only the trees' own nets), and 16 cell supply pins on Metal1 carry
  more than 35% of DCCURRENTDENSITY at the workload's peak.
- `routing:top_layer` counts the ports' bond-pad pins on TopMetal2 as nets
  above Metal5; the row starts with 'tool:', and `make signal-layers` stands
  in and passes.
- `make signoff` has not yet run from a clean checkout in one go; its stages
  ran in turn, each from the stored database of the one before.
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
| `make signoff` | `make chip`, then the whole sign-off run and the project's checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make project-checks` | on the routed chip, each with its self-test: `scan-sim`, `reset-sim`, `utilization`, `clock-trunks`, `em`, `signal-layers` |
| `make -f flow/Makefile routed-picture` | runs/routed.png from the final database |
