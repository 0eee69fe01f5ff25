#!/usr/bin/env python3
# =============================================================================
# racc_stability.py  Longest stable return delay of the skew loop
# =============================================================================
"""Usage: racc_stability.py [--check FILE]

Prints the skew-loop tables in reStructuredText, or, with --check, fails when
FILE does not hold them as computed.
"""

import sys

import numpy as np

K_RANGE = range(0, 9)
G_RANGE = range(0, 4)
RAW_MAX = 32767          # +/-(8 - 2**-12) in W=(16,3,12)
BLOCKS = 640             # blocks simulated for the bit-true check
OFFSET_RAW = 5 * 4096 + 1234   # channel offset: about 5.3 samples


# One channel's error e (offset plus skew), in blocks of B = 2**K residuals, with
# g = 2**-G and the return delay R = q*B + r in residuals of that channel:
#     e[j+1] = e[j] - g * ((1 - r/B) * e[j-q] + (r/B) * e[j-q-1])
# The roots of z**(q+2) - z**(q+1) + g*(1 - r/B)*z + g*r/B decide stability.


def spectral_radius(k, g_shift, delay):
    """Largest root magnitude of the block recurrence with return delay `delay` residuals."""
    block = 1 << k
    gain = 2.0 ** -g_shift
    q, r = divmod(delay, block)
    a = gain * (1.0 - r / block)
    b = gain * r / block
    # z^(q+2) - z^(q+1) + a z + b
    coeffs = np.zeros(q + 3)
    coeffs[0] = 1.0
    coeffs[1] = -1.0
    coeffs[q + 1] += a
    coeffs[q + 2] += b
    return float(np.max(np.abs(np.roots(coeffs))))


def longest_delay(k, g_shift, limit):
    """Largest R such that every delay 0..R has a spectral radius below `limit`."""
    if spectral_radius(k, g_shift, 0) > limit:
        return -1
    delay = 0
    while spectral_radius(k, g_shift, delay + 1) <= limit:
        delay += 1
        if delay > 100000:
            raise RuntimeError("no bound found")
    return delay


def settle_limit(g_shift):
    """Decay per block at least half that of the loop without delay."""
    return 1.0 - 2.0 ** -(g_shift + 1)


def clamp(value):
    return max(-RAW_MAX, min(RAW_MAX, value))


def bit_true_run(k, g_shift, delay):
    """Error (offset + skew) in raw units after each block of a bit-true run."""
    block = 1 << k
    shift = k + g_shift
    skew = 0
    skew_before = []              # skew in force before each residual is processed
    errors = []
    acc = 0
    count = 0
    for index in range(BLOCKS * block):
        skew_before.append(skew)
        seen = skew_before[index - delay] if index >= delay else 0
        residual = clamp(OFFSET_RAW + seen)
        acc += residual
        assert -(1 << 23) <= acc < (1 << 23)
        count += 1
        if count == block:
            if shift >= 1:
                step = (acc + (1 << (shift - 1))) >> shift
            else:
                step = acc
            skew = clamp(skew - step)
            acc = 0
            count = 0
            errors.append(OFFSET_RAW + skew)
    return errors


def dead_band(g_shift):
    """Largest error magnitude that gives a zero step: the average lies in [-2**(G-1), 2**(G-1))."""
    return (1 << (g_shift - 1)) if g_shift >= 1 else 0


def settle_blocks(k, g_shift, delay):
    """Blocks until the error enters the dead band for good, or None."""
    errors = bit_true_run(k, g_shift, delay)
    band = dead_band(g_shift)
    outside = [i for i, e in enumerate(errors) if abs(e) > band]
    last = outside[-1] + 1 if outside else 0
    if last > BLOCKS - BLOCKS // 4:
        return None
    return last


def table():
    rows = {}
    for k in K_RANGE:
        for g_shift in G_RANGE:
            stable = longest_delay(k, g_shift, 1.0 - 1e-9)
            settle = longest_delay(k, g_shift, settle_limit(g_shift) + 1e-12)
            rows[(k, g_shift)] = (settle, stable)
    return rows


def rst_table(header, body):
    widths = [max(len(r[i]) for r in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for cells in body:
        lines.append("  ".join(c.ljust(w) for c, w in zip(cells, widths)).rstrip())
    lines.append(rule)
    return lines


def render(rows, blocks):
    header = ["K", "block"] + ["G = %d" % g for g in G_RANGE]
    body = []
    for k in K_RANGE:
        cells = [str(k), str(1 << k)]
        for g_shift in G_RANGE:
            settle, stable = rows[(k, g_shift)]
            cells.append("%d / %d" % (settle, stable))
        body.append(cells)
    delays = rst_table(header, body)
    header = ["G", "decay bound per block", "dead band (LSB)", "blocks to settle"]
    body = []
    for g_shift in G_RANGE:
        body.append([str(g_shift), "%.4f" % settle_limit(g_shift), "%d" % dead_band(g_shift),
                     "%d" % max(blocks[(k, g_shift)] for k in K_RANGE)])
    return [delays, rst_table(header, body)]


def bit_true_check(rows):
    """Bit-true runs: settled at the settle bound, not settled one past the stability bound."""
    failures = []
    blocks = {}
    for (k, g_shift), (settle, stable) in sorted(rows.items()):
        count = settle_blocks(k, g_shift, settle)
        if count is None:
            failures.append("K=%d G=%d: no settling at R=%d" % (k, g_shift, settle))
            count = -1
        blocks[(k, g_shift)] = count
        if settle_blocks(k, g_shift, stable + 1) is not None:
            failures.append("K=%d G=%d: settles at R=%d beyond the bound" % (k, g_shift, stable + 1))
    return failures, blocks


def main(argv):
    rows = table()
    failures, blocks = bit_true_check(rows)
    tables = render(rows, blocks)
    for failure in failures:
        print("bit-true check: " + failure, file=sys.stderr)
    if len(argv) == 3 and argv[1] == "--check":
        with open(argv[2], encoding="utf-8") as handle:
            stripped = "\n".join(line.strip() for line in handle.read().splitlines())
        missing = [t for t in tables if "\n".join(t) not in stripped]
        for lines in missing:
            print("table not found in %s:" % argv[2], file=sys.stderr)
            print("\n".join(lines), file=sys.stderr)
        if missing:
            return 1
        print("tables in %s match" % argv[2])
        return 1 if failures else 0
    if len(argv) != 1:
        print(__doc__, file=sys.stderr)
        return 2
    print("\n\n".join("\n".join(lines) for lines in tables))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
