# =============================================================================
# handoff.mk  Hand-off views of the block and its partition
# =============================================================================
# Included by the root Makefile after flow/flow.mk and scripts/scripts.mk.
# Every view comes from the layouts that the last whole sign-off run of each
# level judged; the manifest fails where a layout or a partition view differs
# from the judged one, where a run is not PASS, or where a view is missing or
# empty. The views come from the layouts that TOP_LEVEL and PART_LEVEL name
# (scripts/scripts.mk) and keep the design's names, tpe_top and tpe_part, at
# every level.

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LIBS    := slow typ fast
HANDOFF_VIEWS   :=

# Layout folders handed off, and the target that builds each layout
HANDOFF_LEVELS              := $(PART_LEVEL) $(TOP_LEVEL)
LAYOUT_TARGET_tpe_part      := part-layout
LAYOUT_TARGET_tpe_part_eco2 := eco2-part-final
LAYOUT_TARGET_tpe_top       := top-gds
LAYOUT_TARGET_tpe_top_eco1  := eco1-final
LAYOUT_TARGET_tpe_top_eco2  := eco2-top-final
LAYOUT_TARGET_tpe_top_eco3  := eco3-final
LAYOUT_TARGET_tpe_part_eco4 := eco4-part-final
LAYOUT_TARGET_tpe_top_eco4  := eco4-top-final
HANDOFF_ALL_LEVELS          := $(sort $(LEVELS) $(TOP_LEVELS) $(PART_LEVELS))

# ------------------------------------------------------------------------------
# Routed netlists of each level, with and without supply connections
# ------------------------------------------------------------------------------
define netlist_rules
$(BUILD)/$(1)/netlists/$(2).v $(BUILD)/$(1)/netlists/$(2)_pg.v &: $(BUILD)/$(1)/final.odb flow/steps/netlists.tcl
	$$(call layout_step,$(1),netlists,,FLOW_NETLIST_DIR=$(BUILD)/$(1)/netlists)
endef
$(foreach level,$(HANDOFF_ALL_LEVELS),$(eval $(call netlist_rules,$(level),$(call level_of,$(level)))))

# ------------------------------------------------------------------------------
# Constraints of each level and mode as the timer reads them on the final
# layout with sign-off's slow wires: port budgets name their reference
# registers, and no project file or procedure is needed to read them. A top
# whose partition views are not the release's (PART_VIEWS_OF_<level>) waits
# for those.
# ------------------------------------------------------------------------------
sdc_part_views = $(if $(PART_VIEWS_OF_$(1)),$(PART_VIEWS_OF_$(1))/tpe_part.lef $(PART_VIEWS_OF_$(1))/views/tpe_part_slow.lib)

define sdc_rules
$(BUILD)/$(1)/sdc/$(2)_$(3).sdc: $(BUILD)/$(1)/final.odb $(BUILD)/signoff/$(1)/parasitics/slow_1p08V_125C.spef $$(CONSTRAINTS_$(2)) flow/steps/sdc.tcl $(call sdc_part_views,$(1))
	$$(call layout_step,$(1),sdc,_$(3),FLOW_MODE=$(3) FLOW_SPEF=$(BUILD)/signoff/$(1)/parasitics/slow_1p08V_125C.spef FLOW_SDC_OUT=$$@)
endef
$(foreach level,$(HANDOFF_ALL_LEVELS),$(foreach mode,func shift,$(eval $(call sdc_rules,$(level),$(call level_of,$(level)),$(mode)))))

# ------------------------------------------------------------------------------
# Timing views of scan shift, one corner a session, from each level's final
# database with sign-off's extracted wires of that layout and the level's
# shift constraints. A top reads the shift views of its partition: those of
# the folder that PART_VIEWS_OF_<level> names, else the release's. The
# functional views and their stamps are left as they are.
# ------------------------------------------------------------------------------
SHIFT_CORNERS = $(TOP_VIEW_CORNERS)
shift_views   = $(foreach corner,$(SHIFT_CORNERS),$(BUILD)/$(1)/views_shift/$(call level_of,$(1))_shift_$(corner).lib)
shift_part_of = $(if $(filter tpe_top,$(call level_of,$(1))),$(or $(PART_VIEWS_OF_$(1)),$(TOP_PART_VIEWS)))
shift_inputs  = $(BUILD)/$(1)/final.odb $(call top_view_spefs,$(1)) $(if $(call shift_part_of,$(1)),$(call shift_views,$(notdir $(call shift_part_of,$(1)))))

define shift_view_rules
$(BUILD)/$(1)/stamps/views_shift: $(call shift_inputs,$(1)) FORCE
	$$(call stamp,$(call shift_inputs,$(1)) $$(FLOW_LIB) $$(CONSTRAINTS_$(call level_of,$(1))) flow/$(call level_of,$(1))/setup.tcl flow/steps/shift_views.tcl,$$(TOOL_VERSIONS))

$(call shift_views,$(1)): $(BUILD)/$(1)/stamps/views_shift
	$$(call layout_step,$(1),shift_views,_$$(shift_corner),FLOW_CORNER=$$(shift_corner) FLOW_VIEW=$$@ \
	  FLOW_SPEF=$(BUILD)/signoff/$(1)/parasitics/$$(SPEF_NAME_$$(shift_corner)).spef \
	  $(if $(call shift_part_of,$(1)),FLOW_PART_SHIFT_VIEWS=$(call shift_part_of,$(1))/views_shift))
endef
shift_corner = $(lastword $(subst _, ,$(basename $(@F))))
$(foreach level,$(HANDOFF_ALL_LEVELS),$(eval $(call shift_view_rules,$(level))))

.PHONY: shift-views
shift-views: $(foreach level,$(HANDOFF_LEVELS),$(call shift_views,$(level)))

# ------------------------------------------------------------------------------
# One view: $(1) its name under the hand-off folder, $(2) its source
# ------------------------------------------------------------------------------
define view
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	@test -s $$< || { echo "handoff: $$< is empty"; exit 1; }
	cp $$< $$@
HANDOFF_VIEWS += $(1)=$(2)
endef

# Views of design $(1) from the layout folder of level $(2)
define level_views
$(eval $(call view,$(1)/$(1).gds,$(BUILD)/$(2)/final.gds))
$(eval $(call view,$(1)/$(1).lef,$(BUILD)/$(2)/$(1).lef))
$(foreach corner,$(HANDOFF_LIBS),$(eval $(call view,$(1)/$(1)_$(corner).lib,$(BUILD)/$(2)/views/$(1)_$(corner).lib)))
$(foreach corner,$(HANDOFF_LIBS),$(eval $(call view,$(1)/$(1)_shift_$(corner).lib,$(BUILD)/$(2)/views_shift/$(1)_shift_$(corner).lib)))
$(eval $(call view,$(1)/$(1).v,$(BUILD)/$(2)/netlists/$(1).v))
$(eval $(call view,$(1)/$(1)_pg.v,$(BUILD)/$(2)/netlists/$(1)_pg.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view,$(1)/$(1)_$(corner).spef,$(BUILD)/signoff/$(2)/parasitics/$(corner).spef)))
$(foreach mode,func shift,$(eval $(call view,$(1)/$(1)_$(mode).sdc,$(BUILD)/$(2)/sdc/$(1)_$(mode).sdc)))
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call level_views,$(call level_of,$(level)),$(level))))

# ------------------------------------------------------------------------------
# Reports that the hand-over names: clock latency and skew at three corners,
# the gated share, the word formats, the read-back of the block's views,
# where the layouts have spare cells, the spare-cell report of both levels,
# and after a metal-only fix the mask report
# ------------------------------------------------------------------------------
$(eval $(call view,reports/clock_report.txt,$(SCRIPTS_TOP)/clock_report.txt))
$(eval $(call view,reports/gate_share.txt,$(SCRIPTS_TOP)/gate_share.txt))
$(eval $(call view,reports/word_formats.csv,$(BUILD)/scripts/word_formats.csv))
$(eval $(call view,reports/readback.txt,$(SCRIPTS_TOP)/readback.txt))
$(if $(SPARE_CHECK),$(eval $(call view,reports/spare_cells.csv,$(SPARE_REPORT))))
MASK_CHECK := $(if $(filter tpe_top_eco3,$(TOP_LEVEL)),mask-report)
$(if $(MASK_CHECK),$(eval $(call view,reports/mask_report.txt,$(ECO3_MASKS))))

# The views read back as the chip reads them: each level's abstract, Liberty
# at one corner and routed netlist in one timing session, at each corner, in
# the functional and the shift view and with each netlist, then the block's
# with one pin taken out of the abstract, which must fail
# Each entry is DESIGN:FOLDER, the design's name and its layout folder.
READBACK_PAIRS  = $(foreach level,$(HANDOFF_LEVELS),$(call level_of,$(level)):$(BUILD)/$(level))
READBACK_TOP    = $(BUILD)/$(TOP_LEVEL)
READBACK_INPUTS = $(foreach pair,$(READBACK_PAIRS),$(foreach design,$(firstword $(subst :, ,$(pair))),$(foreach folder,$(lastword $(subst :, ,$(pair))), \
                    $(folder)/$(design).lef $(foreach corner,$(HANDOFF_LIBS),$(folder)/views/$(design)_$(corner).lib) \
                    $(foreach corner,$(HANDOFF_LIBS),$(folder)/views_shift/$(design)_shift_$(corner).lib) \
                    $(folder)/netlists/$(design).v $(folder)/netlists/$(design)_pg.v)))
READBACK_VIEWS  = $(foreach corner,$(HANDOFF_LIBS),$(corner) shift_$(corner))

$(SCRIPTS_TOP)/readback.txt: scripts/handoff_readback.sh scripts/handoff_readback.tcl $(READBACK_INPUTS)
	@mkdir -p $(@D)/readback
	@status=0; for pair in $(READBACK_PAIRS); do level=$${pair%%:*}; folder=$${pair#*:}; \
	 for view in $(READBACK_VIEWS); do for netlist in $$level $${level}_pg; do \
	   case $$view in shift_*) lib=$$folder/views_shift/$${level}_$$view.lib; name="$${view#shift_} shift";; \
	                  *) lib=$$folder/views/$${level}_$$view.lib; name=$$view;; esac; \
	   echo "== $$level, $$name Liberty, netlist $$netlist.v" > $(@D)/readback/$$level.$$view.$$netlist.head; \
	   scripts/handoff_readback.sh --report $(@D)/readback/$$level.$$view.$$netlist.txt $$level $$folder/$$level.lef \
	     $$lib $$folder/netlists/$$netlist.v || status=1; \
	   cat $(@D)/readback/$$level.$$view.$$netlist.head $(@D)/readback/$$level.$$view.$$netlist.txt > $(@D)/readback/$$level.$$view.$$netlist.out; \
	 done; done; done; test $$status = 0
	@awk '/^  PIN scan_en$$/ {skip = 1} !skip {print} /^  END scan_en$$/ {skip = 0}' $(READBACK_TOP)/tpe_top.lef > $(@D)/readback/tpe_top_no_scan_en.lef
	@! grep -q "PIN scan_en" $(@D)/readback/tpe_top_no_scan_en.lef
	@if scripts/handoff_readback.sh --report $(@D)/readback/tpe_top_no_scan_en.txt tpe_top $(@D)/readback/tpe_top_no_scan_en.lef \
	     $(READBACK_TOP)/views/tpe_top_slow.lib $(READBACK_TOP)/netlists/tpe_top.v > /dev/null; then \
	   echo "readback: FAIL the read-back passed an abstract without scan_en"; exit 1; fi
	@{ cat $(foreach pair,$(READBACK_PAIRS),$(foreach level,$(firstword $(subst :, ,$(pair))),$(foreach view,$(READBACK_VIEWS),$(foreach netlist,$(level) $(level)_pg,$(@D)/readback/$(level).$(view).$(netlist).out)))); \
	   echo "The same read-back of tpe_top with PIN scan_en taken out of the abstract, which must fail:"; \
	   cat $(@D)/readback/tpe_top_no_scan_en.txt; } > $@
	@echo "readback: PASS both levels ($(TOP_LEVEL) for the block), three corners, functional and shift views, both netlists; the abstract without scan_en failed as it must"

$(BUILD)/scripts/word_formats.csv: doc/specification.rst scripts/word_formats.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/word_formats.py $@ --spec doc/specification.rst

HANDOFF_FILES = $(addprefix $(HANDOFF)/,$(foreach entry,$(HANDOFF_VIEWS),$(firstword $(subst =, ,$(entry)))))

# ------------------------------------------------------------------------------
# The folder is laid anew, so that no view of an earlier run stays
# ------------------------------------------------------------------------------
.PHONY: handoff handoff-views handoff-reports
handoff: $(LAYOUT_TARGET_$(PART_LEVEL)) $(LAYOUT_TARGET_$(TOP_LEVEL))
	@test -n "$(LAYOUT_TARGET_$(PART_LEVEL))" || { echo "handoff: FAIL no target builds the layout of $(PART_LEVEL)"; exit 1; }
	@test -n "$(LAYOUT_TARGET_$(TOP_LEVEL))" || { echo "handoff: FAIL no target builds the layout of $(TOP_LEVEL)"; exit 1; }
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-reports
	$(MAKE) --no-print-directory handoff-views

handoff-reports: clock-report gate-share $(SPARE_CHECK) $(MASK_CHECK)

handoff-views: $(HANDOFF_FILES)
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF) \
	  $(foreach level,$(HANDOFF_LEVELS),--report $(level)=$(BUILD)/signoff/$(level)/report.json \
	    --layout $(level)=$(BUILD)/$(level)/final.def --layout $(level)=$(BUILD)/$(level)/final.gds) \
	  $(foreach view,tpe_part.lef $(foreach corner,$(HANDOFF_LIBS),views/tpe_part_$(corner).lib),--layout $(TOP_LEVEL)=$(BUILD)/$(PART_LEVEL)/$(view)) \
	  $(HANDOFF_VIEWS)
