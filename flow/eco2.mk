# =============================================================================
# eco2.mk  ECO 2 (spare cells): both levels, their views and checks
# =============================================================================
# Included by the root Makefile after flow/eco1.mk. The partition's spares go
# into release 1.0's partition database and the top's into release 1.1's top
# database (ECO 1's), each rebuilt first and held to its signed-off files by
# hash. The function is that of 1.1: the levels keep 1.1's RTL and netlists.

ECO2_PART := $(BUILD)/tpe_part_eco2
ECO2_TOP  := $(BUILD)/tpe_top_eco2

# ------------------------------------------------------------------------------
# The levels: the design, synthesis and flow setup of 1.1
# ------------------------------------------------------------------------------
LEVEL_OF_tpe_part_eco2 := tpe_part
LEVEL_OF_tpe_top_eco2  := tpe_top
SYNTH_OF_tpe_part_eco2 := tpe_part
SYNTH_OF_tpe_top_eco2  := tpe_top_eco1
DESIGN_FILE_tpe_part_eco2 := designs/tpe_part.json
DESIGN_FILE_tpe_top_eco2  := designs/tpe_top_eco1.json
PART_VIEWS_OF_tpe_top_eco2 := $(ECO2_PART)

RTL_tpe_part_eco2 = $(RTL_tpe_part)
RTL_tpe_top_eco2  = $(RTL_tpe_top_eco1)
$(foreach setting,SDC CONSTRAINTS SYNTH_LIBS SYNTH_LEFS BLACKBOX RESETS CLOCKS GATING, \
  $(eval $(setting)_tpe_part_eco2 := $($(setting)_tpe_part)) \
  $(eval $(setting)_tpe_top_eco2 := $($(setting)_tpe_top)))

PART_LEVELS := tpe_part tpe_part_eco2
TOP_LEVELS  += tpe_top_eco2

# ------------------------------------------------------------------------------
# Releases 1.0 and 1.1 as signed off: 1.0's files are those that ECO 1
# checks; 1.1's top is run eco-1's final DEF
# ------------------------------------------------------------------------------
define RELEASE_1_1
de1a5bb7e5c991a1995afd6448c9701cbc5437da485ae68f0828ed0099304448  tpe_top_eco1/final.def
endef
export RELEASE_1_1

$(ECO2_TOP)/release_1_1.ok: $(ECO1)/final.def
	@mkdir -p $(@D)
	@cd $(BUILD) && echo "$$RELEASE_1_1" | sha256sum --quiet --strict -c - \
	 || { echo "eco2: the rebuilt release 1.1 differs from the one signed off"; exit 1; }
	@echo "eco2: release 1.1 rebuilt as signed off"
	@touch $@

.PHONY: release-1.0-check release-1.1-check
release-1.0-check: $(ECO1)/release.ok
release-1.1-check: $(ECO2_TOP)/release_1_1.ok

# ------------------------------------------------------------------------------
# The spares step on a released database: $(1) the level's folder, $(2) the
# flow setup, $(3) the start database
# ------------------------------------------------------------------------------
ECO2_STEP_INPUTS := flow/steps/spares.tcl $(FLOW_LIB) $(FLOW_LIB_LATE)

define eco2_spares
	@mkdir -p $(1)/reports
	@echo "layout: $(notdir $(1)) spares"
	@ECO_START=$(3) FLOW_LEVEL=$(2) FLOW_BUILD=$(1) \
	 $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -no_splash -exit flow/steps/spares.tcl > $(1)/spares.log 2>&1 \
	 || { tail -30 $(1)/spares.log; exit 1; }
	@grep -h "^spares:" $(1)/spares.log
endef

# ------------------------------------------------------------------------------
# Partition: spares, GDS, abstract and timing views
# ------------------------------------------------------------------------------
$(ECO2_PART)/stamps/spares: $(ECO1)/release.ok FORCE
	$(call stamp,$(PART)/final.odb $(ECO2_STEP_INPUTS) flow/tpe_part/spares.tcl $(PART_SETUP) flow/lib/route.tcl,$(TOOL_VERSIONS))

$(ECO2_PART)/final.odb $(ECO2_PART)/final.def &: $(ECO2_PART)/stamps/spares
	$(call eco2_spares,$(ECO2_PART),tpe_part,$(PART)/final.odb)

$(ECO2_PART)/stamps/gds: $(ECO2_PART)/final.def FORCE
	$(call stamp,$< flow/steps/gds.py $(PART_GDS_CELLS) $(PART_LEFS) $(PART_LYT),$(shell klayout -v))

$(ECO2_PART)/final.gds: $(ECO2_PART)/stamps/gds
	$(call part_gds,tpe_part_eco2)

$(ECO2_PART)/stamps/views: $(ECO2_PART)/final.odb FORCE
	$(call stamp,$< $(PART_STAGE_INPUTS) flow/steps/views.tcl,$(TOOL_VERSIONS))

ECO2_PART_VIEWS := $(foreach corner,slow typ fast,$(ECO2_PART)/views/tpe_part_$(corner).lib)

$(ECO2_PART_VIEWS): $(ECO2_PART)/stamps/views
	$(call layout_step,tpe_part_eco2,views,_$(patsubst tpe_part_%.lib,%,$(@F)),FLOW_CORNER=$(patsubst tpe_part_%.lib,%,$(@F)))

# The abstract is written again and must give 1.0's pins and obstructions
# line for line: the spares sit under the partition's own obstructions.
$(ECO2_PART)/stamps/abstract: $(ECO2_PART)/final.odb FORCE
	$(call stamp,$< $(FLOW_LIB) $(FLOW_LIB_LATE) flow/steps/abstract.tcl,$(TOOL_VERSIONS))

$(ECO2_PART)/tpe_part.lef: $(ECO2_PART)/stamps/abstract $(PART)/tpe_part.lef
	$(call layout_step,tpe_part_eco2,abstract)
	@cmp -s $@ $(PART)/tpe_part.lef || { diff $(PART)/tpe_part.lef $@ | head -20; \
	 echo "eco2: the partition's abstract differs from release 1.0's"; rm -f $@; exit 1; }
	@echo "eco2: the partition's abstract equals release 1.0's"

# Timing of the final layout in both modes, as the release's final step and report give it
$(ECO2_PART)/reports/final_%_summary.txt: $(ECO2_PART)/final.odb flow/steps/report.tcl $(CONSTRAINTS_tpe_part)
	$(call layout_step,tpe_part_eco2,report,_final_$*,FLOW_STAGE=final FLOW_MODE=$*)

$(ECO2_PART)/reports/final.png: $(ECO2_PART)/final.def flow/steps/picture.tcl
	$(call picture,tpe_part_eco2,final)

$(eval $(call final_rules,tpe_part_eco2))

# ------------------------------------------------------------------------------
# Top: spares on 1.1's database, with the partition's 1.2 views and GDS
# ------------------------------------------------------------------------------
ECO2_PART_FILES := $(ECO2_PART)/tpe_part.lef $(ECO2_PART)/views/tpe_part_slow.lib $(ECO2_PART)/views/tpe_part_fast.lib

$(ECO2_TOP)/stamps/spares: $(ECO2_TOP)/release_1_1.ok FORCE
	$(call stamp,$(ECO1)/final.odb $(ECO2_STEP_INPUTS) flow/tpe_top/spares.tcl flow/tpe_top/route.tcl flow/tpe_top/setup.tcl,$(TOOL_VERSIONS))

$(ECO2_TOP)/final.odb $(ECO2_TOP)/final.def &: $(ECO2_TOP)/stamps/spares
	$(call eco2_spares,$(ECO2_TOP),tpe_top,$(ECO1)/final.odb)

$(ECO2_TOP)/final.gds: $(ECO2_TOP)/final.odb flow/steps/top_gds.tcl $(ECO2_PART)/final.gds $(ECO2_PART_FILES)
	$(call layout_step,tpe_top_eco2,top_gds,,FLOW_PART_GDS=$(ECO2_PART)/final.gds)

# Extracted timing, one mode and corner a session, with the partition's 1.2 views
$(eval $(call top_reports,tpe_top_eco2))
$(foreach mode,func shift,$(foreach corner,$(TOP_CORNERS),$(ECO2_TOP)/reports/final_$(mode)_summary_$(corner).txt)): $(ECO2_PART_FILES)

$(eval $(call final_rules,tpe_top_eco2))
$(ECO2_TOP)/reports/final_checks_func.txt $(ECO2_TOP)/reports/final_checks_shift.txt: $(ECO2_PART_FILES)

$(eval $(call top_view_rules,tpe_top_eco2))

$(ECO2_TOP)/reports/final.png: $(ECO2_TOP)/final.def flow/steps/picture.tcl $(ECO2_PART_FILES)
	$(call picture,tpe_top_eco2,final)

# ------------------------------------------------------------------------------
# The final DEF read anew by OpenROAD and extracted: every net's resistor
# network must join all its pins. Three tie nets of a first layout came
# apart there, while the layout tool's own extraction joined them.
# ------------------------------------------------------------------------------
define def_joined
	@echo "extraction: $(1) final.def read anew"
	@$(call part_views_of,$(1)) FLOW_LEVEL=$(call level_of,$(1)) FLOW_BUILD=$(BUILD)/$(1) FLOW_SPEF=$(BUILD)/$(1)/def_extract.spef \
	 openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit flow/steps/def_extract.tcl > $(BUILD)/$(1)/def_extract.log 2>&1 \
	 || { tail -20 $(BUILD)/$(1)/def_extract.log; exit 1; }
	@python3 scripts/spef_joined.py $(BUILD)/$(1)/def_extract.spef > $@.tmp || { cat $@.tmp; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@; tail -1 $@
endef

$(ECO2_PART)/reports/def_joined.txt: $(ECO2_PART)/final.def flow/steps/def_extract.tcl scripts/spef_joined.py $(FLOW_LIB)
	$(call def_joined,tpe_part_eco2)

$(ECO2_TOP)/reports/def_joined.txt: $(ECO2_TOP)/final.def flow/steps/def_extract.tcl scripts/spef_joined.py $(FLOW_LIB) $(ECO2_PART)/tpe_part.lef
	$(call def_joined,tpe_top_eco2)

# ------------------------------------------------------------------------------
# Maps of the spare groups over each level's rows and macros
# ------------------------------------------------------------------------------
SRAM_LEF = $(KIT_REF)/sg13g2_sram/lef/$(1).lef

$(ECO2_PART)/reports/spares.png: $(ECO2_PART)/final.def scripts/spare_picture.py
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/spare_picture.py $< $@ --width 800 --lef $(call SRAM_LEF,$(WALK_SRAM))

$(ECO2_TOP)/reports/spares.png: $(ECO2_TOP)/final.def scripts/spare_picture.py $(ECO2_PART)/tpe_part.lef
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/spare_picture.py $< $@ --lef $(call SRAM_LEF,$(FIFO_SRAM)) --lef $(ECO2_PART)/tpe_part.lef

# ------------------------------------------------------------------------------
# Named targets
# ------------------------------------------------------------------------------
.PHONY: eco2-part-final eco2-top-final eco2-part-equiv-final eco2-top-equiv-final eco2-picture eco2-final
.PHONY: design-tpe_part_eco2 design-tpe_top_eco2
eco2-part-final: $(ECO2_PART)/final.odb $(ECO2_PART)/final.gds $(ECO2_PART)/tpe_part.lef $(ECO2_PART_VIEWS) $(ECO2_PART)/final.v \
                 $(ECO2_PART)/reports/def_joined.txt
eco2-top-final:  $(ECO2_TOP)/final.odb $(ECO2_TOP)/final.gds $(ECO2_TOP)/final.v $(ECO2_TOP)/reports/def_joined.txt
eco2-final:      eco2-part-final eco2-top-final
eco2-part-equiv-final: $(ECO2_PART)/equiv_final/pass
eco2-top-equiv-final:  $(ECO2_TOP)/equiv_final/pass
eco2-picture:    $(ECO2_PART)/reports/final.png $(ECO2_TOP)/reports/final.png $(ECO2_PART)/reports/spares.png $(ECO2_TOP)/reports/spares.png

# Sign-off's design checks of each configuration of ECO 2, whose RTL and
# bench are those of 1.1
design-tpe_part_eco2 design-tpe_top_eco2: design-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design --out $(BUILD)/signoff/design_$*

# The top's RTL is ECO 1's patched copy.
design-tpe_top_eco2 $(ECO2_TOP)/equiv_final/pass: $(ECO1_SRC)/.applied
