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

# The design and flow setup of a level: its own name, or LEVEL_OF_<level>
# for a level that is another's layout after an ECO
level_of = $(or $(LEVEL_OF_$(1)),$(1))

# The partition views that a top level reads, where PART_VIEWS_OF_<level>
# names others than the release's
part_views_of = $(if $(PART_VIEWS_OF_$(1)),FLOW_PART_VIEWS=$(PART_VIEWS_OF_$(1)))

# ------------------------------------------------------------------------------
# Synthesis of level $(1): netlist, reports, stages and hints under build/$(1)
# ------------------------------------------------------------------------------
define synth_level
	@mkdir -p $(BUILD)/$(1)
	@echo "synthesis: $(1)"
	@SYNTH_TOP=$(call level_of,$(1)) SYNTH_OUT=$(BUILD)/$(1) \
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
	@$(4) $(call part_views_of,$(1)) FLOW_LEVEL=$(call level_of,$(1)) FLOW_BUILD=$(BUILD)/$(1) \
	 $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -no_splash -exit flow/steps/$(2).tcl \
	 > $(BUILD)/$(1)/$(2)$(3).log 2>&1 \
	 || { tail -30 $(BUILD)/$(1)/$(2)$(3).log; exit 1; }
endef

comma := ,
space := $(subst ,, )
