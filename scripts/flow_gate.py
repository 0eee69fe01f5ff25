#!/usr/bin/env python3
# =============================================================================
# flow_gate.py  Final-stage findings of one level against the pending list
# =============================================================================
"""Reads the final stage's own reports of one level and fails on an
unconstrained endpoint, an SDC warning, an illegal macro or cell placement,
an unconnected supply, an unrouted or open net, a router marker or negative
slack, unless signoff/pending lists the item. A report that is missing or
holds a line that is not understood fails too.

Findings are named LEVEL:CHECK:ITEM as the sign-off command names its own
(slack items such as hold/func/fast_1p32V_m40C), so a row of the sign-off's
key covers the finding of the same check. A finding that the sign-off does
not make is listed under the key flow_gate/LEVEL/CHECK/ITEM, which has no
colon; * is allowed in LEVEL and ITEM of both kinds."""

import argparse
import fnmatch
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


class GateError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise GateError(f"missing report {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().splitlines()


# ------------------------------------------------------------------------------
# Pending rows: 'NAME:CHECK[:ITEM] reason' or 'flow_gate/NAME/CHECK[/ITEM]
# reason', * allowed in NAME and ITEM
# ------------------------------------------------------------------------------
def read_pending(path):
    rows = []
    if not path or not os.path.isfile(path):
        return rows
    for line in read_lines(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        key = text.split()[0]
        if key.startswith("flow_gate/"):
            parts = key.split("/", 3)[1:]
        else:
            parts = key.split(":", 2)
        if len(parts) < 2:
            continue
        rows.append((parts[0], parts[1], parts[2] if len(parts) == 3 else None, key))
    return rows


def pending_row(rows, level, check, item):
    for name, row_check, row_item, key in rows:
        if not fnmatch.fnmatchcase(level, name) or row_check != check:
            continue
        if row_item is None or fnmatch.fnmatchcase(item, row_item):
            return key
    return None


# ------------------------------------------------------------------------------
# The checks step's report of one mode: 'count KIND N' and 'item KIND NAME'
# ------------------------------------------------------------------------------
def read_checks(path, kinds):
    counts = {}
    items = {}
    for line in read_lines(path):
        words = line.split(None, 2)
        if len(words) == 3 and words[0] == "count" and words[2].isdigit():
            counts[words[1]] = int(words[2])
        elif len(words) == 3 and words[0] == "item":
            items.setdefault(words[1], []).append(words[2])
        elif line.strip():
            raise GateError(f"{path}: unparsed line '{line}'")
    for kind in kinds:
        if kind not in counts:
            raise GateError(f"{path}: no count of {kind}")
        if counts[kind] != len(items.get(kind, [])):
            raise GateError(f"{path}: {kind} counts {counts[kind]} but lists {len(items.get(kind, []))}")
    return counts, items


# Warnings and errors that the timer gave while it read the mode's SDC
def sdc_warnings(path):
    lines = read_lines(path)
    begin = [i for i, line in enumerate(lines) if line.startswith("checks: sdc begin")]
    end = [i for i, line in enumerate(lines) if line.startswith("checks: sdc end")]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        raise GateError(f"{path}: no complete SDC section")
    return [line.strip() for line in lines[begin[0] + 1:end[0]]
            if re.match(r"^\s*(\[(WARNING|ERROR)\b|Warning:|Error:)", line)]


# Worst setup and hold by corner: '<corner> setup worst W tns T  hold worst W tns T'
def read_summary(path):
    slacks = {}
    pattern = re.compile(r"^(\w+)\s+setup worst\s+(-?[0-9.]+)\s+tns\s+(-?[0-9.]+)\s+hold worst\s+(-?[0-9.]+)\s+tns\s+(-?[0-9.]+)\s*$")
    for line in read_lines(path):
        if not line.strip():
            continue
        match = pattern.match(line)
        if not match:
            raise GateError(f"{path}: unparsed line '{line}'")
        slacks[(match.group(1), "setup")] = (float(match.group(2)), float(match.group(3)))
        slacks[(match.group(1), "hold")] = (float(match.group(4)), float(match.group(5)))
    for corner in CORNERS:
        if (corner, "setup") not in slacks:
            raise GateError(f"{path}: no line for corner {corner}")
    return slacks


def findings(level_dir):
    """(check, item, text) for every finding of the level's final stage."""
    found = []
    reports = os.path.join(level_dir, "reports")
    for mode in MODES:
        kinds = ["unconstrained"]
        if mode == "func":
            kinds += ["macro", "placement", "supply_pin", "supply_grid", "unrouted"]
        counts, items = read_checks(os.path.join(reports, f"final_checks_{mode}.txt"), kinds)
        for name in items.get("unconstrained", []):
            found.append(("constrained", f"endpoints/{mode}", f"unconstrained endpoint {name}"))
        # endpoints that only a set_max_delay bounds: 'NAME SLACK'
        for entry in items.get("bounded", []):
            words = entry.split()
            if len(words) != 2 or not re.match(r"^-?[0-9.]+$", words[1]):
                raise GateError(f"final_checks_{mode}.txt: unparsed bounded endpoint '{entry}'")
            if float(words[1]) < 0:
                found.append(("slack", f"max_delay/{mode}", f"{words[0]} misses its bound by {words[1]} ns"))
        for warning in sdc_warnings(os.path.join(level_dir, f"checks_{mode}.log")):
            found.append(("sdc", f"read/{mode}", warning))
        if mode == "func":
            for kind in ("router_markers", "wiring_faults", "routed_nets", "macros"):
                if kind not in counts:
                    raise GateError(f"final_checks_{mode}.txt: no count of {kind}")
            if counts["routed_nets"] == 0:
                raise GateError("final_checks_func.txt: no routed net, so the database is not routed")
            for name in items.get("macro", []):
                found.append(("macros", "legal", f"illegal macro placement {name}"))
            for name in items.get("placement", []):
                found.append(("placement", "legal", f"cell placement {name}"))
            for name in items.get("supply_pin", []):
                found.append(("grid", "pins", f"supply pin on no net {name}"))
            for name in items.get("supply_grid", []):
                found.append(("grid", "connected", f"supply shapes not joined on {name}"))
            for name in items.get("unrouted", []):
                found.append(("routing", "opens", f"net without wire {name}"))
            if counts["router_markers"]:
                found.append(("routing", "rules", f"{counts['router_markers']} router markers"))
            if counts["wiring_faults"]:
                found.append(("routing", "opens", f"{counts['wiring_faults']} wiring faults"))
        slacks = read_summary(os.path.join(reports, f"final_{mode}_summary.txt"))
        for (corner, check), (worst, tns) in sorted(slacks.items()):
            if worst < 0:
                found.append(("slack", f"{check}/{mode}/{CORNERS.get(corner, corner)}",
                              f"worst {worst:.3f} ns, total {tns:.3f} ns"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="level name, as signoff/pending names it")
    parser.add_argument("level_dir", help="the level's build folder")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        found = findings(args.level_dir)
        rows = read_pending(args.pending)
    except GateError as error:
        print(f"flow gate {args.level}: FAIL cannot judge: {error}")
        return 1

    failing = 0
    for check, item, text in found:
        key = pending_row(rows, args.level, check, item)
        if key:
            print(f"pending {args.level}:{check}:{item}  {text}  (listed as {key})")
        else:
            failing += 1
            print(f"FAIL    {args.level}:{check}:{item}  {text}")
    verdict = "PASS" if failing == 0 else "FAIL"
    print(f"flow gate {args.level}: {len(found)} findings, {len(found) - failing} pending, {failing} failing: {verdict}")
    return 0 if failing == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
