PYTHON ?= python3
JOBS ?= 8
SIGNOFF = signoff run signoff/strait_brf.toml
STAGE = $(PYTHON) scripts/stage.py
PLACED = build/flow/results/ihp-sg13g2/strait_brf/base/3_place.odb

.PHONY: all test cases model-test unit bench coverage mutants function synth floorplan place check-place congestion early \
	chip signoff signoff-run project-checks layout-checks scan-sim bist-sim netlist-sim reset-sim utilization clock-trunks em signal-layers scan-capture notch antenna-strict clean

all: place

# reference model and its cases
cases:
	$(STAGE) cases --in model tests/model --out tests/cases/workload/out.hex \
	  -- $(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m pytest -q tests/model

# correlator and refit unit benches against the model
unit:
	$(PYTHON) tb/unit/run_corr.py
	$(PYTHON) tb/unit/run_refit.py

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

# the netlist and layout checks run beside the sign-off, and em reads its ir output after it
signoff: chip
	status=0; $(MAKE) -k -j 2 signoff-run layout-checks || status=1; $(MAKE) em || status=1; exit $$status

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures
signoff-run:
	$(SIGNOFF) -j $(JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS)

# project checks on the final netlist and database
project-checks: layout-checks em

layout-checks: scan-sim scan-capture bist-sim reset-sim utilization clock-trunks signal-layers notch

# netlist simulations of the final netlist: every scan chain shifted at 40 ns,
# one capture against the RTL, and both March tests on the 13 SRAMs over SPI
NETLIST ?= $(CHIP)/6_final.v
CHAINS ?= $(CHIP)/chains.txt

netlist-sim: scan-sim scan-capture bist-sim

scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py --self-test --netlist $(NETLIST) --chains $(CHAINS) \
	  --work build/checks/scan_sim_self
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(NETLIST) --chains $(CHAINS) --work build/checks/scan_sim

scan-capture:
	$(PYTHON) scripts/scan_shift_sim.py --self-test --capture --netlist $(NETLIST) --chains $(CHAINS) \
	  --work build/checks/scan_capture_self
	$(PYTHON) scripts/scan_shift_sim.py --capture --netlist $(NETLIST) --chains $(CHAINS) \
	  --work build/checks/scan_capture

bist-sim:
	$(PYTHON) scripts/bist_sim.py --self-test --netlist $(NETLIST) --work build/checks/bist_sim_self
	$(PYTHON) scripts/bist_sim.py --netlist $(NETLIST) --work build/checks/bist_sim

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
EM_TEXT ?= build/reports/em.txt
EM_RUN ?=

em:
	openroad -python -no_init -exit scripts/check_em.py $(SIGNOFF_OUT)/ir --odb $(CHIP)/6_final.odb --self-test
	openroad -python -no_init -exit scripts/check_em.py $(SIGNOFF_OUT)/ir --odb $(CHIP)/6_final.odb \
	  --text $(EM_TEXT) --run "$(EM_RUN)"
	openroad -python -no_init -exit scripts/check_clock_trunks.py $(CHIP)/6_final.odb --append $(EM_TEXT)

# nothing but the notch's own fill cell may lie in the notch of the final GDS
CHIP_FLOORPLAN = build/flow/floorplan/scan/floorplan.tcl

notch:
	$(PYTHON_EXE) scripts/check_notch.py --self-test
	$(PYTHON_EXE) scripts/check_notch.py $(CHIP)/strait_brf.gds --floorplan $(CHIP_FLOORPLAN)

# the kit's antenna deck with a driver or diode counted only from the layer that joins it,
# kept out of test and project-checks because it takes over half an hour on the chip
antenna-strict:
	$(PYTHON_EXE) scripts/antenna_strict.py --self-test --work build/checks/antenna_strict_self
	$(PYTHON_EXE) scripts/antenna_strict.py $(CHIP)/strait_brf.gds --top strait_brf --work build/checks/antenna_strict

clean:
	rm -rf build/flow build/signoff build/stamps build/unit

# hand-off views of the routed chip, from the last make signoff
HANDOFF ?= build/handoff
HANDOFF_ODB = $(CHIP)/6_final.odb
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES = func shift bist
PAD_LIST = openroad -python -no_init -exit scripts/pad_list.py

.PHONY: handoff handoff-gds handoff-views handoff-liberty handoff-spef handoff-sdc pads-check

handoff: handoff-gds handoff-views handoff-liberty handoff-spef handoff-sdc pads-check
	$(PYTHON) scripts/check_handoff.py --self-test
	$(PYTHON) scripts/check_handoff.py $(HANDOFF) --def $(CHIP)/6_final.def

handoff-gds:
	test -s $(CHIP)/strait_brf.gds
	mkdir -p $(HANDOFF)/gds
	cp $(CHIP)/strait_brf.gds $(HANDOFF)/gds/strait_brf.gds

handoff-views:
	test -s $(HANDOFF_ODB)
	mkdir -p $(HANDOFF)/lef $(HANDOFF)/netlist $(HANDOFF)/logs
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF) \
	  openroad -no_init -exit flow/handoff_views.tcl > $(HANDOFF)/logs/views.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/views.log; exit 1; }

# one session for each corner, with that corner's views and parasitics alone
handoff-liberty:
	test -s $(HANDOFF_ODB)
	mkdir -p $(HANDOFF)/liberty $(HANDOFF)/logs
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef \
	    HANDOFF_SDC=constraints/func.sdc HANDOFF_LIB=$(HANDOFF)/liberty/strait_brf_$$corner.lib \
	    openroad -no_init -exit flow/handoff_liberty.tcl > $(HANDOFF)/logs/liberty_$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF)/logs/liberty_$$corner.log; exit 1; }; \
	done

handoff-spef:
	mkdir -p $(HANDOFF)/spef
	for corner in $(HANDOFF_CORNERS); do \
	  test -s $(SIGNOFF_OUT)/parasitics/$$corner.spef || { echo "no $$corner.spef in $(SIGNOFF_OUT)"; exit 1; }; \
	  cp $(SIGNOFF_OUT)/parasitics/$$corner.spef $(HANDOFF)/spef/strait_brf_$$corner.spef; \
	done

# the mode files source their neighbours, so the whole set goes
handoff-sdc:
	mkdir -p $(HANDOFF)/sdc/effective
	cp $(HANDOFF_MODES:%=constraints/%.sdc) constraints/*.tcl $(HANDOFF)/sdc/
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  if [ -s $(SIGNOFF_OUT)/timing/$$mode/$$corner/effective.sdc ]; then \
	    cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/effective.sdc $(HANDOFF)/sdc/effective/$${mode}_$$corner.sdc; \
	  fi; \
	done; done

pads-check:
	$(PAD_LIST) $(HANDOFF_ODB) --self-test
	$(PAD_LIST) $(HANDOFF_ODB) --out $(HANDOFF)/pads.rst --compare doc/pads.rst

# static drop excerpt and drop map from the last sign-off run's ir check
IR_RUN ?=
IR_TEXT ?= runs/ir.txt
IR_PICTURE ?= runs/ir-drop.png

.PHONY: ir-report

ir-report:
	$(PYTHON) scripts/ir_report.py --self-test
	$(PYTHON) scripts/ir_report.py $(SIGNOFF_OUT) --def $(CHIP)/6_final.def --text $(IR_TEXT) \
	  --picture $(IR_PICTURE) --run "$(IR_RUN)"
