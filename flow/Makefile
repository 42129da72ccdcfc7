# Run from the repository root: make -f flow/Makefile place
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PYTHON ?= python3
VARIANT ?= base
WORK := $(ROOT)/build/flow
FLOORPLAN := $(WORK)/floorplan/$(VARIANT)
RESULTS := $(WORK)/results/ihp-sg13g2/strait_brf/$(VARIANT)
REPORTS := $(WORK)/reports/ihp-sg13g2/strait_brf/$(VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) FLOORPLAN_DIR=$(FLOORPLAN) $(FLOW_ARGS)
STAGE = cd $(ROOT) && $(PYTHON) scripts/stage.py
FLOORPLAN_CHECK = openroad -python -no_init -exit $(ROOT)/scripts/check_floorplan.py
PAD_LIST = openroad -python -no_init -exit $(ROOT)/scripts/pad_list.py

RTL = rtl constraints
HOOKS = flow/config.mk flow/layer_rc.tcl flow/preserve.tcl flow/pads.tcl flow/scan.tcl flow/macros.tcl \
  flow/notch.tcl flow/pdn.tcl

.PHONY: synth floorplan place check picture congestion pads-doc
.PHONY: run-synth run-floorplan run-place

# stages rerun when the content of their inputs changes
synth:
	$(STAGE) synth-$(VARIANT) --in $(RTL) flow/config.mk --out $(RESULTS)/1_synth.odb \
	  -- $(MAKE) -f flow/Makefile run-synth

floorplan: synth
	$(STAGE) floorplan-$(VARIANT) --in flow/floorplan.py $(HOOKS) $(RESULTS)/1_2_yosys.v \
	  $(RESULTS)/1_synth.sdc --out $(RESULTS)/2_floorplan.odb \
	  -- $(MAKE) -f flow/Makefile run-floorplan

place: floorplan
	$(STAGE) place-$(VARIANT) --in flow/config.mk flow/layer_rc.tcl flow/repair.tcl flow/unchain.tcl $(RESULTS)/2_floorplan.odb \
	  $(RESULTS)/2_floorplan.sdc --out $(RESULTS)/3_place.odb \
	  -- $(MAKE) -f flow/Makefile run-place

run-synth:
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

run-floorplan:
	$(PYTHON) $(ROOT)/flow/floorplan.py $(FLOORPLAN) --doc $(FLOORPLAN)/pads.rst
	$(ORFS) do-floorplan

# Setup repair runs at placement too, and its result stands in for 3_place,
# so that placed timing shows the design rather than unsized fanout buffers.
run-place:
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/repair.tcl RUN_LOG_NAME_STEM=3_6_brf_repair

# gate on the placed database
check: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/report.tcl RUN_LOG_NAME_STEM=brf_check \
	  BRF_IMAGE=$(REPORTS)/placed.png
	$(FLOORPLAN_CHECK) $(RESULTS)/3_place.odb --self-test
	$(FLOORPLAN_CHECK) $(RESULTS)/3_place.odb
	$(PAD_LIST) $(RESULTS)/3_place.odb --ring --self-test
	$(PAD_LIST) $(RESULTS)/3_place.odb --ring --out $(REPORTS)/pads.rst --compare $(ROOT)/doc/pads.rst

# The pad list comes from the final database, so that it shows the scan chains.
# The placed design's check above compares its pads alone.
pads-doc: final
	$(PAD_LIST) $(SCAN_RESULTS)/6_final.odb --out $(ROOT)/doc/pads.rst

# after check, which draws the picture
picture:
	SOURCE=$(REPORTS)/placed.png TARGET=$(ROOT)/runs/placed.png QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r $(ROOT)/flow/picture.py

# global route of the placed design, for its overflow only
congestion: place
	$(ORFS) run RUN_SCRIPT=$(ROOT)/flow/congestion.tcl RUN_LOG_NAME_STEM=brf_congestion

# the stitched chip, from the placed database to GDS
SCAN_FLOORPLAN := $(WORK)/floorplan/scan
SCAN_RESULTS := $(WORK)/results/ihp-sg13g2/strait_brf/scan
SCAN_REPORTS := $(WORK)/reports/ihp-sg13g2/strait_brf/scan
SCAN_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/chip.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=scan FLOORPLAN_DIR=$(SCAN_FLOORPLAN) $(FLOW_ARGS)
ROUTE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/detail_route.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=scan FLOORPLAN_DIR=$(SCAN_FLOORPLAN) $(FLOW_ARGS)
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/eco.mk \
  WORK_HOME=$(WORK) FLOW_VARIANT=scan FLOORPLAN_DIR=$(SCAN_FLOORPLAN) $(FLOW_ARGS)
CHIP_CONFIG = flow/config.mk flow/chip.mk
CTS_CONFIG = $(CHIP_CONFIG) flow/cts.mk
ROUTE_CONFIG = $(CTS_CONFIG) flow/route.mk

.PHONY: stitch cts grt-route grt route-dr route eco drc final gds run-stitch run-cts run-grt-route run-grt run-route-dr run-route run-eco run-drc run-final run-gds

stitch: place
	$(STAGE) stitch --in $(CHIP_CONFIG) flow/stitch.tcl flow/scan_stitch.tcl flow/scan_links.tcl flow/output_registers.tcl \
	  constraints scripts/scan_shift_sim.py $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc \
	  --out $(SCAN_RESULTS)/3_place.odb -- $(MAKE) -f flow/Makefile run-stitch

cts: stitch
	$(STAGE) cts --in $(CTS_CONFIG) flow/sram_clock.tcl flow/cts.tcl flow/clock_fanout.tcl flow/clock_balance.tcl flow/unchain.tcl flow/hold.tcl \
	  constraints \
	  $(SCAN_RESULTS)/3_place.odb --out $(SCAN_RESULTS)/4_cts.odb -- $(MAKE) -f flow/Makefile run-cts

# Global route in two stages: the stock route with the first repair and the
# removal of rebuffer strings, and the last repairs with their incremental
# routes. The second is the one that changes most often, and it starts from
# the first one's saved database.
grt-route: cts
	$(STAGE) grt-route --in $(ROUTE_CONFIG) flow/global_route.tcl flow/grt_unchain.tcl \
	  flow/unchain.tcl flow/clock_ndr.tcl \
	  $(SCAN_RESULTS)/4_cts.odb --out $(SCAN_RESULTS)/5_1_grt_unchained.odb \
	  $(SCAN_RESULTS)/5_1_grt_unchained.sdc -- $(MAKE) -f flow/Makefile run-grt-route

grt: grt-route
	$(STAGE) grt --in $(ROUTE_CONFIG) flow/grt_finish.tcl flow/grt_final.tcl flow/grt_overflow.tcl \
	  flow/unchain.tcl flow/cts_report.tcl \
	  $(SCAN_RESULTS)/5_1_grt_unchained.odb $(SCAN_RESULTS)/5_1_grt_unchained.sdc \
	  --out $(SCAN_RESULTS)/5_1_grt.odb -- $(MAKE) -f flow/Makefile run-grt

# Detailed routing is a stage of its own, so that the antenna rounds after
# it restart from its saved database.
route-dr: grt
	$(STAGE) route-dr --in $(ROUTE_CONFIG) flow/detail_route.mk flow/route_fill.tcl flow/route_save.tcl \
	  $(SCAN_RESULTS)/5_1_grt.odb --out $(SCAN_RESULTS)/5_2_route_dr.odb -- $(MAKE) -f flow/Makefile run-route-dr

route: route-dr
	$(STAGE) route --in $(ROUTE_CONFIG) flow/detail_route.mk flow/antennas.tcl flow/eco_common.tcl \
	  flow/clock_ndr.tcl $(SCAN_RESULTS)/5_2_route_dr.odb \
	  --out $(SCAN_RESULTS)/5_3_fillcell.odb -- $(MAKE) -f flow/Makefile run-route

eco: route
	$(STAGE) eco --in $(ROUTE_CONFIG) flow/detail_route.mk flow/eco.mk flow/eco_common.tcl flow/eco_extract.tcl \
	  flow/eco.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/clock_ndr.tcl flow/antennas.tcl flow/eco_compare.tcl \
	  flow/sram_inputs.tcl constraints \
	  $(SCAN_RESULTS)/5_3_fillcell.odb $(SCAN_RESULTS)/5_1_grt.sdc \
	  --out $(SCAN_RESULTS)/5_route.odb $(SCAN_RESULTS)/5_route.sdc -- $(MAKE) -f flow/Makefile run-eco

# The router's last markers after the eco, if any, are mended by one more
# round on the eco's database (flow/drc_round.tcl), and an antenna round
# follows, because the new wires can break the ratio (three nets in run
# signoff-17). The stage keys on the eco stage's stamp, because it writes
# 5_route.odb in place for the final stage.
drc: eco
	$(STAGE) drc --in flow/eco.mk flow/drc_round.tcl flow/antennas.tcl flow/eco_common.tcl flow/clock_ndr.tcl \
	  build/stamps/eco.sha256 --out $(SCAN_RESULTS)/5_4_eco_out.odb $(SCAN_RESULTS)/5_route.odb \
	  -- $(MAKE) -f flow/Makefile run-drc

final: drc
	$(STAGE) final --in $(ROUTE_CONFIG) $(SCAN_RESULTS)/5_route.odb \
	  --out $(SCAN_RESULTS)/6_final.odb $(SCAN_RESULTS)/6_final.gds -- $(MAKE) -f flow/Makefile run-final

gds: final
	$(STAGE) finish --in flow/finish.py scripts/floorplan_tcl.py $(SCAN_RESULTS)/6_final.gds \
	  $(SCAN_FLOORPLAN)/floorplan.tcl --out $(SCAN_RESULTS)/strait_brf.gds -- $(MAKE) -f flow/Makefile run-gds

# the stitched copy starts from the placed database of the base variant
run-stitch:
	mkdir -p $(SCAN_RESULTS) $(SCAN_FLOORPLAN)
	cp $(FLOORPLAN)/floorplan.tcl $(FLOORPLAN)/floorplan.mk $(SCAN_FLOORPLAN)/
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(RESULTS)/1_2_yosys.v $(SCAN_RESULTS)/
	$(SCAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/stitch.tcl RUN_LOG_NAME_STEM=3_7_scan_stitch
	$(PYTHON) $(ROOT)/scripts/scan_shift_sim.py --netlist $(SCAN_RESULTS)/3_scan.v \
	  --chains $(SCAN_RESULTS)/chains.txt --work $(ROOT)/build/scan_sim_stitch

# Hold of the divided clocks is repaired in a session for each corner. No
# diodes go beside the SRAM pins: the SRAMs' LEFs give every input's gate area
# and every output's diffusion, so check_antennas and the repairs after global
# and detailed routing see those nets (runs/signoff-12.rst).
run-cts:
	$(SCAN_ORFS) do-4_1_cts do-4_cts
	$(SCAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/hold.tcl RUN_LOG_NAME_STEM=4_2_hold
	$(SCAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/hold.tcl RUN_LOG_NAME_STEM=4_3_hold_fast CORNERS=fast
	$(SCAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/hold.tcl RUN_LOG_NAME_STEM=4_4_hold_slow CORNERS=slow
	$(SCAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/cts_report.tcl RUN_LOG_NAME_STEM=brf_4_cts_report_slow \
	  BRF_STAGE=4_cts CORNERS=slow
	$(SCAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/cts_report.tcl RUN_LOG_NAME_STEM=brf_4_cts_report_fast \
	  BRF_STAGE=4_cts CORNERS=fast

run-grt-route:
	$(SCAN_ORFS) do-5_1_grt
	$(SCAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/grt_unchain.tcl RUN_LOG_NAME_STEM=5_1_grt_unchain
	cp $(SCAN_RESULTS)/5_1_grt.odb $(SCAN_RESULTS)/5_1_grt_unchained.odb
	cp $(SCAN_RESULTS)/5_1_grt.sdc $(SCAN_RESULTS)/5_1_grt_unchained.sdc

run-grt:
	cp $(SCAN_RESULTS)/5_1_grt_unchained.odb $(SCAN_RESULTS)/5_1_grt.odb
	cp $(SCAN_RESULTS)/5_1_grt_unchained.sdc $(SCAN_RESULTS)/5_1_grt.sdc
	$(SCAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/grt_finish.tcl RUN_LOG_NAME_STEM=5_1_grt_finish
	$(SCAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/grt_final.tcl RUN_LOG_NAME_STEM=5_1_grt_final
	$(SCAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/cts_report.tcl RUN_LOG_NAME_STEM=brf_5_1_grt_report_slow \
	  BRF_STAGE=5_1_grt CORNERS=slow
	$(SCAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/cts_report.tcl RUN_LOG_NAME_STEM=brf_5_1_grt_report_fast \
	  BRF_STAGE=5_1_grt CORNERS=fast

# Antenna repair in rounds of its own after detailed routing: run signoff-8's
# route left 132 nets over the ratio that the global-route repair had not
# foreseen. A second round takes what the first one's new wires broke.
ANTENNA_ROUND = $(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/antennas.tcl RUN_LOG_NAME_STEM=$(1)_antennas \
	  BRF_ANTENNA_IN=$(2) BRF_ANTENNA_OUT=$(3) BRF_ANTENNA_REPORT=$(1)_antennas

run-route-dr:
	$(ROUTE_ORFS) do-5_2_route
	cp $(SCAN_RESULTS)/5_2_route.odb $(SCAN_RESULTS)/5_2_route_dr.odb

run-route:
	cp $(SCAN_RESULTS)/5_2_route_dr.odb $(SCAN_RESULTS)/5_2_route.odb
	$(call ANTENNA_ROUND,5_2_1,5_2_route.odb,5_2_route_antennas_1.odb)
	$(call ANTENNA_ROUND,5_2_2,5_2_route_antennas_1.odb,5_2_route_antennas.odb)
	cp $(SCAN_RESULTS)/5_2_route_antennas.odb $(SCAN_RESULTS)/5_2_route.odb
	$(ROUTE_ORFS) do-5_3_fillcell

# Repair on extracted parasitics, then the changed nets are routed again.
# Scan link hold is repaired in the shift mode at each sign-off corner alone
# (flow/eco_hold.tcl), between the repair and the route.
# A second round runs only when the first leaves a clock's worst slack below
# the route stage's and the margin. In run signoff-5 an unconditional second
# round detoured the nets that it resized (one from 815 um of wire at the
# route stage to 1,670 and 1,718 um), and the slow corner's misses grew from
# 82 endpoints to 365. In run signoff-18 the first round's fanout repair
# split a net that an antenna diode had taken to nine loads, at its driver,
# and the routed split cost the stream buffers' paths 0.55 ns (+0.319 to
# -0.235 ns), which the round's own view, with no wires on new nets, missed.
ECO_ROUND = $(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco$(1)_extract \
	  BRF_ECO_IN=$(2) BRF_ECO_DIR=eco$(1) && \
	$(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco$(1)_repair \
	  BRF_ECO_IN=$(2) BRF_ECO_DIR=eco$(1) BRF_ECO_ROUND=$(1) && \
	$(foreach corner,slow typ fast,$(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco$(1)_hold_$(corner) BRF_ECO_DIR=eco$(1) CORNERS=$(corner) && ) \
	$(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco$(1)_route \
	  BRF_ECO_DIR=eco$(1) BRF_ECO_OUT=$(3)

# the eco route's own antennas, then worst slack against the routed input
ECO_COMPARE = $(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/eco_compare.tcl RUN_LOG_NAME_STEM=5_4_eco_compare$(1) \
	  BRF_ECO_FINAL=5_route.odb BRF_ECO_DIR=eco1

run-eco:
	rm -f $(SCAN_REPORTS)/eco1_drc.rpt $(SCAN_REPORTS)/5_4_1_antennas_drc.rpt $(SCAN_REPORTS)/5_4_2_antennas_drc.rpt \
	  $(SCAN_REPORTS)/eco2_drc.rpt $(SCAN_REPORTS)/5_4_3_antennas_drc.rpt $(SCAN_REPORTS)/5_4_4_antennas_drc.rpt
	$(call ECO_ROUND,1,5_3_fillcell.odb,5_4_eco.odb)
	$(call ANTENNA_ROUND,5_4_1,5_4_eco.odb,5_4_eco_antennas_1.odb)
	$(call ANTENNA_ROUND,5_4_2,5_4_eco_antennas_1.odb,5_route.odb)
	if ! $(call ECO_COMPARE,); then \
	  $(call ECO_ROUND,2,5_route.odb,5_4_eco2.odb) && \
	  $(call ANTENNA_ROUND,5_4_3,5_4_eco2.odb,5_4_eco2_antennas_1.odb) && \
	  $(call ANTENNA_ROUND,5_4_4,5_4_eco2_antennas_1.odb,5_route.odb) && \
	  $(call ECO_COMPARE,_2); \
	fi
	$(SCAN_ORFS) do-5_route.sdc

# the markers of the eco stage's last detailed route
run-drc:
	# 5_route.odb is the eco's own only until this stage has written it once
	if [ ! -f $(SCAN_RESULTS)/5_4_eco_out.odb ] || [ $(ROOT)/build/stamps/eco.sha256 -nt $(SCAN_RESULTS)/5_4_eco_out.odb ]; then \
	  cp $(SCAN_RESULTS)/5_route.odb $(SCAN_RESULTS)/5_4_eco_out.odb; fi
	markers=$$(ls -t $(SCAN_REPORTS)/5_4_4_antennas_drc.rpt $(SCAN_REPORTS)/5_4_3_antennas_drc.rpt \
	  $(SCAN_REPORTS)/eco2_drc.rpt $(SCAN_REPORTS)/5_4_2_antennas_drc.rpt $(SCAN_REPORTS)/5_4_1_antennas_drc.rpt \
	  $(SCAN_REPORTS)/eco1_drc.rpt 2>/dev/null | head -1); \
	test -n "$$markers" || { echo "drc: the eco stage left no router report"; exit 1; }; \
	$(ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/drc_round.tcl RUN_LOG_NAME_STEM=5_5_drc \
	  BRF_DRC_IN=5_4_eco_out.odb BRF_DRC_OUT=5_5_drc.odb BRF_DRC_REPORT=5_5_drc BRF_DRC_MARKERS=$$markers
	$(call ANTENNA_ROUND,5_5_1,5_5_drc.odb,5_route.odb)

run-final:
	$(SCAN_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(SCAN_ORFS) do-gds

run-gds:
	$(PYTHON_EXE) $(ROOT)/flow/finish.py $(SCAN_RESULTS)/6_final.gds $(SCAN_RESULTS)/strait_brf.gds \
	  --floorplan $(SCAN_FLOORPLAN)/floorplan.tcl

# picture of the routed chip, committed as runs/routed.png
.PHONY: routed-picture
routed-picture: final
	$(SCAN_ORFS) run RUN_SCRIPT=$(ROOT)/flow/routed_picture.tcl RUN_LOG_NAME_STEM=brf_routed_picture \
	  BRF_IMAGE=$(SCAN_REPORTS)/routed.png
	SOURCE=$(SCAN_REPORTS)/routed.png TARGET=$(ROOT)/runs/routed.png QT_QPA_PLATFORM=offscreen \
	  klayout -zz -r $(ROOT)/flow/picture.py
