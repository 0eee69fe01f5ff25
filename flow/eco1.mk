# =============================================================================
# eco1.mk  ECO 1 (FIFO_PEAK): patched sources, synthesis, layout
# =============================================================================
# Included by the root Makefile after flow/flow.mk. Release 1.0 stays as it
# is: the patches under eco/ go onto a copy of rtl/, tb/ and model/ under
# build/tpe_top_eco1/src, and the ECO's layout starts from the released top's
# final database.

ECO1       := $(BUILD)/tpe_top_eco1
ECO1_SRC   := $(ECO1)/src
ECO1_PATCH := $(sort $(wildcard eco/fifo_peak_*.patch))

RTL_tpe_top_eco1 = $(addprefix $(ECO1_SRC)/,$(call design_files,tpe_top))

# ------------------------------------------------------------------------------
# Patched copy of the released sources
# ------------------------------------------------------------------------------
$(ECO1)/stamps/src: FORCE
	$(call stamp,$(ECO1_PATCH) $(shell git ls-files rtl tb model 2>/dev/null || find rtl tb model -type f),)

$(ECO1_SRC)/.applied: $(ECO1)/stamps/src
	@echo "eco1: patching a copy of rtl, tb and model"
	@rm -rf $(ECO1_SRC); mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCH); do \
	   patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || { echo "eco1: $$patch does not apply"; exit 1; }; \
	 done
	@touch $@

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/.applied
