===============================================================
signoff-clean-3: make signoff from a clean clone of release 1.1
===============================================================

Run: ``git clone`` of commit 88e67c3 (release 1.1) into an empty folder,
then ``make signoff`` with ``SIGNOFF_JOBS=8``, an empty HOME and no build
reused. It took 4,146 s and ended with exit status 0.

The run rebuilt both levels of release 1.0 from synthesis to GDS, checked
them against the signed-off files, applied ECO 1 to the top, ran ``signoff
run`` on ``tpe_part`` and on ``tpe_top_eco1``, then ``make own-checks handoff
eco1-paths TOP_LEVEL=tpe_top_eco1``.

- The rebuilt top's ``final.def`` and the partition's DEF, GDS, abstract and
  three Liberty views equal those that release 1.0 signed off (``eco1:
  release 1.0 rebuilt as signed off``).
- The ECO found the same cone (18 registers, 96 gates, 9 pins rewired), and
  its ``final.def`` and ``final.gds`` equal those of run eco-1 byte for byte.
- ``signoff run signoff/tpe_part.toml -j 8``: SIGNOFF PASS, 29 checks.
- ``signoff run signoff/tpe_top_eco1.toml -j 8``: SIGNOFF PASS, 31 checks,
  the record check among them. Its 111 figures equal those of the record run
  of run eco-1 one for one, apart from the bench's simulation time; so do the
  partition's 87 against its release run. Item for item the checks differ
  only where a plain run differs from a release run: ``lock`` is not
  applicable without the lock folder beside the clone, and the DRC deck ran
  its 862 rules (the kit's extra rules among them, clean), which the release
  run leaves out.
- The own checks pass with the figures of run eco-1: floorplan and scan
  targets (chain 0 holds 664 flops with the 18 new ones), scan flush of 7 and
  36 chains (4,898 and 23,946 flops), clock figures at three corners (flat,
  slow: insertion 3.888 ns, skew 0.618 ns across clk_smp and 0.396 ns inside
  each partition, trunk spread 0.029 ns, ADC offsets 0.123 to 0.126 ns),
  composed drop 0.246% at worst, flat timing (setup +0.135 ns, hold
  +0.044 ns), gated share 91.2%, and 0 antenna items on both GDS.
- ``make handoff`` wrote the 28 views and the manifest, which names commit
  88e67c3 with a clean checkout and both sign-off runs PASS; the read-back
  passed. ``make eco1-paths`` gave the figures of the run record eco-1.

The figures of the README and of ``reports/tpe_top_eco1/`` stand as written:
each one that this run measured came out the same.
