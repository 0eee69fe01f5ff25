===============================================================
signoff-clean-7: make signoff from a clean clone of release 1.5
===============================================================

Run: ``git clone`` of commit 0c780ec (release 1.5) into an empty folder,
then ``make signoff`` with ``SIGNOFF_JOBS=8``, an empty HOME and no build
reused. It took 4,586 s and ended with exit status 0. The machine
also ran ``.ci/run`` on another clean clone of the same commit for the first
27 minutes.

Two earlier clean runs, of commits 38010d2 and c1b1a68, stopped: the first at
ECO 4's cone, whose folder no rule had made (339 s; CI beside it was stopped
too), the second at the partition's sign-off run, which read the released
cases and found no synthesis of the patched RTL, since ``eco4-part-final``
built neither (1,362 s). CI's clean clone of c1b1a68 passed 56 steps and
failed the final proofs of both ECO 4 levels, which found no synthesis hints.
Commits c1b1a68 and 0c780ec mend the rules; the layouts are unchanged.

The run rebuilt both levels of release 1.0 from synthesis to GDS, checked
them against the signed-off files, applied ECOs 1 to 4, ran ``signoff run``
on ``tpe_part_eco4`` and on ``tpe_top_eco4``, then ``make own-checks handoff
eco4-paths TOP_LEVEL=tpe_top_eco4 PART_LEVEL=tpe_part_eco4``.

- Releases 1.0 to 1.3 rebuilt as signed off (``eco1: release 1.0 rebuilt as
  signed off`` to ``eco4: release 1.3 rebuilt as signed off``).
- ECO 4's partition DEF and GDS equal those of run eco-4 byte for byte
  (sha256 f27042f8 and c143e73d), as in CI's clean clone; the top's DEF is
  release 1.3's (1cde82ed) and its GDS that of run eco-4 (aea6b8cd).
- ``signoff run signoff/tpe_part_eco4.toml -j 8``: SIGNOFF PASS, 30 checks.
- ``signoff run signoff/tpe_top_eco4.toml -j 8``: SIGNOFF PASS, 30 checks
  (frozen not applicable: the configuration has no frozen table).
  ``lock`` is not applicable without the lock folder beside the clone.
- The own checks pass with the figures of run eco-4: floorplan and scan
  targets (partition utilization 62.74% at the start of placement), scan
  flush of 7 and 36 chains (4,898 and 23,946 flops), clock figures at three
  corners (trunk spread 0.029 ns at slow), composed drop, flat timing in both
  modes, and the shift views against flat timing (worst 0.003 ns within
  0.010 ns), gated share 91.2% with the two used spare flops counted as
  ungated, spare coverage of both levels (986 spares, 10 used), 0 antenna
  items on both GDS in the strict deck, and the baseline paths of ``make
  eco4-paths``, line for line those of run eco-4.
- ``make handoff`` wrote 35 views, 12 of them Liberty and 6 of those of the
  shift mode, and the manifest, which names commit 0c780ec with a clean
  checkout; the read-back passed in the functional and the shift views of
  both levels.

``.ci/run`` on a clean clone of the same commit, empty HOME: 58 passed, 0
failed, in 1,593 s, beside this run. ECO 4's partition came out byte for
byte there too.
