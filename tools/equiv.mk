# =============================================================================
# equiv.mk  Commands of the equivalence check and of the final netlist
# =============================================================================
# Included by flow/flow.mk after tools/tools.mk.

# ------------------------------------------------------------------------------
# Equivalence of a netlist of level $(1) with its RTL: $(2) names the
# netlist (synth, or final for the routed database's), $(3) the outputs
# that the netlist lacks, $(4) the variable that holds the map of inputs
# held constant. eqcheck takes no path through a link and no input in its
# working folder, so the job runs in the build folder's real path with its
# inputs one folder below. Where the reference holds an x (findings x,
# undriven, full_case, parallel_case), any value of the netlist may stand
# there. Only exit 0 passes: 1 is a difference, 2 no answer, 3 to 5 a
# refused input or a failed run. A level that keeps another's synthesis
# (SYNTH_OF_<level>) takes that one's hints.
# ------------------------------------------------------------------------------
define equiv_netlist
	@echo "equivalence: $(1) $(or $(2),synth)"
	@dir=$$(realpath -m $(BUILD))/$(1)/$(if $(filter final,$(2)),equiv_final,equiv); rm -rf $$dir; mkdir -p $$dir/in; \
	 $(SYNTH_TOOL) ref --top $(call level_of,$(1)) $(foreach lib,$(SYNTH_LIBS_$(1)),--lib $(lib)) \
	   $(foreach box,$(BLACKBOX_$(1)),--blackbox $(box)) $(foreach port,$(3),--remove-port $(port)) \
	   -o $$dir/in/ref.v --findings $$dir/in/ref.found $(RTL_$(1)) > $$dir/ref.log 2>&1 \
	   || { tail -20 $$dir/ref.log; exit 1; }; \
	 cp $(BUILD)/$(1)/$(if $(filter final,$(2)),final_cut.v,synth.v) $$dir/in/net.v; \
	 xs=free; grep -qE '^(x|undriven|full_case|parallel_case)\b' $$dir/in/ref.found && xs=dont_care; \
	 cp -r $(BUILD)/$(or $(SYNTH_OF_$(1)),$(1))/$(if $(filter 1,$(GATING_$(1))),hints,stages) $$dir/in/hints; \
	 { echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: $(call level_of,$(1))"; \
	   echo "verilog_design2_top: $(call level_of,$(1))"; \
	   echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS_$(1)),'$(lib)'))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: $$xs"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$(subst $(space),$(comma) ,$(CLOCKS_$(1)))]"; \
	   $(if $(4),echo "constants: $($(4))";) \
	   echo "control_rule: off"; \
	   echo "hints: ['in/hints']"; \
	   echo "threads: $(FLOW_THREADS)"; \
	   echo "budget_wall_s: 3600"; \
	   echo "report_json: report.json"; } > $$dir/job.yaml; \
	 status=0; cd $$dir && eqcheck --config job.yaml > equiv.log 2>&1 || status=$$?; \
	 grep -h "Verdict" equiv.log || tail -5 equiv.log; echo "eqcheck exit $$status"; \
	 test $$status -eq 0 && touch pass

endef

# ------------------------------------------------------------------------------
# The netlist of level $(1)'s final database, and a copy without the ports
# $(2), which the equivalence job compares
# ------------------------------------------------------------------------------
define final_netlist
	@echo "netlist: $(1) final"
	@NL_DB=$(BUILD)/$(1)/final.odb NL_OUT=$(BUILD)/$(1)/final.v \
	 NL_CUT_PORTS="$(2)" NL_CUT_OUT=$(BUILD)/$(1)/final_cut.v \
	 $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -no_splash -exit scripts/write_netlist.tcl \
	 > $(BUILD)/$(1)/final_netlist.log 2>&1 || { tail -20 $(BUILD)/$(1)/final_netlist.log; exit 1; }
endef
