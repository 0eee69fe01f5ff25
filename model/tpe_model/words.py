# =============================================================================
# words.py  Bit-true word formats of the time-pickoff engine
# =============================================================================
"""Word formats, rounding, saturation and modular order.

Notation of "A Fixed-Point Introduction by Example": W=(wl,iwl,fwl) is a signed
word with wl = 1 + iwl + fwl, U=(wl,iwl,fwl) an unsigned one with wl = iwl + fwl.
Every function takes and returns plain Python integers holding the raw word
(the value times 2^fwl).  Signed raw words are returned as signed integers,
unsigned ones as non-negative integers.  A value out of its word's range is a
fault of the caller and raises ValueError.

Stable API (imported by the top model):
    constants  NCH CHW NWALK LAT_REL AGE_W AGE_MAX CFD_SEARCH WALK_MAX STUCK_LEN
               SQ_DEPTH RING_W TW EW TSC_W T_MOD TSC_MOD FINE_ONE
    sext(v, bits), to_unsigned(v, bits), check_signed(v, bits), check_unsigned(v, bits)
    sat_sym(v, bits)
    base_update(b, x, sh), base_round(b), sample_s(x, b)
    frac_round(f, s), cfd_y(f, s_n, s_nd)
    fine_time(y0, y1)
    energy_word(total), walk_bin(energy, shift), walk_value(raw)
    event_time(crossing, fine, walk_raw)
    link_time(t, skew_raw, tsc_offset)
    mod_before(a, b), mod_le(a, b), mod_min(values), mod_max(values), mod_sort_key(origin)
    clamp_shift(cfg), clamp_d(cfg), clamp_l(cfg)
"""

# sizes and constants; NCH is the package's channels per partition (8, 12 or 16)
NCH = 8
CHW = (NCH - 1).bit_length()        # $clog2(NCH)
NWALK = NCH // 4                    # walk SRAM c / 4 holds channel c in lane c mod 4
LAT_REL = 40
AGE_W = 10
AGE_MAX = 960
CFD_SEARCH = 32
WALK_MAX = 8
STUCK_LEN = 256
SQ_DEPTH = NCH + 4
RING_W = 50

# word widths
TSC_W = 32
TW = 44
EW = 14
YW = 15
TSC_MOD = 1 << TSC_W
T_MOD = 1 << TW
FINE_ONE = 1 << 12
WALK_LIMIT = (1 << 15) - 1          # +/-(8 - 2^-12) in W=(16,3,12)


# raw word helpers
def check_signed(v, bits):
    if not -(1 << (bits - 1)) <= v < (1 << (bits - 1)):
        raise ValueError(f"{v} out of a {bits}-bit signed word")
    return v


def check_unsigned(v, bits):
    if not 0 <= v < (1 << bits):
        raise ValueError(f"{v} out of a {bits}-bit unsigned word")
    return v


def sext(v, bits):
    """Raw bits (any integer, low `bits` taken) read as a two's-complement word."""
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def to_unsigned(v, bits):
    return v & ((1 << bits) - 1)


def sat_sym(v, bits):
    """Symmetric saturation to +/-(2^(bits-1) - 1)."""
    lim = (1 << (bits - 1)) - 1
    return max(-lim, min(lim, v))


# configuration clamps
def clamp_shift(cfg):
    return max(1, min(8, cfg))


def clamp_d(cfg):
    return max(1, min(14, cfg))


def clamp_l(cfg):
    return max(1, min(32, cfg))


# baseline U=(18,10,8)
def base_update(b, x, sh):
    """B' = B + ((x*2^8 - B) >>> sh); difference W=(19,10,8), floor shift."""
    check_unsigned(b, 18)
    check_unsigned(x, 10)
    diff = check_signed((x << 8) - b, 19)
    nb = b + (diff >> sh)
    return check_unsigned(nb, 18)


def base_round(b):
    """round(B) U=(11,11,0) = (B + 128) >> 8, range 0..1024."""
    check_unsigned(b, 18)
    return (b + 128) >> 8


def sample_s(x, b):
    """s W=(11,10,0) = x - round(B)."""
    check_unsigned(x, 10)
    return check_signed(x - base_round(b), 11)


# constant-fraction discriminator
def frac_round(f, s):
    """round(f*s): product W=(19,10,8), (p + 16) >>> 5 to W=(14,10,3)."""
    check_unsigned(f, 8)
    check_signed(s, 11)
    p = check_signed(f * s, 19)
    return check_signed((p + 16) >> 5, 14)


def cfd_y(f, s_n, s_nd):
    """y(n) W=(15,11,3) = round(f*s(n)) - 8*s(n-D), exact."""
    check_signed(s_nd, 11)
    return check_signed(frac_round(f, s_n) - 8 * s_nd, YW)


# fine time U=(12,0,12)
def fine_time(y0, y1):
    """q13 = floor(y0*2^13/(y0-y1)); fine = min((q13+1)>>1, 4095), for y0 >= 0 > y1."""
    check_signed(y0, YW)
    check_signed(y1, YW)
    if not (y0 >= 0 and y1 < 0):
        raise ValueError("fine time needs y0 >= 0 > y1")
    q13 = (y0 << 13) // (y0 - y1)
    return min((q13 + 1) >> 1, 4095)


# energy and walk
def energy_word(total):
    """Energy U=(14,14,0) from the sum W=(17,16,0): negative to 0, saturated at 16383."""
    check_signed(total, 17)
    return max(0, min(16383, total))


def walk_bin(energy, shift):
    """Walk bin U=(8,8,0) = min(energy >> walk_shift, 255)."""
    check_unsigned(energy, 14)
    return min(energy >> shift, 255)


def walk_value(raw):
    """Walk entry W=(16,3,12) from its 16 stored bits; raw -32768 reads as -32767."""
    return max(-WALK_LIMIT, sext(raw, 16))


def event_time(crossing, fine, walk_raw):
    """T U=(44,32,12) = crossing*2^12 + fine - sext(walk), modulo 2^44."""
    check_unsigned(crossing, TSC_W)
    check_unsigned(fine, 12)
    return (crossing * FINE_ONE + fine - walk_value(walk_raw)) % T_MOD


def link_time(t, skew_raw, tsc_offset):
    """Link time U=(44,32,12) = T + sext(skew) + tsc_offset*2^12, modulo 2^44."""
    return (t + walk_value(skew_raw) + (tsc_offset % TSC_MOD) * FINE_ONE) % T_MOD


# modular order on U=(44,32,12)
def mod_before(a, b, bits=TW):
    """a before b when (b - a) mod 2^bits is in [1, 2^(bits-1))."""
    d = (b - a) % (1 << bits)
    return 1 <= d < (1 << (bits - 1))


def mod_le(a, b, bits=TW):
    return a == b or mod_before(a, b, bits)


def mod_min(values, bits=TW):
    best = None
    for v in values:
        if best is None or mod_before(v, best, bits):
            best = v
    return best


def mod_max(values, bits=TW):
    best = None
    for v in values:
        if best is None or mod_before(best, v, bits):
            best = v
    return best


def mod_sort_key(origin, bits=TW):
    """Sort key for values within 2^(bits-1) after `origin`."""
    return lambda v: (v - origin) % (1 << bits)
