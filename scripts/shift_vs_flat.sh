#!/usr/bin/env bash
# =============================================================================
# shift_vs_flat.sh  Both levels' shift-mode timing views against flat timing
# =============================================================================
# Usage: scripts/shift_vs_flat.sh TOP_NETLIST PART_NETLIST PART_DB TOP_PARASITICS PART_PARASITICS TOP_VIEWS PART_VIEWS OUT
# PARASITICS are sign-off folders of SPEF by corner; TOP_VIEWS and PART_VIEWS
# hold tpe_top_shift_<corner>.lib and tpe_part_shift_<corner>.lib. At the slow
# and fast corners each level is timed in two sessions of
# scripts/liberty_vs_flat.tcl: its view as one instance in a wrapper, then
# the level flat (the partition from its database, the block from both
# netlists), both in shift. OUT receives the wrappers, the sessions' logs and
# the table shift_vs_flat.txt. LAYOUT names the layout tool of the sessions
# (default openroad); SHIFT_SDC a folder whose tpe_part_shift.sdc and
# tpe_top_shift.sdc stand in for the design's (default constraints).
set -uo pipefail
here=$(dirname "$0")
source "$here/timing/spef.sh"
layout=${LAYOUT:-openroad}
if [ $# -ne 8 ]; then
  echo "usage: $0 TOP_NETLIST PART_NETLIST PART_DB TOP_PARASITICS PART_PARASITICS TOP_VIEWS PART_VIEWS OUT"
  exit 2
fi
top_netlist=$1 part_netlist=$2 part_db=$3 top_spefs=$4 part_spefs=$5 top_views=$6 part_views=$7 out=$8

# Largest difference between a view and flat timing that passes, in ns: the
# largest that the functional comparison shows where both count from the same
# clock edge (0.009 ns on the forwarded clocks' arrival), rounded up
tolerance=0.010

for file in "$top_netlist" "$part_netlist" "$part_db"; do
  [ -f "$file" ] || { echo "shift_vs_flat: FAIL no netlist or database $file"; exit 1; }
done
for folder in "$top_spefs" "$part_spefs" "$top_views" "$part_views"; do
  [ -d "$folder" ] || { echo "shift_vs_flat: FAIL no folder $folder"; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/*.log "$out/shift_vs_flat.txt"
status=0

# ------------------------------------------------------------------------------
# Sessions: each level's view in its wrapper, then the level flat
# ------------------------------------------------------------------------------
for corner in slow fast; do
  top_spef=$(spef_of "$top_spefs" $corner) && part_spef=$(spef_of "$part_spefs" $corner) \
    || { echo "shift_vs_flat: FAIL no $corner SPEF"; status=1; continue; }
  for design in tpe_part tpe_top; do
    if [ $design = tpe_part ]; then views=$part_views netlist=$part_netlist; else views=$top_views netlist=$top_netlist; fi
    export TM_SDC=${SHIFT_SDC:-constraints}/${design}_shift.sdc
    view=$views/${design}_shift_$corner.lib
    [ -f "$view" ] || { echo "shift_vs_flat: FAIL no shift view $view"; status=1; continue; }
    LVF_MODE=shift LVF_DESIGN=$design LVF_VIEW=liberty TM_CORNER=$corner LVF_BLOCK_VIEWS=$views LVF_NETLIST=$netlist \
      LVF_OUT=$out/$design $layout -no_splash -exit "$here/liberty_vs_flat.tcl" > "$out/${design}_liberty_$corner.log" 2>&1 || status=1
    if [ $design = tpe_part ]; then
      LVF_MODE=shift LVF_DESIGN=$design LVF_VIEW=flat TM_CORNER=$corner TM_DB=$part_db TM_SPEF=$part_spef LVF_OUT=$out/$design \
        $layout -no_splash -exit "$here/liberty_vs_flat.tcl" > "$out/${design}_flat_$corner.log" 2>&1 || status=1
    else
      LVF_MODE=shift LVF_DESIGN=$design LVF_VIEW=flat TM_CORNER=$corner TM_NETLISTS="$top_netlist $part_netlist" \
        TM_SPEF="$top_spef $part_spef" LVF_OUT=$out/$design \
        $layout -no_splash -exit "$here/liberty_vs_flat.tcl" > "$out/${design}_flat_$corner.log" 2>&1 || status=1
    fi
    grep -h -E '^shift_vs_flat: (FAIL|PASS|read)|^\[ERROR|^Error' "$out/${design}_liberty_$corner.log" "$out/${design}_flat_$corner.log"
  done
done

# ------------------------------------------------------------------------------
# Table by level and corner. Every line of the sessions that starts with the
# script's name must be one of the forms below, or the table fails. The top's
# rst_n is listed and not held: its shift paths have a 25 ns bound with
# -ignore_clock_latency and no hold relation, which no Liberty arc can carry.
# ------------------------------------------------------------------------------
for design in tpe_part tpe_top; do
  logs=""
  for corner in slow fast; do
    for view in liberty flat; do
      log=$out/${design}_${view}_$corner.log
      [ -f "$log" ] && logs="$logs $log" || { echo "shift_vs_flat: FAIL no log $log"; status=1; }
    done
  done
  [ -n "$logs" ] || continue
  # shellcheck disable=SC2086
  awk -v design=$design -v tolerance=$tolerance -v unheld="tpe_top rst_n setup" '
    function number(text) { return text ~ /^-?[0-9]+\.[0-9]+$/ }
    $1 != "shift_vs_flat:" { next }
    $2 == "read" || $2 == "PASS" || $2 == "FAIL" { next }
    $3 == "liberty" && $4 == "arcs" && $5 == "of" && $NF == "missing" {
      arcs[$2] = $6 " scan port bits, " $(NF - 1) " arcs missing"; if ($(NF - 1) != "0") bad++; next
    }
    $3 == "flat" && $5 == "port" && $6 == "delays" { next }
    $3 == "flat" && $4 == "reference" && $6 == "early" && $8 == "late" && number($7) && number($9) {
      reference[$2, $5] = $7 " to " $9 " ns at " $11; clocks[$2] = clocks[$2] " " $5; next
    }
    ($3 == "liberty" || $3 == "flat" || $3 == "register") && $5 ~ /^(setup|hold|late|early)$/ && (($6 == "none" && NF == 6) || (number($6) && $7 == "ns")) {
      key = $2 " " $4 " " $5
      if (!(key in seen)) { seen[key] = 1; order[++count] = key }
      value[key, $3] = $6
      next
    }
    { print "shift_vs_flat: FAIL unparsed line in " FILENAME ": " $0; bad++ }
    END {
      if (!count) { print "shift_vs_flat: FAIL no slack in the logs of " design; exit 1 }
      for (c = 1; c <= 2; c++) {
        corner = c == 1 ? "slow" : "fast"
        printf "\n%s, corner %s: slack in ns (arrival for clk_adc). view = the Liberty view in a wrapper;\n", design, corner
        printf "flat = flat timing with the port delays counted from the clock at the block'"'"'s pin, as the view counts them;\n"
        printf "register = flat timing as the shift constraints count the port delays, from the reference register\n\n"
        printf "%-14s %-6s %9s %9s %10s %9s  %s\n", "port group", "check", "view", "flat", "view-flat", "register", "result"
        worst = -1; worst_row = ""
        for (i = 1; i <= count; i++) {
          split(order[i], part, " ")
          if (part[1] != corner) continue
          lib = value[order[i], "liberty"]; flat = value[order[i], "flat"]; reg = value[order[i], "register"]
          row = part[2] " " part[3]
          if (lib == "" || flat == "" || reg == "") {
            printf "%-14s %-6s %9s %9s %10s %9s  %s\n", part[2], part[3], lib == "" ? "missing" : lib, flat == "" ? "missing" : flat, "", reg == "" ? "missing" : reg, "FAIL missing"
            bad++; continue
          }
          if (lib == "none" || flat == "none") {
            result = lib == flat ? "untimed in both" : "FAIL timed in one"
            if (lib != flat) bad++
            printf "%-14s %-6s %9s %9s %10s %9s  %s\n", part[2], part[3], lib, flat, "", reg, result
            continue
          }
          difference = lib - flat
          size = difference < 0 ? -difference : difference
          if (design " " row == unheld) {
            result = "listed, not held"
          } else if (size > tolerance + 1e-9) {
            result = "FAIL over " tolerance; bad++
          } else {
            result = "ok"
            if (size > worst) { worst = size; worst_row = row }
          }
          printf "%-14s %-6s %9.3f %9.3f %+10.3f %9s  %s\n", part[2], part[3], lib, flat, difference, reg, result
        }
        printf "\nScan port arcs in the view: %s\n", (corner in arcs) ? arcs[corner] : "not checked"
        if (!(corner in arcs)) bad++
        printf "Register that each clock'"'"'s port delays count from, early to late arrival:\n"
        if (!(corner in clocks)) { printf "  none\n"; bad++ }
        n = split(clocks[corner], names, " ")
        for (k = 1; k <= n; k++) printf "  %-8s %s\n", names[k], reference[corner, names[k]]
        if (worst >= 0) printf "Worst |view - flat| %.3f ns (%s), tolerance %.3f ns\n", worst, worst_row, tolerance
        else { printf "Worst |view - flat| none: no row held\n"; bad++ }
      }
      if (bad) { print "shift_vs_flat: FAIL " design ": " bad " rows or lines failed"; exit 1 }
    }' $logs >> "$out/shift_vs_flat.txt" || status=1
done
cat "$out/shift_vs_flat.txt" 2>/dev/null
[ $status = 0 ] && echo "shift_vs_flat: PASS both levels, slow and fast, within $tolerance ns; table in $out/shift_vs_flat.txt" || echo "shift_vs_flat: FAIL"
exit $status
