# =============================================================================
# eco3.mk  ECO 3 (SKEW_SAT): metal-only fix on release 1.2's top
# =============================================================================
# Included by the root Makefile after flow/eco2.mk. Release 1.2 stays as it
# is: ECO 1's patches and then ECO 3's go onto a copy of rtl/, tb/ and
# model/ under build/tpe_top_eco3/src, and the fix starts from release 1.2's
# final top database, whose spare cells it uses. The partition is 1.2's.

ECO3       := $(BUILD)/tpe_top_eco3
ECO3_SRC   := $(ECO3)/src
ECO3_PATCH := $(ECO1_PATCH) $(sort $(wildcard eco/skew_sat_*.patch))

RTL_tpe_top_eco3 = $(addprefix $(ECO3_SRC)/,$(call design_files,tpe_top))

# ------------------------------------------------------------------------------
# Patched copy of the released sources: ECO 1's patches, then ECO 3's
# ------------------------------------------------------------------------------
$(ECO3)/stamps/src: FORCE
	$(call stamp,$(ECO3_PATCH) $(shell git ls-files rtl tb model tests/cases 2>/dev/null || find rtl tb model tests/cases -type f),)

$(ECO3_SRC)/.applied: $(ECO3)/stamps/src
	@echo "eco3: patching a copy of rtl, tb and model"
	@rm -rf $(ECO3_SRC); mkdir -p $(ECO3_SRC)/tests
	@cp -r rtl tb model $(ECO3_SRC)/
	@cp -r tests/cases $(ECO3_SRC)/tests/
	@for patch in $(ECO3_PATCH); do \
	   patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "eco3: $$patch does not apply"; exit 1; }; \
	 done
	@touch $@

.PHONY: eco3-src
eco3-src: $(ECO3_SRC)/.applied

# ------------------------------------------------------------------------------
# The level: the top's design and flow setup, its sources patched
# ------------------------------------------------------------------------------
LEVEL_OF_tpe_top_eco3 := tpe_top
DESIGN_FILE_tpe_top_eco3 := designs/tpe_top_eco3.json
PART_VIEWS_OF_tpe_top_eco3 := $(ECO2_PART)
$(foreach setting,SDC CONSTRAINTS SYNTH_LIBS SYNTH_LEFS BLACKBOX RESETS CLOCKS GATING, \
  $(eval $(setting)_tpe_top_eco3 := $($(setting)_tpe_top)))

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL with the release settings
# ------------------------------------------------------------------------------
$(ECO3)/stamps/synth: $(ECO3_SRC)/.applied FORCE
	$(call stamp,$(RTL_tpe_top_eco3) $(CONSTRAINTS_tpe_top) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS_tpe_top),$(TOOL_VERSIONS) $(BLACKBOX_tpe_top) $(RESETS_tpe_top) $(GATING_tpe_top))

$(ECO3)/synth.v: $(ECO3)/stamps/synth
	$(call synth_level,tpe_top_eco3)

$(ECO3)/equiv/pass: $(ECO3)/synth.v
	$(call equiv_netlist,tpe_top_eco3,synth)

.PHONY: eco3-synth eco3-equiv
eco3-synth: $(ECO3)/synth.v
eco3-equiv: $(ECO3)/equiv/pass
