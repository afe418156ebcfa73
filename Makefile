# Aflao-KPF implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := gpl

NUM_CORES ?= 8
FLOW_DIR ?= build/flow
EARLY_DIR ?= build/signoff-early
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES ?= $(shell $(PYTHON) scripts/rtl_files.py)
CLOCK_PERIOD_PS ?= 1250
FUNC_SDC ?= constraints/kpf_func.sdc
SHIFT_SDC ?= constraints/kpf_shift.sdc

export FLOW_DIR NUM_CORES RTL_FILES CLOCK_PERIOD_PS FUNC_SDC SHIFT_SDC

STAMP := $(PYTHON) scripts/stamp.py
RUN_OPENROAD := $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit
LOGS := $(FLOW_DIR)/logs
SETUP := flow/setup.tcl
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ZIPPED_LIBS := $(wildcard $(KIT_LIB)/asap7sc7p5t_*_LVT_SS_nldm_2*.lib.gz $(KIT_LIB)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib.gz)
UNZIPPED_LIBS := $(patsubst $(KIT_LIB)/%.gz,$(FLOW_DIR)/lib/%,$(ZIPPED_LIBS))

.PHONY: synth floorplan pdn gpl place cts grt route eco eco-vt eco2 eco2-vt eco3 eco3-vt eco-hold route-fix check-route-fix-cases final gds views check-floorplan check-floorplan-cases picture clock-picture layout-picture early clean FORCE

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
gpl: $(FLOW_DIR)/3_gpl.odb
place: $(FLOW_DIR)/3_place.odb

# Unpack the slow Liberty for yosys and ABC
$(FLOW_DIR)/lib/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# Synthesis
$(FLOW_DIR)/synth.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl flow/abc_speed.script scripts/synth_report.py -- period=$(CLOCK_PERIOD_PS)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.sha $(UNZIPPED_LIBS)
	@mkdir -p $(LOGS)
	$(YOSYS) -q -l $(LOGS)/synth.log -c flow/synth.tcl
	$(PYTHON) scripts/synth_report.py $(FLOW_DIR)/synth_stat.json $(FLOW_DIR)/synth_cells.txt

# Floorplan, scan flop swap, macros, pins and taps
# MACRO_STACK_GAP is the space between stacked macros in um.
MACRO_STACK_GAP ?= 0.576
export MACRO_STACK_GAP

$(FLOW_DIR)/floorplan.sha: $(FLOW_DIR)/synth.v FORCE
	@$(STAMP) $@ $< $(SETUP) flow/floorplan.tcl flow/checks.tcl $(FUNC_SDC) -- stack_gap=$(MACRO_STACK_GAP)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(RUN_OPENROAD) -log $(LOGS)/1_floorplan.log flow/floorplan.tcl

# Power grid
$(FLOW_DIR)/pdn.sha: $(FLOW_DIR)/1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/pdn.tcl

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.sha
	$(RUN_OPENROAD) -log $(LOGS)/2_pdn.log flow/pdn.tcl

# Global placement, scan stitching and electrical repair
GPL_TIMING_DRIVEN ?= 1
GPL_REPAIR ?= 1
export GPL_TIMING_DRIVEN GPL_REPAIR

$(FLOW_DIR)/gpl.sha: $(FLOW_DIR)/2_pdn.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/place.tcl flow/scan.tcl flow/checks.tcl $(FUNC_SDC) -- threads=$(NUM_CORES) timing_driven=$(GPL_TIMING_DRIVEN) repair=$(GPL_REPAIR)

$(FLOW_DIR)/3_gpl.odb: $(FLOW_DIR)/gpl.sha
	STAGE=gpl $(RUN_OPENROAD) -log $(LOGS)/3_gpl.log flow/place.tcl

# Detailed placement and timing repair
$(FLOW_DIR)/place.sha: $(FLOW_DIR)/3_gpl.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/place.tcl flow/checks.tcl $(FUNC_SDC) -- threads=$(NUM_CORES)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.sha
	STAGE=detail $(RUN_OPENROAD) -log $(LOGS)/3_place.log flow/place.tcl

# Floorplan and scan targets on the placed database
check-floorplan: $(FLOW_DIR)/3_gpl.odb
	$(RUN_OPENROAD) -log $(LOGS)/report_floorplan.log flow/report_floorplan.tcl
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/floorplan_report.txt

# Each bad report in tests/cases must fail the floorplan check
check-floorplan-cases:
	@for report in tests/cases/floorplan_bad*.txt; do \
	  if $(PYTHON) scripts/check_floorplan.py $$report; then \
	    echo "check-floorplan-cases: $$report passed but must fail" >&2; exit 1; \
	  fi; \
	done
	@echo "check-floorplan-cases: every bad report failed"

# Floorplan picture from the placed database
picture: $(FLOW_DIR)/3_gpl.odb
	$(RUN_OPENROAD) -log $(LOGS)/draw_floorplan.log flow/draw_floorplan.tcl
	QT_QPA_PLATFORM=offscreen klayout -b -rd shapes=$(FLOW_DIR)/floorplan_shapes.txt \
	  -rd out=runs/floorplan.png -r scripts/draw_floorplan.py

# Clock tree picture from the final database
# CLOCK_PICTURE_DB names another routed database.
CLOCK_PICTURE_DB ?= $(FLOW_DIR)/6_final.odb
clock-picture: $(CLOCK_PICTURE_DB)
	CLOCK_PICTURE_DB=$< CLOCK_PICTURE_SHAPES=$(FLOW_DIR)/clock_shapes.txt \
	  $(RUN_OPENROAD) -log $(LOGS)/draw_clocks.log flow/draw_clocks.tcl
	QT_QPA_PLATFORM=offscreen klayout -b -rd shapes=$(FLOW_DIR)/clock_shapes.txt \
	  -rd out=runs/clocks.png -r scripts/draw_clocks.py

# Routed layout picture from the final GDS
layout-picture: $(FLOW_DIR)/6_final.gds
	QT_QPA_PLATFORM=offscreen klayout -b -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  -rd out=runs/layout.png -r scripts/draw_layout.py

# Constraints and taps by the sign-off command
early: $(FLOW_DIR)/3_gpl.odb
	$(SIGNOFF) run signoff/kpf.toml --early $< --out $(EARLY_DIR) -j $(NUM_CORES)

# Clock trees, hold repair and the macro clock taps
$(FLOW_DIR)/cts.sha: $(FLOW_DIR)/3_place.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/cts.tcl flow/scan_order.tcl flow/cts_repair.tcl flow/hold.tcl flow/checks.tcl $(FUNC_SDC) $(SHIFT_SDC) -- threads=$(NUM_CORES)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sha
	$(RUN_OPENROAD) -log $(LOGS)/4_cts.log flow/cts.tcl
	$(RUN_OPENROAD) -log $(LOGS)/4_cts_repair.log flow/cts_repair.tcl
	$(RUN_OPENROAD) -log $(LOGS)/4_cts_shift.log flow/hold.tcl

# Global routing and repair with routed wires
GRT_REPAIR ?= 0
export GRT_REPAIR

$(FLOW_DIR)/grt.sha: $(FLOW_DIR)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/route.tcl flow/checks.tcl flow/trunk_guides.tcl flow/trunks.tcl $(FUNC_SDC) -- threads=$(NUM_CORES) repair=$(GRT_REPAIR)

$(FLOW_DIR)/5_grt.odb: $(FLOW_DIR)/grt.sha
	STAGE=grt $(RUN_OPENROAD) -log $(LOGS)/5_grt.log flow/route.tcl

# Detailed routing
$(FLOW_DIR)/route.sha: $(FLOW_DIR)/5_grt.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/route.tcl -- threads=$(NUM_CORES)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.sha
	STAGE=drt $(RUN_OPENROAD) -log $(LOGS)/5_route.log flow/route.tcl

# Engineering change on the routed database
ECO_SETUP_MOVES ?= 100
ECO_REPAIR_DESIGN ?= 1
ECO_REROUTE ?= all
export ECO_SETUP_MOVES ECO_REPAIR_DESIGN ECO_REROUTE

$(FLOW_DIR)/eco.sha: $(FLOW_DIR)/5_route.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/eco.tcl flow/eco_slew.tcl flow/checks.tcl flow/trunk_guides.tcl $(FUNC_SDC) $(SHIFT_SDC) -- threads=$(NUM_CORES) setup_moves=$(ECO_SETUP_MOVES) repair_design=$(ECO_REPAIR_DESIGN) reroute=$(ECO_REROUTE)

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/eco.sha
	ECO_MODE=shift $(RUN_OPENROAD) -log $(LOGS)/5_eco_shift.log flow/eco.tcl
	ECO_MODE=design $(RUN_OPENROAD) -log $(LOGS)/5_eco_design.log flow/eco.tcl
	ECO_MODE=func $(RUN_OPENROAD) -log $(LOGS)/5_eco_func.log flow/eco.tcl
	ECO_MODE=route $(RUN_OPENROAD) -log $(LOGS)/5_eco_route.log flow/eco.tcl

# Threshold swaps on the routed database, which need no routing
VT_SETUP_MARGIN ?= 5
export VT_SETUP_MARGIN

$(FLOW_DIR)/eco_vt.sha: $(FLOW_DIR)/5_eco.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/eco_vt.tcl flow/checks.tcl $(FUNC_SDC) -- threads=$(NUM_CORES) setup_margin=$(VT_SETUP_MARGIN)

$(FLOW_DIR)/5_eco_vt.odb: $(FLOW_DIR)/eco_vt.sha
	VT_STAGE=extract $(RUN_OPENROAD) -log $(LOGS)/5_eco_vt_extract.log flow/eco_vt.tcl
	VT_STAGE=swap $(RUN_OPENROAD) -log $(LOGS)/5_eco_vt.log flow/eco_vt.tcl

# Later rounds of the engineering change and their threshold swaps
# Each mends what the previous round's route left (transition and hold
# misses, clock pins over the clock transition limit) and routes again.
# ECO_ROUNDS=2 or 3 takes that round's layout to the final stage.
ECO_ROUNDS ?= 1
ECO2_DESIGN_MARGIN ?= 20
ECO2_HOLD_MARGIN ?= 10
ECO3_DESIGN_MARGIN ?= 20
ECO3_HOLD_MARGIN ?= 10
export ECO_ROUNDS

define eco_round
$$(FLOW_DIR)/eco$(1).sha: $$(FLOW_DIR)/$(2) FORCE
	@$$(STAMP) $$@ $$< $$(SETUP) flow/eco.tcl flow/eco_slew.tcl flow/checks.tcl flow/trunk_guides.tcl $$(FUNC_SDC) $$(SHIFT_SDC) -- threads=$$(NUM_CORES) setup_moves=$$(ECO_SETUP_MOVES) repair_design=$$(ECO_REPAIR_DESIGN) reroute=$$(ECO_REROUTE) design_margin=$$(ECO$(1)_DESIGN_MARGIN) hold_margin=$$(ECO$(1)_HOLD_MARGIN)

$$(FLOW_DIR)/5_eco$(1).odb: $$(FLOW_DIR)/eco$(1).sha
	ECO_ROUND=$(1) ECO_MODE=shift ECO_DESIGN_MARGIN=$$(ECO$(1)_DESIGN_MARGIN) ECO_HOLD_MARGIN=$$(ECO$(1)_HOLD_MARGIN) \
	  $$(RUN_OPENROAD) -log $$(LOGS)/5_eco$(1)_shift.log flow/eco.tcl
	ECO_ROUND=$(1) ECO_MODE=design ECO_DESIGN_MARGIN=$$(ECO$(1)_DESIGN_MARGIN) ECO_HOLD_MARGIN=$$(ECO$(1)_HOLD_MARGIN) \
	  $$(RUN_OPENROAD) -log $$(LOGS)/5_eco$(1)_design.log flow/eco.tcl
	ECO_ROUND=$(1) ECO_MODE=func ECO_DESIGN_MARGIN=$$(ECO$(1)_DESIGN_MARGIN) ECO_HOLD_MARGIN=$$(ECO$(1)_HOLD_MARGIN) \
	  $$(RUN_OPENROAD) -log $$(LOGS)/5_eco$(1)_func.log flow/eco.tcl
	ECO_ROUND=$(1) ECO_MODE=route $$(RUN_OPENROAD) -log $$(LOGS)/5_eco$(1)_route.log flow/eco.tcl

$$(FLOW_DIR)/eco$(1)_vt.sha: $$(FLOW_DIR)/5_eco$(1).odb FORCE
	@$$(STAMP) $$@ $$< $$(SETUP) flow/eco_vt.tcl flow/checks.tcl $$(FUNC_SDC) -- threads=$$(NUM_CORES) setup_margin=$$(VT_SETUP_MARGIN)

$$(FLOW_DIR)/5_eco$(1)_vt.odb: $$(FLOW_DIR)/eco$(1)_vt.sha
	ECO_ROUND=$(1) VT_STAGE=extract $$(RUN_OPENROAD) -log $$(LOGS)/5_eco$(1)_vt_extract.log flow/eco_vt.tcl
	ECO_ROUND=$(1) VT_STAGE=swap $$(RUN_OPENROAD) -log $$(LOGS)/5_eco$(1)_vt.log flow/eco_vt.tcl

eco$(1): $$(FLOW_DIR)/5_eco$(1).odb
eco$(1)-vt: $$(FLOW_DIR)/5_eco$(1)_vt.odb
endef
$(eval $(call eco_round,2,5_eco_vt.odb))
$(eval $(call eco_round,3,5_eco2_vt.odb))

# Fill, netlist, parasitics and final timing
LAST_ECO := $(FLOW_DIR)/$(if $(filter 1,$(ECO_ROUNDS)),5_eco_vt.odb,5_eco$(ECO_ROUNDS)_vt.odb)

# Last hold repair, with only the new buffers' nets routed
ECO_LAST_HOLD_MARGIN ?= 6

$(FLOW_DIR)/eco_hold.sha: $(LAST_ECO) FORCE
	@$(STAMP) $@ $< $(SETUP) flow/eco_hold.tcl flow/checks.tcl flow/trunk_guides.tcl $(FUNC_SDC) -- threads=$(NUM_CORES) rounds=$(ECO_ROUNDS) hold_margin=$(ECO_LAST_HOLD_MARGIN)

$(FLOW_DIR)/5_eco_hold.odb: $(FLOW_DIR)/eco_hold.sha
	ECO_HOLD_MARGIN=$(ECO_LAST_HOLD_MARGIN) $(RUN_OPENROAD) -log $(LOGS)/5_eco_hold.log flow/eco_hold.tcl

eco-hold: $(FLOW_DIR)/5_eco_hold.odb

# Mend the violations that the last detailed route left, by routing the
# nets that the router's report names again
$(FLOW_DIR)/route_fix.sha: $(FLOW_DIR)/5_eco_hold.odb FORCE
	@$(STAMP) $@ $< $(FLOW_DIR)/reports/5_eco_hold_drc.rpt $(SETUP) flow/route_fix.tcl flow/checks.tcl flow/trunk_guides.tcl -- threads=$(NUM_CORES) rounds=$(ECO_ROUNDS)

$(FLOW_DIR)/5_route_fix.odb: $(FLOW_DIR)/route_fix.sha
	$(RUN_OPENROAD) -log $(LOGS)/5_route_fix.log flow/route_fix.tcl

route-fix: $(FLOW_DIR)/5_route_fix.odb

# A router report with violations must fail the route fix stage's reading
check-route-fix-cases:
	@mkdir -p $(CASES_DIR)
	@status=0; ROUTE_FIX_READ_ONLY=1 ROUTE_FIX_REPORT=tests/cases/router_report_shorts.rpt \
	  $(RUN_OPENROAD) -log $(CASES_DIR)/route_fix_shorts.log flow/route_fix.tcl > /dev/null 2>&1 || status=$$?; \
	if [ $$status -eq 0 ] || ! grep -q "route_fix: 3 violations in" $(CASES_DIR)/route_fix_shorts.log; then \
	  echo "check-route-fix-cases: a report with 3 shorts ended with $$status but must fail" >&2; exit 1; fi
	@echo "check-route-fix-cases: the report with violations failed"

$(FLOW_DIR)/final.sha: $(FLOW_DIR)/5_route_fix.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/final.tcl $(FUNC_SDC)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.sha
	$(RUN_OPENROAD) -log $(LOGS)/6_final.log flow/final.tcl

# GDS from the final DEF and the kit's cell layouts
# The layout view of the technology needs the LEF paths written out for this
# build, so a run-time copy is made in the build folder.
KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(KIT_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(KIT_PLATFORM)/lef/$(macro).lef)
KIT_GDS := $(KIT_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_DIR)/klayout.lyt:
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KIT_LEFS) --reference-dir $(abspath $(FLOW_DIR))

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=kpf_top \
	  -rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# Hand-off views of the final layout
# VIEWS_FROM_FINAL=1 takes the 6_final files as they stand, for a folder that
# holds only those files, so that no earlier stage is checked or remade.
VIEWS_FROM_FINAL ?= 0
VIEWS_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := SS TT FF
CORNER_OF_SS := slow
CORNER_OF_TT := typical
CORNER_OF_FF := fast
FINAL_FILES := $(addprefix $(FLOW_DIR)/6_final.,odb v spef gds)
RUN_VIEWS := PYTHON=$(PYTHON) $(RUN_OPENROAD)
VIEW_FILES := $(VIEWS_DIR)/kpf_top.lef $(VIEWS_DIR)/kpf_top_m7_reserved.txt $(VIEWS_DIR)/kpf_top.v \
  $(VIEWS_DIR)/kpf_top_func.sdc $(VIEWS_DIR)/kpf_top_shift.sdc $(VIEWS_DIR)/kpf_top.gds \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/kpf_top_$(corner).lib $(VIEWS_DIR)/kpf_top_$(corner).spef)

$(FLOW_DIR)/views_model.sha: $(if $(filter 1,$(VIEWS_FROM_FINAL)),,$(FLOW_DIR)/6_final.gds) FORCE
	@$(STAMP) $@ $(FINAL_FILES) $(SETUP) flow/views.tcl scripts/views_derate_sdf.py $(FUNC_SDC)

$(FLOW_DIR)/views_abstract.sha: $(if $(filter 1,$(VIEWS_FROM_FINAL)),,$(FLOW_DIR)/6_final.gds) FORCE
	@$(STAMP) $@ $(FINAL_FILES) $(SETUP) flow/views.tcl scripts/views_lef.py scripts/check_lef.py $(FUNC_SDC) $(SHIFT_SDC)

# Timing model of each corner, one session a corner
$(VIEWS_DIR)/kpf_top_%.lib: $(FLOW_DIR)/views_model.sha
	@mkdir -p $(LOGS)
	VIEWS_STEP=model CORNERS=$(CORNER_OF_$*) $(RUN_VIEWS) -log $(LOGS)/views_$*.log flow/views.tcl

# Abstract, netlist and constraints of both modes
$(VIEWS_DIR)/kpf_top.lef $(VIEWS_DIR)/kpf_top_m7_reserved.txt $(VIEWS_DIR)/kpf_top.v $(VIEWS_DIR)/kpf_top_func.sdc &: $(FLOW_DIR)/views_abstract.sha
	@mkdir -p $(LOGS)
	VIEWS_STEP=abstract CORNERS=slow $(RUN_VIEWS) -log $(LOGS)/views_abstract.log flow/views.tcl

$(VIEWS_DIR)/kpf_top_shift.sdc: $(FLOW_DIR)/views_abstract.sha
	@mkdir -p $(LOGS)
	VIEWS_STEP=shift CORNERS=slow $(RUN_VIEWS) -log $(LOGS)/views_shift.log flow/views.tcl

# Layout and parasitics as the final stage wrote them
# The kit's extraction rules have one corner, so the three SPEF names share one file.
$(VIEWS_DIR)/kpf_top.gds: $(FLOW_DIR)/views_abstract.sha
	@mkdir -p $(@D)
	cp -L $(FLOW_DIR)/6_final.gds $@

$(VIEWS_DIR)/kpf_top_SS.spef: $(FLOW_DIR)/views_abstract.sha
	@mkdir -p $(@D)
	cp -L $(FLOW_DIR)/6_final.spef $@

$(VIEWS_DIR)/kpf_top_TT.spef $(VIEWS_DIR)/kpf_top_FF.spef: $(VIEWS_DIR)/kpf_top_SS.spef
	ln -f $< $@

# Read the views back together, and hold them to the RTL and the documents
views: $(VIEW_FILES)
	READBACK_DUMP=$(VIEWS_DIR)/readback_pins.txt $(RUN_OPENROAD) -log $(LOGS)/views_readback.log flow/views_readback.tcl
	$(PYTHON) scripts/check_views.py $(VIEWS_DIR)/readback_pins.txt
	$(PYTHON) scripts/check_lef.py $(VIEWS_DIR)/kpf_top.lef --reserved $(VIEWS_DIR)/kpf_top_m7_reserved.txt

# A closed reserved track, a pin on a wrong edge or layer, and a read-back pin
# that is missing, turned or widened must each fail its check, and a true
# abstract and pin list pass
CASES_DIR ?= build/views-cases
BAD_lef_CASES := reserved_track wrong_edge wrong_layer
BAD_views_CASES := lef_missing liberty_direction netlist_width
CASE_FILE_lef := lef
CASE_FILE_views := txt
.PHONY: check-lef-cases check-views-cases

check-lef-cases check-views-cases: check-%-cases:
	@mkdir -p $(CASES_DIR)
	@for mode in $(BAD_$*_CASES); do \
	  $(PYTHON) tests/cases/$*_case.py $$mode $(CASES_DIR)/$*_$$mode.$(CASE_FILE_$*) > /dev/null; \
	  status=0; $(PYTHON) scripts/check_$*.py $(CASES_DIR)/$*_$$mode.$(CASE_FILE_$*) > $(CASES_DIR)/$*_$$mode.out || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "check_$*: FAIL" $(CASES_DIR)/$*_$$mode.out; then \
	    echo "$@: $$mode ended with $$status but must fail the check" >&2; exit 1; \
	  fi; \
	done
	@$(PYTHON) tests/cases/$*_case.py good $(CASES_DIR)/$*_good.$(CASE_FILE_$*) > /dev/null
	@$(PYTHON) scripts/check_$*.py $(CASES_DIR)/$*_good.$(CASE_FILE_$*) > /dev/null || \
	  { echo "$@: the true case must pass" >&2; exit 1; }
	@echo "$@: every bad case failed"

cts: $(FLOW_DIR)/4_cts.odb
grt: $(FLOW_DIR)/5_grt.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb
eco-vt: $(FLOW_DIR)/5_eco_vt.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds

# Sign-off of the final layout in both modes, then the project's own checks
# Every step runs, so that one miss does not hide the others, and any miss
# fails the target.
SIGNOFF_DIR ?= build/signoff
SIGNOFF_STEPS ?= signoff-run check-clocks check-layout check-trunks check-reserved-tracks scan-sim
.PHONY: signoff signoff-run

SIGNOFF_FLAGS ?= --record

signoff-run: $(FLOW_DIR)/6_final.gds
	$(SIGNOFF) run signoff/kpf.toml -D flow=$(FLOW_DIR) --out $(SIGNOFF_DIR) -j $(NUM_CORES) $(SIGNOFF_FLAGS)

signoff:
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: make $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "signoff: $$step failed"; failed=$$((failed + 1)); }; \
	done; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) steps, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR) $(EARLY_DIR)

include ci.mk

# Scan shift and reset X checks
SIM_DIR ?= build/sim
SCAN_DB ?= $(FLOW_DIR)/6_final.odb

.PHONY: scan-sim scan-sim-cases xprop xprop-cases xprop-netlist

# Shift a pattern through every chain of a database
scan-sim: $(SCAN_DB)
	$(PYTHON) scripts/scan_sim.py $(SCAN_DB) --out $(SIM_DIR)/scan

# A cut and a bypassed chain must each fail the shift check
scan-sim-cases: $(SCAN_DB)
	@for mode in cut bypass; do \
	  status=0; \
	  $(PYTHON) scripts/scan_sim.py $(SCAN_DB) --out $(SIM_DIR)/scan-$$mode --mutate "tests/cases/scan_break.py $$mode" || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "scan-sim-cases: $$mode ended with $$status but must fail the check" >&2; exit 1; fi; \
	done
	@echo "scan-sim-cases: every broken chain failed"

# Control outputs after reset, on the RTL as Yosys elaborates it
xprop:
	$(PYTHON) scripts/xprop_sim.py --rtl $(RTL_FILES) --out $(SIM_DIR)/xprop

# The RTL without the reset of dout_valid must fail it
xprop-cases:
	@status=0; \
	$(PYTHON) scripts/xprop_sim.py --rtl $$($(PYTHON) tests/cases/xprop_drop_reset.py $(SIM_DIR)/xprop-bad/rtl) \
	  --out $(SIM_DIR)/xprop-bad || status=$$?; \
	if [ $$status -ne 1 ]; then echo "xprop-cases: ended with $$status but must fail the check" >&2; exit 1; fi
	@echo "xprop-cases: the missing reset failed"

# The same check on the synthesized netlist, outside CI
xprop-netlist:
	$(MAKE) synth FLOW_DIR=$(SIM_DIR)/synth
	$(PYTHON) scripts/xprop_sim.py --netlist $(SIM_DIR)/synth/synth.v --out $(SIM_DIR)/xprop-synth

# Clock and layout checks beside the sign-off command
CHECKS_DIR ?= $(FLOW_DIR)/checks
CLOCK_DB ?= $(FLOW_DIR)/6_final.odb
CLOCK_SPEF ?= $(FLOW_DIR)/6_final.spef
LAYOUT_DB ?= $(FLOW_DIR)/6_final.odb
TRUNK_DB ?= $(FLOW_DIR)/6_final.odb
CLOCK_RUNS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(mode)_$(corner)))

.PHONY: check-clocks check-layout check-trunks check-clocks-cases check-layout-cases check-trunks-cases

# Clock transition and skew at every corner and mode
check-clocks: $(CLOCK_DB)
	@mkdir -p $(CHECKS_DIR) $(LOGS)
	rm -f $(CHECKS_DIR)/clocks_*.txt
	@for run in $(CLOCK_RUNS); do \
	  CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_MODE=$${run%_*} CHECK_CORNER=$${run#*_} \
	  CHECK_REPORT=$(CHECKS_DIR)/clocks_$$run.txt \
	  $(RUN_OPENROAD) -log $(LOGS)/report_clocks_$$run.log flow/report_clocks.tcl; \
	done
	$(PYTHON) scripts/check_clocks.py $(foreach run,$(CLOCK_RUNS),$(CHECKS_DIR)/clocks_$(run).txt)

# Threshold voltages and channel straps
check-layout: $(LAYOUT_DB)
	@mkdir -p $(CHECKS_DIR) $(LOGS)
	rm -f $(CHECKS_DIR)/layout_report.txt
	CHECK_DB=$(LAYOUT_DB) CHECK_REPORT=$(CHECKS_DIR)/layout_report.txt \
	  $(RUN_OPENROAD) -log $(LOGS)/report_layout.log flow/report_layout.tcl
	$(PYTHON) scripts/check_layout.py $(CHECKS_DIR)/layout_report.txt

# Clock trunk segments on M6 and M7
check-trunks: $(TRUNK_DB)
	@mkdir -p $(CHECKS_DIR) $(LOGS)
	rm -f $(CHECKS_DIR)/trunks_report.txt
	CHECK_DB=$(TRUNK_DB) CHECK_REPORT=$(CHECKS_DIR)/trunks_report.txt \
	  $(RUN_OPENROAD) -log $(LOGS)/report_trunks.log flow/report_trunks.tcl
	$(PYTHON) scripts/check_trunks.py $(CHECKS_DIR)/trunks_report.txt

# Each bad report in tests/cases must fail its check, and the good one pass
check-clocks-cases check-layout-cases check-trunks-cases: check-%-cases:
	@for report in tests/cases/$*_bad*.txt; do \
	  if $(PYTHON) scripts/check_$*.py $$report > /dev/null; then \
	    echo "$@: $$report passed but must fail" >&2; exit 1; \
	  fi; \
	done
	@$(PYTHON) scripts/check_$*.py tests/cases/$*_good.txt > /dev/null || \
	  { echo "$@: tests/cases/$*_good.txt must pass" >&2; exit 1; }
	@echo "$@: every bad report failed"

# Supply shapes on the reserved M7 tracks
RESERVED_DB ?= $(FLOW_DIR)/6_final.odb
.PHONY: check-reserved-tracks check-reserved-tracks-cases

check-reserved-tracks: $(RESERVED_DB)
	@mkdir -p $(CHECKS_DIR) $(LOGS)
	rm -f $(CHECKS_DIR)/reserved_tracks.txt
	CHECK_DB=$(RESERVED_DB) CHECK_REPORT=$(CHECKS_DIR)/reserved_tracks.txt \
	  $(RUN_OPENROAD) -log $(LOGS)/report_reserved_tracks.log flow/report_reserved_tracks.tcl
	$(PYTHON) scripts/check_reserved_tracks.py $(CHECKS_DIR)/reserved_tracks.txt

# Each bad report in tests/cases must fail the reserved-track check, and the good one pass
check-reserved-tracks-cases:
	@for report in tests/cases/reserved_bad*.txt; do \
	  status=0; $(PYTHON) scripts/check_reserved_tracks.py $$report > /dev/null || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "$@: $$report ended with $$status but must fail" >&2; exit 1; fi; \
	done
	@$(PYTHON) scripts/check_reserved_tracks.py tests/cases/reserved_good.txt > /dev/null || \
	  { echo "$@: tests/cases/reserved_good.txt must pass" >&2; exit 1; }
	@echo "$@: every bad report failed"
