# Metal-only ECO of release 1.5 on release 1.4's routed lane
#
# The patched copy of the project ($(ECO_TREE)) holds the new RTL. Synthesis of it
# gives the changed registers' logic, an equivalence run of release 1.4's final
# netlist against it names the registers whose next state changed, and the ECO
# stage maps their new cones onto spare cells of release 1.4's final database.
ECO_TREE ?= $(BUILD)/eco_tree
ECO_LANE := $(BUILD)/$(LANE_NAME)_eco
ECO_TOP := $(BUILD)/$(TOP_NAME)_eco
ECO_LANE_RTL = $(addprefix $(ECO_TREE)/,$(LANE_RTL))
ECO_LANE_CONFIG := signoff/$(LANE_NAME)_eco.toml
ECO_TOP_CONFIG := signoff/$(TOP_NAME)_eco.toml
$(ECO_LANE)/%: export RESULTS_DIR = $(ECO_LANE)
$(ECO_LANE)/%: export LANE_SDC := $(LANE_SDC)
$(ECO_LANE)/%: export LANE_SHIFT_SDC := $(LANE_SHIFT_SDC)

# Spare cells that the new gates may take, as placed in every cluster
ECO_SPARES := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a22oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 \
    sg13g2_xnor2_1 sg13g2_buf_4
# Nets that take a cluster's spare diode, where the routed ECO breaks an antenna rule
ECO_DIODE_NETS ?=

.PHONY: rect_lane-eco-synth rect_lane-eco-changed rect_lane-eco-plan rect_lane-eco-route rect_lane-eco-final
.PHONY: rect_lane-eco-views rect_lane-eco-equiv rect_lane-eco-paths gatun_rect-eco-gds gatun_rect-eco-views
.PHONY: eco-layout eco-signoff eco-handoff
rect_lane-eco-synth: $(ECO_LANE)/1_synth.v
rect_lane-eco-changed: $(ECO_LANE)/changed.txt
rect_lane-eco-plan: $(ECO_LANE)/plan.txt
rect_lane-eco-route: $(ECO_LANE)/5_route.odb
rect_lane-eco-final: $(ECO_LANE)/6_final.odb $(ECO_LANE)/rect_lane.gds $(ECO_LANE)/rect_lane.png $(ECO_LANE)/eco_wires.png
rect_lane-eco-views: $(ECO_LANE)/rect_lane.lef $(ECO_LANE)/rect_lane_slow.lib $(ECO_LANE)/rect_lane_typ.lib $(ECO_LANE)/rect_lane_fast.lib
rect_lane-eco-equiv: $(ECO_LANE)/equiv_final.pass
gatun_rect-eco-gds: $(ECO_TOP)/gatun_rect.gds
gatun_rect-eco-views: $(ECO_TOP)/gatun_rect.lef $(ECO_TOP)/gatun_rect_slow.lib $(ECO_TOP)/gatun_rect_typ.lib $(ECO_TOP)/gatun_rect_fast.lib
eco-layout: rect_lane-eco-final rect_lane-eco-views gatun_rect-eco-gds gatun_rect-eco-views

# Synthesis of the patched RTL
$(ECO_LANE)/stamps/synth: $(ECO_TREE)/.patched FORCE
	$(call stamp,$(ECO_LANE_RTL) $(LANE_SDC) $(SYNTH_SCRIPT) $(LANE_LIBS) $(LANE_LEFS),$(TOOL_VERSIONS) $(SYNTH_DONT_USE) $(SYNTH_ARRAYS_rect_lane))

$(ECO_LANE)/1_synth.v: $(ECO_LANE)/stamps/synth
	$(call synthesize,rect_lane,$(ECO_LANE_RTL),$(LANE_SDC),$(LANE_LIBS),$(LANE_LEFS),$(ECO_LANE)/synth)
	cp $(ECO_LANE)/synth/rect_lane.v $@

# Changed registers
# Release 1.4's final netlist against the patched RTL. The proof must end unequal, and
# its unequal points are the registers that the ECO changes.
$(ECO_LANE)/stamps/changed: $(LANE)/6_final.v $(ECO_TREE)/.patched FORCE
	$(call stamp,$(LANE)/6_final.v $(ECO_LANE_RTL) $(LANE_LIBS),$(TOOL_VERSIONS))

$(ECO_LANE)/changed.txt: $(ECO_LANE)/stamps/changed
	$(call unequal,rect_lane,$(ECO_LANE_RTL),$(LANE_LIBS),$(LANE)/6_final.v,$(LANE)/synth/stages,$(ECO_LANE)/unequal,scan_out,scan_en=0,$@)

# New cones on spare gates
# Each changed register's next-state cone in the patched netlist, as a truth table
# of the registers and ports it reads, mapped onto the fewest spare gates.
$(ECO_LANE)/stamps/plan: $(ECO_LANE)/changed.txt $(ECO_LANE)/1_synth.v FORCE
	$(call stamp,$(filter-out FORCE,$^) scripts/eco_cone.py scripts/scan_chains.py $(STDCELL_LIB_SLOW) $(CELL_MODEL),$(ECO_SPARES))

$(ECO_LANE)/plan.txt: $(ECO_LANE)/stamps/plan
	python3 scripts/eco_cone.py --changed $(ECO_LANE)/changed.txt --netlist $(ECO_LANE)/1_synth.v \
	    --liberty $(STDCELL_LIB_SLOW) --spare $(ECO_SPARES) --cells $(CELL_MODEL) -o $@
	@grep -v '^#' $@

# The ECO stage
# Spare cells nearest to the nets that they join are rewired on release 1.4's final
# database. The touched nets lose their wires, and a scratch session from the DEF,
# with every other signal net held as a special net, routes them alone. Their
# wiring is spliced back into the patched DEF, which becomes the routed database
# of the usual finish stage.
$(ECO_LANE)/stamps/connect: $(LANE)/6_final.odb $(ECO_LANE)/plan.txt FORCE
	$(call stamp,$(LANE)/6_final.odb $(ECO_LANE)/plan.txt $(LANE_FLOW) flow/rect_lane/eco_connect.tcl,$(TOOL_VERSIONS) $(ECO_DIODE_NETS))

$(ECO_LANE)/eco_1_connect.def $(ECO_LANE)/eco_touched.txt: $(ECO_LANE)/eco_1_connect.odb
$(ECO_LANE)/eco_1_connect.odb: $(ECO_LANE)/stamps/connect
	$(call layout_stage,flow/rect_lane/eco_connect.tcl,$(ECO_LANE)/logs/eco_1_connect.log,ECO_BASE=$(LANE) \
	    ECO_PLAN=$(ECO_LANE)/plan.txt ECO_DIODE_NETS='$(ECO_DIODE_NETS)')
	@grep -h '^eco' $(ECO_LANE)/logs/eco_1_connect.log

$(ECO_LANE)/eco_2_scratch.def: $(ECO_LANE)/eco_1_connect.def $(ECO_LANE)/eco_touched.txt scripts/eco_def.py
	python3 scripts/eco_def.py scratch --patched $< --tech-lef $(TECH_LEF) \
	    --touched $$(cat $(ECO_LANE)/eco_touched.txt) -o $@

$(ECO_LANE)/stamps/eco_route: $(ECO_LANE)/eco_2_scratch.def FORCE
	$(call stamp,$< $(LANE_FLOW) flow/rect_lane/eco_route.tcl,$(TOOL_VERSIONS))

$(ECO_LANE)/eco_2_routed.def: $(ECO_LANE)/stamps/eco_route
	$(call layout_stage,flow/rect_lane/eco_route.tcl,$(ECO_LANE)/logs/eco_2_route.log)
	@grep -h '^eco' $(ECO_LANE)/logs/eco_2_route.log

$(ECO_LANE)/eco_3_spliced.def: $(ECO_LANE)/eco_1_connect.def $(ECO_LANE)/eco_2_routed.def $(LANE)/6_final.def scripts/eco_def.py
	python3 scripts/eco_def.py splice --patched $< --routed $(ECO_LANE)/eco_2_routed.def --start $(LANE)/6_final.def \
	    --touched $$(cat $(ECO_LANE)/eco_touched.txt) -o $@

$(ECO_LANE)/stamps/eco_load: $(ECO_LANE)/eco_3_spliced.def FORCE
	$(call stamp,$< $(LANE_FLOW) flow/rect_lane/eco_load.tcl,$(TOOL_VERSIONS))

$(ECO_LANE)/5_route.odb: $(ECO_LANE)/stamps/eco_load
	$(call layout_stage,flow/rect_lane/eco_load.tcl,$(ECO_LANE)/logs/5_route.log)

# Final database, netlist, parasitics, GDS, picture and views, as for release 1.4
$(ECO_LANE)/stamps/finish: $(ECO_LANE)/5_route.odb FORCE
	$(call stamp,$< $(LANE_FLOW) $(RC_RULES) flow/rect_lane/finish.tcl,$(TOOL_VERSIONS))

$(ECO_LANE)/6_final.odb: $(ECO_LANE)/stamps/finish
	$(call layout_stage,flow/rect_lane/finish.tcl,$(ECO_LANE)/logs/6_final.log)

$(ECO_LANE)/6_final.def $(ECO_LANE)/6_final.v $(ECO_LANE)/6_final.spef $(ECO_LANE)/6_final.sdc: $(ECO_LANE)/6_final.odb
$(ECO_LANE)/6_final_slow.spef $(ECO_LANE)/6_final_typ.spef $(ECO_LANE)/6_final_fast.spef $(ECO_LANE)/6_final_shift.sdc: $(ECO_LANE)/6_final.odb

$(ECO_LANE)/rect_lane.gds: $(ECO_LANE)/6_final.def scripts/merge_gds.py $(LANE_LEFS) $(LANE_GDS) $(LAYER_MAP)
	python3 scripts/merge_gds.py --def $< --top rect_lane --map $(LAYER_MAP) \
	    $(addprefix --lef ,$(LANE_LEFS)) $(addprefix --gds ,$(LANE_GDS)) -o $@ > $(ECO_LANE)/logs/gds.log 2>&1 \
	    || { tail -20 $(ECO_LANE)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_LANE)/logs/gds.log

$(ECO_LANE)/rect_lane.png: $(ECO_LANE)/rect_lane.gds $(ECO_LANE)/6_final.def scripts/layout_picture.py
	klayout -zz -r scripts/layout_picture.py -rd gds=$< -rd def=$(ECO_LANE)/6_final.def -rd png=$@ -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
	    > $(ECO_LANE)/logs/picture.log 2>&1 || { tail -20 $(ECO_LANE)/logs/picture.log; exit 1; }

# The new and removed wires against release 1.4's lane GDS
$(ECO_LANE)/eco_wires.png: $(ECO_LANE)/rect_lane.gds $(LANE)/rect_lane.gds scripts/eco_picture.py
	klayout -zz -r scripts/eco_picture.py -rd gds=$< -rd base=$(LANE)/rect_lane.gds -rd png=$@ -rd layers=$(PLATFORM_DIR)/sg13g2.lyp \
	    > $(ECO_LANE)/logs/eco_picture.log 2>&1 || { tail -20 $(ECO_LANE)/logs/eco_picture.log; exit 1; }
	@tail -1 $(ECO_LANE)/logs/eco_picture.log

$(ECO_LANE)/stamps/views: $(ECO_LANE)/6_final.odb FORCE
	$(call stamp,$< $(LANE_FLOW) $(RC_RULES) flow/rect_lane/views.tcl,$(TOOL_VERSIONS) 6_final)

$(ECO_LANE)/rect_lane_%.lib: $(ECO_LANE)/stamps/views
	$(call layout_stage,flow/rect_lane/views.tcl,$(ECO_LANE)/logs/views_$*.log,VIEW=$* LANE_VIEW_STAGE=6_final)

$(ECO_LANE)/rect_lane.lef: $(ECO_LANE)/stamps/views
	$(call layout_stage,flow/rect_lane/views.tcl,$(ECO_LANE)/logs/views_lef.log,VIEW=lef LANE_VIEW_STAGE=6_final)

# The ECO's final netlist against the patched RTL
$(ECO_LANE)/stamps/equiv_final: $(ECO_LANE)/6_final.v $(ECO_LANE)/1_synth.v FORCE
	$(call stamp,$(ECO_LANE)/6_final.v $(ECO_LANE)/1_synth.v $(ECO_LANE_RTL) $(LANE_LIBS),$(TOOL_VERSIONS))

$(ECO_LANE)/equiv_final.pass: $(ECO_LANE)/stamps/equiv_final
	$(call equivalence,rect_lane,$(ECO_LANE_RTL),$(LANE_LIBS),$(ECO_LANE)/6_final.v,$(ECO_LANE)/synth/stages,$(ECO_LANE)/equiv_final,scan_out,scan_en=0)
	touch $@

# Timing of the changed paths, before and after, on each database's extracted wires
rect_lane-eco-paths: $(LANE)/6_final.odb $(ECO_LANE)/6_final.odb $(ECO_LANE)/plan.txt scripts/eco_paths.tcl
	$(call layout_stage,scripts/eco_paths.tcl,$(ECO_LANE)/logs/eco_paths_before.log,ECO_PATHS_FROM=$(LANE) ECO_PLAN=$(ECO_LANE)/plan.txt)
	$(call layout_stage,scripts/eco_paths.tcl,$(ECO_LANE)/logs/eco_paths_after.log,ECO_PATHS_FROM=$(ECO_LANE) ECO_PLAN=$(ECO_LANE)/plan.txt)
	@grep -h '^eco path' $(ECO_LANE)/logs/eco_paths_before.log $(ECO_LANE)/logs/eco_paths_after.log

# Antennas of the new lane GDS with the stricter deck, as for release 1.4's lane
.PHONY: rect_lane-eco-antenna
rect_lane-eco-antenna: $(ECO_LANE)/rect_lane.gds scripts/antenna_strict.py
	python3 scripts/antenna_strict.py --gds $< --top rect_lane --out $(ECO_LANE)/antenna

# The top keeps release 1.4's database. Its GDS takes the new lane GDS, and its
# timing views are written again with the new lane views.
$(ECO_TOP)/gatun_rect.gds: $(ECO_TOP)/6_final.def $(ECO_LANE)/rect_lane.gds scripts/merge_gds.py $(TOP_LEFS) $(LAYER_MAP)
	@mkdir -p $(ECO_TOP)/logs
	python3 scripts/merge_gds.py --def $< --top gatun_rect --map $(LAYER_MAP) --black-box cam_phy \
	    $(addprefix --lef ,$(TOP_LEFS)) $(addprefix --gds ,$(filter-out $(LANE_VIEWS)/rect_lane.gds,$(TOP_GDS)) $(ECO_LANE)/rect_lane.gds) \
	    -o $@ > $(ECO_TOP)/logs/gds.log 2>&1 || { tail -20 $(ECO_TOP)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_TOP)/logs/gds.log

# The ECO's top database is release 1.4's, copied, so that [frozen] compares the two
$(ECO_TOP)/6_final.def: $(TOP)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP)/6_final.odb: $(TOP)/6_final.odb
	@mkdir -p $(@D)
	ln -sfn $(abspath $<) $@

$(ECO_TOP)/stamps/views: $(ECO_TOP)/6_final.odb $(ECO_LANE)/rect_lane_slow.lib $(ECO_LANE)/rect_lane_typ.lib $(ECO_LANE)/rect_lane_fast.lib FORCE
	$(call stamp,$(TOP)/6_final.odb $(ECO_LANE)/rect_lane.lef $(ECO_LANE)/rect_lane_slow.lib $(ECO_LANE)/rect_lane_typ.lib \
	    $(ECO_LANE)/rect_lane_fast.lib $(TOP_FLOW) $(RC_RULES) flow/gatun_rect/views.tcl,$(TOOL_VERSIONS))

$(ECO_TOP)/gatun_rect_%.lib: $(ECO_TOP)/stamps/views
	$(call layout_stage,flow/gatun_rect/views.tcl,$(ECO_TOP)/logs/views_$*.log,VIEW=$* RESULTS_DIR=$(ECO_TOP) \
	    LANE_VIEWS=$(ECO_LANE) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC))

$(ECO_TOP)/gatun_rect.lef: $(ECO_TOP)/stamps/views
	$(call layout_stage,flow/gatun_rect/views.tcl,$(ECO_TOP)/logs/views_lef.log,VIEW=lef RESULTS_DIR=$(ECO_TOP) \
	    LANE_VIEWS=$(ECO_LANE) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC))

# The top unchanged but for the lane: the sign-off's frozen check refuses a final DEF
# equal to its start, so this check stands in. Its bad inputs are release 1.4's lane
# GDS and a top GDS with one box more.
.PHONY: gatun_rect-eco-frozen eco-frozen-bad-input
ECO_FROZEN = python3 scripts/eco_top_frozen.py --start-def $(TOP)/6_final.def --def $(ECO_TOP)/6_final.def \
    --start-gds $(TOP)/gatun_rect.gds
gatun_rect-eco-frozen: $(ECO_TOP)/gatun_rect.gds $(ECO_TOP)/6_final.def $(TOP)/gatun_rect.gds scripts/eco_top_frozen.py
	$(ECO_FROZEN) --gds $(ECO_TOP)/gatun_rect.gds --lane-gds $(ECO_LANE)/rect_lane.gds

eco-frozen-bad-input: $(ECO_TOP)/gatun_rect.gds $(ECO_TOP)/6_final.def $(TOP)/gatun_rect.gds scripts/eco_top_frozen.py
	@mkdir -p $(CHECKS)/eco_frozen_bad
	python3 -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
	    layout.cell("gatun_rect").shapes(layout.layer(30, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write(sys.argv[2])' \
	    $(ECO_TOP)/gatun_rect.gds $(CHECKS)/eco_frozen_bad/gatun_rect.gds
	code=0; $(ECO_FROZEN) --gds $(ECO_TOP)/gatun_rect.gds --lane-gds $(LANE)/rect_lane.gds || code=$$?; test $$code -eq 1
	code=0; $(ECO_FROZEN) --gds $(CHECKS)/eco_frozen_bad/gatun_rect.gds --lane-gds $(ECO_LANE)/rect_lane.gds || code=$$?; test $$code -eq 1
	@echo "eco frozen bad input: failed as it must on both"

# Flat timing of both levels with the ECO's lane, from the ECO's sign-off runs
.PHONY: gatun_rect-eco-flat
gatun_rect-eco-flat: $(addprefix $(ECO_TOP)/flat/,$(addsuffix .rpt,$(FLAT_RUNS)))
$(ECO_TOP)/flat/%.rpt: scripts/flat_timing.tcl scripts/lane_shares.py FORCE
	@mkdir -p $(@D)
	$(call layout_stage,scripts/flat_timing.tcl,$(ECO_TOP)/flat/$*.log,FLAT_MODE=$(word 1,$(subst _, ,$*)) \
	    FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_REPORT=$@ \
	    FLAT_TOP=$(BUILD)/signoff/$(TOP_NAME)_eco FLAT_LANE=$(BUILD)/signoff/$(LANE_NAME)_eco \
	    FLAT_SDC=constraints/$(TOP_NAME)_$(word 1,$(subst _, ,$*)).sdc FLAT_SHARES='$(FLAT_SHARES)')

# Sign-off of the ECO
# It runs in the patched copy, whose bench reads the patched case files. The copy's
# build folder links to this build's folders of release 1.4 and of the ECO.
ECO_LINKS := $(LANE_NAME) $(TOP_NAME) $(LANE_NAME)_eco $(TOP_NAME)_eco signoff
eco-signoff: eco-layout $(ECO_TREE)/.patched
	@for name in $(ECO_LINKS); do ln -sfn $(abspath $(BUILD))/$$name $(ECO_TREE)/build/$$name; done
	cd $(ECO_TREE) && signoff run $(ECO_LANE_CONFIG) -j $(SIGNOFF_JOBS) --out $(abspath $(BUILD))/signoff/$(LANE_NAME)_eco
	cd $(ECO_TREE) && signoff run $(ECO_TOP_CONFIG) -j $(SIGNOFF_JOBS) --out $(abspath $(BUILD))/signoff/$(TOP_NAME)_eco

# Hand-off views of the ECO: the new lane, and the top's database of release 1.4
# with the new GDS and timing views
ECO_HANDOFF := $(BUILD)/handoff$(GRADE_SUFFIX)_eco
eco_top_files = \
    --file gatun_rect/gatun_rect.gds $(ECO_TOP)/gatun_rect.gds gds \
    --file gatun_rect/gatun_rect.lef $(ECO_TOP)/gatun_rect.lef views \
    $(foreach corner,$(CORNERS),--file gatun_rect/gatun_rect_$(corner).lib $(ECO_TOP)/gatun_rect_$(corner).lib views) \
    --file gatun_rect/gatun_rect.v $(TOP)/6_final.v 6_final \
    $(foreach corner,$(CORNERS),--file gatun_rect/gatun_rect_$(corner).spef $(TOP)/6_final_$(corner).spef 6_final) \
    --file gatun_rect/gatun_rect_func.sdc $(TOP)/6_final.sdc 6_final \
    --file gatun_rect/gatun_rect_shift.sdc $(TOP)/6_final_shift.sdc 6_final

eco-handoff: eco-layout $(foreach corner,$(CORNERS),$(ECO_LANE)/6_final_$(corner).spef $(TOP)/6_final_$(corner).spef) \
    $(ECO_LANE)/6_final_shift.sdc $(TOP)/6_final_shift.sdc
	python3 scripts/handoff.py --out $(ECO_HANDOFF) --budgets $(LANE_CONFIG) \
	    $(call level_files,rect_lane,$(ECO_LANE)) $(eco_top_files) $(PHY_FILES)
	@cat $(ECO_HANDOFF)/MANIFEST
