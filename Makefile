PYTHON ?= python3
JOBS ?= 8
SIGNOFF = signoff run signoff/strait_brf.toml
STAGE = $(PYTHON) scripts/stage.py
PLACED = build/flow/results/ihp-sg13g2/strait_brf/base/3_place.odb

.PHONY: all test cases model-test unit bench coverage mutants function synth floorplan place check-place congestion early \
	chip signoff signoff-run project-checks scan-sim reset-sim utilization clock-trunks em signal-layers clean

all: place

# reference model and its cases
cases:
	$(STAGE) cases --in model tests/model --out tests/cases/workload/out.hex \
	  -- $(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/model

# correlator unit bench against the model
unit:
	$(PYTHON) tb/unit/run_corr.py

# top-level bench on the RTL, its coverage and mutants
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

mutants:
	$(SIGNOFF) --only mutants -j $(JOBS) --out build/signoff/mutants

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(JOBS) --out build/signoff/function

# physical flow through global placement
synth floorplan place:
	$(MAKE) -f flow/Makefile $@

# placed database against the constraints, the floorplan rules and the routing estimate
check-place: place
	$(MAKE) -f flow/Makefile check

congestion: place
	$(MAKE) -f flow/Makefile congestion

early: place
	$(SIGNOFF) --early $(PLACED) --out build/signoff/early

# what CI runs
test: model-test unit function check-place congestion early

# the routed chip, its GDS and the whole sign-off
CHIP = build/flow/results/ihp-sg13g2/strait_brf/scan
SIGNOFF_OUT = build/signoff/full

chip:
	$(MAKE) -f flow/Makefile gds

signoff: chip
	$(MAKE) -k signoff-run project-checks

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
signoff-run:
	$(SIGNOFF) -j $(JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# project checks on the final netlist and database
project-checks: scan-sim reset-sim utilization clock-trunks em signal-layers

scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py --self-test --netlist $(CHIP)/6_final.v --chains $(CHIP)/chains.txt \
	  --work build/checks/scan_sim_self
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(CHIP)/6_final.v --chains $(CHIP)/chains.txt \
	  --work build/checks/scan_sim

reset-sim:
	$(PYTHON) scripts/reset_xsim.py --self-test --netlist $(CHIP)/6_final.v --work build/checks/reset_sim_self
	$(PYTHON) scripts/reset_xsim.py --netlist $(CHIP)/6_final.v --work build/checks/reset_sim

utilization:
	openroad -python -no_init -exit scripts/check_utilization.py $(CHIP)/3_place.odb --self-test
	openroad -python -no_init -exit scripts/check_utilization.py $(CHIP)/3_place.odb

clock-trunks:
	openroad -python -no_init -exit scripts/check_clock_trunks.py $(CHIP)/6_final.odb --self-test
	openroad -python -no_init -exit scripts/check_clock_trunks.py $(CHIP)/6_final.odb

# stands in for the sign-off's top-layer item, which counts the ports' bond pads
signal-layers:
	openroad -python -no_init -exit scripts/check_signal_layers.py $(CHIP)/6_final.odb --self-test
	openroad -python -no_init -exit scripts/check_signal_layers.py $(CHIP)/6_final.odb

# reads the per-segment currents of the last sign-off run's ir check, whatever
# its verdict; the script fails when they are missing
em:
	openroad -python -no_init -exit scripts/check_em.py $(SIGNOFF_OUT)/ir --odb $(CHIP)/6_final.odb --self-test
	openroad -python -no_init -exit scripts/check_em.py $(SIGNOFF_OUT)/ir --odb $(CHIP)/6_final.odb

clean:
	rm -rf build/flow build/signoff build/stamps build/unit
