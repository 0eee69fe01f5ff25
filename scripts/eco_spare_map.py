#!/usr/bin/env python3
# =============================================================================
# eco_spare_map.py  Metal-only fix in spare kinds, as Tcl lists
# =============================================================================
"""Maps the changed cone of a functional ECO onto the kinds of the spare cells.

Nets are matched by function as scripts/eco_cone.py matches them: every
register, macro or block output and every port gets the same random values
in the released netlist (written from the released layout) and in the
patched synthesis, and a patched net matches a released net, or its
complement, with the same values. The cone of each new register's data pin
is followed back to matched nets. A kept register whose data pin changed is
first tried as its released data net joined by OR or AND with one net of the
patched cone, so that the fix adds a term and does not rebuild the logic
that feeds the pin.

Each cone is then written as AND, OR and NOT over its matched nets and mapped
onto two-input NAND and NOR gates and inverters, the kinds of which each
spare group holds two, with a complement taken from the released netlist or
from a new flop's Q_N where one exists. AOI and OAI gates, held once a
group, cost more than two paired gates, and an exclusive-or has a spare kind
of its own.
"""

import argparse
import ast
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cone  # noqa: E402

# Cost of a gate of each kind: paired kinds first
COST = {"inv": 1.0, "nand2": 1.0, "nor2": 1.0, "a21oi": 2.5, "o21ai": 2.5, "xor2": 2.5}
# Each gate between a released net and the register counts as much as a
# gate more, since the taps are late: the read data, the address decode of
# the clearing write and the step compare end the top's longest paths.
DEPTH = 1.0
# Plans of a register's data within TOLERANCE of the best are all offered,
# so that the layout chooses among them with the spares at hand.
TOLERANCE = 1.0
PINS = {"inv": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "a21oi": ["A1", "A2", "B1"],
        "o21ai": ["A1", "A2", "B1"], "xor2": ["A", "B"]}


# ------------------------------------------------------------------------------
# Expressions over matched nets
# ------------------------------------------------------------------------------
def parse_function(text, inputs):
    """A Liberty function as a tuple tree: ('var', PIN), ('not', x),
    ('and', a, b), ('or', a, b), ('xor', a, b)."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    tree = ast.parse(expression, mode="eval").body

    def walk(node):
        if isinstance(node, ast.Name):
            if node.id not in inputs:
                sys.exit("eco_spare_map: function %s names pin %s" % (text, node.id))
            return ("var", node.id)
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return ("not", walk(node.operand))
        if isinstance(node, ast.BinOp):
            kind = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}.get(type(node.op))
            if kind:
                return (kind, walk(node.left), walk(node.right))
        sys.exit("eco_spare_map: function %s is not read" % text)
    return walk(tree)


def substitute(tree, pins):
    if tree[0] == "var":
        return pins[tree[1]]
    return (tree[0],) + tuple(substitute(t, pins) for t in tree[1:])


class Mapper:
    """Tree mapping onto spare kinds, each subtree at both polarities."""

    def __init__(self, prefix):
        self.prefix = prefix
        self.count = 0
        self.gates = []

    def options(self, tree, positive):
        """(cost, plan) pairs; a plan is ('leaf', ref) or (kind, [plans])."""
        kind = tree[0]
        if kind == "leaf":
            ref = tree[1]
            have = ref["pos"] if positive else ref["neg"]
            other = ref["neg"] if positive else ref["pos"]
            found = []
            if have:
                found.append((0.0, ("leaf", have)))
            if other:
                found.append((COST["inv"], ("inv", [("leaf", other)])))
            return found
        if kind == "not":
            return self.options(tree[1], not positive)
        if kind in ("and", "or"):
            a, b = tree[1], tree[2]
            # NAND gives AND low and OR high; NOR gives OR low and AND high
            direct = "nand2" if (kind == "and") != positive else "nor2"
            found = []
            # NAND takes high inputs for AND and low ones for OR; NOR the reverse
            want = (kind == "and") if direct == "nand2" else (kind == "or")
            for ca, pa in self.best(a, want):
                for cb, pb in self.best(b, want):
                    found.append((COST[direct] + ca + cb, (direct, [pa, pb])))
            other = "nor2" if direct == "nand2" else "nand2"
            want = (kind == "and") if other == "nand2" else (kind == "or")
            for ca, pa in self.best(a, want):
                for cb, pb in self.best(b, want):
                    found.append((COST[other] + COST["inv"] + ca + cb, ("inv", [(other, [pa, pb])])))
            # AOI and OAI: a low output of (x & y) | z and of (x | y) & z
            if not positive:
                for inner, gate in (("and", "a21oi"), ("or", "o21ai")):
                    if kind == ("or" if gate == "a21oi" else "and"):
                        for first, second in ((a, b), (b, a)):
                            if first[0] == inner:
                                for c1, p1 in self.best(first[1], True):
                                    for c2, p2 in self.best(first[2], True):
                                        for c3, p3 in self.best(second, True):
                                            found.append((COST[gate] + c1 + c2 + c3, (gate, [p1, p2, p3])))
            return found
        if kind == "xor":
            found = []
            for ca, pa in self.best(tree[1], True):
                for cb, pb in self.best(tree[2], True):
                    plan = ("xor2", [pa, pb])
                    if positive:
                        found.append((COST["xor2"] + ca + cb, plan))
                    else:
                        found.append((COST["xor2"] + COST["inv"] + ca + cb, ("inv", [plan])))
            return found
        sys.exit("eco_spare_map: node %s is not mapped" % kind)

    def depth(self, plan):
        if plan[0] == "leaf":
            return 0
        return 1 + max(self.depth(p) for p in plan[1])

    def score(self, item):
        return item[0] + DEPTH * self.depth(item[1])

    def best(self, tree, positive):
        found = self.options(tree, positive)
        if not found:
            sys.exit("eco_spare_map: a net has neither polarity in the released netlist")
        found.sort(key=self.score)
        return [found[0]]

    def plans(self, tree):
        """Plans of a tree's high output within TOLERANCE of the best, one of
        each set of gate kinds."""
        found = sorted(self.options(tree, True), key=self.score)
        if not found:
            sys.exit("eco_spare_map: a net has neither polarity in the released netlist")
        chosen = []
        kinds = []
        for item in found:
            if self.score(item) > self.score(found[0]) + TOLERANCE:
                break
            these = sorted(self.kinds(item[1]))
            if these not in kinds:
                kinds.append(these)
                chosen.append(item)
        return chosen

    def kinds(self, plan):
        if plan[0] == "leaf":
            return []
        return [plan[0]] + [k for p in plan[1] for k in self.kinds(p)]

    def emit(self, plan, out=None):
        """Gates of a plan into self.gates; returns the reference of its output."""
        if plan[0] == "leaf":
            return plan[1]
        kind, inputs = plan
        refs = [self.emit(p) for p in inputs]
        name = "%s%d" % (self.prefix, self.count)
        self.count += 1
        net = out or name + "_y"
        pins = ["{%s %s}" % (pin, ref) for pin, ref in zip(PINS[kind], refs)]
        self.gates.append("  {%s %s {%s} %s}" % (name, kind, " ".join(pins), net))
        return "new %s" % net


def clean(name):
    """A register's name without synthesis's suffix, in word characters."""
    return re.sub(r"\W+", "_", re.sub(r"\$.*", "", name)).strip("_")


def driver_ref(drivers):
    return "driver " + " ".join("{%s %s}" % (n, p) for n, p in drivers)


# ------------------------------------------------------------------------------
# The fix
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--released", required=True, help="netlist of the released layout")
    parser.add_argument("--patched", required=True, help="patched synthesis netlist")
    parser.add_argument("--liberty", required=True, help="cell Liberty")
    parser.add_argument("--block-liberty", action="append", default=[], help="Liberty of a macro or block")
    parser.add_argument("--register", action="append", required=True,
                        help="register of the patched netlist whose data pin the fix makes or changes")
    parser.add_argument("--exhaustive", action="append", default=[],
                        help="register bus given every value (u_xing.held_addr)")
    parser.add_argument("--prefix", default="eco3_", help="name prefix of the fix's nets")
    parser.add_argument("--out", required=True, help="Tcl file of the fix")
    args = parser.parse_args()

    lib, texts, old, new = eco_cone.load(args.released, args.patched, args.liberty,
                                         args.block_liberty, args.exhaustive)
    for net in list(old.driver) + list(old.assigns):
        old.resolve(net)

    by_value = {}
    for net, (name, pin) in sorted(old.driver.items()):
        cell = old.insts[name]["cell"]
        if re.match(r"spare_", name):
            continue
        entry = by_value.setdefault(old.values[net], [])
        if re.fullmatch(r"sg13g2_(buf_\d+|dlygate\w+)", cell):
            entry.append((name, pin))
        else:
            entry.insert(len([e for e in entry if not re.fullmatch(
                r"sg13g2_(buf_\d+|dlygate\w+)", old.insts[e[0]]["cell"])]), (name, pin))

    registers = {}
    for name in args.register:
        if name not in new.insts:
            sys.exit("eco_spare_map: the patched netlist has no register %s" % name)
        registers[name] = name in new.new_registers
    leaves = {}

    def leaf(net):
        """A matched net, a new register's output or a constant, as a leaf."""
        new.resolve(net)
        if net in leaves:
            return leaves[net]
        if net in new.driver and new.driver[net][0] in registers and registers[new.driver[net][0]]:
            register = new.driver[net][0]
            found = {"pos": "new %s%s_q" % (args.prefix, clean(register)),
                     "neg": "new %s%s_q_n" % (args.prefix, clean(register))}
        elif new.fresh[net]:
            return None
        else:
            value = new.values[net]
            if eco_cone.rare(value):
                return None
            pos = by_value.get(value, [])
            neg = by_value.get(value ^ eco_cone.MASK, [])
            if not pos and not neg:
                return None
            found = {"pos": driver_ref(pos[:12]) if pos else None,
                     "neg": driver_ref(neg[:12]) if neg else None}
        leaves[net] = ("leaf", found)
        return leaves[net]

    def cone(net, depth=0):
        """The tree of a patched net down to leaves."""
        if depth > 12:
            sys.exit("eco_spare_map: the cone of %s is deeper than 12 gates" % net)
        found = leaf(net)
        if found:
            return found
        if net not in new.driver:
            sys.exit("eco_spare_map: patched net %s has no driver and no match" % net)
        name, pin = new.driver[net]
        inst = new.insts[name]
        info = lib[inst["cell"]]
        if info["sequential"]:
            sys.exit("eco_spare_map: the cone of %s reaches register %s, which is not matched" % (net, name))
        inputs = {p: n for p, n in inst["pins"].items() if p not in info["outputs"] and n is not None}
        tree = parse_function(texts[(inst["cell"], pin)], inputs)
        return substitute(tree, {p: cone(n, depth + 1) for p, n in inputs.items()})

    def cone_nets(net, found):
        """Every net of the patched cone of a net, down to leaves."""
        if net in found or leaf(net):
            return
        found.add(net)
        if net in new.driver:
            name, _ = new.driver[net]
            info = lib[new.insts[name]["cell"]]
            if not info["sequential"]:
                for p, n in new.insts[name]["pins"].items():
                    if p not in info["outputs"] and n is not None:
                        cone_nets(n, found)

    mapper = Mapper(args.prefix + "g")
    lines = []
    rewired = []
    targets = []

    def emit_plans(name, alternatives, out):
        """Each plan's gates, one Tcl list a plan, under the register's name."""
        entries = []
        for _, plan in alternatives:
            mapper.gates = []
            mapper.emit(plan, out)
            entries.append("   {\n" + "\n".join("  " + g for g in mapper.gates) + "\n   }")
            kinds = sorted(mapper.kinds(plan))
            print("eco_spare_map: %s: plan %d, %s" % (name, len(entries), " ".join(kinds)))
        targets.append("  {%s\n%s\n  }" % (name, "\n".join(entries)))
    for name in sorted(registers):
        inst = new.insts[name]
        d_net = inst["pins"]["D"]
        new.resolve(d_net)
        target = new.values[d_net]
        if registers[name]:
            tree = cone(d_net)
            out = "%s%s_d" % (args.prefix, clean(name))
            alternatives = mapper.plans(tree)
            if alternatives[0][1][0] == "leaf":
                sys.exit("eco_spare_map: the data of %s is a released net; no gate needed" % name)
            emit_plans(name, alternatives, out)
            # a kept register on the same clock and reset net leads to the layout's tree and reset
            twin = next((n for n, i in sorted(new.insts.items())
                         if n in old.insts and lib.get(i["cell"], {}).get("sequential")
                         and i["pins"].get("CLK") == inst["pins"].get("CLK")
                         and i["pins"].get("RESET_B") == inst["pins"].get("RESET_B")), None)
            if twin is None:
                sys.exit("eco_spare_map: no kept register shares the clock and reset of %s" % name)
            lines.append("  {%s {D %s} {Q %s%s_q} {Q_N %s%s_q_n} {twin {%s}}}" % (
                name, out, args.prefix, clean(name), args.prefix, clean(name), twin))
            continue
        if name not in old.insts:
            sys.exit("eco_spare_map: %s is neither new nor released" % name)
        released = old.insts[name]["pins"]["D"]
        before = old.values[released]
        if before == target:
            sys.exit("eco_spare_map: the data of %s did not change" % name)
        # one term joined to the released data by OR or AND
        choice = None
        found = set()
        cone_nets(d_net, found)
        candidates = []
        for net in sorted(found):
            value = new.values[net]
            for polarity, v in ((True, value), (False, value ^ eco_cone.MASK)):
                if (before | v) == target and v & ~target & eco_cone.MASK == 0:
                    candidates.append(("or", net, polarity))
                if (before & v) == target:
                    candidates.append(("and", net, polarity))
        best_score = None
        for join, net, polarity in candidates:
            term = cone(net)
            if not polarity:
                term = ("not", term)
            tree = (join, ("leaf", {"pos": "pin {%s D}" % name, "neg": None}), term)
            alternatives = mapper.plans(tree)
            score = mapper.score(alternatives[0])
            if best_score is None or score < best_score:
                best_score, choice = score, (join, net, polarity, alternatives)
        if choice is None:
            choice = ("rebuilt", d_net, True, mapper.plans(cone(d_net)))
        out = "%s%s_d" % (args.prefix, clean(name))
        emit_plans(name, choice[3], out)
        rewired.append("  {%s D %s}" % (name, out))
        print("eco_spare_map: %s D: released data %s %s a term (%s%s)" % (
            name, released, "joined by " + choice[0].upper() + " to" if choice[0] != "rebuilt" else "replaced by",
            "" if choice[2] else "not ", choice[1]))

    text = [
        "# Generated by scripts/eco_spare_map.py; do not edit.",
        "#   released %s" % args.released,
        "#   patched  %s" % args.patched,
        "# A pin's source: new NET (a net of the fix), driver {INST PIN}... (released",
        "# drivers of the function, any of which serves), pin {INST PIN} (the net at",
        "# that pin of the released layout).",
        "",
        "# registers of the patched netlist that spare flops take: name, pins, and a",
        "# kept register on the same clock and reset",
        "set fix_registers {",
    ] + lines + [
        "}",
        "",
        "# the data of each register in spare kinds: the register, then each plan",
        "# that the layout may choose, as gates: name, kind, input pins, output net",
        "set fix_plans {",
    ] + targets + [
        "}",
        "",
        "# data pins of kept registers that take a net of the fix",
        "set fix_rewired {",
    ] + rewired + ["}"]
    open(args.out, "w").write("\n".join(text) + "\n")
    print("eco_spare_map: %d registers, %d data plans for %d registers, %d register pins rewired" % (
        len(lines), sum(t.count("   {") for t in targets), len(targets), len(rewired)))


if __name__ == "__main__":
    main()
