=====================================================
Steinbach-CFD time-pickoff engine: runs
=====================================================

The table lists the layout and sign-off runs that decided something. Each row
names the commit of its inputs and the record that explains it. Slacks are the
worst of the functional mode at the slow corner (setup) and at any corner
(hold), in ns. Overflow is the global router's, DRC the detailed router's
marker count (and the kit's deck where the run had one). Area is the die.
The rows up to top-layout-3 are at NCH = 16; the rows from part-synth-2 on
are at NCH = 8.

.. list-table::
   :header-rows: 1
   :widths: 14 12 16 8 8 8 12 10 12

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (mm2)
   * - part-synth-1
     - 16a5082
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
   * - part-place-1
     - 16a5082
     - placement
     - -0.008
     - -0.008
     - -0.616
     - --
     - --
     - 1.90
   * - part-layout-1
     - a5384da
     - whole sign-off
     - 0.071
     - 0.000
     - 0.056
     - 0 (4,733 over derated)
     - 0 / deck 0
     - 1.90
   * - top-layout-1
     - a5384da
     - quick sign-off
     - -0.985
     - -44.23
     - 0.113
     - 0
     - 0
     - 9.54
   * - top-layout-2
     - 61633ee
     - whole sign-off
     - -0.130
     - -0.192
     - 0.088
     - 0 (645 over derated)
     - 0 / deck in run
     - 9.56
   * - part-layout-2
     - a8b581f
     - whole sign-off
     - 0.140
     - 0.000
     - 0.054
     - 0 (5,724 over derated)
     - 0 / deck 0
     - 1.90
   * - top-layout-3
     - a8b581f
     - whole sign-off
     - 0.095
     - 0.000
     - 0.101
     - 0 (798 over derated)
     - 0 / deck 0
     - 9.56
   * - part-synth-2
     - e55cbf3
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - --
   * - part-layout-3
     - 1792cf4
     - whole sign-off
     - 0.321
     - 0.000
     - 0.052
     - 0 (1,002 over derated)
     - 0 / deck 0
     - 1.05
   * - top-layout-4
     - e55cbf3
     - placement, global route
     - -23.321
     - --
     - --
     - 57,369
     - --
     - 5.70
   * - top-layout-5
     - 297bf29
     - whole sign-off
     - 0.208
     - 0.000
     - 0.068
     - 0 (761 over derated)
     - 0 / deck 0
     - 5.70
   * - signoff-clean-1
     - 845db12
     - make signoff
     - 0.208
     - 0.000
     - 0.068
     - 0 (761 over derated)
     - 0 / deck 0
     - 5.70
   * - part-layout-4
     - f41db90
     - release sign-off
     - 0.289
     - 0.000
     - 0.043
     - 0 (not kept)
     - 0 / deck 0
     - 1.05
   * - top-layout-6
     - f41db90
     - routed, not signed off
     - 0.254
     - 0.000
     - 0.061
     - 0
     - 0 / --
     - 5.70
   * - part-layout-5
     - 64684a8
     - release sign-off
     - 0.289
     - 0.000
     - 0.044
     - 0 (1,169 over derated)
     - 0 / deck 0
     - 1.05
   * - top-layout-7
     - 64684a8
     - release sign-off
     - 0.190
     - 0.000
     - 0.076
     - 0 (666 over derated)
     - 0 / deck 0
     - 5.70
   * - signoff-clean-2
     - e69acb2
     - make signoff
     - 0.190
     - 0.000
     - 0.076
     - 0 (666 over derated)
     - 0 / deck 0
     - 5.70
   * - eco-1
     - 4b79bf8
     - ECO 1, release sign-off
     - 0.136
     - 0.000
     - 0.076
     - 0 (4 over derated)
     - 0 / deck 0
     - 5.70
   * - signoff-clean-3
     - 88e67c3
     - make signoff
     - 0.136
     - 0.000
     - 0.076
     - 0 (4 over derated)
     - 0 / deck 0
     - 5.70
   * - eco-2 (partition)
     - 48cfc41
     - ECO 2, release sign-off
     - 0.289
     - 0.000
     - 0.044
     - 0 (1 over derated)
     - 0 / deck 0
     - 1.05
   * - eco-2 (top)
     - 48cfc41
     - ECO 2, release sign-off
     - 0.136
     - 0.000
     - 0.076
     - 0
     - 0 / deck 0
     - 5.70
   * - signoff-clean-4
     - 874068a
     - make signoff
     - 0.136
     - 0.000
     - 0.076
     - 0
     - 0 / deck 0
     - 5.70
   * - eco-3
     - 38ee265
     - ECO 3, release sign-off
     - 0.139
     - 0.000
     - 0.076
     - 0
     - 0 / deck 0
     - 5.70
   * - signoff-clean-5
     - c6f537c
     - make signoff
     - 0.139
     - 0.000
     - 0.076
     - 0
     - 0 / deck 0
     - 5.70
   * - release-1.4
     - ad836fe
     - release sign-off, layouts of 1.3
     - 0.139
     - 0.000
     - 0.076
     - 0
     - 0 / deck 0
     - 5.70
   * - signoff-clean-6
     - 6aada5a
     - make signoff
     - 0.139
     - 0.000
     - 0.076
     - 0
     - 0 / deck 0
     - 5.70

The records:

- `part-synth-1 <records/part_synth_1.rst>`_: first synthesis and the outline.
- `part-place-1 <records/part_place_1.rst>`_: placed timing of the partition.
- `part-layout-1 <records/part_layout_1.rst>`_: the routed partition and its first whole sign-off run.
- `top-layout-1 <records/top_layout_1.rst>`_: the first routed top and its setup misses.
- `top-layout-2 <records/top_layout_2.rst>`_: the top's closure round and its whole sign-off run.
- `part-layout-2 <records/part_layout_2.rst>`_: partition grid on Metal5 and TopMetal1, the top's share of the scan ports, extraction as sign-off's.
- `top-layout-3 <records/top_layout_3.rst>`_: the top on that partition, its whole sign-off run, flat timing and three changes not kept.

The runs above are at NCH = 16 and decided the size. The runs below are at NCH = 8.

- `part-synth-2 <records/part_synth_2.rst>`_: first synthesis at NCH = 8 against the corrected estimates.
- `part-layout-3 <records/part_layout_3.rst>`_: the partition at NCH = 8, its whole sign-off run, no delay cells after input ports.
- `top-layout-4 <records/top_layout_4.rst>`_: two regions for the top's centre, neither kept.
- `top-layout-5 <records/top_layout_5.rst>`_: the top at NCH = 8, its whole sign-off run, flat timing and clock margins.
- `signoff-clean-1 <records/signoff_clean_1.rst>`_: ``make signoff`` from a clean clone, and the strict antenna check on its GDS.
- `part-layout-4 <records/part_layout_4.rst>`_: the counter fix, and the ADC edge's tap that took the partition skew to 0.495 ns.
- `release-1 <records/release_1.rst>`_: runs part-layout-5 and top-layout-7, the release sign-off runs of both levels, the own checks and the hand-off views.
- `signoff-clean-2 <records/signoff_clean_2.rst>`_: ``make signoff`` from a clean clone of release 1.0.
- `eco-1 <records/eco_1.rst>`_: ECO 1 (FIFO_PEAK) on the released top, its sign-off runs as tpe_top_eco1, the own checks and the hand-off views of release 1.1.
- `signoff-clean-3 <records/signoff_clean_3.rst>`_: ``make signoff`` from a clean clone of release 1.1.
- `eco-2 <records/eco_2.rst>`_: ECO 2 (spare cells) on release 1.0's partition and release 1.1's top, its sign-off runs as tpe_part_eco2 and tpe_top_eco2, the own checks and the hand-off views of release 1.2.
- `signoff-clean-4 <records/signoff_clean_4.rst>`_: ``make signoff`` from a clean clone of release 1.2.
- `eco-3 <records/eco_3.rst>`_: ECO 3 (SKEW_SAT) as a metal-only fix with the spare cells of release 1.2's top, its sign-off runs as tpe_top_eco3, the function checks and the own checks of release 1.3.
- `signoff-clean-5 <records/signoff_clean_5.rst>`_: ``make signoff`` from a clean clone of release 1.3.
- `release-1.4 <records/release_1_4.rst>`_: the release sign-off runs of 1.4 on the layouts of 1.3, and the shift-mode views against flat timing.
- `mutant-draws <records/mutant_draws.rst>`_: sign-off's mutants at seeds 2 to 5 of both levels, before and after the benches of release 1.4, and the survivors that stay.
- `signoff-clean-6 <records/signoff_clean_6.rst>`_: ``make signoff`` from a clean clone of release 1.4.
- `eco-4 <records/eco_4.rst>`_: ECO 4 (baseline rest point, scan state) on release 1.2's partition with release 1.3's top around it, its sign-off runs as tpe_part_eco4 and tpe_top_eco4, the tests that failed on release 1.4 and the own checks of release 1.5.
- `signoff-clean-7 <records/signoff_clean_7.rst>`_: ``make signoff`` from a clean clone of release 1.5.
