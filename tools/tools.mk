# Tool commands, their options and the recipes that call them

SYNTH   := gatesyn
PNR     := laypnr
EQCHECK := eqcheck
SIM     := poppy

# Versions go into the stages' stamps, so that a new tool redoes its stages.
TOOL_VERSIONS = $(shell for tool in $(SYNTH) $(PNR) $(EQCHECK); do $$tool --version 2>&1 | head -1; done)

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_CLOCK_GATE := sg13g2_slgcp_1
# Array bits are named by level. The lane's Newton engine and divider keep per-context
# state in unpacked arrays, whose bits the RTL check counts over the whole array with
# element 0 highest. The top keeps names by element, with which its check pairs every
# register, so that its signed-off netlist stays as it is.
SYNTH_ARRAYS_rect_lane := bits
SYNTH_ARRAYS_gatun_rect := words
# the reference's name for the same style
REF_NAMES_bits := slang
REF_NAMES_words := verilog
# Flops map to the plain reset flops that have scan twins. Latches, delay cells,
# three-state drivers and the unused clock gate stay out.
SYNTH_DONT_USE := sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 \
    sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlygate* sg13g2_sighold sg13g2_lgcp_1 sg13g2_ebufn_* sg13g2_einvn_*

# $(call synthesize,TOP,RTL,SDC,LIBS,LEFS,FOLDER): netlist FOLDER/TOP.v with its stages and reports
define synthesize
	@mkdir -p $(6)
	@echo "synthesis of $(1) -> $(6)"
	@start=$$(date +%s); \
	SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS='$(4)' SYNTH_LEFS='$(5)' SYNTH_RESULTS='$(6)' SYNTH_THREADS='$(THREADS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_CLOCK_GATE='$(SYNTH_CLOCK_GATE)' SYNTH_ARRAYS='$(SYNTH_ARRAYS_$(1))' \
	$(SYNTH) $(SYNTH_SCRIPT) > $(6)/synth.log 2>&1 || { tail -20 $(6)/synth.log; exit 1; }; \
	echo "runtime $$(( $$(date +%s) - start )) s" >> $(6)/synth.log
	@grep -h 'FLOW-040' $(6)/synth.log
endef

# Layout
# Every stage runs on a fixed number of threads, which keeps its results repeatable.
PNR_FLAGS = -exit -no_splash -threads $(LAYOUT_THREADS)

# $(call layout_stage,SCRIPT,LOG,SETTINGS): one stage script of the flow, with SETTINGS
# as NAME=VALUE words in its environment
define layout_stage
	@mkdir -p $(dir $(2))
	@echo "$(1) -> $(2)"
	@start=$$(date +%s); \
	$(3) $(PNR) $(PNR_FLAGS) $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }; \
	echo "runtime $$(( $$(date +%s) - start )) s" >> $(2)
	@if grep -E '^\[(ERROR|WARNING) STA-0(366|367|368|369|471)\]' $(2); then \
	    echo "$(2): a constraint matches nothing"; exit 1; fi
	@grep -h -E '^(floorplan|scan|flat [a-z]+ [a-z]+|[0-9]_[a-z0-9_]*):' $(2) || true
endef

# Equivalence
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real folder with its inputs in in/. The scan outputs leave both designs, and scan_en
# is held low, so that the scan-stitched netlist is compared in functional mode.
EQCHECK_WALL := 3600

# $(call equivalence,TOP,RTL,LIBS,NETLIST,STAGES,FOLDER,REMOVED_PORTS,HELD): HELD as NAME=VALUE
define equivalence
	@rm -rf $(6) && mkdir -p $(6)/in
	@echo "eqcheck of $(4) -> $(6)"
	$(SYNTH) ref --top $(1) --names $(REF_NAMES_$(SYNTH_ARRAYS_$(1))) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(7)) \
	    --findings $(6)/in/ref.findings -o $(6)/in/ref.v $(2) > $(6)/ref.log 2>&1 || { tail $(6)/ref.log; exit 1; }
	python3 tools/strip_ports.py --top $(1) $(addprefix --port ,$(7)) $(4) $(6)/in/net.v
	cp -r $(5) $(6)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(call quoted_list,$(3))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(8)))}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQCHECK_WALL)"; } > $(6)/job.yaml
	@start=$$(date +%s); status=0; cd "$$(realpath $(6))"; \
	$(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	echo "runtime $$(( $$(date +%s) - start )) s, exit $$status" >> eqcheck.log; \
	grep -h 'Verdict' eqcheck.log || tail -5 eqcheck.log; exit $$status
endef

# $(call unequal,TOP,RTL,LIBS,NETLIST,STAGES,FOLDER,REMOVED_PORTS,HELD,LIST): the same job as
# equivalence, which must end unequal (exit 1); LIST receives the unequal points, one
# a line. Equal designs or no answer fail.
define unequal
	@rm -rf $(6) && mkdir -p $(6)/in
	@echo "eqcheck of $(4), expected unequal -> $(6)"
	$(SYNTH) ref --top $(1) --names $(REF_NAMES_$(SYNTH_ARRAYS_$(1))) $(addprefix --lib ,$(3)) $(addprefix --remove-port ,$(7)) \
	    --findings $(6)/in/ref.findings -o $(6)/in/ref.v $(2) > $(6)/ref.log 2>&1 || { tail $(6)/ref.log; exit 1; }
	python3 tools/strip_ports.py --top $(1) $(addprefix --port ,$(7)) $(4) $(6)/in/net.v
	cp -r $(5) $(6)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$(1)'"; \
	   echo "verilog_design2_top: '$(1)'"; \
	   echo "liberty_files: [$(call quoted_list,$(3))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk']"; \
	   echo "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(8)))}"; \
	   echo "hints: ['in/stages']"; \
	   echo "threads: $(THREADS)"; \
	   echo "report_json: report.json"; \
	   echo "budget_wall_s: $(EQCHECK_WALL)"; } > $(6)/job.yaml
	@start=$$(date +%s); status=0; cd "$$(realpath $(6))"; \
	$(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	echo "runtime $$(( $$(date +%s) - start )) s, exit $$status" >> eqcheck.log; \
	grep -h 'Verdict' eqcheck.log || tail -5 eqcheck.log; \
	if [ $$status -ne 1 ]; then echo "unequal: eqcheck exit $$status, where 1 (not equivalent) was expected"; exit 1; fi
	python3 tools/unequal_points.py $(6)/report.json > $(9)
	@cat $(9)
endef

# Simulation
# Every run is four-state and starts from X. The kit's cell and SRAM models run in
# their functional form without specify blocks, since the netlists carry no delays.
SIM_FLAGS = --seed 1 --threads $(THREADS) --build-threads $(THREADS) -nospecify -DFUNCTIONAL
SIM_WALL := 600

# $(call simulate,BENCH,FILES,DEFINES,PLUSARGS,LOG[,CLOSING]): bench module BENCH on FILES.
# The run fails on an error or a failed assertion, on an error line in its log (an
# error in a final block leaves the exit code at 0), and also when it ends without
# the closing line CLOSING, a pattern that defaults to the bench's 'N passed, 0
# failed', as after a crash or a time-out.
define simulate
	@mkdir -p $(dir $(5))
	@echo "simulation of $(1) -> $(5)"
	@start=$$(date +%s); status=0; \
	timeout $(SIM_WALL) $(SIM) sim $(SIM_FLAGS) $(addprefix -D,$(3)) --top $(1) $(2) $(4) > $(5) 2>&1 || status=$$?; \
	grep -q -E '$(if $(6),$(6),^[0-9]+ passed, 0 failed$$)' $(5) || [ $$status -ne 0 ] || status=1; \
	! grep -q -E '^(%?Error|ERROR)[: ]' $(5) || [ $$status -ne 0 ] || status=1; \
	echo "runtime $$(( $$(date +%s) - start )) s, exit $$status" >> $(5); \
	grep -v ': warning: ' $(5) | tail -40; exit $$status
endef

# $(call random_start,BENCH,FILES,PLUSARGS,DIR,SEEDS): a probe, not a bench run. BENCH on
# FILES is built once with every register and memory starting from a random value
# (--x-initial unique, with +verilator+rand+reset+2 at run time), as no four-state run
# can, and run once for each seed in SEEDS. A seed passes on the bench's BENCH PASS
# line with no error line; the probe fails if any seed does not, or the build fails.
define random_start
	@rm -rf $(4) && mkdir -p $(4)
	@echo "random-start probe of $(1) -> $(4)"
	timeout $(SIM_WALL) $(SIM) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
	    --x-initial unique --x-assign unique -j $(THREADS) --Mdir $(4)/obj --top-module $(1) -o probe \
	    $(2) > $(4)/build.log 2>&1 || { tail -20 $(4)/build.log; exit 1; }
	@status=0; for seed in $(5); do \
	    code=0; timeout $(SIM_WALL) $(4)/obj/probe +verilator+rand+reset+2 +verilator+seed+$$seed $(3) \
	        > $(4)/seed_$$seed.log 2>&1 || code=$$?; \
	    if [ $$code -eq 0 ] && grep -q '^BENCH PASS$$' $(4)/seed_$$seed.log \
	        && ! grep -q -E '^(%?Error|ERROR)[: ]' $(4)/seed_$$seed.log; then \
	        echo "random start, seed $$seed: pass"; \
	    else echo "random start, seed $$seed: FAIL (exit $$code)"; \
	        grep -m 3 -E 'Error|FAIL|Assertion' $(4)/seed_$$seed.log; status=1; fi; \
	done; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))
