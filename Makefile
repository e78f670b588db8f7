# Gatun-RECT: every level built from the committed sources, stage by stage

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

# Front-end tools run on THREADS, the layout on LAYOUT_THREADS. Both counts are
# fixed, so that a stage gives the same database on every run.
THREADS ?= 4
LAYOUT_THREADS ?= 8
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export THREADS LAYOUT_THREADS PLATFORM_DIR

# Speed grade
# The specification's design runs clk at 115 MHz. GRADE=125 builds the same RTL with
# clk at 8.0 ns, from its own design descriptions, constraints, flow settings and
# sign-off configurations, into build folders named with _125.
GRADE ?= 115
CORE_PERIOD_115 := 8.695
CORE_PERIOD_125 := 8.0
CORE_PERIOD := $(CORE_PERIOD_$(GRADE))
ifeq ($(CORE_PERIOD),)
$(error GRADE is 115 or 125)
endif
GRADE_SUFFIX := $(if $(filter-out 115,$(GRADE)),_$(GRADE))

# Strip derivative
# STRIP=1480 builds the derivative for a strip at most 1,480 um tall, at 115 MHz,
# with lower and longer lanes. It has its own design descriptions, flow settings,
# sign-off configurations and build folders, named with _s1480, and the 115 MHz
# constraints.
STRIP ?=
ifneq ($(STRIP),)
ifneq ($(STRIP),1480)
$(error STRIP is 1480, or empty for the released strip)
endif
ifneq ($(GRADE),115)
$(error the 1,480 um strip is built at 115 MHz only)
endif
endif
STRIP_SUFFIX := $(if $(STRIP),_s$(STRIP))
LANE_NAME := rect_lane$(GRADE_SUFFIX)$(STRIP_SUFFIX)
TOP_NAME := gatun_rect$(GRADE_SUFFIX)$(STRIP_SUFFIX)
LANE_CONFIG := signoff/$(LANE_NAME).toml
TOP_CONFIG := signoff/$(TOP_NAME).toml
export GRADE STRIP

include tools/tools.mk

.PHONY: all ci help FORCE
all: rect_lane-final rect_lane-views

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
CORNER_slow := slow_1p08V_125C
CORNER_typ := typ_1p20V_25C
CORNER_fast := fast_1p32V_m40C
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
STDCELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_slow).lib
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STDCELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
LAYER_MAP := $(PLATFORM_DIR)/sg13g2.map
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
POSE_SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
LINE_SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
sram_lib = $(PLATFORM_DIR)/lib/$(1)_$(SRAM_CORNER_$(2)).lib

# Kit models for simulation
PDK_ROOT ?= /opt/pdk
CELL_MODEL := $(PLATFORM_DIR)/verilog/sg13g2_stdcell.v
SRAM_CORE_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
sram_model = $(PLATFORM_DIR)/verilog/$(1).v
PHY_MODEL := tb/cam_phy_pkg.sv tb/cam_phy_model.sv
CHECKS := $(BUILD)/checks

# rect_lane
LANE := $(BUILD)/$(LANE_NAME)
LANE_DESIGN := designs/$(LANE_NAME).json
LANE_RTL ?= $(if $(wildcard $(LANE_DESIGN)),$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(LANE_DESIGN)),\
    rtl/rect_lane.sv $(sort $(wildcard rtl/lane_*.sv)) rtl/sram_256x64.sv rtl/clock_gate.sv)
LANE_SDC := constraints/rect_lane$(GRADE_SUFFIX)_func.sdc
LANE_SHIFT_SDC := constraints/rect_lane$(GRADE_SUFFIX)_shift.sdc
LANE_GRADE_SETTINGS := $(wildcard flow/rect_lane/grade$(GRADE_SUFFIX).tcl) $(if $(STRIP),flow/rect_lane/strip_$(STRIP).tcl)
LANE_LIBS := $(STDCELL_LIB_SLOW) $(call sram_lib,$(POSE_SRAM),slow)
LANE_CORNER_LIBS := $(foreach corner,slow typ fast,$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_$(corner)).lib \
    $(call sram_lib,$(POSE_SRAM),$(corner)))
LANE_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(PLATFORM_DIR)/lef/$(POSE_SRAM).lef
LANE_GDS := $(STDCELL_GDS) $(PLATFORM_DIR)/gds/$(POSE_SRAM).gds
LANE_SETTINGS := flow/rect_lane/setup.tcl $(if $(STRIP),flow/rect_lane/strip_$(STRIP).tcl)
LANE_FLOW := flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/rect_lane/setup.tcl $(LANE_GRADE_SETTINGS) $(LANE_SDC) $(LANE_SHIFT_SDC) \
    $(LANE_CORNER_LIBS) $(LANE_LEFS)
LANE_UTILIZATION ?= 52
# The derivative's height is its own, whatever a calling make exported.
LANE_HEIGHT_1480 := 694.8
ifneq ($(STRIP),)
LANE_HEIGHT := $(LANE_HEIGHT_$(STRIP))
else
LANE_HEIGHT ?= 760
endif
# Views for the top come from the routed lane. LANE_VIEW_STAGE=3_place gives early
# ones from the placed lane, so that the top can start before the lane is routed.
LANE_VIEW_STAGE ?= 6_final
export LANE_UTILIZATION LANE_HEIGHT LANE_VIEW_STAGE
$(LANE)/%: export RESULTS_DIR = $(LANE)
$(LANE)/%: export LANE_SDC := $(LANE_SDC)
$(LANE)/%: export LANE_SHIFT_SDC := $(LANE_SHIFT_SDC)

.PHONY: rect_lane-synth rect_lane-floorplan rect_lane-pdn rect_lane-place rect_lane-cts rect_lane-route
.PHONY: rect_lane-final rect_lane-gds rect_lane-picture rect_lane-views
.PHONY: rect_lane-equiv rect_lane-equiv-final rect_lane-check rect_lane-scan rect_lane-early rect_lane-signoff rect_lane-ci rect_lane-clean
rect_lane-synth: $(LANE)/1_synth.v
rect_lane-floorplan: $(LANE)/2_floorplan.odb
rect_lane-pdn: $(LANE)/2_pdn.odb
rect_lane-place: $(LANE)/3_place.odb
rect_lane-cts: $(LANE)/4_cts.odb
rect_lane-route: $(LANE)/5_route.odb
rect_lane-final: $(LANE)/6_final.odb $(LANE)/rect_lane.gds $(LANE)/rect_lane.png
rect_lane-gds: $(LANE)/rect_lane.gds
rect_lane-picture: $(LANE)/rect_lane.png
rect_lane-views: $(LANE)/rect_lane.lef $(LANE)/rect_lane_slow.lib $(LANE)/rect_lane_typ.lib $(LANE)/rect_lane_fast.lib
rect_lane-equiv: $(LANE)/equiv.pass
rect_lane-equiv-final: $(LANE)/equiv_final.pass
rect_lane-ci: rect_lane-place rect_lane-check spares-bad-input rect_lane-equiv rect_lane-early

# Synthesis
$(LANE)/stamps/synth: FORCE
	$(call stamp,$(LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) $(LANE_LIBS) $(LANE_LEFS),$(TOOL_VERSIONS) $(SYNTH_DONT_USE) $(SYNTH_ARRAYS_rect_lane))

$(LANE)/1_synth.v: $(LANE)/stamps/synth
	$(call synthesize,rect_lane,$(LANE_RTL),$(LANE_SDC),$(LANE_LIBS),$(LANE_LEFS),$(LANE)/synth)
	cp $(LANE)/synth/rect_lane.v $@

# Floorplan, power grid and placement
$(LANE)/stamps/floorplan: $(LANE)/1_synth.v FORCE
	$(call stamp,$< $(LANE_FLOW) flow/rect_lane/floorplan.tcl,$(TOOL_VERSIONS) $(LANE_UTILIZATION) $(LANE_HEIGHT))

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

# Clock tree, routing and the final database
$(LANE)/stamps/cts: $(LANE)/3_place.odb FORCE
	$(call stamp,$< $(LANE_FLOW) flow/rect_lane/clock.tcl,$(TOOL_VERSIONS))

$(LANE)/4_cts.odb: $(LANE)/stamps/cts
	$(call layout_stage,flow/rect_lane/clock.tcl,$(LANE)/logs/4_cts.log)

$(LANE)/stamps/route: $(LANE)/4_cts.odb FORCE
	$(call stamp,$< $(LANE_FLOW) flow/rect_lane/route.tcl,$(TOOL_VERSIONS))

$(LANE)/5_route.odb: $(LANE)/stamps/route
	$(call layout_stage,flow/rect_lane/route.tcl,$(LANE)/logs/5_route.log)

$(LANE)/stamps/finish: $(LANE)/5_route.odb FORCE
	$(call stamp,$< $(LANE_FLOW) $(RC_RULES) flow/rect_lane/finish.tcl,$(TOOL_VERSIONS))

$(LANE)/6_final.odb: $(LANE)/stamps/finish
	$(call layout_stage,flow/rect_lane/finish.tcl,$(LANE)/logs/6_final.log)

$(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.spef: $(LANE)/6_final.odb
$(LANE)/6_final_slow.spef $(LANE)/6_final_typ.spef $(LANE)/6_final_fast.spef $(LANE)/6_final_shift.sdc: $(LANE)/6_final.odb

# GDS and picture
$(LANE)/rect_lane.gds: $(LANE)/6_final.def scripts/merge_gds.py $(LANE_LEFS) $(LANE_GDS) $(LAYER_MAP)
	python3 scripts/merge_gds.py --def $< --top rect_lane --map $(LAYER_MAP) \
	    $(addprefix --lef ,$(LANE_LEFS)) $(addprefix --gds ,$(LANE_GDS)) -o $@ > $(LANE)/logs/gds.log 2>&1 \
	    || { tail -20 $(LANE)/logs/gds.log; exit 1; }
	@tail -1 $(LANE)/logs/gds.log

$(LANE)/rect_lane.png: $(LANE)/rect_lane.gds $(LANE)/6_final.def scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd def=$(LANE)/6_final.def -rd png=$@ -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
	    > $(LANE)/logs/picture.log 2>&1 || { tail -20 $(LANE)/logs/picture.log; exit 1; }

# Antennas with the stricter deck: the kit's antenna deck with no credit for a
# diode that only a higher metal joins. The sign-off command does not run it.
.PHONY: rect_lane-antenna antenna-bad-input
rect_lane-antenna: $(LANE)/rect_lane.gds scripts/antenna_strict.py
	python3 scripts/antenna_strict.py --gds $< --top rect_lane --out $(LANE)/antenna

# The check must fail on an inverter whose input carries a large plate.
antenna-bad-input: scripts/antenna_strict.py tests/antenna/antenna_bad.py
	mkdir -p $(CHECKS)/antenna_bad
	klayout -b -r tests/antenna/antenna_bad.py -rd cells=$(STDCELL_GDS) -rd out=$(CHECKS)/antenna_bad/antenna_bad.gds
	code=0; python3 scripts/antenna_strict.py --gds $(CHECKS)/antenna_bad/antenna_bad.gds --top antenna_bad \
	    --out $(CHECKS)/antenna_bad || code=$$?; test $$code -eq 1

# Views for the top
# Each corner's timing model is written in a session of its own with only that corner
# loaded, because with several loaded every model takes the slow clock-to-output.
$(LANE)/stamps/views: $(LANE)/$(LANE_VIEW_STAGE).odb FORCE
	$(call stamp,$< $(LANE_FLOW) $(RC_RULES) flow/rect_lane/views.tcl,$(TOOL_VERSIONS) $(LANE_VIEW_STAGE))

$(LANE)/rect_lane_%.lib: $(LANE)/stamps/views
	$(call layout_stage,flow/rect_lane/views.tcl,$(LANE)/logs/views_$*.log,VIEW=$*)

$(LANE)/rect_lane.lef: $(LANE)/stamps/views
	$(call layout_stage,flow/rect_lane/views.tcl,$(LANE)/logs/views_lef.log,VIEW=lef)

# Checks
$(LANE)/stamps/equiv: $(LANE)/3_place.v $(LANE)/1_synth.v FORCE
	$(call stamp,$(LANE)/3_place.v $(LANE)/1_synth.v $(LANE_RTL) $(LANE_LIBS),$(TOOL_VERSIONS))

$(LANE)/equiv.pass: $(LANE)/stamps/equiv
	$(call equivalence,rect_lane,$(LANE_RTL),$(LANE_LIBS),$(LANE)/3_place.v,$(LANE)/synth/stages,$(LANE)/equiv,scan_out,scan_en=0)
	touch $@

# The sign-off's RTL check leaves the points behind the wide products to random runs.
# The same proof on the final netlist, which that check reads, covers them.
$(LANE)/stamps/equiv_final: $(LANE)/6_final.v $(LANE)/1_synth.v FORCE
	$(call stamp,$(LANE)/6_final.v $(LANE)/1_synth.v $(LANE_RTL) $(LANE_LIBS),$(TOOL_VERSIONS))

$(LANE)/equiv_final.pass: $(LANE)/stamps/equiv_final
	$(call equivalence,rect_lane,$(LANE_RTL),$(LANE_LIBS),$(LANE)/6_final.v,$(LANE)/synth/stages,$(LANE)/equiv_final,scan_out,scan_en=0)
	touch $@

rect_lane-check: $(LANE)/3_place.def
	python3 scripts/check_floorplan.py --def $< $(addprefix --settings ,$(LANE_SETTINGS)) $(addprefix --lef ,$(LANE_LEFS))

# The spare cell checks must fail on a cluster moved away and on a spare input left open.
.PHONY: spares-bad-input
spares-bad-input: $(LANE)/3_place.def scripts/spare_cells.py scripts/check_floorplan.py tests/spares/bad_def.py
	@mkdir -p $(CHECKS)/spares_bad
	for fault in moved open; do \
	    python3 tests/spares/bad_def.py --def $< --fault $$fault -o $(CHECKS)/spares_bad/$$fault.def; \
	    code=0; python3 scripts/check_floorplan.py --def $(CHECKS)/spares_bad/$$fault.def $(addprefix --settings ,$(LANE_SETTINGS)) \
	        $(addprefix --lef ,$(LANE_LEFS)) > $(CHECKS)/spares_bad/$$fault.log || code=$$?; \
	    grep -h -A 1 '^FAIL spare_' $(CHECKS)/spares_bad/$$fault.log; test $$code -eq 1; \
	done

# Scan shift through both chains of the routed lane, against the flops traced in its netlist
LANE_SCAN_NETLIST ?= $(LANE)/6_final.v
LANE_SIM_MODELS := $(CELL_MODEL) $(call sram_model,$(POSE_SRAM)) $(SRAM_CORE_MODEL)

LANE_SCAN := $(CHECKS)/scan/rect_lane

rect_lane-scan: $(LANE_SCAN_NETLIST) scripts/scan_chains.py tb/scan_shift_tb.sv
	@mkdir -p $(LANE_SCAN)
	python3 scripts/scan_chains.py --top rect_lane --netlist $(LANE_SCAN_NETLIST) \
	    $(addprefix --cells ,$(LANE_SIM_MODELS)) --out $(LANE_SCAN)/chains.txt
	$(call simulate,scan_shift_tb,$(LANE_SIM_MODELS) $(LANE_SCAN_NETLIST) tb/scan_shift_tb.sv,,+chains=$(LANE_SCAN)/chains.txt,$(LANE_SCAN)/shift.log)

# The lane alone, with a result sink that waits for res_valid before it raises
# res_ready, which the top's reorder buffer never does. The sign-off's lane runs
# it beside the top's bench.
LANE_RESULT_FILES := $(LANE_SIM_MODELS) $(LANE_RTL) tb/lane_result_tb.sv
.PHONY: rect_lane-result

rect_lane-result: $(LANE_RTL) tb/lane_result_tb.sv
	$(call simulate,lane_result_tb,$(LANE_RESULT_FILES),,+period_ns=$(CORE_PERIOD),$(CHECKS)/lane_result/lane_result.log,^BENCH PASS$$)

# Top mutant 25 (the point queue moves its waiting point a cycle later), proved to
# change none of the queue's outputs. The proof must fail on a mutant that does.
QUEUE_PROOF := $(CHECKS)/point_queue_proof
QUEUE_PROOF_FILES := scripts/mutant_proof.py tb/point_queue_miter.sv rtl/lane_point_queue.sv
.PHONY: rect_lane-queue-proof queue-proof-bad-input

rect_lane-queue-proof: $(QUEUE_PROOF_FILES) tests/cases/point_queue_proof/survivor.json
	python3 scripts/mutant_proof.py --spec tests/cases/point_queue_proof/survivor.json \
	    --miter tb/point_queue_miter.sv --out $(QUEUE_PROOF)/survivor

queue-proof-bad-input: $(QUEUE_PROOF_FILES) tests/cases/point_queue_proof/observable.json
	code=0; python3 scripts/mutant_proof.py --spec tests/cases/point_queue_proof/observable.json \
	    --miter tb/point_queue_miter.sv --out $(QUEUE_PROOF)/observable || code=$$?; test $$code -eq 1

# Top mutant 19 (bank 3's valid bits clocked in every cycle out of reset), proved
# to change none of the reorder buffer's outputs. The clock gates keep their
# latch in the proof, and the proof must fail on a mutant that does.
REORDER_PROOF := $(CHECKS)/reorder_gate_proof
REORDER_PROOF_FILES := scripts/mutant_proof.py tb/reorder_buffer_miter.sv rtl/reorder_buffer.sv rtl/skid_buffer.sv
.PHONY: gatun_rect-reorder-proof reorder-proof-bad-input

gatun_rect-reorder-proof: $(REORDER_PROOF_FILES) tests/cases/reorder_gate_proof/survivor.json
	python3 scripts/mutant_proof.py --spec tests/cases/reorder_gate_proof/survivor.json \
	    --miter tb/reorder_buffer_miter.sv --top reorder_buffer_miter --out $(REORDER_PROOF)/survivor

reorder-proof-bad-input: $(REORDER_PROOF_FILES) tests/cases/reorder_gate_proof/observable.json
	code=0; python3 scripts/mutant_proof.py --spec tests/cases/reorder_gate_proof/observable.json \
	    --miter tb/reorder_buffer_miter.sv --top reorder_buffer_miter --out $(REORDER_PROOF)/observable || code=$$?; test $$code -eq 1

rect_lane-early: $(LANE)/3_place.def
	signoff run $(LANE_CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff_early/$(LANE_NAME)

rect_lane-signoff: rect_lane-final
	signoff run $(LANE_CONFIG) --out $(BUILD)/signoff/$(LANE_NAME)

# Setup paths by class at one stage (PATH_STAGE), with the worst of each class
PATH_STAGE ?= 3_place
.PHONY: rect_lane-paths gatun_rect-paths

rect_lane-paths: $(LANE)/$(PATH_STAGE).odb scripts/path_classes.tcl
	$(call layout_stage,scripts/path_classes.tcl,$(LANE)/logs/paths_$(PATH_STAGE).log,PATH_LEVEL=rect_lane \
	    PATH_STAGE=$(PATH_STAGE) RESULTS_DIR=$(LANE) LANE_SDC=$(LANE_SDC) LANE_SHIFT_SDC=$(LANE_SHIFT_SDC))
	@grep -h '^path class\|^rect_lane ' $(LANE)/logs/paths_$(PATH_STAGE).log

rect_lane-clean:
	rm -rf $(LANE) $(BUILD)/signoff_early/$(LANE_NAME)

# gatun_rect
# The top is synthesized with the lane and the PHY as black boxes, whose timing
# comes from their views.
TOP := $(BUILD)/$(TOP_NAME)
TOP_DESIGN := designs/$(TOP_NAME).json
TOP_DESIGN_FILES := $(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))
TOP_RTL := $(filter-out rtl/cam_phy.sv rtl/rect_lane.sv rtl/lane_%.sv,$(TOP_DESIGN_FILES))
TOP_SDC := constraints/gatun_rect$(GRADE_SUFFIX)_func.sdc
TOP_SHIFT_SDC := constraints/gatun_rect$(GRADE_SUFFIX)_shift.sdc
TOP_GRADE_SETTINGS := $(wildcard flow/gatun_rect/grade$(GRADE_SUFFIX).tcl) $(if $(STRIP),flow/gatun_rect/strip_$(STRIP).tcl)
TOP_NETLIST := $(TOP)/1_synth.v
LANE_VIEWS := $(LANE)
TOP_LIBS := $(STDCELL_LIB_SLOW) $(call sram_lib,$(LINE_SRAM),slow) $(LANE_VIEWS)/rect_lane_slow.lib views/cam_phy_slow.lib
TOP_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(PLATFORM_DIR)/lef/$(LINE_SRAM).lef $(LANE_VIEWS)/rect_lane.lef views/cam_phy.lef
TOP_SETTINGS := flow/gatun_rect/setup.tcl $(if $(STRIP),flow/gatun_rect/strip_$(STRIP).tcl)
TOP_FLOW := flow/lib/flow.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/gatun_rect/setup.tcl $(TOP_GRADE_SETTINGS) $(TOP_SDC) $(TOP_SHIFT_SDC) \
    $(TOP_LIBS) $(TOP_LEFS)
$(TOP)/%: export RESULTS_DIR = $(TOP)
$(TOP)/%: export LANE_VIEWS := $(LANE_VIEWS)
$(TOP)/%: export TOP_NETLIST := $(TOP_NETLIST)
$(TOP)/%: export TOP_SDC := $(TOP_SDC)
$(TOP)/%: export TOP_SHIFT_SDC := $(TOP_SHIFT_SDC)

.PHONY: gatun_rect-synth gatun_rect-floorplan gatun_rect-pdn gatun_rect-place
.PHONY: gatun_rect-check gatun_rect-scan gatun_rect-xcheck gatun_rect-roundtrip gatun_rect-long-pause
.PHONY: gatun_rect-early gatun_rect-clean
gatun_rect-synth: $(TOP)/1_synth.v
gatun_rect-floorplan: $(TOP)/2_floorplan.odb
gatun_rect-pdn: $(TOP)/2_pdn.odb
gatun_rect-place: $(TOP)/3_place.odb

# The lane's views come from its own flow, which make runs first on a clean checkout.
$(TOP)/stamps/synth: $(LANE_VIEWS)/rect_lane_slow.lib $(LANE_VIEWS)/rect_lane.lef FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(TOP_LIBS) $(TOP_LEFS),$(TOOL_VERSIONS) $(SYNTH_DONT_USE) $(SYNTH_ARRAYS_gatun_rect))

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	$(call synthesize,gatun_rect,$(TOP_RTL),$(TOP_SDC),$(TOP_LIBS),$(TOP_LEFS),$(TOP)/synth)
	cp $(TOP)/synth/gatun_rect.v $@

$(TOP)/stamps/floorplan: $(TOP)/1_synth.v FORCE
	$(call stamp,$< $(TOP_FLOW) flow/gatun_rect/floorplan.tcl flow/gatun_rect/macros.tcl flow/gatun_rect/pins.tcl,$(TOOL_VERSIONS))

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	$(call layout_stage,flow/gatun_rect/floorplan.tcl,$(TOP)/logs/2_floorplan.log)

$(TOP)/stamps/pdn: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/gatun_rect/pdn.tcl,$(TOOL_VERSIONS))

$(TOP)/2_pdn.odb: $(TOP)/stamps/pdn
	$(call layout_stage,flow/gatun_rect/pdn.tcl,$(TOP)/logs/2_pdn.log)

$(TOP)/stamps/place: $(TOP)/2_pdn.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/gatun_rect/place.tcl flow/gatun_rect/scan.tcl,$(TOOL_VERSIONS))

$(TOP)/3_place.odb: $(TOP)/stamps/place
	$(call layout_stage,flow/gatun_rect/place.tcl,$(TOP)/logs/3_place.log)

$(TOP)/3_place.def: $(TOP)/3_place.odb

$(TOP)/2_pdn.def: $(TOP)/2_pdn.odb

gatun_rect-check: $(TOP)/3_place.def $(TOP)/2_pdn.def
	python3 scripts/power_sources.py --check --def $(TOP)/2_pdn.def --settings $(TOP_CONFIG)
	python3 scripts/check_top_floorplan.py --def $< $(addprefix --settings ,$(TOP_SETTINGS)) \
	    --config $(TOP_CONFIG) --limits signoff/gatun_rect.limits.toml $(addprefix --lef ,$(TOP_LEFS))

# The power grid stage draws the grid's TopMetal2 straps back to the kit's wide
# spacing (rule TM2.bR) beside the PHY's bands, and then fails on any pair of
# TopMetal2 boxes that still stand too close. Run from the same floorplan with the
# mend left out (TOP2_WIDE_MEND=0), in a folder of its own, the stage must fail on
# that check. The 1,480 um strip's grid draws no such pair (its channel strap
# stands 5.5 um from the pattern's), so the bad input is for the other two.
PDN_WIDE_BAD := $(CHECKS)/pdn_wide_space_bad
.PHONY: pdn-wide-space-bad-input
pdn-wide-space-bad-input: $(TOP)/2_floorplan.odb $(TOP_FLOW)
	@test -z "$(STRIP)" || { echo "pdn-wide-space-bad-input: the 1,480 um strip's grid has no strap to draw back"; exit 1; }
	@rm -rf $(PDN_WIDE_BAD) && mkdir -p $(PDN_WIDE_BAD)
	cp $(TOP)/2_floorplan.odb $(PDN_WIDE_BAD)/
	@if RESULTS_DIR=$(PDN_WIDE_BAD) LANE_VIEWS=$(LANE_VIEWS) TOP2_WIDE_MEND=0 \
	    $(PNR) $(PNR_FLAGS) flow/gatun_rect/pdn.tcl > $(PDN_WIDE_BAD)/2_pdn.log 2>&1; then \
	    echo "pdn wide space bad input: the grid stage passed without its mend"; exit 1; fi
	@grep -h 'TopMetal2 boxes .* apart over\|TopMetal2 box pairs closer than' $(PDN_WIDE_BAD)/2_pdn.log \
	    || { tail -5 $(PDN_WIDE_BAD)/2_pdn.log; echo "pdn wide space bad input: the stage failed, but not on the spacing"; exit 1; }
	@echo "pdn wide space bad input: failed as it must"

# The strip derivative's floorplan rules must fail on a pair of SRAMs moved 3 um,
# whose edges then leave a gcell a sliver, and on a spare cluster moved to the end of
# the channel between lanes 0 and 1.
.PHONY: strip-floorplan-bad-input
strip-floorplan-bad-input: $(TOP)/3_place.def scripts/check_top_floorplan.py tests/floorplan/bad_top_def.py
	@test -n "$(STRIP)" || { echo "strip-floorplan-bad-input: for STRIP=1480 only"; exit 1; }
	@mkdir -p $(CHECKS)/strip_floorplan_bad
	@$(call strip_bad_floorplan,edge,^FAIL sram_edges)
	@$(call strip_bad_floorplan,mouth,of a channel's end)

# $(call strip_bad_floorplan,FAULT,PATTERN): the top's check must fail on the fault, with PATTERN in its report
strip_bad_floorplan = \
	python3 tests/floorplan/bad_top_def.py --def $< --fault $(1) --lane-lef $(LANE_VIEWS)/rect_lane.lef \
	    -o $(CHECKS)/strip_floorplan_bad/$(1).def; \
	code=0; python3 scripts/check_top_floorplan.py --def $(CHECKS)/strip_floorplan_bad/$(1).def \
	    $(addprefix --settings ,$(TOP_SETTINGS)) --config $(TOP_CONFIG) --limits signoff/gatun_rect.limits.toml \
	    $(addprefix --lef ,$(TOP_LEFS)) > $(CHECKS)/strip_floorplan_bad/$(1).log || code=$$?; \
	grep -h -m 2 "$(2)" $(CHECKS)/strip_floorplan_bad/$(1).log \
	    || { echo "strip floorplan bad input: no '$(2)' in the check of the $(1) fault"; exit 1; }; \
	test $$code -eq 1 && echo "strip floorplan bad input: the $(1) fault failed as it must"

# Scan shift through every chain of the routed top, with the routed lane in each lane
# instance, so that chains 0 to 7 are shifted through the lanes' own flops
TOP_SCAN_NETLIST ?= $(TOP)/6_final.v
TOP_SIM_MODELS := $(CELL_MODEL) $(call sram_model,$(POSE_SRAM)) $(call sram_model,$(LINE_SRAM)) $(SRAM_CORE_MODEL)

TOP_SCAN := $(CHECKS)/scan/gatun_rect
TOP_SCAN_FILES := $(TOP_SIM_MODELS) $(PHY_MODEL) $(LANE_SCAN_NETLIST) $(TOP_SCAN_NETLIST) tb/scan_shift_tb.sv

gatun_rect-scan: $(TOP_SCAN_NETLIST) $(LANE_SCAN_NETLIST) scripts/scan_chains.py tb/scan_shift_tb.sv $(PHY_MODEL)
	@mkdir -p $(TOP_SCAN)
	python3 scripts/scan_chains.py --top gatun_rect --netlist $(TOP_SCAN_NETLIST) --netlist $(LANE_SCAN_NETLIST) \
	    $(addprefix --cells ,$(TOP_SIM_MODELS)) --out $(TOP_SCAN)/chains.txt
	$(call simulate,scan_shift_tb,$(TOP_SCAN_FILES),SCAN_TOP,+chains=$(TOP_SCAN)/chains.txt,$(TOP_SCAN)/shift.log)

# Control outputs of the top RTL known after each reset, from power-up in four states.
# Its bench is locked with clk at 8.695 ns, so it runs so at both grades.
XCHECK_RTL ?= $(filter-out rtl/cam_phy.sv,$(TOP_DESIGN_FILES))
XCHECK_FILES := $(TOP_SIM_MODELS) $(PHY_MODEL) $(XCHECK_RTL) tb/reset_x_tb.sv

gatun_rect-xcheck: $(XCHECK_RTL) tb/reset_x_tb.sv $(PHY_MODEL)
	$(call simulate,reset_x_tb,$(XCHECK_FILES),,,$(CHECKS)/xcheck/reset_x.log)

# Fetch round trip at each lane, on the top RTL under the sustained workload
ROUNDTRIP_RTL ?= $(filter-out rtl/cam_phy.sv,$(TOP_DESIGN_FILES))
ROUNDTRIP_FILES := $(TOP_SIM_MODELS) $(PHY_MODEL) $(ROUNDTRIP_RTL) tb/gatun_rect_tb.sv tb/fetch_round_trip_monitor.sv

gatun_rect-roundtrip: $(ROUNDTRIP_RTL) tb/gatun_rect_tb.sv tb/fetch_round_trip_monitor.sv $(PHY_MODEL)
	$(call simulate,gatun_rect_tb,$(ROUNDTRIP_FILES),,+test=workload +period_ns=$(CORE_PERIOD),$(CHECKS)/roundtrip/workload.log,^BENCH PASS$$)
	@grep -h '^FIGURE fetch_round_trip' $(CHECKS)/roundtrip/workload.log

# The restart case of the top testbench, with a monitor on the lane ports that fails
# unless a fetch request moves in the cycle in which a lane acts on the restart.
# RESTART_GAP other than the case's own 20 PHY cycles moves the restart.
RESTART_RTL ?= $(filter-out rtl/cam_phy.sv,$(TOP_DESIGN_FILES))
RESTART_FILES := $(TOP_SIM_MODELS) $(PHY_MODEL) $(RESTART_RTL) tb/gatun_rect_tb.sv tb/restart_window_monitor.sv
# At 8.0 ns the case's own gap of 20 PHY cycles lands the restart outside every
# lane's request cycle. A gap of 22 lands it in lane 1's, as 20 does at 115 MHz, so
# the 125 MHz grade's design descriptions run the case with it.
RESTART_GAP_125 := 22
RESTART_GAP ?= $(RESTART_GAP_$(GRADE))
RESTART_LOG ?= $(CHECKS)/restart_window/restart$(RESTART_GAP).log
.PHONY: gatun_rect-restart-window

gatun_rect-restart-window: $(RESTART_RTL) tb/gatun_rect_tb.sv tb/restart_window_monitor.sv $(PHY_MODEL)
	$(call simulate,gatun_rect_tb,$(RESTART_FILES),,+test=restart $(if $(RESTART_GAP),+restart_gap=$(RESTART_GAP)) +period_ns=$(CORE_PERIOD),$(RESTART_LOG),^BENCH PASS$$)
	@grep -h '^restart window: \|^restart: ' $(RESTART_LOG)

# Throughput on the rough descent
# The sign-off's workload run is on the smooth descent. This run of the top
# testbench measures the rough one the same way and holds it to five cycles a pixel.
ROUGH_RTL ?= $(filter-out rtl/cam_phy.sv,$(TOP_DESIGN_FILES))
ROUGH_CASE ?= rough_workload
ROUGH_LOG ?= $(CHECKS)/rough_throughput/$(ROUGH_CASE).log
ROUGH_MAX_CYCLES := 5.0
.PHONY: gatun_rect-rough-throughput

gatun_rect-rough-throughput: $(ROUGH_RTL) tb/gatun_rect_tb.sv $(PHY_MODEL) $(wildcard tests/cases/$(ROUGH_CASE)/*.mem)
	$(call simulate,gatun_rect_tb,$(TOP_SIM_MODELS) $(PHY_MODEL) $(ROUGH_RTL) tb/gatun_rect_tb.sv,,+test=$(ROUGH_CASE) +period_ns=$(CORE_PERIOD),$(ROUGH_LOG),^BENCH PASS$$)
	@awk '$$1 == "FIGURE" && $$2 == "cycles_per_pixel" {found = 1; print "rough throughput: $(ROUGH_CASE),", $$3, "cycles a pixel against $(ROUGH_MAX_CYCLES)"; \
	    if ($$3 + 0 > $(ROUGH_MAX_CYCLES)) bad = 1} \
	    END {if (!found) print "rough throughput: no cycles_per_pixel figure"; exit !found || bad}' $(ROUGH_LOG)

# The restart flag
# Control mutant 104 of the top's draw (the grant at a restart leaves the point's
# restart flag clear) shows only as the pixel of an unconverged point, which the
# result word turns into a miss, so it survives the bench. This check watches the
# flag itself in the restart case, and must fail with that mutant written in.
RESTART_FLAG_RTL ?= $(filter-out rtl/cam_phy.sv,$(TOP_DESIGN_FILES))
RESTART_FLAG_DIR := $(CHECKS)/restart_flag
RESTART_FLAG_LOG ?= $(RESTART_FLAG_DIR)/restart.log
RESTART_FLAG_EDIT := s/^            point_restarted <= restart;$$/            point_restarted <= point_restarted;/
.PHONY: gatun_rect-restart-flag restart-flag-bad-input

gatun_rect-restart-flag: $(RESTART_FLAG_RTL) tb/gatun_rect_tb.sv tb/restart_flag_monitor.sv $(PHY_MODEL)
	$(call simulate,gatun_rect_tb,$(TOP_SIM_MODELS) $(PHY_MODEL) $(RESTART_FLAG_RTL) tb/gatun_rect_tb.sv tb/restart_flag_monitor.sv,,+test=restart $(if $(RESTART_GAP),+restart_gap=$(RESTART_GAP)) +period_ns=$(CORE_PERIOD),$(RESTART_FLAG_LOG),^BENCH PASS$$)
	@grep -h '^FIGURE restart_flag_hits' $(RESTART_FLAG_LOG)

restart-flag-bad-input: $(RESTART_FLAG_RTL) tb/gatun_rect_tb.sv tb/restart_flag_monitor.sv $(PHY_MODEL)
	@rm -rf $(RESTART_FLAG_DIR)/bad && mkdir -p $(RESTART_FLAG_DIR)/bad/rtl
	cp $(RESTART_FLAG_RTL) $(RESTART_FLAG_DIR)/bad/rtl/
	sed -i '$(RESTART_FLAG_EDIT)' $(RESTART_FLAG_DIR)/bad/rtl/lane_fetch.sv
	@! cmp -s rtl/lane_fetch.sv $(RESTART_FLAG_DIR)/bad/rtl/lane_fetch.sv \
	    || { echo "restart flag bad input: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory gatun_rect-restart-flag RESTART_FLAG_LOG=$(RESTART_FLAG_DIR)/bad/restart.log \
	    RESTART_FLAG_RTL="$(addprefix $(RESTART_FLAG_DIR)/bad/rtl/,$(notdir $(RESTART_FLAG_RTL)))" > $(RESTART_FLAG_DIR)/bad/make.log 2>&1; then \
	    echo "restart flag bad input: the check passed the mutant"; exit 1; fi
	@grep -h -m 3 'restart flag: .*not marked' $(RESTART_FLAG_DIR)/bad/restart.log \
	    || { tail -5 $(RESTART_FLAG_DIR)/bad/make.log; echo "restart flag bad input: the run failed, but not on the flag"; exit 1; }
	@echo "restart flag bad input: failed as it must"

# Bench tree
# The case files and the long-pause bench stand as they were locked, from before a
# point that did not converge became a miss. eco/bench.patch gives their expected
# words under that rule, and everything that reads the case files runs in a copy of
# the project with the patch applied: the sign-off runs, the own checks and CI's
# function checks. The copy's build folders link to this build's.
BENCH_TREE ?= $(BUILD)/bench_tree
BENCH_PATCH := eco/bench.patch
BENCH_TRACKED = $(shell git ls-files)
BENCH_LINKS := rect_lane rect_lane_125 rect_lane_s1480 gatun_rect gatun_rect_125 gatun_rect_s1480 \
    signoff signoff_ci signoff_early checks power power_whole handoff handoff_125 handoff_s1480
.PHONY: bench-tree

bench-tree: $(BENCH_TREE)/.patched

$(BUILD)/stamps/bench_tree: FORCE
	$(call stamp,$(sort $(BENCH_TRACKED) $(BENCH_PATCH)),$(BENCH_LINKS))

$(BENCH_TREE)/.patched: $(BUILD)/stamps/bench_tree
	@test -n "$(BENCH_TREE)"
	rm -rf $(BENCH_TREE) && mkdir -p $(BENCH_TREE)/build
	git ls-files -z | tar -cf - --null -T - | tar -xf - -C $(BENCH_TREE)
	patch -d $(BENCH_TREE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(BENCH_PATCH) > $(BENCH_TREE)/patch.log \
	    || { cat $(BENCH_TREE)/patch.log; echo "bench tree: $(BENCH_PATCH) does not apply"; exit 1; }
	@for name in $(BENCH_LINKS); do mkdir -p $(BUILD)/$$name; ln -sfn $(abspath $(BUILD))/$$name $(BENCH_TREE)/build/$$name; done
	touch $@

# Case files
# The model must write the bench tree's case files again byte for byte.
CASES_CHECK := $(CHECKS)/cases
.PHONY: cases

cases: $(BENCH_TREE)/.patched model/gen_cases.py model/gen_long_pause.py
	@rm -rf $(CASES_CHECK) && mkdir -p $(CASES_CHECK)
	cp -r $(BENCH_TREE)/model $(BENCH_TREE)/tests $(CASES_CHECK)/
	cd $(CASES_CHECK) && python3 model/gen_cases.py > generate.log && python3 model/gen_long_pause.py >> generate.log
	@diff -r $(BENCH_TREE)/tests/cases $(CASES_CHECK)/tests/cases > $(CASES_CHECK)/cases.diff \
	    || { head -20 $(CASES_CHECK)/cases.diff; echo "cases: the model does not give the bench tree's case files"; exit 1; }
	@echo "cases: the model gives the bench tree's case files byte for byte"

# Every run of the top testbench, with a monitor on the lane ports that fails when a
# fetch request finds the arbiter not ready. The bad input drops the arbiter's ready
# in every cycle that grants a request, so requests then wait.
FETCH_WAIT_RTL ?= $(filter-out rtl/cam_phy.sv,$(TOP_DESIGN_FILES))
FETCH_WAIT_FILES = $(TOP_SIM_MODELS) $(PHY_MODEL) $(FETCH_WAIT_RTL) tb/gatun_rect_tb.sv tb/fetch_wait_monitor.sv
FETCH_WAIT_DIR ?= $(CHECKS)/fetch_wait
TOP_BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('designs/gatun_rect.json'))['bench']['plusargs']))")
FETCH_WAIT_BAD := $(CHECKS)/fetch_wait_bad/fetch_arbiter.sv
.PHONY: gatun_rect-fetch-wait fetch-wait-bad-input

FETCH_WAIT_LOGS = $(addprefix $(FETCH_WAIT_DIR)/,$(addsuffix .log,$(TOP_BENCH_RUNS)))

gatun_rect-fetch-wait: $(FETCH_WAIT_LOGS)
	@test -n "$(TOP_BENCH_RUNS)" || { echo "fetch wait: no bench runs listed"; exit 1; }
	@grep -h '^FIGURE fetch_' $(FETCH_WAIT_LOGS) | awk '{count[$$2] += $$3} END {for (name in count) print "fetch wait:", name, count[name]}'

$(FETCH_WAIT_DIR)/%.log: $(FETCH_WAIT_RTL) tb/gatun_rect_tb.sv tb/fetch_wait_monitor.sv $(PHY_MODEL) FORCE
	$(call simulate,gatun_rect_tb,$(FETCH_WAIT_FILES),,+test=$* +period_ns=$(CORE_PERIOD),$@,^BENCH PASS$$)

fetch-wait-bad-input: rtl/fetch_arbiter.sv tb/gatun_rect_tb.sv tb/fetch_wait_monitor.sv $(PHY_MODEL)
	@mkdir -p $(dir $(FETCH_WAIT_BAD))
	sed 's/fetch_req_ready\[lane\] <= ~held_next;/fetch_req_ready[lane] <= ~held_next \& ~grant;/' $< > $(FETCH_WAIT_BAD)
	@! cmp -s $< $(FETCH_WAIT_BAD) || { echo "fetch wait bad input: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory gatun_rect-fetch-wait TOP_BENCH_RUNS=workload \
	    FETCH_WAIT_RTL="$(filter-out rtl/fetch_arbiter.sv rtl/cam_phy.sv,$(TOP_DESIGN_FILES)) $(FETCH_WAIT_BAD)" \
	    FETCH_WAIT_DIR=$(CHECKS)/fetch_wait_bad > $(CHECKS)/fetch_wait_bad/make.log 2>&1; then \
	    echo "fetch wait bad input: the monitor passed a design whose requests wait"; exit 1; fi
	@grep -h -m 3 'fetch wait: .*request not taken' $(CHECKS)/fetch_wait_bad/*.log
	@echo "fetch wait bad input: failed as it must"

# The four-multiplier lane
# The released lanes have three multipliers, so the top testbench reaches only that
# Newton engine. tb/newton_four_tb.sv runs the same bench with every lane built at
# NEWTON_MULTS = 4, the setting that the specification also accepts: each of the
# sign-off's top bench runs and the rough descent must pass. The bad input changes
# the sign of the third product in the four-multiplier engine's projection sum, a
# fault that no three-multiplier run can show, and the check must fail on it.
NEWTON_FOUR_RTL ?= $(filter-out rtl/cam_phy.sv,$(TOP_DESIGN_FILES))
NEWTON_FOUR_DIR ?= $(CHECKS)/newton_four
NEWTON_FOUR_RUNS ?= $(TOP_BENCH_RUNS) $(ROUGH_CASE)
NEWTON_FOUR_LOGS = $(addprefix $(NEWTON_FOUR_DIR)/,$(addsuffix .log,$(NEWTON_FOUR_RUNS)))
NEWTON_FOUR_BAD := $(CHECKS)/newton_four_bad
NEWTON_FOUR_EDIT := s/60'(product\[1\]) + 60'(product\[2\]))/60'(product[1]) - 60'(product[2]))/
.PHONY: rect_lane-newton-four newton-four-bad-input
# The bad input's log is read after its run fails, so make keeps it.
.PRECIOUS: $(NEWTON_FOUR_BAD)/runs/%.log

rect_lane-newton-four: $(NEWTON_FOUR_LOGS)
	@test -n "$(strip $(NEWTON_FOUR_RUNS))" || { echo "newton four: no bench runs listed"; exit 1; }
	@grep -h '^newton four: ' $(NEWTON_FOUR_LOGS) | sort | uniq -c
	@grep -h '^run \|^workload: \|^rough workload: ' $(NEWTON_FOUR_LOGS)

$(NEWTON_FOUR_DIR)/%.log: $(NEWTON_FOUR_RTL) tb/gatun_rect_tb.sv tb/newton_four_tb.sv $(PHY_MODEL) FORCE
	$(call simulate,newton_four_tb,$(TOP_SIM_MODELS) $(PHY_MODEL) $(NEWTON_FOUR_RTL) tb/gatun_rect_tb.sv tb/newton_four_tb.sv,,+test=$* +period_ns=$(CORE_PERIOD),$@,^BENCH PASS$$)

newton-four-bad-input: rtl/lane_newton.sv tb/gatun_rect_tb.sv tb/newton_four_tb.sv $(PHY_MODEL)
	@rm -rf $(NEWTON_FOUR_BAD) && mkdir -p $(NEWTON_FOUR_BAD)
	sed "$(NEWTON_FOUR_EDIT)" rtl/lane_newton.sv > $(NEWTON_FOUR_BAD)/lane_newton.sv
	@test "$$(diff rtl/lane_newton.sv $(NEWTON_FOUR_BAD)/lane_newton.sv | grep -c '^[<>]')" = 2 \
	    || { echo "newton four bad input: the edit did not apply to one line"; exit 1; }
	@if $(MAKE) --no-print-directory rect_lane-newton-four NEWTON_FOUR_RUNS=workload NEWTON_FOUR_DIR=$(NEWTON_FOUR_BAD)/runs \
	    NEWTON_FOUR_RTL="$(filter-out rtl/lane_newton.sv rtl/cam_phy.sv,$(TOP_DESIGN_FILES)) $(NEWTON_FOUR_BAD)/lane_newton.sv" \
	    > $(NEWTON_FOUR_BAD)/make.log 2>&1; then \
	    echo "newton four bad input: the check passed the mutant"; exit 1; fi
	@grep -h -m 3 '^FAIL .*: got .*, expected ' $(NEWTON_FOUR_BAD)/runs/workload.log \
	    || { tail -5 $(NEWTON_FOUR_BAD)/make.log; echo "newton four bad input: the run failed, but not on a result word"; exit 1; }
	@echo "newton four bad input: failed as it must"

# Every run of the top testbench, with a monitor on the register groups that are to
# be clock gated. It counts the cycles in which each group's enable is high and in
# which its value changes, and fails when a group marked exact changes without its
# enable. The table sums the four lanes, for each run and over all runs. The bad
# input also opens the divider's result gate while it divides, which no port sees
# but the check must.
CLOCK_ENABLE_RTL ?= $(filter-out rtl/cam_phy.sv,$(TOP_DESIGN_FILES))
CLOCK_ENABLE_FILES = $(TOP_SIM_MODELS) $(PHY_MODEL) $(CLOCK_ENABLE_RTL) tb/gatun_rect_tb.sv tb/clock_enable_monitor.sv
CLOCK_ENABLE_DIR ?= $(CHECKS)/clock_enables
CLOCK_ENABLE_LOGS = $(addprefix $(CLOCK_ENABLE_DIR)/,$(addsuffix .log,$(TOP_BENCH_RUNS)))
CLOCK_ENABLE_BAD := $(CHECKS)/clock_enables_bad/lane_divider.sv
.PHONY: gatun_rect-clock-enables clock-enables-bad-input

gatun_rect-clock-enables: $(CLOCK_ENABLE_LOGS) scripts/clock_enables.py
	@test -n "$(TOP_BENCH_RUNS)" || { echo "clock enables: no bench runs listed"; exit 1; }
	python3 scripts/clock_enables.py $(CLOCK_ENABLE_LOGS)

$(CLOCK_ENABLE_DIR)/%.log: $(CLOCK_ENABLE_RTL) tb/gatun_rect_tb.sv tb/clock_enable_monitor.sv $(PHY_MODEL) FORCE
	$(call simulate,gatun_rect_tb,$(CLOCK_ENABLE_FILES),,+test=$* +period_ns=$(CORE_PERIOD),$@,^BENCH PASS$$)

clock-enables-bad-input: rtl/lane_divider.sv tb/gatun_rect_tb.sv tb/clock_enable_monitor.sv $(PHY_MODEL)
	@mkdir -p $(dir $(CLOCK_ENABLE_BAD))
	sed 's/\.enable      (finish_load || !rst_n),/.enable      (finish_load || state == DIVIDE_RUN || !rst_n),/' $< > $(CLOCK_ENABLE_BAD)
	@! cmp -s $< $(CLOCK_ENABLE_BAD) || { echo "clock enables bad input: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory gatun_rect-clock-enables TOP_BENCH_RUNS=workload \
	    CLOCK_ENABLE_RTL="$(filter-out rtl/lane_divider.sv rtl/cam_phy.sv,$(TOP_DESIGN_FILES)) $(CLOCK_ENABLE_BAD)" \
	    CLOCK_ENABLE_DIR=$(CHECKS)/clock_enables_bad > $(CHECKS)/clock_enables_bad/make.log 2>&1; then \
	    echo "clock enables bad input: the monitor passed a divider whose result loads without its enable"; exit 1; fi
	@grep -h -m 3 'clock enable: .*divider_result changed' $(CHECKS)/clock_enables_bad/*.log
	@echo "clock enables bad input: failed as it must"

# Points after a pause of the correlator over 2,048 camera lines, on the top RTL. The
# camera sends the whole pause, about 90 ms, which is why this is not a bench run. Its
# bench is locked with clk at 8.695 ns, so it runs so at both grades.
LONG_PAUSE_RTL ?= $(filter-out rtl/cam_phy.sv,$(TOP_DESIGN_FILES))
LONG_PAUSE_CASE := $(wildcard tests/cases/long_pause/*.mem)
LONG_PAUSE_FILES := $(TOP_SIM_MODELS) $(PHY_MODEL) $(LONG_PAUSE_RTL) tb/long_pause_tb.sv
LONG_PAUSE_LOG ?= $(CHECKS)/long_pause/long_pause.log

gatun_rect-long-pause: $(LONG_PAUSE_RTL) tb/long_pause_tb.sv $(PHY_MODEL) $(LONG_PAUSE_CASE)
	$(call simulate,long_pause_tb,$(LONG_PAUSE_FILES),,,$(LONG_PAUSE_LOG))

# Random-start probe: the workload run of the top testbench on the top RTL with every
# register and memory starting from random values, for seeds 1 to 6. It is a probe and
# not a bench run: the specification's runs start from X, and the sign-off's from the
# simulator's defaults. The reset checks in the RTL judge only once a reset has acted.
RANDOM_START_RTL ?= $(filter-out rtl/cam_phy.sv,$(TOP_DESIGN_FILES))
RANDOM_START_FILES := $(TOP_SIM_MODELS) $(PHY_MODEL) $(RANDOM_START_RTL) tb/gatun_rect_tb.sv
RANDOM_START_DIR ?= $(CHECKS)/random_start
RANDOM_START_SEEDS ?= 1 2 3 4 5 6
.PHONY: gatun_rect-random-start

gatun_rect-random-start: $(RANDOM_START_RTL) tb/gatun_rect_tb.sv $(PHY_MODEL)
	$(call random_start,gatun_rect_tb,$(RANDOM_START_FILES),+test=workload +period_ns=$(CORE_PERIOD),$(RANDOM_START_DIR),$(RANDOM_START_SEEDS))

# The bad input takes the reset checks' guard off again, as it was in release 1.1:
# seed 2 then fails on lane_idle_in_reset at the first clock edge.
RANDOM_START_BAD := $(CHECKS)/random_start_bad/rtl
.PHONY: random-start-bad-input

random-start-bad-input: $(RANDOM_START_RTL) tb/gatun_rect_tb.sv $(PHY_MODEL)
	@rm -rf $(RANDOM_START_BAD) && mkdir -p $(RANDOM_START_BAD)
	cp $(RANDOM_START_RTL) $(RANDOM_START_BAD)/
	sed -i 's/core_reset_acted && //' $(RANDOM_START_BAD)/gatun_rect.sv
	@! cmp -s rtl/gatun_rect.sv $(RANDOM_START_BAD)/gatun_rect.sv || { echo "random start bad input: the edit did not apply"; exit 1; }
	@if $(MAKE) --no-print-directory gatun_rect-random-start RANDOM_START_SEEDS=2 RANDOM_START_DIR=$(CHECKS)/random_start_bad/run \
	    RANDOM_START_RTL="$(addprefix $(RANDOM_START_BAD)/,$(notdir $(RANDOM_START_RTL)))" > $(CHECKS)/random_start_bad/make.log 2>&1; then \
	    echo "random start bad input: the probe passed reset checks that judge the start values"; exit 1; fi
	@grep -h -m 2 'seed 2: FAIL\|Assertion failed' $(CHECKS)/random_start_bad/make.log
	@echo "random start bad input: failed as it must"

gatun_rect-early: $(TOP)/1_synth.v rect_lane-views
	signoff run $(TOP_CONFIG) --early $< -j $(THREADS) --out $(BUILD)/signoff_early/$(TOP_NAME)

gatun_rect-paths: $(TOP)/$(PATH_STAGE).odb scripts/path_classes.tcl
	$(call layout_stage,scripts/path_classes.tcl,$(TOP)/logs/paths_$(PATH_STAGE).log,PATH_LEVEL=gatun_rect \
	    PATH_STAGE=$(PATH_STAGE) RESULTS_DIR=$(TOP) LANE_VIEWS=$(LANE_VIEWS) TOP_NETLIST=$(TOP_NETLIST) \
	    TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC))
	@grep -h '^path class\|^gatun_rect ' $(TOP)/logs/paths_$(PATH_STAGE).log

gatun_rect-clean:
	rm -rf $(TOP) $(BUILD)/signoff_early/$(TOP_NAME)

# The top's clock tree, routing and views
-include flow/gatun_rect/stages.mk

# Continuous integration
# The model tests and case files, the PHY views, the front-end sign-off checks of both
# levels (the 125 MHz grade's bench runs too), the lane through placement with its
# checks, the top's synthesis with its early check, and the 1,480 um strip's floorplan
# checks and early sign-off.
.PHONY: ci-model ci-phy ci-signoff ci-strip
# The front-end sign-off checks share no file with the flow's checks, so the two
# run side by side.
ci: ci-model ci-phy
	$(MAKE) -j 2 ci-signoff ci-flow

.PHONY: ci-flow
ci-flow: rect_lane-ci gatun_rect-synth gatun_rect-early gatun_rect-check pdn-wide-space-bad-input ci-strip

ci-strip:
	$(MAKE) STRIP=1480 strip-ci

ci-model: cases
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

ci-phy:
	python3 scripts/phy_views.py --check

ci-signoff: $(BENCH_TREE)/.patched
	cd $(BENCH_TREE) && $(MAKE) --no-print-directory rect_lane-newton-four newton-four-bad-input
	cd $(BENCH_TREE) && signoff run signoff/rect_lane.toml --only lock,design,bench,coverage,mutants --out $(abspath $(BUILD))/signoff_ci/rect_lane
	cd $(BENCH_TREE) && signoff run signoff/gatun_rect.toml --only lock,design,bench,coverage,mutants --out $(abspath $(BUILD))/signoff_ci/gatun_rect
	cd $(BENCH_TREE) && signoff run signoff/rect_lane_125.toml --only lock,design,bench --out $(abspath $(BUILD))/signoff_ci/rect_lane_125
	cd $(BENCH_TREE) && signoff run signoff/gatun_rect_125.toml --only lock,design,bench --out $(abspath $(BUILD))/signoff_ci/gatun_rect_125

# Hand-off views
# What chip integration takes for each level, with the PHY views and the lane's
# port budgets, gathered in one folder with a manifest of the commit and each
# file's source stage.
HANDOFF := $(BUILD)/handoff$(GRADE_SUFFIX)$(STRIP_SUFFIX)
CORNERS := slow typ fast
$(TOP)/6_final_slow.spef $(TOP)/6_final_typ.spef $(TOP)/6_final_fast.spef $(TOP)/6_final_shift.sdc: $(TOP)/6_final.odb

# $(call level_files,LEVEL,FOLDER): DEST SOURCE STAGE triples of one hardened level
level_files = \
    --file $(1)/$(1).gds $(2)/$(1).gds gds \
    --file $(1)/$(1).lef $(2)/$(1).lef views \
    $(foreach corner,$(CORNERS),--file $(1)/$(1)_$(corner).lib $(2)/$(1)_$(corner).lib views) \
    --file $(1)/$(1).v $(2)/6_final.v 6_final \
    $(foreach corner,$(CORNERS),--file $(1)/$(1)_$(corner).spef $(2)/6_final_$(corner).spef 6_final) \
    --file $(1)/$(1)_func.sdc $(2)/6_final.sdc 6_final \
    --file $(1)/$(1)_shift.sdc $(2)/6_final_shift.sdc 6_final

PHY_FILES := \
    --file cam_phy/cam_phy.lef views/cam_phy.lef phy_views \
    $(foreach corner,$(CORNERS),--file cam_phy/cam_phy_$(corner).lib views/cam_phy_$(corner).lib phy_views) \
    --file cam_phy/cam_phy_pkg.sv tb/cam_phy_pkg.sv phy_model \
    --file cam_phy/cam_phy_model.sv tb/cam_phy_model.sv phy_model \
    --file cam_phy/README.rst views/README.rst phy_views

.PHONY: handoff
handoff: rect_lane-final rect_lane-views gatun_rect-finish gatun_rect-views \
    $(foreach level,$(LANE) $(TOP),$(foreach corner,$(CORNERS),$(level)/6_final_$(corner).spef) $(level)/6_final_shift.sdc)
	python3 scripts/handoff.py --out $(HANDOFF) --budgets $(LANE_CONFIG) \
	    $(call level_files,rect_lane,$(LANE)) $(call level_files,gatun_rect,$(TOP)) $(PHY_FILES)
	@cat $(HANDOFF)/MANIFEST

# Whole sign-off
# Both levels to GDS, the sign-off command on each in the bench tree, one at a
# time, then the project's own checks there, which read the sign-off runs'
# netlists and parasitics.
SIGNOFF_JOBS ?= 12
.PHONY: signoff own-checks
signoff: $(BENCH_TREE)/.patched
	$(MAKE) rect_lane-final rect_lane-views gatun_rect-finish
	cd $(BENCH_TREE) && signoff run $(LANE_CONFIG) -j $(SIGNOFF_JOBS) --out $(abspath $(BUILD))/signoff/$(LANE_NAME)
	cd $(BENCH_TREE) && signoff run $(TOP_CONFIG) -j $(SIGNOFF_JOBS) --out $(abspath $(BUILD))/signoff/$(TOP_NAME)
	$(MAKE) own-checks

own-checks: $(BENCH_TREE)/.patched
	cd $(BENCH_TREE) && python3 scripts/own_checks.py --grade $(GRADE) $(if $(STRIP),--strip $(STRIP))

# CI's share of the derivative: both floorplan checks and the early sign-off
.PHONY: strip-ci
strip-ci: rect_lane-check gatun_rect-check rect_lane-early gatun_rect-early

# Power breakdown
# The power check's per-instance table of each level, split by cell group, module,
# flop clocking and clock tree. Each lane instance of the top counts at the total of
# the lane's own table. POWER_SIGNOFF points at another build's sign-off runs.
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_DIR ?= $(BUILD)/power
.PHONY: power-breakdown

power-breakdown: scripts/power_breakdown.py
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py --level rect_lane --power $(POWER_SIGNOFF)/$(LANE_NAME)/power/instances.tsv \
	    --netlist $(LANE)/6_final.v --activity $(POWER_SIGNOFF)/$(LANE_NAME)/activity/activity.tcl --rtl rtl \
	    --out $(POWER_DIR)/rect_lane.rst
	python3 scripts/power_breakdown.py --level gatun_rect --power $(POWER_SIGNOFF)/$(TOP_NAME)/power/instances.tsv \
	    --netlist $(TOP)/6_final.v --activity $(POWER_SIGNOFF)/$(TOP_NAME)/activity/activity.tcl --rtl rtl \
	    --clock clk --clock ring_clk --clock u_phy/rx_clk \
	    --block rect_lane=$(POWER_SIGNOFF)/$(LANE_NAME)/power/instances.tsv --split u_image_store \
	    --out $(POWER_DIR)/gatun_rect.rst

# Whole-run power
# The committed settings price the workload's busy span. For the power tables' rows of
# the whole run, idle start and end included, the power check runs on copies of the
# settings without the window (from_ns and to_ns), and the top counts each lane at the
# lane's own whole-run figure. Then the breakdown of both, beside that of the busy span.
POWER_WHOLE := $(BUILD)/power_whole
.PHONY: power-whole-run

power-whole-run: scripts/power_breakdown.py
	@mkdir -p $(POWER_WHOLE)
	sed -e '/^from_ns = /d' -e '/^to_ns = /d' $(LANE_CONFIG) > $(POWER_WHOLE)/$(LANE_NAME).toml
	@! grep -q '_ns = "workload' $(POWER_WHOLE)/$(LANE_NAME).toml || { echo "power-whole-run: the window stayed in"; exit 1; }
	signoff run $(POWER_WHOLE)/$(LANE_NAME).toml --only power --out $(POWER_WHOLE)/$(LANE_NAME)
	lane=$$(python3 -c "import json; f = json.load(open('$(POWER_WHOLE)/$(LANE_NAME)/report.json'))['figures']['power_mw']; \
	    print(f['value'] if isinstance(f, dict) else f)"); \
	sed -e '/^from_ns = /d' -e '/^to_ns = /d' -e "s/^\[power\]$$/[power]\nmacro_mw.rect_lane = $$lane/" \
	    $(TOP_CONFIG) > $(POWER_WHOLE)/$(TOP_NAME).toml
	@grep -q '^macro_mw.rect_lane = [0-9]' $(POWER_WHOLE)/$(TOP_NAME).toml || { echo "power-whole-run: no lane figure"; exit 1; }
	signoff run $(POWER_WHOLE)/$(TOP_NAME).toml --only power --out $(POWER_WHOLE)/$(TOP_NAME)
	$(MAKE) --no-print-directory power-breakdown POWER_SIGNOFF=$(POWER_WHOLE) POWER_DIR=$(POWER_WHOLE)/breakdown

help:
	@echo "levels: rect_lane gatun_rect"
	@echo "rect_lane: synth floorplan pdn place cts route final gds picture views equiv equiv-final check scan early signoff ci clean"
	@echo "spares-bad-input: the spare cell checks on a moved cluster and an open input"
	@echo "gatun_rect: synth floorplan pdn place check scan xcheck early clean"
	@echo "checks: cases rect_lane-result rect_lane-queue-proof gatun_rect-roundtrip gatun_rect-restart-window gatun_rect-restart-flag gatun_rect-fetch-wait gatun_rect-clock-enables gatun_rect-long-pause gatun_rect-random-start rect_lane-newton-four, and their bad inputs (also pdn-wide-space-bad-input)"
	@echo "ci: model tests and case files, PHY views, front-end sign-off, rect_lane-ci, gatun_rect-synth, gatun_rect-early, gatun_rect-check, ci-strip"
	@echo "STRIP=1480: strip-floorplan-bad-input strip-ci, and every target above for the 1,480 um strip"
	@echo "signoff: both levels to GDS, the sign-off command on each, own-checks; handoff: build/handoff with MANIFEST"
	@echo "GRADE=$(GRADE) (115 or 125): clk at $(CORE_PERIOD) ns, build folders $(LANE) and $(TOP)"
	@echo "THREADS=$(THREADS) LAYOUT_THREADS=$(LAYOUT_THREADS) BUILD=$(BUILD)"
	@echo "LANE_UTILIZATION=$(LANE_UTILIZATION) LANE_HEIGHT=$(LANE_HEIGHT) LANE_VIEW_STAGE=$(LANE_VIEW_STAGE)"

FORCE:

