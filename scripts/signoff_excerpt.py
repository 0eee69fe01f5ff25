#!/usr/bin/env python3
"""Short excerpt of a whole sign-off run, from its report.json.

Usage: signoff_excerpt.py REPORT_JSON COMMAND INPUTS OUT

Writes the verdict, the status of every check, the failing items, the worst
setup and hold path of each mode and corner, the clock items and the main
figures. COMMAND and INPUTS are the run's command line and the commit and
layout that it judged; they go into the header. The script stops, and writes
nothing, when the report lacks a verdict, a check list or a slack check.
"""
import json
import re
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
           "clock_slew_ps", "power_mw", "ir_drop_pct", "ir_drop_mv", "utilisation_pct", "die_width_um",
           "die_height_um", "synth_cells", "placed_cells", "registers", "all_levels_cells", "lines_percent",
           "branches_percent", "mutants_percent", "control_mutants_percent", "drc_violations",
           "router_violations"]


class ExcerptError(Exception):
    pass


def excerpt(report, command, inputs):
    name = report.get("name")
    verdict = report.get("verdict")
    checks = report.get("checks")
    if not name or not verdict or not isinstance(checks, dict) or not checks:
        raise ExcerptError("the report has no name, verdict or check list")
    if "slack" not in checks or not checks["slack"].get("items"):
        raise ExcerptError("the report has no slack items")
    title = f"{name} sign-off: excerpt of the whole run"
    lines = [title, "=" * len(title), "",
             f"Command: {command}",
             f"Inputs: {inputs}",
             "Written by scripts/signoff_excerpt.py from the run's report.json.", "",
             f"Verdict: SIGNOFF {verdict}", "", "Checks", ""]
    for check, body in checks.items():
        lines.append(f"  {check:<12} {body.get('status', '?')}")
    failing = [(check, item) for check, body in checks.items()
               for item in body.get("items", []) if item.get("status") == "fail"]
    lines += ["", "Failing items", ""]
    lines += [f"  {check}: {item['name']}  {item.get('text', '')}" for check, item in failing] or ["  none"]
    lines += ["", "Worst paths by mode and corner (slack in ns)", ""]
    for item in checks["slack"]["items"]:
        if re.match(r"^(setup|hold|output_setup|output_hold)/", item["name"]):
            lines.append(f"  {item['name']:<40} {item.get('text', '')}")
    if "clocks" in checks:
        lines += ["", "Clocks", ""]
        for item in checks["clocks"].get("items", []):
            lines.append(f"  {item['name']:<44} {item.get('text', '')}")
    figures = report.get("figures", {})
    lines += ["", "Figures", ""]
    for key in FIGURES:
        if key in figures:
            value = figures[key]
            text = f"{value:.4g}" if isinstance(value, float) else str(value)
            lines.append(f"  {key:<24} {text}")
    return "\n".join(lines) + "\n"


def main(argv):
    if len(argv) != 5:
        print(__doc__, file=sys.stderr)
        return 2
    try:
        with open(argv[1]) as stream:
            report = json.load(stream)
        text = excerpt(report, argv[2], argv[3])
    except (OSError, ValueError, ExcerptError) as error:
        print(f"signoff_excerpt: {argv[1]}: {error}", file=sys.stderr)
        return 1
    with open(argv[4], "w") as stream:
        stream.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
