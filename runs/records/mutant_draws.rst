==============================================================
mutant-draws: further draws of mutants and the better tests
==============================================================

Release 1.4 ran sign-off's mutant check at seeds 2 to 5 on the released
partition (``tpe_part``, released RTL and bench) and on the top after ECO 3
(``tpe_top_eco3``, the patched RTL and bench that ``make eco3-src`` writes).
Each draw takes 30 mutants over all modules and 20 more in control logic, and
passes at 26 and 14 caught. A mutant that hangs a run counts as caught. One
that a proof shows to change no output, or that the rule sets aside (a RAM's
idle pins, or scan mode), is redrawn. ``make mutants-LEVEL-drawN`` runs one
draw with its own output folder (``build/signoff/drawN_LEVEL``), outside CI.

The draws before the change ran on the benches of release 1.3 (commit
7b6c355), the draws after it on the benches of commit bc2672e. The RTL, the
draws and the sign-off configurations did not change.

1 Results
=========

The table gives each draw's catches before and after, of 30 over all modules
and of 20 in control logic.

============  ======  ==============  ==============  ==========
level         seed    before          after           bars
============  ======  ==============  ==============  ==========
tpe_part      2       29, 18          30, 18          pass, pass
tpe_part      3       27, 18          29, 18          pass, pass
tpe_part      4       23, 20          27, 20          fail, pass
tpe_part      5       26, 18          29, 18          pass, pass
tpe_top_eco3  2       27, 16          27, 17          pass, pass
tpe_top_eco3  3       22, 19          26, 19          fail, pass
tpe_top_eco3  4       25, 18          27, 19          fail, pass
tpe_top_eco3  5       23, 19          29, 19          fail, pass
============  ======  ==============  ==============  ==========

Sign-off's own draw (seed 1) and coverage of every configuration still pass
on the new benches: ``tpe_part`` 28 of 30 and 20 of 20, 100% of lines and
branches; ``tpe_top``, ``tpe_top_eco1`` and ``tpe_top_eco3`` 28 of 30 and 19
of 20 each, 99.51 to 99.52% of lines and 99.38 to 99.40% of branches. The
survivors of those draws are the five of release 1.0 (specification, section
14.3).

2 Partition
===========

The partition bench gained checks in every run and closing cases in five
runs (specification, section 14.1). The table gives each survivor of the
draws before the change, its mutant, and the check that now catches it.
Each answered mutant was rebuilt from its draw and failed the new bench.

=====  ======  ===============================================  ==========================================
seed   number  mutant                                           caught by
=====  ======  ===============================================  ==========================================
2      13      ``!enable`` stuck at 0 in ``u_trig.armed``       ``baseline`` closing: every channel
               (channel 4)                                      enabled above threshold, CH_TMO >= 1
3      17      ``u_cap.x`` of channel 1 not reset               ``reset_smp`` closing: CH_BASE of every
                                                                channel after a reset with samples at 700
3      19      ``u_regs.preset[12]`` stuck at 0 in ``tsc``      ``wrap`` closing: presets that set every
                                                                bit, idle horizon checked each cycle
4      11      channel 0's age bit 2 inverted in the            ``backpressure`` closing: two channels
               compare with channel 3 in ``arb``                waiting behind a full queue, one grant
4      13      ``u_xing.u_req_sync.meta`` not reset             the read after a write and a reset,
                                                                judged from the first ``clk_smp`` edge;
                                                                TSC read through a reset returns 3
4      16      ``u_horizon.bound_age`` not reset                idle horizon exact in the 32 cycles after
                                                                every release; a reset with the clock
                                                                held while old requests are held
4      25      ``wr_shift[1]`` stuck at 0 in the clamp          ``registers`` closing: every value of
                                                                shift, D and L read back clamped
5      11      channel 0's ``enable`` stuck at 1 in the lost    per-channel accounting; disabled waiting
               count                                            channels pulsed again count nothing
5      19      ``u_cap.x`` of channel 7 not reset               as seed 3, mutant 17
5      24      ``ahead[8]`` stuck at 1 in entry 8's load        ``backpressure`` closing: pop and insert
                                                                in one cycle with ten events held
=====  ======  ===============================================  ==========================================

Eleven survivors stay. Their reasons stand in the specification, section 18.3:
entry 11 of the sorting queue (seed 2 mutant 92, seed 3 mutant 93, seed 4
mutant 7, seed 5 mutant 22), which is never written at NCH = 8; the held
address's ``take`` stuck at 1 (seed 2, 103); a horizon constant bit (seed 3,
10); three clock enables held on (seed 3, 107; seed 4, 18; seed 5, 100); the
held write data's reset (seed 4, 14); the acknowledge's reset (seed 5, 103).
These reasons rest on the argument and a probe of the twelve runs, not on a
proof.

The twelve runs take 5.6 s of simulation together. The runs with closing
cases end at 50,913 cycles (``backpressure``), 15,699 (``baseline``),
398,922 (``registers``), 35,022 (``reset_smp``) and 12,247 (``wrap``).

3 Top
=====

The top bench gained checks in every run and cases in ``workload``,
``order``, ``resets`` and ``ring`` (specification, section 14.1), and ECO 1's
and ECO 3's bench patches were renewed against it; each applies without
offset. The table gives each survivor of the draws before the change that a
check now catches. Each answered mutant was rebuilt from its draw and failed
the new bench, and the unmutated design passed every run of ``tpe_top``,
``tpe_top_eco1`` and ``tpe_top_eco3``.

=====  ======  ===============================================  ==========================================
seed   number  mutant                                           caught by
=====  ======  ===============================================  ==========================================
2      16      ``u_efifo.g_wr_sync[8].u_sync.q`` not reset      ``workload``: a reset with every clock
                                                                stopped and ``test_mode`` high after 256
                                                                to 511 events; no event may follow
2      107     CH_TMO clear decode stuck at 0                   ``ring``: CH_TMO of all 32 channels read
                                                                after the edge pulses
3      7       ``u_div.lead_valid`` stuck at 1                  ``ring``: six pulses without a crossing,
                                                                then one pulse within 1.30 us
3      24      ``u_trig`` armed enable inverted                 ``ring``: pedestal timeouts against the
                                                                baseline rule
3      26      ``u_rfifo.smp_alive`` not reset                  ``resets``: the ``clk_smp`` logic alone in
                                                                reset, clock stopped, a residual offered
3      30      ``u_cap.x`` not reset                            ``resets``: CH_BASE of every channel after
                                                                a reset with the inputs at 1023
4      12      ``cfg_wr && chan_space`` stuck at 1              ``ring``: CH_CTRL read before each
                                                                pedestal
4      24      ``u_efifo.g_wr_sync[8].u_sync.q`` not reset      as seed 2, mutant 16
4      97      ``u_trig.above_q`` stuck at 0                    ``ring``: CH_LOST of all 32 channels read
                                                                after the pedestals
5      2       ``u_base.run`` enable stuck at 1                 ``ring``: pedestal timeouts
5      7       ``u_rfifo.g_rd_sync[3].u_sync.meta`` inverted    ``link_res_ready`` held at 1 once both
                                                                sides are out of reset, every cycle
5      18      hop bit of ``u_part0``'s ring node stuck at 1    ``ring``: a read passing a node that
                                                                holds a write
5      20      ``hit_ctrl`` write term inverted                 ``order``: PART_CTRL read back
5      21      ``u_cap.x`` not reset                            as seed 3, mutant 30
5      27      ``u_rst_link.meta`` stuck at 1                   ``link_res_ready`` 0 at the first four
                                                                ``clk_link`` edges after the link reset
=====  ======  ===============================================  ==========================================

One catch was lost. Mutant 2 of seed 2 (``u_part2.hist_wp[3]`` stuck at 1 in
the clock enable of history row 9) was caught on release 1.3's bench by the
place at which one pulse of ``ring`` fell against the history write pointer;
the new steps of ``ring`` moved that pulse, and it survives. Only pulses with
D = 14 read a row old enough to show it. A better test, sixteen pulses of the
template that crosses last on channel 0 of each partition, one at each phase
of the pointer (about 2,000 cycles), was found and not added in this release.

Shortening the random traffic at skew 0 in ``order`` from 40,000 to 8,000
cycles let mutant 28 of seed 2 (the merger's ``b - a`` with bit 7 of
partition 3's head T stuck at 0) survive: at 16,000 cycles the mutated bench
gave no error, at 24,000 three and at 40,000 six. The run keeps 24,000
cycles. The draws of section 1 are those of the bench at 24,000.

The survivors that stay are listed in the specification, section 18.3, with
their reasons.

The bench's runs took 35.5 s in sign-off's count in release 1.3's run and
45 to 52 s in this release's runs (``the runs took N s in all``, a note, not a
failure). The machine's speed varied by about 20% over the hours of these runs: run
side by side as sign-off runs them, release 1.3's bench took 53 to 57 s and
release 1.4's, with the shorter ``wrap`` and ``order``, 38 to 48 s in the same
hour.

4 What failed or was not checked
================================

- The closing cases of the partition bench take their expected values from
  the specification's rules, not from the reference model. Their events are
  checked for order, repeats, horizon and per-channel accounting, not for T
  or energy values.
- The partition's contention case covers the channel pairs (0, 3) and
  (1, 2) alone.
- The top bench checks neither ``scan_out``, which the netlists drive
  with chain data, nor ``clk_adc``, and runs no ``clk_ring`` reset alone.
- The reset with every clock stopped at the end of ``workload`` uses
  ``test_mode`` outside scan shift, which the specification's section 10.2
  now states.
