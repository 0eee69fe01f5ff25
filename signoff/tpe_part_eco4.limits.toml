# Steinbach-CFD, partition tpe_part with the baseline fix (ECO 4): the same limits as the released partition.
# Port budgets of the partition follow the top's budgeting and stand in the partition's own configuration.

kind = "block"
kit = "ihp-sg13g2"
cells = 54000                     # ceiling: twice the estimate of 27,000 cells at NCH = 8

[limits]
ir_drop_pct = 3.0                 # static drop within 3% per rail

[routing]
top_layer = "Metal5"              # partition signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # partition grid on Metal5 and TopMetal1

# Functional mode: clk_smp at 155 MHz, the forwarded ADC clock at the same rate, clk_ring at 20 MHz.
# Setup uncertainty 3% of each period, hold uncertainty 50 ps.
[[timing.clock]]
name = ["clk_smp", "clk_adc*"]
modes = ["func"]
period_ns = 6.451
uncertainty_ns = [0.05, 0.194]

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

# Throughput: every channel pulsing every 128 cycles, no pulse lost.
[[goal]]
figure = "bench_accepted_pulse_fraction"
min = 1.0

# Outline at RTL freeze: 1,062.72 x 990.36 um, the cells at 62% beside the two walk SRAMs.
[[goal]]
figure = "die_area_um2"
max = 1052476
