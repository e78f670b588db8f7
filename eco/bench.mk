# Release 1.5's function change on a patched copy of release 1.4

ECO_TREE ?= $(BUILD)/eco_tree
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_CHECKS ?= $(BUILD)/eco_checks
ECO_TRACKED = $(shell git ls-files)
.PHONY: eco-tree eco-cases eco-unconverged eco-port-trace eco-port-trace-bad-input

eco-tree: $(ECO_TREE)/.patched

# The copy
# The copy gets a build folder of its own, since a link to this one would make a cycle.
$(ECO_CHECKS)/stamps/tree: FORCE
	$(call stamp,$(sort $(ECO_TRACKED) $(ECO_PATCHES)),)

$(ECO_TREE)/.patched: $(ECO_CHECKS)/stamps/tree
	@test -n "$(ECO_TREE)"
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)/build
	git ls-files -z | tar -cf - --null -T - | tar -xf - -C $(ECO_TREE)
	@for patch in $(ECO_PATCHES); do \
	    echo "$$patch:"; \
	    patch -d $(ECO_TREE) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch | sed 's/^/  /' \
	        || { echo "eco tree: $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Case files
# The patched model must write the patched case files again, and the test patch
# must be what its generator writes.
ECO_CASES := $(ECO_CHECKS)/cases

eco-cases: $(ECO_TREE)/.patched eco/make_bench_patch.sh
	@rm -rf $(ECO_CASES) && mkdir -p $(ECO_CASES)
	cp -r $(ECO_TREE)/model $(ECO_TREE)/tests $(ECO_CASES)/
	cd $(ECO_CASES) && python3 model/gen_cases.py > generate.log && python3 model/gen_long_pause.py >> generate.log
	@diff -r $(ECO_TREE)/tests/cases $(ECO_CASES)/tests/cases > $(ECO_CASES)/cases.diff \
	    || { head -20 $(ECO_CASES)/cases.diff; echo "eco cases: the patched model does not give the patched case files"; exit 1; }
	@echo "eco cases: the patched model gives the patched case files byte for byte"
	cd $(ECO_TREE) && PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider model/test_model.py
	@eco/make_bench_patch.sh > $(ECO_CASES)/bench.patch
	@cmp -s $(ECO_CASES)/bench.patch eco/bench.patch \
	    || { echo "eco cases: eco/bench.patch is not the output of eco/make_bench_patch.sh"; exit 1; }
	@echo "eco cases: eco/bench.patch is the output of eco/make_bench_patch.sh"

# Unconverged words per case
eco-unconverged: $(ECO_TREE)/.patched scripts/eco_unconverged.py
	@test -n "$(TOP_BENCH_RUNS)" || { echo "eco unconverged: no bench runs listed"; exit 1; }
	python3 scripts/eco_unconverged.py --before tests/cases --after $(ECO_TREE)/tests/cases \
	    --extra long_pause $(TOP_BENCH_RUNS)

# Port traces
# Every top bench run on release 1.4's RTL here and on the patched RTL in the copy.
# Only result words with bit 9 set may differ, and only by bit 8 set and bits 7 to 0 clear.
ECO_TRACE_DIR := $(ECO_CHECKS)/port_trace
ECO_TRACE_BAD := $(ECO_CHECKS)/port_trace_bad

# $(call eco_trace_runs,RUNS,FOLDER,PATCHED_RTL): shell commands that leave status at 1
# when a run fails on either RTL or its traces differ. PATCHED_RTL, as absolute
# paths, stands in for the copy's RTL.
eco_trace_runs = \
	rm -rf $(2) && mkdir -p $(2)/base $(2)/eco; status=0; \
	test -n "$(1)" || { echo "eco port trace: no bench runs listed"; status=1; }; \
	for run in $(1); do \
	    $(MAKE) --no-print-directory trace-run TRACE_RUN=$$run TRACE_LOG=$(2)/base/$$run.log \
	        > $(2)/base/$$run.make 2>&1 || { echo "eco port trace: $$run fails on release 1.4's RTL"; status=1; }; \
	    $(MAKE) --no-print-directory -C $(ECO_TREE) trace-run TRACE_RUN=$$run TRACE_LOG=$(abspath $(2))/eco/$$run.log \
	        $(if $(3),TRACE_RTL="$(3)") > $(2)/eco/$$run.make 2>&1 \
	        || { echo "eco port trace: $$run, the patched bench fails on the patched RTL"; \
	             grep -h -m 3 '^FAIL' $(2)/eco/$$run.log || tail -5 $(2)/eco/$$run.make; status=1; }; \
	    python3 scripts/eco_trace_compare.py --run $$run $(2)/base/$$run.log $(2)/eco/$$run.log || status=1; \
	done

eco-port-trace: $(ECO_TREE)/.patched tb/gatun_rect_tb.sv tb/port_trace_monitor.sv $(PHY_MODEL) scripts/eco_trace_compare.py
	@$(call eco_trace_runs,$(TOP_BENCH_RUNS),$(ECO_TRACE_DIR)); exit $$status

# Two bad copies of the patched RTL, each of which the check must fail on the edges
# run: one clears bit 10 of an unconverged point, the other sets bit 8 of a
# converged point off the swath.
ECO_BAD_EDIT_off := s/ miss, point_off, point_unconverged,/ miss, point_off \&\& !point_unconverged, point_unconverged,/
ECO_BAD_EDIT_miss := s/ miss, point_off, point_unconverged,/ miss || point_off, point_off, point_unconverged,/

eco-port-trace-bad-input: $(ECO_TREE)/.patched tb/gatun_rect_tb.sv tb/port_trace_monitor.sv $(PHY_MODEL) scripts/eco_trace_compare.py
	@rm -rf $(ECO_TRACE_BAD) && mkdir -p $(ECO_TRACE_BAD)
	@for bad in off miss; do \
	    mkdir -p $(ECO_TRACE_BAD)/$$bad/rtl; \
	    cp $(addprefix $(ECO_TREE)/,$(TRACE_NAMES)) $(ECO_TRACE_BAD)/$$bad/rtl/; \
	done
	sed -i '$(ECO_BAD_EDIT_off)' $(ECO_TRACE_BAD)/off/rtl/lane_kernel.sv
	sed -i '$(ECO_BAD_EDIT_miss)' $(ECO_TRACE_BAD)/miss/rtl/lane_kernel.sv
	@for bad in off miss; do \
	    ! cmp -s $(ECO_TREE)/rtl/lane_kernel.sv $(ECO_TRACE_BAD)/$$bad/rtl/lane_kernel.sv \
	        || { echo "eco port trace bad input: the edit '$$bad' did not apply"; exit 1; }; \
	done
	@for bad in off miss; do \
	    ( $(call eco_trace_runs,edges,$(ECO_TRACE_BAD)/$$bad/runs,$(addprefix $(abspath $(ECO_TRACE_BAD))/$$bad/rtl/,$(notdir $(TRACE_NAMES)))); \
	      exit $$status ) > $(ECO_TRACE_BAD)/$$bad/check.log 2>&1 \
	        && { echo "eco port trace bad input: the check passed the bad copy '$$bad'"; exit 1; }; \
	    grep -h -A 3 '^eco port trace: edges differs' $(ECO_TRACE_BAD)/$$bad/check.log \
	        || { cat $(ECO_TRACE_BAD)/$$bad/check.log; echo "eco port trace bad input: the comparison did not fail on '$$bad'"; exit 1; }; \
	done
	@echo "eco port trace bad input: failed as it must on both bad copies"

# CI: the checks of the copy, and the sign-off's design and bench checks run in it
.PHONY: ci-eco
ci-eco: eco-cases eco-unconverged eco-port-trace eco-port-trace-bad-input
	cd $(ECO_TREE) && signoff run signoff/$(LANE_NAME)_eco.toml --only design,bench --out $(abspath $(BUILD))/signoff_ci/$(LANE_NAME)_eco

# The restart flag
# Control mutant 104 of the top's draw (the grant at a restart leaves the point's
# restart flag clear) showed at release 1.4 only as the pixel of an unconverged
# point, which release 1.5 turns into a miss, so it survives the patched bench. This
# check watches the flag itself in the restart case on the patched RTL, and must
# fail on the patched RTL with that mutant written in.
ECO_FLAG_DIR := $(ECO_CHECKS)/restart_flag
ECO_FLAG_EDIT := s/^            point_restarted <= restart;$$/            point_restarted <= point_restarted;/
RESTART_FLAG_RTL ?= $(TRACE_NAMES)
RESTART_FLAG_LOG ?= $(ECO_FLAG_DIR)/restart.log
.PHONY: eco-restart-flag eco-restart-flag-bad-input restart-flag-run

restart-flag-run:
	$(call simulate,gatun_rect_tb,$(TOP_SIM_MODELS) $(PHY_MODEL) $(RESTART_FLAG_RTL) tb/gatun_rect_tb.sv tb/restart_flag_monitor.sv,,+test=restart $(if $(RESTART_GAP),+restart_gap=$(RESTART_GAP)) +period_ns=$(CORE_PERIOD),$(RESTART_FLAG_LOG),^BENCH PASS$$)
	@grep -h '^FIGURE restart_flag_hits' $(RESTART_FLAG_LOG)

eco-restart-flag: $(ECO_TREE)/.patched tb/restart_flag_monitor.sv
	@mkdir -p $(ECO_FLAG_DIR)
	cp tb/restart_flag_monitor.sv $(ECO_TREE)/tb/
	$(MAKE) --no-print-directory -C $(ECO_TREE) restart-flag-run RESTART_FLAG_LOG=$(abspath $(ECO_FLAG_DIR))/restart.log

eco-restart-flag-bad-input: $(ECO_TREE)/.patched tb/restart_flag_monitor.sv
	@rm -rf $(ECO_FLAG_DIR)/bad && mkdir -p $(ECO_FLAG_DIR)/bad/rtl
	cp $(addprefix $(ECO_TREE)/,$(TRACE_NAMES)) $(ECO_FLAG_DIR)/bad/rtl/
	sed -i '$(ECO_FLAG_EDIT)' $(ECO_FLAG_DIR)/bad/rtl/lane_fetch.sv
	@! cmp -s $(ECO_TREE)/rtl/lane_fetch.sv $(ECO_FLAG_DIR)/bad/rtl/lane_fetch.sv \
	    || { echo "eco restart flag bad input: the edit did not apply"; exit 1; }
	cp tb/restart_flag_monitor.sv $(ECO_TREE)/tb/
	@if $(MAKE) --no-print-directory -C $(ECO_TREE) restart-flag-run RESTART_FLAG_LOG=$(abspath $(ECO_FLAG_DIR))/bad/restart.log \
	    RESTART_FLAG_RTL="$(addprefix $(abspath $(ECO_FLAG_DIR))/bad/rtl/,$(notdir $(TRACE_NAMES)))" > $(ECO_FLAG_DIR)/bad/make.log 2>&1; then \
	    echo "eco restart flag bad input: the check passed the mutant"; exit 1; fi
	@grep -h -m 3 'restart flag: .*not marked' $(ECO_FLAG_DIR)/bad/restart.log \
	    || { tail -5 $(ECO_FLAG_DIR)/bad/make.log; echo "eco restart flag bad input: the run failed, but not on the flag"; exit 1; }
	@echo "eco restart flag bad input: failed as it must"

# Fetch round trip on the patched RTL, in the copy, whose bench reads the patched words
.PHONY: eco-roundtrip
eco-roundtrip: $(ECO_TREE)/.patched
	$(MAKE) --no-print-directory -C $(ECO_TREE) gatun_rect-roundtrip
