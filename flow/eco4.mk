# =============================================================================
# eco4.mk  ECO 4 (baseline rest, scan state): partition and top
# =============================================================================
# Included by the root Makefile after flow/eco3.mk. Release 1.4 stays as it
# is: ECO 1's, ECO 3's and then ECO 4's patches go onto one copy of rtl/,
# tb/, model/ and tests/cases/ under build/tpe_top_eco4/src, which both
# levels read. The partition's fix starts from release 1.2's partition
# database (ECO 2's, which release 1.4 keeps); the top keeps release 1.3's
# layout around the new partition.

ECO4       := $(BUILD)/tpe_top_eco4
ECO4_PART  := $(BUILD)/tpe_part_eco4
ECO4_SRC   := $(ECO4)/src
ECO4_PATCH := $(ECO3_PATCH) $(sort $(wildcard eco/base_rest_*.patch)) $(sort $(wildcard eco/scan_state_*.patch))

RTL_tpe_top_eco4  = $(addprefix $(ECO4_SRC)/,$(call design_files,tpe_top))
RTL_tpe_part_eco4 = $(addprefix $(ECO4_SRC)/,$(call design_files,tpe_part))

# ------------------------------------------------------------------------------
# Patched copy of the released sources by the rules of eco_sources
# (flow/eco1.mk), then the partition bench's cases written anew by the
# patched model, since the baseline rule changes every expected event
# ------------------------------------------------------------------------------
$(eval $(call eco_sources,tpe_top_eco4,$(ECO4_PATCH),eco4))

$(ECO4_SRC)/.vectors: $(ECO4_SRC)/.applied
	@echo "eco4: partition cases from the patched model"
	@cd $(ECO4_SRC) && $(PYTHON) model/gen_vectors.py > $(abspath $(ECO4))/vectors.log 2>&1 \
	 || { tail -20 $(abspath $(ECO4))/vectors.log; exit 1; }
	@touch $@

.PHONY: eco4-src eco4-model-test eco4-bench bench-tpe_top_eco4 bench-tpe_part_eco4
.PHONY: mutants-tpe_top_eco4 mutants-tpe_part_eco4 design-tpe_top_eco4 design-tpe_part_eco4
eco4-src: $(ECO4_SRC)/.applied $(ECO4_SRC)/.vectors

# The patched model's tests in the copy, with the copy's vectors beside it
eco4-model-test: $(ECO4_SRC)/.vectors
	cd $(ECO4_SRC) && $(PYTHON) -m unittest discover -s model/tests -t . -q

# Sign-off's function checks of each patched level
bench-tpe_part_eco4 bench-tpe_top_eco4: bench-%: $(ECO4_SRC)/.vectors
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/bench_$*

mutants-tpe_part_eco4 mutants-tpe_top_eco4: mutants-%: $(ECO4_SRC)/.vectors
	$(SIGNOFF) run signoff/$*.toml --only coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/covmut_$*

design-tpe_part_eco4 design-tpe_top_eco4: design-%: $(ECO4_SRC)/.vectors
	$(SIGNOFF) run signoff/$*.toml --only lock,design --out $(BUILD)/signoff/design_$*

# ------------------------------------------------------------------------------
# The levels: the release's design and flow setup, their sources patched
# ------------------------------------------------------------------------------
LEVEL_OF_tpe_part_eco4 := tpe_part
LEVEL_OF_tpe_top_eco4  := tpe_top
DESIGN_FILE_tpe_part_eco4 := designs/tpe_part_eco4.json
DESIGN_FILE_tpe_top_eco4  := designs/tpe_top_eco4.json
PART_VIEWS_OF_tpe_top_eco4 := $(ECO4_PART)
$(foreach setting,SDC CONSTRAINTS SYNTH_LIBS SYNTH_LEFS BLACKBOX RESETS CLOCKS GATING, \
  $(eval $(setting)_tpe_part_eco4 := $($(setting)_tpe_part)) \
  $(eval $(setting)_tpe_top_eco4 := $($(setting)_tpe_top)))

PART_LEVELS += tpe_part_eco4
TOP_LEVELS  += tpe_top_eco4

# Synthesis of the patched partition with the release settings; the top's
# is that of eco_sources
$(ECO4_PART)/stamps/synth: $(ECO4_SRC)/.applied FORCE
	$(call stamp,$(RTL_tpe_part_eco4) $(CONSTRAINTS_tpe_part) tools/synth.tcl tools/tools.mk $(SYNTH_LIBS_tpe_part),$(TOOL_VERSIONS) $(BLACKBOX_tpe_part) $(RESETS_tpe_part) $(GATING_tpe_part))

$(ECO4_PART)/synth.v: $(ECO4_PART)/stamps/synth
	$(call synth_level,tpe_part_eco4)

$(ECO4_PART)/equiv/pass: $(ECO4_PART)/synth.v
	$(call equiv_netlist,tpe_part_eco4,synth)

# A second synthesis for the cone alone, with setup in hand on clk_smp
# (constraints/eco4_cone.sdc): placed beside release 1.2's cells, the
# release settings' baseline sum left 0.02 ns of setup after routing.
ECO4_CONE_SYNTH := $(BUILD)/tpe_part_eco4_cone
LEVEL_OF_tpe_part_eco4_cone := tpe_part
RTL_tpe_part_eco4_cone = $(RTL_tpe_part_eco4)
SDC_tpe_part_eco4_cone := constraints/eco4_cone.sdc
$(foreach setting,SYNTH_LIBS SYNTH_LEFS BLACKBOX RESETS GATING, \
  $(eval $(setting)_tpe_part_eco4_cone := $($(setting)_tpe_part)))

$(ECO4_CONE_SYNTH)/stamps/synth: $(ECO4_SRC)/.applied FORCE
	$(call stamp,$(RTL_tpe_part_eco4) $(CONSTRAINTS_tpe_part) constraints/eco4_cone.sdc tools/synth.tcl tools/tools.mk $(SYNTH_LIBS_tpe_part),$(TOOL_VERSIONS) $(BLACKBOX_tpe_part) $(RESETS_tpe_part) $(GATING_tpe_part))

$(ECO4_CONE_SYNTH)/synth.v: $(ECO4_CONE_SYNTH)/stamps/synth
	$(call synth_level,tpe_part_eco4_cone)

.PHONY: eco4-synth eco4-equiv
eco4-synth: $(ECO4_PART)/synth.v $(ECO4)/synth.v
eco4-equiv: $(ECO4_PART)/equiv/pass $(ECO4)/equiv/pass

# ------------------------------------------------------------------------------
# Sign-off's extracted wires of release 1.2's partition, at each corner
# ------------------------------------------------------------------------------
ECO4_START_SPEF := $(ECO4_PART)/start/parasitics

$(ECO4_START_SPEF)/slow_1p08V_125C.spef: $(ECO3)/release_1_2.ok
	@mkdir -p $(ECO4_PART)
	$(SIGNOFF) run signoff/tpe_part_eco2.toml --only parasitics -j 4 --out $(ECO4_PART)/start > $(ECO4_PART)/start.log 2>&1 \
	 || { tail -20 $(ECO4_PART)/start.log; exit 1; }
	@test -s $(ECO4_START_SPEF)/fast_1p32V_m40C.spef

# ------------------------------------------------------------------------------
# The changed cone: the cone synthesis against the netlist of release 1.2's
# partition, nets matched by function. The rounding carry reaches bit
# k of a baseline sum in about one pattern in 2^k, so the match takes 2^22
# patterns over the released nets of the baseline registers' cones; at 2^16
# it took the unchanged top bits of the sum for the new ones.
# ------------------------------------------------------------------------------
ECO4_MODULES := $(foreach channel,0 1 2 3 4 5 6 7,g_chan[$(channel)].u_chan.u_base.)

$(ECO4_PART)/cone.tcl: $(ECO2_PART)/final.v $(ECO4_CONE_SYNTH)/synth.v $(KIT_REF)/sg13g2_sram/lib/$(WALK_SRAM)_slow_1p08V_125C.lib scripts/eco_cone.py
	@mkdir -p $(@D)
	python3 scripts/eco_cone.py --released $(ECO2_PART)/final.v --patched $(ECO4_CONE_SYNTH)/synth.v \
	  --liberty $(CELL_LIB_SLOW) --block-liberty $(KIT_REF)/sg13g2_sram/lib/$(WALK_SRAM)_slow_1p08V_125C.lib \
	  $(foreach module,$(ECO4_MODULES),--module '$(module)') --patterns 22 --cone-only --prefix eco4_ --out $@

# ------------------------------------------------------------------------------
# The ECO on release 1.2's partition database, one part a session
# ------------------------------------------------------------------------------
ECO4_SCRIPT_INPUTS = flow/tpe_part/eco4.tcl $(PART_SETUP) $(FLOW_LIB) $(FLOW_LIB_LATE) $(CONSTRAINTS_tpe_part)

define eco4_part
	@mkdir -p $(ECO4_PART)/reports
	@echo "layout: tpe_part_eco4 $(1)"
	@ECO_PART=$(1) ECO_START=$(ECO2_PART)/final.odb ECO_CONE=$(ECO4_PART)/cone.tcl ECO_SPEF=$(ECO4_START_SPEF) \
	 FLOW_LEVEL=tpe_part FLOW_BUILD=$(ECO4_PART) \
	 $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -no_splash -exit flow/tpe_part/eco4.tcl > $(ECO4_PART)/eco4_$(1).log 2>&1 \
	 || { tail -30 $(ECO4_PART)/eco4_$(1).log; exit 1; }
	@grep -h "^eco4:" $(ECO4_PART)/eco4_$(1).log || true
endef

$(ECO4_PART)/stamps/edit: $(ECO3)/release_1_2.ok $(ECO4_PART)/cone.tcl $(ECO4_START_SPEF)/slow_1p08V_125C.spef FORCE
	$(call stamp,$(ECO2_PART)/final.odb $(ECO4_PART)/cone.tcl $(ECO4_START_SPEF)/slow_1p08V_125C.spef $(ECO4_START_SPEF)/fast_1p32V_m40C.spef $(ECO4_SCRIPT_INPUTS),$(TOOL_VERSIONS))

$(ECO4_PART)/eco_edit.odb: $(ECO4_PART)/stamps/edit
	$(call eco4_part,edit)

$(ECO4_PART)/stamps/shift: $(ECO4_PART)/eco_edit.odb FORCE
	$(call stamp,$< $(ECO4_SCRIPT_INPUTS),$(TOOL_VERSIONS))

$(ECO4_PART)/eco_shift.odb: $(ECO4_PART)/stamps/shift
	$(call eco4_part,shift)

$(ECO4_PART)/stamps/route: $(ECO4_PART)/eco_shift.odb FORCE
	$(call stamp,$< $(ECO4_SCRIPT_INPUTS),$(TOOL_VERSIONS))

$(ECO4_PART)/final.odb $(ECO4_PART)/final.def &: $(ECO4_PART)/stamps/route
	$(call eco4_part,route)
	@grep -q "router markers 0  antenna violations 0  wiring faults 0" $(ECO4_PART)/reports/final_route_check.txt \
	 || { echo "eco4: the partition's layout has markers, antenna violations or wiring faults"; exit 1; }

# ------------------------------------------------------------------------------
# Partition: GDS, abstract and timing views, final netlist and checks
# ------------------------------------------------------------------------------
$(ECO4_PART)/stamps/gds: $(ECO4_PART)/final.def FORCE
	$(call stamp,$< flow/steps/gds.py $(PART_GDS_CELLS) $(PART_LEFS) $(PART_LYT),$(shell klayout -v))

$(ECO4_PART)/final.gds: $(ECO4_PART)/stamps/gds
	$(call part_gds,tpe_part_eco4)

$(ECO4_PART)/stamps/views: $(ECO4_PART)/final.odb FORCE
	$(call stamp,$< $(PART_STAGE_INPUTS) flow/steps/views.tcl,$(TOOL_VERSIONS))

ECO4_PART_VIEWS := $(foreach corner,slow typ fast,$(ECO4_PART)/views/tpe_part_$(corner).lib)

$(ECO4_PART_VIEWS): $(ECO4_PART)/stamps/views
	$(call layout_step,tpe_part_eco4,views,_$(patsubst tpe_part_%.lib,%,$(@F)),FLOW_CORNER=$(patsubst tpe_part_%.lib,%,$(@F)))

# The abstract is written again and must give 1.2's pins and obstructions
# line for line: the new cells sit under the partition's own obstructions.
$(ECO4_PART)/stamps/abstract: $(ECO4_PART)/final.odb FORCE
	$(call stamp,$< $(FLOW_LIB) $(FLOW_LIB_LATE) flow/steps/abstract.tcl,$(TOOL_VERSIONS))

$(ECO4_PART)/tpe_part.lef: $(ECO4_PART)/stamps/abstract $(ECO2_PART)/tpe_part.lef
	$(call layout_step,tpe_part_eco4,abstract)
	@cmp -s $@ $(ECO2_PART)/tpe_part.lef || { diff $(ECO2_PART)/tpe_part.lef $@ | head -20; \
	 echo "eco4: the partition's abstract differs from release 1.2's"; rm -f $@; exit 1; }
	@echo "eco4: the partition's abstract equals release 1.2's"

# The functional timing comes from the route part; scan shift here
$(ECO4_PART)/reports/final_func_summary.txt: $(ECO4_PART)/final.odb
	@test -f $@

$(ECO4_PART)/reports/final_shift_summary.txt: $(ECO4_PART)/final.odb flow/steps/report.tcl $(CONSTRAINTS_tpe_part)
	$(call layout_step,tpe_part_eco4,report,_final_shift,FLOW_STAGE=final FLOW_MODE=shift)

$(ECO4_PART)/reports/final.png: $(ECO4_PART)/final.def flow/steps/picture.tcl
	$(call picture,tpe_part_eco4,final)

# The ECO's new cells (red) beside the baseline registers that they feed (blue)
$(ECO4_PART)/reports/eco.png: $(ECO4_PART)/final.def scripts/eco_picture.py scripts/spare_picture.py
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/eco_picture.py $< $@ --cells $(ECO4_PART)/reports/eco_cells.txt \
	  --registers 'u_base\.base\[' --lef $(call SRAM_LEF,$(WALK_SRAM))

$(eval $(call final_rules,tpe_part_eco4))
$(ECO4_PART)/equiv_final/pass: $(ECO4_SRC)/.applied $(ECO4_PART)/synth.v

$(ECO4_PART)/reports/def_joined.txt: $(ECO4_PART)/final.def flow/steps/def_extract.tcl scripts/spef_joined.py $(FLOW_LIB)
	$(call def_joined,tpe_part_eco4)

# The frozen table's exceptions, from the cells that the ECO added and removed
.PHONY: eco4-frozen
eco4-frozen: $(ECO4_PART)/final.odb
	python3 scripts/eco_frozen.py --cells $(ECO4_PART)/reports/eco_cells.txt --gates-only --out signoff/tpe_part_eco4.frozen.toml

# ------------------------------------------------------------------------------
# Top: release 1.3's layout as it stands, around the partition of ECO 4.
# No top cell, wire or pin changes, so the database and DEF are 1.3's; the
# GDS holds the new partition, and timing reads its views.
# ------------------------------------------------------------------------------
ECO4_PART_FILES := $(ECO4_PART)/tpe_part.lef $(ECO4_PART)/views/tpe_part_slow.lib $(ECO4_PART)/views/tpe_part_fast.lib

define RELEASE_1_3
1cde82edbacba2cb35b966eb85f2b615e964c54a21cb02a2bb5667700a9834af  tpe_top_eco3/final.def
3f4a20a4b12f5d10dcf42ab73aa7f18c041d7adc12b33a3fc252ea3b112c2eca  tpe_top_eco3/final.gds
endef
export RELEASE_1_3

$(ECO4)/release_1_3.ok: $(ECO3)/final.def $(ECO3)/final.gds
	@mkdir -p $(@D)
	@cd $(BUILD) && echo "$$RELEASE_1_3" | sha256sum --quiet --strict -c - \
	 || { echo "eco4: the rebuilt release 1.3 differs from the one signed off"; exit 1; }
	@echo "eco4: release 1.3 rebuilt as signed off"
	@touch $@

$(ECO4)/final.odb $(ECO4)/final.def &: $(ECO4)/release_1_3.ok $(ECO3)/final.odb $(ECO3)/final.def
	@mkdir -p $(ECO4)
	@cp $(ECO3)/final.odb $(ECO4)/final.odb
	@cp $(ECO3)/final.def $(ECO4)/final.def
	@echo "layout: tpe_top_eco4 final (release 1.3's top database and DEF)"

$(ECO4)/final.gds: $(ECO4)/final.odb flow/steps/top_gds.tcl $(ECO4_PART)/final.gds $(ECO4_PART_FILES)
	$(call layout_step,tpe_top_eco4,top_gds,,FLOW_PART_GDS=$(ECO4_PART)/final.gds)

$(eval $(call top_reports,tpe_top_eco4))
$(foreach mode,func shift,$(foreach corner,$(TOP_CORNERS),$(ECO4)/reports/final_$(mode)_summary_$(corner).txt)): $(ECO4_PART_FILES)

$(eval $(call final_rules,tpe_top_eco4))
$(ECO4)/reports/final_checks_func.txt $(ECO4)/reports/final_checks_shift.txt: $(ECO4_PART_FILES)
$(ECO4)/equiv_final/pass: $(ECO4_SRC)/.applied $(ECO4)/synth.v

$(eval $(call top_view_rules,tpe_top_eco4))

$(ECO4)/reports/final.png: $(ECO4)/final.def flow/steps/picture.tcl $(ECO4_PART_FILES)
	$(call picture,tpe_top_eco4,final)

$(ECO4)/reports/def_joined.txt: $(ECO4)/final.def flow/steps/def_extract.tcl scripts/spef_joined.py $(FLOW_LIB) $(ECO4_PART)/tpe_part.lef
	$(call def_joined,tpe_top_eco4)

# Spare coverage on ECO 4's layouts, for CI beside that of 1.2
.PHONY: spare-coverage-eco4
spare-coverage-eco4: $(ECO4_PART)/final.odb $(ECO4)/final.odb
	$(MAKE) --no-print-directory spare-coverage TOP_LEVEL=tpe_top_eco4 PART_LEVEL=tpe_part_eco4

# ------------------------------------------------------------------------------
# Timing into the baseline registers on 1.2's partition and on ECO 4's, both
# on sign-off's extracted wires: setup at slow, hold at fast, in both modes
# ------------------------------------------------------------------------------
ECO4_PATHS  := $(BUILD)/scripts/tpe_part_eco4/eco4_paths.txt
ECO4_GROUPS := $(foreach channel,0 1 2 3 4 5 6 7,g_chan?$(channel)?.u_chan.u_base.base*)

.PHONY: eco4-paths
eco4-paths: $(ECO4_PART)/final.odb $(ECO4_START_SPEF)/slow_1p08V_125C.spef
	@test -s $(BUILD)/signoff/tpe_part_eco4/parasitics/slow_1p08V_125C.spef || { echo "eco4-paths: no sign-off run of tpe_part_eco4"; exit 1; }
	$(call eco_paths,$(ECO4_PATHS),$(ECO2_PART)/final.odb,$(ECO4_START_SPEF),$(ECO4_GROUPS),$(ECO4_PART)/final.odb,$(BUILD)/signoff/tpe_part_eco4/parasitics,$(ECO4_GROUPS),,tpe_part)

# ------------------------------------------------------------------------------
# Named targets: each level's layout with the synthesis that sign-off's
# equiv check and the final proof read, and the partition's with the copy's
# cases, which its bench reads
# ------------------------------------------------------------------------------
.PHONY: eco4-cone eco4-edit eco4-part-final eco4-top-final eco4-final eco4-part-equiv-final eco4-top-equiv-final eco4-picture
eco4-cone:             $(ECO4_PART)/cone.tcl
eco4-edit:             $(ECO4_PART)/eco_edit.odb
eco4-part-final:       $(ECO4_PART)/final.odb $(ECO4_PART)/final.gds $(ECO4_PART)/tpe_part.lef $(ECO4_PART_VIEWS) \
                       $(ECO4_PART)/final.v $(ECO4_PART)/reports/def_joined.txt $(ECO4_PART)/synth.v $(ECO4_SRC)/.vectors
eco4-top-final:        $(ECO4)/final.odb $(ECO4)/final.gds $(ECO4)/final.v $(ECO4)/reports/def_joined.txt $(ECO4)/synth.v
eco4-final:            eco4-part-final eco4-top-final
eco4-part-equiv-final: $(ECO4_PART)/equiv_final/pass
eco4-top-equiv-final:  $(ECO4)/equiv_final/pass
eco4-picture:          $(ECO4_PART)/reports/final.png $(ECO4_PART)/reports/eco.png $(ECO4)/reports/final.png

# The patched top bench at three seeds in both simulators (outside CI)
.PHONY: eco4-bench
eco4-bench: $(ECO4_SRC)/.vectors
	tests/eco_bench.sh $(DESIGN_FILE_tpe_top_eco4) $(abspath $(ECO4))/bench
