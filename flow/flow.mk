# =============================================================================
# flow.mk  Physical flow targets: synthesis, floorplan, placement per level
# =============================================================================
# Included by the root Makefile. Each step saves its database under
# build/<level>/ and runs again only when the content of one of its inputs
# changed: every step depends on a stamp that holds a hash of its inputs and
# is rewritten only when that hash moves.

BUILD    ?= build
KIT_REF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LEVELS   := tpe_part tpe_top

include tools/tools.mk
include tools/equiv.mk

# ------------------------------------------------------------------------------
# Sources of each level, as its design description lists them
# ------------------------------------------------------------------------------
design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)

RTL_tpe_part      ?= $(call design_files,tpe_part)
RTL_tpe_top       ?= $(call design_files,tpe_top)

SDC_tpe_part      := constraints/tpe_part_func.sdc
SDC_tpe_top       := constraints/tpe_top_func.sdc
CONSTRAINTS_tpe_part := $(wildcard constraints/tpe_part_*.sdc)
CONSTRAINTS_tpe_top  := $(wildcard constraints/tpe_top_*.sdc)

# ------------------------------------------------------------------------------
# Kit views: slow Liberty of the cells first, macros last
# ------------------------------------------------------------------------------
CELL_LIB_SLOW     := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
TECH_LEF          := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF          := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
WALK_SRAM         := RM_IHPSG13_1P_256x64_c2_bm_bist
FIFO_SRAM         := RM_IHPSG13_2P_256x32_c2_bm_bist

SYNTH_LIBS_tpe_part := $(CELL_LIB_SLOW) $(KIT_REF)/sg13g2_sram/lib/$(WALK_SRAM)_slow_1p08V_125C.lib
SYNTH_LIBS_tpe_top  := $(CELL_LIB_SLOW) $(KIT_REF)/sg13g2_sram/lib/$(FIFO_SRAM)_slow_1p08V_125C.lib
SYNTH_LEFS_tpe_part := $(TECH_LEF) $(CELL_LEF) $(KIT_REF)/sg13g2_sram/lef/$(WALK_SRAM).lef
SYNTH_LEFS_tpe_top  := $(TECH_LEF) $(CELL_LEF) $(KIT_REF)/sg13g2_sram/lef/$(FIFO_SRAM).lef

# The top keeps each partition as an instance of the hardened block.
BLACKBOX_tpe_top  := tpe_part
RESETS_tpe_part   := rst_n rst_smp_n
RESETS_tpe_top    := rst_n
CLOCKS_tpe_part   := clk_smp clk_ring
CLOCKS_tpe_top    := clk_smp clk_link clk_ring

# Clock gates on register enables beyond the RTL's own, where they raise the
# share of gated clk_smp flops that scripts/gate_share.sh measures. In the
# partition they do; at the top every added gate kept its multiplexer and the
# share did not move.
GATING_tpe_part   ?= 1
GATING_tpe_top    ?= 0

# ------------------------------------------------------------------------------
# Stamps: $(1) files whose content counts, $(2) words that count too
# ------------------------------------------------------------------------------
define stamp
	@mkdir -p $(@D)
	@sum=$$( { sha256sum $(1) | cut -c1-64; echo "$(2)"; } | sha256sum | cut -c1-64 ); \
	 if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; echo "inputs changed: $@"; fi
endef

# Port buffers, clock tree and routing procedures serve only the stages after placement.
FLOW_LIB_LATE := flow/lib/ports.tcl flow/lib/cts.tcl flow/lib/route.tcl
FLOW_LIB      := $(filter-out $(FLOW_LIB_LATE),$(wildcard flow/lib/*.tcl)) flow/steps/common.tcl tools/tools.mk tools/layout_ext.tcl

# ------------------------------------------------------------------------------
# Per level: synthesis, floorplan, placement
# ------------------------------------------------------------------------------
define level_rules

$(BUILD)/$(1)/stamps/synth: FORCE
	@test -n "$$(RTL_$(1))" || { echo "designs/$(1).json lists no RTL files"; exit 1; }
	$$(call stamp,$$(RTL_$(1)) $$(CONSTRAINTS_$(1)) tools/synth.tcl tools/tools.mk $$(SYNTH_LIBS_$(1)),$$(TOOL_VERSIONS) $$(BLACKBOX_$(1)) $$(RESETS_$(1)) $$(GATING_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	$$(call synth_level,$(1))

$(BUILD)/$(1)/reports/synth_count.txt: $(BUILD)/$(1)/synth.v flow/steps/count.tcl
	$$(call layout_step,$(1),count)

$(BUILD)/$(1)/equiv/pass: $(BUILD)/$(1)/synth.v
	$$(call equiv_netlist,$(1),synth)

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/synth.v FORCE
	$$(call stamp,$$< $(FLOOR_DEPS_$(1)) $$(FLOW_LIB) $$(CONSTRAINTS_$(1)) flow/steps/floorplan.tcl $$(wildcard flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl),$$(TOOL_VERSIONS))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$$(call layout_step,$(1),floorplan)

$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/floorplan.odb FORCE
	$$(call stamp,$$< $$(FLOW_LIB) $$(CONSTRAINTS_$(1)) flow/steps/place.tcl $$(wildcard flow/$(1)/setup.tcl flow/$(1)/place.tcl),$$(TOOL_VERSIONS))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/stamps/place
	$$(call layout_step,$(1),place)

# The placed timing in scan shift; the placement step reports the functional mode.
$(BUILD)/$(1)/reports/place_shift_summary.txt: $(BUILD)/$(1)/place.odb flow/steps/report.tcl $$(CONSTRAINTS_$(1))
	$$(call layout_step,$(1),report,_place_shift,FLOW_STAGE=place FLOW_MODE=shift)

# Each step writes its DEF beside its database, for pictures and sign-off.
$(BUILD)/$(1)/floorplan.def: $(BUILD)/$(1)/floorplan.odb
	@test -f $$@
$(BUILD)/$(1)/place.def: $(BUILD)/$(1)/place.odb
	@test -f $$@

endef

# ------------------------------------------------------------------------------
# Partition views that the top reads: the partition's final abstract and
# Liberty, which its own rules make. TOP_PART_VIEWS=$(BUILD)/tpe_top/part_interim
# reads stand-ins instead, made by top-part-interim from a placed partition
# while its final views do not exist; they count in the top's stamps by
# content alone, and no step of the partition runs for them.
# ------------------------------------------------------------------------------
PART_FINAL          := $(BUILD)/tpe_part
PART_INTERIM        := $(BUILD)/tpe_top/part_interim
PART_INTERIM_SOURCE ?= $(BUILD)/tpe_part
TOP_PART_VIEWS      ?= $(PART_FINAL)
TOP_PART_FILES       = $(addprefix $(TOP_PART_VIEWS)/,tpe_part.lef views/tpe_part_slow.lib views/tpe_part_fast.lib)
TOP_PART_DEPS        = $(if $(filter $(PART_FINAL),$(TOP_PART_VIEWS)),$(TOP_PART_FILES))
export FLOW_PART_VIEWS = $(TOP_PART_VIEWS)

FLOOR_DEPS_tpe_top = $(TOP_PART_FILES)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The top's floorplan waits for the partition's final views.
$(BUILD)/tpe_top/stamps/floorplan: $(TOP_PART_DEPS)

# ------------------------------------------------------------------------------
# Partition after placement: clock tree, routing, ECO, fill, GDS and views.
# Each stage starts from the database of the one before.
# ------------------------------------------------------------------------------
PART       := $(BUILD)/tpe_part
PART_SETUP := flow/tpe_part/setup.tcl
PART_STAGE_INPUTS = $(FLOW_LIB) $(FLOW_LIB_LATE) $(CONSTRAINTS_tpe_part) $(PART_SETUP)

$(PART)/stamps/cts: $(PART)/place.odb FORCE
	$(call stamp,$< $(PART_STAGE_INPUTS) flow/steps/cts.tcl flow/tpe_part/clock.tcl,$(TOOL_VERSIONS))

$(PART)/cts.odb: $(PART)/stamps/cts
	$(call layout_step,tpe_part,cts)

$(PART)/stamps/route: $(PART)/cts.odb FORCE
	$(call stamp,$< $(PART_STAGE_INPUTS) flow/steps/route.tcl,$(TOOL_VERSIONS))

$(PART)/route.odb: $(PART)/stamps/route
	$(call layout_step,tpe_part,route)

$(PART)/stamps/eco: $(PART)/route.odb FORCE
	$(call stamp,$< $(PART_STAGE_INPUTS) flow/steps/eco.tcl flow/tpe_part/eco.tcl,$(TOOL_VERSIONS))

$(PART)/eco.odb: $(PART)/stamps/eco
	$(call layout_step,tpe_part,eco)

$(PART)/stamps/final: $(PART)/eco.odb FORCE
	$(call stamp,$< $(PART_STAGE_INPUTS) flow/steps/finish.tcl,$(TOOL_VERSIONS))

$(PART)/final.odb: $(PART)/stamps/final
	$(call layout_step,tpe_part,finish)

$(PART)/final.def: $(PART)/final.odb
	@test -f $@

# The scan shift mode on the final layout; the finish step reports the functional mode.
$(PART)/reports/final_shift_summary.txt: $(PART)/final.odb flow/steps/report.tcl $(CONSTRAINTS_tpe_part)
	$(call layout_step,tpe_part,report,_final_shift,FLOW_STAGE=final FLOW_MODE=shift)

# GDS: the final DEF with the kit's cell and SRAM layouts, streamed by KLayout
PART_GDS_CELLS := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(WALK_SRAM).gds
PART_LEFS      := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/$(WALK_SRAM).lef
PART_LYT       := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt

$(PART)/stamps/gds: $(PART)/final.def FORCE
	$(call stamp,$< flow/steps/gds.py $(PART_GDS_CELLS) $(PART_LEFS) $(PART_LYT),$(shell klayout -v))

# $(1) the partition's layout folder under build/
define part_gds
	@echo "layout: $(1) gds"
	@klayout -zz -r flow/steps/gds.py -rd lyt=$(PART_LYT) -rd lefs="$(PART_LEFS)" \
	 -rd cells="$(PART_GDS_CELLS)" -rd layout_def=$(BUILD)/$(1)/final.def -rd top=tpe_part -rd out=$@ \
	 > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
endef

$(PART)/final.gds: $(PART)/stamps/gds
	$(call part_gds,tpe_part)

# Views for the top: the abstract and one timing view per corner, each corner
# in a session of its own
$(PART)/stamps/views: $(PART)/final.odb FORCE
	$(call stamp,$< $(PART_STAGE_INPUTS) flow/steps/views.tcl,$(TOOL_VERSIONS))

PART_VIEWS := $(foreach corner,slow typ fast,$(PART)/views/tpe_part_$(corner).lib)

$(PART_VIEWS): $(PART)/stamps/views
	$(call layout_step,tpe_part,views,_$(patsubst tpe_part_%.lib,%,$(@F)),FLOW_CORNER=$(patsubst tpe_part_%.lib,%,$(@F)))

$(PART)/stamps/abstract: $(PART)/final.odb FORCE
	$(call stamp,$< $(FLOW_LIB) $(FLOW_LIB_LATE) flow/steps/abstract.tcl,$(TOOL_VERSIONS))

$(BUILD)/tpe_part/tpe_part.lef: $(BUILD)/tpe_part/stamps/abstract
	$(call layout_step,tpe_part,abstract)

$(PART)/reports/final.png: $(PART)/final.def flow/steps/picture.tcl
	$(call picture,tpe_part,final)

# ------------------------------------------------------------------------------
# Top after placement: clock trunk and trees, repair, routing, final views.
# Each stage reads the database of the one before it.
# ------------------------------------------------------------------------------
TOP_STAGE_DEPS = $(FLOW_LIB) $(CONSTRAINTS_tpe_top) flow/tpe_top/setup.tcl $(TOP_PART_FILES)

define top_stage
$(BUILD)/tpe_top/stamps/$(1): $(BUILD)/tpe_top/$(2).odb FORCE
	$$(call stamp,$$< $$(TOP_STAGE_DEPS) flow/steps/top_$(1).tcl $(3),$$(TOOL_VERSIONS))

$(BUILD)/tpe_top/$(1).odb: $(BUILD)/tpe_top/stamps/$(1)
	$$(call layout_step,tpe_top,top_$(1))

$(BUILD)/tpe_top/$(1).def: $(BUILD)/tpe_top/$(1).odb
	@test -f $$@
endef

$(eval $(call top_stage,cts,place,flow/tpe_top/clock.tcl flow/tpe_top/figures.tcl))
$(eval $(call top_stage,route,repair_shift,flow/tpe_top/route.tcl flow/tpe_top/eco.tcl))
$(eval $(call top_stage,eco,route,flow/tpe_top/eco.tcl flow/tpe_top/route.tcl))
$(eval $(call top_stage,final,eco,))

# Extracted timing of the final top: each mode and corner in an OpenROAD
# session of its own, on the final DEF, as sign-off times it; the mode's
# summary joins the corners' lines.
TOP_CORNERS := slow fast
TOP_REPORT_DEPS = flow/steps/top_report.tcl flow/tpe_top/figures.tcl $(FLOW_LIB) $(CONSTRAINTS_tpe_top) \
                  flow/tpe_top/setup.tcl $(TOP_PART_FILES)

# $(1) mode, $(2) corner, $(3) the top's layout folder (tpe_top, or an ECO's)
define top_report
$(BUILD)/$(3)/reports/final_$(1)_summary_$(2).txt: $(BUILD)/$(3)/final.def $$(TOP_REPORT_DEPS)
	@mkdir -p $(BUILD)/$(3)/reports
	@echo "timing: $(3) final $(1) $(2)"
	@FLOW_MODE=$(1) FLOW_CORNER=$(2) $(call part_views_of,$(3)) FLOW_LEVEL=tpe_top FLOW_BUILD=$(BUILD)/$(3) \
	 openroad -threads $(FLOW_THREADS) -no_init -no_splash -exit flow/steps/top_report.tcl \
	 > $(BUILD)/$(3)/top_report_$(1)_$(2).log 2>&1 \
	 || { tail -30 $(BUILD)/$(3)/top_report_$(1)_$(2).log; exit 1; }
endef

define top_reports
$(foreach mode,func shift,$(foreach corner,$(TOP_CORNERS),$(eval $(call top_report,$(mode),$(corner),$(1)))))

$(BUILD)/$(1)/reports/final_%_summary.txt: $(foreach corner,$(TOP_CORNERS),$(BUILD)/$(1)/reports/final_%_summary_$(corner).txt)
	cat $$^ > $$@
endef

$(eval $(call top_reports,tpe_top))

# Repair after the trees: setup and hold in the functional mode, then hold
# in scan shift, each in a session with its own mode's constraints alone
$(BUILD)/tpe_top/stamps/repair: $(BUILD)/tpe_top/cts.odb FORCE
	$(call stamp,$< $(TOP_STAGE_DEPS) flow/steps/top_repair.tcl flow/tpe_top/eco.tcl flow/tpe_top/figures.tcl,$(TOOL_VERSIONS))

$(BUILD)/tpe_top/repair.odb: $(BUILD)/tpe_top/stamps/repair
	$(call layout_step,tpe_top,top_repair,,FLOW_MODE=func)

$(BUILD)/tpe_top/stamps/repair_shift: $(BUILD)/tpe_top/repair.odb FORCE
	$(call stamp,$< $(TOP_STAGE_DEPS) flow/steps/top_repair.tcl flow/tpe_top/eco.tcl flow/tpe_top/figures.tcl,$(TOOL_VERSIONS))

$(BUILD)/tpe_top/repair_shift.odb: $(BUILD)/tpe_top/stamps/repair_shift
	$(call layout_step,tpe_top,top_repair,_shift,FLOW_MODE=shift)

# The GDS: the top's layout with the kit's cells and SRAMs and the partition's own GDS.
TOP_PART_GDS ?= $(BUILD)/tpe_part/final.gds

$(BUILD)/tpe_top/final.gds: $(BUILD)/tpe_top/final.odb flow/steps/top_gds.tcl $(TOP_PART_GDS)
	$(call layout_step,tpe_top,top_gds,,FLOW_PART_GDS=$(TOP_PART_GDS))

# ------------------------------------------------------------------------------
# Views of the block for the chip, from the final database of each layout of
# the top: the release's (tpe_top) and each ECO's on it, whose steps run with
# the top's setup (LEVEL_OF_<level>)
# ------------------------------------------------------------------------------
TOP_LEVELS := tpe_top tpe_top_eco1

# The block's timing views, one corner a session, on the final top with the
# partition's views and sign-off's extracted wires of that layout. The SPEFs
# are prerequisites, since a stamp hashes a missing file silently.
TOP_VIEW_CORNERS := slow typ fast
SPEF_NAME_slow   := slow_1p08V_125C
SPEF_NAME_typ    := typ_1p20V_25C
SPEF_NAME_fast   := fast_1p32V_m40C
TOP_VIEW_PARTS    = $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_PART_VIEWS)/views/tpe_part_$(corner).lib)
top_view_spefs    = $(foreach corner,$(TOP_VIEW_CORNERS),$(BUILD)/signoff/$(1)/parasitics/$(SPEF_NAME_$(corner)).spef)
top_views         = $(foreach corner,$(TOP_VIEW_CORNERS),$(BUILD)/$(1)/views/tpe_top_$(corner).lib)
view_corner       = $(patsubst tpe_top_%.lib,%,$(@F))
TOP_VIEW_SPEFS   := $(call top_view_spefs,tpe_top)
TOP_VIEWS        := $(call top_views,tpe_top)

define top_view_rules
# The abstract: outline, pins, supply straps and obstructions, each signal
# pin with the gate and diffusion areas behind it through the partitions,
# held to the final DEF
$(BUILD)/$(1)/stamps/abstract: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(PART)/final.odb FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) $$(FLOW_LIB) $$(FLOW_LIB_LATE) flow/tpe_top/setup.tcl flow/steps/top_abstract.tcl scripts/abstract_check.tcl,$$(TOOL_VERSIONS))

$(BUILD)/$(1)/tpe_top.lef: $(BUILD)/$(1)/stamps/abstract
	$$(call layout_step,$(1),top_abstract)

$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/final.odb $(call top_view_spefs,$(1)) FORCE
	$$(call stamp,$(BUILD)/$(1)/final.odb $(call top_view_spefs,$(1)) $$(TOP_VIEW_PARTS) $$(FLOW_LIB) $$(CONSTRAINTS_tpe_top) flow/tpe_top/setup.tcl flow/steps/top_views.tcl,$$(TOOL_VERSIONS))

$(call top_views,$(1)): $(BUILD)/$(1)/stamps/views
	$$(call layout_step,$(1),top_views,_$$(view_corner),FLOW_CORNER=$$(view_corner) FLOW_SPEF=$(BUILD)/signoff/$(1)/parasitics/$$(SPEF_NAME_$$(view_corner)).spef)
endef

$(foreach level,$(TOP_LEVELS),$(eval $(call top_view_rules,$(level))))

# Stand-in partition views, one corner a session, from a placed partition.
top-part-interim:
	@test -f $(PART_INTERIM_SOURCE)/place.odb || { echo "no placed partition in $(PART_INTERIM_SOURCE)"; exit 1; }
	@mkdir -p $(PART_INTERIM)
	@for corner in slow typ fast; do \
	   echo "layout: tpe_part interim view $$corner"; \
	   PART_SOURCE=$(PART_INTERIM_SOURCE) PART_OUT=$(PART_INTERIM) PART_CORNER=$$corner \
	   $(LAYOUT_TOOL) -threads $(FLOW_THREADS) -no_splash -exit flow/tpe_top/part_interim.tcl \
	     > $(PART_INTERIM)/$$corner.log 2>&1 || { tail -20 $(PART_INTERIM)/$$corner.log; exit 1; }; \
	 done

# ------------------------------------------------------------------------------
# Final database of each level, as CI judges it: the last netlist of the flow
# (scan chains, buffers and clock tree included) proved equal to the RTL,
# and the checks that scripts/flow_gate.py reads. The scan outputs, which the
# RTL ties to 0, are cut from the reference and from a copy of the netlist;
# the functional mode holds scan_en and test_mode at 0.
# ------------------------------------------------------------------------------
SCAN_OUTPUTS := scan_out
SCAN_HOLD    := {scan_en: 0, test_mode: 0}

define final_rules
$(BUILD)/$(1)/final.v $(BUILD)/$(1)/final_cut.v &: $(BUILD)/$(1)/final.odb scripts/write_netlist.tcl
	$$(call final_netlist,$(1),$(SCAN_OUTPUTS))

$(BUILD)/$(1)/equiv_final/pass: $(BUILD)/$(1)/final_cut.v $$(RTL_$(1)) $(or $(DESIGN_FILE_$(1)),designs/$(1).json)
	$$(call equiv_netlist,$(1),final,$(SCAN_OUTPUTS),SCAN_HOLD)

$(BUILD)/$(1)/reports/final_checks_%.txt: $(BUILD)/$(1)/final.odb flow/steps/checks.tcl $$(CONSTRAINTS_$(1))
	$$(call layout_step,$(1),checks,_$$*,FLOW_MODE=$$*)

$(1)-gate: $(foreach mode,func shift,$(BUILD)/$(1)/reports/final_checks_$(mode).txt $(BUILD)/$(1)/reports/final_$(mode)_summary.txt)
	python3 scripts/flow_gate.py $(1) $(BUILD)/$(1) --pending signoff/pending
endef

$(foreach level,$(LEVELS),$(eval $(call final_rules,$(level))))

# The partition's final step writes the functional summary beside the database.
$(BUILD)/tpe_part/reports/final_func_summary.txt: $(PART)/final.odb
	@test -f $@

# Both levels are judged, then the gate fails if either failed.
flow-gate:
	@status=0; \
	 $(MAKE) --no-print-directory tpe_part-gate || status=1; \
	 $(MAKE) --no-print-directory tpe_top-gate || status=1; \
	 exit $$status

# ------------------------------------------------------------------------------
# Pictures of a step's DEF, drawn by OpenROAD without a display
# ------------------------------------------------------------------------------
define picture
	@mkdir -p $(BUILD)/$(1)/reports
	@QT_QPA_PLATFORM=offscreen $(call part_views_of,$(1)) FLOW_LEVEL=$(call level_of,$(1)) FLOW_BUILD=$(BUILD)/$(1) FLOW_STAGE=$(2) \
	 openroad -no_init -no_splash -exit flow/steps/picture.tcl > $(BUILD)/$(1)/picture_$(2).log 2>&1 \
	 || { tail -20 $(BUILD)/$(1)/picture_$(2).log; exit 1; }
endef

$(BUILD)/tpe_part/reports/place.png: $(BUILD)/tpe_part/place.def flow/steps/picture.tcl
	$(call picture,tpe_part,place)

$(BUILD)/tpe_top/reports/%.png: $(BUILD)/tpe_top/%.def flow/steps/picture.tcl
	$(call picture,tpe_top,$*)

# ------------------------------------------------------------------------------
# Named targets
# ------------------------------------------------------------------------------
.PHONY: part-synth part-count part-equiv part-floorplan part-place part-shift part-abstract part-picture
.PHONY: part-cts part-route part-eco part-final part-final-shift part-gds part-views part-layout
.PHONY: top-synth top-count top-equiv top-floorplan top-place top-shift top-picture flow-clean FORCE
.PHONY: top-part-interim top-cts top-repair top-route top-eco top-final top-gds top-abstract top-views top-final-picture top-signoff-quick
.PHONY: part-equiv-final top-equiv-final tpe_part-gate tpe_top-gate flow-gate

part-synth:     $(BUILD)/tpe_part/synth.v
part-count:     $(BUILD)/tpe_part/reports/synth_count.txt
part-equiv:     $(BUILD)/tpe_part/equiv/pass
part-floorplan: $(BUILD)/tpe_part/floorplan.odb
part-place:     $(BUILD)/tpe_part/place.odb
part-shift:     $(BUILD)/tpe_part/reports/place_shift_summary.txt
part-abstract:  $(BUILD)/tpe_part/tpe_part.lef
part-cts:       $(PART)/cts.odb
part-route:     $(PART)/route.odb
part-eco:       $(PART)/eco.odb
part-final:     $(PART)/final.odb
part-final-shift: $(PART)/reports/final_shift_summary.txt
part-gds:       $(PART)/final.gds
part-views:     $(PART_VIEWS) $(PART)/tpe_part.lef
part-layout:    part-gds part-views part-final-shift $(PART)/reports/final.png
top-synth:      $(BUILD)/tpe_top/synth.v
top-count:      $(BUILD)/tpe_top/reports/synth_count.txt
top-equiv:      $(BUILD)/tpe_top/equiv/pass
top-floorplan:  $(BUILD)/tpe_top/floorplan.odb
top-place:      $(BUILD)/tpe_top/place.odb
top-shift:      $(BUILD)/tpe_top/reports/place_shift_summary.txt
part-picture:   $(BUILD)/tpe_part/reports/place.png $(PART)/reports/final.png
top-picture:    $(BUILD)/tpe_top/reports/floorplan.png $(BUILD)/tpe_top/reports/place.png
top-cts:        $(BUILD)/tpe_top/cts.odb
top-repair:     $(BUILD)/tpe_top/repair_shift.odb
top-route:      $(BUILD)/tpe_top/route.odb
top-eco:        $(BUILD)/tpe_top/eco.odb
top-final:      $(BUILD)/tpe_top/final.odb $(foreach mode,func shift,$(BUILD)/tpe_top/reports/final_$(mode)_summary.txt)
top-gds:        $(BUILD)/tpe_top/final.gds
top-abstract:   $(BUILD)/tpe_top/tpe_top.lef
top-views:      $(TOP_VIEWS)
top-final-picture: $(BUILD)/tpe_top/reports/final.png
part-equiv-final: $(BUILD)/tpe_part/equiv_final/pass
top-equiv-final:  $(BUILD)/tpe_top/equiv_final/pass

# Sign-off of the layout alone, between layouts
top-signoff-quick: $(BUILD)/tpe_top/final.def
	signoff run signoff/tpe_top.toml --only slack,electrical,clocks,placement,routing,antenna --out $(BUILD)/signoff/top_quick

flow-clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:
