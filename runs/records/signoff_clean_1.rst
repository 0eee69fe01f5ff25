=====================================================
signoff-clean-1: make signoff from a clean clone
=====================================================

Run: ``git clone`` of commit 845db12 into an empty folder, then ``make
signoff`` with ``SIGNOFF_JOBS=8`` and no build reused. It took 2,352 s and
ended with exit status 0.

The run built both levels from synthesis to GDS, ran ``signoff run`` on each
level, then ``make own-checks gate-share handoff``.

- ``signoff run signoff/tpe_part.toml -j 8``: SIGNOFF PASS, 29 checks.
- ``signoff run signoff/tpe_top.toml -j 8``: SIGNOFF PASS, 30 checks.
- The partition's and the top's ``final.def`` and the top's ``final.gds``
  equal those of runs part-layout-3 and top-layout-5 byte for byte.
- Both sign-off reports give the figures of ``reports/tpe_part/signoff.txt``
  and ``reports/tpe_top/signoff.txt`` item for item: slacks, worst paths,
  clock figures, drop, coverage and mutants. Only the check ``lock`` (not
  applicable without ``--record``) and ``record`` differ.
- The own checks pass with the figures that the README gives: floorplan and
  scan targets, scan flush of 7 and 36 chains, clock figures, composed drop
  (0.244% at worst), flat timing (setup +0.080 ns, hold +0.039 ns), gate
  share (91.3%).

The check ``antenna-strict`` joined ``own-checks`` after this run (commit
fa3281e). ``make antenna-strict`` on the same build took 1,167 s at 8
threads and passed: 0 items on the partition's GDS and 0 items on the
top's GDS, partitions included. Its first call failed on a missing report,
since the kit's deck resolves a relative report path from the GDS's folder;
the script now passes absolute paths. Two probes on the partition's GDS
showed the check's reach: as built it gave 0 items, and with its two
antenna diodes deleted it gave 12 (Ant.b on Metal5, TopMetal1 and
TopMetal2, 4 each).
