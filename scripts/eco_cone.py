#!/usr/bin/env python3
# =============================================================================
# eco_cone.py  Changed cone of a functional ECO, as Tcl lists
# =============================================================================
"""Finds what a functional ECO must bring into the released layout.

The released netlist is the one written from the released layout, so that
every gate named here stands in the database with the function given; the
patched one comes from synthesis with the release settings, which maps the
whole block anew, so unchanged logic rarely keeps its gates. Nets are therefore matched by function: every register, macro or
block output and every port gets the same random values in both netlists,
each gate is evaluated from its Liberty function, and a patched net matches a
released one with the same values. A net that keeps one value over every
pattern tells functions apart no better than a constant, so such nets match
only by structure. An address bus that the patched module decodes is given all its
values in turn (--exhaustive), so that each decode is seen in every pattern
block. A net whose inputs reach a new register is never matched.

The cone is rebuilt for the data pins of the registers under the given
instance prefixes, from those pins back to matched nets. Pins whose function
did not change keep their nets.
"""

import argparse
import hashlib
import random
import re
import sys

PATTERNS = 1 << 16
PATTERN_BITS = 16
MASK = (1 << PATTERNS) - 1
RARE = 1



# ------------------------------------------------------------------------------
# Liberty: output pins with their functions, and which cells hold state
# ------------------------------------------------------------------------------
def read_liberty(path, blocks=False):
    """Cells of one Liberty file. With blocks, every cell is taken as a block
    whose outputs are leaves, and bus directions count for each bit."""
    cells = {}
    name = None
    pin = None
    depth = 0
    cell_depth = None
    for line in open(path):
        text = line.strip()
        match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
        if match and "{" in text:
            name = match.group(1)
            cells[name] = {"outputs": {}, "sequential": False}
            cell_depth = depth
        match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
        if match and name:
            pin = match.group(2)
        if name and pin and re.match(r"direction\s*:\s*\"?output", text):
            cells[name]["outputs"].setdefault(pin, None)
        match = re.match(r"function\s*:\s*\"(.*)\"", text)
        if name and pin and match:
            cells[name]["outputs"][pin] = match.group(1)
        if name and re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
            cells[name]["sequential"] = True
        if name and re.match(r"clock_gating_integrated_cell\s*:", text):
            cells[name]["sequential"] = True
        if name and blocks:
            cells[name]["sequential"] = True
        depth += text.count("{") - text.count("}")
        if name and cell_depth is not None and depth <= cell_depth:
            name = None
            pin = None
            cell_depth = None
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over the pins' integers."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s&|^~()]", expression):
        raise ValueError("unreadable function " + text)
    return compile(expression, text, "eval")


# ------------------------------------------------------------------------------
# Flat structural Verilog of one module
# ------------------------------------------------------------------------------
def unescape(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


def read_netlist(path):
    """Instances with their pins, and assigns, of a flat netlist in the forms
    that synthesis and the layout tool write (one statement up to each ';')."""
    insts = {}
    assigns = {}
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    for statement in text.split(";"):
        statement = statement.strip()
        word = statement.split(None, 1)[0] if statement else ""
        if word in ("", "module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if word == "assign":
            match = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|\S+)\s*$", statement, re.S)
            if not match:
                sys.exit("eco_cone: an assign is not read: " + statement[:120])
            assigns[unescape(match.group(1))] = unescape(match.group(2))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            sys.exit("eco_cone: a statement is not read: " + statement[:120])
        inst = {"cell": match.group(1), "pins": {}}
        insts[unescape(match.group(2))] = inst
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|(?:\\\S+\s*|[^()\s]*))\s*\)", match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                # a block's bus pin: one entry a bit, most significant first
                bits = [unescape(b) for b in net.strip("{} \n").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    inst["pins"]["%s[%d]" % (pin, index)] = bit
            else:
                inst["pins"][pin] = unescape(net) if net else None
    return insts, assigns


class Netlist:
    """One netlist with drivers, values and structural signatures of its nets."""

    def __init__(self, path, lib, functions):
        self.insts, self.assigns = read_netlist(path)
        if not self.insts:
            sys.exit("eco_cone: %s holds no instance" % path)
        self.lib = lib
        self.functions = functions
        self.driver = {}
        for name, inst in self.insts.items():
            info = lib.get(inst["cell"])
            if info is None:
                sys.exit("eco_cone: no Liberty gives cell %s" % inst["cell"])
            for pin, net in inst["pins"].items():
                if net is not None and (pin in info["outputs"] or re.sub(r"\[\d+\]$", "", pin) in info["outputs"]):
                    self.driver[net] = (name, pin)
        self.values = {}
        self.sigs = {}
        self.fresh = {}

    def is_gate(self, name):
        info = self.lib.get(self.insts[name]["cell"])
        return info is not None and not info["sequential"]

    def leaf_value(self, key):
        match = re.fullmatch(r"inst:(.*)\[(\d+)\]\$\w+/Q", key)
        if match and match.group(1) in self.exhaustive:
            # bit k of the pattern index: every value of the bus, repeated
            bit = int(match.group(2))
            if bit >= PATTERN_BITS:
                sys.exit("eco_cone: %s is wider than the %d bits that the patterns enumerate" % (match.group(1), PATTERN_BITS))
            return sum(1 << p for p in range(PATTERNS) if (p >> bit) & 1)
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
        return random.Random(seed).getrandbits(PATTERNS)

    def resolve(self, net):
        """Values, signature and new-register reach of a net, computed once."""
        if net in self.values:
            return
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            pending = self.step(current)
            if pending:
                stack.extend(pending)
            else:
                stack.pop()

    def step(self, net):
        if re.fullmatch(r"1'[bh][01]", net):
            bit = net[-1]
            self.put(net, MASK if bit == "1" else 0, "const:" + bit, False)
            return []
        if net in self.assigns and net not in self.driver:
            source = self.assigns[net]
            if source not in self.values:
                return [source]
            self.put(net, self.values[source], self.sigs[source], self.fresh[source])
            return []
        if net not in self.driver:
            self.put(net, self.leaf_value("port:" + net), "leaf:" + net, False)
            return []
        name, pin = self.driver[net]
        inst = self.insts[name]
        info = self.lib.get(inst["cell"])
        if info is None or info["sequential"]:
            key = "inst:%s/%s" % (name, pin)
            self.put(net, self.leaf_value(key), key, name in self.new_registers)
            return []
        inputs = {p: n for p, n in inst["pins"].items() if p not in info["outputs"] and n is not None}
        pending = [n for n in inputs.values() if n not in self.values]
        if pending:
            return pending
        function = self.functions.get((inst["cell"], pin))
        if function is None:
            sys.exit("eco_cone: %s has no function on pin %s" % (inst["cell"], pin))
        value = eval(function, {}, {p: self.values[n] for p, n in inputs.items()}) & MASK
        fresh = any(self.fresh[n] for n in inputs.values())
        cell = inst["cell"]
        if re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", cell):
            signature = self.sigs[inputs["A"]]
        elif re.fullmatch(r"sg13g2_inv_\d+", cell):
            inner = self.sigs[inputs["A"]]
            signature = inner[4:] if inner.startswith("inv:") else "inv:" + inner
        else:
            text = "%s/%s(%s)" % (re.sub(r"_\d+$", "", cell), pin,
                                  ",".join("%s=%s" % (p, self.sigs[inputs[p]]) for p in sorted(inputs)))
            signature = "gate:" + hashlib.sha256(text.encode()).hexdigest()[:24]
        self.put(net, value, signature, fresh)
        return []

    def put(self, net, value, signature, fresh):
        self.values[net] = value
        self.sigs[net] = signature
        self.fresh[net] = fresh


def rare(value):
    count = bin(value).count("1")
    return count < RARE or count > PATTERNS - RARE


def tcl(text):
    return "{" + text + "}"


# ------------------------------------------------------------------------------
# Both netlists with their cells' functions
# ------------------------------------------------------------------------------
def load(released, patched, liberty, block_liberty, exhaustive):
    """The Liberty cells, each combinational output's function text, and the
    released and patched netlists, the patched one's new registers named."""
    lib = read_liberty(liberty)
    if not lib:
        sys.exit("eco_cone: no cell read from %s" % liberty)
    for path in block_liberty:
        blocks = read_liberty(path, blocks=True)
        if not blocks:
            sys.exit("eco_cone: no cell read from %s" % path)
        lib.update(blocks)
    functions = {}
    texts = {}
    for cell, info in lib.items():
        for pin, text in info["outputs"].items():
            if text and not info["sequential"]:
                functions[(cell, pin)] = compile_function(text)
                texts[(cell, pin)] = text

    old = Netlist(released, lib, functions)
    new = Netlist(patched, lib, functions)
    old.exhaustive = new.exhaustive = set(exhaustive)
    old.new_registers = set()
    new.new_registers = {n for n, i in new.insts.items()
                         if n not in old.insts and lib.get(i["cell"], {}).get("sequential")}
    return lib, texts, old, new


# ------------------------------------------------------------------------------
# The edit
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--liberty", required=True, help="cell Liberty")
    parser.add_argument("--block-liberty", action="append", default=[],
                        help="Liberty of a macro or hardened block")
    parser.add_argument("--module", action="append", required=True,
                        help="instance prefix of a changed module (u_regs.)")
    parser.add_argument("--exhaustive", action="append", default=[],
                        help="register bus given every value (u_xing.held_addr), %d bits at most" % PATTERN_BITS)
    parser.add_argument("--prefix", default="eco1_", help="name prefix of new gates and nets")
    parser.add_argument("--patterns", type=int, default=16,
                        help="log2 of the random patterns (16); a carry that reaches bit k differs in "
                             "about one pattern in 2^k, so a wide sum needs more")
    parser.add_argument("--cone-only", action="store_true",
                        help="match only released nets that the changed registers' inputs depend on, "
                             "so that many patterns fit in memory")
    parser.add_argument("--out", required=True, help="Tcl file of the edit")
    args = parser.parse_args()
    global PATTERNS, MASK
    if args.patterns < PATTERN_BITS:
        sys.exit("eco_cone: --patterns is at least %d" % PATTERN_BITS)
    PATTERNS = 1 << args.patterns
    MASK = (1 << PATTERNS) - 1

    lib, _, old, new = load(args.released, args.patched, args.liberty, args.block_liberty, args.exhaustive)
    gone = [n for n, i in old.insts.items()
            if n not in new.insts and lib.get(i["cell"], {}).get("sequential")
            and any(n.startswith(p) for p in args.module)]
    if gone:
        sys.exit("eco_cone: the patched netlist lacks registers %s" % " ".join(sorted(gone)[:5]))
    if args.cone_only:
        # the released nets that the changed registers' inputs depend on, through gates
        todo = [n for name, inst in old.insts.items() if any(name.startswith(p) for p in args.module)
                and lib.get(inst["cell"], {}).get("sequential")
                for pin, n in inst["pins"].items() if n is not None and pin not in lib[inst["cell"]]["outputs"]]
        wanted = set()
        while todo:
            net = todo.pop()
            if net in wanted:
                continue
            wanted.add(net)
            if net in old.assigns and net not in old.driver:
                todo.append(old.assigns[net])
            elif net in old.driver and old.is_gate(old.driver[net][0]):
                inst = old.insts[old.driver[net][0]]
                outputs = lib[inst["cell"]]["outputs"]
                todo += [n for p, n in inst["pins"].items() if n is not None and p not in outputs]
    else:
        wanted = set(old.driver) | set(old.assigns)
    for net in sorted(wanted):
        old.resolve(net)

    # released nets by function and by structure, preferring gates and registers to buffers
    by_value = {}
    by_sig = {}
    for net, (name, pin) in sorted(old.driver.items()):
        if net not in wanted:
            continue
        cell = old.insts[name]["cell"]
        is_buffer = bool(re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", cell))
        for table, key in ((by_value, old.values[net]), (by_sig, old.sigs[net])):
            entry = table.setdefault(key, [])
            if is_buffer:
                entry.append((name, pin))
            else:
                entry.insert(len([e for e in entry if not re.fullmatch(
                    r"sg13g2_(buf_\d+|dlygate\w+)", old.insts[e[0]]["cell"])]), (name, pin))

    def released_match(net):
        """Drivers of the released netlist with the function of a patched net, or
        of its complement (marked inv, for a new inverter), or None."""
        new.resolve(net)
        if new.fresh[net]:
            return None
        found = []
        if new.sigs[net] in by_sig:
            found += by_sig[new.sigs[net]]
        value = new.values[net]
        if not rare(value):
            found += [d for d in by_value.get(value, []) if d not in found]
            found += [d + ("inv",) for d in by_value.get(value ^ MASK, [])]
        return found or None

    # the cone: from each data pin of a changed register back to matched nets
    cone = {}
    refs = {}

    def reference(net):
        if net in refs:
            return refs[net]
        new.resolve(net)
        if new.sigs[net].startswith("const:"):
            refs[net] = ("const", new.sigs[net][-1])
            return refs[net]
        match = released_match(net)
        if match is not None:
            refs[net] = ("driver",) + tuple(tcl(" ".join(m)) for m in match[:12])
            return refs[net]
        if net not in new.driver:
            refs[net] = ("port", net)
            return refs[net]
        name, pin = new.driver[net]
        if name in new.new_registers:
            refs[net] = ("new", args.prefix + net)
            return refs[net]
        if not new.is_gate(name):
            sys.exit("eco_cone: %s/%s of the patched netlist has no released match" % (name, pin))
        refs[net] = ("new", args.prefix + net)
        if name not in cone:
            cone[name] = None
            info = lib[new.insts[name]["cell"]]
            for in_pin, in_net in new.insts[name]["pins"].items():
                if in_net is not None and in_pin not in info["outputs"]:
                    reference(in_net)
        return refs[net]

    registers = sorted(n for n, i in new.insts.items()
                       if any(n.startswith(p) for p in args.module)
                       and lib.get(i["cell"], {}).get("sequential"))
    if not registers:
        sys.exit("eco_cone: no register under %s" % " ".join(args.module))
    rewired = []
    new_registers = []
    for name in registers:
        inst = new.insts[name]
        info = lib[inst["cell"]]
        is_new = name in new.new_registers
        pins = []
        for pin, net in sorted(inst["pins"].items()):
            if net is None or pin in info["outputs"]:
                if is_new and net is not None:
                    pins.append("{%s out %s}" % (pin, tcl(args.prefix + net)))
                continue
            if pin in ("CLK", "GATE") or not is_new and pin == "RESET_B":
                # clocks and resets come from the released tree at a kept register of the same module
                if is_new:
                    twin = next((r for r in registers if r not in new.new_registers
                                 and new.insts[r]["pins"].get(pin) == net), None)
                    if twin is None:
                        sys.exit("eco_cone: no kept register shares %s of %s" % (pin, name))
                    pins.append("{%s pin %s}" % (pin, tcl("%s %s" % (twin, pin))))
                continue
            if is_new:
                if pin == "RESET_B":
                    twin = next((r for r in registers if r not in new.new_registers
                                 and new.insts[r]["pins"].get(pin) == net), None)
                    if twin is not None:
                        pins.append("{%s pin %s}" % (pin, tcl("%s %s" % (twin, pin))))
                        continue
                pins.append("{%s %s}" % (pin, " ".join(reference(net))))
                continue
            old_net = old.insts[name]["pins"].get(pin)
            new.resolve(net)
            if old_net is not None and not new.fresh[net]:
                if new.sigs[net] == old.sigs[old_net]:
                    continue
                if not rare(new.values[net]) and new.values[net] == old.values[old_net]:
                    continue
            rewired.append("  {%s %s %s}" % (tcl(name), pin, " ".join(reference(net))))
        if is_new:
            new_registers.append("  {%s %s {%s}}" % (tcl(name), inst["cell"], " ".join(pins)))

    gates = []
    for name in sorted(cone):
        inst = new.insts[name]
        info = lib[inst["cell"]]
        pins = []
        for pin, net in sorted(inst["pins"].items()):
            if net is None:
                continue
            if pin in info["outputs"]:
                pins.append("{%s out %s}" % (pin, tcl(args.prefix + net)))
            else:
                pins.append("{%s %s}" % (pin, " ".join(reference(net))))
        gates.append("  {%s %s {%s}}" % (tcl(args.prefix + name), inst["cell"], " ".join(pins)))

    lines = [
        "# Generated by scripts/eco_cone.py; do not edit.",
        "#   released %s" % args.released,
        "#   patched  %s" % args.patched,
    ] + ([
        "#   patterns 2^%d%s" % (args.patterns, ", released nets of the changed cone only" if args.cone_only else ""),
    ] if args.patterns != 16 or args.cone_only else []) + [
        "# A pin's source: out NET (the cell drives a new net), new NET, driver {INST PIN}...",
        "# (the first that the layout still holds; {INST PIN inv} drives it through a new",
        "# inverter), pin {INST PIN} (the net at that pin),",
        "# port NAME, const 0 or 1.",
        "",
        "# registers that the patched netlist adds: name, cell, pins",
        "set eco_registers {",
    ] + new_registers + [
        "}",
        "",
        "# gates of the changed cone: name, cell, pins",
        "set eco_gates {",
    ] + gates + [
        "}",
        "",
        "# data pins of kept registers that take a new source",
        "set eco_rewired {",
    ] + rewired + ["}"]
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("eco_cone: %d registers and %d gates brought in, %d register pins rewired"
          % (len(new_registers), len(gates), len(rewired)))


if __name__ == "__main__":
    main()
