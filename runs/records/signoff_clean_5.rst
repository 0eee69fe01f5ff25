===============================================================
signoff-clean-5: make signoff from a clean clone of release 1.3
===============================================================

Run: ``git clone`` of commit c6f537c (release 1.3) into an empty folder,
then ``make signoff`` with ``SIGNOFF_JOBS=8``, an empty HOME and no build
reused. It took 4,151 s and ended with exit status 0. The machine
also ran CI on another clean clone of the same commit for the first 21 minutes.

The run rebuilt both levels of release 1.0 from synthesis to GDS, checked
them against the signed-off files, applied ECO 1 to the top and checked it
against run eco-1's DEF, applied ECO 2 to both levels, checked release 1.2's
top DEF and GDS and the partition's files against run eco-2's, applied ECO 3
to 1.2's top, ran ``signoff run`` on ``tpe_part_eco2`` and on
``tpe_top_eco3``, then ``make own-checks handoff eco3-paths
TOP_LEVEL=tpe_top_eco3 PART_LEVEL=tpe_part_eco2``.

- Releases 1.0 to 1.2 rebuilt as signed off (``eco1: release 1.0 rebuilt as
  signed off``, ``eco2: release 1.1 rebuilt as signed off``, ``eco3: release
  1.2 rebuilt as signed off``).
- ECO 3's top DEF and GDS equal those of run eco-3 byte for byte (sha256
  1cde82ed and 3f4a20a4), and its final netlist is proved equal to the
  patched RTL.
- ``signoff run signoff/tpe_part_eco2.toml -j 8``: SIGNOFF PASS, 30 checks.
- ``signoff run signoff/tpe_top_eco3.toml -j 8``: SIGNOFF PASS, 31 checks.
  The 92 and 111 figures of the two runs equal those of the record runs of
  runs eco-2 and eco-3 one for one, apart from the bench's simulation time.
  ``lock`` is not applicable without the lock folder beside the clone.
- The own checks pass with the figures of run eco-3: floorplan and scan
  targets, with the two used spare flops listed as not scanned, scan flush
  of 7 and 36 chains (4,898 and 23,946 flops), clock figures at three
  corners (flat, slow: insertion 3.888 ns, skew 0.618 ns across clk_smp and
  0.396 ns inside each partition, trunk spread 0.029 ns, ADC offsets 0.123
  to 0.126 ns), composed drop 0.246% at worst, flat timing (setup
  +0.138 ns, hold +0.044 ns), gated share 91.2%, spare coverage with the 10
  used spares listed (unused spares: 320.3 um at worst, nand2; partition
  233.3 um), 0 antenna items on both GDS, and the changed paths' timing of
  ``make eco3-paths`` as in run eco-3.
- ``make handoff`` wrote the 30 views, the mask report and the spare-cell
  report among them, and the manifest, which names commit c6f537c with a
  clean checkout and both sign-off runs PASS; the read-back passed.

The figures of the README and of ``reports/tpe_top_eco3/`` stand as written:
each one that this run measured came out the same. CI on a clean clone of
the same commit passed its 44 steps in 1,278 s beside this run, and rebuilt
ECO 3's layout byte for byte.
