# =============================================================================
# case.sdc  Constraints of the flat timing check's small case
# =============================================================================
create_clock -name clk_smp -period 6.451 [get_ports clk_smp]
set_input_delay -clock clk_smp 1.0 [get_ports d]
set_output_delay -clock clk_smp 1.0 [get_ports q]
