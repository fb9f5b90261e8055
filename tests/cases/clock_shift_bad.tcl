# 60 ps more on the scan_clk entry of the aclk tree, which moves every aclk sink alike
set entry [get_pins u_aclk_mux.u_mux/B1]
set driver [get_pins -of_objects [get_nets -of_objects $entry] -filter "direction == output"]
set_assigned_delay -net -from $driver -to $entry 60
