# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# SCAN PORTS
# The tester keeps 3 ns of the scan_clk period on each side of the block, counted from the mean arrival
# at the registers like every other port budget.
set tester [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]

set_input_delay {*}$tester -max 3000 $scan_inputs
set_input_delay {*}$tester -min 0 $scan_inputs

set_output_delay {*}$tester -max 3000 $scan_outputs
set_output_delay {*}$tester -min 0 $scan_outputs
