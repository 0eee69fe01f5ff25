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
ECO3_START_SPEF := $(ECO3)/start/parasitics

RTL_tpe_top_eco3 = $(addprefix $(ECO3_SRC)/,$(call design_files,tpe_top))

# ------------------------------------------------------------------------------
# Patched copy of the released sources, ECO 1's patches, then ECO 3's, by the
# rules of eco_sources (flow/eco1.mk)
# ------------------------------------------------------------------------------
$(eval $(call eco_sources,tpe_top_eco3,$(ECO3_PATCH),eco3))

.PHONY: eco3-src eco3-model-test eco3-unit eco3-unit-mutated eco3-bench bench-tpe_top_eco3 mutants-tpe_top_eco3 design-tpe_top_eco3
eco3-src: $(ECO3_SRC)/.applied

# The patched model's tests in the copy, with the project's vectors beside it
eco3-model-test: $(ECO3_SRC)/.applied
	cd $(ECO3_SRC) && $(PYTHON) -m unittest discover -s model/tests -t . -q

# The cycle-exact bench of the skew unit and the register block; the patched
# top bench at three seeds in both simulators (outside CI)
eco3-unit: $(ECO3_SRC)/.applied
	tests/eco3/run.sh $(abspath $(ECO3))/unit

# The unit bench against two wrong copies of the patched RTL (a clear before
# the set; no pulse for a dropped step); passes only when every run fails
eco3-unit-mutated: $(ECO3_SRC)/.applied
	tests/eco3/mutated.sh $(abspath $(ECO3))/mutated

eco3-bench: $(ECO3_SRC)/.applied
	tests/eco_bench.sh $(DESIGN_FILE_tpe_top_eco3) $(abspath $(ECO3))/bench

# Sign-off's function checks of the patched design
bench-tpe_top_eco3: $(ECO3_SRC)/.applied
	$(SIGNOFF) run signoff/tpe_top_eco3.toml --only lock,design,bench --out $(BUILD)/signoff/bench_tpe_top_eco3

mutants-tpe_top_eco3: $(ECO3_SRC)/.applied
	$(SIGNOFF) run signoff/tpe_top_eco3.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/covmut_tpe_top_eco3

design-tpe_top_eco3: $(ECO3_SRC)/.applied
	$(SIGNOFF) run signoff/tpe_top_eco3.toml --only lock,design --out $(BUILD)/signoff/design_tpe_top_eco3

# ------------------------------------------------------------------------------
# The level: the top's design and flow setup, its sources patched
# ------------------------------------------------------------------------------
LEVEL_OF_tpe_top_eco3 := tpe_top
DESIGN_FILE_tpe_top_eco3 := designs/tpe_top_eco3.json
PART_VIEWS_OF_tpe_top_eco3 := $(ECO2_PART)
$(foreach setting,SDC CONSTRAINTS SYNTH_LIBS SYNTH_LEFS BLACKBOX RESETS CLOCKS GATING, \
  $(eval $(setting)_tpe_top_eco3 := $($(setting)_tpe_top)))

# Synthesis of the patched RTL with the release settings: the rules of
# eco_sources, with the copy above
.PHONY: eco3-synth eco3-equiv
eco3-synth: $(ECO3)/synth.v
eco3-equiv: $(ECO3)/equiv/pass

TOP_LEVELS += tpe_top_eco3

# ------------------------------------------------------------------------------
# Release 1.2 as signed off (run eco-2): the top's final DEF and GDS that the
# fix starts from, and the partition's files and views, which 1.3 keeps.
# make rebuilds them from the committed flow; the fix stops if one differs.
# ------------------------------------------------------------------------------
define RELEASE_1_2
f85562a0c9aa083b3d8aaf808b6c68073b73e4fa68dfc6fb1aaf9b46b7c5b02f  tpe_top_eco2/final.def
3ba6d92827078f6e4b30cd00dedf4182611e008288dea8e71e468d5e4099f874  tpe_top_eco2/final.gds
29c2b5fdc0f4058e9173e3121ff0a8ade616ebe28455ac5900d21cf011f9c9a8  tpe_part_eco2/final.def
5e500b091c96913275f97384ba414e8c4773918104d1405a99db16857d3bf18e  tpe_part_eco2/final.gds
f086f0c50cc29e2d7c7243432259b1d4f8cac94b2d7adfa9cd8d192cf5daf86b  tpe_part_eco2/tpe_part.lef
867ea08746d4d7556b644c7aac3b199cd0abab9d91f4b6fdbeac2f5167ecab17  tpe_part_eco2/views/tpe_part_slow.lib
6473898083062ecb23107e5b4bf0f9e46d29a73578ca639e186f964d39665e03  tpe_part_eco2/views/tpe_part_typ.lib
1633f695e3ef27b7e127ae3c43997e65b15d716c37a4c15b19bcb259bf1bfafa  tpe_part_eco2/views/tpe_part_fast.lib
endef
export RELEASE_1_2

$(ECO3)/release_1_2.ok: $(ECO2_TOP)/final.def $(ECO2_TOP)/final.gds $(ECO2_PART)/final.def $(ECO2_PART)/final.gds \
                        $(ECO2_PART)/tpe_part.lef $(ECO2_PART_VIEWS)
	@mkdir -p $(@D)
	@cd $(BUILD) && echo "$$RELEASE_1_2" | sha256sum --quiet --strict -c - \
	 || { echo "eco3: the rebuilt release 1.2 differs from the one signed off"; exit 1; }
	@echo "eco3: release 1.2 rebuilt as signed off"
	@touch $@

.PHONY: release-1.2-check
release-1.2-check: $(ECO3)/release_1_2.ok

# ------------------------------------------------------------------------------
# The fix in spare kinds: the patched synthesis against the netlist of
# release 1.2's layout, nets matched by function
# ------------------------------------------------------------------------------
ECO3_REGISTERS := u_skew.step_saturated$$_DFF_PP0_ u_regs.skew_sat$$_DFF_PP0_ u_regs.cfg_rdata[9]$$_DFF_PP0_

$(ECO3)/fix.tcl: $(ECO2_TOP)/final.v $(ECO3)/synth.v $(ECO2_PART)/views/tpe_part_slow.lib scripts/eco_spare_map.py scripts/eco_cone.py
	python3 scripts/eco_spare_map.py --released $(ECO2_TOP)/final.v --patched $(ECO3)/synth.v \
	  --liberty $(CELL_LIB_SLOW) --block-liberty $(ECO2_PART)/views/tpe_part_slow.lib \
	  --block-liberty $(KIT_REF)/sg13g2_sram/lib/$(FIFO_SRAM)_slow_1p08V_125C.lib \
	  $(foreach register,$(ECO3_REGISTERS),--register '$(register)') \
	  --exhaustive u_xing.held_addr --out $@

# ------------------------------------------------------------------------------
# The fix on release 1.2's database, one part a session: edit, route in a
# scratch copy, splice of the routed nets into the edited DEF, final
# ------------------------------------------------------------------------------
ECO3_SCRIPT_INPUTS = flow/tpe_top/eco3.tcl flow/tpe_top/setup.tcl $(FLOW_LIB) $(FLOW_LIB_LATE) $(ECO2_PART)/tpe_part.lef

define eco3_part
	@mkdir -p $(ECO3)/reports
	@echo "layout: tpe_top_eco3 $(1)"
	@ECO_PART=$(1) ECO_START=$(ECO2_TOP)/final.odb ECO_FIX=$(ECO3)/fix.tcl ECO_SPEF=$(ECO3_START_SPEF) \
	 FLOW_LEVEL=tpe_top FLOW_BUILD=$(ECO3) $(call part_views_of,tpe_top_eco3) \
	 $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -no_splash -exit flow/tpe_top/eco3.tcl > $(ECO3)/eco3_$(1).log 2>&1 \
	 || { tail -30 $(ECO3)/eco3_$(1).log; exit 1; }
	@grep -h "^eco3:" $(ECO3)/eco3_$(1).log || true
endef

$(ECO3)/stamps/edit: $(ECO3)/release_1_2.ok $(ECO3)/fix.tcl $(ECO3_START_SPEF)/slow_1p08V_125C.spef FORCE
	$(call stamp,$(ECO2_TOP)/final.odb $(ECO3)/fix.tcl $(ECO3_START_SPEF)/slow_1p08V_125C.spef $(CONSTRAINTS_tpe_top) $(ECO2_PART_FILES) $(ECO3_SCRIPT_INPUTS),$(TOOL_VERSIONS))

$(ECO3)/eco_edit.odb $(ECO3)/eco_edit.def &: $(ECO3)/stamps/edit
	$(call eco3_part,edit)

$(ECO3)/stamps/route: $(ECO3)/eco_edit.odb FORCE
	$(call stamp,$< $(ECO3_SCRIPT_INPUTS),$(TOOL_VERSIONS))

$(ECO3)/eco_route.def: $(ECO3)/stamps/route
	$(call eco3_part,route)

$(ECO3)/eco_spliced.def: $(ECO3)/eco_route.def $(ECO3)/eco_edit.def scripts/def_splice.py
	python3 scripts/def_splice.py --start $(ECO3)/eco_edit.def --routed $(ECO3)/eco_route.def \
	  --nets $(ECO3)/reports/eco3_nets.txt --nets $(ECO3)/reports/eco3_window_nets.txt \
	  --out $@ --report $(ECO3)/reports/eco3_rerouted.txt

$(ECO3)/stamps/final: $(ECO3)/eco_spliced.def FORCE
	$(call stamp,$< $(ECO3_SCRIPT_INPUTS),$(TOOL_VERSIONS))

$(ECO3)/final.odb $(ECO3)/final.def &: $(ECO3)/stamps/final
	$(call eco3_part,final)
	@grep -q "router markers 0  antenna violations 0  wiring faults 0" $(ECO3)/reports/final_route_check.txt \
	 || { echo "eco3: the fix's layout has markers, antenna violations or wiring faults"; exit 1; }

$(ECO3)/final.gds: $(ECO3)/final.odb flow/steps/top_gds.tcl $(ECO2_PART)/final.gds $(ECO2_PART_FILES)
	$(call layout_step,tpe_top_eco3,top_gds,,FLOW_PART_GDS=$(ECO2_PART)/final.gds)

# Extracted timing, one mode and corner a session, with the partition's 1.2 views
$(eval $(call top_reports,tpe_top_eco3))
$(foreach mode,func shift,$(foreach corner,$(TOP_CORNERS),$(ECO3)/reports/final_$(mode)_summary_$(corner).txt)): $(ECO2_PART_FILES)

# Final netlist, its proof against the patched RTL, and the gate on the final checks
$(eval $(call final_rules,tpe_top_eco3))
$(ECO3)/reports/final_checks_func.txt $(ECO3)/reports/final_checks_shift.txt: $(ECO2_PART_FILES)
$(ECO3)/equiv_final/pass: $(ECO3_SRC)/.applied

$(eval $(call top_view_rules,tpe_top_eco3))

$(ECO3)/reports/final.png: $(ECO3)/final.def flow/steps/picture.tcl $(ECO2_PART_FILES)
	$(call picture,tpe_top_eco3,final)

# The fix's cells and wires around the used spares
$(ECO3)/reports/fix.png: $(ECO3)/final.def $(ECO3)/eco_spliced.def scripts/fix_picture.py scripts/spare_picture.py
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/fix_picture.py $< $@ --used $(ECO3)/reports/spares_used.txt \
	  --rerouted $(ECO3)/reports/eco3_rerouted.txt --lef $(CELL_LEF)

$(ECO3)/reports/def_joined.txt: $(ECO3)/final.def flow/steps/def_extract.tcl scripts/spef_joined.py $(FLOW_LIB) $(ECO2_PART)/tpe_part.lef
	$(call def_joined,tpe_top_eco3)

# The mask report: 1.3's top GDS against 1.2's, layer by layer, and the
# partition's cell in both; only metal and via layers up to Metal5 may change
ECO3_MASKS := $(BUILD)/scripts/tpe_top_eco3/mask_report.txt

$(ECO3_MASKS): $(ECO3)/final.gds $(ECO2_TOP)/final.gds scripts/mask_report.py
	@mkdir -p $(@D)
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/mask_report.py $(ECO2_TOP)/final.gds $(ECO3)/final.gds \
	  --part-cell tpe_part --threads 4 --out $@.part && mv $@.part $@

.PHONY: mask-report spare-coverage-eco3
mask-report: $(ECO3_MASKS)

# Spare coverage on 1.3's layout, for CI beside that of 1.2, which judges the target
spare-coverage-eco3: $(ECO3)/final.odb
	$(MAKE) --no-print-directory spare-coverage TOP_LEVEL=tpe_top_eco3 PART_LEVEL=tpe_part_eco2

.PHONY: eco3-fix eco3-edit eco3-final eco3-equiv-final eco3-picture
eco3-fix:         $(ECO3)/fix.tcl
eco3-edit:        $(ECO3)/eco_edit.odb
eco3-final:       $(ECO3)/final.odb $(ECO3)/final.gds $(ECO3)/final.v $(ECO3)/reports/def_joined.txt
eco3-equiv-final: $(ECO3)/equiv_final/pass
eco3-picture:     $(ECO3)/reports/final.png $(ECO3)/reports/fix.png

# ------------------------------------------------------------------------------
# Sign-off's extracted wires of release 1.2's top, at each corner
# ------------------------------------------------------------------------------
$(ECO3_START_SPEF)/slow_1p08V_125C.spef: $(ECO3)/release_1_2.ok
	$(SIGNOFF) run signoff/tpe_top_eco2.toml --only parasitics -j 4 --out $(ECO3)/start > $(ECO3)/start.log 2>&1 \
	 || { tail -20 $(ECO3)/start.log; exit 1; }
	@test -s $(ECO3_START_SPEF)/fast_1p32V_m40C.spef

# ------------------------------------------------------------------------------
# Timing of the paths that ECO 3 changes, on 1.2 and on 1.3, both on
# sign-off's extracted wires: setup at slow, hold at fast, in both modes.
# Into the read data (bit 9 and the word), into the fix's flops (1.3), and
# through each tapped net and the loads that it had in 1.2.
# ------------------------------------------------------------------------------
ECO3_PATHS := $(BUILD)/scripts/tpe_top_eco3/eco3_paths.txt
ECO3_READ  := u_regs.cfg_rdata?9?* u_regs.cfg_rdata*
# the fix's spare flops, from its list, read when the recipe runs
ECO3_FLOPS  = $(shell awk '!/^\#/ && $$2 ~ /dfrbp/ { printf "%s ", $$1 }' $(ECO3)/reports/spares_used.txt 2>/dev/null)

.PHONY: eco3-paths
eco3-paths: $(ECO3)/final.odb $(ECO3_START_SPEF)/slow_1p08V_125C.spef
	@test -s $(BUILD)/signoff/tpe_top_eco3/parasitics/slow_1p08V_125C.spef || { echo "eco3-paths: no sign-off run of tpe_top_eco3"; exit 1; }
	@test -n "$(ECO3_FLOPS)" || { echo "eco3-paths: FAIL no spare flop in $(ECO3)/reports/spares_used.txt"; exit 1; }
	$(call eco_paths,$(ECO3_PATHS),$(ECO2_TOP)/final.odb,$(ECO3_START_SPEF),$(ECO3_READ),$(ECO3)/final.odb,$(BUILD)/signoff/tpe_top_eco3/parasitics,$(ECO3_READ) $(ECO3_FLOPS),TM_PART_VIEWS=$(ECO2_PART)/views ET_THROUGH=$(ECO3)/reports/eco3_taps.txt)
