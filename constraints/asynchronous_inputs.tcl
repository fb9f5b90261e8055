# STAND-IN CLOCKS
# OpenSTA times no path from an input without a delay, so each asynchronous input gets an input delay of 0
# on a stand-in clock, and the bounds below replace every check on its paths. A reset starts on its own
# domain's clock and phy_ready on lclk, the PHY's side; in shift every one starts on scan_clk.
set stand_in_clocks {vclk_rst_n vclk aclk_rst_n aclk lclk_rst_n lclk phy_ready lclk}
foreach {port clock} $stand_in_clocks {
    if {$timing_mode eq "shift"} {
        set clock scan_clk
    }
    set_input_delay 0 -clock $clock [get_ports $port]
}

# RESETS
set reset_ports [get_ports {vclk_rst_n aclk_rst_n lclk_rst_n}]

# The resets are asserted at any time and released through reset synchronizers, so they get a bound of one
# vclk period in place of the recovery check, and no removal check. Each synchronizer's second stage still
# holds 0 when its clear releases, so only the first stage can go metastable, and the second resolves it.
set_max_delay -ignore_clock_latency 841.75 -from $reset_ports
set_false_path -hold -from $reset_ports

# PHY READY
# phy_ready changes at any time and is synchronized on aclk in the training controller, so it gets a bound of
# one vclk period in place of a setup check, and no hold check.
set_max_delay -ignore_clock_latency 841.75 -from [get_ports phy_ready]
set_false_path -hold -from [get_ports phy_ready]
