# =============================================================================
# case.sdc  Constraints of the clock figures' small case
# =============================================================================
create_clock -name clk_smp -period 6.451 [get_ports clk_smp]
create_generated_clock -name clk_adc -source [get_ports clk_smp] -divide_by 1 [get_ports clk_adc]
set_input_delay -clock clk_smp 1.0 [get_ports enable]
set_input_delay -clock clk_adc 1.0 [get_ports {adc_data[*]}]
set_output_delay -clock clk_smp 1.0 [get_ports out]
# clk_link reaches only the SRAM's B_CLK; asynchronous to clk_smp
create_clock -name clk_link -period 10.0 [get_ports clk_link]
set_clock_groups -asynchronous -group {clk_smp clk_adc} -group clk_link
