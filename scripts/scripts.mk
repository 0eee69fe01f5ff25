# =============================================================================
# scripts.mk  The project's own checks and figures on the layouts
# =============================================================================
# Included by the root Makefile after flow/flow.mk. Each target reads the
# latest database of each level, the first of SCRIPTS_STAGES that exists,
# and writes under build/scripts/; power-sources writes the feed points under
# signoff/. Only fp-check builds what it reads; the others read the layouts
# as they stand and fail where none exists.
#
# TOP_LEVEL and PART_LEVEL name the layouts of the block and of its
# partition: their folders under build/ and under build/signoff/. The
# defaults are release 1.0's; TOP_LEVEL=tpe_top_eco1 judges release 1.1,
# whose partition is 1.0's, and TOP_LEVEL=tpe_top_eco2
# PART_LEVEL=tpe_part_eco2 judges release 1.2. Names of the design (modules
# tpe_top and tpe_part, their constraints and views) stay the same at every
# level.

TOP_LEVEL      ?= tpe_top
PART_LEVEL     ?= tpe_part
TOP_DESIGN     := tpe_top
PART_DESIGN    := tpe_part
SCRIPTS_STAGES ?= final route groute repair cts place
SCRIPTS_OUT    := $(BUILD)/scripts
SCRIPTS_TOP    := $(SCRIPTS_OUT)/$(TOP_LEVEL)
SCRIPTS_PART   := $(SCRIPTS_OUT)/$(PART_LEVEL)
SCRIPTS_LAYOUT := $(LAYOUT_TOOL) -threads 4
SIGNOFF_OUT    := $(BUILD)/signoff
SCRIPTS_PART_VIEWS ?= $(BUILD)/$(PART_LEVEL)/views

# Levels whose layouts hold spare cells (ECO 2); the spare check joins the
# own checks when the partition is one of them
SPARE_LEVELS := tpe_part_eco2 tpe_top_eco2 tpe_part_eco4
SPARE_CHECK  := $(if $(filter $(PART_LEVEL),$(SPARE_LEVELS)),spare-coverage)

.PHONY: own-checks fp-check scan-flush clock-figures clock-report liberty-vs-flat shift-vs-flat shift-pair edge-clearance pin-table unit-spread ir-composed flat-timing antenna-strict power-sources spare-coverage

own-checks: fp-check scan-flush clock-figures ir-composed flat-timing shift-vs-flat antenna-strict $(SPARE_CHECK)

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
# the target fails if either failed. An ECO has no floorplan or placement of
# its own, so its final database stands for both. The partition's
# utilization target holds at the start of placement, which ECO 2 keeps:
# its level reads it on release 1.0's partition floorplan.
# ------------------------------------------------------------------------------
FP_START_tpe_part  := floorplan
FP_PLACED_tpe_part := place
FP_START_tpe_top   := floorplan
FP_PLACED_tpe_top  := place
FP_START_DB_tpe_part_eco2 := $(BUILD)/tpe_part/floorplan.odb
FP_START_DB_tpe_part_eco4 := $(BUILD)/tpe_part/floorplan.odb
fp_start  = $(or $(FP_START_DB_$(1)),$(BUILD)/$(1)/$(or $(FP_START_$(1)),final).odb)
fp_placed = $(BUILD)/$(1)/$(or $(FP_PLACED_$(1)),final).odb

fp-check: $(call fp_placed,$(PART_LEVEL)) $(call fp_placed,$(TOP_LEVEL)) $(call fp_start,$(PART_LEVEL))
	@status=0; \
	 LAYOUT="$(SCRIPTS_LAYOUT)" scripts/check_floorplan.sh $(PART_LEVEL) $(call fp_start,$(PART_LEVEL)) $(call fp_placed,$(PART_LEVEL)) || status=1; \
	 LAYOUT="$(SCRIPTS_LAYOUT)" scripts/check_floorplan.sh $(TOP_LEVEL) $(call fp_start,$(TOP_LEVEL)) $(call fp_placed,$(TOP_LEVEL)) || status=1; \
	 exit $$status

# ------------------------------------------------------------------------------
# Scan flush: the partition alone, then the block with the partition's
# netlist behind each copy
# ------------------------------------------------------------------------------
scan-flush:
	@$(call write_netlist,$(PART_LEVEL)); \
	 python3 scripts/scan_flush.py --top $(PART_DESIGN) --netlist $$net_$(PART_LEVEL) --out $(SCRIPTS_PART)/scan_flush
	@$(call write_netlist,$(PART_LEVEL)); $(call write_netlist,$(TOP_LEVEL)); \
	 python3 scripts/scan_flush.py --top $(TOP_DESIGN) --netlist $$net_$(TOP_LEVEL) --netlist $$net_$(PART_LEVEL) --out $(SCRIPTS_TOP)/scan_flush

# ------------------------------------------------------------------------------
# Clock figures: the partition's database, the top's database with the
# partition's views, then the block flat, each at the slow, typical and fast
# corners (clock_figures.sh says which figures at which). A step that fails
# does not stop the next one.
# ------------------------------------------------------------------------------
define clock_figures_run
status=0; \
 $(call find_db,$(PART_LEVEL)); $(call find_spef,$(PART_LEVEL)); \
 LAYOUT="$(SCRIPTS_LAYOUT)" scripts/clock_figures.sh $(PART_DESIGN) $$db_$(PART_LEVEL) $$spef_$(PART_LEVEL) || status=1; \
 $(call find_db,$(TOP_LEVEL)); $(call find_spef,$(TOP_LEVEL)); \
 TM_PART_VIEWS=$(SCRIPTS_PART_VIEWS) LAYOUT="$(SCRIPTS_LAYOUT)" scripts/clock_figures.sh $(TOP_DESIGN) $$db_$(TOP_LEVEL) $$spef_$(TOP_LEVEL) || status=1; \
 $(call write_netlist,$(PART_LEVEL)); $(call write_netlist,$(TOP_LEVEL)); \
 spefs=""; if [ -n "$$spef_$(TOP_LEVEL)" ] && [ -n "$$spef_$(PART_LEVEL)" ]; then spefs="$$spef_$(TOP_LEVEL) $$spef_$(PART_LEVEL)"; fi; \
 LAYOUT="$(SCRIPTS_LAYOUT)" scripts/clock_figures.sh flat $$net_$(TOP_LEVEL) $$net_$(PART_LEVEL) $$spefs || status=1; \
 exit $$status
endef

clock-figures:
	@$(clock_figures_run)

# ------------------------------------------------------------------------------
# Clock report for the chip's clock plan: the clock figures' whole output at
# the slow, typical and fast corners, kept in one file. Fails where they fail,
# and then leaves no report for the hand-off.
# ------------------------------------------------------------------------------
clock-report:
	@mkdir -p $(SCRIPTS_TOP)
	@set -o pipefail; { $(clock_figures_run); } 2>&1 | tee $(SCRIPTS_TOP)/clock_report.txt \
	 || { rm -f $(SCRIPTS_TOP)/clock_report.txt; exit 1; }

# ------------------------------------------------------------------------------
# The block's timing views against flat timing at its ports, slow and fast
# ------------------------------------------------------------------------------
liberty-vs-flat: $(BUILD)/$(TOP_LEVEL)/views/$(TOP_DESIGN)_slow.lib $(BUILD)/$(TOP_LEVEL)/views/$(TOP_DESIGN)_fast.lib
	@$(call write_netlist,$(PART_LEVEL)); $(call write_netlist,$(TOP_LEVEL)); \
	 LAYOUT="$(SCRIPTS_LAYOUT)" VIEW_TIMER="$(SCRIPTS_LAYOUT)" scripts/liberty_vs_flat.sh $$net_$(TOP_LEVEL) $$net_$(PART_LEVEL) \
	   $(SIGNOFF_OUT)/$(TOP_LEVEL)/parasitics $(SIGNOFF_OUT)/$(PART_LEVEL)/parasitics $(BUILD)/$(TOP_LEVEL)/views $(SCRIPTS_TOP)/liberty_vs_flat

# ------------------------------------------------------------------------------
# Both levels' shift-mode views against flat timing at their ports, slow and
# fast. The block's views must have been written from the shift views of
# PART_LEVEL's partition, whose layout the flat timing reads; the rules of
# the views are in flow/handoff.mk.
# ------------------------------------------------------------------------------
SHIFT_COMPARED = $(foreach corner,slow fast,$(BUILD)/$(PART_LEVEL)/views_shift/$(PART_DESIGN)_shift_$(corner).lib \
                   $(BUILD)/$(TOP_LEVEL)/views_shift/$(TOP_DESIGN)_shift_$(corner).lib)

shift-vs-flat: shift-pair $(SHIFT_COMPARED)
	@$(call write_netlist,$(PART_LEVEL)); $(call write_netlist,$(TOP_LEVEL)); \
	 LAYOUT="$(SCRIPTS_LAYOUT)" scripts/shift_vs_flat.sh $$net_$(TOP_LEVEL) $$net_$(PART_LEVEL) $(BUILD)/$(PART_LEVEL)/final.odb \
	   $(SIGNOFF_OUT)/$(TOP_LEVEL)/parasitics $(SIGNOFF_OUT)/$(PART_LEVEL)/parasitics \
	   $(BUILD)/$(TOP_LEVEL)/views_shift $(BUILD)/$(PART_LEVEL)/views_shift $(SCRIPTS_TOP)/shift_vs_flat

shift-pair:
	@test "$(notdir $(call shift_part_of,$(TOP_LEVEL)))" = "$(PART_LEVEL)" || { echo "shift-vs-flat: FAIL the shift views of" \
	   "$(TOP_LEVEL) read the partition's views from $(or $(call shift_part_of,$(TOP_LEVEL)),no folder), so PART_LEVEL must be" \
	   "$(or $(notdir $(call shift_part_of,$(TOP_LEVEL))),a partition level), not $(PART_LEVEL)"; exit 1; }

# ------------------------------------------------------------------------------
# Distance from each die edge to the block's nearest shape on each layer, and
# the keep-out outside each edge, on the top's GDS with the partitions merged
# ------------------------------------------------------------------------------
edge-clearance:
	@mkdir -p $(SCRIPTS_TOP)
	$(or $(PYTHON_EXE),$(PYTHON)) scripts/edge_clearance.py $(BUILD)/$(TOP_LEVEL)/final.gds $(TOP_DESIGN) --out $(SCRIPTS_TOP)/edge_clearance.txt

# ------------------------------------------------------------------------------
# The integration notes' pin table, from the top's final DEF; PIN_RUN names
# the layout run in the generated file's first comment, and a level other
# than the release's must name its own
# ------------------------------------------------------------------------------
PIN_RUN_tpe_top ?= top-layout-7
PIN_RUN         ?= $(PIN_RUN_$(TOP_LEVEL))
PIN_TABLE       ?= doc/integration_pins.rst
pin-table:
	@test -n "$(PIN_RUN)" || { echo "pin-table: FAIL no PIN_RUN names the layout run of $(TOP_LEVEL)"; exit 1; }
	$(PYTHON) scripts/pin_table.py $(BUILD)/$(TOP_LEVEL)/final.def $(PIN_TABLE) --run $(PIN_RUN)

# ------------------------------------------------------------------------------
# Where the merger, skew table, accumulator and register access stand in the
# top's final layout
# ------------------------------------------------------------------------------
unit-spread:
	$(PYTHON) scripts/unit_spread.py $(BUILD)/$(TOP_LEVEL)/final.def u_mrg u_skew u_racc u_xing

# ------------------------------------------------------------------------------
# Static drop over both levels, from the sign-off's reports
# ------------------------------------------------------------------------------
ir-composed:
	python3 scripts/ir_composed.py --top $(SIGNOFF_OUT)/$(TOP_LEVEL) --part $(SIGNOFF_OUT)/$(PART_LEVEL)

# ------------------------------------------------------------------------------
# Antenna ratios over both levels' GDS with protection counted only by
# diffusion (the top's GDS holds the partitions). At 8 threads the partition
# takes about 5 minutes and the top 15 (run signoff-clean-1). Both are judged,
# then the target fails if either failed.
# ------------------------------------------------------------------------------
antenna-strict: $(BUILD)/$(PART_LEVEL)/final.gds $(BUILD)/$(TOP_LEVEL)/final.gds
	@status=0; \
	 scripts/antenna_strict.sh $(BUILD)/$(PART_LEVEL)/final.gds $(PART_DESIGN) $(SCRIPTS_PART)/antenna || status=1; \
	 scripts/antenna_strict.sh $(BUILD)/$(TOP_LEVEL)/final.gds $(TOP_DESIGN) $(SCRIPTS_TOP)/antenna || status=1; \
	 exit $$status

# ------------------------------------------------------------------------------
# Power feed points of both levels, from the top's final layout and the
# partition's LEF; the sign-off configurations include the files it writes.
# The partition's points go to its sign-off only from release 1.0's two
# levels; an ECO's are written beside its other results, and the partition
# keeps its own.
# ------------------------------------------------------------------------------
SOURCES_TOP                    ?= signoff/$(TOP_LEVEL).sources.toml
SOURCES_PART_tpe_top_tpe_part  := signoff/tpe_part.sources.toml
SOURCES_PART                   ?= $(or $(SOURCES_PART_$(TOP_LEVEL)_$(PART_LEVEL)),$(SCRIPTS_TOP)/tpe_part.sources.toml)
power-sources:
	@mkdir -p $(dir $(SOURCES_TOP)) $(dir $(SOURCES_PART))
	$(PYTHON) scripts/power_sources.py --top-def $(BUILD)/$(TOP_LEVEL)/final.def --part-lef $(BUILD)/$(PART_LEVEL)/$(PART_DESIGN).lef \
	  --top-out $(SOURCES_TOP) --part-out $(SOURCES_PART)

# ------------------------------------------------------------------------------
# Flat timing of the block, both modes, slow and fast
# ------------------------------------------------------------------------------
flat-timing:
	@$(call write_netlist,$(PART_LEVEL)); $(call write_netlist,$(TOP_LEVEL)); $(call find_spef,$(PART_LEVEL)); $(call find_spef,$(TOP_LEVEL)); \
	 spefs=""; if [ -n "$$spef_$(TOP_LEVEL)" ] && [ -n "$$spef_$(PART_LEVEL)" ]; then spefs="$$spef_$(TOP_LEVEL) $$spef_$(PART_LEVEL)"; fi; \
	 LAYOUT="$(SCRIPTS_LAYOUT)" scripts/flat_timing.sh $$net_$(TOP_LEVEL) $$net_$(PART_LEVEL) $$spefs

# ------------------------------------------------------------------------------
# Spare cells: the distance from every standard cell to a spare of each
# logic kind, and the list of spares, at both levels. Both are judged, then
# the target fails if either failed. A level outside SPARE_LEVELS holds no
# spares and fails without a run. Once both pass, their lists are joined
# under one header into the hand-off's spare-cell report.
#
# A level that a fix made from spares (ECO 3's top) is judged against the
# fix's list of used spares, SPARE_USED_<level>: the listed spares must
# match the layout, every other spare must still be tied and open, and the
# reach of the unused spares is a figure, since the reach target is judged
# on the base layout that the fix keeps. Its spare list and the joined
# report then carry a used column; the other level's rows join it as unused,
# because that level passes only with every spare tied and open.
# ------------------------------------------------------------------------------
SPARE_LEVELS            += tpe_top_eco3
SPARE_USED_tpe_top_eco3 := $(BUILD)/tpe_top_eco3/reports/spares_used.txt

# ECO 4 keeps every spare of release 1.2's partition tied and open (its
# partition stands in the list above, which the own checks read first), and
# the top of release 1.3 with the spares that ECO 3 used.
SPARE_LEVELS            += tpe_top_eco4
SPARE_USED_tpe_top_eco4 := $(SPARE_USED_tpe_top_eco3)

spare_comma  := ,
SPARE_FIELDS := level,group,kind,instance,master,x_um,y_um
SPARE_HEADER := $(SPARE_FIELDS)$(if $(SPARE_USED_$(PART_LEVEL))$(SPARE_USED_$(TOP_LEVEL)),$(spare_comma)used)
SPARE_REPORT := $(SCRIPTS_TOP)/spare_cells.csv
spare_header  = $(SPARE_FIELDS)$(if $(SPARE_USED_$(1)),$(spare_comma)used)

# Shell: judge level $(1) of design $(2); status=1 on failure
define spare_level
if [ -z "$(filter $(1),$(SPARE_LEVELS))" ]; then \
  echo "spare-coverage: FAIL $(1) has no spare cells; only $(SPARE_LEVELS) have them"; status=1; \
elif [ ! -f $(BUILD)/$(1)/final.odb ]; then \
  echo "spare-coverage: FAIL no database $(BUILD)/$(1)/final.odb"; status=1; \
else \
  rm -rf $(SCRIPTS_OUT)/$(1)/spares; \
  if LAYOUT="$(SCRIPTS_LAYOUT)" scripts/spare_coverage.sh $(2) $(BUILD)/$(1)/final.odb $(SCRIPTS_OUT)/$(1)/spares $(SPARE_USED_$(1)); then \
    awk -F, -v header="$(call spare_header,$(1))" -v design=$(2) \
      'NR == 1 && $$0 != header { print "spare-coverage: FAIL " FILENAME " starts with " $$0 ", not " header; bad = 1 } \
       NR > 1 && $$1 != design { print "spare-coverage: FAIL " FILENAME " line " NR " gives level " $$1 ", not " design; bad = 1; exit } \
       END { if (NR < 2) print "spare-coverage: FAIL " FILENAME " lists no spare"; exit bad || NR < 2 }' \
      $(SCRIPTS_OUT)/$(1)/spares/spare_cells.csv || status=1; \
  else status=1; fi; \
fi
endef

# Shell: the rows of level $(1) for the joined report
spare_rows = tail -n +2 $(SCRIPTS_OUT)/$(1)/spares/spare_cells.csv$(if $(findstring $(spare_comma)used,$(SPARE_HEADER)),$(if $(SPARE_USED_$(1)),, | sed 's/$$/$(spare_comma)no/'))

spare-coverage:
	@rm -f $(SPARE_REPORT); status=0; \
	 $(call spare_level,$(PART_LEVEL),$(PART_DESIGN)); \
	 $(call spare_level,$(TOP_LEVEL),$(TOP_DESIGN)); \
	 test $$status = 0 || exit 1; \
	 mkdir -p $(dir $(SPARE_REPORT)); \
	 { echo "$(SPARE_HEADER)"; $(call spare_rows,$(PART_LEVEL)); $(call spare_rows,$(TOP_LEVEL)); } > $(SPARE_REPORT); \
	 used=$$(grep -c ',yes$$' $(SPARE_REPORT) || true); \
	 echo "spare-coverage: PASS $(PART_LEVEL) and $(TOP_LEVEL), $$(( $$(wc -l < $(SPARE_REPORT)) - 1 )) spares listed in $(SPARE_REPORT)$(if $(findstring $(spare_comma)used,$(SPARE_HEADER)),$(spare_comma) $$used of them used)"
