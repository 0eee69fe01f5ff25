=====================================================
part-layout-1: routed partition, first whole sign-off
=====================================================

Run: ``make part-layout`` (flow of commit a5384da), then
``signoff run signoff/tpe_part.toml --out build/signoff/tpe_part -j 8``.

Layout checks all passed: placement, macros, grid, routing (0 markers),
antenna, DRC with the main and extra rules, LVS, slack in both modes at three
corners, clocks, electrical, sdc, constrained and exceptions. Worst setup was
0.071 ns (func, slow, on the divider's remainder path), worst hold 0.056 ns
(fast). clk_smp registers spread 0.411 ns at slow; clk_adc lay 0.048 ns
before the ADC port registers' mean.

The verdict was FAIL on five items:

- gatesim on the final netlist, every run, about one miss a cycle: the
  partition bench compared ``scan_out`` with 0, which holds on the RTL only.
  The check was removed from the bench (ce6cbfd), since scan outputs are
  inserted ports.
- power and ir could not run, since the workload failed on the final netlist
  for the same reason.
- crossings: 82 crossings had no entry. The four schemes of the register
  crossing and the clk_ring reset were listed (ce6cbfd).
- record: runs/signoff.csv had no row.

``signoff run signoff/tpe_part.toml --only gatesim,crossings,power,ir`` then
passed all four (power 22.9 mW; static drop within the limit with the
partition fed at its TopMetal1 pins).
