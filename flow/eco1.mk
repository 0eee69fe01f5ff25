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
# Patched copy of the released sources, with the vectors that the model's
# tests read
# ------------------------------------------------------------------------------
# An ECO level's patched sources and their synthesis: $(1) the level, $(2)
# its patches in the order they apply, $(3) the label of its messages. The
# copy takes rtl/, tb/, model/ and tests/cases/; synthesis keeps the top's
# release settings.
define eco_sources
$(BUILD)/$(1)/stamps/src: FORCE
	$$(call stamp,$(2) $$(shell git ls-files rtl tb model tests/cases 2>/dev/null || find rtl tb model tests/cases -type f),)

$(BUILD)/$(1)/src/.applied: $(BUILD)/$(1)/stamps/src
	@echo "$(3): patching a copy of rtl, tb and model"
	@rm -rf $(BUILD)/$(1)/src; mkdir -p $(BUILD)/$(1)/src/tests
	@cp -r rtl tb model $(BUILD)/$(1)/src/
	@cp -r tests/cases $(BUILD)/$(1)/src/tests/
	@for patch in $(2); do \
	   patch -d $(BUILD)/$(1)/src -p1 --no-backup-if-mismatch -s < $$$$patch || { echo "$(3): $$$$patch does not apply"; exit 1; }; \
	 done
	@touch $$@

$(BUILD)/$(1)/stamps/synth: $(BUILD)/$(1)/src/.applied FORCE
	$$(call stamp,$$(RTL_$(1)) $$(CONSTRAINTS_tpe_top) tools/synth.tcl tools/tools.mk $$(SYNTH_LIBS_tpe_top),$$(TOOL_VERSIONS) $$(BLACKBOX_tpe_top) $$(RESETS_tpe_top) $$(GATING_tpe_top))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	$$(call synth_level,$(1))

$(BUILD)/$(1)/equiv/pass: $(BUILD)/$(1)/synth.v
	$$(call equiv_netlist,$(1),synth)
endef

$(eval $(call eco_sources,tpe_top_eco1,$(ECO1_PATCH),eco1))

.PHONY: eco1-src eco1-model-test eco1-unit eco1-bench bench-tpe_top_eco1 mutants-tpe_top_eco1
eco1-src: $(ECO1_SRC)/.applied

# The patched model's tests in the copy, with the project's vectors beside it
eco1-model-test: $(ECO1_SRC)/.applied
	cd $(ECO1_SRC) && $(PYTHON) -m unittest discover -s model/tests -t . -q

# The register block's cycle-exact bench; the patched top bench at three
# seeds in both simulators (about 3 minutes, outside CI)
eco1-unit: $(ECO1_SRC)/.applied
	tests/eco1/run.sh $(abspath $(ECO1))/unit

eco1-bench: $(ECO1_SRC)/.applied
	tests/eco_bench.sh designs/tpe_top_eco1.json $(abspath $(ECO1))/bench

# Sign-off's function checks of the patched design
bench-tpe_top_eco1: $(ECO1_SRC)/.applied
	$(SIGNOFF) run signoff/tpe_top_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/bench_tpe_top_eco1

mutants-tpe_top_eco1: $(ECO1_SRC)/.applied
	$(SIGNOFF) run signoff/tpe_top_eco1.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/covmut_tpe_top_eco1

# ------------------------------------------------------------------------------
# The level: the top's design and flow setup, its sources patched
# ------------------------------------------------------------------------------
LEVEL_OF_tpe_top_eco1 := tpe_top
SDC_tpe_top_eco1         := $(SDC_tpe_top)
CONSTRAINTS_tpe_top_eco1 := $(CONSTRAINTS_tpe_top)
SYNTH_LIBS_tpe_top_eco1  := $(SYNTH_LIBS_tpe_top)
SYNTH_LEFS_tpe_top_eco1  := $(SYNTH_LEFS_tpe_top)
BLACKBOX_tpe_top_eco1    := $(BLACKBOX_tpe_top)
RESETS_tpe_top_eco1      := $(RESETS_tpe_top)
CLOCKS_tpe_top_eco1      := $(CLOCKS_tpe_top)
GATING_tpe_top_eco1      := $(GATING_tpe_top)

# ------------------------------------------------------------------------------
# Release 1.0 as signed off (runs part-layout-5 and top-layout-7): the top's
# final DEF that the ECO starts from, and the partition's views, which the
# ECO keeps. make rebuilds them from the committed flow; the ECO stops if
# one differs.
# ------------------------------------------------------------------------------
define RELEASE_1_0
61d1472eff74a1722843a0f30467c967c55c8f92891610b1af3fb33c0c58150f  tpe_part/final.def
1fe470d95040e315781d4e69c929b1a839a48f316ed3e76e81b96f070b48bbaf  tpe_part/final.gds
f086f0c50cc29e2d7c7243432259b1d4f8cac94b2d7adfa9cd8d192cf5daf86b  tpe_part/tpe_part.lef
34a8b6dbc7f2de42eed07f0adaf6ff812cfac9c85b3890ef204175f164acd7d3  tpe_part/views/tpe_part_slow.lib
9fba583a2c0f9d79bfcd1982a4e8976e509917e1b090c1e55c04444c034daa6e  tpe_part/views/tpe_part_typ.lib
424c5fb94f0c6708159865de1beba40889b68a5e1e843a00ee6cdc87bb4ac09e  tpe_part/views/tpe_part_fast.lib
b2ea709714625b6428cd1963260c67f1df20ba9c478fd0badfa47bbe4e86b4d5  tpe_top/final.def
endef
export RELEASE_1_0

$(ECO1)/release.ok: $(BUILD)/tpe_top/final.def $(PART)/final.def $(PART)/final.gds $(PART)/tpe_part.lef $(PART_VIEWS)
	@mkdir -p $(ECO1)
	@cd $(BUILD) && echo "$$RELEASE_1_0" | sha256sum --quiet --strict -c - \
	 || { echo "eco1: the rebuilt release 1.0 differs from the one signed off"; exit 1; }
	@echo "eco1: release 1.0 rebuilt as signed off"
	@touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL with the release settings
# ------------------------------------------------------------------------------
# (its rules are those of eco_sources, above)

# ------------------------------------------------------------------------------
# Sign-off's extracted wires of the released top, at each corner
# ------------------------------------------------------------------------------
ECO1_SPEF := $(ECO1)/start/parasitics

$(ECO1_SPEF)/slow_1p08V_125C.spef: $(ECO1)/release.ok
	$(SIGNOFF) run signoff/tpe_top.toml --only parasitics -j 4 --out $(ECO1)/start > $(ECO1)/start.log 2>&1 \
	 || { tail -20 $(ECO1)/start.log; exit 1; }
	@test -s $(ECO1_SPEF)/fast_1p32V_m40C.spef

# ------------------------------------------------------------------------------
# The changed cone: the patched synthesis against the netlist of the released
# layout, nets matched by function
# ------------------------------------------------------------------------------
$(ECO1)/cone.tcl: $(BUILD)/tpe_top/final.v $(ECO1)/synth.v $(PART)/views/tpe_part_slow.lib scripts/eco_cone.py
	python3 scripts/eco_cone.py --released $(BUILD)/tpe_top/final.v --patched $(ECO1)/synth.v \
	  --liberty $(CELL_LIB_SLOW) --block-liberty $(PART)/views/tpe_part_slow.lib \
	  --block-liberty $(KIT_REF)/sg13g2_sram/lib/$(FIFO_SRAM)_slow_1p08V_125C.lib \
	  --module u_regs. --exhaustive u_xing.held_addr --out $@

# ------------------------------------------------------------------------------
# The ECO on the released database, one part a session
# ------------------------------------------------------------------------------
ECO1_SCRIPT_INPUTS = flow/tpe_top/eco1.tcl flow/tpe_top/eco.tcl flow/tpe_top/route.tcl flow/tpe_top/setup.tcl \
                     $(FLOW_LIB) $(FLOW_LIB_LATE) $(CONSTRAINTS_tpe_top) $(TOP_PART_FILES)

define eco1_part
	@echo "layout: tpe_top_eco1 $(1)"
	@ECO_PART=$(1) ECO_START=$(BUILD)/tpe_top/final.odb ECO_CONE=$(ECO1)/cone.tcl ECO_SPEF=$(ECO1_SPEF) \
	 FLOW_LEVEL=tpe_top FLOW_BUILD=$(ECO1) \
	 $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -no_splash -exit flow/tpe_top/eco1.tcl > $(ECO1)/eco1_$(1).log 2>&1 \
	 || { tail -30 $(ECO1)/eco1_$(1).log; exit 1; }
endef

$(ECO1)/stamps/edit: $(ECO1)/release.ok $(ECO1)/cone.tcl $(ECO1_SPEF)/slow_1p08V_125C.spef FORCE
	$(call stamp,$(BUILD)/tpe_top/final.odb $(ECO1)/cone.tcl $(ECO1_SPEF)/slow_1p08V_125C.spef $(ECO1_SPEF)/fast_1p32V_m40C.spef $(ECO1_SCRIPT_INPUTS),$(TOOL_VERSIONS))

$(ECO1)/eco_edit.odb: $(ECO1)/stamps/edit
	$(call eco1_part,edit)

$(ECO1)/stamps/shift: $(ECO1)/eco_edit.odb FORCE
	$(call stamp,$< $(ECO1_SCRIPT_INPUTS),$(TOOL_VERSIONS))

$(ECO1)/eco_shift.odb: $(ECO1)/stamps/shift
	$(call eco1_part,shift)

$(ECO1)/stamps/route: $(ECO1)/eco_shift.odb FORCE
	$(call stamp,$< $(ECO1_SCRIPT_INPUTS),$(TOOL_VERSIONS))

$(ECO1)/final.odb: $(ECO1)/stamps/route
	$(call eco1_part,route)

$(ECO1)/final.def: $(ECO1)/final.odb
	@test -f $@

$(ECO1)/final.gds: $(ECO1)/final.odb flow/steps/top_gds.tcl $(TOP_PART_GDS)
	$(call layout_step,tpe_top_eco1,top_gds,,FLOW_PART_GDS=$(TOP_PART_GDS))

# Extracted timing of the ECO's layout, each mode and corner in a session of
# its own, as the top's own final timing
$(eval $(call top_reports,tpe_top_eco1))

# Final netlist, its proof against the patched RTL, and the gate on the final checks
$(eval $(call final_rules,tpe_top_eco1))

.PHONY: eco1-synth eco1-cone eco1-edit eco1-final eco1-gds eco1-equiv eco1-equiv-final
eco1-synth:       $(ECO1)/synth.v
eco1-equiv:       $(ECO1)/equiv/pass
eco1-cone:        $(ECO1)/cone.tcl
eco1-edit:        $(ECO1)/eco_edit.odb
eco1-final:       $(ECO1)/final.odb $(ECO1)/final.gds $(ECO1)/final.v
eco1-equiv-final: $(ECO1)/equiv_final/pass

# The frozen table's exceptions, from the cells that the ECO added and removed
.PHONY: eco1-frozen
eco1-frozen: $(ECO1)/final.odb
	python3 scripts/eco_frozen.py --cells $(ECO1)/reports/eco_cells.txt --out signoff/tpe_top_eco1.frozen.toml

# ------------------------------------------------------------------------------
# Timing into the registers that the ECO touches, against release 1.0's, both
# on sign-off's extracted wires: setup at slow, hold at fast, in both modes
# ------------------------------------------------------------------------------
# Shell: the timing of an ECO's register groups on the release and on the
# ECO's layout, one mode and corner a session. $(1) the output file; $(2),
# $(3) and $(4) the release's database, SPEF folder and groups; $(5), $(6)
# and $(7) the ECO's; $(8) more of endpoint_timing.tcl's environment; $(9)
# the level, tpe_top unless given.
define eco_paths
@mkdir -p $(dir $(1)); rm -f $(1); status=0; \
	 for layout in release eco; do \
	   if [ $$layout = release ]; then db=$(2); spef=$(3); groups="$(4)"; \
	   else db=$(5); spef=$(6); groups="$(7)"; fi; \
	   for mode in func shift; do for corner in slow fast; do \
	     name=$$( [ $$corner = slow ] && echo slow_1p08V_125C || echo fast_1p32V_m40C ); \
	     echo "$$layout $$db" >> $(1); \
	     $(8) TM_LEVEL=$(or $(9),tpe_top) TM_DB=$$db TM_SPEF=$$spef/$$name.spef TM_CORNER=$$corner TM_MODE=$$mode TM_TREE=1 ET_GROUPS="$$groups" \
	       $(SCRIPTS_LAYOUT) -no_splash -exit scripts/endpoint_timing.tcl 2>&1 | grep '^endpoint_timing:' >> $(1) || status=1; \
	   done; done; \
	 done; \
	 cat $(1); ! grep -q FAIL $(1) && test $$status = 0
endef

ECO1_GROUPS := u_regs.cfg_rdata* u_regs.fill_copy* u_regs.fifo_peak*
ECO1_PATHS  := $(BUILD)/scripts/tpe_top_eco1/eco1_paths.txt

.PHONY: eco1-paths
eco1-paths: $(ECO1)/final.odb $(ECO1_SPEF)/slow_1p08V_125C.spef
	@test -s $(BUILD)/signoff/tpe_top_eco1/parasitics/slow_1p08V_125C.spef || { echo "eco1-paths: no sign-off run of tpe_top_eco1"; exit 1; }
	$(call eco_paths,$(ECO1_PATHS),$(BUILD)/tpe_top/final.odb,$(ECO1_SPEF),u_regs.cfg_rdata*,$(ECO1)/final.odb,$(BUILD)/signoff/tpe_top_eco1/parasitics,$(ECO1_GROUPS),)

# ------------------------------------------------------------------------------
# Picture of the ECO's layout
# ------------------------------------------------------------------------------
$(ECO1)/reports/final.png: $(ECO1)/final.def flow/steps/picture.tcl
	$(call picture,tpe_top_eco1,final)

.PHONY: eco1-picture
eco1-picture: $(ECO1)/reports/final.png
