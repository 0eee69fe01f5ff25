===============================================================
signoff-clean-2: make signoff from a clean clone of release 1.0
===============================================================

Run: ``git clone`` of commit e69acb2 (release 1.0) into an empty folder,
then ``make signoff`` with ``SIGNOFF_JOBS=8``, an empty HOME and no build
reused. It took 3,673 s and ended with exit status 0. A run of ``.ci/run``
on another clean clone of the same commit shared the machine for its first
18 minutes.

The run built both levels from synthesis to GDS, ran ``signoff run`` on each
level, then ``make own-checks handoff``.

- ``signoff run signoff/tpe_part.toml -j 8``: SIGNOFF PASS, 29 checks.
- ``signoff run signoff/tpe_top.toml -j 8``: SIGNOFF PASS, 30 checks.
- The partition's and the top's ``final.def`` and ``final.gds`` equal those
  of runs part-layout-5 and top-layout-7 byte for byte.
- Both reports give the figures of the release runs one for one (87 at the
  partition, 106 at the top), apart from the bench's simulation time. Item
  for item the checks differ only where a plain run differs from a release
  run: ``lock`` is not applicable without the lock folder beside the clone,
  the DRC deck ran 862 rules where the release runs ran 590 (the kit's extra
  rules, clean), and the paths in the texts name the clone's folder.
- The own checks pass with the figures that the README gives: floorplan and
  scan targets, scan flush of 7 and 36 chains (4,898 and 23,928 flops), clock
  figures at three corners (flat, slow: insertion 3.888 ns, skew 0.618 ns
  across clk_smp and 0.396 ns inside each partition, trunk spread 0.029 ns,
  ADC offsets 0.123 to 0.126 ns), composed drop 0.246% at worst, flat timing
  (setup +0.190 ns, hold +0.044 ns), gated share 91.3%, and 0 antenna items on
  both GDS.
- ``make handoff`` wrote the 28 views and the manifest, which names commit
  e69acb2 with a clean checkout and both sign-off runs PASS. The read-back
  passed in all twelve sessions and failed on the abstract without
  ``scan_en``, as it must. 22 of the 28 views equal those built in the
  working build of the release byte for byte; the six SPEF files differ only
  in their ``*DATE`` line.

The figures of the README and of ``reports/`` stand as written: each one
that this run measured came out the same.
