#!/usr/bin/env python3
# =============================================================================
# gen_sat_vectors.py  SKEW_SAT vectors from the patched reference model
# =============================================================================
"""Writes the count of vectors, then one 128-bit hex word a clk_smp cycle for tb_skew_sat:

    [127]     clk_smp reset asserted in this cycle
    [126]     ring write            [125]    ring read
    [124:112] address               [111:80] write data
    [79]      step_valid            [78:73]  step_ch      [72:49] step W=(24,11,12)
    [48:40]   fifo_fill             [39:24]  res_dropped
    [23]      the model's step_saturated in this cycle
    [22]      the model's STATUS[9] in this cycle
    [21:6]    the model's SKEW read value
    [5:0]     case number, 0 for none

The vectors are generated into the build folder by tests/eco3/run.sh and are not committed.
"""
import argparse
import os
import random
import sys

STATUS = 0x044
OTHER_ADDRESSES = (0x040, 0x043, 0x045, 0x046, 0x1044, 0x0844)
WORDS_MAX = 65535

# The reset is held for at least the specification's 20 ns: 4 cycles of 6.45 ns, less the
# bench's assertion at most 2.8 ns into the first.
RESET_CYCLES = (4, 6)

# cases; tb_skew_sat fails when one of them is missing from its vectors
CASES = (
    "status read in the first cycle after a reset",
    "saturated step in the first cycle after a reset",
    "first read that returns 1, in cycle s + 2",
    "step exactly at +(2^15 - 1)",
    "step one beyond +(2^15 - 1)",
    "step exactly at -(2^15 - 1)",
    "step one beyond -(2^15 - 1)",
    "step far beyond the upper rail",
    "step far beyond the lower rail",
    "saturated step dropped by a ring write of its channel",
    "dropped step within the rail against the old value",
    "clearing write after a saturated step in w - 2",
    "clearing write after a saturated step in w - 1, in the cycle of the set",
    "clearing write in the cycle w of a saturated step",
    "write to another address with the flag set",
    "reset in the cycle of a pending pulse",
    "reset in mid-traffic with the flag set",
    "skew read in the first cycle after a reset",
    "clearing write with the flag set and a step in w - 1",
)
CASE = {name: number + 1 for number, name in enumerate(CASES)}


class Stream:
    """Cycles for the bench, the model followed through them."""

    def __init__(self, top, rng):
        self.top = top
        self.rng = rng
        self.unit = top.SkewUnit()
        self.words = []
        self.cases = [0] * (len(CASES) + 1)
        # definition cross-check
        self.steps = []
        self.clears = []
        self.reads = {}
        self.resets = []

    @property
    def cycle_number(self):
        return len(self.words)

    def channel(self):
        return self.rng.randrange(self.top.NCH_TOP)

    def skew(self, chan):
        return self.unit.skew[chan]

    def cycle(self, access=None, step=None, case=None, expect=None, reset=False):
        """One cycle. access is ("write_skew", chan, raw16), ("read_skew", chan),
        ("clear",), ("read_status",) or ("write_other", address); step is (chan, step)."""
        rng = self.rng
        unit = self.unit
        c = self.cycle_number
        write = read = 0
        address = rng.randrange(1 << 13)
        data = rng.randrange(1 << 32)
        skew_value = 0
        status_bit = unit.read_status_bit()
        pulse = int(unit.sat.pulse)

        kind = access[0] if access else None
        if kind == "write_skew":
            write, address, data = 1, access[1], (data & 0xFFFF0000) | access[2]
        elif kind == "read_skew":
            read, address = 1, access[1]
        elif kind == "clear":
            write, address = 1, STATUS
        elif kind == "read_status":
            read, address = 1, STATUS
        elif kind == "write_other":
            write, address = 1, access[1]
        else:
            assert kind is None, kind
        if read and address == STATUS:
            value = status_bit
        elif read:
            value = skew_value = unit.read_skew(address)
        if expect is not None and (not read or value != expect):
            raise SystemExit(f"model: cycle {c} ({CASES[case - 1] if case else 'no case'}) reads "
                             f"{value if read else 'nothing'}, the case expects {expect}")

        if reset:
            # the bench drives these inputs while the reset holds; none may act
            unit.reset()
            self.resets.append(c)
        else:
            result = unit.cycle(write=(address, data & 0xFFFF) if write and address < 64 else None,
                                step=step, clear=(write == 1 and address == STATUS))
            if result is not None and result[0]:
                self.steps.append((c, result[1]))
            if write and address == STATUS:
                self.clears.append(c)
            if read and address == STATUS:
                self.reads[c] = status_bit

        # without a step, step_ch and step carry any value
        step_valid, step_chan, step_value = (1, step[0], step[1]) if step else \
            (0, rng.randrange(64), rng.randint(-(1 << 23), (1 << 23) - 1))
        if reset and rng.random() < 0.5:
            step_valid, step_chan, step_value = 1, self.channel(), rng.randint(-(1 << 23), (1 << 23) - 1)
        if case:
            self.cases[case] += 1
        word = ((int(reset) << 127) | (write << 126) | (read << 125) | (address << 112) | (data << 80)
                | (step_valid << 79) | (step_chan << 73) | ((step_value & 0xFFFFFF) << 49)
                | (rng.randint(0, 256) << 40) | (rng.randrange(1 << 16) << 24)
                | (pulse << 23) | (status_bit << 22) | (skew_value << 6) | (case or 0))
        self.words.append(word)
        return c

    # -------------------------------------------------------------------------
    # helpers
    # -------------------------------------------------------------------------
    def reset(self, case=None):
        """A reset of 4 to 6 cycles, with random accesses and steps that must not act."""
        for number in range(self.rng.randint(*RESET_CYCLES)):
            access = self.rng.choice([None, ("read_status",), ("clear",), ("read_skew", self.channel()),
                                      ("write_skew", self.channel(), self.rng.randrange(1 << 16))])
            self.cycle(access=access, reset=True, case=case if number == 0 else None)

    def read(self, expect=None, case=None, step=None):
        return self.cycle(("read_status",), step=step, expect=expect, case=case)

    def clear(self, step=None, case=None):
        return self.cycle(("clear",), step=step, case=case)

    def settle(self):
        """Clear the flag with no step pending, and read 0."""
        self.read()
        self.clear()
        self.read(expect=0)
        self.read(expect=0)

    def set_skew(self, chan, value):
        self.cycle(("write_skew", chan, value & 0xFFFF))
        if self.skew(chan) != self.top.sat_skew(self.top.sext(value & 0xFFFF, 16)):
            raise SystemExit(f"model: SKEW[{chan}] holds {self.skew(chan)} after a write of {value}")

    def step_to(self, chan, diff, case, saturated):
        """A step whose difference skew - step is diff; reads in s + 1 and s + 2."""
        step = self.skew(chan) - diff
        self.read(step=(chan, step), case=case)
        self.read(expect=0)
        self.read(expect=int(saturated), case=CASE["first read that returns 1, in cycle s + 2"] if saturated else None)
        self.read(expect=int(saturated))
        self.cycle(("read_skew", chan), expect=self.top.sat_skew(diff) & 0xFFFF)
        return step


# -----------------------------------------------------------------------------
# directed cases
# -----------------------------------------------------------------------------
def directed(st):
    top = st.top
    rng = st.rng
    rail = top.SKEW_MAX
    far = (1 << 23) - 1           # largest step, W=(24,11,12)

    # first cycle after a reset: STATUS reads 0, a saturated step there sets the flag
    st.reset()
    chan = st.channel()
    st.read(expect=0, case=CASE["status read in the first cycle after a reset"],
            step=(chan, -rail - rng.randint(1, 5000)))
    st.read(expect=0)
    st.read(expect=1, case=CASE["first read that returns 1, in cycle s + 2"])
    st.cycle(("read_skew", chan), expect=rail)

    # at the rail and one beyond, up and down
    for _ in range(2):
        chan = st.channel()
        st.settle()
        st.set_skew(chan, rng.randint(-rail, rail))
        st.step_to(chan, rail, CASE["step exactly at +(2^15 - 1)"], False)
        st.step_to(chan, rail + 1, CASE["step one beyond +(2^15 - 1)"], True)
        st.settle()
        st.set_skew(chan, rng.randint(-rail, rail))
        st.step_to(chan, -rail, CASE["step exactly at -(2^15 - 1)"], False)
        st.step_to(chan, -rail - 1, CASE["step one beyond -(2^15 - 1)"], True)
        st.settle()
        st.step_to(chan, st.skew(chan) + far + 1, CASE["step far beyond the upper rail"], True)
        st.settle()
        st.step_to(chan, st.skew(chan) - far, CASE["step far beyond the lower rail"], True)

    # a step dropped by a ring write of its channel: judged against the old value
    for _ in range(2):
        chan = st.channel()
        st.settle()
        st.set_skew(chan, rail - rng.randint(0, 200))
        written = rng.randint(-1000, 1000)
        st.cycle(("write_skew", chan, written & 0xFFFF), step=(chan, -rng.randint(1000, 5000)),
                 case=CASE["saturated step dropped by a ring write of its channel"])
        st.read(expect=0)
        st.read(expect=1)
        st.cycle(("read_skew", chan), expect=written & 0xFFFF)
        st.settle()
        st.set_skew(chan, rng.randint(-1000, 1000))
        step = -rng.randint(1000, 5000)
        st.cycle(("write_skew", chan, rail), step=(chan, step),
                 case=CASE["dropped step within the rail against the old value"])
        st.read(expect=0)
        st.read(expect=0)
        st.read(expect=0)
        st.cycle(("read_skew", chan), expect=rail)
        # the same step against the written value saturates
        st.step_to(chan, rail - step, None, True)

    # clearing write in cycle w against saturated steps in w - 2, w - 1 and w
    for back, case, after in ((2, "clearing write after a saturated step in w - 2", (0, 0, 0)),
                              (1, "clearing write after a saturated step in w - 1, in the cycle of the set", (1, 1, 1)),
                              (0, "clearing write in the cycle w of a saturated step", (0, 1, 1))):
        for _ in range(2):
            chan = st.channel()
            st.settle()
            st.set_skew(chan, -rail)
            saturated = (chan, rng.randint(1, far))
            if back == 0:
                st.clear(step=saturated, case=CASE[case])
            else:
                st.read(step=saturated)
                if back == 2:
                    st.read(expect=0)
                st.clear(case=CASE[case])
            for value in after:
                st.read(expect=value)

    # flag already set: a write in w keeps a step of w - 1 and clears one of w - 2
    for back, value in ((1, 1), (2, 0)):
        chan = st.channel()
        st.settle()
        st.set_skew(chan, rail)
        st.read(step=(chan, -1))
        st.read()
        st.read(expect=1)
        st.read(step=(chan, -rng.randint(1, far)))
        if back == 2:
            st.read(expect=1)
        st.clear(case=CASE["clearing write with the flag set and a step in w - 1"] if back == 1 else None)
        st.read(expect=value)
        st.read(expect=value)

    # only a write to STATUS clears
    chan = st.channel()
    st.settle()
    st.set_skew(chan, rail)
    st.read(step=(chan, -rng.randint(1, 100)))
    st.read()
    for address in OTHER_ADDRESSES:
        st.cycle(("write_other", address), case=CASE["write to another address with the flag set"])
        st.read(expect=1)

    # reset in the cycle of a pending pulse, then the first cycle after it
    chan = st.channel()
    st.settle()
    st.set_skew(chan, -rail)
    st.read(step=(chan, rng.randint(1, far)))
    st.reset(case=CASE["reset in the cycle of a pending pulse"])
    st.cycle(("read_skew", chan), expect=0, case=CASE["skew read in the first cycle after a reset"])
    st.read(expect=0)
    st.read(expect=0)

    # reset in mid-traffic with the flag set and a pulse pending
    chan = st.channel()
    st.set_skew(chan, rail)
    st.read(step=(chan, -rng.randint(1, far)))
    st.read()
    st.read(expect=1, step=(st.channel(), -rng.randint(2 * rail + 1, far)))
    st.reset(case=CASE["reset in mid-traffic with the flag set"])
    st.read(expect=0, step=(chan, -rng.randint(rail + 1, far)),
            case=CASE["saturated step in the first cycle after a reset"])
    st.read(expect=0)
    st.read(expect=1, case=CASE["first read that returns 1, in cycle s + 2"])


# -----------------------------------------------------------------------------
# random traffic
# -----------------------------------------------------------------------------
def random_step(st, chan):
    rng = st.rng
    rail = st.top.SKEW_MAX
    skew = st.skew(chan)
    pick = rng.randrange(100)
    if pick < 70:
        step = rng.randint(-2000, 2000)
    elif pick < 90:
        step = skew - rng.choice((rail, -rail)) - rng.randint(-2, 2)
    elif pick < 97:
        step = rng.randint(-70000, 70000)
    else:
        step = rng.randint(-(1 << 23), (1 << 23) - 1)
    return chan, max(-(1 << 23), min((1 << 23) - 1, step))


def traffic(st, cycles):
    rng = st.rng
    for _ in range(cycles):
        pick = rng.randrange(1000)
        if pick < 1:
            st.reset()
            continue
        chan = st.channel()
        step = random_step(st, chan) if rng.random() < 0.3 else None
        if pick < 60:
            target = chan if step and rng.random() < 0.5 else rng.randrange(64)
            value = rng.choice((rng.randrange(1 << 16), 0x7FFF, 0x8000, 0x8001, 0x0000))
            access = ("write_skew", target, value)
        elif pick < 110:
            access = ("clear",)
        elif pick < 120:
            access = ("write_other", rng.choice(OTHER_ADDRESSES))
        elif pick < 250:
            access = ("read_skew", rng.randrange(64))
        elif pick < 950:
            access = ("read_status",)
        else:
            access = None
        st.cycle(access, step=step)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--model", required=True, help="folder holding the patched tpe_model package")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000, help="cycles of random traffic")
    args = parser.parse_args()

    sys.path.insert(0, os.path.abspath(args.model))
    from tpe_model import top  # noqa: E402

    rng = random.Random(args.seed)
    st = Stream(top, rng)
    directed(st)
    traffic(st, args.cycles)
    directed(st)

    # the cycle-by-cycle model must agree with the definition
    want = top.skew_sat_reads(st.steps, st.clears, st.reads, st.resets)
    if want != st.reads:
        wrong = sorted(c for c in want if want[c] != st.reads[c])
        raise SystemExit(f"model: STATUS[9] reads differ from the definition in cycles {wrong[:10]}")
    missing = [CASES[n - 1] for n in range(1, len(CASES) + 1) if st.cases[n] == 0]
    if missing:
        raise SystemExit(f"vectors hold no case of: {', '.join(missing)}")
    if len(st.words) > WORDS_MAX:
        raise SystemExit(f"{len(st.words)} vectors, the bench holds {WORDS_MAX:,}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as f:
        f.write(f"// generated by tests/eco3/gen_sat_vectors.py --seed {args.seed} --cycles {args.cycles}\n")
        f.write(f"{len(st.words):032x}\n")
        f.writelines(f"{word:032x}\n" for word in st.words)
    saturated = len(st.steps)
    dropped = sum(1 for _, d in st.steps if d)
    ones = sum(st.reads.values())
    print(f"{args.out}: {len(st.words)} cycles, {saturated} saturated steps ({dropped} dropped), "
          f"{len(st.clears)} clearing writes, {len(st.reads)} STATUS reads ({ones} of 1), "
          f"{len(st.resets)} reset cycles")
    for number, name in enumerate(CASES, 1):
        print(f"case {number:2d} {st.cases[number]:4d}  {name}")


if __name__ == "__main__":
    main()
