# =============================================================================
# ir_composed.py  Static drop over both levels, per rail
# =============================================================================
"""Static IR drop composed over the top and the partition.

For each rail, the top's drop at each partition copy's supply pins (the rows
of the top's ir/NET.voltage.csv whose instance is the copy) is added to the
partition's own worst drop (its sign-off item drop/NET). The sum must stay
within the limit, in percent of the supply. Both sign-off reports and the
top's voltage files must exist and hold these figures; otherwise the script
fails.
"""

import argparse
import csv
import glob
import json
import os
import re
import sys


def fail(message):
    print(f"ir_composed: FAIL {message}")
    sys.exit(1)


def ir_check(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no sign-off report {path}")
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{path} holds no finished ir check")
    # the run's own figures are numbers; the check's may be kept by rail, so they only fill gaps
    figures = {k: v for k, v in check.get("figures", {}).items() if isinstance(v, (int, float))}
    figures.update({k: v for k, v in report.get("figures", {}).items() if isinstance(v, (int, float))})
    if not figures.get("ir_drop_pct") or not figures.get("ir_drop_mv"):
        fail(f"{path} holds no ir_drop_pct and ir_drop_mv")
    return path, check, figures


def item_percent(check, net, path):
    """The drop of one rail as the sign-off's item drop/NET gives it, in percent."""
    for item in check.get("items", []):
        if item.get("name") == f"drop/{net}":
            found = re.match(r"\s*(-?[0-9.eE+-]+)\s*%", item.get("text", ""))
            if found:
                return float(found.group(1))
            fail(f"{path}: item drop/{net} has no percentage: {item.get('text')!r}")
    fail(f"{path} has no item drop/{net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--part", required=True, help="the partition's sign-off folder")
    parser.add_argument("--copies", default=r"u_part\d+", help="instance names of the partition copies, a regular expression")
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply")
    args = parser.parse_args()

    top_path, top_check, top_figures = ir_check(args.top)
    part_path, part_check, _ = ir_check(args.part)
    # the supply in volts, from the top's worst drop in mV and in percent
    supply = top_figures["ir_drop_mv"] / top_figures["ir_drop_pct"] / 10.0
    files = sorted(glob.glob(os.path.join(args.top, "ir", "*.voltage.csv")))
    if not files:
        fail(f"no voltage files under {os.path.join(args.top, 'ir')}")
    print(f"ir_composed: read {top_path}, {part_path} and {len(files)} voltage files; supply {supply:.3f} V; limit {args.limit}%")

    failures = 0
    for path in files:
        net = os.path.basename(path)[: -len(".voltage.csv")]
        rows = list(csv.DictReader(open(path)))
        try:
            volts = [(row["Instance"].replace("\\", ""), float(row["Voltage"])) for row in rows]
        except (KeyError, ValueError) as error:
            fail(f"{path} could not be read: {error}")
        if not volts:
            fail(f"{path} holds no voltages")
        # a power rail sits near the supply, a ground rail near 0
        nominal = supply if sum(v for _, v in volts) / len(volts) > supply / 2 else 0.0
        at_pins = {}
        for instance, value in volts:
            if re.fullmatch(args.copies, instance):
                at_pins[instance] = max(at_pins.get(instance, 0.0), 100.0 * abs(value - nominal) / supply)
        if not at_pins:
            fail(f"{path} has no voltage at a partition copy's pins ({args.copies})")
        own = item_percent(part_check, net, part_path)
        for instance in sorted(at_pins):
            total = at_pins[instance] + own
            verdict = "PASS" if total <= args.limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"ir_composed: {net} {instance}: top at its pins {at_pins[instance]:.3f}% + partition {own:.3f}% "
                  f"= {total:.3f}% (limit {args.limit}%) {verdict}")
    if failures:
        fail(f"{failures} rail and copy sums over {args.limit}%")
    print("ir_composed: PASS")


if __name__ == "__main__":
    main()
