# =============================================================================
# stim.py  Partition stimulus, its model run and its vector files
# =============================================================================
"""A partition test case: ADC pulses, ring accesses, sync, resets, evt_ready.

Bench cycle numbering.  Cycle c is the clk_smp period after edge c; edge 1 is
the first edge after the first release of rst_smp_n.  The bench drives, just
after edge c-1, the ADC words captured at edge c (sample c while no preset or
reset has moved tsc), the sync_in level sampled at edge c, and evt_ready for
cycle c-1's successor, so that evt_ready of cycle c is set after edge c.

ADC words.  x(ch, c) = clamp(ped(ch, c) + delta, 0, 1023), where delta is
(amp * tmpl[k] + 128) >>> 8 for the latest pulse of that channel, started at
cycle c - k, while 0 <= k < TMPL_LEN, else 0.  A train repeats its template
every TMPL_LEN samples (k taken modulo TMPL_LEN) until the channel's next pulse
or train.  Templates are W=(12,11,0) integers; with amp = 256 a template gives
its own values.

Ring accesses run one at a time in list order.  An access starts at the first
clk_ring edge after cycle `start` and after the previous access's response,
and its response must arrive by cycle `deadline`.  The model applies a write
(or takes a read) at one cycle inside [start + RING_MIN_CYCLES, deadline];
the case is accepted only when every such choice gives the same result.
"""

import math
from dataclasses import dataclass

from . import words as w
from .part import Partition, TIMING_SWEEP, expected_order

TMPL_LEN = 64
TMPL_COUNT = 32
RING_MIN_CYCLES = 7          # one clk_ring period (7.75 clk_smp periods) less a margin
RING_SLOT = 60               # clk_smp cycles allowed for one access in a group
RING_SINGLE = 120            # deadline of a lone access after its start

# control record kinds (bits [159:156] of a control word)
K_END = 0x0
K_WRITE = 0x1
K_READ = 0x2
K_READ_RANGE = 0x3
K_WRITE_NORESP = 0x4
K_FORWARD = 0x5
K_READ_EITHER = 0x6
K_PAIR = 0x7
K_READY = 0x8
K_SYNC = 0x9
K_RESET_SMP = 0xA
K_RESET_RING = 0xB
K_IDLE_HORIZON = 0xC
K_RESET_BOTH = 0xD
K_TEST_READ = 0xE
K_READ_AFTER = 0xF

# stimulus record kinds (bits [63:60])
S_END = 0xF
S_PULSE = 0x1
S_PED = 0x2
S_TRAIN = 0x3

# expected-event flags (bits [99:96] of the event record)
E_OPTIONAL = 0x1
E_LATENCY = 0x2
E_ALT = 0x4                  # the alternative T in bits [143:100] is accepted too
LATENCY_MAX = 105            # cycles from edge c to evt_valid, evt_ready high, pulses 128 apart


# ---------------------------------------------------------------------------
# pulse templates
# ---------------------------------------------------------------------------
def _sipm(phase, rise, decay, length=TMPL_LEN):
    """Peak-normalised pulse, 256 = peak, sampled at k - phase, tapered to exactly 0 at sample 30."""
    vals = []
    for k in range(length):
        t = k - phase
        if t <= 0 or k >= 30:
            vals.append(0)
            continue
        taper = min(1.0, (30 - k) / 10.0)
        vals.append((1.0 - math.exp(-t / rise)) * math.exp(-t / decay) * taper)
    peak = max(vals)
    return [int(round(256 * v / peak)) for v in vals]


# pedestals around the template of the saturated fine time: before it, and from its k = 3 on
FINE_SAT_PED = 500
FINE_SAT_SHIFT = 4


def _fine_sat():
    b0 = FINE_SAT_PED << 8
    x1 = w.base_round(w.base_update(b0, 0, FINE_SAT_SHIFT)) + 20
    b2 = w.base_update(w.base_update(b0, 0, FINE_SAT_SHIFT), x1, FINE_SAT_SHIFT)
    return [-FINE_SAT_PED, x1 - FINE_SAT_PED, 1023 - FINE_SAT_PED], w.base_round(b2) + 20


def _pad(vals):
    vals = list(vals)
    return vals + [0] * (TMPL_LEN - len(vals))


def build_templates():
    t = []
    # 0..7: fast pulse at eight sub-sample phases
    for i in range(8):
        t.append(_sipm(i / 8.0, 0.8, 4.0))
    # 8..15: slower pulse at eight phases
    for i in range(8):
        t.append(_sipm(i / 8.0, 1.6, 7.0))
    # 16: DR-07, s = 0, 500, 800, 700 then back to 0
    t.append(_pad([500, 800, 700, 500, 300, 150, 60, 20]))
    # 17: DR-08, x(n_t) = 420 on a flat 100
    t.append(_pad([320, 500, 400, 250, 150, 80, 30, 10]))
    # 18: late crossing: ramp for 31 samples, then back (crossing at n_t + 30 with D = 14)
    t.append(_pad([30 + 10 * k for k in range(31)]))
    # 19: search without crossing: ramp for 32 samples (y >= 0 throughout with D = 14, f near 1)
    t.append(_pad([30 + 10 * k for k in range(32)]))
    # 20: one sample above threshold after one at threshold: y(n_t) < 0 with D = 1, f = 0.5
    t.append(_pad([20, 30]))
    # 21: pulse with an undershoot tail
    t.append(_pad([200, 400, 300, 150, 40, -30, -40, -30, -20, -10]))
    # 22: two samples above threshold, y(n_t) < 0 with D = 1, f = 0.5
    t.append(_pad([20, 30, 35, 10]))
    # 23: large pulse reaching energy saturation
    t.append(_pad([900] * 20 + [400, 100]))
    # 24: pulse with a negative energy sum (deep undershoot inside the window)
    t.append(_pad([60, 40, -200, -300, -300, -300, -250, -200, -150, -100, -50]))
    # 25: y(n_t) = 0 exactly with D = 1, f = 0.5, then a crossing: fine time 0
    t.append(_pad([20, 40, 10]))
    # 26: a second rising edge 12 samples after the first, while the channel is busy
    t.append(_pad([500, 800, 700, 500, 300, 150, 60, 20, 0, 0, 0, 0, 500, 800, 700, 500, 300, 150, 60, 20]))
    # 27: a signal toggling around the threshold: a rising edge every other sample
    t.append([50 if k % 2 else 0 for k in range(TMPL_LEN)])
    # 28: one sample of 50 after one of 0: a rising edge at k = 1
    t.append(_pad([0, 50]))
    # 29: above threshold from k = 0 on: s = 30, 30, then 900 to k = 15, 800 to k = 50, then back.
    # With D = 14 and f near 1, y >= 0 up to k = 15 and y(16) < 0, so a trigger at any k in 1..15
    # gives the crossing at k = 15, and L = 32 gives the energy 16383 from any of them.
    t.append(_pad([30, 30] + [900] * 14 + [800] * 35 + [600, 400, 200, 100, 50]))
    # 30: fine time at its saturation on a pedestal of FINE_SAT_PED, baseline exact, shift 4, D = 2,
    # f = 255/256: s = -500, 20, s(n_t), 20 gives y0 >= 8191 raw and y1 = -1 raw, so q13 = 8191
    t.append(_pad(_fine_sat()[0]))
    # 31: 27 with four low samples at its end: a channel that retriggers every 3 or 4 samples has a
    # free sample at or below threshold in each repeat, which restarts its run; the last sample, 20,
    # makes y(n_t) of the first trigger of the next repeat negative with D = 2 and f = 1/8
    t.append([50 if k % 2 and k < 60 else 20 if k == TMPL_LEN - 1 else 0 for k in range(TMPL_LEN)])
    while len(t) < TMPL_COUNT:
        t.append([0] * TMPL_LEN)
    for tm in t:
        assert len(tm) == TMPL_LEN and all(-2048 <= v < 2048 for v in tm)
    return t


TEMPLATES = build_templates()
T_DR07 = 16
T_DR08 = 17
T_LATE = 18
T_RAMP = 19
T_NEG1 = 20
T_UNDERSHOOT = 21
T_NEG2 = 22
T_BIG = 23
T_NEGSUM = 24
T_ZERO_Y = 25
T_DOUBLE = 26
T_TOGGLE = 27
T_SPIKE = 28
T_RETRIG = 29
T_FINE_SAT = 30
T_TOGGLE_GAP = 31
FINE_SAT_PED_AFTER = _fine_sat()[1]


def pulse_delta(tmpl, amp, k):
    return (amp * TEMPLATES[tmpl][k] + 128) >> 8


# ---------------------------------------------------------------------------
# the case
# ---------------------------------------------------------------------------
@dataclass
class RingOp:
    kind: int
    start: int
    deadline: int
    addr: int = 0
    data: int = 0
    mask: int = 0xFFFFFFFF
    hop: int = 0
    word: int = 0            # K_FORWARD: the whole ring word presented
    note: str = ""
    multi: str = ""          # K_READ whose value may differ with the access's timing: "either" or "range"
    test_reset: bool = False  # K_READ sent in the first clk_ring cycle after a rst_n pulse with test_mode high
    after_reset: tuple = None  # K_READ after a write and a clk_smp reset: (value if the write came before, after)


class Scenario:
    def __init__(self, name, cycles, nch=w.NCH, ped=100):
        self.name = name
        self.cycles = cycles
        self.nch = nch
        self.ped0 = [ped] * nch
        self.peds = []           # (cycle, ch, value)
        self.pulses = []         # (cycle, ch, tmpl, amp)
        self.trains = []         # (cycle, ch, tmpl, amp): the template repeated until the next pulse or train
        self.ops = []            # RingOp, in issue order
        self.timed = []          # (cycle, kind, value)
        self.comment = []

    # stimulus
    def pulse(self, cycle, ch, tmpl, amp=256):
        self.pulses.append((cycle, ch, tmpl, amp))

    def train(self, cycle, ch, tmpl, amp=256):
        self.trains.append((cycle, ch, tmpl, amp))

    def set_ped(self, cycle, ch, value):
        self.peds.append((cycle, ch, value))

    # ring
    def write(self, addr, data, start, deadline=None, note=""):
        self.ops.append(RingOp(K_WRITE, start, deadline or start + RING_SINGLE, addr, data, note=note))

    def read(self, addr, start, deadline=None, mask=0xFFFFFFFF, note="", multi=""):
        """Read whose expected value the model fills in; `multi` allows two values or a range."""
        self.ops.append(RingOp(K_READ, start, deadline or start + RING_SINGLE, addr, None, mask,
                               note=note, multi=multi))

    def read_after_reset(self, addr, start, before, after, deadline=None, note=""):
        """Read after a write and a clk_smp reset: `before` if the write was done before the reset,
        `after` if it waited for the release; the bench tells them apart by the write's response."""
        self.ops.append(RingOp(K_READ, start, deadline or start + RING_SINGLE, addr, None, note=note,
                               multi="either", after_reset=(before, after)))

    def read_test_reset(self, addr, start, deadline=None, note=""):
        """Read presented at the first clk_ring edge after a 20 ns rst_n pulse, test_mode high."""
        self.ops.append(RingOp(K_READ, start, deadline or start + RING_SINGLE, addr, None, note=note,
                               test_reset=True))

    def read_range(self, addr, start, deadline=None, note=""):
        self.ops.append(RingOp(K_READ_RANGE, start, deadline or start + RING_SINGLE, addr, None, note=note))

    def write_noresp(self, addr, data, start, note=""):
        self.ops.append(RingOp(K_WRITE_NORESP, start, start, addr, data, note=note))

    def forward(self, word, start, note=""):
        self.ops.append(RingOp(K_FORWARD, start, start + RING_SINGLE, word=word, note=note))

    def pair(self, addr, data, second, start, note=""):
        """A write, and in the next clk_ring cycle a second word that meets the held access."""
        self.ops.append(RingOp(K_PAIR, start, start + RING_SINGLE, addr, data, word=second, note=note))

    def group(self, writes, start, per=RING_SLOT):
        """Back-to-back writes [(addr, data)], all due by start + per * len."""
        deadline = start + per * max(1, len(writes))
        for addr, data in writes:
            self.write(addr, data, start, deadline)
        return deadline

    # timed controls
    def ready(self, cycle, value):
        self.timed.append((cycle, K_READY, value))

    def sync(self, cycle):
        self.timed.append((cycle, K_SYNC, 0))

    def reset_smp(self, cycle, edges, still=False):
        """rst_smp_n for 20 ns over `edges` clk_smp edges; with `still`, over none, the clock held low
        in the cycle after edge `cycle`."""
        self.timed.append((cycle, K_RESET_SMP, (1 << 16) if still else edges))

    def reset_ring(self, cycle, length_ps=20000):
        self.timed.append((cycle, K_RESET_RING, length_ps))

    def reset_both(self, cycle, edges, still=False):
        self.timed.append((cycle, K_RESET_BOTH, (1 << 16) if still else edges))

    def idle_horizon(self, cycle):
        self.timed.append((cycle, K_IDLE_HORIZON, 0))

    # ADC words, per channel, index = cycle; a pulse ends where the next pulse of its channel starts
    def adc(self):
        n = self.cycles + 2
        ped = [[v] * n for v in self.ped0]
        for c, ch, v in sorted(self.peds):
            for i in range(max(c, 0), n):
                ped[ch][i] = v
        x = [row[:] for row in ped]
        starts = {}
        for c, ch, tm, amp in self.pulses + self.trains:
            starts.setdefault(ch, []).append(c)
        for ch in starts:
            if len(set(starts[ch])) != len(starts[ch]):
                raise ValueError(f"{self.name}: two pulses start together on channel {ch}")
            starts[ch].sort()
        for c, ch, tm, amp in self.pulses:
            later = [s for s in starts[ch] if s > c]
            stop = min(c + TMPL_LEN, later[0] if later else n, n)
            for i in range(c, stop):
                x[ch][i] = ped[ch][i] + pulse_delta(tm, amp, i - c)
        for c, ch, tm, amp in self.trains:
            later = [s for s in starts[ch] if s > c]
            stop = min(later[0] if later else n, n)
            delta = [pulse_delta(tm, amp, k) for k in range(TMPL_LEN)]
            for i in range(c, stop):
                x[ch][i] = ped[ch][i] + delta[(i - c) % TMPL_LEN]
        for ch in range(self.nch):
            x[ch] = [max(0, min(1023, v)) for v in x[ch]]
        return x


# ---------------------------------------------------------------------------
# model run
# ---------------------------------------------------------------------------
@dataclass
class Result:
    delivered: list
    reads: dict              # op index -> value (K_READ) or (lo, hi) (K_READ_RANGE)
    part: Partition
    pulses_in: int
    tsc_trace: list


def _apply_cycles(sc, mode):
    """Cycle at which each ring access acts in the model: 'early' or 'late' in its window.

    Accesses act in list order, at least RING_MIN_CYCLES apart.  A write without a
    response acts early in the early mode and never in the late one."""
    n = len(sc.ops)
    early = [None] * n
    prev = -RING_MIN_CYCLES
    for i, op in enumerate(sc.ops):
        if op.kind == K_FORWARD:
            continue
        early[i] = max(op.start, prev) + RING_MIN_CYCLES
        prev = early[i]
    late = [None] * n
    nxt = None
    for i in range(n - 1, -1, -1):
        op = sc.ops[i]
        if op.kind in (K_FORWARD, K_WRITE_NORESP):
            continue
        late[i] = op.deadline if nxt is None else min(op.deadline, nxt - RING_MIN_CYCLES)
        nxt = late[i]
        if late[i] < early[i]:
            raise ValueError(f"{sc.name}: ring access {i} {op} has no room in its window")
    return early if mode == "early" else late


def run_model(sc, timing, mode, sync_offset=0, walk_fill=None):
    x = sc.adc()
    part = Partition(nch=sc.nch, timing=timing, walk_fill=walk_fill)
    apply_at = _apply_cycles(sc, mode)
    pending = sorted((c, i) for i, c in enumerate(apply_at) if c is not None)
    ready_at = {}
    sync_at = set()
    reset_at = {}
    for c, kind, v in sc.timed:
        if kind == K_READY:
            ready_at[c] = v
        elif kind == K_SYNC:
            sync_at.add(c + sync_offset)
        elif kind in (K_RESET_SMP, K_RESET_BOTH):
            reset_at[c] = v
    reads = {}
    tsc_trace = [0] * (sc.cycles + 2)
    ready = 1
    c = 0
    while c < sc.cycles:
        c += 1
        # ring accesses due by this cycle; one that falls in a reset acts after it
        while pending and pending[0][0] <= c:
            _, i = pending.pop(0)
            op = sc.ops[i]
            if op.kind in (K_WRITE, K_WRITE_NORESP, K_PAIR):
                part.write(op.addr, op.data)
            else:
                reads[i] = part.read(op.addr)
        if c in ready_at:
            ready = ready_at[c]
        samples = [x[ch][c] for ch in range(sc.nch)]
        if c in reset_at:
            part.step(samples, sync=c in sync_at, ready=False)
            tsc_trace[c] = part.tsc
            # bit 16: the clock held still over the pulse, so that no edge falls inside it
            part.hold_reset(reset_at[c] & 0xFFFF)
            # evt_ready keeps its schedule through the reset
            for k in range(c + 1, part.cycle + 1):
                if k in ready_at:
                    ready = ready_at[k]
            c = part.cycle
            continue
        part.step(samples, sync=c in sync_at, ready=bool(ready))
        tsc_trace[c] = part.tsc
    return Result(part.delivered, reads, part, len(sc.pulses), tsc_trace)


def tsc_window(sc, result, op_index):
    """tsc at the two ends of a TSC read's window (the bench compares modulo 2^32)."""
    op = sc.ops[op_index]
    return result.tsc_trace[op.start + RING_MIN_CYCLES], result.tsc_trace[op.deadline]


def evaluate(sc, sync_offset=0, sweep=TIMING_SWEEP, allow_optional=False, walk_either=False):
    """Run every timing corner; return the first run, the optional-event set and the read values.

    The read values map each K_READ op to the sorted list of values that the corners
    give.  Raises ValueError when the corners disagree on a mandatory result.  With
    allow_optional, events that only some corners deliver are optional, and the first
    run is a corner that delivers every one of them.

    With walk_either, an event whose walk read falls inside the window of a table write
    to its entry may take the entry from before or after the write: the corners must
    agree on every event's channel, crossing, energy and place in the order, and may
    give two values of T, which differ in the walk entry alone.  base.alt_t maps such an
    event (by id) to its other T."""
    if walk_either and allow_optional:
        raise ValueError("walk_either and allow_optional do not go together")
    runs = []
    for timing in sweep:
        for mode in ("early", "late"):
            if mode == "late" and not sc.ops:
                continue
            runs.append(((timing, mode), run_model(sc, timing, mode, sync_offset)))
    def sig(ev):
        return (ev.ch, ev.crossing, ev.energy) if walk_either else (ev.ch, ev.t, ev.energy)

    if allow_optional:
        # the expected list is that of a corner whose events include every other corner's
        every = set().union(*({sig(e) for e in r.delivered} for _, r in runs))
        widest = [k for k, (_, r) in enumerate(runs) if {sig(e) for e in r.delivered} == every]
        if not widest:
            raise ValueError(f"{sc.name}: no timing corner gives every event of the others")
        runs.insert(0, runs.pop(widest[0]))
    base_key, base = runs[0]

    base_list = [sig(e) for e in base.delivered]
    base_set = set(base_list)
    optional = set()
    for key, r in runs[1:]:
        lst = [sig(e) for e in r.delivered]
        if lst != base_list:
            if not allow_optional:
                raise ValueError(f"{sc.name}: events differ between {base_key} and {key}: "
                                 f"{_first_diff(base_list, lst)}")
            optional |= base_set.symmetric_difference(set(lst))
    values = {}
    for i, op in enumerate(sc.ops):
        if op.kind != K_READ:
            continue
        vals = sorted({r.reads[i] for _, r in runs if i in r.reads})
        if not vals:
            raise ValueError(f"{sc.name}: read {op} never acts")
        if len(vals) > 1 and op.multi == "":
            raise ValueError(f"{sc.name}: read {i} {op} gives {[hex(v) for v in vals]} over the corners")
        if len(vals) > 2 and op.multi == "either":
            raise ValueError(f"{sc.name}: read {i} {op} gives more than two values")
        values[i] = vals
    if optional:
        missing = optional - base_set
        if missing:
            raise ValueError(f"{sc.name}: events only in other corners: {sorted(missing)[:4]}")
        for key, r in runs:
            lst = [sig(e) for e in r.delivered if sig(e) not in optional]
            mand = [s for s in base_list if s not in optional]
            if lst != mand:
                raise ValueError(f"{sc.name}: mandatory events differ in {key}")
    base.alt_t = {}
    if walk_either:
        for k, e in enumerate(base.delivered):
            times = {r.delivered[k].t for _, r in runs}
            raws = {r.delivered[k].walk_raw for _, r in runs}
            if len(times) > 2:
                raise ValueError(f"{sc.name}: event of channel {e.ch} at crossing {e.crossing:#x} takes "
                                 f"{len(times)} values of T over the corners")
            if len(times) == 2:
                if len(raws) != 2:
                    raise ValueError(f"{sc.name}: two values of T from one walk entry")
                base.alt_t[id(e)] = (times - {e.t}).pop()
    base.values = values
    return base, optional


def _first_diff(a, b):
    for i, (p, q) in enumerate(zip(a, b)):
        if p != q:
            return f"index {i}: {p} vs {q}"
    return f"lengths {len(a)} vs {len(b)}"


def check_order(events):
    """The delivered events are in the specification's order."""
    exp = expected_order(events, origin=events[0].t if events else None)
    return [e.key() for e in exp] == [e.key() for e in events]


# ---------------------------------------------------------------------------
# vector files
# ---------------------------------------------------------------------------
def header(cmd):
    return [f"// generated by `{cmd}`; do not edit"]


def stim_lines(sc):
    recs = []
    for c, ch, tm, amp in sc.pulses:
        recs.append((c, 0, (S_PULSE << 60) | (c << 32) | (ch << 28) | (tm << 22) | (amp << 10)))
    for c, ch, tm, amp in sc.trains:
        recs.append((c, 0, (S_TRAIN << 60) | (c << 32) | (ch << 28) | (tm << 22) | (amp << 10)))
    for ch, v in enumerate(sc.ped0):
        recs.append((0, 1, (S_PED << 60) | (ch << 28) | v))
    for c, ch, v in sc.peds:
        recs.append((c, 1, (S_PED << 60) | (c << 32) | (ch << 28) | v))
    recs.sort()
    lines = [f"{r:016x}" for _, _, r in recs]
    lines.append(f"{S_END << 60:016x}")
    return lines


def forwarded(word):
    """A ring word as a node passes it on when it is not its own."""
    op = (word >> 48) & 3
    hop = (word >> 45) & 7
    if op in (1, 2) and hop != 0:
        return (word & ~(7 << 45)) | (((hop - 1) & 7) << 45)
    return word


def ctl_word(kind, start, deadline, aux=0, addr=0, data=0, mask=0):
    return ((kind << 156) | ((start & 0xFFFFFFF) << 128) | ((deadline & 0xFFFFFFF) << 100)
            | ((aux & 0xF) << 96) | ((addr & 0xFFFF) << 80) | ((data & 0xFFFFFFFF) << 32)
            | (mask & 0xFFFFFFFF))


def ctl_lines(sc, result):
    lines = []
    for i, op in enumerate(sc.ops):
        if op.kind == K_FORWARD:
            # [99:50] word presented on ring_in, [49:0] word expected on ring_out
            rec = (op.kind << 156) | ((op.start & 0xFFFFFFF) << 128) | ((op.deadline & 0xFFFFFFF) << 100)
            rec |= (op.word << 50) | forwarded(op.word)
            lines.append(f"{rec:040x}")
        elif op.kind == K_PAIR:
            # [99:50] the write, [49:0] the word that follows it
            first = (1 << 48) | (op.addr << 32) | op.data
            rec = (op.kind << 156) | ((op.start & 0xFFFFFFF) << 128) | ((op.deadline & 0xFFFFFFF) << 100)
            rec |= (first << 50) | op.word
            lines.append(f"{rec:040x}")
        elif op.kind == K_READ and op.test_reset:
            vals = result.values[i]
            if len(vals) != 1:
                raise ValueError(f"{sc.name}: read {i} {op} after a test-mode reset gives {len(vals)} values")
            lines.append(f"{ctl_word(K_TEST_READ, op.start, op.deadline, 0, op.addr, vals[0], op.mask):040x}")
        elif op.kind == K_READ and op.after_reset is not None:
            if not set(result.values[i]) <= set(op.after_reset):
                raise ValueError(f"{sc.name}: read {i} {op} gives {[hex(v) for v in result.values[i]]}")
            before, after = op.after_reset
            lines.append(f"{ctl_word(K_READ_AFTER, op.start, op.deadline, 0, op.addr, before, after):040x}")
        elif op.kind == K_READ:
            vals = result.values[i]
            if len(vals) == 1:
                lines.append(f"{ctl_word(K_READ, op.start, op.deadline, 0, op.addr, vals[0], op.mask):040x}")
            elif op.multi == "either":
                lines.append(f"{ctl_word(K_READ_EITHER, op.start, op.deadline, 0, op.addr, vals[0], vals[-1]):040x}")
            else:
                lines.append(f"{ctl_word(K_READ_RANGE, op.start, op.deadline, 0, op.addr, vals[0], vals[-1]):040x}")
        elif op.kind == K_READ_RANGE:
            lo, hi = tsc_window(sc, result, i)
            lines.append(f"{ctl_word(op.kind, op.start, op.deadline, 0, op.addr, lo, hi):040x}")
        else:
            lines.append(f"{ctl_word(op.kind, op.start, op.deadline, 0, op.addr, op.data, 0):040x}")
    for c, kind, v in sorted(sc.timed):
        lines.append(f"{ctl_word(kind, c, c, 0, 0, v, 0):040x}")
    # the end record carries the NCH that the case was made for
    lines.append(f"{ctl_word(K_END, sc.cycles, sc.cycles, 0, 0, sc.nch, 0):040x}")
    return lines


EXP_DIGITS = 36


def exp_lines(events, optional, latency=frozenset(), alt_t=None):
    """{alt_t[43:0], flags[3:0], crossing[31:0], 2'b0, channel[3:0], T[43:0], energy[13:0]}.

    Flags: bit 96 optional, bit 97 latency check, bit 98 the alternative T is accepted too.
    The channel field is four bits wide at every NCH."""
    lines = []
    for e in events:
        flag = E_OPTIONAL if (e.ch, e.t, e.energy) in optional else 0
        if id(e) in latency:
            flag |= E_LATENCY
        alt = (alt_t or {}).get(id(e))
        if alt is not None:
            flag |= E_ALT
        rec = ((alt or 0) << 100) | (flag << 96) | (e.crossing << 64) | (e.ch << 58) | (e.t << 14) | e.energy
        lines.append(f"{rec:0{EXP_DIGITS}x}")
    lines.append("f" * EXP_DIGITS)
    return lines


def template_lines():
    return [f"{v & 0xFFF:03x}" for tm in TEMPLATES for v in tm]
