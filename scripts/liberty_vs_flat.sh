#!/usr/bin/env bash
# =============================================================================
# liberty_vs_flat.sh  Port slack of the block's timing views against flat
# =============================================================================
# Usage: scripts/liberty_vs_flat.sh TOP_NETLIST PART_NETLIST TOP_PARASITICS PART_PARASITICS BLOCK_VIEWS OUT
# PARASITICS are sign-off folders of SPEF by corner; BLOCK_VIEWS holds
# tpe_top_slow.lib and tpe_top_fast.lib. Each corner is timed in two
# sessions: the view as one instance in a wrapper, then the block flat.
# OUT receives the wrappers, the sessions' logs and the table
# liberty_vs_flat.txt. LAYOUT names the layout tool of the flat sessions
# (default openroad); VIEW_TIMER the timer of the wrapper (default sta),
# since OpenROAD links no cell that has no LEF.
set -uo pipefail
here=$(dirname "$0")
source "$here/timing/spef.sh"
layout=${LAYOUT:-openroad}
timer=${VIEW_TIMER:-sta}
if [ $# -ne 6 ]; then
  echo "usage: $0 TOP_NETLIST PART_NETLIST TOP_PARASITICS PART_PARASITICS BLOCK_VIEWS OUT"
  exit 2
fi
top_netlist=$1 part_netlist=$2 top_spefs=$3 part_spefs=$4 views=$5 out=$6

for file in "$top_netlist" "$part_netlist"; do
  [ -f "$file" ] || { echo "liberty_vs_flat: FAIL no netlist $file"; exit 1; }
done
for folder in "$top_spefs" "$part_spefs" "$views"; do
  [ -d "$folder" ] || { echo "liberty_vs_flat: FAIL no folder $folder"; exit 1; }
done
mkdir -p "$out"
status=0

for corner in slow fast; do
  rm -f "$out/liberty_$corner.log" "$out/flat_$corner.log"
  view=$views/tpe_top_$corner.lib
  [ -f "$view" ] || { echo "liberty_vs_flat: FAIL no block view $view"; status=1; continue; }
  LVF_VIEW=liberty TM_CORNER=$corner LVF_BLOCK_VIEWS=$views LVF_NETLIST=$top_netlist LVF_OUT=$out \
    $timer -no_splash -exit "$here/liberty_vs_flat.tcl" > "$out/liberty_$corner.log" 2>&1 || status=1

  top_spef=$(spef_of "$top_spefs" $corner) && part_spef=$(spef_of "$part_spefs" $corner) \
    || { echo "liberty_vs_flat: FAIL no $corner SPEF"; status=1; continue; }
  LVF_VIEW=flat TM_CORNER=$corner TM_NETLISTS="$top_netlist $part_netlist" TM_SPEF="$top_spef $part_spef" \
    $layout -no_splash -exit "$here/liberty_vs_flat.tcl" > "$out/flat_$corner.log" 2>&1 || status=1

  grep -h -E '^liberty_vs_flat: (FAIL|PASS|read)|^\[ERROR|^Error' "$out/liberty_$corner.log" "$out/flat_$corner.log"
done

# ------------------------------------------------------------------------------
# Table by corner: each group and check from both sessions, or a failure
# ------------------------------------------------------------------------------
cat "$out"/liberty_slow.log "$out"/flat_slow.log "$out"/liberty_fast.log "$out"/flat_fast.log 2>/dev/null \
  | awk '
    $1 == "liberty_vs_flat:" && $5 ~ /^(setup|hold|late|early)$/ && $7 == "ns" {
      key = $2 " " $4 " " $5
      if (!(key in seen)) { seen[key] = 1; order[++count] = key }
      value[key, $3] = $6
    }
    $1 == "liberty_vs_flat:" && $4 == "reference" && $6 == "early" && $8 == "late" { reference[$2 " " $5] = $7 " to " $9 }
    END {
      if (!count) { print "liberty_vs_flat: FAIL no slack in the logs"; exit 1 }
      missing = 0
      for (c = 1; c <= 2; c++) {
        corner = c == 1 ? "slow" : "fast"
        printf "\nCorner %s: slack in ns (arrival for clk_adc), difference = view - flat\n\n", corner
        printf "%-11s %-6s %13s %10s %12s\n", "port group", "check", "Liberty view", "flat", "difference"
        for (i = 1; i <= count; i++) {
          split(order[i], part, " ")
          if (part[1] != corner) continue
          lib = value[order[i], "liberty"]; flat = value[order[i], "flat"]
          if (lib == "" || flat == "") {
            printf "%-11s %-6s %13s %10s %12s\n", part[2], part[3], lib == "" ? "none" : lib, flat == "" ? "none" : flat, "FAIL"
            missing++
            continue
          }
          printf "%-11s %-6s %13.3f %10.3f %+12.3f\n", part[2], part[3], lib, flat, lib - flat
        }
        printf "\nFlat port delays count from one register of each clock, at this early to late arrival:\n"
        split("clk_smp clk_link clk_ring", clocks, " ")
        for (k = 1; k <= 3; k++) {
          key = corner " " clocks[k]
          if (!(key in reference)) { printf "  %-8s none\n", clocks[k]; missing++; continue }
          printf "  %-8s %s ns\n", clocks[k], reference[key]
        }
      }
      if (missing) { print "liberty_vs_flat: FAIL " missing " figures missing from one of the views"; exit 1 }
    }' > "$out/liberty_vs_flat.txt" || status=1
cat "$out/liberty_vs_flat.txt"
[ $status = 0 ] && echo "liberty_vs_flat: PASS table in $out/liberty_vs_flat.txt" || echo "liberty_vs_flat: FAIL"
exit $status
