# =============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# =============================================================================
# Run from the project's root by tools/tools.mk. Inputs come from the environment:
#   SYNTH_TOP         top module
#   SYNTH_RTL         RTL files, in order
#   SYNTH_SDC         functional-mode constraints
#   SYNTH_LIBS        slow Liberty of the cells, then of the macros
#   SYNTH_LEFS        technology LEF, then the cells' LEF
#   SYNTH_BLACKBOX    modules left as instances (hardened partitions)
#   SYNTH_RESETS      asynchronous reset inputs
#   SYNTH_OUT         folder for synth.v, reports, stages and hints
#   SYNTH_GATING      1: gatesyn adds clock gates on register enables
#   SYNTH_THREADS     thread count; the netlist does not depend on it

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top     $::env(SYNTH_TOP)
set out     $::env(SYNTH_OUT)
set gating  [env_or SYNTH_GATING 0]
file mkdir $out/reports

set_thread_count [env_or SYNTH_THREADS 8]

# ------------------------------------------------------------------------------
# Libraries: cells first, since the first Liberty sets the units; macros last
# ------------------------------------------------------------------------------
foreach lib $::env(SYNTH_LIBS) { read_liberty $lib }
foreach lef $::env(SYNTH_LEFS) { read_lef $lef }

# Pad cells never serve as logic; lgcp has no test enable; the rest as the kit's flow bars them.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# ------------------------------------------------------------------------------
# Registers stay as written, so the netlist pairs with the RTL register by register
# ------------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
foreach box [env_or SYNTH_BLACKBOX ""] { read_rtl -blackbox $box }
read_rtl -top $top {*}$::env(SYNTH_RTL)

# ------------------------------------------------------------------------------
# Clock gates: the RTL's own (tpe_cg) stay; more on register enables on request
# ------------------------------------------------------------------------------
# The kit's Liberty bars sg13g2_slgcp_1; it is the one gate with a test enable.
if {$gating} {
  unset_dont_use sg13g2_slgcp_1
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4
}

set_reset_inputs [env_or SYNTH_RESETS rst_n]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# tpe_cg's cell stays even where its enable is constant
set gates [get_cells -quiet -hierarchical *u_gate]
if {[llength $gates]} { set_dont_touch $gates }

# ------------------------------------------------------------------------------
# Build, with the stages and hints that guide the equivalence check
# ------------------------------------------------------------------------------
file delete -force $out/stages $out/hints
synthesize -stages $out/stages
if {$gating} { write_hints $out/hints }

write_netlist $out/synth.v

report_results          > $out/reports/synth_results.txt
report_cell_usage -flat > $out/reports/synth_cells.txt
report_design_area      > $out/reports/synth_area.txt
report_estimate         > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_memories         > $out/reports/synth_memories.txt
write_register_record -flat $out/reports/synth_registers.tsv
