===============================================================
signoff-clean-4: make signoff from a clean clone of release 1.2
===============================================================

Run: ``git clone`` of commit 874068a (release 1.2) into an empty folder,
then ``make signoff`` with ``SIGNOFF_JOBS=8``, an empty HOME and no build
reused. It took 4,246 s and ended with exit status 0. The machine also ran
the top's release sign-off run of run eco-2 and a strict antenna check for
its first 20 minutes.

The run rebuilt both levels of release 1.0 from synthesis to GDS, checked
them against the signed-off files, applied ECO 1 to the top and checked it
against run eco-1's DEF, applied ECO 2 to both levels, ran ``signoff run``
on ``tpe_part_eco2`` and on ``tpe_top_eco2``, then ``make own-checks handoff
TOP_LEVEL=tpe_top_eco2 PART_LEVEL=tpe_part_eco2``.

- Release 1.0 and release 1.1 rebuilt as signed off (``eco1: release 1.0
  rebuilt as signed off``, ``eco2: release 1.1 rebuilt as signed off``).
- ECO 2's partition DEF, GDS, abstract and Liberty views and its top DEF and
  GDS equal those of run eco-2 byte for byte; the partition's abstract
  equals release 1.0's, and both DEFs read anew by OpenROAD extract every
  net whole (31,993 and 25,718 nets).
- ``signoff run signoff/tpe_part_eco2.toml -j 8``: SIGNOFF PASS, 30 checks.
- ``signoff run signoff/tpe_top_eco2.toml -j 8``: SIGNOFF PASS, 31 checks.
  The 92 and 111 figures of the two runs equal those of run eco-2's record
  runs one for one, apart from the bench's simulation time. ``lock`` is not
  applicable without the lock folder beside the clone.
- The own checks pass with the figures of run eco-2: floorplan and scan
  targets (the partition's utilization 62.74% on release 1.0's floorplan),
  scan flush of 7 and 36 chains (4,898 and 23,946 flops), clock figures at
  three corners (flat, slow: insertion 3.888 ns, skew 0.618 ns across
  clk_smp and 0.396 ns inside each partition, trunk spread 0.029 ns, ADC
  offsets 0.123 to 0.126 ns), composed drop 0.246% at worst, flat timing
  (setup +0.135 ns, hold +0.044 ns), gated share 91.2%, spare coverage
  233.3 um (partition) and 243.5 um (top), and 0 antenna items on both GDS.
- ``make handoff`` wrote the 29 views, the spare-cell report among them, and
  the manifest, which names commit 874068a with a clean checkout and both
  sign-off runs PASS; the read-back passed.

The figures of the README and of ``reports/tpe_part_eco2/`` and
``reports/tpe_top_eco2/`` stand as written: each one that this run measured
came out the same. The commits after 874068a change documents, the spares
step's comments and code layout, a prerequisite of the DEF extraction check,
the partition's GDS rule (one macro for both partitions) and the CI runner;
CI on a clean clone of 0bb8130 rebuilt the layouts of releases 1.0 to 1.2 byte
for byte.
