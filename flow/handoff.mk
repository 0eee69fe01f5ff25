# =============================================================================
# handoff.mk  Hand-off views of the block and its partition
# =============================================================================
# Included by the root Makefile after flow/flow.mk and scripts/scripts.mk.
# Every view comes from the layouts that the last whole sign-off run of each
# level judged; the manifest fails where a layout or a partition view differs
# from the judged one, where a run is not PASS, or where a view is missing or
# empty.

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_LIBS    := slow typ fast
HANDOFF_SDC_tpe_part := $(wildcard constraints/tpe_part_*.sdc)
HANDOFF_SDC_tpe_top  := $(wildcard constraints/tpe_top_*.sdc)
HANDOFF_VIEWS   :=

# ------------------------------------------------------------------------------
# Routed netlists of each level, with and without supply connections
# ------------------------------------------------------------------------------
define netlist_rules
$(BUILD)/$(1)/netlists/$(1).v $(BUILD)/$(1)/netlists/$(1)_pg.v &: $(BUILD)/$(1)/final.odb flow/steps/netlists.tcl
	$$(call layout_step,$(1),netlists,,FLOW_NETLIST_DIR=$(BUILD)/$(1)/netlists)
endef
$(foreach level,$(LEVELS),$(eval $(call netlist_rules,$(level))))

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

define level_views
$(eval $(call view,$(1)/$(1).gds,$(BUILD)/$(1)/final.gds))
$(eval $(call view,$(1)/$(1).lef,$(BUILD)/$(1)/$(1).lef))
$(foreach corner,$(HANDOFF_LIBS),$(eval $(call view,$(1)/$(1)_$(corner).lib,$(BUILD)/$(1)/views/$(1)_$(corner).lib)))
$(eval $(call view,$(1)/$(1).v,$(BUILD)/$(1)/netlists/$(1).v))
$(eval $(call view,$(1)/$(1)_pg.v,$(BUILD)/$(1)/netlists/$(1)_pg.v))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view,$(1)/$(1)_$(corner).spef,$(BUILD)/signoff/$(1)/parasitics/$(corner).spef)))
$(foreach sdc,$(HANDOFF_SDC_$(1)),$(eval $(call view,$(1)/sdc/$(notdir $(sdc)),$(sdc))))
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

# ------------------------------------------------------------------------------
# Reports that the hand-over names: clock latency and skew at three corners,
# the gated share, the word formats, and the read-back of the block's views
# ------------------------------------------------------------------------------
$(eval $(call view,reports/clock_report.txt,$(BUILD)/scripts/clock_report.txt))
$(eval $(call view,reports/gate_share.txt,$(BUILD)/scripts/gate_share.txt))
$(eval $(call view,reports/word_formats.csv,$(BUILD)/scripts/word_formats.csv))
$(eval $(call view,reports/readback.txt,$(BUILD)/scripts/readback.txt))

$(BUILD)/scripts/word_formats.csv: doc/specification.rst scripts/word_formats.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/word_formats.py $@ --spec doc/specification.rst

HANDOFF_FILES = $(addprefix $(HANDOFF)/,$(foreach entry,$(HANDOFF_VIEWS),$(firstword $(subst =, ,$(entry)))))

# ------------------------------------------------------------------------------
# The folder is laid anew, so that no view of an earlier run stays
# ------------------------------------------------------------------------------
.PHONY: handoff handoff-views handoff-reports
handoff: part-layout top-gds
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-reports
	$(MAKE) --no-print-directory handoff-views

handoff-reports: clock-report gate-share

handoff-views: $(HANDOFF_FILES)
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF) \
	  $(foreach level,$(LEVELS),--report $(level)=$(BUILD)/signoff/$(level)/report.json \
	    --layout $(level)=$(BUILD)/$(level)/final.def --layout $(level)=$(BUILD)/$(level)/final.gds) \
	  $(foreach view,tpe_part.lef $(foreach corner,$(HANDOFF_LIBS),views/tpe_part_$(corner).lib),--layout tpe_top=$(BUILD)/tpe_part/$(view)) \
	  $(HANDOFF_VIEWS)
