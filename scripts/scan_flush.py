# =============================================================================
# scan_flush.py  Scan flush test of a netlist through every chain
# =============================================================================
"""Shift a pseudo-random pattern through every scan chain of a netlist.

The bench holds scan_en and test_mode at 1 and the resets inactive, runs every
clock at 25 MHz, drives each scan_in bit with its own pattern and records each
scan_out bit once a cycle. A chain passes when its output repeats its input,
delayed by a whole number of cycles (its length), for at least MIN_COMPARED
cycles and without an unknown bit. The chain lengths must add up to the scan
flops of the netlists. Exit 1 on any failure, or when the simulation fails.
"""

import argparse
import os
import random
import re
import subprocess
import sys

PERIOD_NS = 40.0
MIN_COMPARED = 128
KIT = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
CELL_MODELS = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]
SRAM_MODELS = [
    os.path.join(KIT, "sg13g2_sram", "verilog", name)
    for name in (
        "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    )
]
HELD_HIGH = ("scan_en", "test_mode", "rst_n", "rst_smp_n")


def fail(message):
    print(f"scan_flush: FAIL {message}")
    sys.exit(1)


def read_ports(netlists, top):
    """Ports of module top as (direction, name, width)."""
    for path in netlists:
        text = open(path).read()
        found = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(top), text, re.S)
        if not found:
            continue
        ports = []
        # ports declared in the header, as in a hand-written case
        direction, width = None, 0
        for item in found.group(1).split(","):
            decl = re.match(r"\s*(input|output|inout)?\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(\S+)\s*$", item, re.S)
            if not decl or not (decl.group(1) or direction):
                continue
            if decl.group(1):
                direction = decl.group(1)
                width = abs(int(decl.group(3)) - int(decl.group(4))) + 1 if decl.group(2) else 0
                ports.append((direction, decl.group(5), width))
            elif direction and any(p[0] for p in ports):
                ports.append((direction, decl.group(5), width))
        # ports declared in the body, as a layout tool writes them
        for line in found.group(2).split(";"):
            decl = re.match(r"\s*(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.+)$", line, re.S)
            if not decl:
                continue
            width = abs(int(decl.group(3)) - int(decl.group(4))) + 1 if decl.group(2) else 0
            for name in decl.group(5).split(","):
                ports.append((decl.group(1), name.strip(), width))
        return ports
    fail(f"no module {top} in {' '.join(netlists)}")


def count_scan_flops(netlists, top):
    """Scan flops of top: its own and those of every module it instantiates, by count."""
    modules = {}
    for path in netlists:
        for name, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule", open(path).read(), re.S):
            modules[name] = body

    def flops(name, depth=0):
        body = modules[name]
        total = len(re.findall(r"^\s*sg13g2_sdf\w+\s", body, re.M))
        for child in modules:
            if child != name and depth < 4:
                total += len(re.findall(r"^\s*%s\s" % re.escape(child), body, re.M)) * flops(child, depth + 1)
        return total

    return flops(top)


def write_bench(path, top, ports, chains, cycles, patterns):
    lines = ["`timescale 1ns/1ps", "module scan_flush_tb;"]
    conns = []
    for direction, name, width in ports:
        rng = f"[{width - 1}:0] " if width else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {rng}{name};")
        conns.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(conns)});")
    lines.append(f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer out;")
    lines.append("  integer cycle;")
    clocks = [name for direction, name, width in ports if direction == "input" and name.startswith("clk_")]
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{os.path.basename(patterns)}", pattern);')
    lines.append('    out = $fopen("scan_out.txt", "w");')
    for direction, name, width in ports:
        if direction != "input":
            continue
        value = "1'b0" if name in clocks else ("'1" if name in HELD_HIGH else "'0")
        lines.append(f"    {name} = {value};")
    lines.append("    scan_in = pattern[0];")
    lines.append(f"    for (cycle = 1; cycle <= {cycles - 1}; cycle = cycle + 1) begin")
    lines.append(f"      #{PERIOD_NS / 2:.1f};")
    lines.append("      " + " ".join(f"{c} = 1'b1;" for c in clocks))
    lines.append(f"      #{PERIOD_NS / 2:.1f};")
    lines.append("      " + " ".join(f"{c} = 1'b0;" for c in clocks))
    lines.append('      $fdisplay(out, "%b", scan_out);')
    lines.append("      scan_in = pattern[cycle];")
    lines.append("    end")
    lines.append("    $fclose(out);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def delay_of(sent, seen, longest):
    """Smallest delay d with seen[d:] equal to sent, or its complement; (d, inverted)."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for d in range(1, min(longest, len(seen) - MIN_COMPARED) + 1):
        tail = seen[d:]
        if tail == sent[: len(tail)]:
            return d, False
        if tail == flipped[: len(tail)]:
            return d, True
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True, help="working folder")
    parser.add_argument("--longest", type=int, default=1100, help="longest chain searched, flops")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in args.netlist + CELL_MODELS:
        if not os.path.isfile(path):
            fail(f"{path} does not exist")
    ports = read_ports(args.netlist, args.top)
    widths = {name: width for direction, name, width in ports}
    if "scan_in" not in widths or widths["scan_in"] != widths.get("scan_out"):
        fail(f"{args.top} has no scan_in and scan_out of one width")
    chains = max(widths["scan_in"], 1)
    flops = count_scan_flops(args.netlist, args.top)
    cycles = args.longest + MIN_COMPARED + 1

    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    sent = ["".join(rng.choice("01") for _ in range(cycles)) for _ in range(chains)]
    patterns = os.path.join(args.out, "patterns.mem")
    with open(patterns, "w") as handle:
        for t in range(cycles):
            handle.write("".join(sent[k][t] for k in reversed(range(chains))) + "\n")
    bench = os.path.join(args.out, "scan_flush_tb.sv")
    write_bench(bench, args.top, ports, chains, cycles, patterns)
    filelist = os.path.join(args.out, "files.f")
    with open(filelist, "w") as handle:
        handle.write("\n".join([os.path.abspath(bench)] + [os.path.abspath(p) for p in args.netlist]) + "\n")
        handle.write("\n".join(f"-v {p}" for p in CELL_MODELS + SRAM_MODELS if os.path.isfile(p)) + "\n")

    simulator = os.environ.get("SCAN_SIM", "tools/scan_sim.sh")
    root = os.getcwd()
    log = os.path.join(args.out, "sim.log")
    with open(log, "w") as handle:
        status = subprocess.call([os.path.join(root, simulator), "scan_flush_tb", os.path.abspath(filelist)],
                                 cwd=args.out, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"simulation exited with {status}, see {log}")
    result = os.path.join(args.out, "scan_out.txt")
    if not os.path.isfile(result):
        fail(f"simulation wrote no {result}, see {log}")
    rows = [line.strip().lower() for line in open(result) if line.strip()]
    if len(rows) != cycles - 1 or any(len(row) != chains for row in rows):
        fail(f"{result} holds {len(rows)} rows, wanted {cycles - 1} of {chains} bits")

    print(f"scan_flush: {args.top}, netlists {' '.join(args.netlist)}, {chains} chains, {flops} scan flops, "
          f"{cycles - 1} cycles of {PERIOD_NS:.0f} ns, scan_en = 1, test_mode = 1")
    failures = 0
    total = 0
    for k in range(chains):
        # recorded value after the n-th rising edge; index 0 stands for the start
        seen = "?" + "".join(row[chains - 1 - k] for row in rows)
        d, inverted = delay_of(sent[k], seen, args.longest)
        if d is None:
            unknown = sum(1 for c in seen[1:] if c not in "01")
            print(f"scan_flush: chain {k} FAIL the pattern does not come out ({unknown} unknown bits of {len(seen) - 1})")
            failures += 1
            continue
        total += d
        print(f"scan_flush: chain {k} PASS {d} flops{', inverted' if inverted else ''}, {len(seen) - d} bits compared")
    if failures == 0 and total != flops:
        print(f"scan_flush: FAIL the chains hold {total} flops, the netlists {flops} scan flops")
        failures += 1
    if failures:
        fail(f"{failures} chain(s) or count wrong")
    print(f"scan_flush: PASS {chains} chains, {total} flops shifted")


if __name__ == "__main__":
    main()
