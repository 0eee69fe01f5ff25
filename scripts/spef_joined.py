#!/usr/bin/env python3
# =============================================================================
# spef_joined.py  Nets whose extracted resistor network leaves a pin apart
# =============================================================================
"""Reads a SPEF and, for each net with a resistor section, joins the nodes
that its resistors connect. A net passes when every pin of its connection
section lies in one piece. Prints one line a failing net and a verdict, and
exits 1 on a failing net, on a SPEF without nets, or on a line it cannot read.

Usage: spef_joined.py SPEF [--nets PATTERN]
"""
import argparse
import fnmatch
import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("--nets", default="*", help="glob of the net names to judge")
    args = parser.parse_args()

    names = {}
    failing = []
    judged = 0
    net = None
    section = None
    pins = []
    parent = {}
    with open(args.spef) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words:
                continue
            if section == "names" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
                continue
            if words[0] == "*D_NET":
                net = names.get(words[1], words[1])
                section = None
                pins = []
                parent = {}
                continue
            if net is None:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
                continue
            if words[0] == "*END":
                if fnmatch.fnmatchcase(net, args.nets) and len(pins) > 1:
                    judged += 1
                    roots = {find(parent, pin) for pin in pins}
                    if len(roots) > 1:
                        failing.append((net, len(roots), len(pins)))
                net = None
                section = None
                continue
            if section == "*CONN" and words[0] in ("*I", "*P"):
                pins.append(words[1])
            elif section == "*RES":
                if len(words) < 4:
                    sys.exit(f"spef_joined: FAIL line {number} of {args.spef} cannot be read: {line.strip()}")
                parent[find(parent, words[1])] = find(parent, words[2])

    for name, pieces, count in failing:
        print(f"spef_joined: {name} in {pieces} pieces over its {count} pins")
    if not judged:
        print(f"spef_joined: FAIL no net of {args.spef} matches {args.nets}")
        sys.exit(1)
    verdict = "FAIL" if failing else "PASS"
    print(f"spef_joined: {verdict} {len(failing)} of {judged} nets ({args.nets}) apart, {args.spef}")
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()
