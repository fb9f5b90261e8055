# PHY OUTPUTS
# The PHY samples these with its own clock at the die edge, so they must be valid half a period after the edge
# at the lclk_hi or lclk_lo pin. They are timed against that source clock rather than lclk, because OpenSTA
# would put the capture edge of an lclk output delay at the switch output and credit the switch's own delay.
set phy_outputs [get_ports -filter "direction == output" phy_*]
set phy_valid [dict get {lclk_hi 750 lclk_lo 1500} $link_source]

# In the flow after the tree, lclk starts at the switch output (clocks.tcl), so the switch's own delay from
# the source pin, about 50 ps at the slow corner on the tree database, is added to the budget with room to spare.
if {$timing_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set phy_valid [expr {$phy_valid + 80}]
}

set_output_delay -clock $link_source -max $phy_valid $phy_outputs
set_output_delay -clock $link_source -min 0 $phy_outputs
