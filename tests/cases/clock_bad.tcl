# 300 fF more on the aclk root net
set_load 300 [get_nets -of_objects [get_pins u_aclk_mux.u_mux/Y]]
