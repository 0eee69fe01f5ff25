# =============================================================================
# part.py  Cycle model of one partition, bit-true in its events
# =============================================================================
"""One partition: channels, arbiter, divider, walk, sorting queue, registers.

The model follows the specification cycle by cycle where it fixes the timing:
the trigger, arming and baseline rules, the arbiter, the room rule, the sorting
queue's release at T <= H(t) and the output register.  Where the specification
gives only a bound, `Timing` chooses the value: the cycle in which a request is
loaded (no later than edge m + 8), and the cycle n_e in which each kind of pulse
frees its channel (y(n_t) < 0, no crossing, acceptance at t_g + DIV_LAT +
WALK_LAT, discard at age 960).  A case is valid for the bench only when every
corner of TIMING_SWEEP gives the same events and counts.

Cycle convention.  `step()` is one clk_smp edge followed by the cycle after it.
At the edge tsc increments (or takes an armed preset when `sync` is true) and
the ADC words passed in are captured: they are samples x(tsc).  The cycle then
evaluates the logic of that cycle, so that a baseline update decided in the
cycle that holds x(n) takes effect for x(n+1).  A ring write passed to
`write()` before `step()` is the write performed in that step's cycle.

Stable API (imported by the top model):
    Timing, TIMING_SWEEP, DEFAULT_TIMING, HORIZON_RESET
    ChannelConfig, Event
    Partition(nch=NCH, timing=DEFAULT_TIMING, walk_fill=None)
        .reset()                      rst_smp_n asserted: every clk_smp register to its reset value
        .hold_reset(edges)            reset() over `edges` clk_smp edges, which still count in .cycle
        .write(addr, data)            a ring write as it lands in clk_smp
        .read(addr) -> int            a ring read as it is taken in clk_smp
        .step(samples, sync=False, ready=True) -> Event or None   (the event handed over in this cycle)
        .tsc, .cycle, .delivered (every Event handed over), .accepted (every Event past walk),
        .horizon (evt_horizon of this cycle: min of H(t) and every T held)
        .lost[ch], .timeouts[ch], .pulses_triggered[ch]
        .busy_channels(), .idle()
    expected_order(events) -> events in T order, ties to the lower channel
    evt_data(event) -> evt_data word of CHW + 58 bits
"""

from dataclasses import dataclass, field

from . import words as w


# ---------------------------------------------------------------------------
# latencies the specification bounds, and the cycle n_e in which each kind of pulse frees its channel
# ---------------------------------------------------------------------------
@dataclass(frozen=True)
class Timing:
    req_delay: int = 3         # request held from cycle m + req_delay (3 to 8), m the later of n and the window end
    div_lat: int = 14          # DIV_LAT: grant to quotient
    walk_lat: int = 3          # WALK_LAT: quotient to the write into sq, which frees the channel
    neg_end: int = 3           # y(n_t) < 0: n_e = n_t + neg_end, 3 to 4
    search_end: int = 34       # no crossing: n_e = n_t + search_end, 34 to 36
    discard_end: int = 1       # age 960 in cycle t: n_e = t + discard_end, 1 to 3


DEFAULT_TIMING = Timing()

# evt_horizon in reset, U=(44,32,12)
HORIZON_LAG = 2
HORIZON_RESET = (w.TSC_MOD - w.LAT_REL - w.WALK_MAX - HORIZON_LAG) * w.FINE_ONE

# The specification bounds n_e from above only (t_g + 17 for an accepted event), and the bench's
# stimuli must give the same events and counts for every n_e within the bounds. The corners take
# each end at its earliest and its latest, with the accept at the planned t_g + 17 and at t_g + 3.
TIMING_SWEEP = (
    Timing(),
    Timing(req_delay=8, div_lat=2, walk_lat=1, neg_end=4, search_end=36, discard_end=3),
    Timing(req_delay=8, div_lat=8, walk_lat=2),
)


# ---------------------------------------------------------------------------
# configuration and events
# ---------------------------------------------------------------------------
@dataclass
class ChannelConfig:
    enable: int = 0
    shift: int = 4
    thr: int = 20
    f: int = 0x80
    d: int = 4
    p: int = 2
    l: int = 16

    def ctrl_word(self):
        return (self.enable & 1) | ((self.shift & 0xF) << 4)

    def cfd_word(self):
        return (self.f & 0xFF) | ((self.d & 0xF) << 8)

    def win_word(self):
        return (self.p & 0x7) | ((self.l & 0x3F) << 8)


@dataclass
class Event:
    ch: int
    crossing: int           # tsc of the crossing sample, U=(32,32,0)
    y0: int                 # W=(15,11,3)
    y1: int                 # W=(15,11,3)
    energy: int             # U=(14,14,0)
    trigger_cycle: int = 0  # model cycle of the trigger sample
    fine: int = 0           # U=(12,0,12)
    walk_raw: int = 0       # W=(16,3,12) as stored
    bin: int = 0
    t: int = 0              # U=(44,32,12)
    accept_cycle: int = -1
    out_cycle: int = -1

    def key(self):
        return (self.t, self.ch)


def evt_data(ev):
    """Partition evt_data: [CHW+57:58] local channel, [57:14] T, [13:0] energy."""
    return (ev.ch << 58) | (ev.t << 14) | ev.energy


def expected_order(events, origin=None):
    """Nondecreasing T in modular order, ties to the lower channel."""
    if not events:
        return []
    if origin is None:
        origin = w.mod_min([e.t for e in events])
    key = w.mod_sort_key(origin)
    return sorted(events, key=lambda e: (key(e.t), e.ch))


# ---------------------------------------------------------------------------
# one channel
# ---------------------------------------------------------------------------
class _Pulse:
    __slots__ = ("n_t", "ys", "cross_idx", "energy_sum", "n_e", "req_cycle", "timeout",
                 "end_cycle", "event", "granted", "discarded", "discard_cycle", "crossing_tsc")

    def __init__(self, n_t):
        self.n_t = n_t              # cycle of the trigger sample
        self.ys = []                # y(n_t), y(n_t+1), ...
        self.cross_idx = None       # index in ys of the first negative y after a nonnegative one
        self.energy_sum = None
        self.n_e = None             # cycle of the last sample of the energy window
        self.req_cycle = None       # first cycle in which the request is held
        self.timeout = False
        self.end_cycle = None       # first idle cycle
        self.event = None
        self.granted = False
        self.discarded = False
        self.discard_cycle = None   # cycle in which the age reached AGE_MAX
        self.crossing_tsc = None


class Channel:
    def __init__(self, idx):
        self.idx = idx
        self.cfg = ChannelConfig()
        self.log = []               # (cycle, what) across resets: trigger, lost, timeout, discard, event
        self.reset()

    def reset(self):
        self.cfg = ChannelConfig()
        self.base = 0               # U=(18,10,8)
        self.prev_le = True         # comparator of the previous cycle: s(n-1) <= thr
        self.armed = True           # s(n-1) <= thr, or busy or disabled at n-1; set in reset
        self.run = 0                # run(n): samples above threshold while not busy, up to STUCK_LEN
        self.hist = {}              # cycle -> s
        self.tsc_of = {}            # cycle -> tsc
        self.pulse = None
        self.lost = 0
        self.timeout = 0
        self.triggers = 0

    @property
    def busy(self):
        return self.pulse is not None

    def s_at(self, cycle):
        return self.hist[cycle]


# ---------------------------------------------------------------------------
# the partition
# ---------------------------------------------------------------------------
class Partition:
    def __init__(self, nch=w.NCH, timing=DEFAULT_TIMING, walk_fill=None):
        if nch not in (8, 12, 16):
            raise ValueError("NCH is 8, 12 or 16")
        self.nch = nch
        self.sq_depth = nch + 4
        self.timing = timing
        self.channels = [Channel(i) for i in range(nch)]
        # SRAM content survives a reset; None marks an entry never written
        self.walk = [[walk_fill] * 256 for _ in range(nch)]
        self.cycle = 0
        self.delivered = []         # every event handed over, across resets
        self.accepted = []          # every event past walk, across resets
        self.reset()

    # --- reset and registers -------------------------------------------------
    def reset(self):
        for ch in self.channels:
            ch.reset()
        self.tsc = 0
        self.walk_shift = 0
        self.tsc_preset = 0
        self.tsc_armed = 0
        self.inflight = []          # granted: (channel, pulse, grant cycle)
        self._entering = []         # walk read in this cycle, written into sq at the next edge
        self._pending_sq = []       # written into sq at this cycle's edge
        self.sq = []
        self.out = None
        # H of tsc = 0 less the 2-cycle lag of evt_horizon: 0xFFFFFFCE000
        self.horizon = HORIZON_RESET

    def hold_reset(self, edges):
        """rst_smp_n held low over `edges` clk_smp edges: the state is reset and nothing moves."""
        self.reset()
        self.cycle += edges

    def write(self, addr, data):
        data &= 0xFFFFFFFF
        if addr >= 0x1000:
            ch = (addr - 0x1000) >> 8
            if ch < self.nch:
                self.walk[ch][addr & 0xFF] = data & 0xFFFF
            return
        if addr < 8 * self.nch:
            ch = self.channels[addr >> 3]
            reg = addr & 7
            c = ch.cfg
            # clamped fields are stored clamped and read back as used
            if reg == 0:
                c.enable = data & 1
                c.shift = w.clamp_shift((data >> 4) & 0xF)
            elif reg == 1:
                c.thr = data & 0x3FF
            elif reg == 2:
                c.f = data & 0xFF
                c.d = w.clamp_d((data >> 8) & 0xF)
            elif reg == 3:
                c.p = data & 0x7
                c.l = w.clamp_l((data >> 8) & 0x3F)
            elif reg == 4:
                ch.lost = 0
            elif reg == 5:
                ch.timeout = 0
            return
        if addr == 0x100:
            self.walk_shift = data & 0x7
        elif addr == 0x101:
            self.tsc_preset = data
        elif addr == 0x102:
            self.tsc_armed = data & 1

    def read(self, addr):
        if addr >= 0x1000:
            return 0
        if addr < 8 * self.nch:
            ch = self.channels[addr >> 3]
            reg = addr & 7
            c = ch.cfg
            return {0: c.ctrl_word(), 1: c.thr, 2: c.cfd_word(), 3: c.win_word(),
                    4: ch.lost, 5: ch.timeout, 6: ch.base, 7: 0}[reg]
        return {0x100: self.walk_shift, 0x101: self.tsc_preset, 0x102: self.tsc_armed,
                0x103: self.tsc}.get(addr, 0)

    # --- status --------------------------------------------------------------
    def busy_channels(self):
        return [c.idx for c in self.channels if c.busy]

    def idle(self):
        return (not self.busy_channels() and not self.inflight and not self._entering
                and not self._pending_sq and not self.sq and self.out is None)

    @property
    def lost(self):
        return [c.lost for c in self.channels]

    @property
    def timeouts(self):
        return [c.timeout for c in self.channels]

    @property
    def pulses_triggered(self):
        return [c.triggers for c in self.channels]

    # --- one edge and the cycle after it ---------------------------------------
    def step(self, samples, sync=False, ready=True):
        t = self.cycle = self.cycle + 1
        if sync and self.tsc_armed:
            if not self.idle():
                raise AssertionError(f"tsc preset at cycle {t} with events in flight")
            self.tsc = self.tsc_preset
            self.tsc_armed = 0
        else:
            self.tsc = (self.tsc + 1) % w.TSC_MOD
        tsc = self.tsc

        for ch in self.channels:
            self._channel_cycle(ch, t, tsc, samples[ch.idx])

        self._discard(t, tsc)
        self._arbitrate(t, tsc)
        self._walk(t)
        return self._queue(t, tsc, ready)

    def _channel_cycle(self, ch, t, tsc, x):
        cfg = ch.cfg
        en = bool(cfg.enable)
        thr = cfg.thr
        s = w.sample_s(x, ch.base)
        ch.hist[t] = s
        ch.tsc_of[t] = tsc
        old = t - 64
        if old in ch.hist:
            del ch.hist[old]
            del ch.tsc_of[old]

        # a pulse that ended frees the channel from its end cycle on
        p = ch.pulse
        if p is not None and p.end_cycle is not None and t >= p.end_cycle:
            ch.pulse = None
        busy = ch.busy
        above = s > thr

        # trigger when armed; a rising edge while busy is lost
        rising = en and above and ch.prev_le
        trig = en and above and ch.armed and not busy
        if rising and busy:
            ch.lost = min(ch.lost + 1, 0xFFFF)
            ch.log.append((t, "lost"))

        # run(n): 0 while disabled, held while busy, reset at or below threshold
        if not en:
            ch.run = 0
        elif not busy:
            ch.run = min(ch.run + 1, w.STUCK_LEN) if above else 0

        # baseline: disabled, or free at or below threshold, or free above threshold for STUCK_LEN samples
        if (not en) or (not busy and not above) or (not busy and ch.run == w.STUCK_LEN):
            ch.base = w.base_update(ch.base, x, w.clamp_shift(cfg.shift))

        if trig:
            ch.pulse = _Pulse(t)
            ch.triggers += 1
            ch.log.append((t, "trigger"))

        # pulse processing on this cycle's sample
        if ch.pulse is not None and ch.pulse.end_cycle is None:
            self._pulse_cycle(ch, ch.pulse, t)

        ch.prev_le = not above
        ch.armed = (not above) or busy or (not en)

    def _pulse_cycle(self, ch, p, t):
        cfg = ch.cfg
        k = t - p.n_t
        if p.cross_idx is None and not p.timeout and k < w.CFD_SEARCH:
            d = w.clamp_d(cfg.d)
            y = w.cfd_y(cfg.f, ch.s_at(t), ch.s_at(t - d))
            p.ys.append(y)
            if k == 0 and y < 0:
                # y(n_t) < 0
                p.timeout = True
                ch.timeout = min(ch.timeout + 1, 0xFFFF)
                ch.log.append((t, "timeout"))
                p.end_cycle = p.n_t + self.timing.neg_end
                return
            if k > 0 and p.ys[k - 1] >= 0 and y < 0:
                p.cross_idx = k
            elif k == w.CFD_SEARCH - 1:
                # no crossing
                p.timeout = True
                ch.timeout = min(ch.timeout + 1, 0xFFFF)
                ch.log.append((t, "timeout"))
                p.end_cycle = p.n_t + self.timing.search_end
                return

        # energy window s(n_t-P) .. s(n_t-P+L-1)
        if p.energy_sum is None:
            start = p.n_t - cfg.p
            n_e = start + w.clamp_l(cfg.l) - 1
            if t >= n_e:
                total = sum(ch.s_at(n) for n in range(start, n_e + 1))
                p.energy_sum = w.check_signed(total, 17)
                p.n_e = n_e

        if p.cross_idx is not None and p.energy_sum is not None and p.req_cycle is None:
            n_c = p.n_t + p.cross_idx
            m = max(n_c, p.n_e)
            p.req_cycle = m + self.timing.req_delay
            if not m + 3 <= p.req_cycle <= m + 8:
                raise ValueError("request later than edge m + 8")
            p.crossing_tsc = ch.tsc_of[n_c - 1]
            y0 = p.ys[p.cross_idx - 1]
            y1 = p.ys[p.cross_idx]
            p.event = Event(ch=ch.idx, crossing=p.crossing_tsc, y0=y0, y1=y1,
                            energy=w.energy_word(p.energy_sum), trigger_cycle=p.n_t)
            if p.req_cycle - (n_c - 1) >= w.LAT_REL:
                raise AssertionError(f"channel {ch.idx}: request {p.req_cycle - (n_c - 1)} cycles "
                                     "after its crossing, not under LAT_REL")

    # --- shared pipeline -------------------------------------------------------
    def _held(self, t):
        """Requests held in cycle t, pending or granted."""
        for ch in self.channels:
            p = ch.pulse
            if (p is not None and p.event is not None and p.req_cycle <= t
                    and (p.end_cycle is None or p.end_cycle > t)
                    and (p.discard_cycle is None or p.discard_cycle >= t)):
                yield ch, p

    def _age(self, p, tsc):
        return (tsc - p.crossing_tsc) % w.TSC_MOD

    def _discard(self, t, tsc):
        for ch, p in self._held(t):
            if not p.granted and not p.discarded and self._age(p, tsc) >= w.AGE_MAX:
                # discarded at the end of this cycle, never granted after it
                p.discarded = True
                p.discard_cycle = t
                ch.lost = min(ch.lost + 1, 0xFFFF)
                ch.log.append((t, "discard"))
                p.end_cycle = t + self.timing.discard_end

    def _arbitrate(self, t, tsc):
        room = len(self.sq) + len(self._pending_sq) + len(self.inflight) + 1 <= self.sq_depth
        best = None
        for ch, p in self._held(t):
            if p.granted or p.discarded:
                continue
            age = self._age(p, tsc)
            if age < w.LAT_REL:
                continue
            if best is None or age > best[0]:
                best = (age, ch, p)
        if best is not None and room:
            _, ch, p = best
            p.granted = True
            self.inflight.append((ch, p, t))

    def _walk(self, t):
        """The event granted at t_g is written into sq at edge t_g + DIV_LAT + WALK_LAT,
        which frees its channel; its walk entry is read one cycle before."""
        lat = self.timing.div_lat + self.timing.walk_lat
        keep = []
        for ch, p, t_g in self.inflight:
            if t_g + lat - 1 != t:
                keep.append((ch, p, t_g))
                continue
            ev = p.event
            ev.fine = w.fine_time(ev.y0, ev.y1)
            ev.bin = w.walk_bin(ev.energy, self.walk_shift)
            raw = self.walk[ch.idx][ev.bin]
            if raw is None:
                raise AssertionError(f"channel {ch.idx} reads unwritten walk bin {ev.bin}")
            ev.walk_raw = raw
            ev.t = w.event_time(ev.crossing, ev.fine, raw)
            ev.accept_cycle = t + 1
            self.accepted.append(ev)
            ch.log.append((p.n_t, ("event", ev.t, ev.energy)))
            p.end_cycle = t + 1
            self._entering.append(ev)
        self.inflight = keep

    def _queue(self, t, tsc, ready):
        # events written into sq at edge t are held from cycle t on
        for ev in self._pending_sq:
            self.sq.append(ev)
        self._pending_sq = self._entering
        self._entering = []
        if len(self.sq) > self.sq_depth:
            raise AssertionError("sorting queue overflow")

        # H(t): the largest age of a request held in cycle t, pending or granted
        ages = [self._age(p, tsc) for _, p in self._held(t)]
        lag = max([w.LAT_REL] + ages) + w.WALK_MAX
        h = ((tsc - lag) % w.TSC_MOD) * w.FINE_ONE
        held = [e.t for e in self.sq] + ([self.out.t] if self.out is not None else [])
        self.horizon = w.mod_min([h] + held)

        handed = None
        taken = self.out is not None and ready
        if taken:
            handed = self.out
            handed.out_cycle = t
            self.delivered.append(handed)
            self.out = None
        if self.out is None and self.sq:
            key = w.mod_sort_key((h - (1 << 42)) % w.T_MOD)
            head = min(self.sq, key=lambda e: (key(e.t), e.ch))
            if w.mod_le(head.t, h):
                self.sq.remove(head)
                self.out = head
        return handed
