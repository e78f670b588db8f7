# Gatun-RECT: every level built from the committed sources, stage by stage

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

THREADS ?= 4
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export THREADS PLATFORM_DIR

include tools/tools.mk

.PHONY: all ci help FORCE
all: rect_lane-place

# Content stamps
# A stage depends on a stamp that holds the hashes of its inputs and settings. The stamp
# is rewritten only when these change, so a stage is redone for new content and never
# for a new date, and a run restarts from the first stage whose inputs changed.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Kit views
STDCELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
POSE_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist

# rect_lane
LANE := $(BUILD)/rect_lane
LANE_DESIGN := designs/rect_lane.json
LANE_RTL ?= $(if $(wildcard $(LANE_DESIGN)),$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_DESIGN)),\
    rtl/rect_lane.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/sram_256x64.sv rtl/clock_gate.sv)
LANE_SDC := constraints/rect_lane_func.sdc
LANE_LIBS := $(STDCELL_LIB_SLOW) $(PLATFORM_DIR)/lib/$(POSE_SRAM)_slow_1p08V_125C.lib
LANE_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(PLATFORM_DIR)/lef/$(POSE_SRAM).lef
LANE_FLOW := flow/lib/flow.tcl flow/lib/scan.tcl flow/rect_lane/setup.tcl $(LANE_SDC) $(LANE_LIBS) $(LANE_LEFS)
LANE_UTILIZATION ?= 52
export LANE_UTILIZATION
$(LANE)/%: export RESULTS_DIR = $(LANE)

.PHONY: rect_lane-synth rect_lane-floorplan rect_lane-pdn rect_lane-place
.PHONY: rect_lane-equiv rect_lane-check rect_lane-early rect_lane-ci rect_lane-clean
rect_lane-synth: $(LANE)/1_synth.v
rect_lane-floorplan: $(LANE)/2_floorplan.odb
rect_lane-pdn: $(LANE)/2_pdn.odb
rect_lane-place: $(LANE)/3_place.odb
rect_lane-equiv: $(LANE)/equiv.pass
rect_lane-ci: rect_lane-place rect_lane-check rect_lane-equiv rect_lane-early

$(LANE)/stamps/synth: FORCE
	$(call stamp,$(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) $(LANE_LIBS) $(LANE_LEFS),$(TOOL_VERSIONS) $(SYNTH_DONT_USE))

$(LANE)/1_synth.v: $(LANE)/stamps/synth
	$(call synthesize,rect_lane,$(LANE_RTL),$(LANE_SDC),$(LANE_LIBS),$(LANE_LEFS),$(LANE)/synth)
	cp $(LANE)/synth/rect_lane.v $@

$(LANE)/stamps/floorplan: $(LANE)/1_synth.v FORCE
	$(call stamp,$< $(LANE_FLOW) flow/rect_lane/floorplan.tcl,$(TOOL_VERSIONS) $(LANE_UTILIZATION))

$(LANE)/2_floorplan.odb: $(LANE)/stamps/floorplan
	$(call layout_stage,flow/rect_lane/floorplan.tcl,$(LANE)/logs/2_floorplan.log)

$(LANE)/stamps/pdn: $(LANE)/2_floorplan.odb FORCE
	$(call stamp,$< $(LANE_FLOW) flow/rect_lane/pdn.tcl,$(TOOL_VERSIONS))

$(LANE)/2_pdn.odb: $(LANE)/stamps/pdn
	$(call layout_stage,flow/rect_lane/pdn.tcl,$(LANE)/logs/2_pdn.log)

$(LANE)/stamps/place: $(LANE)/2_pdn.odb FORCE
	$(call stamp,$< $(LANE_FLOW) flow/rect_lane/place.tcl,$(TOOL_VERSIONS))

$(LANE)/3_place.odb: $(LANE)/stamps/place
	$(call layout_stage,flow/rect_lane/place.tcl,$(LANE)/logs/3_place.log)

$(LANE)/3_place.def $(LANE)/3_place.v: $(LANE)/3_place.odb

$(LANE)/stamps/equiv: $(LANE)/3_place.v $(LANE)/1_synth.v FORCE
	$(call stamp,$(LANE)/3_place.v $(LANE)/1_synth.v $(LANE_RTL) $(LANE_LIBS),$(TOOL_VERSIONS))

$(LANE)/equiv.pass: $(LANE)/stamps/equiv
	$(call equivalence,rect_lane,$(LANE_RTL),$(LANE_LIBS),$(LANE)/3_place.v,$(LANE)/synth/stages,$(LANE)/equiv,scan_out,scan_en=0)
	touch $@

rect_lane-check: $(LANE)/3_place.def
	python3 scripts/check_floorplan.py --def $< --settings flow/rect_lane/setup.tcl $(addprefix --lef ,$(LANE_LEFS))

rect_lane-early: $(LANE)/3_place.def
	signoff run signoff/rect_lane.toml --early $< -j $(THREADS) --out $(BUILD)/signoff_early/rect_lane

rect_lane-clean:
	rm -rf $(LANE) $(BUILD)/signoff_early/rect_lane

ci: rect_lane-ci

help:
	@echo "targets: LEVEL-synth LEVEL-floorplan LEVEL-pdn LEVEL-place LEVEL-equiv LEVEL-check LEVEL-early LEVEL-ci"
	@echo "levels: rect_lane"
	@echo "THREADS=$(THREADS) BUILD=$(BUILD) LANE_UTILIZATION=$(LANE_UTILIZATION)"

FORCE:
