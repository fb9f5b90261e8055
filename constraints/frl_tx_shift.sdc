set constraints_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

# OPERATING MODE
set timing_mode shift

# On the tester test_mode stays high through every pattern, so scan_clk clocks every register through the
# test muxes. scan_en is left free: it is high while a pattern shifts in and out and low for the capture
# edge, and both are timed on scan_clk, shift paths into the scan inputs and capture paths through the
# functional logic, between the trees of different functional clocks too.
set_case_analysis 1 [get_ports test_mode]

# DERATES, DRIVERS AND LOADS
source $constraints_dir/derates.tcl
source $constraints_dir/drive.tcl

# SCAN CLOCK AND SCAN PORTS
source $constraints_dir/test.tcl

# FUNCTIONAL PORTS
# The tester holds the functional inputs and strobes the functional outputs with the same budget as the scan
# ports.
set functional_inputs [get_ports -filter "direction == input" {vid_* isl_* s_axi_* scdc_*}]
set functional_outputs [get_ports -filter "direction == output" {isl_* s_axi_* irq phy_*}]

set_input_delay {*}$tester -max 3000 $functional_inputs
set_input_delay {*}$tester -min 0 $functional_inputs

set_output_delay {*}$tester -max 3000 $functional_outputs
set_output_delay {*}$tester -min 0 $functional_outputs

# ASYNCHRONOUS INPUTS
source $constraints_dir/asynchronous_inputs.tcl
