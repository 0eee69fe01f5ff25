=====================================================
Steinbach-CFD time-pickoff engine: design review
=====================================================

1 Findings
==========

The plan was reviewed against the requirements by working concrete cases
through it. DR-01 to DR-10 are the findings of the first review. DR-11 to DR-16
are those of the second review, made on the plan with the first fixes in place.
DR-17 to DR-22 are those of the review of the size change to NCH = 8, made on
the plan with its size, memories, channel numbering and floorplan amended.
Each finding names its failing case, its severity, the fix now in the
specification, the bench run or flow run that covers it, and the result of
the latest such run. Severity is one of:

- critical: an event is lost, duplicated, misordered or wrongly timed without a
  count;
- major: a target is missed, events are lost with a count, or the design
  stalls;
- minor: a margin or an estimate only.

Bench runs are named by level and ``+test`` name, unit benches by their file.
A unit bench result of "pass" is that of ``make unit`` on the release RTL of
commit f41db90. A bench result at NCH = 8 is that of the release sign-off run
of its level: run part-layout-5 for the partition bench, run top-layout-7 for
the top bench. Flow runs are named as in the project's table of runs.
Sections cited are those of the specification, whose section 14 lists the
runs.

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
       each partition alone at full rate for 6,000 cycles (20,000 up to
       release 1.3)
     - pass: a single pulse in each partition alone leaves within 566.1 ns;
       each partition alone at full rate for 6,000 cycles gives about 375
       events, none lost, each within 577.7 ns (release 1.4's bench; 1,250
       events within 600.5 ns at 20,000 cycles)
   * - DR-02
     - At the ``tsc`` wrap, key 0xFFFF_FFF0 waits behind 0x0000_0020 for
       27.7 s; a 32-bit crossing + LAT_REL releases early and a 33-bit one
       never.
     - critical
     - Every compare is modular; the release tests the age; no event stays
       2^31 - 2^10 cycles (sections 2.3, 8.3).
     - partition ``wrap``, top ``wrap``
     - pass: partition ``wrap``, 352 events from 352 pulses across the wrap;
       top ``wrap``, every channel at full rate across the wrap, 5,900 events
       checked, none lost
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
     - pass: ``workload`` sweeps the load across 10 bursts of 32 events, and
       every event is in its time base; ``wrap`` loads the time base at edge
       12,108
   * - DR-04
     - Link stalled with 255 entries held, one event in the skew stage and a
       further retire: the write overruns an unread entry, and the full test
       never fires again.
     - critical
     - An entry is reserved at the retire and the event carries its address
       through the two skew stages; the merger stops at 256 reserved; an
       assertion holds the write lead (section 7.4).
     - top ``link_stall``: ready low for 760 ``clk_link`` cycles, every event
       once and in order; then 1,200 cycles, fill 256, losses counted
     - pass: stalls of 760 and 1,200 ``clk_link`` cycles, fill 256 in each,
       1,684 events checked, every event once and in order, losses counted
   * - DR-05
     - A ring write to walk SRAM 1 in the cycle an event of channel 5 reads
       it: the event waits, the next one from ``div`` overwrites it, uncounted.
     - critical
     - The read always wins; the write takes a cycle known a cycle ahead to be
       free of reads of that SRAM; the ring holds address and data
       (section 6.3).
     - partition ``walk_write``
     - pass: 544 events from 544 pulses, all eight channels together on both
       SRAMs while the ring writes back to back, each channel with its own
       walk band; 106 events could take an entry from before or after a write
   * - DR-06
     - Two channels cross in sample 1,000 with fine 0.75 and 0.25: ordering on
       the crossing sample sends 1,000.75 first; walk can swap events by up to
       17 samples across partitions.
     - major
     - Order on T after ``walk``: ``sq`` of NCH + 4 released at T <= H, horizon
       and merger on T, equal T in partition order, skew after the merge with
       a reorder bound under 16 samples (sections 6.4, 7.1, 8).
     - partition ``pulses``, top ``order``: equal crossings across partitions,
       random events with random walk tables, link time never decreasing at
       skew 0
     - pass: equal crossings and equal T in the model's order; 9,415 events
       at skew 0 in link-time order; 103,509 in the long link-order run
       (``make long-order`` on the release RTL)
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
     - At NCH = 16 the partition does not fit 1.2 mm2 at 62%. The count by
       unit gives about 9,400 scan flops (0.60 mm2) and 22,000 other cells:
       1.82 mm2 with the four walk SRAMs, the block about 8.7 mm2.
     - major
     - Stored fields stay narrow (crossing as an age, only the channel number
       through ``div`` and ``walk``); the outline follows the measured cell
       area at 62%; the first synthesis at NCH = 16 sets the size, and NCH is
       8, the accepted size nearest the estimated 130,000 cells
       (section 12.2). No function is cut.
     - run part-synth-1: first synthesis at NCH = 16; run part-synth-2:
       synthesis at NCH = 8; cells by class, cell area with scan flops
     - NCH = 16: 47,437 cells and 8,446 flops a partition, about 212,000
       cells for the block. NCH = 8: 26,408 standard cells and 4,898 flops a
       partition, 0.517 mm2 with scan flops, a core of 1.04 mm2 at 62% with
       the SRAM pair; 122,789 standard cells for the block
   * - DR-10
     - Back-to-back residuals to one channel with saturation in the loop:
       clock to Q, select, 4 x NCH to 1 read (64:1 at NCH = 16), 24-bit add,
       saturation, clear, fan-out and setup take about 6.52 ns against
       6.257 ns at NCH = 16.
     - major
     - Residuals are clamped a stage ahead and K <= 8, so the add cannot
       overflow and has no saturation; an assertion holds the range; the array
       is bit-sliced around the adder (sections 4, 7.6).
     - routed top, ``racc`` loop at slow with OCV (run top-layout-2 at
       NCH = 16; the top's layout at NCH = 8, 32:1 read); unit bench
       ``tests/unit/top/tb_racc.sv``; top ``racc``
     - NCH = 16: the loop met with 0.33 ns in run top-layout-2. NCH = 8:
       the loop meets with 0.574 ns in run top-layout-7; ``tb_racc`` and top
       ``racc`` pass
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
     - pass: 283 events from 389 pulses, as the model gives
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
     - L is limited to 32; the busy time is at most n_t + 94 at the bound of
       section 5.8, 33 cycles inside the 128, and n_t + 87 in the RTL
       (section 9.1).
     - partition ``latest``, top ``workload``
     - pass: partition ``latest``, 200 events from 200 pulses, the longest
       71 cycles; top ``workload``, every event within 830.4 ns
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
   * - DR-17
     - The walk SRAM pair covers the middle of the partition's north edge,
       where the plan put the clock entry, the event pins and the shared
       pipeline. One 256x64 SRAM is 784.5 um wide. In a partition about
       1,100 um wide every position of the pair covers x = 315 to 785 um,
       which holds the edge's middle at 550 um. The SRAM blocks Metal1 to
       Metal4, so signals from the channel band cannot cross it northward,
       and a full-width north band with slices and pipeline needs about
       1,096 um of height against 1,000.
     - major
     - The pair stands against the partition's west wall. The clock pin with
       the root buffer and regional gate, ``rst_smp_n``, ``sync_in``, the
       event pins and the head of the shared pipeline stand in the column east
       of it, at the same offset in all four partitions, so the trunk stays
       balanced. The rest of the pipeline may use the north part of the
       channel band (sections 11.2, 11.3, 12.3).
     - partition floorplan, placement and routing at NCH = 8: layout picture,
       congestion, the regional gate enable path and the walk read path with
       their slack; top: trunk balance and the partition 3 to merger path
     - met. Partition (run part-layout-5): layout picture
       ``reports/tpe_part/tpe_part_layout.png``; global route 1,169 tracks
       over the derated capacity on 404 edges, each with free tracks; 0
       router and DRC violations; at slow in sign-off the regional gate
       enable meets setup with 1.650 ns and the walk read with 0.586 ns; the
       SRAM clocks lead their capture registers by 0.394 and 0.398 ns (flow).
       Block (run top-layout-7): trunk spread 0.029 ns; at slow in sign-off
       partition 3's event pins reach its input queue with 0.739 ns, the
       queue's worst endpoint has 0.644 ns and the merger's 0.580 ns; flat,
       the gate enables meet setup with 0.503 ns and hold with 0.298 ns
   * - DR-18
     - A block 4,500 um wide does not hold four partitions of 1,100 um:
       40 + 4 x 1,100 + 3 x 40 = 4,560 um. At 4,500 um a partition is
       1,085 um wide and starts at 63.8%.
     - minor
     - The outline follows the measured cell area at 62%. The partition's
       width comes from (4 w + 200) / (A / w + 295) = 3.5 with a 40 um east
       margin: about 1,063 x 993 um from run part-synth-2, a block of about
       4,450 x 1,290 um (section 12.1).
     - floorplan check at NCH = 8: utilization, channel widths, aspect
     - ``make fp-check`` passes: 62.74% at the start of placement. Read from
       the layout, not checked by a script: channels 39.84 um, block 3.47:1
   * - DR-19
     - Bit selects and field labels assume 16 channels a partition. At
       NCH = 8 the local channel has 3 bits, so an SRAM select of
       channel[3:2] reads a bit that does not exist. A field [63:58] read as
       {partition, channel[3:0]} puts partition 3 channel 7 (block channel 31,
       011111) at [63:62] = 01.
     - critical
     - SRAM c / 4, lane c mod 4, with CHW = $clog2(NCH); the event word's
       field holds the block channel p x NCH + c, formed in the merger; the
       skew and accumulator tables hold 4 x NCH entries (sections 6.3, 7.1,
       7.2).
     - unit benches ``tests/unit/part/tpe_part_smoke_tb.sv`` (channels on
       both walk SRAMs, a write to absent channel 13 ignored) and
       ``tests/unit/top/tb_mrg.sv`` (block channel in the merged word);
       partition bench: channels 0 to 7 through both SRAMs; top
       ``workload``: every block channel 0 to 31 on the link with its number
     - pass: the two unit benches check the numbering at NCH = 8; partition
       ``walk_write`` takes channels 0 to 7 through both SRAMs; top
       ``workload`` sees every one of the 32 block channels on the link
   * - DR-20
     - A residual for block channel 32 or more has no stated outcome. Channel
       40, indexed by its low 5 bits, steps channel 8's skew.
     - critical
     - A residual whose channel field is 4 x NCH or more is dropped and
       counted in STATUS[31:16], in the count of residuals dropped while the
       enable is 0. It never steps or changes a skew or accumulator entry
       (section 7.6).
     - unit bench ``tests/unit/top/tb_racc.sv``: residuals for channels 32
       and 63 amid valid ones; top ``racc``: residuals for channels 32 and 63
       amid valid ones for channels 0 and 31, in three batches
     - pass: in both, the residuals for 32 and 63 are dropped and counted, and
       no skew moves; in top ``racc`` STATUS rises by exactly those and all 32
       SKEW entries read back as the model's
   * - DR-21
     - Partition 0 has no head and horizon 1000.0, and partition 1's head
       T = 1000.0 retires. Partition 0 then delivers T = 1000.0, which its
       horizon allowed, so partition 1's event leaves first and breaks the
       tie rule.
     - critical
     - The merger retires the smallest (T, partition) pair: a lower-numbered
       stream's horizon must exceed T, a higher-numbered one's reach it
       (section 7.1).
     - unit bench ``tests/unit/top/tb_mrg.sv``: that case, and equal times in
       every pair of partitions; top ``order``: equal T from every pair of
       partitions in both arrival orders
     - pass: in top ``order`` the 24 link words come in the model's
       (T, partition, channel) order
   * - DR-22
     - ``sync_in`` can miss hold at its capture register. The register hangs
       from a leaf tap of the trunk, about 2.4 ns plus 0.3 ns of branch with
       5% OCV. With a minimum input delay of 0 ns the data arrive about
       0.3 ns before the clock edge's hold window ends.
     - major
     - Hold is repaired at the port and read at both corners, and the figure
       is stated.
     - sign-off hold on the ``sync_in`` path at NCH = 8, fast and slow
       corners
     - pass: hold +0.140 ns at fast and +0.540 ns at slow, ``sync_in`` to
       ``u_sync_pipe.sync_reg``, in both modes

The loop figure of DR-10 at NCH = 16 comes from ``signoff run
signoff/tpe_top.toml --only slack,electrical,clocks,placement,routing,antenna``
on the routed top of run top-layout-2 (flow of commit 61633ee), with 64
accumulator entries. There the accumulator lay 0.6 mm west of the strip's
centre, with no region, and the loop from ``u_racc.c_ch`` to the entries met
with 0.33 ns. At NCH = 8 the loop reads 32 entries. Its figure comes from the
top's release sign-off run of run top-layout-7, again with no region for the
accumulator: the worst setup of any ``u_racc`` endpoint at the slow corner is
0.574 ns, from ``u_racc.c_ch[2]`` to ``u_racc.g_entry[21].acc_value[23]``.

2 Review of ECO 1
=================

The change of ECO 1, the register FIFO_PEAK of release 1.1, was reviewed
against the requirements, the plan of the change and the released top by
working cases through it. The cases used the register map, resets and meeting
cases of the interface specification, the top's register block, event FIFO
and register crossing, its sign-off configuration and its worst paths. The
table gives the findings in the form of section 1. Severity follows the scale
of section 1. DR-24 loses no event and misses no target, so it is rated minor.
The results come from run eco-1 and its sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 29 17 13

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - DR-23
     - The peak compare lengthens the top's worst setup path. That path runs
       from ``u_efifo.g_free_sync[7].u_sync.q`` to ``u_regs.cfg_rdata[7]``
       with +0.190 ns at the slow corner in run top-layout-7, through the
       synchroniser, the Gray decode, ``res_ptr - free_smp``, about 3.5 mm of
       wire across the strip and the STATUS leg of the read multiplexer. A
       9-bit compare and a 9-way load select on the same ``fifo_fill`` word
       add about five logic levels at its far end, about -0.3 ns (estimate).
       Every driver of that wire is a locked start cell, and the ECO had no
       repair step.
     - major
     - ``fifo_fill`` is registered once beside ``u_regs`` (``fill_copy``),
       the compare reads the copy, a write clears the peak to 0, and the read
       term sits on a leg of the read multiplexer without ``fifo_fill``. The
       ECO repairs timing on its new cells (sections 7.8, 15.2).
     - sign-off of the ECO layout: setup at slow and hold at fast, both
       modes, on the paths into ``fill_copy``, ``fifo_peak`` and
       ``cfg_rdata``, against release 1.0's figures (run record eco-1); flat
       timing on the ECO layout
     - pass (run eco-1): setup at slow into ``cfg_rdata``, ``fill_copy``
       and ``fifo_peak`` +0.135, +0.872 and +1.211 ns (``cfg_rdata``
       +0.190 ns in release 1.0), hold at fast +0.212, +0.512 and +0.281 ns
       in both modes; sign-off setup +0.136 ns, flat +0.135 ns
   * - DR-24
     - A read does not see a peak reached in its own cycle. The link is
       stalled and one event retires each cycle, so the fill is 40 in cycle
       r - 1 and 41 in cycle r. A STATUS read in cycle r gives 41. A peak
       register loaded at the end of each cycle gives 40 in cycle r, and with
       the registered copy of DR-23 it lags two cycles. A bench that models
       the largest fill since the last write flags the read.
     - minor
     - The window of a read is stated exactly, with the two cycles of lag
       that the copy gives and the outcome of a read in the cycle after the
       write (interface specification, sections 6.2, 8.4 and 9; section 7.8).
     - FIFO_PEAK cases of the patched top bench: reads through a link stall
       up to a fill of 256, reads after the ``clk_smp`` reset and at fill 0;
       unit bench
       ``tests/eco1/tb_top_regs.sv`` of the patched register block, cycle by
       cycle: reads in the first two cycles after a write and after the
       release, a write in the cycle of a new peak, fills of 0 and 256; both
       against the model's rule. The ring cannot read in the first two
       cycles after a write or the release, nor in every cycle of a stall,
       so only the unit bench reaches those cases (section 15.4).
     - pass: unit bench at seeds 1 to 3 in both simulators, patched top
       bench at seeds 1 to 3 in both simulators (48 runs), sign-off's bench
       and gate simulation; a copy that loads the peak without the fill copy
       fails the unit bench and passes the top bench

3 Review of ECO 2
=================

The plan of ECO 2, the spare-cell groups of release 1.2, was reviewed against
the requirements, the plan and the released layouts of both levels by working
cases through it. The cases used the rows, macros and halos of release 1.0's
partition and release 1.1's top, the kit's cell sizes, the project's
floorplan and scan check and scan flush, the sign-off's structure check and
CI's time at release 1.1. The table gives the findings in the form of
section 1, and severity follows the scale of section 1. DR-25 to DR-28 lose,
misorder or mistime no event, but each leaves a target of the specification
unmet or a check of the project or of sign-off failing, so they are rated
major, the scale's word for such a fault. DR-29 and DR-30 touch an estimate
and a margin only, so they are rated minor. The results come from run
eco-2 and its sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 29 17 13

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - DR-25
     - Groups along the strip's centre line alone leave most of the top's
       cells out of reach. The strip spans y = 1,016.8 to 1,281.4 um, and the
       FIFO SRAMs cover x = 3,010 to 4,436 um across its centre line, so the
       groups end near x = 3,005 um. A cell under the SRAMs at
       (4,400, 1,030) um is about 1,510 um from a spare. The ADC hold cells
       and port buffers in the band under the partitions are 1,120 um or more
       away, and the trunk's root and rise buffers in the west channel 850 to
       1,130 um.
     - major
     - Groups in every row area of the top, each on the area's centre line:
       the strip west of the FIFO SRAMs at a pitch of at most 214 um, the
       rows under the SRAMs at most 300 um, the band under the partitions at
       most 420 um and the west channel at most 400 um. The channels between
       partitions hold rows only at their ends, which the band's and the
       strip's groups reach. That gives 34 groups of 17 cells, 578 cells,
       against a cells_added goal of at most 650 (sections 16.2, 16.3, 16.6).
     - ``make spare-coverage`` on the 1.2 top: the worst distance to a spare
       of each of the nine kinds, with the cell where it occurs, at most
       250 um
     - pass (run eco-2): worst 243.5 um, to a ``buf`` spare from
       ``antenna_part_529`` at (1,216.08, 1,026.27) um; every kind within
       250 um
   * - DR-26
     - The partition's 5 x 4 grid leaves the rows beside the walk SRAM stack
       out of reach. The upper walk SRAM with its halo spans x = 9.8 to
       804.3 um and y = 819.0 to 947.8 um, and holds four points of the
       plan's grid (about 212 x 248 um) at y = 867 um. Moved to the nearest
       free sites they land in the read-data channel at y = 818 um, and the
       north band's rows (y = 948 to 986.6 um) are 273 um from a spare at
       (425, 985) um. Moved north, they leave the channel 281 um away at
       (425, 792) um.
     - major
     - Each of those four points gives two groups at its x, one in the
       read-data channel between the walk SRAMs and one in the north band.
       That gives 24 groups, 408 cells, against a cells_added goal of at most
       450 (sections 16.3, 16.6).
     - ``make spare-coverage`` on the 1.2 partition, as for DR-25
     - pass (run eco-2): worst 233.3 um, to an ``inv`` spare from
       ``rebuffer1237`` at (6.72, 258.93) um; every kind within 250 um
   * - DR-27
     - A spare scan flop fails the project's own scan checks.
       ``sg13g2_sdfrbp_1`` has an SCD pin. The floorplan and scan check takes
       every cell with that pin as a scan flop and fails with 40 flops in no
       chain at the partition, and the scan flush requires the chains to hold
       every ``sg13g2_sdf*`` cell.
     - major
     - The spare flop is ``sg13g2_dfrbp_1``, with the same D, CLK and
       RESET_B pins, no scan pins and 52.6 um2 (section 16.2).
     - ``make fp-check`` and ``make scan-flush`` on both 1.2 levels with the
       spares in place
     - pass (run eco-2): floorplan and scan check on both 1.2 levels; scan
       flush of 7 chains (4,898 flops) and 36 chains (23,946 flops), each as
       in release 1.1
   * - DR-28
     - A structure exception for the spares' outputs matches nothing and
       fails the check. The structure check's constant outputs are output
       ports on constant nets. The spares' open output pins have no net and
       give no finding, so an ``[[allow]]`` entry for ``spare_*`` fails as a
       name that matches no finding.
     - major
     - No structure entry names a spare. Only what the check reports is
       listed, each with its reason (section 16.6).
     - the sign-off's structure check on both 1.2 layouts: pass with no
       entry naming a spare
     - pass (run eco-2): structure passes at both levels with the released
       entries alone
   * - DR-29
     - A group may not fit in 30 um. A group needs about 243 um2 of sites by
       the kit's cell sizes, against the plan's estimate of 276 um2. The
       partition's rows are about 68% used, so a 30 x 30 um box holds about
       289 um2 of fill, and ECO 1 found no place within 60 um of ``u_regs``
       for 15 of its flops.
     - minor
     - The cells of a group within about 50 um of each other. Each cell takes
       the nearest free sites to its group's point, and the step stops where
       a cell finds none within 60 um (section 16.3).
     - ``make spare-coverage``: each group's spread, which it gives but does
       not judge. The coverage figure stands on the placed cells.
     - spread 36.8 to 89.2 um in the partition (median 48.8) and 21.5 to
       184.3 um in the top (median 25.6); 12 and 9 groups over 50 um (run
       eco-2)
   * - DR-30
     - CI runs over its 30 minutes. CI on a clean clone of commit 182bfd6
       took 1,767 s at release 1.1, and ECO 2 adds two layouts, the
       partition's views, two proofs and two gates.
     - minor
     - Each level's newest layout is the one proved and gated. The layouts
       of releases 1.0 and 1.1, rebuilt on the way, are held to their
       signed-off DEFs by hash. Mutants and coverage run once for each RTL,
       and independent steps run side by side at fixed thread counts
       (section 16.7).
     - CI's time on a clean clone, against 30 minutes
     - pass: 32 steps in 669 s on a clean clone of commit 3e4a705, and in
       715 s on commit f42a829 beside two sign-off runs (run eco-2)

4 Review of ECO 3
=================

The plan of ECO 3, the status bit SKEW_SAT of release 1.3 made as a
metal-only fix with the spare cells of release 1.2, was reviewed against the
requirements, the plan and the landed release 1.2 by working cases through
it. The cases used the RTL of the skew unit, the register block and the
accumulator, the interface's top registers and resets, the specification's
section on ECO 2 with its rules for metal-only fixes, the 1.2 top's sign-off,
flat timing and spare-group list, and the gated-share rule. The table gives
the findings in the form of section 1, and severity follows the scale of
section 1. DR-31, DR-32, DR-33 and DR-35 lose, misorder or mistime no event,
but each leaves a check of the project or of sign-off failing, so they are
rated major, as DR-25 to DR-28 are. DR-31 and DR-32 are the plan's two
serious findings. DR-34 loses no event and misses no target, so it is rated minor.
The results come from run eco-3 and its sign-off record run.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 29 17 13

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - DR-31
     - Using spares breaks the base's own spare checks on the fix's layout.
       The fix takes about 8 gates, and from one or two groups it uses up
       kinds that a group holds once. With the ``a21oi`` of group 01, the
       group nearest the read data registers of ``u_regs``, in use, a cell of
       the strip's top row at (306, 1,275.8) um lies 198 + 121 = 319 um from
       ``spare_g00_a21oi_0`` and 335 um from ``spare_g02_a21oi_0``, against
       250 um. Release 1.2's worst is 243.5 um (run eco-2). The gated-share
       script requires the clock pin of every spare flop on a tie net, which
       both used flops break.
     - major
     - Paired kinds are taken first, and the fix is spread over three or four
       groups. The spare-coverage script on 1.3 lists the used spares with
       their nets, checks that the unused ones are tied and open, and
       reports their coverage by kind as a figure. The 250 um target stays
       judged on the 1.2 base, which 1.3 keeps. The gated-share script
       exempts the used flops by the fix's list and counts them as ungated
       (sections 17.4, 17.5).
     - ``make spare-coverage`` and ``make gate-share`` on the 1.3 layout;
       the coverage of 1.2 unchanged
     - pass (run eco-3): the fix takes 6 ``nand2``, 2 ``inv`` and 2 flops
       from five groups (00 to 04) and no kind that a group holds once. The
       spare-coverage script lists the 10 used spares with their nets and finds every unused spare tied and open;
       the gated share is 91.2%, with the 2 used flops counted as ungated and
       the 258 unused spare flops' clocks tied. The coverage of the unused
       spares rose to 320.3 um for ``nand2``, at ``antenna_part_225``
       (299.28, 1,026.27) um below group 01, near the register block. It is a
       figure and is not judged. The fix takes both ``nand2`` of group 01,
       because their cells lie on the clearing write's path, which had
       0.667 ns of setup slack in 1.2. Layouts that kept every group's last
       cell of a kind missed setup by 0.351 and 0.909 ns. The 250 um target
       stays judged on the 1.2 layout, 243.5 um (run eco-2).
   * - DR-32
     - Routing only the fix's nets repeats what failed in ECO 2. There a
       route that held every start wire left pins of the new cells without
       access, and the router then rerouted 86 start nets of the top, 8 of
       them clock nets (run eco-2). Spare outputs have never had a net, and
       the rows near ``u_regs`` are full. Held neighbours leave the fix's
       nets unrouted, and freed ones may move wires on the frozen TopMetal1
       and TopVia1. About 28 nets are made or rewired, and at ECO 2's rate
       about 45 are rerouted in all.
     - major
     - The access of each candidate output pin is checked before the spare is
       chosen. The router rips up start nets only in a window around the
       used groups and on Metal1 to Metal5, with every net that has a
       TopMetal1 or TopVia1 shape locked. ``nets_rerouted`` is at most 60
       (sections 17.4, 17.5).
     - the fix's layout: 0 unrouted nets and 0 router markers; sign-off's
       frozen check with its layers; ``nets_rerouted`` against 60; the mask
       report (``make mask-report``)
     - pass (run eco-3): 0 unrouted nets, 0 router markers and 0 wiring
       faults; the frozen check reports 0 changes in every kept item and in
       TopMetal1, TopVia1, TopMetal2 and TopVia2; ``nets_rerouted`` 31, the
       29 nets of the fix and 2 start nets of the window; the mask report
       lists Metal2 to Metal5 and Via1 to Via4 as changed and every other
       layer the same
   * - DR-33
     - Clock-leaf fanout counted one flop at a time can overrun. In 17 of the
       top's 34 groups the two spare flops stand one row (3.78 um) apart and
       share a nearest leaf. A leaf with 7 sinks passes "fewer than 8" for
       each flop and ends with 9. ECO 1's first layout put all 18 of its
       flops on one leaf, and sign-off read a fanout of 23 and a clock slew
       of 172 ps (run record eco-1).
     - major
     - The fix's own joins are counted, and no leaf ends above 8 sinks
       (section 17.4).
     - sign-off's electrical and clocks checks on 1.3; ``make
       clock-figures`` at the slow, typical and fast corners
     - pass (run eco-3): the two used leaves end with 4 and 6 sinks; the
       electrical check's worst fanout is 8 (at most 8) and the clock slew
       68.10 ps at the typical corner; the ``clk_smp`` skew is 0.618, 0.409
       and 0.280 ns at the slow, typical and fast corners (flat)
   * - DR-34
     - The clear window is one cycle off from "as the dropped count". With
       the detection registered, a STATUS write in cycle w gives a flag in
       cycle w + 1 equal to the pulse of cycle w, the saturation of a step in
       cycle w - 1, so that step survives the clear, while the dropped count
       clears a drop of cycle w - 1. A bench written from "as the dropped
       count" fails.
     - minor
     - The window is stated in step cycles. A write in cycle w clears the
       saturations of steps up to w - 2 and keeps those of w - 1 and w, and
       the first read to return a step of cycle s is performed in cycle
       s + 2 (interface specification, section 6.3; section 17.2).
     - unit bench ``tests/eco3/run.sh`` (``make eco3-unit``): saturated
       steps in cycles w - 2, w - 1 and w around a clearing write, against
       the model, and the copy that clears before it sets, which must fail
     - pass (run eco-3): the unit bench passes at seeds 1 to 3 in both
       simulators, with every case of the window; the copy that clears
       before it sets fails 6 of 6 runs (``make eco3-unit-mutated``)
   * - DR-35
     - A spare buffer at the far end of a new wire does not meet the antenna
       rule. The kit's cumulative area ratio is 200, and a buffer at the
       driven gate's end leaves the whole wire on an input. The A pin of
       ``sg13g2_buf_4`` has 0.3146 um2 of gate against 0.2418 um2 for an
       input of ``sg13g2_nand2_1``, so the allowed metal rises only from
       about 48 to 63 um2, about 73 um more of 0.2 um wire.
     - major
     - A jump to a higher layer next to the driven gate, or a spare buffer
       placed where it splits the wire. No diode is added, since a diode is
       a base-layer cell (section 17.4).
     - sign-off's antenna check and ``make antenna-strict`` on 1.3
     - pass (run eco-3): sign-off's antenna check finds 0 nets and ``make
       antenna-strict`` 0 items on both GDS. The router met the rule by
       layer changes alone, with no diode and no spare buffer.
