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
include flow/eco3.mk
include flow/eco4.mk
include flow/handoff.mk

.DEFAULT_GOAL := all
.PHONY: all ci lock model-test unit long-order scripts-test bench mutants early gate-share signoff signoff-1.0
.PHONY: $(foreach level,$(LEVELS),bench-$(level) mutants-$(level) early-$(level))

# ------------------------------------------------------------------------------
# Everything that the committed files rebuild
# ------------------------------------------------------------------------------
all: part-layout top-gds

# ------------------------------------------------------------------------------
# Sign-off of release 1.5: both levels of release 1.0 rebuilt to GDS, ECO 1
# built on 1.0's top, ECO 2 on 1.0's partition and 1.1's top, ECO 3 on 1.2's
# top, ECO 4 on 1.2's partition with 1.3's top around it, the whole sign-off
# run of both levels of ECO 4, then the project's own checks and the
# hand-off views. signoff-1.3 signs off releases 1.3 and 1.4, which share
# their layouts, with the timing of the paths that ECO 3 changed;
# signoff-1.2, signoff-1.1 and signoff-1.0 sign off the earlier releases in
# the same way, 1.1 with the timing of the paths that ECO 1 changed.
# ------------------------------------------------------------------------------
.PHONY: signoff-1.1 signoff-1.2 signoff-1.3

signoff: part-layout top-gds eco1-final eco2-part-final eco2-top-final eco3-final eco4-part-final eco4-top-final
	$(SIGNOFF) run signoff/tpe_part_eco4.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/tpe_top_eco4.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory own-checks handoff eco4-paths TOP_LEVEL=tpe_top_eco4 PART_LEVEL=tpe_part_eco4

signoff-1.3: part-layout top-gds eco1-final eco2-part-final eco2-top-final eco3-final
	$(SIGNOFF) run signoff/tpe_part_eco2.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/tpe_top_eco3.toml -j $(SIGNOFF_JOBS)
	$(MAKE) --no-print-directory own-checks handoff eco3-paths TOP_LEVEL=tpe_top_eco3 PART_LEVEL=tpe_part_eco2

signoff-1.2: part-layout top-gds eco1-final eco2-part-final eco2-top-final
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
# Continuous integration: independent steps run side by side within a budget
# of threads, and a step is left out when one that it needs did not pass.
# Each entry is STEP or STEP:NEEDED,NEEDED, and the list's order is the
# priority. The run fails if any step failed or was left out.
# ------------------------------------------------------------------------------
CI_LOGS   := $(BUILD)/ci
CI_BUDGET ?= 14

# Steps that build layouts, or the release checks that they read, reach the
# same files through make's own prerequisites, so each names the ones before
# it and no two run at once.
CI_STEPS := part-layout \
            top-final:part-layout \
            release-1.0-check:part-layout,top-final \
            eco1-final:top-final,release-1.0-check,eco1-src \
            release-1.1-check:eco1-final \
            eco2-part-final:part-layout,release-1.0-check \
            eco2-top-final:eco1-final,release-1.1-check,eco2-part-final \
            tpe_top_eco2-gate:eco2-top-final \
            eco2-top-equiv-final:eco2-top-final \
            tpe_part_eco2-gate:eco2-part-final \
            eco2-part-equiv-final:eco2-part-final \
            release-1.2-check:eco2-part-final,eco2-top-final \
            eco3-final:eco2-top-final,release-1.2-check,eco3-src \
            eco4-part-final:eco2-part-final,eco2-top-final,release-1.2-check,eco4-src \
            eco4-top-final:eco3-final,eco4-part-final \
            tpe_top_eco3-gate:eco3-final \
            eco3-equiv-final:eco3-final \
            mask-report:eco3-final \
            spare-coverage:eco2-part-final,eco2-top-final \
            spare-coverage-eco3:eco3-final \
            eco1-src \
            eco3-src \
            eco4-src \
            mutants-tpe_top_eco4:eco4-src \
            mutants-tpe_top_eco1:eco1-src \
            mutants-tpe_top \
            lock \
            model-test \
            eco1-model-test:eco1-src \
            eco3-model-test:eco3-src \
            scripts-test \
            design-tpe_part_eco2 \
            design-tpe_top_eco2:eco1-src \
            gate-share:top-final \
            mutants-tpe_part \
            long-order \
            unit \
            bench-tpe_top \
            bench-tpe_top_eco1:eco1-src \
            bench-tpe_top_eco3:eco3-src \
            bench-tpe_part \
            eco1-unit:eco1-src \
            eco3-unit:eco3-src \
            eco3-unit-mutated:eco3-src \
            early-tpe_part:part-layout \
            early-tpe_top:top-final \
            fp-check:eco2-part-final,eco2-top-final \
            tpe_part_eco4-gate:eco4-part-final \
            eco4-part-equiv-final:eco4-part-final \
            tpe_top_eco4-gate:eco4-top-final \
            eco4-top-equiv-final:eco4-top-final \
            spare-coverage-eco4:eco4-part-final,eco4-top-final \
            eco4-model-test:eco4-src \
            design-tpe_part_eco4:eco4-src \
            design-tpe_top_eco4:eco4-src \
            bench-tpe_part_eco4:eco4-src \
            bench-tpe_top_eco4:eco4-src \
            mutants-tpe_part_eco4:eco4-src

# Threads of each step, which it gets as FLOW_THREADS and SIGNOFF_JOBS; a
# step not named takes one. The layouts keep the default of 8, with which the
# signed-off DEFs were made, since their results are compared by hash. Each
# mutant run takes 3, so that two fit beside a layout. The bench and early
# sign-off runs take no thread count and are counted at 4, above their mean use.
CI_THREADS := part-layout=8 top-final=8 eco1-final=8 eco2-part-final=8 eco2-top-final=8 eco3-final=8 \
              tpe_top_eco3-gate=4 eco3-equiv-final=4 mask-report=4 spare-coverage-eco3=4 \
              eco3-unit=4 eco3-unit-mutated=4 bench-tpe_top_eco3=4 \
              tpe_top_eco2-gate=4 eco2-top-equiv-final=4 tpe_part_eco2-gate=4 eco2-part-equiv-final=4 \
              spare-coverage=4 fp-check=4 \
              eco4-part-final=8 eco4-top-final=4 tpe_part_eco4-gate=4 eco4-part-equiv-final=4 tpe_top_eco4-gate=4 \
              eco4-top-equiv-final=4 spare-coverage-eco4=4 bench-tpe_part_eco4=4 bench-tpe_top_eco4=4 \
              mutants-tpe_part_eco4=3 mutants-tpe_top_eco4=3 \
              mutants-tpe_top_eco1=3 mutants-tpe_top=3 mutants-tpe_part=3 \
              long-order=4 unit=4 eco1-unit=4 \
              bench-tpe_top=4 bench-tpe_top_eco1=4 bench-tpe_part=4 early-tpe_part=4 early-tpe_top=4

# Other make variables of a step, as STEP:NAME=VALUE
CI_SETTINGS := spare-coverage:TOP_LEVEL=tpe_top_eco2 spare-coverage:PART_LEVEL=tpe_part_eco2 \
               fp-check:TOP_LEVEL=tpe_top_eco2 fp-check:PART_LEVEL=tpe_part_eco2

# make is named through a variable, so that make -n prints this line and runs no step.
CI_MAKE = $(MAKE)

ci:
	@$(PYTHON) .ci/steps.py --logs $(CI_LOGS) --budget $(CI_BUDGET) --make "$(CI_MAKE)" \
	  --threads "$(CI_THREADS)" --settings "$(CI_SETTINGS)" $(CI_STEPS)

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

# Further draws of mutants (--seed 2 to 5) of the released partition and
# the patched top, outside CI. The second draw of the top holds a mutant in
# ECO 3's logic, which the default draw does not.
DRAW_SEEDS  := 2 3 4 5
DRAW_LEVELS := tpe_part tpe_top_eco3
DRAWS       := $(foreach level,$(DRAW_LEVELS),$(foreach seed,$(DRAW_SEEDS),mutants-$(level)-draw$(seed)))
draw_level   = $(firstword $(subst -draw, ,$(1:mutants-%=%)))
draw_seed    = $(lastword $(subst -draw, ,$(1:mutants-%=%)))
.PHONY: draws $(DRAWS)

draws: $(DRAWS)

$(filter mutants-tpe_top_eco3-%,$(DRAWS)): $(ECO3_SRC)/.applied

$(DRAWS):
	$(SIGNOFF) run signoff/$(call draw_level,$@).toml --only mutants --seed $(call draw_seed,$@) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/draw$(call draw_seed,$@)_$(call draw_level,$@)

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
GATE_SHARE_FLOPS_tpe_top_eco3  := $(GATE_SHARE_FLOPS_tpe_top_eco2) u_skew.step_saturated u_regs.skew_sat
GATE_SHARE_FLOPS_tpe_top_eco4  := $(GATE_SHARE_FLOPS_tpe_top_eco3)
gate_share_netlist = $(BUILD)/$(or $(SYNTH_OF_$(1)),$(1))/synth.v
GATE_SHARE_TOP    := $(call gate_share_netlist,$(TOP_LEVEL))
GATE_SHARE_PART   := $(call gate_share_netlist,$(PART_LEVEL))
GATE_SHARE_SPARES := $(filter $(PART_LEVEL) $(TOP_LEVEL),$(SPARE_LEVELS))
GATE_SHARE_USED   := $(strip $(foreach level,$(GATE_SHARE_SPARES),$(SPARE_USED_$(level))))
GATE_SHARE_FINAL  := $(SCRIPTS_TOP)/gate_share_final.log
SPARE_NAME        := spare_g[0-9]{2}_(dfrbp|mux2|nand2|nor2|inv|xor2|a21oi|o21ai|buf|tielo|low)_

# Shell: the report's first lines where a level has spare cells. The count
# reads synthesized netlists, which must name no spare; each spare flop of
# the final netlists must have its CLK on a net driven by a tielo cell,
# except those that a fix's list of used spares names.
define gate_share_spare_notes
if grep -qE '$(SPARE_NAME)' $(GATE_SHARE_TOP) $(GATE_SHARE_PART); then \
  echo "gate_share: FAIL a synthesized netlist names a spare cell: $$(grep -lE '$(SPARE_NAME)' $(GATE_SHARE_TOP) $(GATE_SHARE_PART) | tr '\n' ' ')"; status=1; \
else \
  echo "gate_share: note: the synthesized netlists hold no spare cell (no spare_gNN_ name in $(GATE_SHARE_TOP) or $(GATE_SHARE_PART))"; \
fi; \
$(foreach level,$(GATE_SHARE_SPARES),$(if $(SPARE_USED_$(level)),$(call gate_share_spares_used,$(level)),$(call gate_share_spares_tied,$(level))); ) true
endef

# Shell: every spare flop of level $(1)'s final netlist tied
define gate_share_spares_tied
netlist=$(BUILD)/$(1)/final.v; \
if [ ! -f $$netlist ]; then echo "gate_share: FAIL no final netlist $$netlist to read the spare flops from"; status=1; \
elif flops=$$(awk -v RS=';' \
       '$$1 == "sg13g2_tielo" && match($$0, /\.L_LO\([^)]*\)/) { net = substr($$0, RSTART + 6, RLENGTH - 7); gsub(/[ \t\n]/, "", net); tied[net] = 1 } \
        $$1 == "sg13g2_dfrbp_1" && $$2 ~ /^spare_g[0-9][0-9]_dfrbp_/ { clock[$$2] = ""; if (match($$0, /\.CLK\([^)]*\)/)) { net = substr($$0, RSTART + 5, RLENGTH - 6); gsub(/[ \t\n]/, "", net); clock[$$2] = net } } \
        END { for (flop in clock) { count++; if (!(clock[flop] in tied)) { bad++; first = flop " on " (clock[flop] == "" ? "no net" : clock[flop]) } } \
              if (!count) { print "no spare flop"; exit 1 } \
              if (bad) { print bad " spare flops with CLK not tied low, such as " first; exit 1 } \
              print count }' $$netlist); then \
  copies=""; [ $(1) = $(PART_LEVEL) ] && copies=", in each of the four partitions"; \
  echo "gate_share: note: the $$flops spare flops (sg13g2_dfrbp_1) of $$netlist$$copies are not clk_smp flops: the CLK of each is on a net driven low by a tielo cell"; \
else echo "gate_share: FAIL $$netlist: $$flops"; status=1; fi
endef

# Shell: level $(1) is a fix that used spares (ECO 3's top). The spare flops
# that its list names must be clocked from clk_smp through no gate and count
# as ungated; every other spare flop of the final netlists, the partition's
# included, must still be tied. The final netlists' count must then equal
# that of the synthesized netlists, whose new registers the used flops are.
define gate_share_spares_used
netlist=$(BUILD)/$(1)/final.v; \
if [ ! -f $$netlist ] || [ ! -f $(BUILD)/$(PART_LEVEL)/final.v ]; then \
  echo "gate_share: FAIL no final netlist $$netlist or $(BUILD)/$(PART_LEVEL)/final.v to read the spare flops from"; status=1; \
elif GS_SPARES_USED=$(SPARE_USED_$(1)) scripts/gate_share.sh $(TOP_DESIGN) $$netlist $(BUILD)/$(PART_LEVEL)/final.v > $(GATE_SHARE_FINAL) 2>&1; then \
  echo "gate_share: note: final netlists are $$netlist with $(BUILD)/$(PART_LEVEL)/final.v, used spares as $(SPARE_USED_$(1)) lists them"; \
  grep -v '^gate_share: PASS$$' $(GATE_SHARE_FINAL) | sed -n 's|^gate_share: |gate_share: final netlists: |p'; \
else \
  echo "gate_share: FAIL the spare flops of $$netlist with the used spares of $(SPARE_USED_$(1)):"; \
  grep '^gate_share:' $(GATE_SHARE_FINAL) || tail -5 $(GATE_SHARE_FINAL); status=1; \
fi
endef

# Shell: the count of the final netlists against that of the synthesized ones
define gate_share_compare
final=$$(sed -n 's/^gate_share: final netlists: \(clk_smp flops [0-9]*, behind a gate [0-9]*\),.*/\1/p' $(SCRIPTS_TOP)/gate_share.txt); \
synth=$$(sed -n 's/^gate_share: \(clk_smp flops [0-9]*, behind a gate [0-9]*\),.*/\1/p' $(SCRIPTS_TOP)/gate_share.log); \
if [ -z "$$final" ] || [ -z "$$synth" ]; then \
  echo "gate_share: FAIL no count of the final netlists ($$final) or of the synthesized netlists ($$synth) to compare"; status=1; \
elif [ "$$final" != "$$synth" ]; then \
  echo "gate_share: FAIL the final netlists count $$final, the synthesized netlists $$synth"; status=1; \
else \
  echo "gate_share: the final netlists with the used spare flops count as the synthesized netlists do: $$synth" | tee -a $(SCRIPTS_TOP)/gate_share.txt; \
fi
endef

gate-share: $(GATE_SHARE_PART) $(GATE_SHARE_TOP)
	@mkdir -p $(SCRIPTS_TOP)
	@echo "gate share: $(TOP_LEVEL), $(GATE_SHARE_TOP) with $(GATE_SHARE_PART)"
	@status=0; rm -f $(SCRIPTS_TOP)/gate_share.txt $(GATE_SHARE_FINAL); \
	 $(if $(GATE_SHARE_SPARES),{ $(gate_share_spare_notes); } > $(SCRIPTS_TOP)/gate_share.txt; cat $(SCRIPTS_TOP)/gate_share.txt;) \
	 GS_FLOPS="$(GATE_SHARE_FLOPS_$(TOP_LEVEL))" scripts/gate_share.sh $(TOP_DESIGN) $(GATE_SHARE_TOP) $(GATE_SHARE_PART) \
	   > $(SCRIPTS_TOP)/gate_share.log 2>&1 || status=1; \
	 grep '^gate_share:' $(SCRIPTS_TOP)/gate_share.log | tee -a $(SCRIPTS_TOP)/gate_share.txt || { tail -5 $(SCRIPTS_TOP)/gate_share.log; status=1; }; \
	 $(if $(GATE_SHARE_USED),$(gate_share_compare);) \
	 if [ $$status != 0 ]; then rm -f $(SCRIPTS_TOP)/gate_share.txt; exit 1; fi
