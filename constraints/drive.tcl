# CLOCK PORTS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {vclk aclk lclk_hi lclk_lo scan_clk}]

# VIDEO AND ISLAND
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {vid_* isl_*}]
set_load 5 [get_ports -filter "direction == output" isl_*]

# AXI4-LITE, SCDC AND INTERRUPT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports -filter "direction == input" {s_axi_* scdc_*}]
set_load 5 [get_ports -filter "direction == output" {s_axi_* irq}]

# PHY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports phy_ready]
set_load 10 [get_ports -filter "direction == output" phy_*]

# RESETS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {vclk_rst_n aclk_rst_n lclk_rst_n}]

# TEST
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en test_mode scan_in*}]
set_load 5 [get_ports scan_out*]
