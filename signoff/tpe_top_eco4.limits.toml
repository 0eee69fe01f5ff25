# Steinbach-CFD, block tpe_top with the partitions of ECO 4: the same limits as the released top.
# The four partitions are tpe_part blocks with their spare cells; cells counts the top's own.

kind = "block"
kit = "ihp-sg13g2"
cells = 28000                     # ceiling: under twice the top's own estimate of 16,500 cells at NCH = 8

[limits]
ir_drop_pct = 3.0                 # static drop within 3% per rail

[routing]
top_layer = "TopMetal1"           # the top routes to TopMetal1, where the clock trunk runs
top_supply_layer = "TopMetal2"    # TopMetal2 carries chip power

# Functional mode. Setup uncertainty 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["clk_smp", "clk_adc*"]    # clk_adc0..3 are forwarded from clk_smp, on the ports clk_adc[3:0]
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.194]

[[timing.clock]]
name = ["clk_link"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Scan shift: 25 MHz in every domain.
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC data, south edge: valid 1.0 to 3.2 ns after the forwarded clock leaves its pin.
[[timing.port]]
name = ["adc*"]
modes = ["func"]
input_ns = [1.0, 3.2]
against = "pin"

# Link, north edge, on clk_link: outputs 4.5 ns, inputs 4.0 ns.
[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

# Register ring, west edge, on clk_ring: 20 ns each way.
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Sync pulse, west edge: 2.6 ns on clk_smp.
[[timing.port]]
name = ["sync_in"]
modes = ["func"]
input_ns = [0.0, 2.6]

# Scan data ports carry nothing in the functional mode: half a period each way.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan shift: the tester's budget, 10 ns of the 40 ns period each way, on every port.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Drivers and loads at the block's edge, clocks included.
[[timing.port]]
name = ["clk_adc*"]
modes = ["func", "shift"]
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput: the merger retires one event per cycle.
[[goal]]
figure = "bench_merge_events_per_cycle"
min = 1.0

# Outline at RTL freeze: 4,450.56 x 1,281.42 um, 3.47:1, the four partitions in a row under the strip.
[[goal]]
figure = "die_area_um2"
max = 5703037
