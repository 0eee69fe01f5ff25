=====================================================
Steinbach-CFD time-pickoff engine: specification
=====================================================

1 Design
========

Steinbach-CFD is the time-pickoff and timestamp engine of a SiPM PET readout
chip in IHP SG13G2, in its 32-channel variant. It takes 10-bit samples from
four ADC banks at 155 MHz, finds each pulse with a leading-edge trigger, times
it with a digital constant-fraction discriminator, measures its energy,
corrects the time for walk and channel skew, and sends 64-bit events in time
order over a 100 MHz readout link. Coincidence residuals from the scanner
return on the same link and steer each channel's skew.

The block has two levels. ``tpe_part`` serves NCH = 8 channels and is hardened
once and placed four times, west to east, as ``u_part0`` to ``u_part3``.
``tpe_top`` holds the four partitions, the merger, the skew and residual loop,
the event FIFO and the link. The table below gives the main figures.

=============================  ==============================================
figure                         value
=============================  ==============================================
channels                       4 partitions x NCH = 32 (NCH = 8)
sample clock ``clk_smp``       155 MHz (6.451 ns)
link clock ``clk_link``        100 MHz, asynchronous
ring clock ``clk_ring``        20 MHz, asynchronous
pulse rate per channel         at most one pulse every 128 samples
merger rate                    one event per ``clk_smp`` cycle, back to back
event word                     64 bits, time U=(44,32,12) in sample periods
fine-time step                 2^-12 sample = 1.57 ps
SRAMs                          4 x 2 walk tables, 2 event FIFO (10 in all)
=============================  ==============================================

An event passes these units:

- in the channel, capture (``cap``), baseline (``base``), trigger (``trig``),
  history (``hist``), constant-fraction discriminator (``cfd``) and energy
  (``energy``), and the request register, which holds the event;
- in the partition, the arbiter (``arb``), which sends the channel number
  through the divider (``div``) and the walk correction (``walk``) into the
  sorting queue (``sq``);
- in the top, the input queues and the merger (``mrg``), which interleave the
  four streams in time order, the ``skew`` stage, which adds the channel's skew
  and the time-base offset, the event FIFO (``efifo``) to ``clk_link``, and
  ``link``.

Residuals enter through ``link`` and ``rfifo`` into the accumulator ``racc``,
which steps ``skew``.

What is seen at the ports and registers, the register map and the ring protocol
are given in the interface specification. This document gives the behaviour,
the words, the derived figures, the clocks, the floorplan, the power plan and
the test plan.

A figure measured on a layout or in a run names the run that made it. A figure
that no run measures is marked "not measured".

Release 1.0 (commit e69acb2) is the signed-off design. A figure of sections 1
to 14 comes from its runs unless it names a run of an ECO. Release 1.1 adds the
top register FIFO_PEAK (section 7.8) as a change to the released layout, ECO 1,
whose plan stands in section 15. Release 1.2 adds groups of spare cells to the
base layers of both levels, ECO 2, whose plan stands in section 16, and
changes no function. Release 1.3 adds the status bit STATUS[9] SKEW_SAT as a
metal-only change to release 1.2's top, ECO 3, whose plan stands in
section 17. The parts of each change are marked with their release.

2 Conventions
=============

2.1 Fixed-point words
---------------------

Words are written W=(wl,iwl,fwl) for two's complement, with wl = 1 + iwl + fwl,
as in "A Fixed-Point Introduction by Example", section "Introduction". Unsigned
words are written U=(wl,iwl,fwl), with wl = iwl + fwl and no sign bit. Times are
in sample periods (6.451 ns). A raw value is the word read as an integer, so a
value v of a word with fwl fraction bits has the raw value v * 2^fwl.

Where a word narrows, the rule is one of these:

- round half up: raw' = (raw + 2^(k-1)) >>> k, where >>> is the arithmetic
  shift right that floors;
- floor: raw' = raw >>> k;
- symmetric saturation: a value above the format's largest positive value m is
  set to m and a value below -m is set to -m, so the raw value -2^(wl-1) is
  never produced;
- clamp: the value is limited to a stated interval.

A product of words of lengths a and b needs a + b bits, and a sum of N words of
length a needs a + log2(N) bits ("A Fixed-Point Introduction by Example",
sections "Multiplication" and "Addition"). Every word below is sized so that no
unstated overflow occurs.

2.2 Time, samples and cycles
----------------------------

``tsc`` is a 32-bit counter of ``clk_smp`` edges in each partition and in the
top. It is 0 in reset and adds 1 at every ``clk_smp`` rising edge after the
``clk_smp`` reset is released. A preset replaces the increment on the edge that
applies it (section 7.3).

Edge k is the ``clk_smp`` rising edge at which ``tsc`` takes the value k. Cycle
k is the clock period that follows edge k. The ADC word captured by ``cap`` at
edge k is sample k, written x(k). A condition "at sample n" is evaluated in
cycle n, with register values as they stand in that cycle. A register loaded at
edge k shows its new value in cycle k.

2.3 Modular order
-----------------

Times U=(44,32,12) are compared modulo 2^44. Time a is before time b when
(b - a) mod 2^44 lies in [1, 2^43). a <= b when a = b or a is before b. The
minimum of a set of times is the one that is <= every other. Ages and crossing
samples are 32-bit values modulo 2^32 with the same rule on 2^31. Section 8.3
states the bound under which these compares are correct.

3 Parameters
============

The sizing and timing constants are listed below with the section that
derives or uses each one. DIV_LAT, WALK_LAT, SYNC_LAT and RST_SMP_STAGES are
latencies of the RTL's pipeline. The others stand in the package ``tpe_pkg``.

==============  ==================  ===========================================
name            value               meaning
==============  ==================  ===========================================
NCH             8                   channels per partition; 8, 12 or 16
                                    accepted
CHW             $clog2(NCH) = 3     width of a local channel number
NWALK           NCH / 4 = 2         walk SRAMs per partition (one word: four
                                    channels)
NCH_BLOCK       4 x NCH = 32        block channels, p x NCH + c (section 7.1)
EVT_W           CHW + 58 = 61       width of the partition's ``evt_data``
LAT_REL         40                  release latency in cycles (section 9.2)
AGE_W           10                  width of a held event's age
AGE_MAX         960                 age at which a pending event is discarded
                                    (9.3)
CFD_SEARCH      32                  y values computed after a trigger (5.5)
WALK_MAX        8                   bound on the walk correction, in samples
STUCK_LEN       256                 above-threshold run that lets the baseline
                                    follow
SQ_DEPTH        NCH + 4 = 12        sorting queue entries (section 9.4)
DIV_LAT         10                  cycles from the grant cycle t_g to the
                                    accept edge
WALK_LAT        4                   cycles from the accept edge to the write
                                    into ``sq``
SYNC_LAT        3                   edges from sampling ``sync_in`` to the load
                                    (7.3)
RST_SMP_STAGES  4                   ``clk_smp`` edges from ``rst_n`` rising to
                                    release
RING_W          50                  ring word width
NSCAN_PART      7                   scan chains per partition (section 10.2)
NSCAN_TOP       8                   scan chains of the top's own logic
NSCAN           NSCAN_TOP + 4 x     scan chains of the block
                NSCAN_PART = 36
==============  ==================  ===========================================

NCH is set in ``tpe_pkg`` alone, and the partitions are instantiated with no
parameter override. The RTL stays correct at NCH = 12 and 16, where only this
value changes. CHW, NWALK, NCH_BLOCK, EVT_W and SQ_DEPTH follow from NCH, and
NSCAN from NSCAN_PART. This document gives each figure at NCH = 8 together
with the rule that derives it from NCH.

The divider has 8 stages (section 6.2). A channel is free from cycle t_g + 10
and its event is in ``sq`` from cycle t_g + 14, where t_g is the cycle in which
``arb`` chooses it. The specification bounds the free cycle at t_g + 17
(section 5.8). The reference model runs every bench case with the free cycle
at t_g + 3, t_g + 10 and t_g + 17, and a case is used only when all three give
the same events and counts.

4 Words
=======

Every word of the datapath is listed below with its format, its word length,
integer bits and fraction bits, the rounding and saturation that form it where
it narrows, and its rule. W marks a two's complement word and U an unsigned
one, with the word lengths of section 2.1. A packed word holds the fields that
its rule lists, and its other columns read n/a. x, s and y are per sample, and
the rest are per event. The configuration words (sh, D, P, L, walk_shift, K, G,
TSC_PRESET and TB_START) stand in the registers of the interface specification,
section 6, and are used as their rules state. Rounding "exact" means that the
word holds its value with no lost bit. Saturation "none" means that the stated
bound keeps the value inside the format.

.. list-table::
   :header-rows: 1
   :widths: 14 11 4 4 4 9 14 40

   * - word
     - format
     - wl
     - iwl
     - fwl
     - rounding
     - saturation
     - rule
   * - sample x
     - U=(10,10,0)
     - 10
     - 10
     - 0
     - exact
     - none
     - from the ADC pin, through ``cap``
   * - baseline shift sh
     - U=(4,4,0)
     - 4
     - 4
     - 0
     - exact
     - clamp to [1, 8]
     - CH_CTRL [7:4], used as clamp(value, 1, 8)
   * - baseline difference
     - W=(19,10,8)
     - 19
     - 10
     - 8
     - exact
     - none
     - x * 2^8 - B
   * - baseline B
     - U=(18,10,8)
     - 18
     - 10
     - 8
     - round half down
     - none: B stays in [0, 1023 * 2^8]
     - reset 0; B' = B + floor((x * 2^8 - B + 2^(sh-1) - 1) / 2^sh), the
       step rounded to nearest with ties down. B moves toward x * 2^8 and
       never passes it, so B needs no saturation.
   * - round(B)
     - U=(11,11,0)
     - 11
     - 11
     - 0
     - round half up
     - none: reaches 0 to 1023
     - (B + 128) >> 8
   * - s
     - W=(11,10,0)
     - 11
     - 10
     - 0
     - exact
     - none: reaches -1023 to 1023
     - x - round(B)
   * - ``hist`` row and s(n-1)
     - W=(11,10,0)
     - 11
     - 10
     - 0
     - exact
     - none
     - s as written, 16 rows and the s(n-1) register (section 5.4)
   * - threshold thr
     - U=(10,10,0)
     - 10
     - 10
     - 0
     - exact
     - none
     - CH_THR [9:0]; comparator s > thr, signed compare
   * - fraction f
     - U=(8,0,8)
     - 8
     - 0
     - 8
     - exact
     - none
     - CH_CFD [7:0], 0 to 255/256
   * - CFD delay D
     - U=(4,4,0)
     - 4
     - 4
     - 0
     - exact
     - clamp to [1, 14]
     - CH_CFD [11:8], used as clamp(value, 1, 14)
   * - f * s
     - W=(19,10,8)
     - 19
     - 10
     - 8
     - exact
     - none
     - exact product p
   * - round(f * s)
     - W=(14,10,3)
     - 14
     - 10
     - 3
     - round half up
     - none
     - (p + 16) >>> 5
   * - y
     - W=(15,11,3)
     - 15
     - 11
     - 3
     - exact
     - none: abs(y) <= 16344 raw
     - y(n) = round(f * s(n)) - 8 * s(n-D) in raw units
   * - divisor y0 - y1
     - U=(15,12,3)
     - 15
     - 12
     - 3
     - exact
     - none: 1 to 32688 raw
     - y0 - y1 with y0 >= 0 and y1 < 0 (section 6.2)
   * - 3 * (y0 - y1)
     - U=(17,14,3)
     - 17
     - 14
     - 3
     - exact
     - none
     - formed by the divider's stage 2 (section 6.2)
   * - partial remainder rem
     - U=(15,12,3)
     - 15
     - 12
     - 3
     - exact
     - none: below the divisor
     - restoring division, one remainder a stage (section 6.2)
   * - trial difference
     - W=(18,14,3)
     - 18
     - 14
     - 3
     - exact
     - none
     - 4 * rem - k * (y0 - y1), k = 1 to 3, in parallel (section 6.2)
   * - quotient q13
     - U=(13,0,13)
     - 13
     - 0
     - 13
     - floor
     - none: 0 to 8191 raw
     - q13 = floor(y0 * 2^13 / (y0 - y1)), raw values, 13 quotient bits
   * - fine time
     - U=(12,0,12)
     - 12
     - 0
     - 12
     - round half up
     - saturated at 4095/4096
     - fine = min((q13 + 1) >> 1, 4095), raw values
   * - energy window start P
     - U=(3,3,0)
     - 3
     - 3
     - 0
     - exact
     - none
     - CH_WIN [2:0], 0 to 7 (section 5.6)
   * - energy window length L
     - U=(6,6,0)
     - 6
     - 6
     - 0
     - exact
     - clamp to [1, 32]
     - CH_WIN [13:8], used as clamp(value, 1, 32) (section 5.6)
   * - energy sum
     - W=(17,16,0)
     - 17
     - 16
     - 0
     - exact
     - none
     - sum of s(n_t - P + k) for k = 0 to L-1
   * - energy
     - U=(14,14,0)
     - 14
     - 14
     - 0
     - exact
     - clamp to [0, 16383]
     - 0 if the sum is negative, 16383 if it is above 16383, else the sum
   * - walk_shift
     - U=(3,3,0)
     - 3
     - 3
     - 0
     - exact
     - none
     - PART_CTRL [2:0]
   * - walk bin
     - U=(8,8,0)
     - 8
     - 8
     - 0
     - floor
     - clamp to [0, 255]
     - min(energy >> walk_shift, 255)
   * - walk entry
     - W=(16,3,12)
     - 16
     - 3
     - 12
     - exact
     - symmetric: a stored raw -32768 is read as -32767
     - table value, symmetric range +/-(8 - 2^-12)
   * - ``tsc``
     - U=(32,32,0)
     - 32
     - 32
     - 0
     - exact
     - modulo 2^32
     - counts ``clk_smp`` edges, 0 in reset (section 2.2)
   * - TSC_PRESET
     - U=(32,32,0)
     - 32
     - 32
     - 0
     - exact
     - none
     - value that ``tsc`` takes at a preset (section 7.3)
   * - crossing c
     - U=(32,32,0)
     - 32
     - 32
     - 0
     - exact
     - modulo 2^32
     - sample index of the crossing, held as the age ``tsc`` - c
   * - age
     - U=(10,10,0)
     - 10
     - 10
     - 0
     - exact
     - none: discarded at AGE_MAX = 960
     - ``tsc`` - c, counts every cycle while the event is held
   * - T
     - U=(44,32,12)
     - 44
     - 32
     - 12
     - exact
     - modulo 2^44
     - c * 2^12 + fine - sext(walk entry)
   * - horizon H
     - U=(44,32,12)
     - 44
     - 32
     - 12
     - exact
     - modulo 2^44
     - (t - A(t) - WALK_MAX) * 2^12 (section 6.5)
   * - evt_horizon
     - U=(44,32,12)
     - 44
     - 32
     - 12
     - exact
     - modulo 2^44
     - modular minimum of H and the T held in ``sq`` and its output register
       (section 6.5)
   * - evt_data
     - packed
     - 61
     - n/a
     - n/a
     - n/a
     - n/a
     - [60:58] local channel c, 0 to NCH - 1, [57:14] T, [13:0] energy; 61 bits
       (EVT_W)
   * - skew
     - W=(16,3,12)
     - 16
     - 3
     - 12
     - exact
     - symmetric: +/-(8 - 2^-12)
     - one entry for each block channel; a written raw -32768 is stored as
       -32767
   * - TB_START
     - U=(32,32,0)
     - 32
     - 32
     - 0
     - exact
     - none
     - time-base start (section 7.3)
   * - tsc_offset
     - U=(32,32,0)
     - 32
     - 32
     - 0
     - exact
     - modulo 2^32
     - time-base offset of the top, TB_START - tsc(new) at a time-base load
       (section 7.3)
   * - link time
     - U=(44,32,12)
     - 44
     - 32
     - 12
     - exact
     - modulo 2^44
     - T + sext(skew[ch]) + tsc_offset * 2^12
   * - event word
     - packed
     - 64
     - n/a
     - n/a
     - n/a
     - n/a
     - [63:58] block channel p x NCH + c, 0 to 31, [57:14] link time,
       [13:0] energy. Channel values from 4 x NCH up are never sent, so bit
       63 is 0.
   * - residual word
     - packed
     - 32
     - n/a
     - n/a
     - n/a
     - n/a
     - [15:0] residual, [21:16] block channel, other bits ignored. A channel
       of 4 x NCH or more is dropped and counted (section 7.6).
   * - residual
     - W=(16,3,12)
     - 16
     - 3
     - 12
     - exact
     - symmetric: raw -32768 becomes -32767
     - residual word bits [15:0], clamped to +/-(8 - 2^-12) a stage ahead of
       the loop
   * - accumulator
     - W=(24,11,12)
     - 24
     - 11
     - 12
     - exact
     - none: 2^8 * (8 - 2^-12) < 2^11
     - acc + r
   * - K
     - U=(4,4,0)
     - 4
     - 4
     - 0
     - exact
     - clamp to [0, 8]
     - RACC_CTRL [3:0], a written value above 8 stored as 8
   * - G
     - U=(2,2,0)
     - 2
     - 2
     - 0
     - exact
     - none
     - RACC_CTRL [5:4], 0 to 3
   * - step rounding sum
     - W=(25,12,12)
     - 25
     - 12
     - 12
     - exact
     - none
     - acc + 2^(K+G-1), which can pass 2^23 (below)
   * - average and skew step
     - W=(24,11,12)
     - 24
     - 11
     - 12
     - round half up
     - none
     - the block average acc / 2^K shifted right by G, rounded half up once:
       step = (acc + 2^(K+G-1)) >>> (K+G) for K + G >= 1, else acc
   * - skew difference
     - W=(25,12,12)
     - 25
     - 12
     - 12
     - exact
     - none
     - sext(skew) - step; outside +/-(2^15 - 1) raw the step saturates, which
       sets SKEW_SAT from release 1.3 (section 17.2)
   * - new skew
     - W=(16,3,12)
     - 16
     - 3
     - 12
     - exact
     - symmetric: +/-(8 - 2^-12)
     - sat(skew - step)
   * - FIFO_PEAK
     - U=(9,9,0)
     - 9
     - 9
     - 0
     - exact
     - none: the fill is at most 256
     - release 1.1: FIFO_PEAK [8:0] and its fill copy, the largest event FIFO
       fill of STATUS [8:0] over the window of the interface specification,
       section 6.2 (section 7.8)
   * - STATUS
     - packed
     - 32
     - n/a
     - n/a
     - n/a
     - n/a
     - [31:16] residuals dropped U=(16,16,0), saturating at 65535, [9]
       SKEW_SAT (release 1.3), [8:0] event FIFO fill U=(9,9,0), 0 to 256;
       bits [15:10] read 0, and bit 9 too in releases 1.0 to 1.2 (interface
       specification, section 6.2)
   * - SKEW_SAT
     - U=(1,1,0)
     - 1
     - 1
     - 0
     - exact
     - none
     - release 1.3: STATUS[9], set by a skew step whose skew difference lies
       outside +/-(2^15 - 1) raw and cleared by a write to STATUS, in the
       window of the interface specification, section 6.3 (section 17.2)

The largest accumulator magnitude is 256 * 32767 = 8,388,352 raw, below
2^23 = 8,388,608, so the 24-bit sum of 2^K clamped residuals never overflows
for K <= 8. The rounding add of the step, acc + 2^(K+G-1), can pass 2^23
(8,388,352 + 2^10 at K = 8, G = 3), so it is 25 bits wide, W=(25,12,12). The
shift by K + G >= 1 brings the result back into W=(24,11,12).

5 Channel
=========

Units 1 to 4 run on every sample. Units 5 to 7 are clocked only while the
channel is busy. Configuration values are those held in the cycle in which they
are used. Writing a channel's configuration while it is busy leaves the fields
of that pulse's event unspecified, while its count, end and timing rules still
hold.

5.1 ``cap`` (unit 1)
--------------------

``cap`` is the ADC port register, 10 bits a channel, on the ungated branch.
No logic stands between the ``adc_data`` pin and this register. Each pin
drives one ``sg13g2_buf_4`` port buffer, which the sign-off's electrical check
asks for at every switching port, and the buffer drives the register. Channel
k of a partition takes ``adc_data[10k+9:10k]``. The word captured at edge n is
x(n).

5.2 ``base`` (unit 2)
---------------------

The baseline B is an exponential average with shift sh = clamp(cfg, 1, 8). It is
updated at edge n+1, from x(n), when upd(n) holds:

- the channel is disabled in cycle n; or
- the channel is not busy and s(n) <= thr; or
- the channel is not busy, s(n) > thr and run(n) = STUCK_LEN.

run(n) counts the samples above threshold among the samples at which the channel
is not busy, back to the last such sample at or below threshold. Samples at
which the channel is busy neither count nor break the run.

========================================  ==========================
sample n                                  run(n)
========================================  ==========================
channel disabled                          0
channel busy                              run(n-1)
not busy, s(n) <= thr                     0
not busy, s(n) > thr                      min(run(n-1) + 1, 256)
========================================  ==========================

run is 0 in reset. The third rule lets the baseline follow a pedestal that has
moved above threshold, after 256 free samples above it, which is longer than any
pulse. A channel on such a pedestal retriggers on each free sample (section
5.3), so the run has to count across its busy samples. The comparator is that of
the same cycle, so a trigger sample enters the baseline only under the third
rule.

After reset B = 0, and ``cap`` holds x = 0, so the update at the first edge
after the release leaves B at 0 whatever the ADC pins carried during the reset.
With a flat input x from sample 1 on and sh = 4, B then rises to
x * 2^8 - 8 and stays there. A flat input x rests at B in
[x * 2^8 - 2^(sh-1), x * 2^8 + 2^(sh-1) - 1], at the low end when approached
from below and at the high end from above. That band is the set of B with
round(B) = x, so at every sh a settled flat input gives s = 0 and does not
trigger, also at thr = 0. A disabled channel updates on every sample. From B = 0 the
error to a constant input shrinks by about (1 - 2^-sh) a sample, so B is within
about one count after ln(1023) / -ln(1 - 2^-sh) samples: 108 at sh = 4 and
1,771 at sh = 8. A channel is enabled only after that time.

5.3 ``trig`` (unit 3)
---------------------

The trigger fires at sample n_t when the channel is enabled, not busy,
s(n_t) > thr and armed. The channel is armed at n_t when at sample n_t - 1
s(n_t - 1) <= thr, or the channel was busy, or it was disabled. It is armed in
the first cycle after reset. The trigger is registered at edge n_t + 1, and the
channel is busy from cycle n_t + 1.

A rising edge (enabled, s(n) > thr, s(n-1) <= thr) at a sample n at which the
channel is busy is counted as lost and otherwise ignored. A channel whose signal
is still above threshold when a pulse ends triggers again on its first free
sample.

5.4 ``hist`` (unit 4)
---------------------

``hist`` is a circular buffer of 16 rows of s, W=(11,10,0), written at edge n+1
with s(n). Row r is written when the write pointer equals r, behind its own
local clock gate, so each row is clocked once every 16 cycles. The gates and
the pointer are shared by all channels of the partition. An 11-bit register on
the ungated branch holds s(n-1). Two read taps serve the CFD delay and the
start of the energy window. Rows hold valid samples 16 cycles after the
``clk_smp`` reset is released.

5.5 ``cfd`` (unit 5)
--------------------

For a trigger at n_t, ``cfd`` computes y(n) for n = n_t to n_t + 31 with the
fraction f and the delay D = clamp(cfg, 1, 14). It runs one sample behind the
live path, on the s(n-1) register and a tap one row back, so that its first
edge after the trigger (edge n_t + 2) computes y(n_t). y(n) is available in
cycle n + 2.

- If y(n_t) < 0 the pulse ends without an event, and the timeout count adds 1.
- Otherwise the crossing is at the first n in [n_t + 1, n_t + 31] with
  y(n-1) >= 0 and y(n) < 0. The crossing sample is c = n - 1, with y0 = y(n-1)
  and y1 = y(n). The crossing lies in [n_t, n_t + 30].
- If no such n exists the pulse ends without an event, and the timeout count
  adds 1.

The delay D must be at least the longest rise of the channel's pulses from the
baseline to the threshold, in samples. With a shorter D the delayed sample
s(n_t - D) is already on the rising edge, y(n_t) can be negative, and the pulse
ends with a timeout.

The divider (section 6.2) forms the fine time from y0 and y1.

5.6 ``energy`` (unit 6)
-----------------------

The energy sum is the sum of s(n_t - P + k) for k = 0 to L - 1, with
P = cfg (0 to 7) and L = clamp(cfg, 1, 32). The first P samples of the window
come from ``hist``. The window ends at sample n_t - P + L - 1 <= n_t + 31. The
energy is the sum clamped to [0, 16383].

5.7 Request register (unit 7)
-----------------------------

The request register holds one event of the channel: its age, y0, y1 and
energy. It is loaded once both the crossing and the energy are known, no later
than edge m + 8, where m <= n_t + 31 is the later of the crossing's sample n and
the last sample of the energy window. The age is ``tsc`` - c and counts every
cycle while the event is held. Only the channel number passes through ``div``
and ``walk``, which read the event from this register.

The request is pending until granted, and held until ``walk`` has read it. A
pending request whose age reaches AGE_MAX = 960 in cycle t is discarded at edge
t + 1 and counted as lost.

5.8 Busy and counters
---------------------

The channel is busy from cycle n_t + 1 until, and not including, the cycle n_e
at which it is free again. n_e is fixed by the RTL's pipeline within the bounds
below. The last column gives the RTL's n_e where this document derives it.

=====================================  ============  =======================
end of the pulse                       n_e at most   n_e of the RTL
=====================================  ============  =======================
y(n_t) < 0                             n_t + 4
no crossing in the search              n_t + 36
event accepted (choice cycle t_g)      t_g + 17      t_g + DIV_LAT = t_g + 10
pending request discarded at age 960   c + 963       c + 961
=====================================  ============  =======================

The exact n_e decides only which samples just after a pulse can enter the
baseline and whether a rising edge there counts as lost. Bench stimuli are
chosen so that their events and counts are the same for every n_e within these
bounds.

Each channel has two 16-bit counters that saturate at 65535:

- lost: adds 1 for each rising edge while busy and for each discarded request;
  both can occur in one cycle, and then it adds 2;
- timeout: adds 1 for each pulse that ends without an event.

A ring write to a counter clears it. An increment in the cycle of the write is
kept, so the counter then holds that cycle's increments.

``chan_clk_en`` is 1 in every cycle in which the channel is busy. It enables the
channel's local clock gate and is a term of the partition's regional gate
enable.

6 Partition shared part
=======================

6.1 ``arb`` (unit 8)
--------------------

A pending request is released in a cycle in which its age is at least
LAT_REL = 40 and at most AGE_MAX - 2 = 958. In cycle t, ``arb`` chooses one
released request: the one with the largest age, ties to the lower channel. It
chooses only when the sorting queue has room for every event in ``div`` and
``walk`` plus this one: occupancy + in flight + 1 <= SQ_DEPTH. t is then the
grant cycle t_g. The choice is registered: the grant register holds it in
cycle t_g + 1, where it is the input of ``div`` and reaches the channel at age
959 at most, before the discard at age 960. Events therefore enter ``div`` in
crossing order.

6.2 ``div`` (unit 9)
--------------------

``div`` is a pipelined restoring divider that accepts one quotient a cycle. It
computes q13 = floor(y0 * 2^13 / (y0 - y1)) with 13 quotient bits, and rounds it
to the 12-bit fine time of section 4. Since y0 >= 0 and y1 < 0, y0 - y1 >= 1
and the quotient lies in [0, 8191]. Every partial remainder stays below the
divisor and fits 15 bits.

The divider has 8 stages. Stage 1 takes y0 and y1 of the granted channel from
its request register, stage 2 forms 3 * (y0 - y1) and the first quotient bit,
and stages 3 to 8 form two bits each from the three trial differences
4 * rem - k * (y0 - y1), k = 1 to 3, in parallel. The grant register feeds
stage 1 in cycle t_g + 1, so the quotient stands in the last stage in cycle
t_g + 9. ``walk`` accepts the event there, and the channel is free from cycle
t_g + DIV_LAT = t_g + 10.

Example: D = 1, f = 0.5 and s = 0, 500, 800, 700 from n_t - 1 give
y(n_t) = 250 and y(n_t + 1) = -100, raw 2000 and -800. The crossing is at n_t,
q13 = floor(2000 * 8192 / 2800) = 5851 and fine = 2926, which is 0.714 sample.

6.3 ``walk`` (unit 10)
----------------------

``walk`` forms the bin from the energy, reads the walk entry and forms
T = c * 2^12 + fine - sext(walk entry) modulo 2^44, with c = ``tsc`` - age.
Its stage 0 is the divider's last stage. In cycle t_g + 9 it accepts the event:
it rounds the fine time, reads the energy and the age from the request
register, forms the bin and sets the SRAM's input registers. The request
register is freed at edge t_g + 10. The SRAM reads in stage 1, its data are
captured at the macro's pins in stage 2, and stage 3 selects the lane and forms
T, with the age carried along and counted on. The result register writes
``sq`` at edge t_g + 14, WALK_LAT = 4 cycles after the accept edge.

The tables are 256 bins of W=(16,3,12) for each channel, in NWALK = 2
single-port SRAMs ``RM_IHPSG13_1P_256x64_c2_bm_bist``. SRAM c / 4 holds channel
c at address bin, in lane c mod 4, bits [16 * lane + 15 : 16 * lane]. At
NCH = 8 SRAM 0 holds channels 0 to 3 and SRAM 1 channels 4 to 7. A table write
from the ring writes one lane through the bit mask. A table write addressed to
a channel of NCH or more starts no SRAM write (interface specification,
section 6.1). The read data go straight into registers at the macro's pins.

A read always wins its SRAM. A table write waits for the first cycle in which
no event reads that SRAM, which ``div``'s last stage shows a cycle ahead. The
ring node holds the address and data until the write is done. One SRAM serves
four channels, so a write waits at most 4 cycles while each channel pulses at
most once every 128 samples. No event waits or is dropped for a write.

6.4 ``sq`` (unit 11)
--------------------

``sq`` holds up to SQ_DEPTH events keyed on T. In each cycle t it moves its
smallest T (ties to the lower channel) into the output register when
T <= H and the output register is empty or being taken. H is the registered
horizon of section 6.5. ``evt_valid``, ``evt_data`` and ``evt_horizon`` leave
from registers. A second register beside the output register takes a release
while ``evt_valid`` is held, so that ``evt_ready`` steers only these two.

6.5 Horizon
-----------

The horizon H(t) of a partition in cycle t is

    H(t) = (t - A(t) - WALK_MAX) * 2^12 modulo 2^44,
    A(t) = max(LAT_REL, largest age of any request held in cycle t, pending or granted).

The RTL registers H. The H that ``sq`` uses in cycle t is formed from ``tsc``
of cycle t - 1 and from the ages of the events in flight two cycles before
that, each advanced by two. It is never above H(t - 1), so it only delays a
release.

``evt_horizon`` is the modular minimum of H, every T held in ``sq`` and the T
of the output register while it holds an event, taken from the state of a cycle
no more than 2 cycles earlier. In reset it is
(2^32 - LAT_REL - WALK_MAX - 2) * 2^12 = 0xFFFFFFCE000, the H of ``tsc`` = 0
less that lag.

A partition that holds no event and no request of age LAT_REL - 1 or more in
cycle t gives ``evt_horizon`` = (tsc(t - 2) - LAT_REL - WALK_MAX) * 2^12
exactly, where tsc(t - 2) is the ``tsc`` of two cycles earlier, or 0 where a
``clk_smp`` reset cleared it. An idle horizon so follows ``tsc`` two cycles
late, through a preset as well. In the first cycle after the release of the
``clk_smp`` reset it is 0xFFFFFFD0000. No channel is enabled after the reset,
and an enabling write passes the crossing first, so the partition is idle in
at least the first 32 cycles after every release.

Every event that the partition presents after cycle t has T >= ``evt_horizon``
of cycle t. The reason is as follows. An event whose request is not yet loaded
in cycle t is loaded by edge m + 8 <= n_t + 39 <= c + 39, so c > t - 39. A held
event has c = t - age >= t - A(t). Every other event is in ``sq`` or the output
register. Since the walk entry is at most 8 - 2^-12 and fine >= 0,
T > (c - WALK_MAX) * 2^12 >= H(t) for every event not yet in ``sq``.

t - A(t) never decreases: the ages of held events grow with t, a new request has
an age below LAT_REL, and a request that leaves can only lower A. So H, and
``evt_horizon``, never decrease while ``tsc`` is not preset. The horizon path
(H, ``evt_horizon`` and every register that carries it to the top) is clocked
every cycle from the ungated branch, so a quiet partition's horizon follows
``tsc``.

6.6 Ring node, ``tsc``, resets and clock gates (unit 12)
--------------------------------------------------------

The partition has its own ring node on ``clk_ring`` and a register crossing to
``clk_smp`` (interface specification, section 5). ``tsc`` counts as in section
2.2 and takes TSC_PRESET at the edge that samples ``sync_in`` high while
TSC_ARM is set, and the arm then clears. The ``clk_ring`` logic has its own
reset synchroniser on ``rst_n``. The ``clk_smp`` logic uses ``rst_smp_n`` as
delivered by the top. The clock gates are listed in section 11.3.

7 Top
=====

7.1 Input queues and ``mrg`` (unit 13)
--------------------------------------

Each partition's events enter an input queue ``tpe_inq`` registered at the
top's side. An event passes one register stage (partitions 1 and 2) or two
(partitions 0 and 3) and then enters the queue proper, which holds 3 entries
for partitions 1 and 2 and 5 for partitions 0 and 3. These are the fewest
entries that still take one event a cycle from a single stream. ``evt_ready``
to each partition leaves a register, one more on the way to partitions 0 and
3. Each queue issues a ready cycle only while it has an entry for every event
that can still arrive, so no event is lost to these registers. Each queue
passes on the modular minimum of the partition's horizon and the T of every
event in its stages.

``mrg`` retires the head of stream i when every other stream j meets one of
these conditions:

- j has a head, and T_i <= T_j with i < j, or T_i before T_j with i > j;
- j has no head, and T_i <= horizon_j with i < j, or T_i before horizon_j with
  i > j.

The merger therefore retires the head with the smallest (T, partition) pair. A
head passes a lower-numbered stream's horizon only when it is strictly before
it, since that stream can still deliver an event with T equal to its horizon,
and that event wins the tie. A higher-numbered stream's horizon need only reach
T. The merger retires at most one event a cycle and can retire one in every
cycle. It retires only when the event FIFO has a free entry.

The merger forms the event word's channel field from the stream number p and
the local channel c of ``evt_data``: the block channel p x NCH + c, 0 to 31 at
NCH = 8. The field is 6 bits wide at every NCH, and its values from
4 x NCH up are never sent. The sum is formed beside the compares, off the pop
path. It is wiring at NCH = 8 and 16 and a 4-bit constant add at NCH = 12.

7.2 ``skew`` and ``tsc_offset`` (unit 14)
-----------------------------------------

The skew table holds exactly 4 x NCH = 32 entries W=(16,3,12) in flops, one for
each block channel, indexed by the event's channel field. The skew stage takes
two cycles after the merge register. In the first it reads skew[ch] and forms T
+ tsc_offset * 2^12 beside it, and in the second it adds sext(skew[ch]), so
that the link time is T + sext(skew[ch]) + tsc_offset * 2^12 modulo 2^44. The
event takes the skew value and ``tsc_offset`` held in the cycle in which it
stands in the merge register. A write or step of skew[ch] at the end of that
cycle applies from the next event on.

7.3 ``sync`` and the time base (unit 18)
----------------------------------------

The top registers ``sync_in`` at the west edge, forms a one-cycle strobe on
its rising edge, and drives it through an equal-stage pipeline to the four
partitions' ``sync_in`` and to its own ``tsc`` and ``tsc_offset``. All act on
one edge: the edge e + SYNC_LAT, where e is the first edge that samples the
block's ``sync_in`` high after one that sampled it low. At that edge:

- if SYNC_ARM[0] is set, the top's ``tsc`` takes the top's TSC_PRESET;
  each partition whose TSC_ARM is set takes its own TSC_PRESET;
- if SYNC_ARM[1] is set, ``tsc_offset`` takes TB_START - tsc(new), where
  tsc(new) is the top's ``tsc`` value after that edge;
- each arm that applied clears.

A ``sync_in`` level held for several cycles applies once. The time-base load
moves no key. An event takes the ``tsc_offset`` held in the cycle in which it
stands in the merge register (section 7.2), so events that reach the merge
register after the load carry the new time base, earlier ones the old. The
load may be used under full traffic. A ``tsc`` preset moves every key, so it
is used only with every channel disabled and no event in the block, and with
the same value in the top and all four partitions (interface specification,
section 7).

7.4 ``efifo`` (unit 15)
-----------------------

``efifo`` is 256 x 64 bits in two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (low and
high half at one address), written on ``clk_smp`` and read on ``clk_link``, with
Gray-coded pointers through two-stage synchronisers. An entry is reserved when
``mrg`` retires an event, and the event carries its address through the skew
stage. ``mrg`` stops while 256 entries are reserved and not yet seen as read, so
no event in flight can overwrite an unread entry. The write lead stays at most
256, and an assertion checks it.

7.5 ``link`` and ``rfifo`` (unit 16)
------------------------------------

``link`` drives ``link_evt_*`` from a ``clk_link`` output register. Residual
words enter from ``link_res_*`` into ``rfifo``, a flop FIFO of 8 words from
``clk_link`` to ``clk_smp``.

7.6 ``racc`` (unit 17)
----------------------

``racc`` takes one residual a cycle. A stage ahead of the loop clamps the
residual to +/-(8 - 2^-12). The loop then reads the channel's accumulator,
adds the residual and writes it back in one cycle, with no bypass and no second
cycle. The accumulator holds exactly 4 x NCH = 32 entries W=(24,11,12), one for
each block channel, each with a count. When the count reaches 2^K, skew[ch]
takes sat(skew - step) and the entry and count clear. A count that is 2^K or
more after K is lowered steps at the channel's next residual, with the whole
sum. K (0 to 8) and G (0 to 3) stand in RACC_CTRL.

The residual is the channel's link time minus the reference, so a late channel
gets a smaller skew. While RACC_CTRL enable is 0 every residual is dropped and
counted in STATUS[31:16], saturating at 65535. A residual whose channel field
[21:16] is 4 x NCH or more (32 to 63) has no entry. It is dropped and counted
in the same STATUS[31:16] count, at any enable. It never steps or changes a
skew or accumulator entry, and it is never folded onto another channel. A write
to STATUS clears the count. A residual dropped in the cycle of that write is
kept, so the count then reads 1. The accumulators and counts keep their values
while the enable is 0. K and G are changed only while the enable is 0.

The step is formed two stages after the loop: the block sum is registered,
rounded by a 25-bit add (section 4), shifted and registered, and then applied
to skew[ch].

A ring write to skew[ch] in the cycle of a step of ch wins. That step is
dropped, and the entry and count of ch clear as after a step. In release 1.3
a step that saturates sets STATUS[9] SKEW_SAT, also when a ring write drops
it (section 17).

The loop is stable only for return delays up to the bound of section 9.6.

7.7 Top ring node and reset synchronisers (unit 18)
---------------------------------------------------

The top's ring node is hop 0 of the ring. The top has one reset synchroniser
for each of ``clk_smp``, ``clk_link`` and ``clk_ring``. The ``clk_smp`` reset
passes two further register stages, reset asynchronously by ``rst_n``, to the
top's own ``clk_smp`` logic and to each partition's ``rst_smp_n``, so all enter
reset at once and leave it on one edge (section 10).

7.8 ``FIFO_PEAK`` (release 1.1)
-------------------------------

Release 1.1 adds FIFO_PEAK to the top's register block ``tpe_top_regs``
(``u_regs``), on ``clk_smp`` beside STATUS. The register and the window of
cycles that a read covers stand in the interface specification, section 6.2.
The logic has four parts:

- fill copy: ``fill_copy``, 9 flops U=(9,9,0), takes ``fifo_fill`` at every
  edge;
- peak: ``fifo_peak``, 9 flops U=(9,9,0), takes ``fill_copy`` at an edge where
  ``fill_copy`` is the larger, by a 9-bit unsigned compare;
- clear: a write to 0x045 sets ``fifo_peak`` to 0 at the edge that ends the
  cycle performing it, whatever the write data, and the clear wins over the
  compare;
- read leg: address 0x045 in the read multiplexer selects ``fifo_peak``, with
  bits [31:9] at 0, into the read-data register ``cfg_rdata``.

Both registers are 0 in reset. The change adds 18 flops, one compare and one
leg of the read multiplexer. It adds no clock gate, port or crossing, and a read
of FIFO_PEAK passes the register access crossing as every other status read
does.

The compare reads a registered copy of ``fifo_fill`` and never ``fifo_fill``
itself. ``fifo_fill`` crosses the strip from the event FIFO at the east end and
already ends the top's worst setup path, ``u_efifo.g_free_sync[7].u_sync.q`` to
``u_regs.cfg_rdata[7]``, with +0.190 ns at the slow corner in run top-layout-7.
That path holds the synchroniser, the Gray decode, the subtraction, about
3.5 mm of wire and the STATUS leg of the read multiplexer. A compare and load
select on ``fifo_fill`` would add about five logic levels at its far end, about
-0.3 ns (estimate, design review DR-23), and every driver of that wire is a
locked cell of the released layout. The copy starts a new path of one cycle
beside ``u_regs``, and the read leg of FIFO_PEAK carries no ``fifo_fill`` term.

With the copy, a read lags the fill by two cycles, and the window of the
interface specification states that lag (design review DR-24). With f(k) the fill of
cycle k, ``fill_copy`` holds f(k - 1) in cycle k. After a write performed in
cycle w, ``fifo_peak`` is 0 in cycle w + 1, and in each later cycle k it holds
the larger of its value in cycle k - 1 and f(k - 2). A read performed in cycle
r loads ``fifo_peak`` of cycle r into ``cfg_rdata``, so it returns the largest f
of cycles w to r - 2, or 0 at r = w + 1. The reset clears both registers, so
the first cycle after the release acts as the cycle w of a write.

8 Order and latency
===================

8.1 Partition order
-------------------

``sq`` releases an event only when T <= H(t), and every later event of the
partition has T > H(t) (section 6.5). Each partition therefore presents its
events in strictly increasing T, except that events of equal T held together
leave in channel order.

8.2 Link order
--------------

Since a stream without a head has no later event below its horizon, the merger
retires events in nondecreasing T. A head passes a lower-numbered stream only
when its T is strictly before that stream's head or horizon, so events of equal
T leave in partition order and, within a partition, in channel order. Within
one time base the link stream is sorted exactly by (T, partition, channel).

The skew is added after the merge and lies in +/-(8 - 2^-12). Two events with
T_a <= T_b have link times that differ by
(T_b - T_a) + (skew_b - skew_a) >= -(16 - 2^-11) samples. So an event on the
link has a link time later than that of every earlier event minus 16 samples:
the link stream is out of order by less than 16 samples.

8.3 Modular compare bound
-------------------------

Every compare of T, H and horizons is correct while the two values differ by
less than 2^31 samples. A held event's T lies within 2^10 samples of the
horizon it is compared with, except while the link stalls. So no event may stay
in the block for 2^31 - 2^10 cycles, 13.85 s at 155 MHz. Only a link stall that
long can break this.

8.4 Latency
-----------

The bound below holds while ``link_evt_ready`` is high and every channel pulses
at most once every 128 samples. Cycles are counted from edge c of the crossing
sample, with the RTL's latencies, at NCH = 8.

=============================================  ==========  ========================
step                                           cycle       reason
=============================================  ==========  ========================
request released (age = LAT_REL)               c + 40      section 6.1
chosen, after at most NCH - 1 older requests   c + 47      NCH - 1 = 7
channel free (accept edge)                     c + 57      DIV_LAT = 10
event in ``sq``                                c + 61      WALK_LAT = 4
T <= H, T < (c + 9) * 2^12, held ages <= 61    c + 79      H >= (t - 70) * 2^12
``evt_valid`` with the event, nothing ahead    c + 80      output register
``evt_valid``, up to NCH - 1 events ahead      c + 87      one a cycle
at the merger's head, partitions 1 and 2       c + 82      one stage, then queue
at the merger's head, partitions 0 and 3       c + 83      two stages, then queue
other streams' horizons >= T                   c + 82      ``evt_horizon`` lag 1,
                                                           up to 2 stages
retired, nothing merged ahead                  c + 83      ``mrg``
written into ``efifo``, k events merged ahead  c + 87 + k  merge register, skew
                                                           read, skew add
=============================================  ==========  ========================

The largest age held is LAT_REL + (NCH - 1) + DIV_LAT + WALK_LAT = 53 + NCH,
61 at NCH = 8. The event is therefore released by c + 71 + NCH and shown at the
port by c + 71 + 2 x NCH.

A burst in which all 4 x NCH = 32 channels cross together gives k <= 31. It
takes at most 32 of the event FIFO's 256 entries. The link takes one event each
10 ns, more slowly than the merger, and ``efifo`` shows a write on
``link_evt_*`` within 5 ``clk_link`` cycles (3 to synchronise the pointer, 1 to
read, 1 into the output register). The last event of such a burst leaves by
(c + 87) * 6.451 ns + 50 ns + 31 * 10 ns = c * 6.451 ns + 921 ns.

An event appears on ``link_evt_data`` at most 1.30 us after edge c of its
crossing sample. At the partition port it appears at most 105 cycles after
edge c, with ``evt_ready`` high. Both bounds hold at every accepted NCH. The
count above gives 71 + 2 x NCH cycles at the port and
(c + 79 + NCH) * 6.451 ns + 50 ns + (4 x NCH - 1) * 10 ns on the link: 87
cycles and 921 ns at NCH = 8, 103 cycles and 1,293 ns at NCH = 16. The benches
check the bounds on every event that the conditions above cover. Section 14.1
gives the longest latencies seen.

The link's 100 MHz carries the sustained rate of 32 channels x 155 MHz / 128 =
38.75 million events a second, 0.25 events a ``clk_smp`` cycle, with 61% to
spare.

9 Derived figures
=================

9.1 Busy time
-------------

A channel's worst busy time is the latest crossing plus the release latency,
the arbitration wait and the divider's latency up to the accept edge:

    (n_t + 30) + LAT_REL + (NCH - 1) + DIV_LAT
    = n_t + 30 + 40 + 7 + 10 = n_t + 87.

The RTL's channel is free from cycle n_t + 87. At the bound of section 5.8
(t_g + 17) it is free from cycle n_t + 94. The next pulse, 128 samples later,
needs it free by cycle n_t + 127, so 40 cycles remain in the RTL and 33 at the
bound. The budget holds for any free cycle up to t_g + 50. At NCH = 16 the
same sum gives n_t + 95, with 32 cycles left. The bound holds while
``evt_ready`` is high, because only then is the wait at most NCH - 1 cycles:
each other channel holds at most one request, and a channel granted ahead of
this one gets its next crossing later than this one's. The partition bench runs
this worst case (all channels crossing late together, L = 32).

9.2 LAT_REL
-----------

The request is loaded by edge m + 8 with m <= n_t + 31, since the energy
window ends at n_t - P + L - 1 <= n_t + 31 (L <= 32) and the crossing's y(n)
has n <= n_t + 31. The crossing is at c >= n_t, so the age at the request is at
most n_t + 39 - n_t = 39 < LAT_REL = 40. Every event not yet requested in cycle
t therefore has c > t - LAT_REL, which the horizon (section 6.5) relies on.

9.3 AGE_MAX
-----------

A pending request is discarded at age 960. ``arb`` chooses it at age
AGE_MAX - 2 = 958 at most, so that the grant register reaches the channel at
age 959. The channel's age counts on until the accept edge, at most
958 + 10 = 968, and ``walk`` carries the age with the event to its stage 3,
where T is formed at age 958 + 12 = 970 at most. At the free-cycle bound of
section 5.8 the channel's age reaches 958 + 17 = 975 at most. Every one of
these is below 2^10 - 1 = 1023, so the 10-bit age never wraps:
AGE_MAX - 2 + 17 < 1023 holds for AGE_MAX = 960. AGE_MAX is far above the
release age plus the worst wait (53 + NCH = 61, section 8.4), so a discard
occurs only under back-pressure.

9.4 SQ_DEPTH
------------

A channel's next event reaches ``sq`` no sooner than 128 + 40 + 14 cycles
after c - 30, at c + 152. With ``evt_ready`` high the previous one has left
``sq`` by c + 71 + 2 x NCH = c + 87, so each channel has at most one event in
``div``, ``walk`` and ``sq``, and NCH entries suffice. Behind a full burst at
the merger the previous event can stay until about c + 87 + 31 = c + 118,
still before c + 152. At NCH = 16 the same burst holds it until about
c + 103 + 63 = c + 166, so a few channels can then have two events in ``sq``.
The four more entries cover these, so that the room rule of section 6.1 does
not hold back a grant in a full burst. At NCH = 8 they are margin.
SQ_DEPTH = NCH + 4 = 12. The throughput benches measure this.

9.5 Gate enable and ring figures
--------------------------------

The regional gate enable has one cycle less the branch latency from the
partition's clock entry to the channel flops, about 1 ns (estimate): 6.451 -
1.0 - 0.194 (uncertainty) leaves about 5.2 ns for the enable flop, the OR of
the channel enables and the gate's setup. The enable is the OR of the NCH = 8
registered ``chan_clk_en`` flags and one registered pipeline activity flag.
Sign-off times every gate enable as an ordinary setup and hold path. In the
partition's release sign-off run (run part-layout-5) the regional gate enable
meets setup with 1.650 ns at the slow corner, from ``g_chan[6]``'s busy flag
to ``u_cg_region``. The ring response bound is derived in the interface
specification, section 5.3.

9.6 Skew loop stability
-----------------------

The return delay R is the number of a channel's residuals that return after a
skew step but were timed before it. In blocks of B = 2^K residuals, with
R = qB + r and g = 2^-G, the channel's error e (offset plus skew) follows

    e[j+1] = e[j] - g * ((1 - r/B) * e[j-q] + (r/B) * e[j-q-1]).

The loop is stable when every root of z^(q+2) - z^(q+1) + g(1 - r/B)z + g r/B
lies inside the unit circle. It settles, in the sense used here, when every
root has magnitude at most 1 - 2^-(G+1): the error then decays at least half as
fast per block as with no delay. G = 0 with a delay of one block (K = 0, R = 1)
gives roots on the unit circle and oscillates.

The table gives, for each K and G, the longest return delay in residuals for
which the loop settles, and the longest for which it is stable. It is generated
by ``doc/tools/racc_stability.py``, which also runs the loop bit-true (clamp,
24-bit accumulator, rounded step, saturated skew) and checks that it settles at
the first figure and does not settle one residual beyond the second.

=  =====  ========  =========  ==========  ===========
K  block  G = 0     G = 1      G = 2       G = 3
=  =====  ========  =========  ==========  ===========
0  1      0 / 0     1 / 2      2 / 5       6 / 12
1  2      0 / 1     2 / 5      5 / 11      12 / 24
2  4      1 / 3     4 / 10     11 / 23     25 / 48
3  8      2 / 7     9 / 21     22 / 46     50 / 96
4  16     4 / 15    18 / 43    45 / 92     100 / 193
5  32     8 / 31    36 / 86    90 / 185    200 / 386
6  64     16 / 63   72 / 172   181 / 371   400 / 772
7  128    32 / 127  144 / 344  362 / 742   800 / 1544
8  256    64 / 255  288 / 688  724 / 1484  1601 / 3088
=  =====  ========  =========  ==========  ===========

The second table gives the decay bound, the dead band and the largest over
K = 0 to 8 of the blocks after which abs(e) stays at most 2^(G-1) raw (0 at
G = 0), at the settling delay, from an offset of 5.3 samples. The
step is 0 while the block average lies in [-2^(G-1), 2^(G-1)) LSB, so the error
ends within that dead band.

=  =====================  ===============  ================
G  decay bound per block  dead band (LSB)  blocks to settle
=  =====================  ===============  ================
0  0.5000                 0                14
1  0.7500                 1                34
2  0.8750                 2                62
3  0.9375                 4                124
=  =====================  ===============  ================

The scanner's return delay, in residuals of one channel, must not exceed the
first figure for the K and G in use.

10 Resets and modes
===================

10.1 Resets
-----------

The block has one reset input, ``rst_n``, asynchronous and active low. Every
control flop has an asynchronous reset, and every reset synchroniser asserts
asynchronously, so a reset needs no clock edge to take effect. Wide data
registers without reset (history rows, SRAM-side data, FIFO contents) are
qualified by reset control state. The SRAM contents, and so the walk tables,
are not reset.

=============  ====================================================================
domain         release after ``rst_n`` rises
=============  ====================================================================
``clk_smp``    at edge RST_SMP_STAGES = 4 in the top and all four partitions at once
``clk_link``   at the second ``clk_link`` edge
``clk_ring``   at the second ``clk_ring`` edge, in the top and in each partition
=============  ====================================================================

``tsc`` is 1 after the first edge that follows the release. The minimum
lengths of each reset, the behaviour of every port while one domain is in reset
and the first access after a reset stand in the interface specification,
section 8.

10.2 Modes
----------

The block has two modes. In ``func``, ``scan_en`` = 0 and ``test_mode`` = 0, and
the clocks run at the rates of section 11. In ``shift`` every clock runs at
25 MHz (40 ns), ``scan_en`` = 1 opens every clock gate through its test enable,
and ``test_mode`` = 1 bypasses the reset synchronisers so that ``rst_n`` drives
every reset directly. Each partition has NSCAN_PART = 7 chains: six in
``clk_smp`` of about 800 flops each, and the last one in ``clk_ring``. The
number follows the partition's 4,898 registers at its synthesis (run
part-synth-2, section 12.2) and the limit of about 1,000 flops a chain. The
top's own logic has NSCAN_TOP = 8 chains: six in ``clk_smp``, one in
``clk_link`` and one in ``clk_ring``. The block has NSCAN = 8 + 4 x 7 = 36
chains. No chain ends on a synchroniser's first stage. The scan outputs are
tied to 0 in the RTL and the chains are stitched after placement.

With ``test_mode`` = 1 and ``scan_en`` = 0 the block works as in ``func``,
except that every domain takes its reset from ``rst_n`` directly. A reset then
needs no clock edge to assert or to release, each domain leaves reset as
``rst_n`` rises, ``tsc`` is 1 after the first ``clk_smp`` edge that follows,
and a ring word present at ``ring_in`` at the first ``clk_ring`` edge after the
release is taken.

Shift and capture run the logic from states that ``func`` never reaches: with
``scan_en`` = 1 every clock gate is open, and a load sets any state. The
RTL's assertions of ``func`` invariants are therefore off from a ``clk_smp``
edge with ``scan_en`` = 1 until the next reset, by a register ``scan_state`` in
each partition and in the top that only assertions read and that synthesis
leaves out. The bound of the baseline sum (section 4) holds from any state
and stays on.

11 Clocks
=========

11.1 Clocks and domains
-----------------------

The table lists the clocks with their sources and sinks.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - clock
     - ``func``
     - source
     - sinks
   * - ``clk_smp``
     - 155 MHz
     - chip clock pad, block pin at the southwest corner
     - every partition and the top's ``clk_smp`` logic
   * - ``clk_adc[3:0]``
     - 155 MHz
     - forwarded from each partition's ungated branch
     - the ADC bank under partition N; generated clocks ``clk_adc0`` to
       ``clk_adc3`` on the top's ports, ``clk_adc`` on the partition's port
   * - ``clk_link``
     - 100 MHz
     - readout serializer, north edge
     - ``efifo`` read side, ``link``, ``rfifo`` write side
   * - ``clk_ring``
     - 20 MHz
     - west edge
     - ring nodes and the ring side of each register crossing

``clk_link`` and ``clk_ring`` are asynchronous to ``clk_smp`` and to each
other. Every crossing uses ``tpe_sync``, ``tpe_rst_sync``, the register crossing
``tpe_reg_xing`` or a Gray-pointer FIFO. Setup uncertainty is 3% of each
period, hold uncertainty 50 ps.

11.2 Clock trunk
----------------

``clk_smp`` enters at its pin on the west edge, 20 um above the southwest
corner. The trunk is built and placed by the top's clock script. Its cells are
``sg13g2_buf_16``, fixed in place. The root stands beside the pin, 6 um inside
the core's west edge. The trunk rises in the 40 um west channel through three
repeaters at equal steps to the top's strip, and runs east through three
repeaters at equal steps to the tree's centre. There it splits as a balanced
binary tree: the centre, the two quarter points midway between the clock pins
of partitions 0 and 1 and of partitions 2 and 3, and the four leaves over the
partitions' clock pins. The clock pin stands at the same offset in every
partition, in the column east of its walk SRAM pair (section 12.3). The
centre therefore lies midway between the four pins, east of the channel
between partitions 1 and 2 by the pin's offset from the partition's middle.
Every branch has the same cells, and the nodes of each level stand at equal
distances, so every branch has the same length of wire between nodes. The
tree's nodes stand in the strip's row just above the partitions. The east run
stands six rows higher, so that its wire runs beside the tree's west half and
not on it.

Each leaf has three buffers. One drops to the partition's clock pin. One
drives the tap of the top's clock gates, and one the tap of the top's
registers and the event FIFO's write clock. The top's own ``clk_smp`` sinks are
split among the four leaves at the quarter points and the centre, so that they
see the partitions' latency. A chain of ``sg13g2_buf_8`` ahead of each
register tap brings the top's free registers to the mean arrival of its gated
ones at that leaf. A chain ahead of both taps, the same at every leaf, brings
the top's mean arrival to the partitions' mean. The tree builder makes the
trees below the taps with clusters of at most 8 sinks, the kit's fanout limit
on clocks.

The trunk nets carry the routing rule ``clk_trunk`` (twice the width and
spacing) on Metal5 and TopMetal1. TopMetal1 runs north-south in this kit, so
the router takes the rise on TopMetal1 and the east run and the tree's
branches on Metal5. Held to TopMetal1 alone, the branches have no tracks and
lose their rule. The trunk wire by layer and the length of the path from the
pin to a partition's clock pin are not measured.

The targets, at the slow corner (1.08 V, 125 C, with OCV), are below.

====================================================  =========
target                                                limit
====================================================  =========
trunk latency, block pin to each partition clock pin  2.4 ns
spread of the four trunk latencies                    0.1 ns
insertion delay, block pin to any sink                5.1 ns
skew inside a partition                               0.5 ns
skew across ``clk_smp``                               0.8 ns
forwarded ADC clock to its ADC port registers         0.3 ns
``clk_smp`` flops behind a regional or local gate     55%
====================================================  =========

A partition has 5.1 - 2.4 = 2.7 ns from its clock pin to its farthest sink.
The farthest sinks stand at the partition's southwest corner, about 810 um west
of the clock pin and the partition's height south of it (section 12.3).

The table below gives the block's clock figures on the final layout at the
slow corner (runs part-layout-5 and top-layout-7). They come from ``make
clock-report`` after the release sign-off runs of both levels, on the flat
block, the final netlists of both levels with the wires that sign-off
extracted for each level. The gated share comes from ``make gate-share``
(below).

===============================================  ==============================
figure                                           value
===============================================  ==============================
trunk latency to u_part0 to u_part3              1.845, 1.846, 1.874, 1.866 ns
spread of the four trunk latencies               0.029 ns
insertion delay, block pin to any sink           3.888 ns
skew inside each partition                       0.396 ns
skew across ``clk_smp`` (23,061 registers)       0.618 ns
forwarded ``clk_adc`` to its port registers      0.123 to 0.126 ns
``clk_smp`` flops behind a gate (block)          91.3% (21,049 of 23,061)
===============================================  ==============================

Each forwarded ``clk_adc`` leaves its pin 0.123 to 0.126 ns after the mean
arrival at its partition's 80 ADC port registers. The block's 1,152 gate
enables meet setup with 0.503 ns at the slow corner (an entry gate of
``g_inq[1]``) and hold with 0.298 ns at the fast corner, flat, and no timing
exception reaches one.

The gated share is counted by ``make gate-share`` on the synthesized netlists
of the top and the partition. It counts the ``clk_smp`` flops of the block
that stand behind a regional or local gate. Sign-off's clocks check reads the
skew among the top's own registers, which leaves the partitions' registers
out. It reads 0.439 ns in the release sign-off run of run top-layout-7.

11.3 Partition clock
--------------------

In each partition the root buffer and the regional gate sit at the clock entry.
The ``clk_smp`` pin stands on the north edge in the column east of the walk
SRAM pair, 12 um east of the pair (section 12.3). The root (``sg13g2_buf_16``)
stands three rows under the pin, and the regional gate beside it to the east.
The ungated branch feeds ``cap``, ``base``, ``trig``, the s(n-1) register, the
history row gates, the configuration gates, ``tsc``, the horizon path, the
register crossing and the ``clk_adc`` forward. The regional gate's branch feeds
the channels' local gates and the shared pipeline's stage gates. The tree below
is made of buffers alone, with clusters of at most 8 sinks.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - gate
     - enable
     - clocks
   * - regional, one a partition
     - OR of all ``chan_clk_en`` and a registered flag that is 1 while any
       event is in ``arb``, ``div``, ``walk``, ``sq`` or the output register,
       or a walk table write is pending
     - channel local gates, shared pipeline gates
   * - channel, one a channel
     - ``chan_clk_en``
     - ``cfd``, ``energy``, request register
   * - history row, 16 a partition
     - write pointer = row
     - one history row of every channel
   * - configuration
     - ring write to the group
     - channel and partition configuration registers
   * - pipeline stage
     - valid of the stage before
     - ``div``, ``walk`` and ``sq`` stages

A trigger must open its region's gate for the next sample: the trigger
registered at edge n_t + 1 sets ``chan_clk_en`` in cycle n_t + 1, and the
regional and local gates pass edge n_t + 2, which computes y(n_t). The regional
gate sees the edge about 1 ns before the channel flops that drive its enable
(section 9.5). No gate enable has a timing exception.

The ADC port registers and the ``clk_adc`` driver share one branch of the
ungated tree. Its root, an ``sg13g2_buf_8``, stands in the middle of the south
band beside the ``clk_adc`` pin. The clock script takes its input from the net
above it with the least lead of at least 0.15 ns over the partition's mean
arrival, and puts ``sg13g2_buf_1`` cells ahead of the branch until the lead is
at most 0.21 ns. The reason for the lead is scan shift: there the ADC data change
at the mean arrival with no minimum delay, and with only the port buffer
between pin and register the capture misses hold at the fast corner. The upper
bound keeps the ADC port registers within the partition's skew limit: in run
part-layout-4 a lead of 0.295 ns put them 0.495 ns ahead of the latest
register. In run part-layout-5 one ``sg13g2_buf_1`` stands ahead of the
branch, and the ADC port registers lead the partition's mean arrival by
0.161 ns on placement estimates and by 0.170 ns routed and extracted (the
flow's report). The ``clk_adc`` driver, also an ``sg13g2_buf_8``, stands at
the pin and takes its input from the net above it that brings the pin nearest
the ADC port registers' mean arrival.

The ADC data are valid 1.0 to 3.2 ns after ``clk_adc`` leaves its pin and are
captured at the next edge, which leaves 6.451 - 3.2 - 0.3 - 0.194 = 2.76 ns of
setup margin and 1.0 - 0.3 - 0.05 = 0.65 ns of hold margin before the port
buffer and wire.

Each walk SRAM is clocked ahead of its capture registers, so that its read
keeps that lead at the registers' edge. The clock script aims at a lead of
0.25 to 0.5 ns. A buffer before the capture gate's clock pin delays the
registers, and one before the SRAM's clock pin delays the SRAM.

The partition's clock figures at the slow corner are below, all of run
part-layout-5. The source of each is one of these: its release sign-off run
(``signoff run signoff/tpe_part.toml --release -j 8``), ``make clock-report``
on the partition alone with the wires that sign-off extracted, or the flow's
own report on the routed and extracted layout (``make part-layout``).

==============================================  ======================  ==============
figure                                          value                   source
==============================================  ======================  ==============
``clk_smp`` register arrival from the pin       1.655 to 2.051 ns       clock figures
mean arrival at the 1,852 port registers        1.751 ns                sign-off
skew inside the partition, registers            0.377 ns                sign-off
skew at the port registers                      0.190 ns                sign-off
``clk_adc`` pin ahead of the ADC registers      0.048 ns                clock figures
ADC registers ahead of the partition's mean     0.170 ns                flow
walk SRAM clock ahead of its capture registers  0.394 and 0.398 ns      flow
worst clock slew (typical corner)               65.8 ps                 sign-off
==============================================  ======================  ==============

The flow reads the ADC registers' mean arrival as 1.678 ns and the mean over
the partition's 4,796 ``clk_smp`` registers as 1.848 ns. The clock figures
read the skew over those registers as 0.396 ns, against sign-off's 0.377 ns.

11.4 Top clocks
---------------

``clk_link`` runs from its north-edge pin to the ``efifo`` read side, the link
registers and ``rfifo``. ``clk_ring`` is one slow tree through the top and all
four partitions. In the top, the skew entries, the accumulator entries, the
``rfifo`` rows and the input queues are behind local gates. The trees of
``clk_link`` and ``clk_ring`` and those below the trunk's taps are made by the
tree builder.

12 Floorplan
============

12.1 Outline
------------

The block is a long rectangle with the four partitions in a row along the south
(ADC) edge and the top's strip along the north. The partition's outline
follows its synthesis at 62% utilization (section 12.2). The partition's
floorplan script sets the width w so that the block comes to 3.5:1. Across,
the block holds four partitions, three 40 um channels between them, a 40 um
west channel and a 40 um east margin. Over the partition's height it adds the
top's strip and the band under the partitions, together about 295 um
(estimate). With A the partition's core area, the rule is
(4 w + 200) / (A / w + 295) = 3.5. The width never falls below the walk SRAM
pair and its halos with a 200 um column beside it, and the height never below
the pair with a 200 um channel band under it.

The table gives the parts of the outline. The plan's estimates stand beside
the values of the layout as built (runs part-layout-5 and top-layout-7).

===========================  ================================  =====================================
part                         plan                              as built
===========================  ================================  =====================================
partition                    about 1,063 x 993 um, 1.06 mm2    1,062.72 x 990.36 um, 1.0525 mm2
west channel (trunk rise)    40 um wide                        39.84 um wide
channels between partitions  3 x 40 um                         3 x 39.84 um
east margin                  40 um                             39.84 um
band under the partitions    7 rows (26.46 um) or more         7 rows (26.46 um)
top strip                    190 um or more                    264.60 um
block                        about 4,450 x 1,290 um, 5.7 mm2   4,450.56 x 1,281.42 um, 5.703 mm2,
                                                               3.47:1
===========================  ================================  =====================================

The floorplan script asks for 40 um. The partitions stand at
x = 39.84 + p x 1,102.56 um, so every channel and the east margin are
39.84 um wide. The script asks for a strip of 268.2 um, the top's cell area of
393,629 um2 at 40% beside the event FIFO SRAMs. The outline is cut down to a
whole number of rows, which leaves 264.60 um. The band and the strip together
take 291.06 um against the 295 um estimate.

The partition's plan figure follows from the rule and the cell area of run
part-synth-2 (section 12.2). The block's plan figure takes the 295 um estimate
for the strip and the band, and comes to 3.5:1. The requirements estimate the
partition at about 1.2 mm2 and the block at 5.7 mm2, about 3.5:1. The top's
floorplan script gives the strip the top's cell area with scan flops at 40% of
its rows beside the event FIFO SRAMs, and at least 190 um. Routing sets that
floor, not area: the strip's wires run along it on Metal3 and Metal5 alone. No
function is cut to fit an estimate.

The outline as built is frozen with the RTL. Each level's sign-off
configuration holds it as a goal: die_area_um2 at most 1,052,476 um2 for the
partition and 5,703,037 um2 for the block.

12.2 Cell count
---------------

The flops set most of the partition's area, since a scan flop with reset
(``sg13g2_sdfrbpq_1``) takes 63.5 um2. The first synthesis of ``tpe_part`` at
NCH = 16 decided the size (run part-synth-1, ``make part-synth part-count`` at
commit 16a5082). It gave 47,437 cells and 8,446 flops a partition, 0.909 mm2
of cells with scan flops, and about 212,000 cells for the block with the
top's 22,370. A trial at NCH = 12 gave about 37,200 cells a partition. The
requirements estimate the block at about 130,000 cells, and NCH = 8 gives the
nearest count of the accepted sizes. NCH is therefore 8.

The synthesis at NCH = 8 (run part-synth-2, ``make part-synth part-count``
at commit e55cbf3, and ``make top-count`` at commit dec9a01) gives the counts
below.

==========================================  ================
figure                                      run part-synth-2
==========================================  ================
partition standard cells                    26,408
walk SRAMs                                  2
partition flops                             4,898
partition clock gates                       264
partition other logic cells                 21,246
partition cell area with scan flops         516,721 um2
partition rows at 62% utilization           833,421 um2
top's own standard cells                    17,157
top's own registers                         4,336
block cells, 4 x 26,408 + 17,157            122,789
==========================================  ================

The block's 122,789 standard cells stand against the requirements' estimate of about
130,000 and the plan's estimate at NCH = 8 of about 125,000. The partition's
rows at 62% take 0.833 mm2. The two walk SRAMs with their 5 um halos block
2 x 794.48 x 128.78 um = 0.205 mm2, so the core is 1.038 mm2. The block holds
10 SRAMs.

As built, the partition's core is 1,053.12 x 982.80 um, 1.035 mm2 (run
part-layout-5). The floorplan check (``make fp-check``) reads 62.74% of its
rows in cells at the start of placement, 516,718 um2 over 823,538 um2, within
the 60 to 64% that it allows. At sign-off 72.5% of the core is in cells and
SRAMs. The table gives the cell counts of both levels as sign-off counts them,
at synthesis and as placed in the routed layout.

==========================================  ==============  ==============
figure                                      partition       top's own
==========================================  ==============  ==============
run                                         part-layout-5   top-layout-7
synthesized cells                           26,493          17,157
synthesized cells, buffers and ties aside   26,171          16,598
placed cells                                31,624          25,703
==========================================  ==============  ==============

Sign-off counts 121,282 cells over both levels, 4 x 26,171 + 16,598, buffers
and ties aside.

12.3 Partition
--------------

The partition's floorplan script places its parts as follows.

- The channel band lies along the south edge, under the SRAM pair and the
  column. It holds the NCH = 8 channel slices side by side, each an eighth of
  the core's width, each fed from its ``adc_data`` pins below it. The ADC port
  registers of a channel are fenced in four rows (15.12 um) along the south
  edge under the channel's own pins. The rest of each channel is left to the
  placer, which draws it toward its port registers and the shared pipeline.
- The walk SRAM pair (784.48 x 118.78 um each) stands against the west wall of
  the north part, 10 um inside the core's west edge, its top 40 um under the
  core's north edge. The upper SRAM is placed R0 (pins down) and the lower one
  MX (pins up), so that their pin edges face an 80 um channel, on the row
  grid, that holds the read-data registers. The SRAMs have 5 um halos. One SRAM
  is as wide as about three quarters of the partition, so it covers the middle
  of the north edge wherever it stands. The pair therefore goes against one
  wall, and the clock entry cannot stand in the middle of the north edge.
- The column east of the pair holds the clock entry (root buffer and regional
  gate), the event pins and the head of the shared pipeline. The placer draws
  the rest of the shared pipeline (``arb``, ``div``, ``walk``, ``sq``, ``tsc``,
  the horizon and the registers) between the column, the SRAM pins and the
  north part of the channel band. No region holds it.

Every pin is on Metal4. The ring, ``clk_ring``, ``rst_n``, test and scan pins
sit on the north edge over the SRAM pair, from x = 20 um, and the script stops
if they reach past the pair's east edge. In the column east of the pair the
``clk_smp`` pin stands 12 um east of the pair, at the same offset in all four
partitions, so that the trunk drops to the same point of each. In run
part-layout-5 the pair's east edge is at x = 798.88 um and the pin at
x = 811.20 um. ``rst_smp_n``
and ``sync_in`` stand 11.52 um east of the clock pin, and the event pins
(``evt_valid``, ``evt_ready``, ``evt_data``, ``evt_horizon``, 107 pins) follow
east of them on every third Metal4 track, 1.44 um apart. The script stops if
they reach past the core's east edge. The ADC pins are on the south edge, ten
under each channel's slice, and ``clk_adc`` is in the middle of the south edge.
The farthest sinks from the clock pin, at the southwest corner, are about 810
um west of the pin plus the partition's height away. Partitions route signals
on Metal2 to Metal5. Their grid has Metal1 rails, TopMetal1 straps and Metal5
straps, with denser Metal5 straps over the SRAMs (section 13).

12.4 Block
----------

The partitions stand in a row at x = 40 + p x (w + 40) um, west to east, with
their south edges a band of 7 rows or more above the die's south edge. The
band holds the hold-delay cells of the ADC inputs beside their pins. Its
height is the least number of rows that puts the partitions' north edges
0.45 to 2.0 um above a boundary of the global router's 7.2 um cells, so that
the partition pins just under that edge do not fall in a cell that the
partition fills. The table gives the pins by edge.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - edge
     - pins
     - place
   * - south
     - ``adc0_data`` to ``adc3_data``, ``clk_adc[3:0]``
     - each straight below its partition's pin, on Metal4
   * - north
     - ``link_*``, ``clk_link``
     - just west of the event FIFO, on Metal4
   * - west
     - ``ring_*``, ``clk_ring``, ``sync_in``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - along the top strip, 1.26 um pitch, on Metal3
   * - west
     - ``clk_smp``
     - 20 um above the southwest corner, on Metal3

No port stands by the west channel, which the partition walls in on every
layer. The partitions' scan ports stand lowest on the west edge, the far
partition's first, and the top's own chains and the other ports above them.
The partitions' clock pins lie at the same offset in each partition, so the
tree's quarter points and centre follow from the partition's width
(section 11.2).

The plan puts the merger, the skew table and the residual accumulator at the
strip's centre (x = 2,226 um), over the channel between partitions 1 and 2.
The top's floorplan script gives them no region. Held there with the logic
that serves them alone, they overflowed global routing, and a region for their
registers alone left their logic far from them (run top-layout-4). The placer
sets them where their wires are shortest. The table gives where their
registers stand in the released layout (run top-layout-7, ``make
unit-spread``), as the 10th, 50th and 90th percentiles of x, and the worst
setup slack of an endpoint inside each unit in the functional mode at the
slow corner (the flow's final report of that run, which equals sign-off's).

=============================  =========  =========================  ==============
unit                           registers  x at 10/50/90% (um)        setup slack
=============================  =========  =========================  ==============
merger ``u_mrg``               73         2,327 / 2,489 / 2,973      +0.580 ns
skew table ``u_skew``          674        460 / 695 / 2,780          +0.436 ns
accumulator ``u_racc``         1,156      1,032 / 1,300 / 1,541      +0.574 ns
register access ``u_xing``     86         253 / 302 / 357            --
=============================  =========  =========================  ==============

The merger stands east of the centre, near partition 2's queue. The skew
table spreads from the register access at the west end, which writes it, to
the merger, which reads it. The accumulator stands between them. Each unit's
loops meet with at least 0.436 ns, against +0.190 ns for the top as a whole,
so the placement away from the centre costs no target. Its cost is in wire:
the skew table's registers spread over 2.3 mm of the strip (10th to 90th
percentile), and its read reaches the merger within one cycle. The event FIFO stands clear of the centre, and
the script stops if it comes within 200 um of it. The two event FIFO SRAMs
(702.83 x 136.97 um each) stand side by side, 20 um apart, against the north
edge at the east end, placed R0 so that their pins face the band below. That
band holds partition 3's input queue and the FIFO's registers. The ring node is
fenced at the west end by its pins, its registers at a third of the region's
area. The last reset and sync stages for partition p are fenced in a region 40
um wide and six rows tall over that partition's ``rst_smp_n`` pin. The strip's
ten lowest rows hold the trunk's nodes (row 1, counted from the strip's edge),
its east run (row 7), the sync stages and the repeater chains of the test ports
(rows 2 to 6, 8 and 9).

The west channel is 40 um wide and carries the trunk's rise. The channels
between partitions are 40 um, within the 50 um limit, and hold no cells. The
top routes signals on Metal2 to TopMetal1, where the trunk runs. TopMetal2
carries chip power.

13 Power
========

The supply is 1.2 V nominal and 1.08 V at the slow corner. The static drop is
held within 3% per rail, 36 mV at 1.2 V, over both levels together, since the
drop from the chip to the top's partition pins and the drop inside a partition
add. The budget is split as follows.

============  ======  ======  =====================================================
level         share   at 1.2  path
============  ======  ======  =====================================================
top           1.0%    12 mV   feed points to the partition pins and top cells
partition     2.0%    24 mV   TopMetal1 pins to the Metal1 rails of every cell
============  ======  ======  =====================================================

The chip's supply reaches the block on TopMetal2 (0.0145 ohm/sq, horizontal).
The block's TopMetal2 straps, 4 um wide, run east-west over its full width, VDD
and VSS each every 40 um and 16 um apart. They are the block's supply pins. The
straps stay under 5 um wide, so the kit's rule of 5 um between TopMetal2 lines
wider than 5 um that run side by side for over 50 um (TM2.bR) does not apply to
them. The floorplan step measures the rule on the grid as built and stops on a
breach (``make top-floorplan``). The top's cells take Metal1 rails and Metal4
straps (1.2 um, every 50.4 um). Each partition's TopMetal1 straps (2.2 um,
every 50.4 um) are its supply pins, joined to the TopMetal2 straps by TopVia2.
The partition's Metal5 straps, 0.8 um wide, run east-west, a VDD and VSS pair
every 105.84 um (28 rows), each midway between two Metal1 rails, and join the
TopMetal1 straps at every crossing. The partition's Metal1 rails join the
TopMetal1 straps directly, since Metal5 runs parallel to them. In both levels
the SRAMs' Metal4 supply pins are crossed by Metal5 straps every 20 um.

A strap fed from both ends, with its current I drawn evenly along it, drops
I x R / 8 at its middle, where R is its end-to-end resistance. Over the
4,440.96 um between its feed points (run top-layout-7) a strap has
R = 0.0145 x 4,440.96 / 4 = 16.1 ohm (estimate). The top's share of 12 mV then
allows up to 12 mV x 8 / 16.1 ohm = 6.0 mA a strap. The block takes 62.6 mW
for the top bench's workload at the typical corner (run top-layout-7), that is
52.2 mA at 1.2 V, or 1.6 mA on each of the 32 VDD straps if it is shared
evenly.

The partition takes the larger share because its current passes through the
via stacks from TopMetal1 down to Metal1 and along the Metal1 rails
(0.135 ohm/sq), where the resistance per unit current is highest. The top's
path is TopMetal2 and TopMetal1, 3 um and 2 um thick, over short distances.
Each level's own check reads its drop against its pins or feed points. A script
of the project adds the top's worst drop at any partition pin to the
partition's worst drop and compares the sum with 3%.

The release sign-off runs of both levels feed each level at the points of
section 13.1. The table gives their power for the benches' workloads at the
typical corner and their worst static drop, and the drop composed over both
levels by ``make ir-composed`` after both runs.

======================  ========================  ==============  =====
figure                  value                     run             limit
======================  ========================  ==============  =====
partition power         12.63 mW                  part-layout-5   --
block power             62.60 mW                  top-layout-7    --
partition drop, worst   0.040% (0.483 mV, VSS)    part-layout-5   2.0%
top drop, worst         0.345% (4.14 mV, VSS)     top-layout-7    1.0%
composed drop, worst    0.246% (u_part2, VSS)     both runs       3.0%
======================  ========================  ==============  =====

The block's power counts each partition at 12.63 mW from the partition
bench's workload, and the event FIFO SRAMs and the top's own cells from the
top bench's workload. The composed drop adds the top's drop at each
partition's pins (0.103% to 0.206%) to the partition's own drop (0.034% VDD,
0.040% VSS).

13.1 Feed points
----------------

Each level's static drop is computed from feed points that its sign-off
configuration states (``power.sources``). ``make power-sources`` writes them
from the top's final layout and the partition's LEF into one generated file a
level, which the configuration includes. The script stops, and writes
nothing, on a missing input, a line that it cannot read, a net without a
point, a crossing without a via, or partition copies whose points differ.

The top is fed at both ends of every TopMetal2 strap, where the strap meets
the west or east edge of the core (x = 4.8 um and the core's east edge). The
chip's TopMetal2 straps continue the block's straps across these edges. Each
point lies on its strap's centre line. A TopMetal2 piece that the grid
generator leaves reaching neither edge takes no feed point and is supplied
through the top's grid.

A partition is fed where a TopMetal2 strap of the top crosses a TopMetal1 pin
of the same net, at the TopVia2 array that joins them. Each point is the
centre of its crossing, in the partition's frame. The four copies stand
unflipped at one height, so their points are the same. The partition's points
follow the top's layout, and ``make power-sources`` is run again when the
top's straps or the partitions' placement change.

The feed points of each level on the layout of run top-layout-7 are listed
below (``make power-sources``). The headers of the committed points files name
the DEF and LEF of an earlier layout. ``scripts/power_sources.py`` run on the
release layout's DEF and LEF gives the same points for both levels.

=========  =========  ====  ====  ========================================================
level      layer      VDD   VSS   positions (um)
=========  =========  ====  ====  ========================================================
top        TopMetal2  64    64    both ends of each strap, x = 4.8 and 4,445.76; VSS
                                  straps at y = 16.3 + 40 k, VDD at y = 36.3 + 40 k,
                                  k = 0 to 31
partition  TopMetal1  525   504   each crossing of a TopMetal1 pin with a TopMetal2 strap
                                  of the same net, the same in every copy
=========  =========  ====  ====  ========================================================

One VDD piece of TopMetal2, at y = 6.0 um from x = 35.05 to 4,421.75 um,
reaches neither edge and takes no feed point.

The release sign-off runs of both levels use these points (section 13).

14 Test plan
============

14.1 Benches
------------

A self-checking bench at each level drives the ports, checks every event
against the reference model event by event, and checks the guarantees of
sections 8 and 9. Each bench ends with ``BENCH PASS`` or ``BENCH FAIL``. Runs
are chosen with ``+test=NAME``. The partition bench has the twelve runs below.
Their cases come from the reference model's vector generator, which keeps a
case only when it gives the same events and counts at every free cycle that
section 5.8 allows. Every event is checked against the latency bound of 105
cycles wherever ``evt_ready`` is high from its crossing on. In every run
``evt_data`` must hold the last event while ``evt_valid`` is 0, in reset too
(interface specification, section 7.1), ``evt_valid`` must be 0 and
``evt_horizon`` exactly the idle horizon of section 6.5 in the first 32 cycles
after each ``clk_smp`` release, and ``ring_out`` must carry idle words while the
node is in reset. Five runs go on after their cases with closing cases that the
bench drives and checks from this document's rules, not from the model: their
events are checked for order, repeats and the horizon, and each channel's
events, lost and timeout counts must account for its pulses. The lengths are
those of the release 1.4 sign-off run (``tpe_part_eco2``, run release-1.4);
the closing cases came with release 1.4. The patched bench of release 1.5
adds cases to ``baseline`` and ``wrap`` (section 19.5).

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - run
     - content
     - length (cycles)
   * - ``workload``
     - every channel pulses every 128 samples; prints
       ``FIGURE accepted_pulse_fraction`` (events out over pulses in, 1.0
       required); activity for power
     - 25,496
   * - ``latest``
     - all channels cross late (n_t + 30) together, L = 32, P = 0, D = 14, every
       128 samples: no pulse lost; a rising edge at n_t + 94, the latest free
       cycle of the last channel granted (section 9.1), triggers
     - 8,180
   * - ``wrap``
     - ``tsc`` preset to 2^32 - 5,000, all channels at full rate across the wrap:
       order kept, no stall, no pulse lost; closing: presets of 0xAAAAAAAA,
       0x55555555, 0xFFFFFFF0 and 0x0000000F with the idle horizon checked in
       every cycle
     - 12,247
   * - ``pulses``
     - hand-worked pulses: the example of section 6.2 after a pulse ending with
       positive y and after one ending with negative y; flat x = 100, shift 4,
       x(n_t) = 420 with the energy against the hand sum at B = 100; two channels
       crossing in one sample with fine 0.75 and 0.25, two with equal T, and
       pairs whose crossings differ but whose walk entries make T equal;
       y(n_t) < 0; no crossing; a rising edge while busy; the end of each kind of
       pulse at its earliest and latest free cycle; fields clamped where used;
       fine time saturated
     - 26,110
   * - ``baseline``
     - baselines climb from 0 while disabled; pedestal steps above threshold:
       the channel retriggers with timeout counts, the baseline follows after
       256 free samples above threshold and the triggers stop; a disabled
       channel follows every sample; closing: every channel enabled while its
       samples stand 500 above its baseline, which triggers on the first
       enabled sample and counts timeouts, no lost count
     - 15,699
   * - ``walk_write``
     - walk table writes in every ring cycle while all eight channels, on
       both walk SRAMs, pulse together every 128 samples: one event per pulse,
       each with the table value from before or after the write as section 6.3
       allows
     - 13,734
   * - ``backpressure``
     - ``evt_ready`` low for 2,000 cycles under full rate, then random: discards
       at AGE_MAX counted as lost, a rising edge in the cycle of a discard
       counted twice, no event below a horizon shown earlier, horizon
       nondecreasing; closing: behind a full sorting queue, channels 0 and 3,
       and 1 and 2, waiting two samples apart, one transfer, one grant to the
       older and the younger discarded at AGE_MAX, each pair with either
       channel older and at two phases of the ages; both disabled while they
       wait and pulsed again, which counts nothing; full rate behind stalls,
       each followed by ``evt_ready`` high one cycle in 12 to 15, so that the
       queue takes an event in the cycle in which it releases one with ten
       held
     - 50,913
   * - ``reset_smp``
     - ``rst_smp_n`` alone in mid-traffic for 20 ns, then a ring access and a
       pulse in the first cycle after release; the reset in each cycle of a ring
       write, also with ``clk_smp`` held still, each read after it judged from
       the first ``clk_smp`` edge after the release (interface specification,
       section 8.3); closing: a 387 ns reset with every sample at 700, a TSC
       read waiting through it (3 required), samples at 20 from the release
       and CH_BASE of every channel against section 5.2 (0x13F8; 0x13F1 in
       the released bench, whose RTL floors the step); every
       channel pulsing and a reset with the clock held still while requests
       older than LAT_REL are held
     - 35,022
   * - ``reset_ring``
     - ``rst_n`` alone for 20 ns in each cycle of a ring access; a ring access in
       the first ``clk_ring`` cycle after release, also with ``test_mode`` high
     - 8,130
   * - ``reset_both``
     - both resets together for 20 ns in mid-traffic, twice
     - 10,274
   * - ``random``
     - random pulses, configuration and walk tables, checked against the model
     - 30,968
   * - ``registers``
     - every register: reset value, write, read back, read-only registers,
       unused addresses; channel registers and walk addresses of channels NCH
       and above read 0; ring forwarding and a request dropped while an access
       is held; counters cleared in the cycle of an increment; closing: every
       value of the baseline shift, D and L written to every channel and read
       back clamped
     - 398,922

The top bench has the seven runs below, and the patched benches of releases
1.1, 1.3 and 1.5 add ``fifo_peak``, ``skew_sat`` and ``scan`` (sections 15.4,
17.6 and 19.5). Its
lengths are set by plusargs. The lengths given, in ``clk_smp`` cycles, are the
simulated time of each run of the release 1.4 sign-off run (``tpe_top_eco3``,
run release-1.4) over the ``clk_smp`` period, with the defaults given in
parentheses. In every run the link monitor holds ``link_evt_data`` to the last
word taken while ``link_evt_valid`` is 0 and to 0 in the ``clk_link`` reset,
and ``link_res_ready`` to the release rule of the interface specification,
section 7.2, and the ring monitor requires idle words to be all 0. Release 1.4
shortened the partitions' runs alone in ``wrap`` from 20,000 to 6,000 cycles
and the random traffic at skew 0 in ``order`` from 40,000 to 24,000 cycles,
to keep the runs near the sign-off bench's 40 s (section 18.3); the long
link-order run keeps 440,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 16 70 14

   * - run
     - content
     - length
   * - ``workload``
     - bursts in which every channel triggers on one edge, with a time-base
       load swept across each burst: prints ``FIGURE merge_events_per_cycle``
       (events retired per cycle while every stream holds an event and the FIFO
       has room, 1.0 required) and checks the time base of every event; all 32
       channels crossing together every 128 samples, each event within 1.30 us;
       every block channel 0 to 31 seen on the link under its own number;
       sustained traffic with residuals, the activity for power; last,
       after 256 to 511 events, ``rst_n`` with every clock stopped and
       ``test_mode`` high (section 10.2): no event after it, STATUS 0 in the
       first ``clk_ring`` cycle, ``tsc`` from the first ``clk_smp`` edge
     - 15,052 (11 bursts, ``+bursts``; 1,200 sustained, ``+sustain``)
   * - ``wrap``
     - one pulse in each partition with the three others silent; each
       partition alone at full rate; every channel at full rate across the
       32-bit wrap of ``tsc`` with a time-base load at a random cycle; a ``tsc``
       preset by the procedure of the interface specification, section 7.3,
       once the block is empty
     - 42,229 (6,000 for each partition alone, ``+alone``)
   * - ``link_stall``
     - ``link_evt_ready`` low for 6,080 / NCH = 760 ``clk_link`` cycles under
       full traffic: the FIFO fills, the queues hold the rest, every event
       exactly once and in order; then low for 9,600 / NCH = 1,200 ``clk_link``
       cycles: STATUS reads a fill of 256 late in the stall, and the lost
       counts account for every missing event; then partition 3 alone pulses
       behind a stall until its sorting queue is full, takes a ``tsc`` preset
       2,401 cycles back, and every new event is inserted ahead of the 11
       held ones: no event lost without a count, one time base restored after
     - 31,946
   * - ``order``
     - equal crossings across partitions with walk tables loaded, and equal T
       from every pair of partitions in both arrival orders, against the
       model's link words; random traffic with random walk entries at skew 0:
       link time never decreases, and ``FIGURE monotonic_events`` gives the
       events checked; random traffic with random walk entries and random
       skews, including both extremes: link time out of order by less than 16
       samples; PART_CTRL of each partition read back before the random
       traffic
     - 72,414 (24,000 at skew 0, ``+random0``; 1,500 with random skews,
       ``+random``)
   * - ``racc``
     - batches of back-to-back residuals at full scale against the model, the
       skew read after each; residuals for channels 32 and 63 amid valid ones
       for channels 0 and 31, which they would fold onto, in three batches: the
       dropped count rises by exactly those and every skew is the model's; residuals dropped while the
       enable is 0, counted in STATUS, and cleared by a write; closed loop at
       the settling delay for K = 0, G = 1 (R = 1) settles into the dead band;
       K = 0, G = 0 at R = 1 oscillates
     - 40,396 (4,200 closed loop, ``+loop``)
   * - ``resets``
     - ``rst_n`` at the minimum length in mid-traffic with residuals and events
       crossing the clocks, and in each ``clk_ring`` cycle of a ring access;
       ``clk_link`` held still after release, so that its domain stays in reset
       alone; an access on every port in the first cycle after release; every
       ADC input at 1023 up to the release and at 40 to 60 from sample 1,
       then CH_BASE of all 32 channels against section 5.2; the ``clk_smp``
       logic alone in reset with its clock stopped and a residual offered,
       which waits for the release
     - 16,414
   * - ``ring``
     - every top register, one channel's and the shared registers of each
       partition through the ring, every SKEW entry at varying ``clk_ring``
       phases, the SKEW addresses 0x020 to 0x03F reading 0 and ignoring writes,
       unused addresses, the response bound of 12 edges, a request with hop 5
       left unanswered, a lost and a timeout count cleared by a write; a read
       for partition p + 1 passing partition p's node while it holds a write;
       every channel disabled at shift 8, stepped onto a pedestal and enabled
       at shift 1, with CH_TMO against the count that section 5.2 gives and
       CH_LOST and CH_CTRL read around it; six pulses without a crossing in
       channel 0 of each partition, then one pulse in each within the latency
       bound
     - 78,602

Two cases that this document states have no run of the top bench: a ring
write to SKEW[ch] in the cycle of a step of ch (section 7.6), which the unit
bench ``tb_racc`` drives, and a residual dropped in the cycle of a STATUS
write.

The unit benches in ``tests/unit`` check single units at NCH = 8. Each prints
``UNIT PASS`` or ``UNIT FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bench
     - content
   * - ``tests/unit/part/tpe_part_smoke_tb.sv``
     - events of channels on both walk SRAMs with their local channel numbers;
       a walk table write to channel 13, which the partition does not have and
       whose low three bits are those of channel 5, ignored; channel registers
       of channels NCH and above read 0 and ignore writes
   * - ``tests/unit/top/tb_mrg.sv``
     - the merger with the input queues: every event once, in (T, partition)
       order; the block channel p x NCH + c in the merged word; a head of
       partition 1 at T = 1000.0 held while partition 0 has no head and horizon
       1000.0, and partition 0's own T = 1000.0 leaving first; equal times in
       every pair of partitions, higher first, lower first and both together;
       a higher stream's horizon that reaches T is enough
   * - ``tests/unit/top/tb_racc.sv``
     - the accumulator and skew step against a model; residuals for channels 32
       and 63 amid valid ones, with channels 0 and 31 one residual short of a
       step: each counted as dropped, no skew or accumulator entry moves; every
       SKEW read address of the 6-bit field, 32 to 63 reading 0

Every run of both benches passes in the release sign-off runs at NCH = 8: the
partition's twelve in run part-layout-5 and the top's seven in run
top-layout-7. The partition's ``workload`` prints
``FIGURE accepted_pulse_fraction 1.000000`` (1,248 events from 1,248 pulses),
and the top's prints ``FIGURE merge_events_per_cycle 1.000``, measured from
83,266 to 91,008 ns. The longest latencies seen there are 75 cycles at the
partition port (``registers``) against 105, and 846.8 ns on the link
(``ring``) against 1.30 us. The long link-order run (``make long-order``, the
top's ``order`` at 440,000 cycles of traffic at skew 0) passes on the release
RTL (commit f41db90) with 103,509 events in link-time order and a longest
latency of 1,056.2 ns.

14.2 Review findings
--------------------

Each finding of the design review is covered by the runs below, with the
result of the latest run at NCH = 8. Bench results are those of the release
sign-off runs: run part-layout-5 for the partition, run top-layout-7 for the
top. DR-23 and DR-24 are findings of the review of ECO 1, which run eco-1
(section 15) covers. DR-25 to DR-30 are findings of the review of ECO 2,
which run eco-2 (section 16) covers. DR-31 to DR-35 are findings of the review
of ECO 3, which run eco-3 (section 17) covers.

==========  ===================================================  =========================
finding     runs                                                 result
==========  ===================================================  =========================
DR-01       top ``wrap``                                         pass
DR-02       partition ``wrap``, top ``wrap``                     pass
DR-03       top ``workload``, top ``wrap``                       pass
DR-04       top ``link_stall``                                   pass
DR-05       partition ``walk_write``                             pass
DR-06       partition ``pulses``, top ``order``, long            pass
            link-order run
DR-07       partition ``pulses``                                 pass
DR-08       partition ``pulses``                                 pass
DR-09       runs part-synth-1 and part-synth-2, cells by class   NCH = 8 chosen
DR-10       top timing at slow, ``racc`` loop; ``tb_racc``;      loop +0.574 ns;
            top ``racc``                                         benches pass
DR-11       partition ``baseline``                               pass
DR-12       partition ``backpressure``                           pass
DR-13       partition ``backpressure``, top ``link_stall``       pass
DR-14       partition ``pulses``                                 pass
DR-15       partition ``latest``, top ``workload``               pass
DR-16       top ``racc``                                         pass
DR-17       partition and top layouts at NCH = 8                 met
DR-18       floorplan check at NCH = 8                           utilization pass
DR-19       unit benches ``tpe_part_smoke_tb``, ``tb_mrg``;      pass
            partition bench; top ``workload``
DR-20       unit bench ``tb_racc``; top ``racc``                 pass
DR-21       unit bench ``tb_mrg``; top ``order``                 pass
DR-22       sign-off hold on the ``sync_in`` path, both corners  +0.140 ns fast,
                                                                 +0.540 ns slow
DR-23       sign-off of the ECO layout: setup at slow and hold   pass: setup +0.135,
            at fast, both modes, on the paths into               +0.872, +1.211 ns;
            ``fill_copy``, ``fifo_peak`` and ``cfg_rdata``,      hold +0.512, +0.281,
            against release 1.0's figures (run record eco-1);    +0.212 ns (run eco-1)
            flat timing on the ECO layout
DR-24       FIFO_PEAK cases of the patched top bench; unit       pass, seeds 1 to 3 in
            bench ``tests/eco1/tb_top_regs.sv`` of the patched   both simulators
            register block, cycle by cycle; both against the
            model's rule
DR-25       ``make spare-coverage`` on the 1.2 top: worst        pass: 243.5 um (buf),
            distance to each of the nine kinds, with its cell    run eco-2
DR-26       ``make spare-coverage`` on the 1.2 partition         pass: 233.3 um (inv),
                                                                 run eco-2
DR-27       ``make fp-check`` and ``make scan-flush`` on both    pass, both levels, 7 and
            1.2 levels with the spares in place                  36 chains (run eco-2)
DR-28       sign-off's structure check on both 1.2 layouts,      pass, no entry names a
            with no entry naming a spare                         spare (run eco-2)
DR-29       ``make spare-coverage``: each group's spread,        37 to 89 um (partition),
            given and not judged                                 22 to 184 um (top); 12
                                                                 and 9 groups over 50 um
DR-30       CI's time on a clean clone against 30 minutes        pass: 669 s (run eco-2)
DR-31       ``make spare-coverage`` and ``make gate-share`` on   pass: 10 used spares
            the 1.3 top: used spares with their nets, unused     listed, unused ones tied
            ones tied and open, their coverage by kind; the      and open; gated share
            coverage of 1.2 unchanged                            91.2% (run eco-3). The
                                                                 unused spares' coverage
                                                                 rose to 320.3 um (nand2,
                                                                 run eco-3), a figure not
                                                                 judged, for timing on
                                                                 the clearing write's
                                                                 path; the target is
                                                                 judged on 1.2: 243.5 um
                                                                 (run eco-2)
DR-32       the fix's layout: 0 unrouted nets, 0 router          pass: 0 and 0; frozen
            markers; sign-off's frozen check with its layers;    check 0 changes; 31 nets
            ``nets_rerouted`` against 60; ``make mask-report``   rerouted; Metal2 to
                                                                 Metal5 and Via1 to Via4
                                                                 changed (run eco-3)
DR-33       sign-off's electrical and clocks checks on 1.3;      pass: leaves of 4 and 6
            ``make clock-figures`` at three corners              sinks; skew 0.618 ns
                                                                 flat (run eco-3)
DR-34       unit bench ``tests/eco3/run.sh``                     pass, seeds 1 to 3 in
            (``make eco3-unit``): saturated steps in cycles      both simulators; the copy
            w - 2, w - 1 and w around a clearing write,          that clears before it
            against the model                                    sets fails 6 of 6 runs
                                                                 (run eco-3)
DR-35       sign-off's antenna check and                         pass: 0 nets, 0 items,
            ``make antenna-strict`` on 1.3                       no diode (run eco-3)
==========  ===================================================  =========================

The design review gives each finding's failing case and fix, and the detail of
each result.

14.3 Other runs
---------------

A four-state simulation of the block (``tests/unit/top/tb_top_smoke.sv`` in
the four-state simulator, ``make unit``) holds every domain in reset for
2 us, then watches 4,000 ``clk_smp`` cycles with flat ADC samples:
``link_evt_valid``, ``link_res_ready``, ``ring_out`` and ``clk_adc`` are never
unknown. Run with ``+no_reset``, the same bench fails from the first cycle
watched. The partition's smoke bench checks ``evt_valid``, ``evt_horizon``
and ``ring_out`` the same way. A scan shift simulation passes a pattern
through every one of the 36 chains. The
project's scripts measure the insertion delay, trunk latency and balance, the
skews, the forwarded clocks' offset, the gated share, the drop summed over
both levels, flat timing across the hierarchy and utilization. Each of these
figures names the run that made it.

After both release sign-off runs, the scan shift simulation of ``make
own-checks`` passes on every chain: the 4,898 flops of the partition's 7
chains and the 23,928 flops of the block's 36 chains (runs part-layout-5 and
top-layout-7).

The partition's abstract carries the antenna gate and diffusion areas of its
pins, with their partial metal areas, and the router's antenna repair at the
top reads them. The top also places an antenna diode beside each partition
input that the strip reaches and beside each gate that a partition output
drives: 1,391 diodes in run top-layout-7, beside 2 that the router's repair
adds. No run has measured how many of these the repair alone would need.
``make antenna-strict`` runs the kit's antenna deck with one change: a net
counts as protected only where a diffusion of more than 0.16 um2 joins it. On
the GDS of both levels of the release (runs part-layout-5 and top-layout-7,
the top's holding the partitions) it finds 0 items. Its test draws one gate on
a 200 um Metal1 wire: it passes with a diffusion joined to the wire and fails
without.

``make signoff`` from a clean clone of commit 845db12 rebuilt both levels to
the same DEF and GDS byte for byte, gave SIGNOFF PASS at both levels with the
same figures, and passed every own check in 2,352 s (run signoff-clean-1).
Those were the layouts of runs part-layout-3 and top-layout-5. ``make
signoff`` from a clean clone of release 1.0 (commit e69acb2) rebuilt the DEF
and GDS of runs part-layout-5 and top-layout-7 byte for byte, gave SIGNOFF
PASS at both levels with the release runs' figures, passed every own check
and built the hand-off views in 3,673 s (run signoff-clean-2).

The release sign-off runs of both levels at NCH = 8 give SIGNOFF PASS:
``signoff run signoff/tpe_part.toml --release -j 8`` on the layout of run
part-layout-5 and ``signoff run signoff/tpe_top.toml --release -j 8`` on the
layout of run top-layout-7. Each follows a run with ``--record`` on the same
layout, which also gave SIGNOFF PASS and recorded the figures at commit
49c9e21 (partition) and 7a17734 (top). Each level's configuration bounds its
die area at the outline of the RTL freeze. The table gives the release runs'
results. Slacks are in ns, setup at the slow corner and hold at the fast one.

==================================  ===============  ===============
figure                              partition        top
==================================  ===============  ===============
run                                 part-layout-5    top-layout-7
checks passed                       30               31
setup, ``func``                     +0.289           +0.190
hold, ``func``                      +0.044           +0.076
setup, ``shift``                    +3.968           +2.412
hold, ``shift``                     +0.044           +0.076
lines and branches covered          100%, 100%       99.5%, 99.4%
mutants killed, all                 28 of 30         28 of 30
mutants killed, control             20 of 20         19 of 20
DRC and router violations           0, 0             0, 0
==================================  ===============  ===============

The release runs' DRC ran the kit's deck of 590 rules without the kit's extra
rules, which the sign-off command leaves out of a release of over 10,000
cells, and did not check density. The SRAMs are black boxes in it, and so is
the partition in the top's run, which its own run checks.

The partition's worst hold in both modes runs from ``u_walk.g_ram[1].wen_q``
to the write enable of its walk SRAM at the fast corner. Its ADC port
registers hold with 0.078 ns in ``shift`` at the fast corner (``adc_data[75]``
to ``g_chan[7].u_chan.u_cap.x[5]``), where the ADC data change at the mean
clock arrival with no minimum delay. The top's worst setup in ``func`` runs
from ``u_efifo.g_free_sync[7].u_sync.q`` to ``u_regs.cfg_rdata[7]``. The top's
coverage misses the 16-bit saturation of the lost and timeout counters in
``tpe_chan_regs`` (lines 169 and 181), which the partition bench's
``registers`` run reaches.

The mutants that survive in the two runs are these:

- partition, mutant 21: the first stage of the acknowledge synchroniser
  (``u_xing.u_ack_sync.meta``) is never reset. The first access after a ring
  reset can then finish one ``clk_ring`` edge later, inside the response
  bound.
- partition, mutant 27: the energy window's ``done`` is stuck at 1 in one
  channel. It is held to be equivalent in function by argument, not by a run.
- top, mutant 0: a bit of the discard age constant in ``tpe_req`` is
  inverted. The channel is freed two cycles later, inside the bound.
- top, mutant 17: ``near_next`` in ``tpe_horizon`` is stuck at 1. The effect
  is one cycle of delay, inside the bound.
- top, mutant 102: ``u_xing.pend`` of partition 3 is never reset. In the
  functional mode ``rst_smp_n`` is released at least four ``clk_smp`` edges
  after ``rst_n`` (the reset synchroniser and two stages of the sync
  pipeline); at each of those edges the held walk write is itself in reset,
  so ``pend`` clears before the release. It is held to be equivalent at the
  block's ports by that argument; a probe of 24 resets around a waiting walk
  write saw ``pend`` high at none of the releases.

The survivor of the earlier top run at ``take_new`` in ``tpe_sq`` (entry 11
of partition 3's sorting queue) is caught by ``link_stall``'s preset case.

The flow's final timing report of the top equals sign-off's slack in
``func`` (setup +0.190 ns at slow, hold +0.076 ns at fast). The partition's
flow reads setup +0.216 ns and hold +0.050 ns against sign-off's +0.289 ns and
+0.044 ns.

Flat timing across both levels (``make flat-timing`` after both release
runs) reads the final netlists of both levels with the wires that sign-off
extracted, ahead of the constraints. The table gives its worst slacks in ns.
Sign-off does not judge flat timing.

==========  ==============  ==============
mode        setup (slow)    hold (fast)
==========  ==============  ==============
``func``    +0.190          +0.044
``shift``   +2.411          +0.044
==========  ==============  ==============

The worst flat setup in ``func`` ends at ``u_regs.cfg_rdata[7]``, the
endpoint and slack of the top's sign-off. The worst flat hold in both modes
ends at the write enable of ``u_part0``'s second walk SRAM. In ``shift``,
recovery from ``rst_n`` through the synchronisers' bypass meets its 25 ns
bound with 3.120 ns to spare at the slow corner, at ``u_part3``'s counter
registers (a session of ``scripts/timing/load.tcl`` on the same flat inputs
with ``report_checks -through rst_n``).

On the layouts of release 1.2, ``make own-checks TOP_LEVEL=tpe_top_eco2
PART_LEVEL=tpe_part_eco2`` runs the checks above on both ECO 2 layouts and
adds the spare-coverage script (``make spare-coverage``). At each level that
script gives, for each of the nine logic kinds of the spare group, the worst
distance from a standard cell to the nearest spare of that kind, with the
cell where it occurs, against the 250 um of section 16.3. It also holds the
groups to section 16.2: their numbers, cells and masters, every input on a
tie net of the spares, the flops' CLK and RESET_B tied low, and every output
on no net. It lists each spare with its level, group, kind, instance, master
and place, and gives each group's spread without judging it. Its test in
``make scripts-test`` draws a small level with three groups, which passes as
drawn and must fail with each of its faults, among them a kind missing from
every group, a spare output on a net, an input off its tie, a flop clock on a
design net and a cell 260 um from every spare of one kind. On the same levels
``make gate-share`` also checks that the clock pin of every spare flop in the
final netlists is on a net driven by a tie cell. Section 16.7 gives what
covers each part of ECO 2, and section 16.8 the results of run eco-2.

15 ECO 1: release 1.1
=====================

Release 1.1 adds the top register FIFO_PEAK (section 7.8) to release 1.0 as a
functional ECO on the released top's database. Nothing else changes at the
ports or in the register map, and the partition is not touched. The figures
of this section come from run eco-1 and its sign-off runs (run record eco-1).

15.1 Sources
------------

The RTL, benches and model of release 1.0 stay as they are, so make still
rebuilds the release's databases from them. The changes to them are patches in
``eco/``. ``make eco1-src`` applies every patch to a copy of ``rtl``, ``tb`` and
``model`` under ``build/tpe_top_eco1/src`` and fails when one does not apply.
The RTL patch, ``eco/fifo_peak_rtl.patch``, changes ``tpe_top_regs`` alone. It
adds the address 0x045, its write decode, the fill copy, the peak and the read
leg of section 7.8.

15.2 Layout
-----------

The ECO starts from the final database of the released top (run top-layout-7),
which make rebuilds and checks against the SHA-256 of the signed-off files,
and takes the steps below (``flow/tpe_top/eco1.tcl``, run eco-1).

1. The patched RTL is synthesized with the release settings. Synthesis maps
   the whole block anew, so the changed cone is found by function
   (``scripts/eco_cone.py``): both netlists are simulated with equal values on
   every register, block and port, the held address bus taking all its
   values, and a net of the new netlist takes the released layout's net with
   the same values. The cone is the 18 new flops, their compare and the new
   input logic of ``cfg_rdata[8:0]``: 96 gates, and 11 inverters where only
   the complement of a signal exists in the layout.
2. The cone is copied into the database, and the cells of the read logic that
   it replaces, with the buffers that served only them, are removed (67
   cells). Every cell of the start database is held in place.
3. The rows around the register block are full, so the new cells go into the
   strip's top rows 130 to 155 um north of it, where 307 fill cells are taken
   out to make room.
4. The new flops are scan flops on the nearest ``clk_rtap0`` leaves that have
   room under the fanout limit of 8. They are stitched into the top's
   ``clk_smp`` chain that passes nearest ``u_regs``, chain 0, which grows from
   646 to 664 flops.
5. Timing repair works on the new cells and their nets alone, on global
   routes: setup at slow and hold at fast in ``func``, then hold in ``shift``
   in a session of its own.
6. Incremental global routing, detailed routing, antenna repair, fill, the GDS
   and the netlist follow.

The outline, the pins, the clock tree, the partitions and every released cell
outside the replaced read logic keep their place. The partition's DEF, GDS,
abstract and Liberty stay those of release 1.0. The block keeps its 36 scan
chains.

15.3 Sign-off
-------------

The ECO has its own sign-off configuration, tpe_top_eco1
(``signoff/tpe_top_eco1.toml``). Its limits are the top's, locked and
unchanged. Its ``[frozen]`` table starts from the released top and keeps the
ports, the pins and their order, the outline, the placement and the clock tree.
The cells that the ECO removes and its new flops, new sinks of the clock tree,
are listed there as exceptions (``signoff/tpe_top_eco1.frozen.toml``, written
by ``scripts/eco_frozen.py`` from the ECO's cell list). The fill cells taken
out to make room are not listed: the frozen check does not count fill as a
change, and an exception that matches no change fails. The configuration
adds two goals of its own, ``cells_added`` at most 300 and ``cells_moved`` 0.
It judges the netlist of the patched RTL and the ECO layout with every check of
the top's sign-off, the patched top bench, coverage and mutants included. The
project's own scripts run on the ECO layout as on release 1.0, among them the
scan shift simulation through every chain, flat timing across both levels, the
clock figures, the gated share and the composed drop. The hand-off views of
release 1.1 come from the ECO layout.

Timing on the changed cone is read at the slow corner for setup and at the fast
corner for hold, in both modes, on the paths into ``fill_copy``, ``fifo_peak``
and ``cfg_rdata``. The run record eco-1 compares those paths with release 1.0's
figures on the same endpoints. Flat timing is run again on the ECO layout with
the partition of release 1.0 (design review DR-23).

15.4 Verification
-----------------

The patched top bench's ``fifo_peak`` run reads FIFO_PEAK through the ring
with the fill held at 0, at a count N of events and at 256 while the link is
stalled, through a rising and a falling fill, after writes, and after a
``clk_smp`` reset in mid-traffic in the first ``clk_ring`` cycle after the
release. Reads with the fill held are checked exactly against the model's
rule; reads while the fill moves are checked against the bounds that the
STATUS reads around them give. Its ``ring`` run checks 0x045 as FIFO_PEAK and
keeps 0x046 among the unused addresses. The ring performs two accesses to the
top's registers more than 5 ``clk_ring`` periods apart (interface
specification, section 9), so the top bench cannot read FIFO_PEAK in the first
two cycles after a write or after the release, nor write in the cycle of a new
peak; a copy of the RTL that loads the peak without the fill copy passes the
``fifo_peak`` run. The unit bench ``tests/eco1/tb_top_regs.sv`` drives the
patched register block at its access port cycle by cycle. It reads in cycles
w + 1 and w + 2 after a write and in the first cycles after the release,
writes in the cycle of a new peak, holds the fill at 0 and at 256, and runs a
random sequence, each read checked against the bench's reference and the
model's vectors (design review DR-24). It fails on the copy without the fill
copy. Both benches pass at seeds 1 to 3 in Verilator and in the four-state
simulator (run eco-1).

15.5 Figures
------------

The table lists the figures of run eco-1 and its release sign-off run, beside
those of release 1.0 from sections 11.2 and 14.3. Slacks are in ns, setup at the slow corner and
hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.0 (run top-layout-7)
     - release 1.1
   * - cells added
     - --
     - 182 (at most 300)
   * - cells removed
     - --
     - 67
   * - cells moved
     - --
     - 0 (0 required)
   * - flops added, scan flops
     - --
     - 18
   * - chain that takes them, its length in flops
     - chain 0, 646
     - chain 0, 664
   * - flops in the block's 36 chains
     - 23,928
     - 23,946
   * - setup, ``func``
     - +0.190
     - +0.136
   * - hold, ``func``
     - +0.076
     - +0.076
   * - setup, ``shift``
     - +2.412
     - +2.416
   * - hold, ``shift``
     - +0.076
     - +0.076
   * - worst setup into ``cfg_rdata``, ``func``
     - +0.190 (``cfg_rdata[7]``)
     - +0.135 (``cfg_rdata[7]``)
   * - worst setup into ``fill_copy`` and ``fifo_peak``, ``func``
     - --
     - +0.872, +1.211
   * - worst hold into ``fill_copy``, ``fifo_peak`` and ``cfg_rdata``,
       both modes
     - --, --, +0.231
     - +0.512, +0.281, +0.212
   * - flat timing, setup and hold, ``func``
     - +0.190, +0.044
     - +0.135, +0.044
   * - flat timing, setup and hold, ``shift``
     - +2.411, +0.044
     - +2.414, +0.044
   * - ``clk_smp`` flops behind a gate (block)
     - 91.3% (21,049 of 23,061)
     - 91.2% (21,049 of 23,079)
   * - DRC and router violations
     - 0, 0
     - 0, 0

The release 1.0 figures of the chain length and of the hold into the read
data come from the released layout (``make fp-check`` and ``make
eco1-paths``, run record eco-1).

16 ECO 2: release 1.2
=====================

Release 1.2 is release 1.1 with groups of spare cells in the base layers of
both levels, put in as an ECO on the released databases. The geometry of the
groups' areas is that of the released layouts, release 1.0's partition (run
part-layout-5) and release 1.1's top (run eco-1). The figures of section 16.8
come from run eco-2.

16.1 Purpose
------------

Releases 1.0 and 1.1 hold no spare cell, so a fix made after their base layers
would need a new mask set. Release 1.2 puts spare groups into the base layers
of the partition and of the top, so that a later fix needs new metal and via
layers alone. The function is exactly that of release 1.1. No RTL, bench or
model changes, and no patch joins ``eco/``.

16.2 Spare group
----------------

Every group holds the 17 cells below: 13 cells of nine logic kinds and 4 tie
cells. The kind is the name that the cell's instance carries. Areas are the
kit's cell sizes, and a group takes 243.1 um2 of sites.

=======  ==================  =====  ===============  ==========  ==========
kind     cell                count  input pins       outputs     area (um2)
=======  ==================  =====  ===============  ==========  ==========
dfrbp    ``sg13g2_dfrbp_1``  2      D, CLK, RESET_B  Q, Q_N      52.6
mux2     ``sg13g2_mux2_1``   1      A0, A1, S        X           18.1
nand2    ``sg13g2_nand2_1``  2      A, B             Y           7.3
nor2     ``sg13g2_nor2_1``   2      A, B             Y           7.3
inv      ``sg13g2_inv_2``    2      A                Y           7.3
xor2     ``sg13g2_xor2_1``   1      A, B             X           14.5
a21oi    ``sg13g2_a21oi_1``  1      A1, A2, B1       Y           9.1
o21ai    ``sg13g2_o21ai_1``  1      A1, A2, B1       Y           9.1
buf      ``sg13g2_buf_4``    1      A                X           14.5
tielo    ``sg13g2_tielo``    4      none             L_LO        7.3
=======  ==================  =====  ===============  ==========  ==========

The spare flop is ``sg13g2_dfrbp_1``, a flop with reset and no scan pins. Its
D, CLK and RESET_B are those of the design's scan flop, and the scan checks
and chains are untouched by it (design review DR-27). The ties are not a kind
for the coverage of section 16.3.

Every input pin of a spare is tied low. A group has 28 inputs, seven on each
of its four ties, the flops' D, CLK and RESET_B among them. A spare flop is
therefore held in reset, loads no clock net and never switches. Each tie
holds whole cells of one to three kinds, as the table below gives, and stands at
the middle of the cells that it holds. Every output pin (Q, Q_N, X, Y) has no
net. VDD and VSS are connected on every cell.

=====  ====================================  ======
tie    cells held low                        inputs
=====  ====================================  ======
0      dfrbp_0, dfrbp_1, buf_0               7
1      mux2_0, xor2_0, inv_0, inv_1          7
2      a21oi_0, nand2_0, nand2_1             7
3      o21ai_0, nor2_0, nor2_1               7
=====  ====================================  ======

A first layout gave each input the nearest tie with room. Three tie nets of
the top's band then joined a flop, a multiplexer and an exclusive-or in one
tree, and sign-off's extraction of the DEF left each of them in two pieces,
although the layout tool's own extraction joined them (run eco-2). With the
ties by kind no tie joins a flop to other kinds, and every net extracts whole, and the step's DEF check of section
16.4 holds it so.

The cells are named ``spare_g<NN>_<kind>_<i>`` and the tie nets
``spare_g<NN>_low_<i>``, with NN the two-digit group number from 00 and i the
cell's or tie's number in its group from 0. Net ``spare_g<NN>_low_<i>`` is
driven by pin L_LO of ``spare_g<NN>_tielo_<i>``. The pattern ``spare_*``
covers every cell and net of the groups, and no name of the released layouts
begins with ``spare_``. The sorting queue's second output register
(``u_sq.spare_data``, ``u_sq.spare_valid``) begins with ``u_sq.``, and in
the sign-off's names ``*`` is the only wildcard, so the pattern does not reach
that register.

16.3 Placement
--------------

Groups stand in every row area of a level that holds standard cells, in free
sites where fill stood, and no start cell moves. The step finds each group's
point by query from the rows, macros and halos of the start database. The
settings are the grid of the partition and the pitches of the top, in each
level's spares file (``flow/tpe_part/spares.tcl``,
``flow/tpe_top/spares.tcl``).

The target is that every standard cell of a level lies within 250 um of a
spare of each of the nine logic kinds, measured Manhattan from centre to
centre. Its figure is the worst such distance at each level, with the cell
where it occurs, from the spare-coverage script (``make spare-coverage``).
The partition's groups serve all four of its instances, which share one
layout.

The partition's rows span x = 4.8 to 1,057.92 um and y = 3.78 to 986.58 um. A
5 x 4 grid over them has a pitch of 210.6 x 245.7 um, with its points at the
tiles' centres. A cell at a tile's corner lies 105.3 + 122.9 = 228.2 um from
the point, which leaves about 22 um of the 250 um for the spread of a group.
The four points of the grid's top line at x = 110.1 to 742.0 um
(y = 863.7 um) fall on the upper walk SRAM and its 5 um halo, which span
x = 9.8 to 804.3 um and y = 819.0 to 947.8 um. Each of them gives two groups
at its x instead: one in the middle of the read-data channel between the two
walk SRAMs and one in the middle of the north band. With the grid alone the
north band's rows would lie about 273 um, or the channel about 281 um, from a
spare (design review DR-26). The table gives the partition's groups.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - area
     - points
     - groups
   * - rows clear of the walk SRAMs
     - 5 x 4 grid, 210.6 x 245.7 um, at the tiles' centres
     - 16
   * - read-data channel, rows y = 748.44 to 816.48 um
     - the x of each grid point on the upper walk SRAM, y = 782.46 um
     - 4
   * - north band, rows y = 948.78 to 986.58 um
     - the same x, y = 967.68 um
     - 4
   * - partition
     -
     - 24 groups, 408 cells

Each area of the top is a band of rows, and its groups stand on the band's
long centre line, as few as keep the area's pitch. In a band h high with
groups at a pitch p, a cell lies at most p/2 + h/2 from a point. The strip's
rows west of the FIFO SRAMs are 260.8 um high, so the pitch of at most 214 um
gives 107 + 130.4 = 237.4 um, about 13 um inside the target. The other areas
are lower, and their pitches leave more. The channels between partitions and
the east margin hold rows only at their ends, in the band and in the strip,
which those areas' groups reach. They get no group of their own. The table
gives the top's groups on the rows of release 1.1's layout.

.. list-table::
   :header-rows: 1
   :widths: 24 34 18 10 14

   * - area
     - rows (um)
     - pitch limit
     - groups
     - pitch
   * - strip west of the FIFO SRAMs
     - x = 4.8 to 3,005.08, y = 1,016.82 to 1,277.64
     - 214 um
     - 15
     - 200.0 um
   * - rows under the FIFO SRAMs
     - x = 3,005.08 to 4,445.76, y = 1,020.6 to 1,122.66
     - 300 um
     - 5
     - 288.1 um
   * - band under the partitions
     - x = 4.8 to 4,445.76, y = 3.78 to 26.46
     - 420 um
     - 11
     - 403.7 um
   * - west channel, with the trunk's root and rise buffers
     - x = 4.8 to 34.56, y = 26.46 to 1,016.82
     - 400 um
     - 3
     - 330.1 um
   * - channels between partitions, east margin
     - at their ends only, in the band and the strip
     - --
     - 0
     - --
   * - top
     -
     -
     - 34
     - 578 cells

The plan puts the cells of a group within about 50 um of each other (design
review DR-29). Each cell takes the nearest free sites to its group's point,
the two flops first, since the wide cells find room close to the point only
while the gaps there are whole. The first cell of each other kind follows,
then the second cells and the ties. A cell searches the rows within 60 um of
its point, above and below, and takes the free sites nearest to the point in
Manhattan distance; the step stops when those rows hold none. Where the rows
near the point are full, a wide cell can land farther along its row. The
spare-coverage script gives each group's
spread, the largest Manhattan distance between the centres of two of its
cells, but does not judge it, so the 50 um is not checked.

16.4 Layout
-----------

The partition's ECO starts from release 1.0's final database, and the top's
from release 1.1's. make rebuilds each and checks it by SHA-256 against the
files that were signed off: the DEF of each level, and the partition's GDS,
abstract and Liberty views. The ECO stops if one differs. One step,
``flow/steps/spares.tcl``, then works on each level with that level's spares
file:

1. The groups' points are found from the rows, macros and halos
   (section 16.3).
2. Each spare and tie is placed at the nearest free sites, fill counted as
   free, and held in place. The fill under a spare is taken out.
3. The tie nets are made, every input goes onto a tie of its group, and the
   supplies are connected.
4. The tie nets are routed by incremental global routing and detailed
   routing, on the level's signal layers.
5. The antennas are checked. Where a tie net has a violation, a diode goes
   in, placed with every start cell held, and the nets are routed again.
6. Fill goes into the gaps, placement and routing are checked, and the final
   database and DEF are written.

The level's GDS and netlist follow in steps of their own. The step writes
each group's point and each cell's master and centre, and the cells added and
removed against the start with the fill taken out and laid. The final DEF is
then read anew by OpenROAD, which rebuilds each net's wire tree from the DEF's
segments as sign-off's extraction does, and extracted; every net's resistor
network must join all its pins (``scripts/spef_joined.py``, in
``make eco2-part-final`` and ``make eco2-top-final`` and so in CI).

The partition keeps its pins and abstract. The abstract is written again from
the 1.2 layout and must equal release 1.0's line for line, since the spares
sit under the partition's own obstructions. Its Liberty views are written
again at the slow, typical and fast corners, each in a session of its own,
because the spares add leakage. The top reads these views and merges the
partition's 1.2 GDS into its own. The top's start cells, clock tree and the
routes of its existing nets stay as they are.

16.5 Metal-only fixes
---------------------

A later fix changes only routing and vias, on Metal1 to Metal5 with Via1 to
Via4 in the partition and on Metal1 to TopMetal1 with Via1 to TopVia1 at the
top. No base layer changes, and no cell is added, moved or removed. A fix
inside the partition changes its one layout, and so all four instances alike.

A fix takes an input of a spare off its tie by routing that input to its new
net. The inputs that the fix does not use stay on their ties, and the outputs
that it uses get their nets.

A spare flop that a fix uses joins the nearest leaf of its domain's clock tree
that drives fewer than 8 sinks, the kit's fanout limit on clocks, which binds
the tree (section 11.2). Its RESET_B joins its domain's synchronised reset net
(``clk_smp``, ``clk_link`` or ``clk_ring`` at the top, ``clk_smp`` or
``clk_ring`` in the partition). Hold at the fast corner is met by the length
of the route or by spare buffers and inverter pairs of the same or a
neighbouring group in the path. The fix's sign-off shows it.

The spare-coverage script judges the groups as ECO 2 lays them, unused, so on
a fix's layout it reports the pins of the used spares as findings. A used
spare flop has no scan pins, so it is in no chain. The floorplan and
scan check and the scan flush count only scan flops, and pass as before. The
fix's run record lists the flop as not scanned.

Each fix has its own sign-off configuration. Its ``[frozen]`` table starts
from the 1.2 layout and keeps ``base_layers`` (the same cells in the same
places, fill too) with the rest of the list of section 16.6.

16.6 Sign-off
-------------

Each level of ECO 2 has its own sign-off configuration, tpe_part_eco2
(``signoff/tpe_part_eco2.toml``) and tpe_top_eco2
(``signoff/tpe_top_eco2.toml``). Each includes its locked limits file, which
holds the level's released limits unchanged. The ``[frozen]`` table starts
from the level's start DEF and keeps ``ports``, ``pins``, ``pin_order``,
``outline``, ``placement``, ``clock_tree`` and ``logic``. It excepts
``spare_*``, with the reason that the spare groups are the cells and tie nets
that the ECO adds. The fill taken out is not listed, because the frozen check
does not count fill as a change (section 15.3). The configurations add the
goals below, beside the counts that the plan gives.

==================  ==================  ==================
figure              partition           top
==================  ==================  ==================
cells_moved         0                   0
cells_removed       0                   0
cells_resized       0                   0
cells_added         at most 450         at most 650
planned spares      408                 578
nets_rerouted       recorded            recorded
==================  ==================  ==================

No structure entry names a spare. The structure check lists output ports on
constant nets, and the spares' open output pins have no net, so they give it
no finding. An entry for them would fail as a name that matches nothing
(design review DR-28).

The final netlists of both levels are proved equal to the RTL of release 1.1
by the equivalence checker: the partition's to its released RTL and the top's
to the RTL that ECO 1 patched. CI runs the same proofs.

16.7 Verification
-----------------

The table gives the test or run that covers each part of ECO 2. On the 1.2
levels ``make`` takes ``TOP_LEVEL=tpe_top_eco2 PART_LEVEL=tpe_part_eco2``, and
``make signoff`` runs both configurations, every own check and the hand-off
on them. Section 16.8 gives their results.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - part
     - test or run
   * - coverage
     - ``make spare-coverage`` on both levels: the worst distance to a spare of
       each of the nine kinds, with its cell, at most 250 um (design review
       DR-25, DR-26)
   * - groups as placed
     - ``make spare-coverage``: each group's cells, masters, ties and open
       outputs; the spare-cell report with each spare's level, group, kind,
       instance and place; each group's spread, not judged (DR-29)
   * - floorplan and scan targets
     - ``make fp-check`` on both final databases (the partition's utilization
       on release 1.0's floorplan, which ECO 2 keeps), with the chains of release
       1.0's partition and release 1.1's top (DR-27)
   * - scan chains
     - ``make scan-flush``: a pattern through every chain, and every
       ``sg13g2_sdf*`` cell on a chain (DR-27)
   * - function, frozen layout, structure and goals
     - sign-off of tpe_part_eco2 and tpe_top_eco2, the proofs of both final
       netlists against release 1.1's RTL (DR-28)
   * - timing across the hierarchy
     - ``make flat-timing`` on both final netlists with sign-off's extracted
       wires
   * - clock figures
     - ``make clock-report``: insertion delay, trunk latency, skews and the
       forwarded clocks
   * - gated share
     - ``make gate-share`` on the synthesized netlists of release 1.1's top
       and release 1.0's partition, which hold no spare. Spare flops are not
       ``clk_smp`` flops: the count traces each flop's clock pin back to the
       ``clk_smp`` port, and the clock pin of every spare flop in the final
       netlists must be on a net driven by a tie cell.
   * - static drop
     - ``make ir-composed`` after both sign-off runs
   * - antennas
     - ``make antenna-strict`` on the GDS of both levels
   * - hand-off views
     - the partition's abstract held to release 1.0's as it is written
       (section 16.4); ``make handoff``: the read-back of both levels' views
       and the spare-cell report
   * - CI
     - CI's time on a clean clone against its 30 minutes (DR-30)

CI proves and gates the newest layout of each level. ECO 2's final netlists
are proved equal to the RTL and its final checks gated, while the layouts of
releases 1.0 and 1.1, rebuilt on the way, are held to their signed-off DEFs by
hash. Mutants and coverage run once for each RTL, and independent steps run
side by side at fixed thread counts.

16.8 Figures
------------

The table gives the figures of run eco-2 (layouts of commit 48cfc41, sign-off
record runs) against release 1.0's partition and release 1.1's top, at the
slow corner unless named.

=====================================  ===========  ===========  ===========  ===========
figure                                 part 1.0     part 1.2     top 1.1      top 1.2
=====================================  ===========  ===========  ===========  ===========
groups, cells added                    --           24, 408      --           34, 578
worst distance to a spare of a kind    --           233.3 um     --           243.5 um
group spread, most                     --           89.2 um      --           184.3 um
nets rerouted (tie nets among them)    --           202 (96)     --           222 (136)
setup, func                            +0.28879 ns  +0.28878 ns  +0.13582 ns  +0.13573 ns
hold, func (fast)                      +0.04418 ns  +0.04417 ns  +0.07558 ns  +0.07590 ns
clock latency (sign-off)               1.75091 ns   1.75099 ns   3.45498 ns   3.45543 ns
leakage (typ)                          7.323 uW     7.386 uW     7.172 uW     7.261 uW
power (typ, workload)                  12.6253 mW   12.6263 mW   62.7422 mW   62.7491 mW
static drop                            0.040%       0.040%       0.345%       0.346%
=====================================  ===========  ===========  ===========  ===========

Leakage rises by 0.86% in the partition and 1.25% in the top. The other
figures move by at most 3 ps, since the detailed router rerouted 106 start
nets of the partition and 86 of the top beside the new cells, 7 and 8 of them
clock nets; a route that held every start wire left pins of the new cells
without access. Flat timing, the clock figures, the scan chains, the gated
share and the block's Liberty against flat timing are those of release 1.1
within 3 ps. Both whole sign-off runs pass with ``--release``.

17 ECO 3: skew saturation flag (release 1.3)
============================================

Release 1.3 is release 1.2 with one status bit, STATUS[9] SKEW_SAT, made as a
metal-only fix on release 1.2's top with the spare cells of ECO 2
(section 16.5). No base layer changes, and no cell is added, moved, removed
or resized. The partition is release 1.2's, and its layout and views are used
as they stand. The figures of this section come from run eco-3, the layout
that ``make eco3-final`` built at commit 38ee265 (``final.def`` sha256
1cde82ed, ``final.gds`` 3f4a20a4), which every later commit rebuilds byte for
byte, and its sign-off record run.

17.1 Function
-------------

Without the flag the host has no sign that the residual loop has driven a
channel's skew into its rail. A step whose result lies outside
+/-(8 - 2^-12) is saturated silently (section 7.6), and the calibration goes
on with a skew that no longer follows the residuals. SKEW_SAT is set by a
step that ``racc`` presents and that saturates, whether skew[ch] stores it or
a ring write of the same channel in that cycle drops it. It reports the
loop's demand, so that the host widens K or re-centres the skew. A write to
STATUS clears it together with bits [31:16]. The register, its window in
cycles, its reset and its behaviour in scan shift stand in the interface
specification, sections 6.3, 8.4 and 10. Every other bit and address is that
of release 1.2.

17.2 Registers
--------------

The change adds two registers and one term of the read multiplexer. Both
registers are clocked by ``clk_smp`` on its ungated branch and reset by the
``clk_smp`` reset of the top's own logic. The table gives each part with its
place in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - part
     - unit
     - function
   * - pulse ``step_saturated``
     - ``u_skew``
     - takes step_valid and (step_diff above SKEW_MAX or below -SKEW_MAX),
       with SKEW_MAX = 2^15 - 1 raw, at every edge; 1 for one cycle after a
       saturated step
   * - flag ``skew_sat``
     - ``u_regs``
     - takes ``step_saturated``, or its own value while the cycle holds no
       write to STATUS (``dropped_clear``), at every edge; the set wins over
       the clear
   * - read term
     - ``u_regs``
     - bit 9 of the STATUS leg of the read multiplexer, which read 0 before;
       STATUS reads {dropped count, 6 zero bits, ``skew_sat``, ``fifo_fill``}
       into ``cfg_rdata``

The pulse stands in the skew unit beside the step's saturation compare. That
compare ends the step path, which reads skew[step_ch] from the 32 entries,
subtracts the step in 25 bits and selects the saturated value. Registered
there, the step path drives one more flop input near its own logic, and the
wire toward the register block starts at a flop with a whole cycle for its
length. The flag stands in the register block beside the decode of the
dropped-count clear, which it shares, and beside the STATUS leg of the read
multiplexer. The change adds no clock gate, port or crossing. A read of
STATUS passes the register access crossing as before.

With p(k) the pulse in cycle k, f(k) the flag and c(k) a write to STATUS
performed in cycle k, the registers give p(k + 1) = 1 for a saturated step in
cycle k, and f(k + 1) = p(k) or (f(k) and not c(k)). A saturated step in cycle
s therefore gives p(s + 1) = 1 and f(s + 2) = 1, and a read performed in cycle
s + 2 is the first to return it. A write in cycle w gives f(w + 1) = p(w), the
saturation of a step in cycle w - 1, and a step in cycle w sets p(w + 1) and
so f(w + 2). The write clears the saturations of steps up to cycle w - 2 and
keeps those of w - 1 and w. The dropped count takes a drop at the edge that
ends the drop's own cycle, so the same write clears the drops up to cycle w -
1. The flag passes the pulse register first, and its window ends one cycle
earlier than the count's (design review DR-34). A copy that clears before it
sets, f(k + 1) = 0 at a write and p(k) or f(k) otherwise, loses the step of
cycle w - 1, and the unit bench of section 17.6 fails on it.

17.3 Sources
------------

The RTL, benches and model of release 1.2, which are those of release 1.1,
stay as they are, so make still rebuilds the released databases from them.
Three patches in ``eco/`` hold the change. The RTL patch
``eco/skew_sat_rtl.patch`` changes ``tpe_skew``, which gains the output
``step_saturated``, ``tpe_top_regs``, which gains the flag and bit 9 of the
read multiplexer, and ``tpe_top``, which joins them. The model patch
``eco/skew_sat_model.patch`` adds the saturating step with its flag and
window (``step_skew``, ``skew_sat_reads``, ``SkewSat``, ``SkewUnit``) and 18
tests. The bench patch ``eco/skew_sat_bench.patch`` models bit 9 in every run
of the top bench and adds the run ``skew_sat``. ``make eco3-src`` applies ECO
1's patches and then ECO 3's to a copy of ``rtl``, ``tb`` and ``model`` under
``build/tpe_top_eco3/src`` and fails when one does not apply. ``make
eco3-synth`` synthesizes that copy with the release settings.

17.4 Layout
-----------

The fix starts from release 1.2's final top database (run eco-2). make
rebuilds it and holds its DEF to the signed-off one by SHA-256 (f85562a0)
before the fix, and holds the partition's files to release 1.2's the same
way. The layout script ``flow/tpe_top/eco3.tcl`` then runs in three sessions
(edit, route and final), and takes the steps below.

1. The patched cone is mapped onto spare kinds by ``scripts/eco_spare_map.py``.
   Nets are matched by function against the synthesis of the patched RTL, as
   ECO 1's cone was (section 15.2). The read data of ``cfg_rdata[9]`` is kept
   as its released net ``_05589_`` ORed with one term, the STATUS read decode
   AND ``skew_sat``, so the read logic is not rebuilt. Each cone is written in
   the kinds that a group holds twice (``nand2``, ``nor2``, ``inv``), and
   every plan within one gate of the best is offered (first table below).
2. The spares are found by query. Each must be tied and open in the start,
   and each candidate output pin must have a free Metal2 track over it
   (design review DR-32). The script prices every combination of plans, four
   in all, and takes the cheapest (second table below).
3. The inputs that the fix uses are taken off their ties, and the outputs that
   it reads get their nets. Every other input stays on its tie and every other
   output stays open, so the pulse flop's Q is open and its Q_N drives the
   flag's gate. Each used flop's CLK joins the nearest leaf of the ungated
   ``clk_smp`` branch that has room under 8 sinks, with the fix's own joins
   counted (DR-33). Its RESET_B joins the nearest net of the ``clk_smp``
   reset tree of the top's own logic with room. The D pin of the kept
   register ``cfg_rdata[9]`` moves to the fix's net. The script fails where a
   changed net ends above 8 loads or the cell count changes.
4. The route runs in a scratch copy of the edited database. Every start net
   outside a 12 um window around the used spares, every net with a TopMetal1
   or TopVia1 shape and every clock net but the two joined leaves is turned
   into special wiring, which the router holds (25,027 nets). The 29 nets that
   the fix makes or rewires, 10 of them new, are routed anew on Metal2 to
   Metal5, and the 672 start nets of the window may make way for them.
   Detailed routing runs without timing and bridges antennas by a change of
   layer. No diode and no repeater is inserted (DR-35).
5. ``scripts/def_splice.py`` takes the nets whose wires changed from the
   routed scratch DEF into the edited start DEF, and every other line is the
   start's. Held wires therefore come back exactly as they were signed off.
   The splice lists 31 nets as rerouted, the 29 of the fix and 2 start nets
   of the window (``_01038_``, ``net1135``). The other 670 window nets keep
   their start wires.
6. The spliced DEF is read back, the start's routing layers are set again,
   since a DEF does not carry them, and the final database and DEF are
   written and checked. The GDS, the netlist and the extraction follow. The
   final DEF, read anew by OpenROAD and extracted, joins every net whole
   (0 of 25,728 nets apart, ``scripts/spef_joined.py``).

Hold at the fast corner is met by the length of the route. No spare buffer or
inverter pair is used, and the worst hold into a used flop is +0.210 ns. No
fill cell is touched.

The table gives the plans that the spare map offers for each register's data
and the plan that was taken.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - register
     - plans offered
     - plan taken
   * - read data ``cfg_rdata[9]`` (kept register)
     - 0: ``inv``, ``nand2``, ``nand2``; 1: ``inv``, ``nor2``, ``nor2``
     - 0
   * - flag ``skew_sat``
     - 0: ``nand2``, ``nand2``
     - 0
   * - pulse ``step_saturated``
     - 0: ``inv``, ``nor2``, ``nor2``; 1: ``inv``, ``nand2``, ``nand2``
     - 1

A spare's price is the wire that it would take, in um of Manhattan distance
to the other pins of its nets, with three additions. Each cell that the fix
already takes from the same group adds 10 um, so that the fix spreads over
groups. A group's last cell of a kind adds 20 times the distance by which the
coverage of that kind then exceeds 250 um near the group, over every tenth
standard cell within 600 um. A cell whose released inputs had less than
1.5 ns of setup slack in the start, or that such a cell feeds, weighs its wire
5 times, because a spare gate of the smallest size lost 0.35 ns to 400 um of
extra wire on the clearing write's path. A tapped driver with less than
1.5 ns weighs its wire to the tap 20 times, because a 110 um branch on the
output of a small NOR gate took 0.66 ns from its paths. Cells are chosen in
order of their input slack, least first. The table gives the price of each
combination in the edit session of run eco-3.

==================  ==================================================  ===========
plans               gates                                               price (um)
==================  ==================================================  ===========
0 0 0               read inv+nand2+nand2, flag nand2+nand2,             36,987.5
                    pulse inv+nor2+nor2
1 0 0               read inv+nor2+nor2, flag nand2+nand2,               42,376.7
                    pulse inv+nor2+nor2
0 0 1 (taken)       read inv+nand2+nand2, flag nand2+nand2,             36,049.0
                    pulse nand2+nand2+inv
1 0 1               read inv+nor2+nor2, flag nand2+nand2,               41,354.5
                    pulse nand2+nand2+inv
==================  ==================================================  ===========

The fix uses 10 spares of five groups, 8 gates (6 ``nand2``, 2 ``inv``) and
2 flops, in groups 00 to 04 near ``u_regs`` and ``u_skew``. It uses no kind
that a group holds once (``mux2``, ``xor2``, ``a21oi``, ``o21ai``, ``buf``).
The table gives each spare with its placement, as the DEF's placement point,
its function and the nets on its pins (``reports/tpe_top_eco3/spares_used.txt``).

.. list-table::
   :header-rows: 1
   :widths: 20 15 25 40

   * - spare
     - place (um)
     - function
     - nets
   * - ``spare_g00_nand2_0``
     - 108.96, 1,152.90
     - STATUS read and flag, inverted
     - A ``net4590``, B ``eco3_u_regs_skew_sat_q``, Y ``eco3_g1_y``
   * - ``spare_g01_inv_1``
     - 312.48, 1,137.78
     - released read data of bit 9, inverted
     - A ``_05589_``, Y ``eco3_g0_y``
   * - ``spare_g01_nand2_0``
     - 297.60, 1,137.78
     - read data of bit 9
     - A ``eco3_g0_y``, B ``eco3_g1_y``, Y ``eco3_u_regs_cfg_rdata_9_d``
   * - ``spare_g01_nand2_1``
     - 315.84, 1,141.56
     - flag held, inverted
     - A ``_07155_``, B ``eco3_u_regs_skew_sat_q``, Y ``eco3_g6_y``
   * - ``spare_g02_nand2_0``
     - 506.40, 1,137.78
     - flag's next state
     - A ``eco3_g6_y``, B ``eco3_u_skew_step_saturated_q_n``, Y
       ``eco3_u_regs_skew_sat_d``
   * - ``spare_g02_dfrbp_0``
     - 505.92, 1,122.66
     - flag ``skew_sat``
     - D ``eco3_u_regs_skew_sat_d``, CLK ``clknet_leaf_23_clk_rtap0``,
       RESET_B ``net5795``, Q ``eco3_u_regs_skew_sat_q``
   * - ``spare_g03_nand2_1``
     - 718.08, 1,145.34
     - step beyond either rail
     - A ``_05839_``, B ``_05832_``, Y ``eco3_g11_y``
   * - ``spare_g04_nand2_1``
     - 895.68, 1,141.56
     - saturated step, inverted
     - A ``eco3_g11_y``, B ``u_racc.step_valid``, Y ``eco3_g12_y``
   * - ``spare_g04_inv_0``
     - 897.60, 1,141.56
     - pulse's next state
     - A ``eco3_g12_y``, Y ``eco3_u_skew_step_saturated_d``
   * - ``spare_g04_dfrbp_0``
     - 882.24, 1,122.66
     - pulse ``step_saturated``
     - D ``eco3_u_skew_step_saturated_d``, CLK ``clknet_leaf_25_clk_rtap0``,
       RESET_B ``net5663``, Q_N ``eco3_u_skew_step_saturated_q_n``

The fix taps the released nets below. Each tapped net takes one load more
and none ends above 8. The loads are those of the 1.2 and the 1.3 layout, and
the slacks are the worst setup through the net at the slow corner in
``func``, on sign-off's extracted wires (``make eco3-paths``). For
``_05589_``, whose load ``cfg_rdata[9]`` gives way to the inverter, they are
the slacks into ``cfg_rdata[9]``.

==============================  ==========================================  =====  ========  ========
net                             function                                    loads  1.2 (ns)  1.3 (ns)
==============================  ==========================================  =====  ========  ========
``_05589_``                     released read data of ``cfg_rdata[9]``      1, 1   +1.231    +0.771
``net4590``                     STATUS read decode, a buffered copy         7, 8   +1.606    +1.245
``_07155_``                     no write to STATUS, a ``nand2`` output      7, 8   +0.667    +0.568
``_05839_``                     upper saturation of the step, inverted      3, 4   +0.864    +0.790
``_05832_``                     lower saturation of the step, inverted      6, 7   +0.618    +0.567
``u_racc.step_valid``           the step's valid                            3, 4   +2.877    +2.798
``clknet_leaf_23_clk_rtap0``    leaf of the ungated ``clk_smp`` branch      3, 4   --        --
``clknet_leaf_25_clk_rtap0``    leaf of the ungated ``clk_smp`` branch      5, 6   --        --
``net5795``                     ``clk_smp`` reset of the top's own logic    4, 5   --        --
``net5663``                     ``clk_smp`` reset of the top's own logic    5, 6   --        --
==============================  ==========================================  =====  ========  ========

The fix changes 8 layers of the top's GDS, the drawing layers of Metal2 to
Metal5 and Via1 to Via4 (``make mask-report``). Every other layer is release
1.2's, the base layers, TopMetal1, TopVia1, TopMetal2 and TopVia2 among them.
Metal1's drawing is written otherwise, with 20 more shapes, but its XOR with
release 1.2's is empty. The partition's cell is the same in both GDS. The
table gives each changed layer with the XOR of the two GDS.

==============  ==============  ==============
layer           XOR polygons    XOR area (um2)
==============  ==============  ==============
Metal2          623             87.040
Via1            45              0.734
Via2            128             4.621
Metal3          359             167.236
Via3            48              1.733
Metal4          162             84.952
Via4            41              1.480
Metal5          102             427.156
==============  ==============  ==============

The read data registers ``cfg_rdata`` hold the top's worst setup endpoint,
``cfg_rdata[7]`` (sections 14.3 and 15.5). The new term of bit 9 joins the
input of ``cfg_rdata[9]`` through two gates, and its worst setup falls from
+1.231 to +0.771 ns. The top's worst endpoint, ``cfg_rdata[7]``, moves from
+0.135 to +0.138 ns, and the tapped net that loses most is ``_07155_``, by
0.099 ns on the clearing write's path into ``u_racc.dropped[1]``. Every hold
on the changed paths is +0.210 ns or more at the fast corner. The run record
eco-3 gives each path in both modes.

The leaves are taken from the ungated branch alone, because a spare flop on a
gated leaf would be clocked only while its gate is open. The used spare flops
have no scan pins and are on no chain. The chains are those of release 1.2,
and the floorplan and scan check and the scan flush count only scan flops
(section 16.5). The floorplan and scan check lists the two used flops as not
scanned.

17.5 Sign-off
-------------

The fix has its own sign-off configuration, tpe_top_eco3
(``signoff/tpe_top_eco3.toml``). It includes its locked limits file, which
holds the top's released limits unchanged, names the synthesis of the patched
RTL (``build/tpe_top_eco3/synth.v``) as its synthesized netlist, and takes
release 1.2's partition views with that partition's sign-off run. Its
``[frozen]`` table starts from release 1.2's top DEF and keeps ``ports``,
``pins``, ``pin_order``, ``outline``, ``placement``, ``base_layers`` and
``clock_tree``, with TopMetal1, TopVia1, TopMetal2 and TopVia2 under its
``layers`` key. Its ``except`` key names the two used spare flops,
``spare_g02_dfrbp_0`` and ``spare_g04_dfrbp_0``, which leave their tie for a
leaf of the ungated ``clk_smp`` branch. The frozen check on the first layout
reported them as the clock tree's only changes ("was on
spare_gNN_tielo_0.L_LO, is on clkbuf_leaf_23_clk_rtap0.Y" and
"clkbuf_leaf_25_clk_rtap0.Y"), and the exception allows those 2 changes
alone. The configuration adds the goals below, met in run eco-3.

=================  ===========  ==========  =====================================================
figure             goal         run eco-3   reason
=================  ===========  ==========  =====================================================
cells_added        0            0           spares alone
cells_removed      0            0           base layers unchanged
cells_moved        0            0           base layers unchanged
cells_resized      0            0           base layers unchanged
nets_rerouted      at most 60   31          the fix's nets and the start nets ripped beside
                                            them, estimated at about 45 from ECO 2's rate
=================  ===========  ==========  =====================================================

The record run (``signoff run signoff/tpe_top_eco3.toml --record -j 8``)
gives SIGNOFF PASS, 31 checks (run eco-3). The final netlist is proved equal
to the patched RTL by the equivalence checker (``make eco3-equiv-final``), in
CI too. The project's own scripts run
on the 1.3 layout as on release 1.2, with ``TOP_LEVEL=tpe_top_eco3
PART_LEVEL=tpe_part_eco2``. On it the spare-coverage script lists the used
spares with their nets, checks that every unused spare is still tied and
open, and reports the coverage of the unused spares by kind with the worst
cell, as a figure. The 250 um target of section 16.3 belongs to the base
layers and stays judged on the 1.2 layout, which 1.3 keeps (243.5 um, run
eco-2). The gated-share script exempts the used spare flops by the fix's list
and counts them as ungated ``clk_smp`` flops. Every other spare flop's clock
must still be on a tie net.

The project's mask report (``make mask-report``) compares release 1.3's top
GDS with release 1.2's layer by layer and lists the layers that differ. It
fails if a layer below Metal1 (wells, implants, active, poly, contact) or a
frozen layer differs. Its list goes into the hand-off and the integration
notes.

17.6 Verification
-----------------

The table gives the test or run that covers each part of ECO 3 and its
result in run eco-3.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - part
     - test or run
     - result
   * - model
     - ``make eco3-model-test``: the patched model's tests
     - pass: 122 tests, 18 of them new
   * - window, cycle by cycle
     - unit bench ``tests/eco3/tb_skew_sat.sv`` (``make eco3-unit``) of the
       patched skew unit and register block, against the model's vectors: 19
       directed cases (a saturation up and down, a difference exactly at the
       rail and one beyond it, a step dropped by a ring write in its cycle, a
       clearing write with saturated steps in cycles w - 2, w - 1 and w, the
       ``clk_smp`` reset in mid-traffic and in the cycle of a pending pulse,
       and reads in the first cycle after it) and random traffic. ``make
       eco3-unit-mutated`` runs it on the copy that clears before it sets and
       on a copy that misses the dropped step, each of which must fail
       (section 17.2, design review DR-34).
     - pass at seeds 1, 2 and 3 in Verilator and the four-state simulator
       (seed 1: 20,644 cycles, 2,028 saturated steps, 74 of them dropped,
       1,042 clearing writes, 14,403 STATUS reads). Each mutated copy fails 6
       of 6 runs.
   * - function through the ring
     - the patched top bench (``tests/eco_bench.sh``, ``make eco3-bench``):
       bit 9 modelled in every run, and the run ``skew_sat``, which drives one
       channel's skew into each rail through the link's residuals, reads SKEW
       and STATUS through the ring, clears and sets the flag again, and resets
       with the flag set
     - pass: 54 runs (9 runs, 3 seeds, 2 simulators), merge rate 1.000.
       Release 1.2's bench fails on the 1.3 RTL (a STATUS read of 00000200 in
       the run ``racc``, which saturates 3 steps).
   * - coverage and mutants
     - sign-off's coverage and mutants; a second draw (``make
       mutants-tpe_top_eco3-draw2``, seed 2)
     - pass: lines 99.52%, branches 99.40%; mutants 28 of 30, control 19 of
       20, none in the new logic. Second draw 27 of 30, control 16 of 20; its
       mutant ``step_diff > SKEW_MAX`` stuck at 0 in ``u_skew.step_saturated``
       is caught by the run ``skew_sat``.
   * - equivalence
     - the final netlist against the patched RTL (``make eco3-equiv-final``),
       and sign-off's ``equiv`` and ``rtl`` checks
     - pass: equivalent
   * - frozen layout, goals and routing
     - sign-off of tpe_top_eco3 with its frozen layers and goals; the fix's
       route check on the final layout (DR-32)
     - pass: 0 changes in every kept item and frozen layer; 31 nets rerouted;
       0 unrouted nets, 0 router markers, 0 antenna violations, 0 wiring
       faults
   * - masks
     - ``make mask-report`` on the 1.3 and 1.2 top GDS (DR-32)
     - pass: 8 routing layers changed, every other layer the same
   * - spares and gated share
     - ``make spare-coverage`` and ``make gate-share`` on the 1.3 top (DR-31)
     - pass: 10 spares used as listed, every unused spare tied and open;
       coverage of the unused spares 320.3 um at worst (``nand2``), a figure;
       gated share 91.2%
   * - clock leaves
     - sign-off's electrical and clocks checks on 1.3; ``make clock-figures``
       at the slow, typical and fast corners (DR-33)
     - pass: leaves of 4 and 6 sinks; fanout 8 at most; clock slew 68.10 ps
       (typical); ``clk_smp`` skew 0.618, 0.409 and 0.280 ns (flat)
   * - antennas
     - sign-off's antenna check and ``make antenna-strict`` on 1.3 (DR-35)
     - pass: 0 nets; 0 items on the partition's and the 1.3 top's GDS
   * - timing of the changed paths
     - ``make eco3-paths``: setup at slow and hold at fast, both modes, on the
       paths into ``cfg_rdata[9]`` and both used flops and through each
       tapped net, on the 1.2 and 1.3 layouts; flat timing on the 1.3 layout
     - pass: setup +0.567 ns at worst, hold +0.210 ns at worst (section
       17.4); flat timing +0.138 ns setup, +0.044 ns hold
   * - scan
     - ``make fp-check`` and ``make scan-flush`` with release 1.2's chains
     - pass: 36 chains, 23,946 flops shifted; the 2 used spare flops listed
       as not scanned

The ring performs two accesses to the top's registers more than 5
``clk_ring`` periods apart (interface specification, section 9), so the top
bench cannot place a read or a write against the cycle of a step, and it
passes on the copy that clears before it sets. The cycle-exact cases run in
the unit bench alone.

A third draw of mutants (seed 3) failed the bar on release 1.3's bench with
22 of 30 caught. Release 1.4 answers its survivors, and those of the draws at
seeds 2, 4 and 5 of both levels, in section 18.3.

17.7 Figures
------------

The table gives the main figures of release 1.2's top (run eco-2, sign-off
record run) and release 1.3's (run eco-3, sign-off record run), at the slow
corner unless named. The partition is release 1.2's.

=========================================  ==================  ==================
figure                                     top 1.2             top 1.3
=========================================  ==================  ==================
cells added, removed, moved, resized       --                  0, 0, 0, 0
spares used                                --                  10 (8 gates, 2 flops)
nets rerouted against the start            222 (ECO 2)         31
setup, func                                +0.13573 ns         +0.13910 ns
hold, func (fast)                          +0.07590 ns         +0.07590 ns
setup, shift                               +2.41590 ns         +2.41590 ns
clock latency (sign-off)                   3.45543 ns          3.45645 ns
clock skew (sign-off)                      0.42869 ns          0.43024 ns
clock slew (typical)                       68.06 ps            68.10 ps
power (typ, workload)                      62.749 mW           62.772 mW
leakage (typ)                              7.261 uW            7.262 uW
static drop                                0.346%              0.346%
placed cells                               26,396              26,396
cell area                                  0.5071 mm2          0.5071 mm2
wire length                                2.633 m             2.635 m
mutants all, control (sign-off's draw)     93.3%, 95%          93.3%, 95%
lines, branches covered                    99.52%, 99.39%      99.52%, 99.40%
``clk_smp`` register clock pins (flat)     23,079              23,081
gated share                                91.2%               91.2% (21,049 of
                                                               23,081)
worst distance to an unused spare          243.5 um (buf)      320.3 um (nand2),
                                                               not judged
=========================================  ==================  ==================

Flat timing, the clock figures and the composed drop on the 1.3 layout are
those of release 1.2 within 3 ps. Flat timing gives +0.138 ns setup
(``cfg_rdata[7]``) and +0.044 ns hold in ``func``, +2.414 and +0.044 ns in
``shift``. The clock figures (flat, slow) give an insertion delay of
3.888 ns, a ``clk_smp`` skew of 0.618 ns, 0.396 ns inside each partition,
trunk latencies of 1.845 to 1.874 ns and ADC clock offsets of 0.123 to
0.126 ns. Every one of the 1,152 gate enables is met at
both corners. The composed drop is 0.246% at worst.

The coverage of the unused spares rises to 320.3 um for ``nand2``, at
``antenna_part_225`` (299.28, 1,026.27) um below group 01, from
``spare_g02_nand2_1``. The fix takes both ``nand2`` of
group 01, because the cells there lie on the clearing write's path, which had
0.667 ns of setup slack in release 1.2. Layouts that left every group's last
cell of a kind missed setup by 0.351 and 0.909 ns (run record eco-3). Every
other kind stays within 243.5 um. The figure is not judged, and the 250 um
target stays judged on the 1.2 layout, which 1.3 keeps. The run record eco-3
gives the paths, the wires and the attempts that failed.

18 Release 1.4: shift-mode views and further mutant draws
=========================================================

18.1 Purpose
------------

Release 1.4 keeps the layouts, RTL, constraints and sign-off configurations of
release 1.3: the DEFs and GDS of runs eco-2 and eco-3 stay byte for byte. It
completes two deliverables. The hand-off gains timing views of the ``shift``
mode for both levels, and the benches of both levels gain checks that catch
the mutants of further draws.

18.2 Shift-mode views
---------------------

``make handoff`` writes each level's Liberty view of the ``shift`` mode at the
slow, typical and fast corners from the final database, one corner a session,
with the parasitics of the level's sign-off run and the ``shift``
constraints (``flow/steps/shift_views.tcl``). The block's views read the
partition's shift views. ``scan_en`` and ``test_mode`` carry no arc, since the
mode holds both at 1. ``make shift-vs-flat`` holds each view to flat timing of
both levels in ``shift`` within 0.010 ns at the slow and fast corners, and
fails on a scan port without its arcs. The integration notes, section 6.3,
give the views, their use and the comparison's figures.

18.3 Further mutant draws
-------------------------

Sign-off's mutant check was run at seeds 2 to 5 on ``tpe_part`` (released RTL
and bench) and on ``tpe_top_eco3`` (patched RTL and bench), by ``make
mutants-tpe_part-draw2`` to ``mutants-tpe_top_eco3-draw5``, outside CI. The
table gives the catches of each draw on the benches of release 1.3 and of
release 1.4, of 30 over all modules and of 20 in control logic, against the
bars of 26 and 14.

============  ======  ==============  ==============
level         seed    release 1.3     release 1.4
============  ======  ==============  ==============
tpe_part      2       29, 18          30, 18
tpe_part      3       27, 18          29, 18
tpe_part      4       23, 20          27, 20
tpe_part      5       26, 18          29, 18
tpe_top_eco3  2       27, 16          27, 17
tpe_top_eco3  3       22, 19          26, 19
tpe_top_eco3  4       25, 18          27, 19
tpe_top_eco3  5       23, 19          29, 19
============  ======  ==============  ==============

The checks that answer the survivors are those of section 14.1 that came with
release 1.4, and the run record mutant-draws gives each survivor with the check
that catches it. The survivors below stay. No short run of the bench reaches
them, or they change no output.

Partition draws:

- entry 11 of ``sq`` (seed 2 mutant 92, seed 3 mutant 93, seed 4 mutant 7,
  seed 5 mutant 22): at NCH = 8 the room rule holds ``sq``, the spare
  register and the events in flight to 12, so ``sq`` holds 12 only behind a
  full spare register, which stops every release. With the spare empty it
  would need 11 events not yet due, and no more than NCH can be within the 17
  samples of the oldest request. Entry 11 is never written, and an event never
  enters while 11 are held: they are the margin entries of section 9.4. A
  probe of the twelve runs saw at most 11 events held, entry 11 never valid,
  and at most 10 held when one entered.
- ``u_xing.take`` stuck at 1 for the held access (seed 2, 103): the held
  registers then follow the node's access in every cycle. They are read only
  in the cycle of the access, and a new access can meet a waiting table write
  only if a ring reset and a new request fit into the 4 cycles of that wait,
  where they need at least 100 ns.
- bit 3 of the age that a released group adds to the horizon inverted (seed
  3, 10): it lowers H by up to 8 samples, which section 6.5 allows, in a
  cycle in which a request released 8 or more cycles earlier is chosen with
  nothing in flight. That happens only behind a stall, where the output
  register holds an event, so ``evt_horizon`` does not show H, and the release
  comes at most a cycle later.
- the lost counter's gate enable stuck at 1 (seed 3, 107), the regional clock
  enable stuck at 1 (seed 4, 18) and ``u_walk.wr_done`` inverted (seed 5,
  100): each only adds clock edges at which the registers behind the gate load
  the values that they hold.
- ``u_xing.held_wdata`` not reset (seed 4, 14): it is loaded at every capture
  before any access uses it.
- ``u_xing.ack`` not reset (seed 5, 103): the acknowledge clears itself at the
  first edge after the release, and the node answers one ``clk_ring`` cycle
  earlier when the reset fell between the acknowledge and the node's first
  synchroniser stage. The access is done after the release as well, and the
  earlier response is within the bound of the interface specification,
  section 5.3.

Top draws:

- ``u_hist.s_prev`` not reset (seed 3, 3) and ``u_horizon.bound_age`` not
  reset (seed 3, 15): in ``func`` the clock gives at least three edges in
  reset, which load the reset value. With ``test_mode`` high and the clock
  stopped, the stale value is overwritten before any channel can be enabled,
  or lasts one cycle with no event in the block.
- ``u_cfd.y`` not reset (seed 3, 16): y is loaded at the first edge of every
  pulse before it is read.
- ``u_req.step[3]`` stuck at 0 (seed 3, 8): it changes the step count only
  while it stands at 63, where nothing reads it.
- ``u_sq.busy`` stuck at 1 (seed 3, 110) and ``lost_trigger`` stuck at 1 in
  the lost counter's gate enable (seed 5, 95): each only holds a clock enable
  on.
- bit 15 of a timeout counter stuck at 0 (seed 4, 91): a long counter, which
  needs 32,768 timeouts of one channel.

The top's survivors below have no better test in release 1.4. Each is
reachable by a short run that the bench does not yet make, and the run record
mutant-draws names the case that would reach it:

- ``g_inq[1]``'s queue count bit stuck at 1 in the held count (seed 2, 0): no
  run asks one input queue for an event in every cycle; the bursts of
  ``workload`` interleave the partitions.
- ``hist_wp[3]`` stuck at 1 in history row 9's clock enable (seed 2, 2): only
  pulses with D = 14 read a row old enough to show it, and no run places one
  at each phase of the history write pointer. Release 1.3's bench caught it by
  the place at which one pulse fell.
- ``released[0]`` inverted in the horizon (seed 2, 11) and an age bit
  inverted in ``near_next`` (seed 4, 26): each raises the horizon in a window
  of one cycle that no run fills with a waiting event.
- ``lost_discard`` inverted in a lost counter's gate enable (seed 2, 90):
  requests age to AGE_MAX only in partition 3.
- ``energy_done`` stuck at 0 (seed 2, 104): the late-crossing pulse reaches 6
  of the 32 channels, not partition 3's channel 7.
- ``ahead[6]`` stuck at 1 in ``sq``'s insert (seed 2, 108): behind the
  stalls each new event enters at the head of the queue.
- the CH_THR and CH_WIN write decode of ``u_part3`` channel 6 stuck at 0
  (seed 4, 11): CH_THR of that channel is only written with its reset value
  and CH_WIN not at all.
- bit 2 of a walk SRAM's address stuck at 1 (seed 4, 31) and a divisor bit
  stuck at 0 in ``div`` (seed 5, 22): no pair of the bench's template bins or
  divisors tells them apart; new templates would come from the model's
  generator.

These reasons rest on argument and on probes of the bench's runs, not on a
proof.

18.4 Sign-off
-------------

Both levels were signed off again on the unchanged layouts with the benches
of release 1.4: ``signoff run signoff/tpe_part_eco2.toml --release`` gives
SIGNOFF PASS, 31 checks, and ``signoff run signoff/tpe_top_eco3.toml
--release`` SIGNOFF PASS, 32 checks, after a run of the top's bench alone with
``--record`` renewed ``bench_monotonic_events`` (run release-1.4). Every
timing and clock figure equals that of runs eco-2 and eco-3. The top's
workload power reads 62.73 mW and its static drop 0.345% (62.77 mW and 0.346%
in run eco-3), because the bench's activity changed. The top bench's runs took
49 s in sign-off's count, over the 40 s that sign-off asks, which it notes and
does not fail. Release 1.3's bench took 35.5 s in its own run, and 53 to 57 s
run side by side in the same hour as release 1.4's 38 to 48 s; the machine's
speed varied by about 20% over the hours of these runs (run record mutant-draws,
section 3). Sign-off's own draws and coverage of every configuration still
pass.

19 ECO 4: baseline rest point and scan state (release 1.5)
==========================================================

19.1 Purpose
------------

Release 1.5 mends two defects of release 1.4 in the partition's RTL, as one
ECO on release 1.2's partition layout, and signs off the top of release 1.3
around the new partition. No port, register, clock, constraint or pin
changes.

- The baseline step is rounded (section 4, section 5.2). Release 1.4 floored
  it, so a flat input approached from below rested at x * 2^8 - (2^sh - 1);
  at sh = 8 round(B) was x - 1, s stood at +1, and at thr = 0 the channel
  retriggered on every free sample for ever, since the update that the third
  rule then allows is 0.
- The RTL's assertions of ``func`` invariants are off in scan test state
  (section 10.2). With only the reset to disable them, two of them fired in
  the first shift cycles.

19.2 Baseline step
------------------

``tpe_base`` forms the step as floor((x * 2^8 - B) / 2^sh) plus a carry that
is 1 when the remainder exceeds 2^(sh-1), that is, when bit sh - 1 of the
difference and a bit below it are set. At sh = 1 the carry is 0 and the step
is the floored one. The step never exceeds the difference, so B' lies between
B and x * 2^8 and keeps the bound of section 4. The rest band and the
settling time are those of section 5.2. round(B) and s are unchanged.

19.3 Scan state
---------------

Each partition and the top hold a register ``scan_state``, set at a
``clk_smp`` edge with ``scan_en`` = 1 and cleared by the reset (``rst_smp_n``
in the partition, the top's ``clk_smp`` reset in the top). Every assertion
but the bound of the baseline sum adds it to its disable condition; the
modules that hold such assertions take it as an input. Only assertions read
it, so synthesis leaves no cell for it, and the final netlists of both levels
are proved equal to the patched RTL without it.

19.4 Layout
-----------

The RTL, model and bench changes are patches under ``eco/`` (``base_rest_*``
and ``scan_state_*``), which ``make`` applies after those of ECO 1 and ECO 3 to
one copy under ``build/tpe_top_eco4/src``. The partition's fix starts from
release 1.2's final database (``flow/tpe_part/eco4.tcl``):

- ``scripts/eco_cone.py`` matches the nets of the patched RTL's synthesis with
  those of the released partition by function, over 2^22 random patterns of
  the baseline registers' cones, since the rounding carry reaches bit k of the
  sum in about one pattern in 2^k. The cone comes from a synthesis of the
  patched RTL with 1.0 ns more setup uncertainty on ``clk_smp``
  (``constraints/eco4_cone.sdc``): the release settings' sum, placed beside
  the released cells, left 0.02 ns of setup after routing.
- The cone of each channel's 18 baseline registers is rebuilt: 777 gates,
  and 210 inverters for complements that the released netlist lacks, placed in
  room made by taking out fill within 12 um, with every start cell held in
  place. The replaced cone, 393 cells, goes. Repair sizes, remaps and buffers
  the new cells alone, on global routes and again on extracted wires after the
  detailed route: it took out 32 of the gates and added 101 cells, 58 of them
  buffers.
- The abstract equals release 1.2's line for line, and the top's database and
  DEF are release 1.3's byte for byte.

The table gives what the fix added and removed against release 1.2's
partition (run eco-4).

=========================================  ============
cells                                      count
=========================================  ============
added, the cone's gates                    745
added, the cone's inverters                210
added by repair                            101
removed, the replaced cone                 393
fill taken out, fill laid again            2,326, 1,906
=========================================  ============

19.5 Tests
----------

The tests below failed on release 1.4's RTL and pass on release 1.5's. The
vectors of the partition bench come from the patched model, which ``make``
writes into the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - bench, run
     - content
     - on release 1.4's RTL
   * - partition, ``baseline``
     - after a reset, channel 7 disabled at sh = 8 and thr = 0 with x = 500
       from sample 1: CH_BASE after 6,000 samples, then enabled for 3,000
       samples: CH_TMO and CH_LOST 0; channels 0 to 7 at sh = 1 to 8 and thr
       = 0, settled from below and from above: CH_BASE at the ends of the rest
       band, no trigger; channel 7 enabled at sh = 8 and thr = 0 with its
       input raised by 40: it retriggers until the third rule lets B follow,
       then CH_TMO, CH_LOST and CH_BASE stand still over 3,000 samples
     - BENCH FAIL: CH_BASE 0x1F301 for 0x1F380, CH_TMO 0x503 for 0
   * - partition, ``wrap``
     - in its closing case, two sessions of the order of integration notes
       section 8.5 from live traffic, without and with the ``rst_n`` pulse
       before the first load: 5 loads of 800 shift cycles at 40 ns with
       captures of ``clk_smp`` and ``clk_ring``, each ended by a reset with
       the clocks stopped; the closing case's checks after it
     - assertion ``tpe_arb`` line 139
   * - top, ``scan``
     - traffic in all four partitions with residuals and a stalled link, then
       the order of integration notes section 8.5, once without and once with
       the ``rst_n`` pulse (three and two loads of 800 cycles, a capture of
       each clock), each ended by the closing reset and start; events, link
       words, skew steps, lost counts and register reset values checked after
       each
     - assertion ``tpe_arb`` line 139
   * - top, ``resets``
     - CH_BASE of all 32 channels after the release, against the rounded rule
     - CH_BASE 0x36F1 for 0x36F8

19.6 Sign-off
-------------

Both levels give SIGNOFF PASS with ``--record`` and with ``--release`` (run
eco-4): ``tpe_part_eco4`` with 30 and 31 checks, ``tpe_top_eco4`` with 30 and
31. The table gives the main figures against those of release 1.4.

==============================  ===============  ===============
figure                          release 1.4      release 1.5
==============================  ===============  ===============
partition setup, func, slow     +0.289 ns        +0.276 ns
partition hold, fast            +0.044 ns        +0.044 ns
partition power, typ            12.626 mW        12.648 mW
partition synthesized cells     26,493           26,860
top setup, func, slow           +0.139 ns        +0.139 ns
top hold, fast                  +0.076 ns        +0.076 ns
top power, typ, workload        62.73 mW         62.82 mW
cells over both levels          121,287          122,990
==============================  ===============  ===============

The top's frozen check has no table, since sign-off refuses a start that is
the layout itself; ``make`` holds the top's DEF to release 1.3's hash
instead.
