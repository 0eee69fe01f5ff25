# =============================================================================
# top.py  Top model: merge, skew, link word, residual loop
# =============================================================================
"""Bit-true model of the top of the time-pickoff engine.

Times are U=(44,32,12) words in units of 2^-12 sample periods, modulo 2^44.
Skew, walk entries and residuals are W=(16,3,12) integers in the same unit.
"""

from . import words as w

# -----------------------------------------------------------------------------
# words
# -----------------------------------------------------------------------------
TMOD = w.T_MOD
THALF = 1 << (w.TW - 1)
SKEW_MAX = w.WALK_LIMIT               # 8 - 2^-12 as W=(16,3,12)
ACC_W = 24                            # accumulator W=(24,11,12)
ACC_LIMIT = 1 << (ACC_W - 1)
K_MAX = 8
G_MAX = 3
NPART = 4
NCH = w.NCH                           # channels per partition, the partition model's size
NCH_TOP = NPART * NCH                 # block channels p * NCH + c
DROP_MAX = 0xFFFF                     # STATUS[31:16] saturates

sext = w.sext
before = w.mod_before
not_after = w.mod_le
link_time = w.link_time


def sat_skew(value):
    """Symmetric saturation to +/-(8 - 2^-12)."""
    return w.sat_sym(value, 16)


def clamp_residual(raw16):
    """Residual word bits [15:0] as W=(16,3,12), raw -32768 read as -32767."""
    return sat_skew(sext(raw16, 16))


# -----------------------------------------------------------------------------
# event word and residual word
# -----------------------------------------------------------------------------
def block_channel(part, chan):
    """Block channel p * NCH + c of partition `part`'s channel `chan`."""
    assert 0 <= part < NPART and 0 <= chan < NCH
    return part * NCH + chan


def event_word(part, chan, time, energy):
    """Link event word: [63:58] block channel p * NCH + c, [57:14] time, [13:0] energy."""
    assert 0 <= energy < (1 << 14)
    return (block_channel(part, chan) << 58) | ((time % TMOD) << 14) | energy


def split_event_word(word):
    """(partition, channel, time, energy) of a link event word."""
    ch = (word >> 58) & 0x3F
    return ch // NCH, ch % NCH, (word >> 14) & (TMOD - 1), word & 0x3FFF


def residual_word(chan, raw16):
    """Residual word: [15:0] residual, [21:16] channel, other bits 0."""
    return ((chan & 0x3F) << 16) | (raw16 & 0xFFFF)


def split_residual_word(word):
    """(channel, clamped residual) of a residual word; bits above 21 are ignored."""
    return (word >> 16) & 0x3F, clamp_residual(word & 0xFFFF)


# -----------------------------------------------------------------------------
# merge
# -----------------------------------------------------------------------------
def merge_pick(heads, horizons):
    """One decision of the merger.

    heads[i] is the T of stream i's head or None; horizons[i] is stream i's horizon,
    or None for a stream that has ended and holds nothing back.
    Stream i retires when every other stream j has a head T_j or a horizon H_j that
    i does not undercut: T_i <= T_j (or H_j) for a higher-numbered j, and T_i strictly
    before T_j (or H_j) for a lower-numbered j, which can still deliver T equal to its
    horizon and wins that tie.  Returns the retiring stream or None.
    """
    for i, ti in enumerate(heads):
        if ti is None:
            continue
        ok = True
        for j, tj in enumerate(heads):
            if j == i:
                continue
            bound = tj if tj is not None else horizons[j]
            if bound is None:
                continue
            ok = before(ti, bound) if j < i else not_after(ti, bound)
            if not ok:
                break
        if ok:
            return i
    return None


def merge(streams):
    """Merge order of complete partition streams.

    streams[p] is a list of events in partition order, each with the attribute t.
    With every stream complete, each stream's horizon lies beyond its last event,
    so the merger takes the smallest head, ties to the lower partition.
    Returns (partition, event) pairs in link order.  A head passes a lower-numbered
    stream's head or horizon only when its T is strictly before it, so the link
    order is exactly (T, partition, channel) whatever the streams' arrival times.
    """
    pos = [0] * len(streams)
    out = []
    while True:
        heads = [s[pos[p]].t if pos[p] < len(s) else None for p, s in enumerate(streams)]
        if all(h is None for h in heads):
            return out
        pick = merge_pick(heads, [None] * len(streams))
        assert pick is not None, "heads not in modular order"
        out.append((pick, streams[pick][pos[pick]]))
        pos[pick] += 1


# -----------------------------------------------------------------------------
# residual accumulator
# -----------------------------------------------------------------------------
def skew_step(acc, k, g):
    """Rounded average of 2^K residuals scaled by 2^-G, round half up."""
    shift = k + g
    if shift == 0:
        return acc
    return (acc + (1 << (shift - 1))) >> shift


class Racc:
    """Per-channel residual accumulator and skew table of NCH_TOP entries.

    Residuals are taken in the order the loop receives them.  After 2^K residuals of
    one channel its skew steps: skew' = sat(skew - step), and its entry clears.
    A residual taken while the enable is 0, or one whose channel field is NCH_TOP or
    more, is dropped and counted in `dropped` (STATUS[31:16], saturating at 65535).
    """

    def __init__(self, k=0, g=0, enable=False, nch=NCH_TOP):
        self.nch = nch
        self.skew = [0] * nch
        self.acc = [0] * nch
        self.count = [0] * nch
        self.dropped = 0
        self.set_ctrl(k, g, enable)

    def set_ctrl(self, k, g, enable):
        assert 0 <= k <= K_MAX and 0 <= g <= G_MAX
        self.k = k
        self.g = g
        self.enable = enable

    def write_skew(self, chan, raw16):
        """Ring write of SKEW[chan]; raw -32768 is read as -32767; no entry above NCH_TOP."""
        if chan < self.nch:
            self.skew[chan] = sat_skew(sext(raw16, 16))

    def read_skew(self, chan):
        """Ring read of SKEW[chan] for chan 0..63: the 16 stored bits, 0 above NCH_TOP."""
        return self.skew[chan] & 0xFFFF if chan < self.nch else 0

    def clear_dropped(self):
        """Ring write of STATUS."""
        self.dropped = 0

    def residual(self, word):
        """Take one residual word. Returns (chan, step) when the skew stepped, else None."""
        chan, r = split_residual_word(word)
        if not self.enable or chan >= self.nch:
            self.dropped = min(self.dropped + 1, DROP_MAX)
            return None
        self.acc[chan] += r
        assert -ACC_LIMIT <= self.acc[chan] < ACC_LIMIT
        self.count[chan] += 1
        if self.count[chan] < (1 << self.k):
            return None
        step = skew_step(self.acc[chan], self.k, self.g)
        self.skew[chan] = sat_skew(self.skew[chan] - step)
        self.acc[chan] = 0
        self.count[chan] = 0
        return chan, step


# -----------------------------------------------------------------------------
# top
# -----------------------------------------------------------------------------
class Top:
    """Link stream of one time base: skew and tsc_offset applied after the merge."""

    def __init__(self, racc=None, tsc_offset=0):
        self.racc = racc if racc is not None else Racc()
        self.tsc_offset = tsc_offset

    def word(self, part, ev):
        """Link word of partition `part`'s event (attributes ch, t, energy)."""
        lt = link_time(ev.t, self.racc.skew[block_channel(part, ev.ch)], self.tsc_offset)
        return event_word(part, ev.ch, lt, ev.energy)

    def words(self, streams):
        """Link words of complete partition streams, in link order."""
        return [self.word(part, ev) for part, ev in merge(streams)]
