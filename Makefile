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
include flow/eco2.mk
include flow/handoff.mk

.DEFAULT_GOAL := all
.PHONY: all ci lock model-test unit long-order scripts-test bench mutants early gate-share signoff signoff-1.0
.PHONY: $(foreach level,$(LEVELS),bench-$(level) mutants-$(level) early-$(level))

# ------------------------------------------------------------------------------
# Everything that the committed files rebuild
# ------------------------------------------------------------------------------
all: part-layout top-gds

# ------------------------------------------------------------------------------
# Sign-off of release 1.2: both levels of release 1.0 rebuilt to GDS, ECO 1
# built on 1.0's top, ECO 2 built on 1.0's partition and 1.1's top, the
# whole sign-off run of both layouts of ECO 2, then the project's own checks
# and the hand-off views of 1.2. signoff-1.1 and signoff-1.0 sign off the
# earlier releases in the same way, 1.1 with the timing of the paths that
# ECO 1 changed.
# ------------------------------------------------------------------------------
.PHONY: signoff-1.1

signoff: part-layout top-gds eco1-final eco2-part-final eco2-top-final
	$(SIGNOFF) run signoff/tpe_part_eco2.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/tpe_top_eco2.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory own-checks handoff TOP_LEVEL=tpe_top_eco2 PART_LEVEL=tpe_part_eco2

signoff-1.1: part-layout top-gds eco1-final
	$(SIGNOFF) run signoff/tpe_part.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/tpe_top_eco1.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory own-checks handoff eco1-paths TOP_LEVEL=tpe_top_eco1 PART_LEVEL=tpe_part

signoff-1.0: part-layout top-gds
	$(SIGNOFF) run signoff/tpe_part.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/tpe_top.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory own-checks handoff TOP_LEVEL=tpe_top PART_LEVEL=tpe_part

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
# ECO's added flops are counted again on lines of their own. A level that
# keeps another's synthesis (SYNTH_OF_<level>, ECO 2's) counts on that one's
# netlist.
GATE_SHARE_FLOPS_tpe_top_eco1  := u_regs.fill_copy u_regs.fifo_peak
GATE_SHARE_FLOPS_tpe_top_eco2  := $(GATE_SHARE_FLOPS_tpe_top_eco1)
gate_share_netlist = $(BUILD)/$(or $(SYNTH_OF_$(1)),$(1))/synth.v
GATE_SHARE_TOP    := $(call gate_share_netlist,$(TOP_LEVEL))
GATE_SHARE_PART   := $(call gate_share_netlist,$(PART_LEVEL))
GATE_SHARE_SPARES := $(filter $(PART_LEVEL) $(TOP_LEVEL),$(SPARE_LEVELS))
SPARE_NAME        := spare_g[0-9]{2}_(dfrbp|mux2|nand2|nor2|inv|xor2|a21oi|o21ai|buf|tielo|low)_

# Shell: the report's first lines where a level has spare cells. The count
# reads synthesized netlists, which must name no spare; each spare flop of
# the final netlists must have its CLK on a net driven by a tielo cell.
define gate_share_spare_notes
if grep -qE '$(SPARE_NAME)' $(GATE_SHARE_TOP) $(GATE_SHARE_PART); then \
  echo "gate_share: FAIL a synthesized netlist names a spare cell: $$(grep -lE '$(SPARE_NAME)' $(GATE_SHARE_TOP) $(GATE_SHARE_PART) | tr '\n' ' ')"; status=1; \
else \
  echo "gate_share: note: the synthesized netlists hold no spare cell (no spare_gNN_ name in $(GATE_SHARE_TOP) or $(GATE_SHARE_PART))"; \
fi; \
for level in $(GATE_SHARE_SPARES); do \
  netlist=$(BUILD)/$$level/final.v; \
  if [ ! -f $$netlist ]; then echo "gate_share: FAIL no final netlist $$netlist to read the spare flops from"; status=1; continue; fi; \
  if flops=$$(awk -v RS=';' \
       '$$1 == "sg13g2_tielo" && match($$0, /\.L_LO\([^)]*\)/) { net = substr($$0, RSTART + 6, RLENGTH - 7); gsub(/[ \t\n]/, "", net); tied[net] = 1 } \
        $$1 == "sg13g2_dfrbp_1" && $$2 ~ /^spare_g[0-9][0-9]_dfrbp_/ { clock[$$2] = ""; if (match($$0, /\.CLK\([^)]*\)/)) { net = substr($$0, RSTART + 5, RLENGTH - 6); gsub(/[ \t\n]/, "", net); clock[$$2] = net } } \
        END { for (flop in clock) { count++; if (!(clock[flop] in tied)) { bad++; first = flop " on " (clock[flop] == "" ? "no net" : clock[flop]) } } \
              if (!count) { print "no spare flop"; exit 1 } \
              if (bad) { print bad " spare flops with CLK not tied low, such as " first; exit 1 } \
              print count }' $$netlist); then \
    copies=""; [ $$level = $(PART_LEVEL) ] && copies=", in each of the four partitions"; \
    echo "gate_share: note: the $$flops spare flops (sg13g2_dfrbp_1) of $$netlist$$copies are not clk_smp flops: the CLK of each is on a net driven low by a tielo cell"; \
  else echo "gate_share: FAIL $$netlist: $$flops"; status=1; fi; \
done
endef

gate-share: $(GATE_SHARE_PART) $(GATE_SHARE_TOP)
	@mkdir -p $(SCRIPTS_TOP)
	@echo "gate share: $(TOP_LEVEL), $(GATE_SHARE_TOP) with $(GATE_SHARE_PART)"
	@status=0; rm -f $(SCRIPTS_TOP)/gate_share.txt; \
	 $(if $(GATE_SHARE_SPARES),{ $(gate_share_spare_notes); } > $(SCRIPTS_TOP)/gate_share.txt; cat $(SCRIPTS_TOP)/gate_share.txt;) \
	 GS_FLOPS="$(GATE_SHARE_FLOPS_$(TOP_LEVEL))" scripts/gate_share.sh $(TOP_DESIGN) $(GATE_SHARE_TOP) $(GATE_SHARE_PART) \
	   > $(SCRIPTS_TOP)/gate_share.log 2>&1 || status=1; \
	 grep '^gate_share:' $(SCRIPTS_TOP)/gate_share.log | tee -a $(SCRIPTS_TOP)/gate_share.txt || { tail -5 $(SCRIPTS_TOP)/gate_share.log; status=1; }; \
	 if [ $$status != 0 ]; then rm -f $(SCRIPTS_TOP)/gate_share.txt; exit 1; fi
