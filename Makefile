# =============================================================================
# Makefile  Build, test and sign-off of the time-pickoff engine
# =============================================================================
SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON     ?= python3
SIGNOFF    ?= signoff
SIGNOFF_JOBS ?= 8

include flow/flow.mk
include scripts/scripts.mk
include flow/eco1.mk
include flow/handoff.mk

.DEFAULT_GOAL := all
.PHONY: all ci lock model-test unit long-order scripts-test bench mutants early gate-share signoff signoff-1.0
.PHONY: $(foreach level,$(LEVELS),bench-$(level) mutants-$(level) early-$(level))

# ------------------------------------------------------------------------------
# Everything that the committed files rebuild
# ------------------------------------------------------------------------------
all: part-layout top-gds

# ------------------------------------------------------------------------------
# Sign-off: both levels of release 1.0 rebuilt to GDS and ECO 1 built on the
# released top, the whole sign-off run of the partition and of the ECO's
# layout, then the project's own checks and the hand-off views of the ECO.
# signoff-1.0 signs off the released top in the same way.
# ------------------------------------------------------------------------------
signoff: part-layout top-gds eco1-final
	$(SIGNOFF) run signoff/tpe_part.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/tpe_top_eco1.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory own-checks handoff eco1-paths TOP_LEVEL=tpe_top_eco1

signoff-1.0: part-layout top-gds
	$(SIGNOFF) run signoff/tpe_part.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/tpe_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory own-checks handoff TOP_LEVEL=tpe_top

# ------------------------------------------------------------------------------
# Continuous integration: every step runs, cheap ones first, and a step is
# left out only when one that it needs failed. Each entry is STEP or
# STEP:NEEDED,NEEDED. The run fails if any step failed or was left out.
# ------------------------------------------------------------------------------
CI_LOGS  := $(BUILD)/ci
CI_STEPS := lock model-test unit scripts-test bench-tpe_part bench-tpe_top \
            eco1-src eco1-model-test:eco1-src eco1-unit:eco1-src bench-tpe_top_eco1:eco1-src \
            part-layout early-tpe_part:part-layout part-equiv-final:part-layout tpe_part-gate:part-layout \
            top-final:part-layout early-tpe_top:top-final top-equiv-final:top-final tpe_top-gate:top-final \
            fp-check:top-final gate-share:top-final \
            eco1-final:top-final,eco1-src eco1-equiv-final:eco1-final tpe_top_eco1-gate:eco1-final \
            mutants-tpe_part mutants-tpe_top mutants-tpe_top_eco1:eco1-src long-order

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.log; \
	 passed=0; failed=0; failures=" "; summary=""; begin=$$(date +%s); \
	 for entry in $(CI_STEPS); do \
	   step=$${entry%%:*}; needs=""; [ "$$entry" != "$$step" ] && needs=$${entry#*:}; \
	   missing=""; \
	   for need in $${needs//,/ }; do case "$$failures" in *" $$need "*) missing=$$need;; esac; done; \
	   if [ -n "$$missing" ]; then \
	     echo "ci: $$step NOT RUN, $$missing failed"; \
	     failed=$$((failed + 1)); failures="$$failures$$step "; summary="$$summary\n  NOT RUN $$step (needs $$missing)"; \
	     continue; \
	   fi; \
	   echo "ci: $$step"; start=$$(date +%s); \
	   if $(MAKE) --no-print-directory $$step < /dev/null 2>&1 | tee $(CI_LOGS)/$$step.log; then result=PASS; passed=$$((passed + 1)); \
	   else result=FAIL; failed=$$((failed + 1)); failures="$$failures$$step "; fi; \
	   seconds=$$(( $$(date +%s) - start )); \
	   echo "ci: $$step $$result in $$seconds s"; summary="$$summary\n  $$result $$step $$seconds s"; \
	 done; \
	 echo -e "ci: steps$$summary"; \
	 echo "ci: $$(( $$(date +%s) - begin )) s in all"; \
	 echo "$$passed passed, $$failed failed"; \
	 test $$failed -eq 0

lock:
	$(SIGNOFF) lock

model-test:
	$(PYTHON) -m unittest discover -s model/tests -t . -q

# Unit benches of the channel, the partition's shared units and the top's units
unit:
	tests/unit/chan/run.sh
	tests/unit/part/run.sh
	tests/unit/top/run.sh

# The top bench's link-order run at full length: 10^5 random events, link time never decreasing
long-order:
	tests/long/top_order.sh $(BUILD)/long/top_order

# A check of the project's own is seen to fail on a bad input.
scripts-test:
	BUILD=$(BUILD) scripts/test_scripts.sh

# ------------------------------------------------------------------------------
# Sign-off by level: design and bench, then coverage and mutants, then the
# constraints and taps of the placed layout
# ------------------------------------------------------------------------------
bench:   $(foreach level,$(LEVELS),bench-$(level))
mutants: $(foreach level,$(LEVELS),mutants-$(level))
early:   $(foreach level,$(LEVELS),early-$(level))

$(foreach level,$(LEVELS),bench-$(level)):
	$(SIGNOFF) run signoff/$(@:bench-%=%).toml --only lock,design,bench --out $(BUILD)/signoff/bench_$(@:bench-%=%)

$(foreach level,$(LEVELS),mutants-$(level)):
	$(SIGNOFF) run signoff/$(@:mutants-%=%).toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/covmut_$(@:mutants-%=%)

early-tpe_part: $(BUILD)/tpe_part/place.def
early-tpe_top:  $(BUILD)/tpe_top/place.def
$(foreach level,$(LEVELS),early-$(level)):
	$(SIGNOFF) run signoff/$(@:early-%=%).toml --early $< --out $(BUILD)/signoff/early_$(@:early-%=%)

# The block: the top's netlist with the partition's netlist behind each of
# its four instances. The report keeps the figures alone and the log keeps
# the tool's own lines; a failed count leaves no report for the hand-off. An
# ECO's added flops are counted again on lines of their own.
GATE_SHARE_FLOPS_tpe_top_eco1 := u_regs.fill_copy u_regs.fifo_peak

gate-share: $(BUILD)/tpe_part/synth.v $(BUILD)/$(TOP_LEVEL)/synth.v
	@mkdir -p $(SCRIPTS_TOP)
	@echo "gate share: $(TOP_LEVEL), $(BUILD)/$(TOP_LEVEL)/synth.v with $(BUILD)/tpe_part/synth.v"
	@status=0; \
	 GS_FLOPS="$(GATE_SHARE_FLOPS_$(TOP_LEVEL))" scripts/gate_share.sh $(TOP_DESIGN) $(BUILD)/$(TOP_LEVEL)/synth.v $(BUILD)/tpe_part/synth.v \
	   > $(SCRIPTS_TOP)/gate_share.log 2>&1 || status=1; \
	 grep '^gate_share:' $(SCRIPTS_TOP)/gate_share.log | tee $(SCRIPTS_TOP)/gate_share.txt || { tail -5 $(SCRIPTS_TOP)/gate_share.log; status=1; }; \
	 if [ $$status != 0 ]; then rm -f $(SCRIPTS_TOP)/gate_share.txt; exit 1; fi
