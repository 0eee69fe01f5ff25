# =============================================================================
# tools.mk  Commands of synthesis and of the layout tool
# =============================================================================
# Included by flow/flow.mk. Each macro runs one step from the project's root
# and keeps its log beside the step's results.

FLOW_THREADS ?= 8

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr

# ------------------------------------------------------------------------------
# Tool versions, for the stamps: a new version reruns the steps
# ------------------------------------------------------------------------------
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(LAYOUT_TOOL) -version 2>&1 | head -1)

# ------------------------------------------------------------------------------
# Synthesis of level $(1): netlist, reports, stages and hints under build/$(1)
# ------------------------------------------------------------------------------
define synth_level
	@mkdir -p $(BUILD)/$(1)
	@echo "synthesis: $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) \
	 SYNTH_RTL="$(RTL_$(1))" SYNTH_SDC="$(SDC_$(1))" \
	 SYNTH_LIBS="$(SYNTH_LIBS_$(1))" SYNTH_LEFS="$(SYNTH_LEFS_$(1))" \
	 SYNTH_BLACKBOX="$(BLACKBOX_$(1))" SYNTH_RESETS="$(RESETS_$(1))" \
	 SYNTH_GATING=$(GATING_$(1)) SYNTH_THREADS=$(FLOW_THREADS) \
	 $(SYNTH_TOOL) tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 \
	 || { tail -20 $(BUILD)/$(1)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/$(1)/synth.log || true
endef

# ------------------------------------------------------------------------------
# Layout step $(2) of level $(1), a script under flow/steps; $(3) ends the
# log's name where one script serves several targets, $(4) sets its variables
# ------------------------------------------------------------------------------
define layout_step
	@mkdir -p $(BUILD)/$(1)/reports
	@echo "layout: $(1) $(2)$(3)"
	@$(4) FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) \
	 $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -no_splash -exit flow/steps/$(2).tcl \
	 > $(BUILD)/$(1)/$(2)$(3).log 2>&1 \
	 || { tail -30 $(BUILD)/$(1)/$(2)$(3).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence of level $(1)'s synthesized netlist with its RTL. eqcheck takes
# no path through a link and no input in its working folder, so the job runs
# in the build folder's real path with its inputs one folder below. Where the
# reference holds an x (findings x, undriven, full_case, parallel_case), any
# value of the netlist may stand there.
# ------------------------------------------------------------------------------
define equiv_level
	@echo "equivalence: $(1)"
	@dir=$$(realpath $(BUILD))/$(1)/equiv; rm -rf $$dir; mkdir -p $$dir/in; \
	 $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_LIBS_$(1)),--lib $(lib)) \
	   $(foreach box,$(BLACKBOX_$(1)),--blackbox $(box)) \
	   -o $$dir/in/ref.v --findings $$dir/in/ref.found $(RTL_$(1)) > $$dir/ref.log 2>&1 \
	   || { tail -20 $$dir/ref.log; exit 1; }; \
	 cp $(BUILD)/$(1)/synth.v $$dir/in/net.v; \
	 xs=free; grep -qE '^(x|undriven|full_case|parallel_case)\b' $$dir/in/ref.found && xs=dont_care; \
	 cp -r $(BUILD)/$(1)/$(if $(filter 1,$(GATING_$(1))),hints,stages) $$dir/in/hints; \
	 { echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: $(1)"; \
	   echo "verilog_design2_top: $(1)"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS_$(1)),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: $$xs"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(CLOCKS_$(1)))]"; \
	   echo "control_rule: off"; \
	   echo "hints: ['in/hints']"; \
	   echo "threads: $(FLOW_THREADS)"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: report.json"; } > $$dir/job.yaml; \
	 status=0; cd $$dir && eqcheck --config job.yaml > equiv.log 2>&1 || status=$$?; \
	 grep -h "Verdict" equiv.log || true; test $$status -eq 0 && touch pass
endef

comma := ,
space := $(subst ,, )
