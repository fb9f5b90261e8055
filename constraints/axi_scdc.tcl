# AXI4-LITE, SCDC AND INTERRUPT PORTS
# The register master and the SCDC reader sit on the same balanced aclk tree, so the budget counts from the
# mean arrival.
set outside [at_mean_arrival aclk]
set host_inputs [get_ports -filter "direction == input" {s_axi_* scdc_*}]
set host_outputs [get_ports -filter "direction == output" {s_axi_* irq}]

set_input_delay {*}$outside -max 670 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs

set_output_delay {*}$outside -max 670 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs
