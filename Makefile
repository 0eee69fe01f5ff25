# =============================================================================
# Makefile  Build, test and sign-off of the time-pickoff engine
# =============================================================================
SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON     ?= python3
SIGNOFF    ?= signoff

include flow/flow.mk
include scripts/scripts.mk

.DEFAULT_GOAL := all
.PHONY: all ci lock model-test scripts-test bench mutants early gate-share

# ------------------------------------------------------------------------------
# Everything that the committed files rebuild
# ------------------------------------------------------------------------------
all: part-place top-place

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
ci: lock model-test scripts-test bench part-place early gate-share fp-check

lock:
	$(SIGNOFF) lock

model-test:
	$(PYTHON) -m unittest discover -s model/tests -t . -q

# A check of the project's own is seen to fail on a bad input.
scripts-test:
	scripts/test_scripts.sh

bench:
	$(SIGNOFF) run signoff/tpe_part.toml --only lock,design,bench --out $(BUILD)/signoff/bench_tpe_part
	$(SIGNOFF) run signoff/tpe_top.toml  --only lock,design,bench --out $(BUILD)/signoff/bench_tpe_top

mutants:
	$(SIGNOFF) run signoff/tpe_part.toml --only mutants,coverage --out $(BUILD)/signoff/mutants_tpe_part
	$(SIGNOFF) run signoff/tpe_top.toml  --only mutants,coverage --out $(BUILD)/signoff/mutants_tpe_top

early: $(BUILD)/tpe_part/place.def
	$(SIGNOFF) run signoff/tpe_part.toml --early $(BUILD)/tpe_part/place.def
	$(SIGNOFF) run signoff/tpe_top.toml  --early $(BUILD)/tpe_top/synth.v

# the block: the top's netlist with the partition's netlist behind each of its four instances
gate-share: $(BUILD)/tpe_part/synth.v $(BUILD)/tpe_top/synth.v
	scripts/gate_share.sh tpe_top $(BUILD)/tpe_top/synth.v $(BUILD)/tpe_part/synth.v
