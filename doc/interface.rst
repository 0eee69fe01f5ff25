=====================================================
Steinbach-CFD time-pickoff engine: interface
=====================================================

1 Interfaces
============

The block ``tpe_top`` has six interfaces: the four ADC banks on the south edge,
the readout link on the north edge, the register ring and the sync pulse on the
west edge, the clocks and reset, and the scan ports. The partition ``tpe_part``
has its own ADC bank, the event stream to the top, the ring and the
synchronised reset and sync pulse from the top. This document gives what is
seen at these ports and registers. Behaviour behind them, and the figures
derived from it, stand in the specification. Sections cited below without a
title are sections of this document.

2 Top ports
===========

The table lists the ports of ``tpe_top``. NCH is 8, so each ADC bus is 80
bits wide.

.. list-table::
   :header-rows: 1
   :widths: 22 7 9 14 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 155 MHz
   * - ``clk_link``
     - in
     - 1
     -
     - link clock, 100 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 20 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of every domain, active low
   * - ``clk_adc[3:0]``
     - out
     - 4
     - ``clk_smp``
     - forwarded sample clock, bit N to the ADC bank under partition N
   * - ``adc0_data`` to ``adc3_data``
     - in
     - 10 x NCH each
     - ``clk_adcN``
     - samples, channel k in bits [10k+9:10k], U=(10,10,0)
   * - ``sync_in``
     - in
     - 1
     - ``clk_smp``
     - sync pulse for the ``tsc`` preset and the time-base load
   * - ``ring_in``
     - in
     - 50
     - ``clk_ring``
     - ring words from the host
   * - ``ring_out``
     - out
     - 50
     - ``clk_ring``
     - ring words to the host, from a register
   * - ``link_evt_data``
     - out
     - 64
     - ``clk_link``
     - event word, from a register
   * - ``link_evt_valid``
     - out
     - 1
     - ``clk_link``
     - event word valid, from a register
   * - ``link_evt_ready``
     - in
     - 1
     - ``clk_link``
     - the link takes the event word
   * - ``link_res_data``
     - in
     - 32
     - ``clk_link``
     - residual word
   * - ``link_res_valid``
     - in
     - 1
     - ``clk_link``
     - residual word valid
   * - ``link_res_ready``
     - out
     - 1
     - ``clk_link``
     - the block takes the residual word, from a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronisers
   * - ``scan_in``
     - in
     - 36
     -
     - chain inputs: bits 7:0 the top's chains, bits 7p+14:7p+8 partition
       p's (NSCAN = 8 + 4 x NSCAN_PART)
   * - ``scan_out``
     - out
     - 36
     -
     - chain outputs, same order; 0 in the RTL

3 Partition ports
=================

The table lists the ports of ``tpe_part``. Every output leaves a register and
every data input enters a register. ``evt_ready`` enables the output register,
and ``rst_n``, ``rst_smp_n``, ``scan_en`` and ``test_mode`` are static or
asynchronous. In the layout each signal port meets one ``sg13g2_buf_4`` port
buffer, and no logic stands between a port and its register. The port
budgets of the partition follow the top's budgeting. Of each ``clk_smp`` scan
port in ``func`` the top keeps 4.8 ns (inputs) and 4.6 ns (outputs), since the
repeater chains from the west-edge scan ports to ``u_part3`` run most of the
strip's length.

.. list-table::
   :header-rows: 1
   :widths: 18 7 9 14 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock from the trunk
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the partition's ``clk_ring`` logic, synchronised inside
   * - ``rst_smp_n``
     - in
     - 1
     - ``clk_smp``
     - reset of the ``clk_smp`` logic: asserted asynchronously, released on a
       ``clk_smp`` edge by the top
   * - ``clk_adc``
     - out
     - 1
     - ``clk_smp``
     - forwarded sample clock to the ADC bank
   * - ``adc_data``
     - in
     - 10 x NCH
     - ``clk_adc``
     - samples, channel k in bits [10k+9:10k]
   * - ``sync_in``
     - in
     - 1
     - ``clk_smp``
     - one-cycle strobe from the top's ``sync`` pipeline; ``tsc`` takes
       TSC_PRESET at the edge that samples it high while TSC_ARM is set
   * - ``ring_in``, ``ring_out``
     - in, out
     - 50 each
     - ``clk_ring``
     - ring words
   * - ``evt_valid``
     - out
     - 1
     - ``clk_smp``
     - event valid
   * - ``evt_ready``
     - in
     - 1
     - ``clk_smp``
     - the top takes the event
   * - ``evt_data``
     - out
     - 61
     - ``clk_smp``
     - [60:58] local channel c, 0 to NCH - 1, [57:14] T U=(44,32,12), [13:0]
       energy U=(14,14,0); holds the last event while ``evt_valid`` is 0
       (section 7.1)
   * - ``evt_horizon``
     - out
     - 44
     - ``clk_smp``
     - U=(44,32,12): no later event of the partition has a smaller T
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 7 each
     -
     - chains 0 to 5 in ``clk_smp`` and chain 6 in ``clk_ring``; ``scan_out``
       is 0 in the RTL

4 Port timing
=============

The ports are timed at the slow corner against the budgets below. Each budget
is a delay outside the block, from the clock at the named point.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - ports
     - clock
     - budget
   * - ``adc0_data`` to ``adc3_data``
     - ``clk_adcN`` at its pin
     - data valid 1.0 to 3.2 ns after the forwarded clock leaves its pin,
       captured by ``cap`` at the next edge
   * - ``link_evt_*``, ``link_res_ready``
     - ``clk_link``
     - outputs 4.5 ns
   * - ``link_evt_ready``, ``link_res_*``
     - ``clk_link``
     - inputs 4.0 ns
   * - ``ring_in``, ``ring_out``
     - ``clk_ring``
     - 20 ns each way
   * - ``sync_in``
     - ``clk_smp``
     - input 2.6 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - the chain's clock
     - half a period each way; the ports carry nothing in ``func``
   * - every port in ``shift``
     - 25 MHz
     - 10 ns each way

Handshakes on ``link_evt_*``, ``link_res_*`` and ``evt_*`` follow one rule. A
word transfers at a rising edge at which valid and ready are both 1. While valid
is 1 and ready is 0, valid stays 1 and the data do not change. Ready may change
in any cycle and does not wait for valid.

5 Register ring
===============

5.1 Ring word
-------------

The ring word is 50 bits.

==========  ======  ===============================================================
bits        field   values
==========  ======  ===============================================================
[49:48]     op      0 idle, 1 write, 2 read, 3 response
[47:45]     hop     0 to 7: the number of nodes still to pass
[44:32]     addr    register address in the node, 13 bits
[31:0]      data    write data, read data, or 0
==========  ======  ===============================================================

5.2 Nodes and routing
---------------------

The ring runs ``ring_in``, the top's node (hop 0), ``u_part0`` (hop 1),
``u_part1`` (hop 2), ``u_part2`` (hop 3), ``u_part3`` (hop 4), the top's output
register, ``ring_out``. Each node is one register on ``clk_ring``. A node:

- takes a request (op 1 or 2) whose hop is 0, does the access, and then sends a
  response: op 3, hop 0, the same addr, and as data the read data for a read
  or the write data as received for a write; in the cycle it takes the request
  it sends an idle word;
- forwards any other request with its hop less 1;
- forwards every other word unchanged.

An idle word is all 0. A node forwards an idle word unchanged and sends an
all-0 word in the cycle in which it takes a request, so ``ring_out`` carries
all-0 words between responses while the host sends all-0 idle words.

A request with hop 5 to 7 passes every node and leaves ``ring_out`` unanswered
with its hop less 5. A response entering at ``ring_in`` passes unchanged.

The host keeps one request on the ring at a time. It sends the next request
after the response has left ``ring_out``, and sends idle words in between. A
request that reaches a node while that node holds an access is dropped.

5.3 Response time
-----------------

The response to a request sampled at ``ring_in`` at ``clk_ring`` edge r0 leaves
``ring_out`` by edge r0 + 12, while the ``clk_smp`` logic is out of reset. The
count for partition p, in ``clk_ring`` edges:

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - step
     - by edge
   * - partition p's node (the node after p others) takes it
     - r0 + p + 1
   * - the crossing raises its request level
     - r0 + p + 2
   * - ``clk_smp`` side: 2 synchroniser stages, the capture of the access,
       the access a cycle later, up to 4 cycles waiting for a free walk SRAM
       cycle, the SRAM write, acknowledge: at most 10 x 6.451 ns plus one
       period of phase, 71 ns
     - r0 + p + 4
   * - acknowledge through 2 synchroniser stages
     - r0 + p + 5
   * - response in the node's register
     - r0 + p + 6
   * - response through 3 - p nodes and the output register
     - r0 + 10

The top's node takes a request at r0 and its response reaches ``ring_out`` by
the same edge. The bound of 12 leaves two edges for synchroniser phase.
While the ``clk_smp`` logic is in reset a request waits, and the response
leaves within 12 edges of the release.

5.4 Register crossing
---------------------

Each node hands an access to its ``clk_smp`` registers through ``tpe_reg_xing``:
a request level and an acknowledge level, each through a two-stage
synchroniser, with the address and write data held by the node from before the
request rises until after the acknowledge is seen, and the read data held from
before the acknowledge rises until the request falls. In the cycle in which the
synchronised request is seen, the access (write flag, address and data) is
captured into ``clk_smp`` registers, and it is performed from those registers
in the next cycle. Every decode and clock-gate enable behind the crossing
therefore starts from a ``clk_smp`` flop, and none from a ``clk_ring`` flop. A
write takes effect at the ``clk_smp`` edge that performs it. A read returns the
value in the ``clk_smp`` cycle that performs it.

6 Register map
==============

6.1 Partition registers
-----------------------

Partition p is hop p + 1. Its registers are below, where ch is the local
channel, 0 to NCH - 1 (0 to 7). Access is RW (read and write), RO (read only,
writes ignored), RC (read, a write clears) or WO (write only, reads return 0).

.. list-table::
   :header-rows: 1
   :widths: 20 12 8 44 16

   * - addr
     - name
     - access
     - bits
     - reset
   * - ch * 8 + 0
     - CH_CTRL
     - RW
     - [0] enable, [7:4] baseline shift sh (used as clamp(value, 1, 8))
     - 0x0000_0040
   * - ch * 8 + 1
     - CH_THR
     - RW
     - [9:0] threshold U=(10,10,0)
     - 0x0000_0014
   * - ch * 8 + 2
     - CH_CFD
     - RW
     - [7:0] f U=(8,0,8), [11:8] D (used as clamp(value, 1, 14))
     - 0x0000_0480
   * - ch * 8 + 3
     - CH_WIN
     - RW
     - [2:0] P (0 to 7), [13:8] L (used as clamp(value, 1, 32))
     - 0x0000_1002
   * - ch * 8 + 4
     - CH_LOST
     - RC
     - [15:0] lost count, saturating
     - 0
   * - ch * 8 + 5
     - CH_TMO
     - RC
     - [15:0] timeout count, saturating
     - 0
   * - ch * 8 + 6
     - CH_BASE
     - RO
     - [17:0] baseline B U=(18,10,8)
     - 0
   * - 0x100
     - PART_CTRL
     - RW
     - [2:0] walk_shift
     - 0
   * - 0x101
     - TSC_PRESET
     - RW
     - [31:0] preset of the partition's ``tsc``
     - 0
   * - 0x102
     - TSC_ARM
     - RW
     - [0] preset armed; a write stores bit 0; cleared when applied
     - 0
   * - 0x103
     - TSC
     - RO
     - [31:0] ``tsc`` in the cycle of the read
     - 0
   * - 0x1000 + ch * 256 + bin
     - WALK
     - WO
     - [15:0] walk entry W=(16,3,12) of channel ch, bin 0 to 255
     - not reset

Reads return 0 in bits outside the fields. Writes ignore those bits. A clamped
field (baseline shift, D, L) is stored clamped and reads back the value in use:
CH_CFD written 0xFFFFFFFF reads 0xEFF. Other RW fields read back as written.
The layout of the map is the same at every NCH. Every other address reads 0 and
ignores writes. Among them are the channel addresses with ch >= NCH (0x040 to
0x0FF at NCH = 8) and the WALK addresses with ch >= NCH (0x1800 to 0x1FFF at
NCH = 8). A write to such a WALK address starts no SRAM write and is
acknowledged at once. The walk tables are SRAM and keep their contents through
a reset. An entry whose write a reset cuts is undefined until it is written
again. After power-up they are undefined, and the host writes every entry of
a channel before enabling it.

6.2 Top registers
-----------------

The top is hop 0. The table gives the registers of release 1.3. FIFO_PEAK is
added in release 1.1 by ECO 1 and STATUS[9] SKEW_SAT in release 1.3 by ECO 3.
Release 1.2 changes no register. Every other register, bit and address is that
of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 50 12

   * - addr
     - name
     - access
     - bits
     - reset
   * - 0x000 + ch
     - SKEW
     - RW
     - [15:0] skew of block channel ch = p x NCH + c, W=(16,3,12), for
       ch < 4 x NCH (0x000 to 0x01F); a written 0x8000 is stored as 0x8001
     - 0
   * - 0x040
     - RACC_CTRL
     - RW
     - [3:0] K, a written value above 8 stored as 8, [5:4] G, [8] enable
     - 0
   * - 0x041
     - TSC_PRESET
     - RW
     - [31:0] preset of the top's ``tsc``
     - 0
   * - 0x042
     - TB_START
     - RW
     - [31:0] time-base start
     - 0
   * - 0x043
     - SYNC_ARM
     - RW
     - [0] preset armed, [1] time-base load armed; a write stores both bits;
       each clears when applied
     - 0
   * - 0x044
     - STATUS
     - RO
     - [8:0] event FIFO fill (entries reserved and not yet seen as read,
       0 to 256; an entry is read when ``link`` loads its word into its
       output register, so with ``link_evt_ready`` low the event FIFO and
       ``link`` hold 257 events at a fill of 256), [9] SKEW_SAT U=(1,1,0),
       set by a saturated skew step
       (release 1.3), [31:16] residuals dropped while the enable is 0 or for
       a channel of 4 x NCH or more, saturating; a write clears [31:16],
       keeping a residual dropped in the cycle of the write, and clears [9]
       in the window of section 6.3
     - 0
   * - 0x045
     - FIFO_PEAK
     - RC
     - [8:0] peak event FIFO fill U=(9,9,0), 0 to 256, over the window given
       below; a write clears it (release 1.1)
     - 0

The skew table holds exactly 4 x NCH = 32 entries. The SKEW addresses with
ch >= 4 x NCH, 0x020 to 0x03F, read 0 and ignore writes. Reads and writes
outside the fields and addresses follow the rule of section 6.1. In release
1.0, 0x045 is one of those addresses, so it reads 0 and ignores writes. In
release 1.1 it holds FIFO_PEAK, and no other address changes. STATUS[15:9]
reads 0 in releases 1.0 to 1.2. In release 1.3 bit 9 is SKEW_SAT, bits
[15:10] still read 0, and every other bit and address is that of release 1.2.

FIFO_PEAK gives the largest fill of the event FIFO over a window of ``clk_smp``
cycles, from which the readout sizes the link's bandwidth. The fill of a cycle
is the value of STATUS[8:0] that a read performed in that cycle returns. A read
of FIFO_PEAK performed in cycle r returns the largest fill of cycles w to
r - 2, or 0 when that range is empty, where w is the cycle that performed the
last write to FIFO_PEAK. When no write has been performed since the ``clk_smp``
reset, w is the first cycle after the release, the one that ends at the edge
capturing sample 1 (section 8.4). A write clears the peak whatever its data,
and bits [31:9] read 0.

6.3 SKEW_SAT (release 1.3)
--------------------------

SKEW_SAT, STATUS[9], tells the host that the residual loop has asked for a
skew outside the range of the skew table. A skew step of block channel ch is
performed in the ``clk_smp`` cycle at whose end skew[ch] takes
sat(skew - step), or in which a ring write to SKEW[ch] drops it (section 9).
The step saturates when sext(skew[ch]) - step, W=(25,12,12), lies above
2^15 - 1 or below -(2^15 - 1) raw, that is outside +/-(8 - 2^-12). A
difference of exactly +/-(2^15 - 1) raw is stored as it stands and does not
saturate. The flag does not name the channel. A channel whose saturated step
was stored reads 0x7FFF or 0x8001 in its SKEW register until a later step or
write moves it.

A saturated step sets the flag, and a write to STATUS clears it, whatever the
write data, together with bits [31:16]. A read returns the flag as it stands
in the ``clk_smp`` cycle that performs the read (section 5.4). The flag is
set from the second cycle after the step, and a clearing write keeps the
saturations of its own cycle and of the cycle before. The table gives the
window for a saturated step performed in cycle s and a write to STATUS
performed in cycle w.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - saturated step in cycle s
     - every read performed from cycle s + 2 on returns bit 9 = 1, up to the
       first write to STATUS performed in cycle s + 2 or later; a read in
       cycle s + 1 or earlier does not yet show that step
   * - saturated steps only in cycles up to w - 2
     - cleared by the write: every read from cycle w + 1 on returns 0 until a
       later saturated step sets the flag
   * - saturated step in cycle w - 1
     - kept: every read from cycle w + 1 on returns 1
   * - saturated step in cycle w, none in w - 1
     - kept: a read in cycle w + 1 returns 0, and every read from cycle w + 2
       on returns 1
   * - saturated step dropped by a ring write to SKEW[ch] in its cycle
     - sets the flag as a stored step does, since the flag reports the loop's
       demand and not the value stored
   * - step whose difference is exactly +/-(2^15 - 1) raw, or within it
     - does not set the flag

After a clearing write, a read that returns 1 therefore reports a saturated
step performed in the cycle before the write or later. The ring performs two
accesses to the top's registers more than 5 ``clk_ring`` periods (250 ns)
apart (section 9), so the host can neither read in a chosen cycle after a
step nor place a write against the cycle of a step. The window above is that
of the registers, and the host meets it as its accesses fall.

On a set flag the host widens K (RACC_CTRL[3:0]), so that each step averages
more residuals, or re-centres the skew of the channel at its rail, and then
clears the flag with a write to STATUS. K is changed only while the RACC_CTRL
enable is 0 (specification, section 7.6). The write also clears the count of
dropped residuals, so the host reads STATUS before it writes.

The ``clk_smp`` reset clears SKEW_SAT (section 8.4). The ``clk_link`` and
``clk_ring`` resets leave it as it is. The flag is on no scan chain, and in
scan shift it follows its function (section 10).

7 Streams and time base
=======================

7.1 Event stream
----------------

Each event leaves on ``link_evt_data`` as the event word: [63:58] block channel
p x NCH + c, [57:14] link time U=(44,32,12), [13:0] energy U=(14,14,0).
Partition p's local channel c is block channel p x NCH + c, 0 to 31 at NCH = 8.
The field is 6 bits at every NCH, and its values from 4 x NCH up are never
sent, so at NCH = 8 bit 63 is 0. The link time is T + skew + ``tsc_offset`` *
2^12 modulo 2^44. Every trigger gives exactly one of an event, a timeout count
or a lost count, and every rising edge while the channel is busy a lost count.
Within a time base events leave sorted by (T, partition, channel), out of order
in link time by less than 16 samples, and within the latency bound of 1.30 us
after the crossing sample (specification, sections 8.2 and 8.4). While
``link_evt_valid`` is 0, ``link_evt_data`` holds the last event word taken, and
it is 0 from the ``clk_link`` reset until the first word is taken.

At the partition port, events leave in increasing T, equal T in channel order,
and every event presented after cycle t has T >= ``evt_horizon`` of cycle t
(specification, sections 6.5 and 8.1). ``evt_horizon`` never decreases between
presets. A partition that holds nothing gives the exact idle horizon of the
specification's section 6.5.

``evt_data`` changes only at an edge after which ``evt_valid`` is 1 with a new
event. While ``evt_valid`` is 0 it holds the last event presented, and a
``clk_smp`` reset leaves it as it is. Before the first event after power-up its
value is undefined.

7.2 Residual stream
-------------------

A residual word carries [15:0] the residual W=(16,3,12) and [21:16] the block
channel p x NCH + c. Other bits are ignored. ``link_res_ready`` is 1 while
``rfifo`` holds fewer than 8 words and both the ``clk_link`` and the
``clk_smp`` logic are out of reset. ``racc`` takes one residual each
``clk_smp`` cycle, so ``rfifo`` does not fill in ``func``. Every residual taken
is added to its channel's accumulator, or dropped and counted in STATUS[31:16].
A residual is dropped while RACC_CTRL enable is 0, and at any enable when its
channel field is 4 x NCH or more (32 to 63). A residual for such a channel
never steps or changes a skew or accumulator entry. A write to STATUS clears
the count. A residual dropped in the cycle of that write is kept, so the count
then reads 1. In release 1.3 a step that saturates a skew sets STATUS[9]
(section 6.3).

``link_res_ready`` follows the release of the ``clk_smp`` logic through a
two-stage synchroniser on ``clk_link``. It is 0 while the ``clk_smp`` logic is
in reset, also when that reset lasts alone with ``clk_smp`` stopped, and rises
by the third ``clk_link`` edge after the first ``clk_smp`` edge that follows
the ``clk_smp`` release. When the ``clk_link`` logic is released after the
``clk_smp`` logic, ``link_res_ready`` rises at the second ``clk_link`` edge
after the ``clk_link`` release. It then reads 1 from the fourth ``clk_link``
edge after the clock starts again (or after ``rst_n`` rises) on, and 0 before.

7.3 Sync pulse, presets and time base
-------------------------------------

``sync_in`` is sampled at every ``clk_smp`` edge, and each rising edge of it
acts once. The preset and the time-base load act at the edge SYNC_LAT = 3 after
the first edge that samples it high, in the top and all partitions at once
(specification, section 7.3). A ``tsc`` preset:

1. disable every channel (CH_CTRL enable 0);
2. wait 2,000 ``clk_smp`` cycles with ``link_evt_ready`` high, by which time
   every pulse has ended (at most AGE_MAX + 1 cycles after its crossing) and
   every event has left the link (1.30 us);
3. write the same value to TSC_PRESET in the top and in every partition, and
   set TSC_ARM in every partition and SYNC_ARM[0] in the top;
4. raise ``sync_in`` for at least one cycle.

A time-base load needs only TB_START, SYNC_ARM[1] and a ``sync_in`` pulse, and
may be made under full traffic. ``tsc_offset`` then takes TB_START - tsc(new),
so a crossing at the load edge has a link time near TB_START.

8 Resets
========

8.1 Domains
-----------

``rst_n`` asserts the reset of every domain at once and asynchronously, through
the reset synchronisers and the ``clk_smp`` reset stages to the partitions. Each
domain leaves reset on its own clock as the specification's section 10.1 states.
A domain whose clock does not run stays in reset until its clock has given the
edges of its release, so one domain can be in reset while the others run.

In a partition, ``rst_n`` (the ``clk_ring`` logic) and ``rst_smp_n`` (the
``clk_smp`` logic) are separate inputs, and either may be asserted alone.

8.2 Minimum length
------------------

Every reset input is held low for at least 20 ns: ``rst_n`` of the top, and
``rst_n`` and ``rst_smp_n`` of a partition. No clock needs to run during
the reset. Every control flop, pipeline valid bit, synchroniser and both sides
of every handshake and FIFO pointer pair are cleared by the asynchronous
assertion, so the length only has to carry the pulse through the reset tree to
every reset pin at the slow corner. 20 ns covers that tree (estimate, several
times its insertion delay) and the flops' minimum pulse width.

8.3 Ports while one domain is in reset
--------------------------------------

The table gives what each port does while one domain is in reset and the others
run. No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - domain in reset
     - ports
   * - ``clk_smp``
     - ``clk_adc`` keeps running, since it follows ``clk_smp`` in every state.
       Samples and ``sync_in`` are ignored and ``tsc`` is 0. ``evt_valid`` is 0
       and ``evt_horizon`` is 0xFFFFFFCE000. The event FIFO is empty, so
       ``link_evt_valid`` is 0. ``link_res_ready`` is 0. A ring request to any
       node waits in that node and is done after the release; a write is then
       applied to the registers as they stand after the reset.
   * - ``clk_link``
     - ``link_evt_valid`` and ``link_res_ready`` are 0. The ``clk_smp`` side goes
       on writing events into the event FIFO. They leave in order once the
       ``clk_link`` logic is released. When 256 are reserved the merger stops,
       and the back-pressure of the specification's section 9.4 follows, with
       discarded events counted as lost.
   * - ``clk_ring``
     - ``ring_out`` sends idle words (all 0) and ``ring_in`` is ignored. An
       access that a node held is lost without a response; if it had reached
       the ``clk_smp`` side, a write is still applied there. The host repeats
       it after the release. Every other port works as normal.

At the top all domains enter reset together, so a domain is in reset alone only
while its clock is stopped or has not yet given its release edges. After
``rst_n`` rises, the host waits 4 ``clk_ring`` cycles before the first ring
request, since the nodes of the top and the partitions may leave reset one edge
apart.

In a partition alone, ``rst_smp_n`` low gives the ``clk_smp`` row for the
partition's ports (``evt_valid`` 0, ``evt_horizon`` at its reset value, ring
requests waiting), and ``rst_n`` low gives the ``clk_ring`` row.

A write that the node has taken when the ``clk_smp`` reset falls may be done
again after the release. The node drops its request level at the ``clk_ring``
edge that registers the response. If the first ``clk_smp`` edge after the
release comes before that edge, the synchroniser takes the level, and the write
is done after the release, also when it was done before the reset. If that
``clk_smp`` edge comes later, the write is not done again. Either way the
registers end with the written value or with their reset value, as a read then
shows.

8.4 First access after a reset
------------------------------

Every port works from the first cycle after its domain's release. The sample
captured at the first ``clk_smp`` edge after the release is sample 1. A ring
access that waited in a partition's node through a ``clk_smp`` reset reaches the
second synchroniser stage in cycle 2 after the release, is captured at edge 3
and is done in cycle 3 (section 5.4), so a TSC read that waited returns 3. A ring
word present at ``ring_in`` in the first ``clk_ring`` cycle after the release
is taken. A residual offered in the first ``clk_link`` cycle with
``link_res_ready`` high is taken. After a ``clk_smp`` reset every channel is
disabled, every register holds its reset value and the walk tables keep their
contents, apart from an entry whose write the reset cut (section 6.1).

The ``clk_smp`` reset clears FIFO_PEAK in release 1.1, also when it comes alone
in mid-traffic, and the peak reached before it is lost. The event FIFO is empty
at the release, and FIFO_PEAK's window starts in the first cycle after it
(section 6.2). A read in either of the first two cycles after the release
returns 0, and every read returns 0 until the second cycle after the fill first
rises above 0. The ring cannot reach those two cycles, since its first access
after the release waits for the crossing's two synchroniser stages and the
capture (section 5.4). A FIFO_PEAK read or write that waited in the top's node
during the reset is performed after the release, as section 8.3 states.

The ``clk_smp`` reset clears SKEW_SAT in release 1.3, also when it comes alone
in mid-traffic, and a saturation seen before it is lost. A read performed in
the first cycle after the release returns bit 9 = 0, although the ring cannot
reach that cycle, as stated above for FIFO_PEAK. A saturated step performed in
that first cycle would show in reads from the third cycle after the release on,
as from any cycle s (section 6.3), but RACC_CTRL resets with its enable at 0,
so the loop makes no step until the host sets the enable. Every STATUS read
after the reset therefore returns bit 9 = 0 up to the second cycle after the
first saturated step that follows the enable. A STATUS write that waited in the top's node during the reset is
performed after the release and clears the flag as any write does. The
``clk_link`` and ``clk_ring`` resets alone leave SKEW_SAT as it is. A STATUS
write whose node is reset by ``clk_ring`` after the access reached the
``clk_smp`` side still clears it (section 8.3).

9 Where requests meet
=====================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - ring write to SKEW[ch] in the cycle ``racc`` steps ch
     - the write wins; the step is dropped; the accumulator and count of ch
       clear as after a step
   * - write or step of SKEW[ch] while an event of ch is in the skew stage
     - the event takes the value held in the cycle in which it stands in the
       merge register; events in the merge register before the write's
       ``clk_smp`` edge take the old value, later ones the new; the order
       between the write and events around its arrival is free
   * - walk table write in a cycle an event reads that SRAM
     - the read wins; the write waits for the first cycle without a read of that
       SRAM (at most 4 cycles); no event waits or is lost
   * - walk table write to the entry an event of that channel and bin uses
     - an event read before the write takes the old entry, after it the new;
       events whose walk read falls between the request reaching the
       ``clk_smp`` side and the response may take either
   * - rising edge while the channel is busy
     - lost count + 1; no trigger
   * - pending request reaches AGE_MAX
     - discarded at the end of that cycle, lost count + 1; it is never granted
       at age 960
   * - two released requests of equal age
     - the lower channel is granted first
   * - ``sq`` without room for another event
     - ``arb`` grants nothing; requests age and are discarded at AGE_MAX
   * - event FIFO full (256 reserved)
     - ``mrg`` retires nothing; the input queues and ``sq`` fill and
       ``evt_ready`` falls
   * - events of equal T on two streams
     - the lower partition first, also when the lower partition's event is
       not yet at its queue's head: the merger retires the smallest
       (T, partition) pair, and a head passes a lower partition's horizon only
       when its T is strictly before it
   * - ``sync_in`` with events in flight, time-base load
     - events that reach the merge register after the load edge carry the new
       base, earlier ones the old; no event is lost or reordered in T
   * - ``sync_in`` with events in flight, ``tsc`` preset
     - outside the procedure of section 7.3: no event is duplicated or lost
       without a count,
       held requests keep their age and so move with ``tsc``, events already in
       ``sq`` or the top's queues keep their T and wait until the new horizon
       passes it; the order between those and later events is free, and the
       latency bound does not hold until the block is empty
   * - ring write to an arm or preset register at the load edge
     - the load uses the values held before the edge; the write stands after it,
       so a written arm stays set
   * - ring write clearing CH_LOST, CH_TMO or STATUS in the cycle of an increment
     - the counter holds that cycle's increments
   * - ring write to STATUS in cycle w with saturated steps in cycles w - 2,
       w - 1 or w (release 1.3)
     - the saturation of w - 2 is cleared, and those of w - 1 and w are kept:
       SKEW_SAT reads 1 from cycle w + 1 on after a step in w - 1, and from
       cycle w + 2 on after a step in w (section 6.3)
   * - ring write to SKEW[ch] in the cycle of a saturated step of ch
       (release 1.3)
     - the write wins and the step is dropped, as for any step; the step
       still sets SKEW_SAT (section 6.3)
   * - read of STATUS in cycle s + 1 or s + 2 after a saturated step in
       cycle s (release 1.3)
     - cycle s + 1 does not show the step, cycle s + 2 returns bit 9 = 1; the
       ring cannot choose either cycle (section 6.3)
   * - ring write to FIFO_PEAK in the cycle w of a new peak fill (release 1.1)
     - the peak clears and the new peak is kept, since the fill of cycle w is
       the first of the new window (section 6.2); every read from cycle w + 2
       on returns at least that fill, and the peak of the cycles before w is
       lost
   * - read of FIFO_PEAK in cycle w + 1 or w + 2 after a write in cycle w
     - cycle w + 1 returns 0, cycle w + 2 the fill of cycle w; the ring reaches
       neither, because the host keeps one request on the ring and a response
       passes the four partition nodes and the output register before it
       leaves ``ring_out``, so two accesses to the top's registers are
       performed more than 5 ``clk_ring`` periods (250 ns) apart
   * - read of FIFO_PEAK in the first two cycles after the ``clk_smp`` reset,
       and that reset alone in mid-traffic
     - section 8.4
   * - FIFO_PEAK with the event FIFO empty (fill 0) or full (fill 256)
     - a window whose fill is 0 in every cycle returns 0; a window that holds
       a cycle with 256 entries reserved returns 256 (0x0000_0100) from the
       read two cycles later up to the next write or reset; the fill never
       exceeds 256, so the 9-bit field needs no saturation
   * - configuration write to a busy channel
     - takes effect at its edge; that pulse's event fields are unspecified, its
       count and end rules hold
   * - disabling a busy channel
     - the pulse runs to its end and its event is delivered; the baseline then
       updates on every sample, so that event's fields are unspecified
   * - ring request while the node holds an access
     - the request is dropped (the host keeps one request on the ring)
   * - residual while RACC_CTRL enable is 0
     - dropped and counted in STATUS
   * - residual with channel field 4 x NCH or more (32 to 63)
     - dropped and counted in STATUS, in the same count; no skew or accumulator
       entry changes
   * - ring write to a SKEW address 0x020 to 0x03F, or to a channel register
       or WALK address of a channel NCH or above
     - ignored; a read returns 0; a WALK write is acknowledged at once
   * - reset of one domain during an access or transfer
     - section 8.3

10 Modes
========

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` every clock runs
at 25 MHz, ``scan_en`` is 1 and opens every clock gate, ``test_mode`` is 1 and
``rst_n`` drives every reset directly, and ``clk_adc[3:0]`` forward the 25 MHz
``clk_smp``. The scan chains run from ``scan_in`` to ``scan_out`` bit for bit.

In release 1.3 the two registers behind SKEW_SAT, the saturation pulse and the
flag, are on no scan chain, and the chains are those of release 1.2. A scan
pattern neither loads nor observes them. In ``shift`` they take their
functional next state at each ``clk_smp`` edge, and the scan flops behind that
logic change as the chains shift, so shifting can set or clear the flag.
After scan test SKEW_SAT is unspecified until the ``clk_smp`` reset or a
write to STATUS.
