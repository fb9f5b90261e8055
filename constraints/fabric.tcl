# VIDEO AND ISLAND PORTS
# The fabric's registers hang on the same balanced vclk tree, so the budget counts from the mean arrival.
set outside [at_mean_arrival vclk]
set fabric_inputs [get_ports -filter "direction == input" {vid_* isl_*}]
set fabric_outputs [get_ports -filter "direction == output" isl_*]

set_input_delay {*}$outside -max 380 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs

set_output_delay {*}$outside -max 380 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs
