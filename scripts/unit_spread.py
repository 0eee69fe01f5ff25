#!/usr/bin/env python3
# =============================================================================
# unit_spread.py  Where a unit's registers stand in a placed DEF
# =============================================================================
"""Print the spread of each unit's registers along x and y in a DEF.

A unit is an instance name prefix (u_mrg, u_skew). Registers are the
components whose master is a flip-flop of the kit (sg13g2_df*, sg13g2_sdf*).
For each unit the script prints the count and the 10th, 50th and 90th
percentiles of the registers' origins in um. A unit with no register, a
DEF without COMPONENTS or without UNITS fails.
"""

import argparse
import re
import sys

FLOP = re.compile(r"^sg13g2_(s?df|dll)")


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("units", nargs="+", help="instance name prefixes")
    args = parser.parse_args()

    dbu = None
    places = {unit: [] for unit in args.units}
    in_components = False
    seen_components = False
    pending = None
    with open(args.def_file) as stream:
        for line in stream:
            if dbu is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    dbu = int(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = seen_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*- (\S+) (\S+)", line)
            if match:
                pending = (match.group(1).replace("\\", ""), match.group(2))
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if place and pending:
                name, master = pending
                pending = None
                if not FLOP.match(master):
                    continue
                for unit in args.units:
                    if name.startswith(unit + ".") or name.startswith(unit + "/"):
                        places[unit].append((int(place.group(1)), int(place.group(2))))

    if dbu is None or not seen_components:
        print(f"unit_spread: FAIL {args.def_file} has no UNITS or no COMPONENTS")
        return 1
    status = 0
    for unit, points in places.items():
        if not points:
            print(f"unit_spread: FAIL no register of {unit} in {args.def_file}")
            status = 1
            continue
        xs = [x / dbu for x, _ in points]
        ys = [y / dbu for _, y in points]
        print(f"unit_spread: {unit:<8} {len(points):>5} registers  x 10/50/90% "
              f"{percentile(xs, 0.1):8.1f} {percentile(xs, 0.5):8.1f} {percentile(xs, 0.9):8.1f} um"
              f"  y 10/50/90% {percentile(ys, 0.1):7.1f} {percentile(ys, 0.5):7.1f} {percentile(ys, 0.9):7.1f} um")
    return status


if __name__ == "__main__":
    sys.exit(main())
