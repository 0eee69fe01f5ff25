===============================================================
signoff-clean-6: make signoff from a clean clone of release 1.4
===============================================================

Run: ``git clone`` of commit 6aada5a (release 1.4) into an empty folder,
then ``make signoff`` with ``SIGNOFF_JOBS=8``, an empty HOME and no build
reused. It took 5,687 s and ended with exit status 0. The machine
also ran ``.ci/run`` on another clean clone of the same commit for the first
30 minutes, so both took longer than alone (run signoff-clean-5 took
4,151 s).

The run rebuilt both levels of release 1.0 from synthesis to GDS, checked
them against the signed-off files, applied ECOs 1 to 3, ran ``signoff run``
on ``tpe_part_eco2`` and on ``tpe_top_eco3``, then ``make own-checks handoff
eco3-paths TOP_LEVEL=tpe_top_eco3 PART_LEVEL=tpe_part_eco2``.

- Releases 1.0 to 1.2 rebuilt as signed off (``eco1: release 1.0 rebuilt as
  signed off``, ``eco2: release 1.1 rebuilt as signed off``, ``eco3: release
  1.2 rebuilt as signed off``).
- ECO 3's top DEF and GDS equal those of run eco-3 byte for byte (sha256
  1cde82ed and 3f4a20a4), and the partition's DEF that of run eco-2
  (29c2b5fd).
- ``signoff run signoff/tpe_part_eco2.toml -j 8``: SIGNOFF PASS, 30 checks.
- ``signoff run signoff/tpe_top_eco3.toml -j 8``: SIGNOFF PASS, 31 checks.
  ``lock`` is not applicable without the lock folder beside the clone.
- The own checks pass with the figures of run eco-3: floorplan and scan
  targets (partition utilization 62.74% at the start of placement), scan
  flush of 7 and 36 chains (4,898 and 23,946 flops), clock figures at three
  corners (trunk latencies 1.844 to 1.873 ns at slow, spread 0.029 ns; every
  gate enable met at both corners), composed drop 0.246% at worst (VSS of
  u_part2), flat timing in both modes, the shift views against flat timing
  (the same table as run release-1.4, worst 0.007 ns within 0.010 ns), gated
  share 91.2% with the two used spare flops counted as ungated, spare
  coverage (partition 233.3 um, inv), 0 antenna items on both GDS in the
  strict deck (the top's took about 20 minutes), and the changed paths of
  ``make eco3-paths``, line for line those of run eco-3.
- ``make handoff`` wrote 36 views, 12 of them Liberty and 6 of those of the
  shift mode, and the manifest, which names commit 6aada5a with a clean
  checkout and both sign-off runs PASS; the read-back passed in the
  functional and the shift views of both levels.

``.ci/run`` on a clean clone of the same commit, empty HOME, ``CI=true``:
44 passed, 0 failed, in 1,807 s, beside this run. Its longest chain was
the three mutant runs of the top's RTLs (870 to 1,001 s each at 3 threads),
of which ``mutants-tpe_top`` started at 938 s, when the thread budget freed.
ECO 3's layout came out byte for byte there too.
