# gatun_rect: clock tree, routing, final database, GDS, views and checks

# From the clock tree on, the stages also read the fast corner's views, and the
# hand-off views the typical ones.
TOP_CORNER_LIBS := $(foreach corner,typ fast,$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CORNER_$(corner)).lib \
    $(call sram_lib,$(LINE_SRAM),$(corner)) $(LANE_VIEWS)/rect_lane_$(corner).lib views/cam_phy_$(corner).lib)
TOP_STAGE_FLOW := $(TOP_FLOW) $(TOP_CORNER_LIBS)
TOP_GDS := $(STDCELL_GDS) $(PLATFORM_DIR)/gds/$(LINE_SRAM).gds $(LANE_VIEWS)/rect_lane.gds
TOP_CHECK := python3 scripts/check_top_floorplan.py $(addprefix --settings ,$(TOP_SETTINGS)) \
    --config $(TOP_CONFIG) --limits signoff/gatun_rect.limits.toml $(addprefix --lef ,$(TOP_LEFS))

.PHONY: gatun_rect-cts gatun_rect-route gatun_rect-finish gatun_rect-gds gatun_rect-picture gatun_rect-views
.PHONY: gatun_rect-route-check gatun_rect-ir gatun_rect-flat gatun_rect-signoff
gatun_rect-cts: $(TOP)/4_cts.odb
gatun_rect-route: $(TOP)/5_2_route.odb
gatun_rect-finish: $(TOP)/6_final.odb $(TOP)/gatun_rect.gds $(TOP)/gatun_rect.png
gatun_rect-gds: $(TOP)/gatun_rect.gds
gatun_rect-picture: $(TOP)/gatun_rect.png
gatun_rect-views: $(TOP)/gatun_rect.lef $(TOP)/gatun_rect_slow.lib $(TOP)/gatun_rect_typ.lib $(TOP)/gatun_rect_fast.lib

# Clock tree
$(TOP)/stamps/cts: $(TOP)/3_place.odb $(filter $(LANE_VIEWS)/%,$(TOP_CORNER_LIBS)) FORCE
	$(call stamp,$< $(TOP_STAGE_FLOW) flow/gatun_rect/clock.tcl,$(TOOL_VERSIONS))

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(call layout_stage,flow/gatun_rect/clock.tcl,$(TOP)/logs/4_cts.log)

# Global and detailed routing
$(TOP)/stamps/route: $(TOP)/4_cts.odb FORCE
	$(call stamp,$< $(TOP_STAGE_FLOW) flow/gatun_rect/route.tcl,$(TOOL_VERSIONS))

$(TOP)/5_2_route.odb: $(TOP)/stamps/route
	$(call layout_stage,flow/gatun_rect/route.tcl,$(TOP)/logs/5_route.log)

$(TOP)/5_1_grt.def $(TOP)/5_1_grt.segments: $(TOP)/5_2_route.odb

# Antenna repair
# OpenROAD's antenna check on the routed DEF lists the nets to repair, the repair
# adds a diode at each of their gates, and the same check on the result must find
# none.
ANTENNA_CHECK = ANTENNA_LEFS='$(TOP_LEFS)' ANTENNA_DEF=$(1) ANTENNA_REPORT=$(2) ANTENNA_NETS=$(3) \
    openroad -exit scripts/antenna_nets.tcl > $(4) 2>&1 || { tail -20 $(4); exit 1; }; grep -h '^antenna_nets:' $(4)

$(TOP)/5_2_antenna_nets.txt: $(TOP)/5_2_route.odb scripts/antenna_nets.tcl
	@$(call ANTENNA_CHECK,$(TOP)/5_2_route.def,$(TOP)/reports/antenna_route.rpt,$@,$(TOP)/logs/5_2_antenna.log)

$(TOP)/stamps/antenna: $(TOP)/5_2_route.odb $(TOP)/5_2_antenna_nets.txt FORCE
	$(call stamp,$(TOP)/5_2_route.odb $(TOP)/5_2_antenna_nets.txt $(TOP_STAGE_FLOW) flow/gatun_rect/antenna_eco.tcl,$(TOOL_VERSIONS))

$(TOP)/5_3_antenna.odb: $(TOP)/stamps/antenna scripts/antenna_nets.tcl
	$(call layout_stage,flow/gatun_rect/antenna_eco.tcl,$(TOP)/logs/5_3_antenna.log)
	@$(call ANTENNA_CHECK,$(TOP)/5_3_antenna.def,$(TOP)/reports/antenna_eco.rpt,$(TOP)/5_3_antenna_nets.txt,$(TOP)/logs/5_3_antenna_check.log)
	@if [ -s $(TOP)/5_3_antenna_nets.txt ]; then echo "antenna repair left nets over an antenna rule"; rm -f $@; exit 1; fi

# Final database, netlist and parasitics
$(TOP)/stamps/finish: $(TOP)/5_3_antenna.odb FORCE
	$(call stamp,$< $(TOP_STAGE_FLOW) $(RC_RULES) flow/gatun_rect/finish.tcl,$(TOOL_VERSIONS))

$(TOP)/6_final.odb: $(TOP)/stamps/finish
	$(call layout_stage,flow/gatun_rect/finish.tcl,$(TOP)/logs/6_final.log)

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

# GDS and picture
# The lane's GDS goes in, and the PHY stays a black box with no layout.
$(TOP)/gatun_rect.gds: $(TOP)/6_final.def scripts/merge_gds.py $(TOP_LEFS) $(TOP_GDS) $(LAYER_MAP)
	python3 scripts/merge_gds.py --def $< --top gatun_rect --map $(LAYER_MAP) --black-box cam_phy \
	    $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(TOP_GDS)) -o $@ > $(TOP)/logs/gds.log 2>&1 \
	    || { tail -20 $(TOP)/logs/gds.log; exit 1; }
	@tail -1 $(TOP)/logs/gds.log

$(TOP)/gatun_rect.png: $(TOP)/gatun_rect.gds $(TOP)/6_final.def scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd def=$(TOP)/6_final.def -rd png=$@ -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
	    > $(TOP)/logs/picture.log 2>&1 || { tail -20 $(TOP)/logs/picture.log; exit 1; }

# Hand-off views
# Each corner's timing model is written in a session of its own.
$(TOP)/stamps/views: $(TOP)/6_final.odb FORCE
	$(call stamp,$< $(TOP_STAGE_FLOW) $(RC_RULES) flow/gatun_rect/views.tcl,$(TOOL_VERSIONS))

$(TOP)/gatun_rect_%.lib: $(TOP)/stamps/views
	$(call layout_stage,flow/gatun_rect/views.tcl,$(TOP)/logs/views_$*.log,VIEW=$*)

$(TOP)/gatun_rect.lef: $(TOP)/stamps/views
	$(call layout_stage,flow/gatun_rect/views.tcl,$(TOP)/logs/views_lef.log,VIEW=lef)

# Checks of our own
# The global route against its capacity, with the congestion map (DR-2); the
# analog supply straps; flat timing of both levels on extracted parasitics.
gatun_rect-route-check: $(TOP)/5_1_grt.def $(TOP)/5_1_grt.segments
	$(TOP_CHECK) --def $< --congestion $(TOP)/reports/congestion.rpt --route-log $(TOP)/logs/5_route.log \
	    --segments $(TOP)/5_1_grt.segments --map $(TOP)/congestion.png

.PHONY: gatun_rect-antenna
gatun_rect-antenna: $(TOP)/gatun_rect.gds scripts/antenna_strict.py
	python3 scripts/antenna_strict.py --gds $< --top gatun_rect --out $(TOP)/antenna

gatun_rect-ir: $(TOP)/6_final.def
	python3 scripts/ir_vdda.py --def $< --tech-lef $(TECH_LEF) --phy-lef views/cam_phy.lef

FLAT_RUNS := func_slow func_fast shift_slow shift_fast
FLAT_SHARES = $(shell python3 scripts/lane_shares.py $(LANE_CONFIG))
gatun_rect-flat: $(addprefix $(TOP)/flat/,$(addsuffix .rpt,$(FLAT_RUNS)))

$(TOP)/flat/%.rpt: $(TOP)/6_final.spef $(LANE)/6_final.spef scripts/flat_timing.tcl scripts/lane_shares.py FORCE
	@mkdir -p $(@D)
	$(call layout_stage,scripts/flat_timing.tcl,$(TOP)/flat/$*.log,FLAT_MODE=$(word 1,$(subst _, ,$*)) \
	    FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$@ \
	    FLAT_TOP=$(BUILD)/signoff/$(TOP_NAME) FLAT_LANE=$(BUILD)/signoff/$(LANE_NAME) \
	    FLAT_SDC=constraints/gatun_rect$(GRADE_SUFFIX)_$(word 1,$(subst _, ,$*)).sdc FLAT_SHARES='$(FLAT_SHARES)')

# Sign-off of the top, once the lane's own has passed
gatun_rect-signoff: gatun_rect-finish
	signoff run $(TOP_CONFIG) --out $(BUILD)/signoff/$(TOP_NAME)
