=====================================================
Steinbach-CFD time-pickoff engine: design review
=====================================================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. DR-01 to DR-10 are the findings of the first review. DR-11 to DR-16
are those of the second review, made on the plan with the first fixes in place.
Each finding names its failing case, its severity, the fix now in the
specification, the bench run or flow run that covers it, and the result of
the latest such run. Severity is one of:

- critical: an event is lost, duplicated, misordered or wrongly timed without a
  count;
- major: a target is missed, events are lost with a count, or the design
  stalls;
- minor: a margin or an estimate only.

Bench runs are named by level and ``+test`` name. A bench result of "pass" is
that of ``signoff run signoff/tpe_part.toml --only design,bench`` and
``signoff run signoff/tpe_top.toml --only design,bench`` at commit 591a587, in
which every run of both benches passed. Flow runs are named as in the project's
table of runs. Sections cited are those of the specification, whose section 14
lists the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 29 17 13

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - DR-01
     - One pulse on ``u_part0`` with the other partitions silent: their
       ``evt_horizon`` keeps its last value, the event never leaves, the queues
       fill and later pulses are lost.
     - major
     - The horizon path is clocked every cycle from the ungated branch, so a
       quiet partition's horizon follows ``tsc`` (section 6.5).
     - top ``wrap``: one pulse in each partition with the others silent, then
       each partition alone at full rate
     - pass; each partition alone for 400 cycles, not the 20,000 the review
       asks for
   * - DR-02
     - At the ``tsc`` wrap, key 0xFFFF_FFF0 waits behind 0x0000_0020 for
       27.7 s; a 32-bit crossing + LAT_REL releases early and a 33-bit one
       never.
     - critical
     - Every compare is modular; the release tests the age; no event stays
       2^31 - 2^10 cycles (sections 2.3, 8.3).
     - partition ``wrap``, top ``wrap``
     - pass
   * - DR-03
     - A ``sync_in`` load moves ``tsc`` from 1,000,000 to 0: a pending crossing
       at 999,990 is released 10^6 cycles late, and the merger holds events
       behind a horizon near 0.
     - critical
     - ``tsc`` runs free; ``sync_in`` loads ``tsc_offset``, added after the
       merge; a preset is made only with the block empty; all partitions leave
       the ``clk_smp`` reset on one edge (sections 7.3, 10.1).
     - top ``workload``: time-base load swept across bursts; top ``wrap``:
       load at a random cycle, preset with the block empty
     - pass
   * - DR-04
     - Link stalled with 255 entries held, one event in the skew stage and a
       further retire: the write overruns an unread entry, and the full test
       never fires again.
     - critical
     - An entry is reserved at the retire and the event carries its address
       through the two skew stages; the merger stops at 256 reserved; an
       assertion holds the write lead (section 7.4).
     - top ``link_stall``: ready low for 380 ``clk_link`` cycles, every event
       once and in order; then 600 cycles, fill 256, losses counted
     - pass
   * - DR-05
     - A ring write to walk SRAM 1 in the cycle an event of channel 5 reads
       it: the event waits, the next one from ``div`` overwrites it, uncounted.
     - critical
     - The read always wins; the write takes a cycle known a cycle ahead to be
       free of reads of that SRAM; the ring holds address and data
       (section 6.3).
     - partition ``walk_write``
     - pass
   * - DR-06
     - Two channels cross in sample 1,000 with fine 0.75 and 0.25: ordering on
       the crossing sample sends 1,000.75 first; walk can swap events by up to
       17 samples across partitions.
     - major
     - Order on T after ``walk``: ``sq`` of NCH + 4 released at T <= H, horizon
       and merger on T, equal T in partition order, skew after the merge with
       a reorder bound under 16 samples (sections 6.4, 7.1, 8).
     - partition ``pulses``, top ``order``
     - pass; about 300 random events with random skews, not the 10^5 with
       skew 0 that the review asks for
   * - DR-07
     - D = 1, f = 0.5, s = 0, 500, 800, 700: y(n_t) = 250 and
       y(n_t + 1) = -100, but the first y computed is y(n_t + 1), tested
       against a stale value, and the crossing is lost.
     - major
     - ``cfd`` runs one sample behind the live path, so its first edge computes
       y(n_t); the example gives crossing n_t and fine 2926/4096 (sections
       5.5, 6.2).
     - partition ``pulses``
     - pass
   * - DR-08
     - Flat x = 100, shift 4, x(n_t) = 420: B becomes 120 at the edge that
       registers the trigger; the energy reads 420 counts low and the fine time
       shifts.
     - major
     - ``base`` updates only when the channel is not busy and s <= thr by the
       comparator of the same cycle (section 5.2).
     - partition ``pulses``
     - pass
   * - DR-09
     - The partition does not fit 1.2 mm2 at 62%. The count by unit gives
       about 9,400 scan flops (0.60 mm2) and 22,000 other cells: 1.82 mm2 with
       the SRAM stack, the block about 8.7 mm2.
     - major
     - Stored fields stay narrow (crossing as an age, only the channel number
       through ``div`` and ``walk``); the outline follows the measured cell
       area at 62% (section 12). No function is cut.
     - run part-synth-1: first synthesis of ``tpe_part`` at NCH = 16, cells
       by class, cell area with scan flops
     - partition 47,437 cells and 8,446 flops against 28,000 and 6,500; top
       22,370 cells against 14,000; outline 1,321.44 x 1,436.40 um from the
       measured area
   * - DR-10
     - Back-to-back residuals to one channel with saturation in the loop:
       clock to Q, select, 64:1 read, 24-bit add, saturation, clear, fan-out and
       setup take about 6.52 ns against 6.257 ns.
     - major
     - Residuals are clamped a stage ahead and K <= 8, so the add cannot
       overflow and has no saturation; an assertion holds the range; the array
       is bit-sliced around the adder (sections 4, 7.6).
     - run top-layout-2 and the top's whole sign-off run: routed top,
       ``racc`` loop at slow with OCV; top ``racc``
     - pass: the loop meets with 0.33 ns in top-layout-2; the whole run of
       top-layout-3 passes (setup +0.095 ns); bench pass
   * - DR-11
     - The pedestal steps from 100 to 140 with thr = 20: every sample is above
       threshold, the baseline never updates, and later pulses are mismeasured
       or lost. The channel retriggers on every free sample, each pulse ends with
       y(n_t) < 0, and no run of 256 consecutive free samples ever occurs.
     - major
     - The baseline updates on every sample while the channel is disabled, and
       after 256 consecutive non-busy samples above threshold. Busy samples
       neither count nor break that run, so the retriggering channel reaches it
       (sections 5.2, 5.3).
     - partition ``baseline``
     - pass
   * - DR-12
     - Link stalled and a request held 1,100 cycles: its 10-bit age wraps to
       76, and its crossing reads 1,024 samples late.
     - critical
     - A pending request is discarded and counted as lost at age
       AGE_MAX = 960, so the largest age is 970 in the RTL and 975 at the
       free-cycle bound, both below 1023 (sections 5.7, 9.3).
     - partition ``backpressure``
     - pass
   * - DR-13
     - ``evt_ready`` low for 300 cycles while a request of age 200 is pending:
       H = ``tsc`` - LAT_REL - WALK_MAX passes its T, and later events leave
       ahead of it.
     - critical
     - H takes the largest age of any held request, pending or granted, and
       every later stage passes on min(horizon in, T of each event held there)
       (sections 6.5, 7.1).
     - partition ``backpressure``, top ``link_stall``
     - pass
   * - DR-14
     - y(n_t) = -50 because the delayed sample is already on the rising edge:
       the search goes on and takes a later sign change on the tail as the
       crossing.
     - major
     - y(n_t) < 0 ends the pulse with a timeout count; D must be at least the
       longest rise from the baseline to the threshold, in samples
       (section 5.5).
     - partition ``pulses``
     - pass
   * - DR-15
     - L = 63 (the field allows it) with a crossing at n_t + 30: the request
       comes by n_t + 70, the release latency must exceed 40, and the busy time
       passes 128 cycles, so pulses every 128 samples are lost.
     - major
     - L is limited to 32; the busy time is at most n_t + 102 at the bound of
       section 5.8, 25 cycles inside the 128, and n_t + 95 in the RTL
       (section 9.1).
     - partition ``latest``, top ``workload``
     - pass
   * - DR-16
     - K = 0, G = 0 and residuals one block late: e[j+1] = e[j] - e[j-1] has
       roots on the unit circle, and the skew oscillates with a period of six
       blocks.
     - major
     - The step is the average shifted right by G; the specification states
       for each K and G the longest return delay for which the loop settles
       and is stable (section 9.6).
     - top ``racc``: K = 0, G = 1 at R = 1 settles into the dead band;
       K = 0, G = 0 at R = 1 oscillates
     - pass

The loop figure of DR-10 comes from ``signoff run signoff/tpe_top.toml --only
slack,electrical,clocks,placement,routing,antenna`` on the routed top of run
top-layout-2 (flow of commit 61633ee). There the accumulator lies 0.6 mm west
of the strip's centre, with no fence, and the loop from ``u_racc.c_ch`` to the
entries meets with 0.33 ns. The top's whole sign-off run on the final layout
(``signoff run signoff/tpe_top.toml -j 8 --record`` at commit 4d978d1, run
top-layout-3) gives SIGNOFF PASS, with setup +0.095 ns at the slow corner
and hold +0.101 ns at the fast corner over the whole top.
