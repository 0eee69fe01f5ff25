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
.PHONY: all ci lock model-test unit long-order scripts-test bench mutants early gate-share signoff
.PHONY: $(foreach level,$(LEVELS),bench-$(level) mutants-$(level) early-$(level))

# ------------------------------------------------------------------------------
# Everything that the committed files rebuild
# ------------------------------------------------------------------------------
all: part-layout top-gds

# ------------------------------------------------------------------------------
# Sign-off: every level rebuilt to GDS, the whole sign-off run of each level,
# the partition first, then the project's own checks and the hand-off views
# ------------------------------------------------------------------------------
signoff: part-layout top-gds
	$(SIGNOFF) run signoff/tpe_part.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/tpe_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory own-checks handoff

# ------------------------------------------------------------------------------
# Continuous integration: every step runs, cheap ones first, and a step is
# left out only when one that it needs failed. Each entry is STEP or
# STEP:NEEDED,NEEDED. The run fails if any step failed or was left out.
# ------------------------------------------------------------------------------
CI_LOGS  := $(BUILD)/ci
CI_STEPS := lock model-test unit scripts-test bench-tpe_part bench-tpe_top \
            part-layout early-tpe_part:part-layout part-equiv-final:part-layout tpe_part-gate:part-layout \
            top-final:part-layout early-tpe_top:top-final top-equiv-final:top-final tpe_top-gate:top-final \
            fp-check:top-final gate-share:top-final \
            mutants-tpe_part mutants-tpe_top long-order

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

# the block: the top's netlist with the partition's netlist behind each of its four instances
gate-share: $(BUILD)/tpe_part/synth.v $(BUILD)/tpe_top/synth.v
	@mkdir -p $(BUILD)/scripts
	scripts/gate_share.sh tpe_top $(BUILD)/tpe_top/synth.v $(BUILD)/tpe_part/synth.v | tee $(BUILD)/scripts/gate_share.txt
