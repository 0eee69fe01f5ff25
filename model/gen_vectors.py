#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py  Generator of the partition testbench's cases
# =============================================================================
"""Writes tests/cases/part/ from the reference model, for the NCH of tpe_model.words.

templates.hex     pulse templates, TMPL_COUNT x TMPL_LEN words W=(12,11,0)
NAME_stim.hex     ADC pulses, pulse trains and pedestal changes of run NAME
NAME_ctl.hex      ring accesses (with the model's read values), evt_ready, sync_in, resets;
                  the end record carries the NCH that the case is made for
NAME_exp.hex      events out of the partition in order:
                  {alt_t[43:0], flags[3:0], crossing[31:0], 2'b0, channel[3:0], T[43:0], energy[13:0]}

Every case runs through the model with each ring access acting early and late
in its window, and at each corner of the latencies that the specification only
bounds (the request's load cycle and the free cycle n_e of each kind of pulse),
and is written only when all of them agree on every event and every read that
must have one value.  In the runs of random traffic a pulse whose result
depends on those latencies is left out, and the stimulus file says how many.
Around a reset, an event that some corners deliver before the reset wipes it
is marked optional.  In walk_write an event whose walk read falls in the window
of a table write to its entry carries both values of T, from before and after
the write.

    python3 model/gen_vectors.py            write the files
    python3 model/gen_vectors.py --check    compare with the committed files
    python3 model/gen_vectors.py NAME ...   only these runs
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

from tpe_model import words as w  # noqa: E402
from tpe_model import stim as S  # noqa: E402
from tpe_model.part import DEFAULT_TIMING, TIMING_SWEEP  # noqa: E402

OUT = os.path.normpath(os.path.join(HERE, "..", "tests", "cases", "part"))
CMD = "python3 model/gen_vectors.py"

NCH = w.NCH
CHANS = range(NCH)
RST_EDGES = 3                # clk_smp edges inside a 20 ns rst_smp_n pulse that ends just after an edge
TMPL_GAP = 64                # a template is over 64 samples after it starts
PERIOD = 128                 # shortest pulse spacing per channel
MAX_RECORDS = 4096           # size of each of the bench's case memories
CTRL_ON = 0x41               # enable, shift 4
CFD_RESET = 0x480            # f = 0.5, D = 4
WIN_RESET = 0x1002           # L = 16, P = 2
LOST = 4
TMO = 5
BASE = 6
ACCEPT_END = 17              # an accepted pulse frees its channel by t_g + 17


def ch_addr(ch, reg):
    return ch * 8 + reg


def walk_addr(ch, b):
    return 0x1000 + ch * 256 + b


# ---------------------------------------------------------------------------
# shared pieces of a case
# ---------------------------------------------------------------------------
def config(sc, start, writes, walk):
    """Walk entries, then configuration writes, back to back; returns the deadline.

    Every entry that an event of the run reads is written before a channel is enabled."""
    ops = []
    for (ch, b), raw in sorted((walk or {}).items()):
        ops.append((walk_addr(ch, b), raw))
    ops += list(writes)
    return sc.group(ops, start)


def reads(sc, addrs, start, mask=0xFFFFFFFF, multi=""):
    deadline = start + S.RING_SLOT * max(1, len(addrs))
    for a in addrs:
        sc.read(a, start, deadline, mask=mask, multi=multi)
    return deadline


def counters(sc, chans, start):
    return reads(sc, [ch_addr(ch, r) for ch in chans for r in (LOST, TMO)], start)


def walk_random(seed):
    rnd = random.Random(seed)

    def value(key):
        r = rnd.random()
        if r < 0.05:
            return 0x8000                  # raw -32768, read as -32767
        if r < 0.10:
            return 0x7FFF
        if r < 0.15:
            return 0x8001
        return rnd.randrange(-32767, 32768) & 0xFFFF
    return value


def full_rate(sc, start, rounds, rnd, amps, tmpls=range(16), chans=CHANS, skip=None):
    """Every channel every 128 samples from a random phase; none that start inside `skip`."""
    phase = {ch: rnd.randrange(PERIOD) for ch in chans}
    for r in range(rounds):
        for ch in chans:
            c = start + r * PERIOD + phase[ch]
            tm = rnd.choice(list(tmpls))
            amp = rnd.choice(amps)
            if skip is None or not skip[0] <= c < skip[1]:
                sc.pulse(c, ch, tm, amp)
    return start + rounds * PERIOD + PERIOD


def crossing_event(tmpl, amp, cfd=CFD_RESET, ped=100):
    """Crossing offset from a pulse's start and fine time of a lone pulse, with CH_CFD = cfd."""
    from tpe_model.part import Partition
    p = Partition(walk_fill=0)
    flat = [ped] * NCH
    for _ in range(300):
        p.step(flat)
    p.write(ch_addr(0, 0), CTRL_ON)
    p.write(ch_addr(0, 2), cfd)
    for _ in range(20):
        p.step(flat)
    tsc0 = p.tsc + 1
    for k in range(S.TMPL_LEN + 200):
        x = list(flat)
        if k < S.TMPL_LEN:
            x[0] = max(0, min(1023, ped + S.pulse_delta(tmpl, amp, k)))
        p.step(x)
    assert len(p.delivered) == 1
    return p.delivered[0].crossing - tsc0, p.delivered[0].fine


def crossing_offset(tmpl, amp, cfd=CFD_RESET, ped=100):
    """Cycles from a pulse's start to its crossing sample, with CH_CFD = cfd."""
    return crossing_event(tmpl, amp, cfd, ped)[0]


# ---------------------------------------------------------------------------
# runs
# ---------------------------------------------------------------------------
def build_workload(walk):
    """Every channel pulsing every 128 samples for 20,000 cycles."""
    sc = S.Scenario("workload", 0)
    rnd = random.Random(11)
    cfg = [(ch_addr(ch, 0), CTRL_ON) for ch in CHANS] + [(0x100, 7)]
    t = config(sc, 200, cfg, walk) + 50
    t = full_rate(sc, t, 20000 // PERIOD, rnd, [200, 450, 700])
    t += 300
    sc.idle_horizon(t - 20)
    t = counters(sc, CHANS, t)
    sc.cycles = t + 50
    return sc


def build_latest(walk):
    """All channels cross at n_t + 30 together, L = 32, P = 0, D = 14, every 128 samples."""
    rounds = 24
    sc = S.Scenario("latest", 0)
    cfg = []
    for ch in CHANS:
        cfg += [(ch_addr(ch, 2), 0xE00 | 0xFF), (ch_addr(ch, 3), (32 << 8) | 0), (ch_addr(ch, 0), CTRL_ON)]
    cfg.append((0x100, 6))
    t = config(sc, 200, cfg, walk) + 50
    rnd = random.Random(12)
    for r in range(rounds):
        for ch in CHANS:
            sc.pulse(t + r * PERIOD, ch, S.T_LATE, rnd.choice([236, 246, 256]))
    # the last channel is granted at n_t + 30 + LAT_REL + NCH - 1 and is free by its t_g + 17:
    # a rising edge there triggers
    t += rounds * PERIOD
    free = 30 + w.LAT_REL + NCH - 1 + ACCEPT_END
    for ch in CHANS:
        sc.pulse(t - PERIOD + free, ch, S.T_DR07, 256)
    t += PERIOD + 300
    t = counters(sc, CHANS, t)
    sc.cycles = t + 50
    return sc


# sorting queue filled in reverse T order across the wrap: channel c crosses one sample after
# channel c - 1, and its walk entry is REV_STEP larger, so every event goes ahead of the ones held
REV_AMP = 640
REV_TMPL = 0
REV_STEP = 4700
REV_BASE = -28000
REV_AT = []


def build_wrap(walk):
    """DR-02: tsc preset to 2^32 - 5,000, every channel at full rate across the wrap; the sorting
    queue filled in reverse T order with keys on both sides of the wrap."""
    sc = S.Scenario("wrap", 0)
    preset = (1 << 32) - 5000
    t = sc.group([(0x101, preset), (0x102, 1)], 200)
    sync = t + 20
    sc.sync(sync)
    sc.read_range(0x103, t + 40)
    sc.read(0x102, t + 40 + S.RING_SINGLE)
    t += 40 + 2 * S.RING_SINGLE
    cfg = [(ch_addr(ch, 0), CTRL_ON) for ch in CHANS] + [(0x100, 7)]
    t = config(sc, t, cfg, walk) + 50
    # tsc of cycle c is preset + c - sync. Channel 0 of the first burst crosses at tsc 2^32 + x, with x
    # chosen so that its T = x * 2^12 + fine - REV_BASE lies in [1, 2^12] past the wrap; channel
    # NCH - 1's T is (NCH - 1) * (REV_STEP - 2^12) smaller, before the wrap
    off, fine = crossing_event(REV_TMPL, REV_AMP)
    x = -((fine - REV_BASE - 1) // w.FINE_ONE)
    burst = sync + 5000 + x - off
    REV_AT[:] = [burst]
    rnd = random.Random(13)
    skip = (burst - TMPL_GAP - PERIOD, burst + 2 * PERIOD + 300)
    t = full_rate(sc, t, 48, rnd, [250, 500], skip=skip)
    # evt_ready low over both bursts: the first fills the output registers and the queue in reverse
    # order, the second goes in behind it, again in reverse order, until the queue is full
    sc.ready(burst - 20, 0)
    for r in range(2):
        for ch in CHANS:
            sc.pulse(burst + r * PERIOD + ch, ch, REV_TMPL, REV_AMP)
    sc.ready(burst + PERIOD + 200, 1)
    t += 300
    sc.idle_horizon(t - 20)
    sc.read_range(0x103, t)
    t += S.RING_SINGLE
    t = counters(sc, CHANS, t)
    sc.cycles = t + 50
    return sc


# DR-06: pairs (a, b), b starting PULSE_SHIFT samples after a, whose walk entries make T equal
PULSE_PAIRS = [(1, 6), (7, 4), (2, 5), (0, 3)]
PULSE_SHIFT = [1, 2, 5, 7]
PULSE_PAIR_AMP = [700, 800, 900, 1000]
PULSE_PAIR_AT = []
PULSE_A2_AT = []
RETRIG_AT = []
WINDOW_AT = []
FINE_SAT_CH = 6
# energy windows (P, L) per channel: the first samples of the window from the trigger sample on
FIRST_WINDOWS = [(0, 1), (0, 2), (7, 8), (0, 3), (7, 1), (0, 1), (6, 7), (0, 2)]


def build_pulses(walk):
    """Hand-worked pulses: DR-07, DR-08, DR-06, y(n_t) < 0, no crossing, rising edge while busy."""
    sc = S.Scenario("pulses", 0)
    cfd_dr07 = (1 << 8) | 0x80
    cfd_ramp = (14 << 8) | 0xFF
    cfg = [(ch_addr(ch, 0), CTRL_ON) for ch in CHANS] + [(0x100, 5)]
    cfg += [(ch_addr(ch, 2), cfd_dr07) for ch in range(4)]
    cfg += [(ch_addr(4, 2), cfd_ramp)]
    t = config(sc, 200, cfg, walk) + 50
    t0 = t

    def at(k):
        return t0 + k * PERIOD

    # first part, channels 0 to 7 in roles 0 to 7
    # DR-07 on channels 0 and 1: after a crossing pulse, after y(n_t) < 0 (negative y at the end),
    # after an undershoot, after two samples with y(n_t) < 0
    seq = (S.T_DR07, S.T_NEG1, S.T_DR07, S.T_UNDERSHOOT, S.T_DR07, S.T_NEG2, S.T_DR07, S.T_ZERO_Y, S.T_DR07)
    for k, tm in enumerate(seq):
        sc.pulse(at(k), 0, tm)
        sc.pulse(at(k) + 3, 1, tm)
    # channels 2 and 3: DR-07 and a rising edge 12 samples later, while busy
    for k in range(0, len(seq), 2):
        sc.pulse(at(k), 2, S.T_DR07)
        sc.pulse(at(k) + 5, 3, S.T_DOUBLE)
    # channel 4: no crossing (y >= 0 to the end of the search), then D = 1, f = 0.5 and DR-07
    sc.pulse(at(0), 4, S.T_RAMP)
    sc.write(ch_addr(4, 2), cfd_dr07, at(1), at(2) - 20)
    sc.pulse(at(2), 4, S.T_DR07)
    sc.pulse(at(3), 4, S.T_NEG2)
    sc.write(ch_addr(4, 2), cfd_ramp, at(4), at(5) - 20)
    sc.pulse(at(5), 4, S.T_RAMP)
    sc.write(ch_addr(4, 2), cfd_dr07, at(6), at(7) - 20)
    sc.pulse(at(7), 4, S.T_DR07)
    # DR-08 on channels 5 to 7: flat 100, shift 4, x(n_t) = 420
    for k in range(len(seq)):
        for ch in (5, 6, 7):
            sc.pulse(at(k) + 2 * ch, ch, S.T_DR08)
    t = at(len(seq))
    # second part, channels 0 to 7 in roles 8 to 15, with the reset CFD
    PULSE_A2_AT[:] = [t]
    t = sc.group([(ch_addr(ch, 2), CFD_RESET) for ch in range(5)] + [(ch_addr(4, 3), (32 << 8) | 2)], t) + 40
    t1 = t

    def at2(k):
        return t1 + k * PERIOD

    # channels 0 and 1: one crossing sample, sub-sample phases 0.25 and 0.75; 2 and 3 identical: equal T
    for k in range(len(seq)):
        sc.pulse(at2(k) + 40, 0, 2, 380)
        sc.pulse(at2(k) + 40, 1, 6, 380)
        sc.pulse(at2(k) + 60, 2, 3, 500)
        sc.pulse(at2(k) + 60, 3, 3, 500)
    # channels 4 to 7: energy at 16383 (L = 32) and at 0, other shapes and amplitudes
    for k in range(len(seq)):
        sc.pulse(at2(k) + 10, 4, S.T_BIG)
        sc.pulse(at2(k) + 10, 5, S.T_NEGSUM)
        sc.pulse(at2(k) + 30, 6, k % 16, 300 + 50 * k)
        sc.pulse(at2(k) + 31, 7, (k + 8) % 16, 900 - 60 * k)
    t = at2(len(seq))
    t = sc.group([(ch_addr(4, 3), WIN_RESET)], t) + 40
    # DR-06: pairs whose crossings differ by k samples and whose walk makes T equal
    PULSE_PAIR_AT[:] = [t]
    for k, (a, b) in enumerate(PULSE_PAIRS):
        sc.pulse(t, a, 4, PULSE_PAIR_AMP[k])
        sc.pulse(t + PULSE_SHIFT[k], b, 4, PULSE_PAIR_AMP[k])
    t += PERIOD
    # D and f over their ranges
    for k in range(6):
        writes = []
        for ch in CHANS:
            d = 1 + (ch + 3 * k) % 14
            f = (0x30 + 37 * (ch + k)) % 0xD0 + 0x20
            writes.append((ch_addr(ch, 2), (d << 8) | f))
        dl = sc.group(writes, t)
        t = dl + 40
        for ch in CHANS:
            sc.pulse(t + 3 * ch, ch, (ch + k) % 16, 400 + 30 * ch)
        t += PERIOD + 60
    # the energy window's first samples: P = 0 with L = 1 to 3 starts at the trigger sample, and
    # P = 7 with L = 8 or P = 6 with L = 7 ends there
    writes = [(ch_addr(ch, 2), CFD_RESET) for ch in CHANS]
    writes += [(ch_addr(ch, 3), (FIRST_WINDOWS[ch % 8][1] << 8) | FIRST_WINDOWS[ch % 8][0]) for ch in CHANS]
    t = sc.group(writes, t) + 40
    WINDOW_AT[:] = [t]
    for k, tm in enumerate((S.T_DR07, S.T_DR08, S.T_BIG, 0, 9, S.T_UNDERSHOOT)):
        for ch in CHANS:
            sc.pulse(t + 3 * ch, ch, tm, 200 + 37 * ch + 60 * k)
        t += PERIOD + 60
    WINDOW_AT.append(t)
    # fields outside their ranges are clamped where used: D 0 and 15, L 0 and 63, shift 0 and 15
    writes = []
    for ch in CHANS:
        low = ch % 2 == 0
        writes += [(ch_addr(ch, 2), ((0 if low else 15) << 8) | 0x80),
                   (ch_addr(ch, 3), ((0 if low else 63) << 8) | (ch % 8)),
                   (ch_addr(ch, 0), 1 | ((0 if low else 15) << 4))]
    t = sc.group(writes, t) + 300
    for k in range(3):
        for ch in CHANS:
            sc.pulse(t + 5 * ch, ch, (ch + 5 * k) % 16, 350 + 40 * ch)
        t += PERIOD + 80
    # the end of each kind of pulse: a rising edge before the earliest free cycle n_e is lost, one at
    # the specification's latest n_e triggers; none falls between, where the result would depend on n_e
    cfg = []
    for ch in CHANS:
        cfg += [(ch_addr(ch, 0), CTRL_ON), (ch_addr(ch, 3), WIN_RESET)]
        cfg.append((ch_addr(ch, 2), ((14 << 8) | 0xFF) if ch in (4, 5) else ((1 << 8) | 0x80)))
    t = sc.group(cfg, t) + 300
    n_t = t + 1
    for ch, gap in ((0, 2), (1, 4)):
        # y(n_t) < 0: y(n_t) is known in cycle n_t + 2, so n_e is n_t + 3 or n_t + 4
        sc.pulse(t, ch, S.T_NEG1)
        sc.pulse(n_t + gap - 1, ch, S.T_SPIKE)
    for ch, gap in ((4, 33), (5, 36)):
        # no crossing: y(n_t + 31) is known in cycle n_t + 33, so n_e is n_t + 34 to n_t + 36
        sc.pulse(t + 1, ch, S.T_RAMP)
        sc.pulse(n_t + gap - 1, ch, S.T_SPIKE)
    for ch, gap, lag in ((2, 40, 0), (3, 57, 20)):
        # accepted: granted at c + 40 with no older request, so n_e is c + 41 to t_g + 17 = c + 57
        sc.pulse(t + lag, ch, S.T_DR07)
        c = t + lag + crossing_offset(S.T_DR07, 256, (1 << 8) | 0x80)
        sc.pulse(c + gap - 1, ch, S.T_SPIKE)
    t += 3 * PERIOD
    t += 300
    # above threshold when a pulse ends: the channel triggers again on its first free sample. An
    # accepted pulse frees its channel at some n_e in [c + 43, c + 57] (t_g + 3 to t_g + 17); the signal
    # rises above threshold at c + 42 while busy (a lost count) and stays above, and a trigger at any
    # n_e gives one event with the crossing at c + 57. A trigger one sample after n_e = c + 57 would
    # see y(n_t) < 0 and end with a timeout instead.
    cfd_retrig = (14 << 8) | 0xFF
    cfg = []
    for ch in CHANS:
        cfg += [(ch_addr(ch, 2), cfd_retrig), (ch_addr(ch, 3), (32 << 8) | 0)]
    t = sc.group(cfg, t) + 100
    RETRIG_AT[:] = [t]
    off = crossing_offset(S.T_DR07, 256, cfd_retrig)
    for ch in CHANS:
        start = t + 5 * ch
        sc.pulse(start, ch, S.T_DR07)
        sc.pulse(start + off + 42, ch, S.T_RETRIG)
    t += 2 * PERIOD + 200
    # fine time at its saturation on channel FINE_SAT_CH: the baseline is brought to the pedestal from
    # above with the channel disabled and shift 1, so that it holds FINE_SAT_PED * 2^8 exactly
    ch = FINE_SAT_CH
    t = sc.group([(ch_addr(ch, 0), 0x10)], t)
    sc.set_ped(t, ch, S.FINE_SAT_PED + 20)
    sc.set_ped(t + 60, ch, S.FINE_SAT_PED)
    t = sc.group([(ch_addr(ch, 2), (2 << 8) | 0xFF), (ch_addr(ch, 0), 0x01 | (S.FINE_SAT_SHIFT << 4))],
                 t + 120) + 50
    sc.pulse(t, ch, S.T_FINE_SAT)
    sc.set_ped(t + 3, ch, S.FINE_SAT_PED_AFTER)
    t += PERIOD + 300
    t = reads(sc, [ch_addr(ch, BASE) for ch in CHANS], t)
    t = counters(sc, CHANS, t)
    sc.cycles = t + 50
    return sc


# baseline steps: every pedestal from 100 to above threshold; one channel follows with shift 8
BASE_STEPS = {0: 400, 1: 500, 2: 250, 3: 700, 4: 160, 5: 130, 6: 125, 7: 300}
BASE_SLOW = 7
BASE_STEP_SPACING = 48       # steps and reads one channel after another at the ring's rate
BASE_STILL = 600             # a baseline above threshold has not moved 600 to 750 samples after its step


def build_baseline(walk):
    """Baseline from zero after reset while disabled; pedestal steps above threshold; no train of triggers."""
    sc = S.Scenario("baseline", 0, ped=100)
    for ch in CHANS:
        sc.ped0[ch] = 300 + 40 * (ch % 8)
    # the baselines climb from zero while the channels are disabled
    t = reads(sc, [ch_addr(ch, BASE) for ch in CHANS], 300)
    cfg = [(ch_addr(ch, 0), CTRL_ON) for ch in CHANS] + [(0x100, 7)]
    t = config(sc, t, cfg, walk) + 100
    rnd = random.Random(19)
    for r in range(4):
        for ch in CHANS:
            sc.pulse(t + r * PERIOD + 3 * ch, ch, rnd.randrange(16), rnd.choice([250, 400]))
    t += 4 * PERIOD + 200
    # every pedestal down to 100, which the baselines follow at once (below threshold)
    for ch in CHANS:
        sc.set_ped(t, ch, 100)
    t = reads(sc, [ch_addr(ch, BASE) for ch in CHANS], t + 300)
    t = sc.group([(ch_addr(BASE_SLOW, 0), 0x81)], t) + 100
    # Steps above threshold, one channel every 48 samples. Each channel then retriggers on every free
    # sample, and its baseline follows once 256 free samples were above threshold: 768 to 1,024 samples
    # after the step, as n_e of a pulse with y(n_t) < 0 lies 3 or 4 samples after n_t. No baseline has
    # moved 150 samples after its step, nor 600 to 750 after it; after 2,600 each has followed, along a
    # path that depends on n_e, so its value is read as the corners' range, and the timeout counts are
    # cleared once the channels are back below threshold.
    steps = {ch: BASE_STEPS[ch % 8] for ch in CHANS}
    t0 = t
    for ch, v in steps.items():
        sc.set_ped(t0 + BASE_STEP_SPACING * ch, ch, v)
    t = reads(sc, [ch_addr(ch, BASE) for ch in (0, 1)], t0 + 150)
    for ch in CHANS:
        start = t0 + BASE_STEP_SPACING * ch + BASE_STILL
        sc.read(ch_addr(ch, BASE), start, start + 150)
    t = max(t, t0 + BASE_STEP_SPACING * (NCH - 1) + 2600)
    t = reads(sc, [ch_addr(ch, BASE) for ch in CHANS], t, multi="range")
    t = reads(sc, [ch_addr(ch, LOST) for ch in CHANS], t)
    t = sc.group([(ch_addr(ch, TMO), 0) for ch in CHANS], t)
    # shift 8 can leave round(B) one count low, depending on the path: shift 4 settles it
    t = sc.group([(ch_addr(BASE_SLOW, 0), CTRL_ON)], t) + 200
    t = counters(sc, CHANS, t)
    for r in range(4):
        for ch in CHANS:
            sc.pulse(t + r * PERIOD + 3 * ch, ch, rnd.randrange(16), rnd.choice([250, 300]))
    t += 4 * PERIOD + 200
    # a disabled channel follows every sample, at once: a step of 400 is followed within 200 samples
    t = sc.group([(ch_addr(ch, 0), 0x40) for ch in (0, 1)], t)
    sc.set_ped(t + 50, 0, steps[0] + 400)
    sc.set_ped(t + 53, 1, steps[1] + 400)
    t = reads(sc, [ch_addr(ch, BASE) for ch in (0, 1)], t + 250)
    t = counters(sc, CHANS, t)
    sc.cycles = t + 50
    return sc


# DR-05 and DR-19: every channel pulses on one bin while the ring writes that bin of one channel after
# another, and bins that the last part reads, back to back. Channel c's entries lie in a band of its
# own, WW_BAND - c * WW_WIDTH - r with r < 256, so that a wrong SRAM or lane moves T out of the band,
# and events that cross in one sample keep their order whichever value of an entry they take.
WW_BIN_A = []
WW_BINS_B = []
WW_AMPS_B = [250, 330, 520, 610]
WW_AMP_A = 400
WW_PHASE_B = []
WW_BAND = 16000
WW_WIDTH = 4400
WW_SPACING = 49              # clk_smp cycles from one storm write to the next: the ring's own rate, and prime to 128
WW_WINDOW = 150              # each storm write is answered within this many cycles of its start
WW_ROUNDS = 64


def ww_value(ch, rnd):
    return (WW_BAND - ch * WW_WIDTH - rnd.randrange(256)) & 0xFFFF


def build_walk_write(walk):
    """DR-05: walk writes back to back while every channel pulses together every 128 samples."""
    sc = S.Scenario("walk_write", 0)
    cfg = [(ch_addr(ch, 0), CTRL_ON) for ch in CHANS] + [(0x100, 5)]
    t = config(sc, 200, cfg, walk) + 50
    # phase A: every channel on one amplitude
    for r in range(WW_ROUNDS):
        for ch in CHANS:
            sc.pulse(t + r * PERIOD, ch, 0, WW_AMP_A)
    rnd = random.Random(15)
    n = (WW_ROUNDS * PERIOD) // WW_SPACING if WW_BINS_B else 0
    last = t
    for i in range(n):
        # blocks of NCH writes: bin A of each channel, then one bin of B of each channel
        ch = i % NCH
        block = i // NCH
        b = WW_BIN_A[0] if block % 2 == 0 else WW_BINS_B[(block // 2) % len(WW_BINS_B)]
        start = t + 10 + i * WW_SPACING
        sc.write(walk_addr(ch, b), ww_value(ch, rnd), start, start + WW_WINDOW)
        last = start + WW_WINDOW
    t = max(t + WW_ROUNDS * PERIOD, last) + 300
    WW_PHASE_B[:] = [t]
    # phase B: every channel on amplitudes whose bins were written in phase A
    for r, amp in enumerate(WW_AMPS_B):
        for ch in CHANS:
            sc.pulse(t + r * PERIOD + 7 * ch, ch, 0, amp)
    t += len(WW_AMPS_B) * PERIOD + PERIOD + 300
    t = counters(sc, CHANS, t)
    sc.cycles = t + 50
    return sc


def build_backpressure(walk):
    """evt_ready low for 2,000 cycles under full rate, then random."""
    sc = S.Scenario("backpressure", 0)
    cfg = [(ch_addr(ch, 0), CTRL_ON) for ch in CHANS] + [(0x100, 7)]
    t = config(sc, 200, cfg, walk) + 50
    rnd = random.Random(18)
    # held events leave in order after a stall that ends while the pending ones are about 850 old
    sc.ready(t - 10, 0)
    for ch in CHANS:
        sc.pulse(t, ch, rnd.randrange(16), rnd.choice([300, 600]))
        sc.pulse(t + PERIOD + (NCH - 1 - ch), ch, rnd.randrange(16), rnd.choice([300, 600]))
    sc.ready(t + PERIOD + 850, 1)
    t += PERIOD + 1200
    t = counters(sc, CHANS, t)
    # a rising edge in the cycle whose age 960 discards the held request counts twice; one at
    # c + 963, the latest free cycle after a discard, triggers
    for gap in (0, 3):
        t += 100
        sc.ready(t - 10, 0)
        for ch in range(1, NCH):
            sc.pulse(t, ch, 0, 500)
            sc.pulse(t + PERIOD, ch, 0, 500)
        t += PERIOD + 20
        sc.pulse(t, 0, 0, 500)
        discard = t + crossing_offset(0, 500) + w.AGE_MAX
        sc.pulse(discard - 1 + gap, 0, S.T_SPIKE)
        sc.pulse(discard + PERIOD, 0, 0, 500)
        sc.ready(discard + 10, 1)
        t = counters(sc, [0], discard + PERIOD + 300)
    # full rate with evt_ready low for 2,000 cycles: discards at AGE_MAX, rising edges lost while busy.
    # No pulse starts in the 130 cycles before the stall, so that every earlier event has left and
    # the queue fills with the same events whatever the latencies.
    t += 100
    stall = t + 3 * PERIOD
    end = full_rate(sc, t, 2600 // PERIOD + 24, rnd, [300, 600], skip=(stall - 150, stall - 20))
    sc.ready(stall, 0)
    sc.ready(stall + 2000, 1)
    t = stall + 2000 + 2 * PERIOD
    # then evt_ready random
    c = t
    while c < end:
        sc.ready(c, 0)
        c += rnd.randrange(1, 12)
        sc.ready(c, 1)
        c += rnd.randrange(1, 8)
    t = max(c, end) + 400
    t = counters(sc, CHANS, t)
    sc.cycles = t + 50
    return sc


def spread(k, base):
    """A nonzero 32-bit word whose bits vary with k: base in the low half, a hash of k in the high."""
    return ((((k + 1) * 0x9E3779B1) & 0xFFFF0000) | base | k) & 0xFFFFFFFF


def build_reset_smp(walk):
    """rst_smp_n alone in mid-traffic for 20 ns, then a ring access and a pulse right after the release."""
    sc = S.Scenario("reset_smp", 0)
    cfg = [(ch_addr(ch, 0), CTRL_ON) for ch in CHANS] + [(0x100, 7)]
    t = config(sc, 200, cfg, walk) + 50
    rnd = random.Random(20)
    # a preset armed before the reset must not act after it
    t0 = t
    t = sc.group([(0x101, 0x12345678), (0x102, 1)], t + 100)
    r = t + 6 * PERIOD + 37
    again = r + 12 * PERIOD
    full_rate(sc, t0, 24, rnd, [300, 600], skip=(r - TMPL_GAP, again + 200))
    sc.reset_smp(r, RST_EDGES)
    # a write sent during the reset waits and is done after the release
    last = NCH - 1
    sc.write(ch_addr(last, 1), 27, r + 1, r + RST_EDGES + S.RING_SINGLE)
    sc.sync(r + RST_EDGES + 1)
    # a pulse in the first cycle after the release, on a channel that the reset disabled
    sc.pulse(r + RST_EDGES + 1, 3, 0, 700)
    t = r + RST_EDGES + S.RING_SINGLE
    t = reads(sc, [ch_addr(last, 1), 0x102, ch_addr(0, 0), 0x100], t)
    sc.read_range(0x103, t)
    t += S.RING_SINGLE
    # configuration again; the walk tables kept their contents
    t = sc.group(cfg, max(t, again - (NCH + 1) * S.RING_SLOT)) + 50
    t = max(t, again + 200)
    t = counters(sc, CHANS, t)
    # rst_smp_n in each cycle of a ring write: the write lands before the reset (and is reset) or after
    # it; the bench tells the two apart where the reset fell before the node took the write or after its
    # response
    # The data differ in every bit position from write to write, so that a data bit lost on the
    # delayed path shows.
    t += 100
    for k in range(56):
        value = spread(k, 0x2000)
        sc.write(0x101, value, t, t + S.RING_SINGLE)
        sc.reset_smp(t + 1 + k, RST_EDGES)
        sc.read_after_reset(0x101, t + S.RING_SINGLE + 10, 0, value)
        t += 2 * S.RING_SINGLE + 40
    # the same with clk_smp held still over the pulse, across the cycles of the write's response:
    # no edge clears a synchroniser while the reset holds it
    for k in range(40):
        value = spread(k, 0x3000)
        sc.write(0x101, value, t, t + S.RING_SINGLE)
        sc.reset_smp(t + 20 + k, 0, still=True)
        sc.read_after_reset(0x101, t + S.RING_SINGLE + 10, 0, value)
        t += 2 * S.RING_SINGLE + 40
    sc.cycles = t + 50
    return sc


def build_reset_ring(walk):
    """rst_n alone for 20 ns in each cycle of a ring access; an access in the first clk_ring cycle after."""
    sc = S.Scenario("reset_ring", 0)
    cfg = [(ch_addr(ch, 0), CTRL_ON) for ch in CHANS] + [(0x100, 7)]
    t = config(sc, 200, cfg, walk) + 50
    rnd = random.Random(22)
    end = full_rate(sc, t, 24, rnd, [300, 600])
    t += 200
    for k in range(12):
        # a write to TSC_PRESET, then the reset k * 5 clk_smp cycles later: the write may or may not land
        value = spread(k, 0x1000)
        sc.write_noresp(0x101, value, t)
        sc.reset_ring(t + 2 + 5 * k)
        sc.read(0x101, t + 3 + 5 * k, t + 5 * k + S.RING_SINGLE, multi="either")
        t += 5 * k + S.RING_SINGLE
        sc.write(0x101, value ^ 0xFFFF0100, t)
        sc.read(0x101, t + 1)
        t += S.RING_SINGLE
    # with test_mode high rst_n bypasses the synchroniser: a read at the first clk_ring edge after
    # the pulse is taken, once right after another access and once from idle
    for k in range(2):
        sc.write(0x101, 0x5E5E0000 + k, t)
        sc.read_test_reset(0x101, t + 1)
        t += S.RING_SINGLE + 100 * k
    t = max(t, end) + 300
    t = counters(sc, CHANS, t)
    sc.cycles = t + 50
    return sc


def build_reset_both(walk):
    """Both resets together for 20 ns in mid-traffic, twice."""
    sc = S.Scenario("reset_both", 0)
    cfg = [(ch_addr(ch, 0), CTRL_ON) for ch in CHANS] + [(0x100, 7)]
    t = config(sc, 200, cfg, walk) + 50
    rnd = random.Random(23)
    held = NCH // 2 + 1
    for k in range(2):
        r = t + 6 * PERIOD + 33
        again = r + 10 * PERIOD
        full_rate(sc, t, 14, rnd, [300, 600], skip=(r + 1, again + 200))
        if k == 1:
            # second time: with the queue full behind a stall and a ring access in flight
            sc.ready(t + 2 * PERIOD, 0)
            sc.write_noresp(ch_addr(held, 1), 20, r - 20)
            sc.ready(r + 1, 1)
        sc.reset_both(r, RST_EDGES)
        t = reads(sc, [ch_addr(0, 0), ch_addr(held, 1), 0x100], r + RST_EDGES + 1)
        t = sc.group(cfg, max(t, again - (NCH + 1) * S.RING_SLOT)) + 50
        t = max(t, again + 200)
    t = full_rate(sc, t, 8, rnd, [300, 600]) + 300
    t = counters(sc, CHANS, t)
    sc.cycles = t + 50
    return sc


def build_random(walk):
    """Random pulses, configuration and walk tables."""
    sc = S.Scenario("random", 0)
    rnd = random.Random(24)
    for ch in CHANS:
        sc.ped0[ch] = rnd.randrange(40, 300)
    cfgs = {}

    def random_cfg(ch):
        thr = rnd.randrange(12, 60)
        f = rnd.randrange(0x20, 0xF8)
        d = rnd.randrange(1, 15)
        p = rnd.randrange(0, 8)
        l = rnd.randrange(1, 33)
        sh = rnd.randrange(1, 9)
        cfgs[ch] = (thr, f, d, p, l, sh)
        return [(ch_addr(ch, 1), thr), (ch_addr(ch, 2), (d << 8) | f), (ch_addr(ch, 3), (l << 8) | p),
                (ch_addr(ch, 0), 1 | (sh << 4))]

    cfg = [(0x100, 7)]
    for ch in CHANS:
        cfg += random_cfg(ch)
    t = config(sc, 1900, cfg, walk) + 50
    epochs = 6
    last = {ch: 0 for ch in CHANS}
    for e in range(epochs):
        group = rnd.sample(list(CHANS), NCH // 4 + 1)
        quiet_from = t + 1200
        quiet_to = quiet_from + 4 * len(group) * S.RING_SLOT + 300
        # pulses at random spacings of 128 samples or more, none in the group's quiet window
        for ch in CHANS:
            c = max(t + rnd.randrange(PERIOD), last[ch] + PERIOD)
            while c < quiet_to + 400:
                if not (ch in group and quiet_from - 400 <= c < quiet_to):
                    if rnd.random() < 0.1:
                        tm = rnd.choice([S.T_NEG1, S.T_NEG2, S.T_RAMP, S.T_DOUBLE, S.T_ZERO_Y, S.T_UNDERSHOOT])
                        sc.pulse(c, ch, tm, rnd.choice([256, 400]))
                    else:
                        sc.pulse(c, ch, rnd.randrange(16), rnd.choice([150, 300, 600, 900]))
                    last[ch] = c
                c += PERIOD + rnd.choice([0, 0, 0, rnd.randrange(200)])
        writes = []
        for ch in group:
            writes += random_cfg(ch)
        sc.group(writes, quiet_from)
        # short stalls
        for _ in range(8):
            c = rnd.randrange(t, quiet_to)
            sc.ready(c, 0)
            sc.ready(c + rnd.randrange(1, 40), 1)
        t = quiet_to + 400
    t += PERIOD + 400
    t = counters(sc, CHANS, t)
    sc.cycles = t + 50
    return sc


# counters to saturation: a train toggling around the threshold with D = 2 and f = 1/8 gives a
# timeout and a lost count every 4 samples, for every n_e that the specification allows; five low
# samples in every 64 restart the baseline's run, so that the baseline never follows the train, and
# leave 15 of each count a repeat
SAT_COUNT = 0xFFFF
SAT_PER_REPEAT = 15
SAT_CYCLES = S.TMPL_LEN * -(-SAT_COUNT // SAT_PER_REPEAT) + 1000
SAT_AT = []
# walk tables written whole through the ring during the train, then read by events
TABLE_SHIFT = 5
TABLE_ROUNDS = 24
TABLE_AT = []
TABLE_KEYS = []              # (channel, bin) that the events read, written again at channel + NCH


def table_value(ch, b):
    """Walk entry of every (channel, bin): distinct in every channel and bin, both signs, the ends."""
    if b == 255:
        return 0x8000 if ch % 2 else 0x7FFF
    return (((ch * 256 + b) * 40503 + 0x1357) & 0xFFFF) or 1


def build_registers(walk):
    """Every register: reset value, write, read back, unused addresses, counters; ring forwarding;
    counters to saturation; the walk tables written whole."""
    sc = S.Scenario("registers", 0)
    t = 100
    # ring words that are not this node's pass on, requests with one hop less
    for word in ((1 << 48) | (1 << 45) | (0x12 << 32) | 0xDEADBEEF,
                 (2 << 48) | (4 << 45) | (0x1FFF << 32) | 0x0,
                 (1 << 48) | (7 << 45) | (0x101 << 32) | 0x5,
                 (3 << 48) | (0 << 45) | (0x103 << 32) | 0x55AA55AA,
                 (3 << 48) | (5 << 45) | (0x0AB << 32) | 0x1,
                 0):
        sc.forward(word, t)
        t += S.RING_SINGLE
    # a request that meets a held access is dropped; other words pass while it is held
    for second in ((1 << 48) | (0x101 << 32) | 0xBAD00001,
                   (2 << 48) | (0x101 << 32),
                   (1 << 48) | (2 << 45) | (0x101 << 32) | 0xBAD00002,
                   (3 << 48) | (0x044 << 32) | 0x12345678):
        sc.pair(0x101, 0x600D0000 | (second & 0xF), second, t)
        t += S.RING_SINGLE
        sc.read(0x101, t)
        t += S.RING_SINGLE
    # reset values of every register, and unused addresses; a channel register or walk entry of a
    # channel at or above NCH reads 0
    some = sorted({0, 3, NCH // 2 + 1, NCH - 1})
    regs = [ch_addr(ch, r) for ch in CHANS for r in range(4)]
    regs += [ch_addr(ch, r) for ch in some for r in range(4, 8)]
    beyond = sorted({ch_addr(ch, r) for ch in range(NCH, 32) for r in range(8)
                     if ch in (NCH, NCH + 1, 15, 31) or r == 1})
    unused = [0x0FF, 0x104, 0x1FF, 0xFFF]
    walk_beyond = [walk_addr(ch, b) for ch in range(NCH, 16) for b in (0, 17, 255)]
    t = reads(sc, regs + [0x100, 0x101, 0x102, walk_addr(5, 17)] + unused + beyond + walk_beyond, t)
    # writes with every bit set, then random data, each read back
    rnd = random.Random(21)
    ones = [(ch_addr(ch, r), 0xFFFFFFFF) for ch in some for r in (1, 2, 3)]
    ones += [(ch_addr(ch, 0), 0xFFFFFFFE) for ch in some]
    ones += [(0x100, 0xFFFFFFFF), (0x101, 0xFFFFFFFF)]
    ones += [(a, 0xFFFFFFFF) for a in unused] + [(ch_addr(ch, 7), 0xFFFFFFFF) for ch in some]
    t = sc.group(ones, t)
    t = reads(sc, [a for a, _ in ones], t)
    writes = []
    for ch in CHANS:
        writes += [(ch_addr(ch, 1), rnd.randrange(1 << 32))]
    for ch in sorted({1, 2, NCH // 2 + 1, NCH - 2}):
        writes += [(ch_addr(ch, 2), rnd.randrange(1 << 32)), (ch_addr(ch, 3), rnd.randrange(1 << 32)),
                   (ch_addr(ch, 0), rnd.randrange(1 << 32) & ~1)]
    writes += [(0x100, rnd.randrange(1 << 32)), (0x101, rnd.randrange(1 << 32)), (0x102, 0), (0x102, 1),
               (0x102, 2)]
    t = sc.group(writes, t)
    t = reads(sc, [a for a, _ in writes if a != 0x102] + [0x102], t)
    # writes to the registers of channels at or above NCH change no channel below it
    alias = [(a, 0xA5A5A5A5 ^ a) for a in beyond]
    t = sc.group(alias, t)
    t = reads(sc, [a for a, _ in alias] + [ch_addr(ch, r) for ch in CHANS for r in range(4)], t)
    # read-only registers ignore writes
    t = sc.group([(ch_addr(3, BASE), 0x3FFFF), (0x103, 0)], t)
    t = reads(sc, [ch_addr(3, BASE)], t)
    sc.read_range(0x103, t)
    t += S.RING_SINGLE
    # counters: timeouts and losses, read, cleared, read zero
    cfg = [(ch_addr(ch, 0), CTRL_ON) for ch in CHANS] + [(ch_addr(ch, 1), 20) for ch in CHANS]
    cfg += [(ch_addr(ch, 2), (1 << 8) | 0x80) for ch in CHANS]
    cfg += [(ch_addr(ch, 3), WIN_RESET) for ch in CHANS] + [(0x100, 0)]
    t = config(sc, t, cfg, walk) + 100
    for ch in CHANS:
        for k in range(ch % 4 + 1):
            sc.pulse(t + k * PERIOD + ch, ch, S.T_NEG1)
        sc.pulse(t + 4 * PERIOD + ch, ch, S.T_DOUBLE)
    t += 5 * PERIOD + 300
    t = counters(sc, CHANS, t)
    t = sc.group([(ch_addr(ch, r), 0) for ch in CHANS for r in (LOST, TMO)], t)
    t = counters(sc, CHANS, t)
    # a clear while the lost count of channel 6 rises every other cycle: the count after it
    # lies between the increments after the latest and after the earliest cycle of the write
    # evt_ready is low before the fill: the other channels' two events each fill sq and the output
    # register, so channel 6's request stays pending through the toggling and its free cycle falls after it
    sc.ready(t - PERIOD - 220, 0)
    for ch in CHANS:
        if ch != 6:
            sc.pulse(t - PERIOD - 200, ch, 0, 500)
            sc.pulse(t - 200, ch, 0, 500)
    sc.pulse(t + 10, 6, 0, 500)
    for k in range(5):
        sc.pulse(t + 200 + S.TMPL_LEN * k, 6, S.T_TOGGLE)
    clear = t + 300
    sc.write(ch_addr(6, LOST), 0, clear)
    t = clear + S.RING_SINGLE + 400
    sc.ready(t, 1)
    t += 200
    sc.read(ch_addr(6, LOST), t, multi="range")
    sc.read(ch_addr(6, TMO), t + 1)
    t += S.RING_SINGLE + 50
    sc.idle_horizon(t)
    # counters through their low bits: a signal toggling between 0 and 50 with D = 2 and f = 1/8 gives
    # y(n_t) < 0 at every trigger, a timeout every 4 samples and a rising edge while busy in between,
    # for every n_e the specification allows; one sample of 20 two before the first trigger makes its
    # y(n_t) negative too
    t = sc.group([(ch_addr(ch, r), 0) for ch in CHANS for r in (LOST, TMO)], t + 100)
    t = sc.group([(ch_addr(ch, 2), (2 << 8) | 0x20) for ch in CHANS], t) + 100
    for ch in CHANS:
        start = t + 3 * ch
        sc.pulse(start, ch, S.T_SPIKE, 103)
        for k in range(TRAIN_TEMPLATES[ch % len(TRAIN_TEMPLATES)]):
            sc.pulse(start + 2 + S.TMPL_LEN * k, ch, S.T_TOGGLE)
    TRAIN_AT[:] = [t]
    t += max(TRAIN_TEMPLATES) * S.TMPL_LEN + 200
    t = counters(sc, CHANS, t)
    # counters to saturation at 65,535: the same train for SAT_CYCLES samples on every channel, then
    # still; the counts are read, cleared one kind at a time and read again
    t += 100
    SAT_AT[:] = [t]
    for ch in CHANS:
        start = t + 3 * ch
        sc.pulse(start, ch, S.T_SPIKE, 103)
        sc.train(start + 2, ch, S.T_TOGGLE_GAP)
        sc.train(start + 2 + SAT_CYCLES, ch, S.T_TOGGLE_GAP, 0)
    # meanwhile the walk tables are written whole, and then the entries that the events below read
    # are written again at a channel NCH higher, which no channel has
    table = [(walk_addr(ch, b), table_value(ch, b)) for ch in CHANS for b in range(256)]
    table += [(walk_addr(ch + NCH, b), table_value(ch, b) ^ 0x5A5A) for ch, b in TABLE_KEYS
              if ch + NCH < 16]
    done = sc.group(table, t + 200)
    t = max(t + 3 * NCH + 2 + SAT_CYCLES, done) + 300
    t = counters(sc, CHANS, t)
    # writes to every other register of a channel leave its counters as they are
    same = [(0, CTRL_ON), (1, 20), (2, (2 << 8) | 0x20), (3, WIN_RESET), (BASE, 0), (7, 0xFFFFFFFF)]
    t = sc.group([(ch_addr(ch, r), v) for ch in CHANS for r, v in same], t)
    t = counters(sc, CHANS, t)
    t = sc.group([(ch_addr(ch, LOST if ch % 2 else TMO), 0) for ch in CHANS], t)
    t = counters(sc, CHANS, t)
    # events through the whole tables: reset configuration, walk_shift 5, bins spread by the energy
    cfg = [(ch_addr(ch, 2), CFD_RESET) for ch in CHANS] + [(0x100, TABLE_SHIFT)]
    t = sc.group(cfg, t) + 100
    TABLE_AT[:] = [t]
    rnd = random.Random(25)
    for r in range(TABLE_ROUNDS):
        for ch in CHANS:
            tm = rnd.choice(list(range(16)) + [S.T_BIG, S.T_DR07, S.T_DR08])
            sc.pulse(t + r * PERIOD + 5 * ch, ch, tm, rnd.randrange(40, 1100))
    t += TABLE_ROUNDS * PERIOD + 300
    t = counters(sc, CHANS, t)
    sc.cycles = t + 50
    return sc


# templates in each channel's train: 65 to 140 counts of each kind
TRAIN_TEMPLATES = (5, 9, 7, 6, 8, 5, 9, 7)
TRAIN_AT = []


BUILDERS = {
    "workload": build_workload,
    "latest": build_latest,
    "wrap": build_wrap,
    "pulses": build_pulses,
    "baseline": build_baseline,
    "walk_write": build_walk_write,
    "backpressure": build_backpressure,
    "reset_smp": build_reset_smp,
    "reset_ring": build_reset_ring,
    "reset_both": build_reset_both,
    "random": build_random,
    "registers": build_registers,
}


# ---------------------------------------------------------------------------
# walk tables per run
# ---------------------------------------------------------------------------
def used_bins(builder, walk=None):
    sc = builder(walk)
    r = S.run_model(sc, DEFAULT_TIMING, "early", walk_fill=0)
    return sc, r, sorted({(e.ch, e.bin) for e in r.part.accepted})


def plan_walk(name, builder):
    """Walk entries written in the configuration phase: every (channel, bin) that an event reads."""
    seed = sum(map(ord, name))
    rnd = random.Random(seed)
    if name == "walk_write":
        WW_BIN_A[:] = []
        WW_BINS_B[:] = []
        sc, r, used = used_bins(builder)
        phase_b = WW_PHASE_B[0]
        WW_BIN_A[:] = sorted({e.bin for e in r.part.accepted if e.trigger_cycle < phase_b})
        assert len(WW_BIN_A) == 1, f"walk_write: phase A spreads over bins {WW_BIN_A}"
        WW_BINS_B[:] = sorted({e.bin for e in r.part.accepted if e.trigger_cycle >= phase_b} - set(WW_BIN_A))
        # every entry that an event reads, and that the storm rewrites, starts in its channel's band
        return {key: ww_value(key[0], rnd) for key in used}
    if name == "registers":
        TABLE_KEYS[:] = []
        sc, r, used = used_bins(builder)
        TABLE_KEYS[:] = sorted({(e.ch, e.bin) for e in r.part.accepted if e.trigger_cycle >= TABLE_AT[0]})
        return {(e.ch, e.bin): 0 for e in r.part.accepted if e.trigger_cycle < SAT_AT[0]}
    sc, r, used = used_bins(builder)
    if name == "pulses":
        walk = {key: (rnd.randrange(-4096, 4096) & 0xFFFF) for key in used}
        # one crossing sample, no walk: fine alone orders channels 0 and 1 of the second part, 2 and 3 tie
        zero = {(e.ch, e.bin) for e in r.part.accepted
                if e.ch < 4 and PULSE_A2_AT[0] <= e.trigger_cycle < PULSE_PAIR_AT[0]}
        for key in zero:
            walk[key] = 0
        at = PULSE_PAIR_AT[0]
        for k, (a, b) in enumerate(PULSE_PAIRS):
            ea = [e for e in r.part.accepted if e.ch == a and at <= e.trigger_cycle < at + PERIOD]
            eb = [e for e in r.part.accepted if e.ch == b and at <= e.trigger_cycle < at + PERIOD]
            assert len(ea) == 1 and len(eb) == 1, "pulses: pair events not found"
            walk[(a, ea[0].bin)] = 0
            raw = (eb[0].crossing - ea[0].crossing) * w.FINE_ONE + eb[0].fine - ea[0].fine
            assert (b, eb[0].bin) not in zero or raw == 0, f"pulses: pair {a}, {b} needs a walk entry kept at 0"
            walk[(b, eb[0].bin)] = w.check_signed(raw, 16) & 0xFFFF
        return walk
    value = walk_random(seed)
    walk = {key: value(key) for key in used}
    if name == "wrap":
        rev = {(e.ch, e.bin) for e in r.part.accepted if REV_AT[0] <= e.trigger_cycle < REV_AT[0] + 2 * PERIOD}
        assert len({b for _, b in rev}) == 1, f"wrap: the reversed bursts spread over bins {sorted(rev)}"
        for ch, b in rev:
            walk[(ch, b)] = (REV_BASE + ch * REV_STEP) & 0xFFFF
    return walk


# ---------------------------------------------------------------------------
# checks of a case against the specification's statements
# ---------------------------------------------------------------------------
def latency_events(sc, base):
    """Events that the latency bound covers: evt_ready high from c to c + 105, pulses 128 apart."""
    ready = [1] * (sc.cycles + 2)
    val = 1
    timed = sorted((c, v) for c, k, v in sc.timed if k == S.K_READY)
    i = 0
    for c in range(sc.cycles + 2):
        while i < len(timed) and timed[i][0] <= c:
            val = timed[i][1]
            i += 1
        ready[c] = val
    starts = {}
    for c, ch, _, _ in sc.pulses + sc.trains:
        starts.setdefault(ch, []).append(c)
    close = set()
    for ch, cs in starts.items():
        cs.sort()
        for a, b in zip(cs, cs[1:]):
            if b - a < PERIOD:
                close.add(a)
                close.add(b)
    resets = [c for c, k, _ in sc.timed if k in (S.K_RESET_SMP, S.K_RESET_BOTH)]
    out = set()
    for e in base.delivered:
        c_cycle = e.trigger_cycle + ((e.crossing - base.tsc_trace[e.trigger_cycle]) % w.TSC_MOD)
        if not all(ready[c_cycle:c_cycle + S.LATENCY_MAX + 1]):
            continue
        if any(abs(c - c_cycle) < 400 for c in close):
            continue
        if any(c_cycle - 1200 <= r <= c_cycle + S.LATENCY_MAX for r in resets):
            continue
        if e.out_cycle - c_cycle > S.LATENCY_MAX:
            raise AssertionError(f"{sc.name}: model event ch {e.ch} out {e.out_cycle - c_cycle} cycles "
                                 "after its crossing")
        out.add(id(e))
    return out


def read_values(sc, base, addrs, start, stop):
    """Values of the reads of `addrs` issued in [start, stop), in list order."""
    return [base.values[i][0] for i, op in enumerate(sc.ops)
            if op.kind == S.K_READ and op.addr in addrs and start <= op.start < stop]


def check_case(name, sc, base):
    evs = base.delivered
    cuts = sorted(c for c, k, _ in sc.timed if k in (S.K_RESET_SMP, S.K_RESET_BOTH)) + [sc.cycles + 1]
    lo = 0
    for cut in cuts:
        part = [e for e in evs if lo <= e.out_cycle < cut]
        assert S.check_order(part), f"{name}: model order differs from the specification's order"
        lo = cut
    lost = sum(base.part.lost)
    tmo = sum(base.part.timeouts)
    if name in ("workload", "latest", "wrap", "walk_write"):
        assert len(evs) == len(sc.pulses) and lost == 0 and tmo == 0, \
            f"{name}: {len(evs)} events from {len(sc.pulses)} pulses, lost {lost}, timeouts {tmo}"
    if name == "wrap":
        burst = [e for e in evs if REV_AT[0] <= e.trigger_cycle < REV_AT[0] + PERIOD]
        assert [e.ch for e in burst] == list(reversed(CHANS)), \
            f"wrap: the first burst leaves as {[e.ch for e in burst]}, not in reverse channel order"
        assert any(e.t >= w.T_MOD // 2 for e in burst) and any(e.t < w.T_MOD // 2 for e in burst), \
            "wrap: the first burst's T do not lie on both sides of the wrap"
        second = [e for e in evs if REV_AT[0] + PERIOD <= e.trigger_cycle < REV_AT[0] + 2 * PERIOD]
        assert [e.ch for e in second] == list(reversed(CHANS)), "wrap: the second burst is not reversed"
    if name == "walk_write":
        alt = [e for e in evs if id(e) in base.alt_t]
        assert len(alt) >= 2 * NCH, f"walk_write: only {len(alt)} events may take either entry"
        assert {e.ch for e in alt} == set(CHANS), "walk_write: not every channel meets a write to its entry"
        for e in evs:
            lo_raw, hi_raw = WW_BAND - e.ch * WW_WIDTH - 255, WW_BAND - e.ch * WW_WIDTH
            assert lo_raw <= w.walk_value(e.walk_raw) <= hi_raw, f"walk_write: channel {e.ch} outside its band"
    if name == "pulses":
        dr07 = [e for e in evs if e.y0 == 2000 and e.y1 == -800]
        assert len(dr07) >= 12 and all(e.fine == 2926 for e in dr07)
        assert all((e.crossing - base.tsc_trace[e.trigger_cycle]) % w.TSC_MOD == 0 for e in dr07)
        hand = [e for e in evs if e.ch in (5, 6, 7) and e.trigger_cycle < PULSE_A2_AT[0]]
        assert hand and all(e.energy == 1740 for e in hand), "pulses: energy differs from the hand sum 1740"
        assert any(e.energy == 16383 for e in evs) and any(e.energy == 0 for e in evs)
        assert any(e.fine == 0 for e in evs)
        assert lost > 0 and tmo > 0
        at = PULSE_PAIR_AT[0]
        for a, b in PULSE_PAIRS:
            pair = [e for e in evs if e.ch in (a, b) and at <= e.trigger_cycle < at + PERIOD]
            assert len(pair) == 2 and pair[0].t == pair[1].t and pair[0].ch == min(a, b), \
                f"pulses: pair {a}, {b} does not tie in T with the lower channel first"
        # P = 0, L = 1: the energy is the trigger sample alone
        first = [e for e in evs if WINDOW_AT[0] <= e.trigger_cycle < WINDOW_AT[1]
                 and FIRST_WINDOWS[e.ch % 8] == (0, 1)]
        assert len({e.energy for e in first}) >= 6 and all(e.energy > 20 for e in first), \
            "pulses: the one-sample windows do not vary"
        # every channel triggers again on its first free sample, above threshold: one event each
        # with its crossing 15 samples after the signal rose, and no timeout
        at = RETRIG_AT[0]
        off = crossing_offset(S.T_DR07, 256, (14 << 8) | 0xFF)
        for ch in CHANS:
            rose = at + 5 * ch + off + 42
            again = [e for e in evs if e.ch == ch and rose <= e.trigger_cycle <= rose + 15]
            assert len(again) == 1 and again[0].energy == 16383, f"pulses: channel {ch} did not trigger again"
            assert (again[0].crossing - base.tsc_trace[rose]) % w.TSC_MOD == 15
            log = [what for c, what in base.part.channels[ch].log if rose <= c < rose + 80]
            assert "timeout" not in log and log.count("lost") == 1, f"pulses: channel {ch}: {log}"
        assert any(e.ch == FINE_SAT_CH and e.y1 == -1 and e.y0 >= 8191 and e.fine == 4095 for e in evs), \
            "pulses: no event with the fine time saturated"
    if name == "backpressure":
        assert lost > 0 and len(evs) < len(sc.pulses)
        twice = [i for i, op in enumerate(sc.ops) if op.kind == S.K_READ and op.addr == ch_addr(0, LOST)]
        assert any(base.values[i] == [2] for i in twice), "backpressure: no double count in one cycle"
    if name == "registers":
        for ch in CHANS:
            log = [what for c, what in base.part.channels[ch].log if TRAIN_AT[0] <= c < SAT_AT[0]]
            n = TRAIN_TEMPLATES[ch % len(TRAIN_TEMPLATES)] * S.TMPL_LEN // 4
            assert log.count("timeout") >= n - 1 and log.count("lost") >= n - 2 and "trigger" in log, \
                f"registers: channel {ch} train gives {log.count('timeout')} timeouts, {log.count('lost')} lost"
            assert all(what in ("trigger", "timeout", "lost") for what in log)
        sat = read_values(sc, base, {ch_addr(ch, r) for ch in CHANS for r in (LOST, TMO)},
                          SAT_AT[0] + SAT_CYCLES, TABLE_AT[0])
        assert sat[:4 * NCH] == [SAT_COUNT] * (4 * NCH), "registers: counters not saturated after the train"
        assert sat[4 * NCH:] == [SAT_COUNT if (ch % 2) == (r == TMO) else 0 for ch in CHANS for r in (LOST, TMO)], \
            "registers: counters after the clears"
        table = [e for e in evs if e.trigger_cycle >= TABLE_AT[0]]
        assert len(table) == TABLE_ROUNDS * NCH, f"registers: {len(table)} events through the tables"
        assert all(e.walk_raw == table_value(e.ch, e.bin) for e in table)
        assert len({(e.ch, e.bin) for e in table}) >= TABLE_ROUNDS * NCH // 2, \
            "registers: the events read too few distinct entries"
    if name == "baseline":
        assert tmo == 0 and lost == 0 and len(evs) == len(sc.pulses) + NCH
        trains = [c for c in base.part.channels if sum(1 for _, what in c.log if what == "timeout") > 50]
        assert len(trains) == NCH, "baseline: no train of triggers above threshold"
        # the baselines 600 to 750 samples after their steps equal those before the steps
        down = read_values(sc, base, {ch_addr(ch, BASE) for ch in CHANS}, 0, 10 ** 9)[NCH:2 * NCH]
        still = [base.values[i][0] for i, op in enumerate(sc.ops)
                 if op.kind == S.K_READ and op.deadline - op.start == 150]
        assert still == down, f"baseline: a baseline moved before 256 free samples above threshold: {still} {down}"


# runs of random traffic: a pulse whose result depends on a latency that the specification only
# bounds (the free cycle n_e, the request's load cycle) is left out of the case
PRUNED = ("workload", "wrap", "backpressure", "reset_smp", "reset_ring", "reset_both", "random")
PRUNE_LIMIT = 80
LEFT_OUT = {}


def pruned(builder, name):
    """The builder less the pulses left out, each named by its channel and its rank on that channel."""
    def build(walk):
        sc = builder(walk)
        drop = LEFT_OUT.get(name, set())
        rank = {}
        keep = []
        sc.rank = {}
        for p in sorted(sc.pulses, key=lambda q: (q[1], q[0])):
            k = rank.get(p[1], 0)
            rank[p[1]] = k + 1
            if (p[1], k) not in drop:
                keep.append(p)
                sc.rank[(p[0], p[1])] = k
        sc.pulses = sorted(keep)
        return sc
    return build


def divergence(sc):
    """(cycle, channel) where the timing corners first part, or None.

    Whether a pulse up to 1,200 cycles before a reset is accepted or discarded before the reset
    wipes it depends on the latencies; its event is optional in the case and does not count here."""
    runs = [S.run_model(sc, t, "early", walk_fill=0) for t in TIMING_SWEEP]
    resets = [c for c, k, _ in sc.timed if k in (S.K_RESET_SMP, S.K_RESET_BOTH)]

    def kept(log):
        return [e for e in log if not (e[1] == "discard" or e[1][0] == "event")
                or not any(r - 1200 <= e[0] <= r for r in resets)]

    first = None
    for r in runs[1:]:
        for a, b in zip(runs[0].part.channels, r.part.channels):
            for x, y in zip(kept(a.log) + [None], kept(b.log) + [None]):
                if x != y:
                    c = min(e[0] for e in (x, y) if e is not None)
                    if first is None or c < first[0]:
                        first = (c, a.idx)
                    break
    return first


def leave_out(name, builder, walk):
    """Leaves out, one at a time, the pulse active where the corners first part."""
    LEFT_OUT[name] = set()
    build = pruned(builder, name)
    for _ in range(PRUNE_LIMIT):
        sc = build(walk)
        d = divergence(sc)
        if d is None:
            return build
        cycle, ch = d
        before = [p[0] for p in sc.pulses if p[1] == ch and p[0] <= cycle]
        if not before:
            raise ValueError(f"{name}: channel {ch} parts between timing corners at cycle {cycle} without a pulse")
        LEFT_OUT[name].add((ch, sc.rank[(max(before), ch)]))
    raise ValueError(f"{name}: more than {PRUNE_LIMIT} pulses depend on the timing corners")


def generate(name):
    builder = BUILDERS[name]
    walk = plan_walk(name, builder)
    if name in PRUNED:
        builder = leave_out(name, builder, walk)
    sc = builder(walk)
    base, optional = S.evaluate(sc, allow_optional=name in ("reset_smp", "reset_both"),
                                walk_either=name == "walk_write")
    resets = [c for c, k, _ in sc.timed if k in (S.K_RESET_SMP, S.K_RESET_BOTH)]
    for e in base.delivered:
        if (e.ch, e.t, e.energy) in optional and not any(r - 1200 <= e.trigger_cycle <= r for r in resets):
            raise ValueError(f"{name}: event of channel {e.ch} (trigger {e.trigger_cycle}, out {e.out_cycle}) "
                             f"optional away from the resets {resets}")
    check_case(name, sc, base)
    lat = latency_events(sc, base)
    evs = base.delivered
    stim = S.header(CMD) + [f"// run {name} at NCH = {NCH}: pulses, trains and pedestal changes"] + S.stim_lines(sc)
    for kind, lines in (("stimulus", stim), ("control", S.ctl_lines(sc, base)), ("event", evs)):
        if len(lines) >= MAX_RECORDS:
            raise ValueError(f"{name}: {len(lines)} {kind} records, the bench reads {MAX_RECORDS - 1}")
    ctl = S.header(CMD) + [f"// run {name} at NCH = {NCH}: ring accesses, evt_ready, sync_in, resets"]
    ctl += S.ctl_lines(sc, base)
    if LEFT_OUT.get(name):
        stim.insert(2, f"// {len(LEFT_OUT[name])} pulses left out, whose result depends on a latency the "
                       "specification only bounds")
    exp = S.header(CMD) + [f"// run {name} at NCH = {NCH}: {len(evs)} events from {len(sc.pulses)} pulses, "
                           f"{len(lat)} under the latency bound, {len(base.alt_t)} with two values of T"]
    exp += S.exp_lines(evs, optional, lat, base.alt_t)
    return {f"{name}_stim.hex": stim, f"{name}_ctl.hex": ctl, f"{name}_exp.hex": exp}, sc, base, optional, lat


def main(argv):
    check = "--check" in argv
    names = [a for a in argv if not a.startswith("--")] or list(BUILDERS)
    files = {"templates.hex": S.header(CMD) + ["// pulse templates, 32 x 64 words W=(12,11,0)"] + S.template_lines()}
    for name in names:
        out, sc, base, optional, lat = generate(name)
        files.update(out)
        print(f"{name:12s} cycles {sc.cycles:6d}  pulses {len(sc.pulses):5d}  events {len(base.delivered):5d}"
              f"  latency {len(lat):5d}  ring {len(sc.ops):4d}  lost {sum(base.part.lost):4d}"
              f"  timeouts {sum(base.part.timeouts):4d}")
    bad = 0
    os.makedirs(OUT, exist_ok=True)
    for fname, lines in sorted(files.items()):
        path = os.path.join(OUT, fname)
        text = "\n".join(lines) + "\n"
        if check:
            old = open(path).read() if os.path.exists(path) else None
            if old != text:
                print(f"differs: {path}")
                bad += 1
        else:
            with open(path, "w") as fh:
                fh.write(text)
    if check:
        if names == list(BUILDERS):
            for extra in sorted(set(os.listdir(OUT)) - set(files)):
                print(f"not written by the generator: {os.path.join(OUT, extra)}")
                bad += 1
        print("vectors match the generator" if not bad else f"{bad} files differ")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
