# =============================================================================
# scripts.mk  The project's own checks and figures on the layouts
# =============================================================================
# Included by the root Makefile after flow/flow.mk. Each target reads the
# latest database of each level, the first of SCRIPTS_STAGES that exists,
# and writes under build/scripts/; power-sources writes the feed points under
# signoff/. Only fp-check builds what it reads; the others read the layouts
# as they stand and fail where none exists.

SCRIPTS_STAGES ?= final route groute repair cts place
SCRIPTS_OUT    := $(BUILD)/scripts
SCRIPTS_LAYOUT := $(LAYOUT_TOOL) -threads 4
SIGNOFF_OUT    := $(BUILD)/signoff
SCRIPTS_PART_VIEWS ?= $(BUILD)/tpe_part/views

.PHONY: own-checks fp-check scan-flush clock-figures clock-report liberty-vs-flat edge-clearance pin-table unit-spread ir-composed flat-timing antenna-strict power-sources

own-checks: fp-check scan-flush clock-figures ir-composed flat-timing antenna-strict

# ------------------------------------------------------------------------------
# Shell: db_$(1) is the latest database of level $(1), stage_$(1) its stage
# ------------------------------------------------------------------------------
define find_db
db_$(1)=""; \
for stage in $(SCRIPTS_STAGES); do \
  if [ -f $(BUILD)/$(1)/$$stage.odb ]; then db_$(1)=$(BUILD)/$(1)/$$stage.odb; stage_$(1)=$$stage; break; fi; \
done; \
test -n "$$db_$(1)" || { echo "$(1): no layout database under $(BUILD)/$(1)"; exit 1; }
endef

# Shell: net_$(1) is the netlist written from that database, scan chains included
define write_netlist
$(call find_db,$(1)); \
mkdir -p $(SCRIPTS_OUT)/$(1); \
net_$(1)=$(SCRIPTS_OUT)/$(1)/$${stage_$(1)}_scan.v; \
NL_DB=$$db_$(1) NL_OUT=$$net_$(1) $(SCRIPTS_LAYOUT) -no_splash -exit scripts/write_netlist.tcl \
  > $(SCRIPTS_OUT)/$(1)/write_netlist.log 2>&1 || { tail -5 $(SCRIPTS_OUT)/$(1)/write_netlist.log; exit 1; }
endef

# Shell: spef_$(1) names the sign-off's parasitics of level $(1) once its
# final database has them, else stays empty
define find_spef
spef_$(1)=""; \
if [ "$$stage_$(1)" = final ] && [ -d $(SIGNOFF_OUT)/$(1)/parasitics ]; then spef_$(1)=$(SIGNOFF_OUT)/$(1)/parasitics; fi
endef

# ------------------------------------------------------------------------------
# Floorplan and scan targets of both placed levels; both are judged, then
# the target fails if either failed
# ------------------------------------------------------------------------------
fp-check: $(BUILD)/tpe_part/place.odb $(BUILD)/tpe_top/place.odb
	@status=0; \
	 LAYOUT="$(SCRIPTS_LAYOUT)" scripts/check_floorplan.sh tpe_part $(BUILD)/tpe_part/floorplan.odb $(BUILD)/tpe_part/place.odb || status=1; \
	 LAYOUT="$(SCRIPTS_LAYOUT)" scripts/check_floorplan.sh tpe_top $(BUILD)/tpe_top/floorplan.odb $(BUILD)/tpe_top/place.odb || status=1; \
	 exit $$status

# ------------------------------------------------------------------------------
# Scan flush: the partition alone, then the block with the partition's
# netlist behind each copy
# ------------------------------------------------------------------------------
scan-flush:
	@$(call write_netlist,tpe_part); \
	 python3 scripts/scan_flush.py --top tpe_part --netlist $$net_tpe_part --out $(SCRIPTS_OUT)/tpe_part/scan_flush
	@$(call write_netlist,tpe_part); $(call write_netlist,tpe_top); \
	 python3 scripts/scan_flush.py --top tpe_top --netlist $$net_tpe_top --netlist $$net_tpe_part --out $(SCRIPTS_OUT)/tpe_top/scan_flush

# ------------------------------------------------------------------------------
# Clock figures: the partition's database, the top's database with the
# partition's views, then the block flat, each at the slow, typical and fast
# corners (clock_figures.sh says which figures at which). A step that fails
# does not stop the next one.
# ------------------------------------------------------------------------------
clock-figures:
	@status=0; \
	 $(call find_db,tpe_part); $(call find_spef,tpe_part); \
	 LAYOUT="$(SCRIPTS_LAYOUT)" scripts/clock_figures.sh tpe_part $$db_tpe_part $$spef_tpe_part || status=1; \
	 $(call find_db,tpe_top); $(call find_spef,tpe_top); \
	 TM_PART_VIEWS=$(SCRIPTS_PART_VIEWS) LAYOUT="$(SCRIPTS_LAYOUT)" scripts/clock_figures.sh tpe_top $$db_tpe_top $$spef_tpe_top || status=1; \
	 $(call write_netlist,tpe_part); $(call write_netlist,tpe_top); \
	 spefs=""; if [ -n "$$spef_tpe_top" ] && [ -n "$$spef_tpe_part" ]; then spefs="$$spef_tpe_top $$spef_tpe_part"; fi; \
	 LAYOUT="$(SCRIPTS_LAYOUT)" scripts/clock_figures.sh flat $$net_tpe_top $$net_tpe_part $$spefs || status=1; \
	 exit $$status

# ------------------------------------------------------------------------------
# Clock report for the chip's clock plan: the clock figures' whole output at
# the slow, typical and fast corners, kept in one file. Fails where they fail.
# ------------------------------------------------------------------------------
clock-report:
	@mkdir -p $(SCRIPTS_OUT)
	@set -o pipefail; $(MAKE) --no-print-directory clock-figures 2>&1 | tee $(SCRIPTS_OUT)/clock_report.txt

# ------------------------------------------------------------------------------
# The block's timing views against flat timing at its ports, slow and fast
# ------------------------------------------------------------------------------
liberty-vs-flat: $(BUILD)/tpe_top/views/tpe_top_slow.lib $(BUILD)/tpe_top/views/tpe_top_fast.lib
	@$(call write_netlist,tpe_part); $(call write_netlist,tpe_top); \
	 LAYOUT="$(SCRIPTS_LAYOUT)" VIEW_TIMER="$(SCRIPTS_LAYOUT)" scripts/liberty_vs_flat.sh $$net_tpe_top $$net_tpe_part \
	   $(SIGNOFF_OUT)/tpe_top/parasitics $(SIGNOFF_OUT)/tpe_part/parasitics $(BUILD)/tpe_top/views $(SCRIPTS_OUT)/tpe_top/liberty_vs_flat

# ------------------------------------------------------------------------------
# Distance from each die edge to the block's nearest shape on each layer, and
# the keep-out outside each edge, on the top's GDS with the partitions merged
# ------------------------------------------------------------------------------
edge-clearance:
	@mkdir -p $(SCRIPTS_OUT)
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/edge_clearance.py $(BUILD)/tpe_top/final.gds tpe_top --out $(SCRIPTS_OUT)/edge_clearance.txt

# ------------------------------------------------------------------------------
# The integration notes' pin table, from the top's final DEF; PIN_RUN names
# the layout run in the generated file's first comment
# ------------------------------------------------------------------------------
PIN_RUN ?= top-layout-7
pin-table:
	$(PYTHON) scripts/pin_table.py $(BUILD)/tpe_top/final.def doc/integration_pins.rst --run $(PIN_RUN)

# ------------------------------------------------------------------------------
# Where the merger, skew table, accumulator and register access stand in the
# top's final layout
# ------------------------------------------------------------------------------
unit-spread:
	$(PYTHON) scripts/unit_spread.py $(BUILD)/tpe_top/final.def u_mrg u_skew u_racc u_xing

# ------------------------------------------------------------------------------
# Static drop over both levels, from the sign-off's reports
# ------------------------------------------------------------------------------
ir-composed:
	python3 scripts/ir_composed.py --top $(SIGNOFF_OUT)/tpe_top --part $(SIGNOFF_OUT)/tpe_part

# ------------------------------------------------------------------------------
# Antenna ratios over both levels' GDS with protection counted only by
# diffusion (the top's GDS holds the partitions). At 8 threads the partition
# takes about 5 minutes and the top 15 (run signoff-clean-1). Both are judged,
# then the target fails if either failed.
# ------------------------------------------------------------------------------
antenna-strict: $(BUILD)/tpe_part/final.gds $(BUILD)/tpe_top/final.gds
	@status=0; \
	 scripts/antenna_strict.sh $(BUILD)/tpe_part/final.gds tpe_part $(SCRIPTS_OUT)/tpe_part/antenna || status=1; \
	 scripts/antenna_strict.sh $(BUILD)/tpe_top/final.gds tpe_top $(SCRIPTS_OUT)/tpe_top/antenna || status=1; \
	 exit $$status

# ------------------------------------------------------------------------------
# Power feed points of both levels, from the top's final layout and the
# partition's LEF; the sign-off configurations include the files it writes
# ------------------------------------------------------------------------------
power-sources:
	$(PYTHON) scripts/power_sources.py --top-def $(BUILD)/tpe_top/final.def --part-lef $(BUILD)/tpe_part/tpe_part.lef \
	  --top-out signoff/tpe_top.sources.toml --part-out signoff/tpe_part.sources.toml

# ------------------------------------------------------------------------------
# Flat timing of the block, both modes, slow and fast
# ------------------------------------------------------------------------------
flat-timing:
	@$(call write_netlist,tpe_part); $(call write_netlist,tpe_top); $(call find_spef,tpe_part); $(call find_spef,tpe_top); \
	 spefs=""; if [ -n "$$spef_tpe_top" ] && [ -n "$$spef_tpe_part" ]; then spefs="$$spef_tpe_top $$spef_tpe_part"; fi; \
	 LAYOUT="$(SCRIPTS_LAYOUT)" scripts/flat_timing.sh $$net_tpe_top $$net_tpe_part $$spefs
