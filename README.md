# Strait-BRF

Strait-BRF is a hyperspectral band-registration processor for push-broom
sorting cameras, built as one flat chip in IHP SG13G2. It takes sensor frames
of up to 1024 pixels by 128 bands of 12 bits, corrects keystone and smile by
bilinear resampling with per-band polynomials, bins the bands in pairs and
sends 64 bands out. A correlator measures keystone and smile from the image
and a refit stage updates the polynomials. The core clock is 133.33 MHz; the
chip has 13 SRAMs and 82 pads on an L-shaped core, with the notch at the
north-east corner kept free for an analog block.

<img src="runs/routed.png" alt="routed layout" width="360">

The picture is the final database of run signoff-18, on main's RTL (drawn
by flow/routed_picture.tcl and flow/picture.py, the recipe of `make -f
flow/Makefile routed-picture`).

**Release 1.0 is not signed off.** It is tag `release-1.0`, cut from run
signoff-12, whose stages were built by the flow of commit 38313a0 and whose
`make signoff` ran at commit a8ea836 (the same flow, with the pending list of
that run). Its sign-off ends `SIGNOFF OPEN` with three items open: one scan
link 0.019 ns short of hold in `shift` at the fast corner, one clock pin at
161.84 ps against 150 ps at typical, and the tool's `top_layer` item, which
counts the bond-pad pins. `signoff run --release` on the same database ends
`SIGNOFF FAIL` on the same three items, because the release bars allow nothing
to be open. The hand-off read-back check fails on two clock buffers
that drive nothing (see Open). The run, its verdicts and the release targets
are recorded in runs/signoff-12.rst and runs/release-1.0.rst.

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and pads in [doc/interface.rst](doc/interface.rst) and
[doc/pads.rst](doc/pads.rst), the integration notes in
[doc/integration.rst](doc/integration.rst) and the review findings in
[doc/design_review.rst](doc/design_review.rst).

## Targets and results

The table is release 1.0's. Every figure of the routed chip comes from run
signoff-12: `make signoff JOBS=12 SIGNOFF_ARGS=--record` at commit a8ea836
(stages of commit 38313a0's flow), its sign-off run and its project checks,
and the release targets on the same database (runs/release-1.0.rst). Main's
RTL has changed since (see Status), and its figures from run signoff-18 are
in runs/signoff-18.rst and runs/signoff.csv.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Frame accepted (first pixel in to last pixel stored) | at most 87,400 cycles | 87,381 | bench `workload` |
| Drain (last input pixel to last binned pixel, at the pads) | at most 2,100 cycles | 1,405 | bench `workload` |
| Bands refit in a frame | at least 26 | 26 | bench `workload` |
| Bench runs, RTL | all pass | 16 of 16 | `bench` |
| Bench runs on gates (synthesis and final netlists) | all pass | 22 of 22 | `gatesim` |
| Line and branch coverage | at least 90% | 97.6% and 96.2% | `coverage` |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 17 of 20 | `mutants` |
| Logic cells | about 62,600 (the sign-off's bar 1.5 times) | 63,022 logic cells, 8,555 flops | `size` |
| Utilization of the L | 53% at RTL freeze (`make utilization` allows 2 points) | 54.25% after scan stitching | `make utilization` |
| Scan chains | 8 of equal length, shift through every chain, capture as the RTL | 8 of 1,069 or 1,070 flops; shift through all 8 chains and one capture against the RTL (7,844 flops compared) pass on the final netlist | `make scan-sim`, `make scan-capture` |
| Memory BIST on the final netlist | both March tests pass on 13 SRAMs, planted faults reported | 14N and March X pass on good memories over SPI at 7.5 ns; a planted stuck cell and address fault are reported on `u_strip_6` and `u_work_ram` | `make bist-sim` |
| Global-route overflow | none | 0 after every repair | flow, grt stages |
| Detailed-route violations | none | 0 (route stage and eco route); DRC 0, LVS 27 of 27 | flow, `drc`, `lvs` |
| Setup, `func` and `bist`, slow / typical / fast | no negative slack | +0.166 / +2.219 / +2.801 ns | `slack` |
| Setup, `shift`, slow / typical / fast | no negative slack | +0.831 / +3.332 / +4.740 ns | `slack` |
| Recovery and removal | no negative slack | recovery +0.936 ns at slow, removal +0.369 ns at fast | `slack` |
| Hold, `func` and `bist`, slow / typical / fast | no negative slack | +0.250 / +0.146 / +0.063 ns | `slack` |
| Hold, `shift`, slow / typical / fast | no negative slack | +0.129 / +0.022 / **-0.019 ns** (1 of 26,957 endpoints) | `slack` |
| Slew, capacitance and fanout | within the limits | 28 of 28 items | `electrical` |
| Clock pin slew | at most 150 ps | **161.84 ps** at typical, 1 of 8,555 clock pins | `clocks` |
| Power on the workload's busy window | | 178.2 mW (core 104.5 mW, pads 73.6 mW) | `power` |
| Static IR drop per rail | at most 2% at 1.25 times the peak | VDD 1.164%, VSS 0.938% | `ir` (runs/ir.txt now holds signoff-18's: VDD 1.291%, VSS 1.074%) |
| Supply current density | at most 35% of the DC limit | 33.1% worst (a VSS Metal1 rail) | `make em` (runs/em.txt now holds signoff-18's) |
| Clock trunks | twice minimum width, current within 35% | pass | `make clock-trunks` |
| Antennas | no net over the ratio | none | `antenna` |
| Signal layers | no signal wire above Metal5 | pass (80,642 routed nets on Metal5 and below) | `make signal-layers` |
| Notch | no shape of the design outside its fill cell | pass (0 shapes) | `make notch` |

Slack figures are the sign-off's worst per mode and corner on the routed
chip with its extracted parasitics (slow 1.08 V and 125 C, typical 1.2 V and
25 C, fast 1.32 V and -40 C). The power figure uses the bench's `workload`
activity over its busiest frame, without glitches, in mode `func` at
typical.

## Status

Release 1.0 is cut from run signoff-12 and is not signed off. Its open items
are recorded in runs/release-1.0.rst, and signoff/pending now lists main's.

Main after the release mends six defects at the chip's ports, in the frame
store and in the correlator, each with a bench test that failed before the
mend (the specification lists them under Changes since freeze):

- The band store keeps its band lines in one ring of the ten strips, with a
  queue of up to eight waiting frames, so a frame of any geometry may follow
  a longer one at once (run `frame_starts`, case `geometry`).
- A frame abandoned by `sens_sof` stops its cut pair's streams, so
  `a_stream_owner` holds on legal input (run `frame_starts`, case `cuts`).
- An abandoned frame's correlator and refit work is dropped when the next
  frame starts, so it writes no coefficients and holds the engine no longer
  (run `handover`, case `abandon`).
- The correlator's clock gate stays enabled while a window copy or a store
  read is unfinished, so a frame cut while its band is still being copied
  no longer stops the correlator (run `handover`, case `copy_cuts`).
- The output port's registers take the core reset alone, so `pipe_reset`
  changes `out_pix`, `out_valid` and `out_sof` only at a rising `clk_div2`
  edge (a port timing check at the pins in every run, and run `resets`).
- The SPI registers stay in reset from `rst_n` until the next falling
  `spi_cs_n`, so a transfer cut by `rst_n` is ignored to its end. The release
  register `spi_armed` has a clock of its own, `spi_cs_n`, and the crossing
  entry for `rst_n` names it (run `resets`; constraints in
  runs/spi-clock-1.rst).

Run signoff-18 laid out this RTL from synthesis and ran the whole sign-off
(`make signoff JOBS=12 SIGNOFF_ARGS=--record` from a fresh clone at acabccd,
with the eco stage's second round from e50c118; runs/signoff-18.rst). Its
layout differs from signoff-17's in two inputs: a placement blockage under
the scratch SRAM, whose band held a quarter of the peak unit in signoff-17,
and a flow SDC in which `clk` also reaches `spi_armed`, so that its scan
links get a tree and hold repair. Global route then read -0.071 ns at slow
after its repair (signoff-17: -0.890 ns), and the routed database +0.113 ns.
The eco stage's first round lost 0.35 ns on the stream buffers of
`u_store.g_stream[0]`, because its fanout repair split a net that an
antenna diode had taken to nine loads at its driver; its compare stopped it,
and a second round that sizes cells alone, new in this run, ended at
-0.028 ns. That round's compare failed too, so the router-marker, final and
GDS recipes were run by hand on its database (`make -f flow/Makefile
run-drc run-final run-gds`) to judge it at sign-off; `make signoff` from a
clean clone stops at the eco stage.

The sign-off (`SIGNOFF FAIL`, 25 checks passed) passed bench, gatesim (24
of 24 on the synthesis and final netlists), coverage, mutants, equiv,
crossings, DRC, LVS (27 of 27), IR drop (1.03%), power (187.2 mW) and clocks
(every clock pin within 150 ps). No net is over the antenna ratio (the stage
after the eco now ends with an antenna round); the antenna check failed only
on signoff-17's pending row for it, which is removed. Hold in `shift` at
`spi_armed` and the peak unit's setup, signoff-17's misses, now pass. It
failed on:

- setup at slow in `func` and `bist`: -0.028 ns on 4 stream buffer
  registers of `u_store.g_stream[0]`;
- hold at fast in `func` and `bist`: -0.007 ns from `u_tx.present_sof` into
  `out_sof_q`, and in `shift` -0.010 ns from `sens_pix[7]` into
  `u_rx.cap_pix[7]`, which the eco's hold repair left in both rounds;
- electrical: 312.8 fF against 300 on `u_store.g_strip[8].captured[10]`,
  and nine loads against eight on the clock pad's output, where the tree
  stage put seven branch buffers (four in signoff-17, cause not traced).

Those misses stand in signoff/pending with their figures, and the rows of
signoff-17's misses that no longer fail are removed. The project checks
beside it passed (shift through all eight chains and one capture against the
RTL, both March tests over SPI, the four-state reset simulation, clock
trunks, signal layers, the notch and supply EM), with utilization open.

Closed:

- Specification, interface, pad list, integration notes and the review table
  (DR-1 to DR-12 and the second review's cases R2-1 to R2-4, each with its
  test or run). The documents also state the reference band's refit on a
  flat scene, how BIST status is cleared, when the refit registers are
  taken, what a frame below `REFIT_MIN_LENGTH` measures, which counters the
  reset bits clear, the unmapped addresses, the `COEF_DATA0` read and gaps in
  `sens_valid`.
- Bit-accurate reference model with 58 tests, and the generator of the
  bench's twelve cases in tests/cases/.
- The whole RTL at full size, frozen; the changes since freeze are listed in
  the specification with their reasons.
- The top-level bench through the pads (12 runs, 17 items), passing on the
  RTL of main. Its runs on the synthesis and final netlists pass on main's
  RTL in signoff-18's sign-off (24 of 24).
- The six mends above, with their tests.
- Constraints for `func`, `shift` and `bist`, and the flow SDC, with every
  exception matching a path (`exceptions`, `constrained` and `sdc` pass).
- The flow through GDS as staged targets that rerun when their inputs'
  content changes, and `make signoff` from a clean checkout to the verdict
  and the project checks (on main it stops at the eco stage's compare, see
  Open). No ECO patch or metal-only change of an earlier layout is kept:
  every layout result is built by the flow's stages from the RTL.
- On release 1.0's RTL (run signoff-12): setup at every corner in every mode
  on the routed chip (+0.166 ns at slow), with the correlator's peak divider,
  the column sampler's write data and the lanes' first stage registered for
  the second closure round (runs/signoff-12.rst); slew, capacitance and
  fanout within the limits, DRC and LVS clean, no net over the antenna
  ratio, no route overflow, static IR drop and supply current density within
  their limits, clock trunks at twice minimum width, and no signal wire above
  Metal5.
- On main's RTL (run signoff-18): DRC, static IR drop, no route overflow,
  no net over the antenna ratio, every clock pin within 150 ps of slew,
  hold in `shift` at `spi_armed` (the flow's SDC now lets `clk` reach it)
  and the peak unit's setup (the scratch SRAM's pocket keeps the unit above
  the macro). Release 1.0's hold miss in `shift` on the `out_clk` register's
  scan link no longer shows.
- The notch: no cell, wire, via or grid shape of the design in it, and its
  fill in the cell `strait_brf_notch_fill` (`make notch`).
- Netlist simulations of the final netlist: shift through all eight chains
  and one capture against the RTL, both March tests on all 13 SRAMs over SPI
  at 133.33 MHz with planted faults reported on the right SRAM, and the
  four-state reset simulation.
- Hand-off views, pad list check, IR and EM reports from run signoff-12
  (runs/release-1.0.rst).

Open:

- Signoff-18's misses listed in the status above: setup -0.028 ns on four
  stream buffer registers, hold -0.007 ns (`func`, `bist`) and -0.010 ns
  (`shift`) at fast, one flop output at 312.8 fF, and nine loads on the clock
  pad's output.
- The eco stage: its fanout repair counts an antenna diode as a load, and
  splits such a net at its driver with no wire on the new nets, which cost
  signoff-18 0.55 ns on one path; its second round regained part of it by
  sizing. A split that keeps each diode with the gate beside it, or a repair
  that reads the new nets' wires, was not tried. `make signoff` from a clean
  clone stops at the stage's compare, and signoff-18's last stages were run
  by hand.
- The hand-off read-back check fails on signoff-12's views: two buf_16 clock
  buffers of the tree stage (`clock_spread_21_0` and `_2`) drive nothing, so
  their nets have no wire and no parasitics. Main removes such buffers in the
  tree stage; `make handoff` was not run on signoff-17 or signoff-18.
- The clock trunks are laid afresh in every route after detailed routing.
  Main routes each one again along the guides of its last wires, which kept
  every trunk within 1% of its length in a rerun of signoff-14's last
  antenna round (runs/trunk-guides.rst). In signoff-17 that kept a short of
  `sens_clk_core` against a store net through every round, which the new
  router-marker stage after the eco removed by laying the trunk afresh. The
  macro tree's two first-level nets are 2.2 and 2.5 to 3.3 mm long without a
  repeater, so a detour of either moves a leaf by up to 0.5 ns at the fast
  corner; splitting them in the tree stage was not tried.
- `routing:top_layer` counts the ports' bond-pad pins on TopMetal2 as nets
  above Metal5; its row starts with 'tool:', and `make signal-layers` stands
  in and passes.
- The closure targets of +0.15 ns of setup at slow at the tree stage and at
  global route are met at the tree stage (signoff-14 +0.285 ns, signoff-15
  +0.258 ns) but in no global route (signoff-12 -0.097 ns, signoff-14
  -0.098 ns, signoff-15 -0.300 ns). Signoff-14's misses were all in the
  refit's fit registers, behind a nand3_1 on 0.079 pF, and main adds the
  fits' middle term in a cycle of its own (runs/refit-sum.rst); signoff-15,
  with that change, misses on `u_peak.numerator` behind an xnor2_1 on
  0.101 pF and on a stream buffer (runs/signoff-15.rst). Signoff-17 misses by
  -0.853 ns on 81 endpoints of the same unit, whose nets ran round the
  scratch SRAM (runs/signoff-17.rst). Signoff-18, with the scratch SRAM's
  pocket, misses the tree stage's target (-0.145 ns on the peak unit's
  `tracks`, behind a 0.88 ns hold delay cell on `sc_q[4]`) and reads
  -0.071 ns at global route (runs/signoff-18.rst).
- The eco stage's compare in release 1.0 fails a clock only when its slack
  falls below the lower of its figure before the stage and zero. On main
  after the release it fails a clock whose worst setup or hold gets worse and
  ends below the margin that the eco's repairs keep (0.1 ns of setup, 0.08 ns
  of hold). A loss above that margin still passes, which is short of the
  closure plan's failure on any loss: hold repair spends setup slack above its margin
  by design (signoff-12's `clk`: setup +0.187 to +0.166 ns, hold -0.072 to
  -0.019 ns).
- The strict antenna deck (`make antenna-strict`, the kit's deck with a
  driver or diode counted only from the layer that joins it) flags six gate
  shapes on signoff-12's GDS at ratios of 200.4 to 205.8 against 200, all
  within the 220 that may stand, and the target fails on any item (53 min).
- The parabola peak reads about half of a fractional shift on a whitened
  peak, so smile converges to 55 to 70% of its value (specification,
  Measurement accuracy).
- Mutants over all modules meet the bar with no margin (26 of 30, and 17 of
  20 in control logic, on commit d7713bc). The survivors are described in
  runs/mutants.rst. Run `refit_short` catches mutant 101 (the cross-power
  unit's `busy` out of reset) by a few cycles only, so a slower reference
  load would let it pass unnoticed.
- Utilization: the band store's ring brings the placement to 56.18% of the L,
  over the 53% +- 2 at RTL freeze. The die is held to the specification's
  area, so the L keeps its size, and the miss stands in signoff/pending under
  the project's own key `utilization`; `check-place` and `make utilization`
  print it as open.
- The band store's ring and frame queue replace the line counter that fixed
  DR-1. The new store is tested by the bench (case `geometry` and every run)
  and its bound is derived in the specification (Budgets, Band store), but
  the ring bound has no assertion in the RTL.
- The bench case `copy_cuts` reaches its condition (the cut frame's band
  taken while its windows are still copied) with about 11 cycles to spare,
  which only probe runs outside the bench showed; before the mend, frame 4's
  cut already stops the correlator, so frame 9's cut is tested alone only by
  a variant outside the committed case.
- Probes outside the bench found these, and no test covers them: a frame
  cut by `rx_reset` with refit on (its correlator work is dropped only when
  the next frame starts); the store's assertion `a_write_ready` fails at
  4 ns before reset under Verilator's random reset of all state
  (`+verilator+rand+reset+2`, which the sign-off's runs do not use); and the
  frame queue's mutant 90, which is argued in runs/mutants.rst but not
  proved.
- The chain part of `scripts/check_floorplan.py` runs only on a stitched
  database, which no target gives it, and it has no self-test of its own. It
  stopped with a TypeError when it sorted the chain ends; since the fix it
  traces all eight chains of signoff-12's stitched placement with no finding
  (the same run then fails its utilization item, which holds the unstitched
  placement to 53%).

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the IHP SG13G2
PDK under `$PDK_ROOT`.

## Test command

    make test

This is what CI runs (`.ci/run` installs what is missing, then calls it). It
runs the reference model's tests, the correlator's and the refit's unit
benches, `signoff run signoff/strait_brf.toml --only lock,design,bench`, the
mutants, the flow through global placement with its checks, `signoff run
--early` on the placed database and the floorplan check.

| Target | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's tests |
| `make unit` | the correlator's and the refit's unit benches against the model |
| `make bench` | the top-level bench through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow stages, rerun when their inputs' content changes |
| `make early` | `signoff run --early` on the placed database |
| `make check-place` | the floorplan and scan check on the placed database |
| `make chip` | the stitched chip through clock tree, routing, fill and seal ring to GDS |
| `make signoff` | `make chip`, then the whole sign-off run with the project's checks beside it, and `em` after it (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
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
