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

.PHONY: synth floorplan pdn gpl place check-floorplan check-floorplan-cases picture early clean cts route gds FORCE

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
$(FLOW_DIR)/floorplan.sha: $(FLOW_DIR)/synth.v FORCE
	@$(STAMP) $@ $< $(SETUP) flow/floorplan.tcl flow/checks.tcl $(FUNC_SDC)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.sha
	$(RUN_OPENROAD) -log $(LOGS)/1_floorplan.log flow/floorplan.tcl

# Power grid
$(FLOW_DIR)/pdn.sha: $(FLOW_DIR)/1_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/pdn.tcl

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.sha
	$(RUN_OPENROAD) -log $(LOGS)/2_pdn.log flow/pdn.tcl

# Global placement, scan stitching and electrical repair
$(FLOW_DIR)/gpl.sha: $(FLOW_DIR)/2_pdn.odb FORCE
	@$(STAMP) $@ $< $(SETUP) flow/place.tcl flow/scan.tcl flow/checks.tcl $(FUNC_SDC) -- threads=$(NUM_CORES)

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

# Constraints and taps by the sign-off command
early: $(FLOW_DIR)/3_gpl.odb
	$(SIGNOFF) run signoff/kpf.toml --early $< --out $(EARLY_DIR) -j $(NUM_CORES)

# Later stages
cts route gds:
	@echo "make $@: the $@ stage is not part of the flow yet" >&2
	@exit 1

clean:
	rm -rf $(FLOW_DIR) $(EARLY_DIR)

include ci.mk
