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

FLOW_LIB   := $(wildcard flow/lib/*.tcl) flow/steps/common.tcl tools/tools.mk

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
	$$(call equiv_level,$(1))

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/synth.v $(FLOOR_DEPS_$(1)) FORCE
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

# The top's floorplan reads the partition's abstract, written from its placed database.
FLOOR_DEPS_tpe_top := $(BUILD)/tpe_part/tpe_part.lef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(BUILD)/tpe_part/stamps/abstract: $(BUILD)/tpe_part/place.odb FORCE
	$(call stamp,$< $(FLOW_LIB) flow/steps/abstract.tcl,$(TOOL_VERSIONS))

$(BUILD)/tpe_part/tpe_part.lef: $(BUILD)/tpe_part/stamps/abstract
	$(call layout_step,tpe_part,abstract)

# ------------------------------------------------------------------------------
# Pictures of a step's DEF, drawn by OpenROAD without a display
# ------------------------------------------------------------------------------
define picture
	@mkdir -p $(BUILD)/$(1)/reports
	@QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_BUILD=$(BUILD)/$(1) FLOW_STAGE=$(2) \
	 openroad -no_init -no_splash -exit flow/steps/picture.tcl > $(BUILD)/$(1)/picture_$(2).log 2>&1 \
	 || { tail -20 $(BUILD)/$(1)/picture_$(2).log; exit 1; }
endef

$(BUILD)/tpe_part/reports/place.png: $(BUILD)/tpe_part/place.def flow/steps/picture.tcl
	$(call picture,tpe_part,place)

$(BUILD)/tpe_top/reports/floorplan.png: $(BUILD)/tpe_top/floorplan.def flow/steps/picture.tcl
	$(call picture,tpe_top,floorplan)

# ------------------------------------------------------------------------------
# Named targets
# ------------------------------------------------------------------------------
.PHONY: part-synth part-count part-equiv part-floorplan part-place part-shift part-abstract part-picture
.PHONY: top-synth top-count top-equiv top-floorplan top-place top-shift top-picture flow-clean FORCE

part-synth:     $(BUILD)/tpe_part/synth.v
part-count:     $(BUILD)/tpe_part/reports/synth_count.txt
part-equiv:     $(BUILD)/tpe_part/equiv/pass
part-floorplan: $(BUILD)/tpe_part/floorplan.odb
part-place:     $(BUILD)/tpe_part/place.odb
part-shift:     $(BUILD)/tpe_part/reports/place_shift_summary.txt
part-abstract:  $(BUILD)/tpe_part/tpe_part.lef
top-synth:      $(BUILD)/tpe_top/synth.v
top-count:      $(BUILD)/tpe_top/reports/synth_count.txt
top-equiv:      $(BUILD)/tpe_top/equiv/pass
top-floorplan:  $(BUILD)/tpe_top/floorplan.odb
top-place:      $(BUILD)/tpe_top/place.odb
top-shift:      $(BUILD)/tpe_top/reports/place_shift_summary.txt
part-picture:   $(BUILD)/tpe_part/reports/place.png
top-picture:    $(BUILD)/tpe_top/reports/floorplan.png

flow-clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:
