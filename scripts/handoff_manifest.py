#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py  Manifest of the hand-off views
# =============================================================================
"""Write the manifest of the hand-off folder and fail on a missing view.

Each FILE=SOURCE pair names a view under the hand-off folder and the build
file that it was copied or written from. The manifest lists each view with
its size, hash and source, the commit of the checkout, and the whole
sign-off run of each level whose layout the views come from, and the mode
and corner of each Liberty view. It fails when a view is missing or empty,
when a file in the folder is not listed, when a Liberty view's library is
not the one that its file name gives, when a level's sign-off report is
missing or not PASS, or when that report judged a layout other than the one
in the build folder.
"""

import argparse
import json
import os
import re
import subprocess
import sys

from file_hash import sha256



def commit_of(root):
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                                check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        return None, f"no commit: {error}"
    return head, "clean" if not status else "with uncommitted changes to tracked files"


def liberty_library(path):
    """The library name of a Liberty file, from its first statement."""
    with open(path, errors="replace") as stream:
        head = stream.read(4096)
    head = re.sub(r"/\*.*?\*/", "", head, flags=re.S)
    found = re.match(r"\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", head)
    return found.group(1) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT_JSON",
                        help="sign-off report of a level whose views are handed off")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=FILE",
                        help="a layout file that the level's sign-off report must have judged")
    parser.add_argument("views", nargs="+", metavar="FILE=SOURCE")
    args = parser.parse_args()

    errors = []
    root = os.path.abspath(args.dir)

    # ---- sign-off runs ------------------------------------------------------
    reports = {}
    for entry in args.report:
        level, _, path = entry.partition("=")
        if not path or not os.path.isfile(path):
            errors.append(f"{level}: no sign-off report {path}")
            continue
        try:
            with open(path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as error:
            errors.append(f"{level}: sign-off report {path} unreadable: {error}")
            continue
        reports[level] = (path, report)
        if report.get("verdict") != "PASS":
            errors.append(f"{level}: sign-off verdict {report.get('verdict')} in {path}, not PASS")

    for entry in args.layout:
        level, _, path = entry.partition("=")
        if level not in reports:
            errors.append(f"{level}: layout {path} given without a sign-off report")
            continue
        judged = reports[level][1].get("inputs", {}).get(path)
        if judged is None:
            errors.append(f"{level}: sign-off report does not list {path} among its inputs")
        elif not os.path.isfile(path):
            errors.append(f"{level}: layout {path} missing")
        elif sha256(path) != judged:
            errors.append(f"{level}: {path} differs from the file that sign-off judged")

    # ---- views --------------------------------------------------------------
    rows = []
    libraries = []
    listed = set()
    for entry in args.views:
        name, _, source = entry.partition("=")
        if not source:
            errors.append(f"view {entry}: no source given")
            continue
        path = os.path.join(root, name)
        listed.add(os.path.normpath(name))
        if not os.path.isfile(path):
            errors.append(f"view {name} missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            errors.append(f"view {name} is empty")
            continue
        rows.append((name, size, sha256(path), source))
        if name.endswith(".lib"):
            stem = os.path.splitext(os.path.basename(name))[0]
            library = liberty_library(path)
            if library != stem:
                errors.append(f"view {name} holds library {library or 'none that can be read'}, not {stem}")
            else:
                mode = "shift" if "_shift_" in stem else "func"
                libraries.append(f"{name:<44} {mode:<6} {stem.rsplit('_', 1)[1]}")

    for folder, _, files in os.walk(root):
        for file in files:
            name = os.path.normpath(os.path.relpath(os.path.join(folder, file), root))
            if name != "MANIFEST" and name not in listed:
                errors.append(f"file {name} in the hand-off folder is not a listed view")

    for error in errors:
        print(f"handoff_manifest: FAIL {error}")
    if errors:
        return 1

    # ---- manifest -----------------------------------------------------------
    head, state = commit_of(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    lines = ["Hand-off views of tpe_top",
             "Written by scripts/handoff_manifest.py (make handoff); do not edit.",
             "",
             f"commit     {head or 'none'} ({state})"]
    for level, (path, report) in sorted(reports.items()):
        lines.append(f"sign-off   {level}: {path}, signoff {report.get('version')}, verdict "
                     f"{report.get('verdict')}, release run {'yes' if report.get('release') else 'no'}")
    for entry in args.layout:
        level, _, path = entry.partition("=")
        lines.append(f"layout     {level}: {path} sha256 {sha256(path)}, as sign-off judged it")
    lines += ["", f"{'file':<44} {'bytes':>12}  {'sha256':<64}  source"]
    for name, size, digest, source in rows:
        lines.append(f"{name:<44} {size:>12}  {digest}  {source}")
    if libraries:
        lines += ["", "Liberty views by mode (func, or shift with scan_en = 1 and test_mode = 1) and corner",
                  f"{'file':<44} {'mode':<6} corner"] + libraries
    with open(os.path.join(root, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    shift = sum(1 for line in libraries if line.split()[1] == "shift")
    print(f"handoff_manifest: PASS {len(rows)} views in {args.dir}, {len(libraries)} of them Liberty "
          f"({shift} of the shift mode), commit {head} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
