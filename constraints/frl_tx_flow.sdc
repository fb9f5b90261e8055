set constraints_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

# OPERATING MODE
# This is the full mode with test_mode and scan_en left free, so that the flow also sees the shift paths on
# scan_clk and repairs their hold.
set timing_mode flow

# CLOCKS
source $constraints_dir/clocks.tcl

# DERATES, DRIVERS AND LOADS
source $constraints_dir/derates.tcl
source $constraints_dir/drive.tcl

# SCAN CLOCK AND SCAN PORTS
source $constraints_dir/test.tcl

# Once the tree is built, scan_clk also gets a clock on the switch output, because OpenSTA carries no other
# clock past lclk's pin, and the scan paths between lclk registers and the rest would get no hold repair. It
# waits for the tree because two clocks on one pin stop the tree builder, and it is a clock of its own rather
# than one generated from scan_clk for the reason given at lclk in clocks.tcl.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    create_clock -name lclk_scan -period [get_property [get_clocks scan_clk] period] -add $switch_output
    set_clock_uncertainty -setup 300 [get_clocks lclk_scan]
    set_clock_uncertainty -hold 8 [get_clocks lclk_scan]
}

# scan_clk and the functional clocks reach the same registers through the test muxes, and test_mode lets
# only one of them through at a time, so no path runs between the two groups.
set_clock_groups -logically_exclusive -group [get_clocks -quiet {scan_clk lclk_scan}] \
    -group [get_clocks {vclk aclk lclk_hi lclk_lo lclk}]

# PORT BUDGETS
source $constraints_dir/fabric.tcl
source $constraints_dir/axi_scdc.tcl
source $constraints_dir/phy.tcl
source $constraints_dir/asynchronous_inputs.tcl

# CROSSINGS
source $constraints_dir/crossings.tcl

# LOCKUP LATCHES (flow only)
# With scan_en free, the flow times the scan path through each lockup latch under the functional clocks of
# the chain's two sides, such as vclk into aclk. That path carries data only in shift, where scan_clk clocks
# both sides and the shift mode SDC times it; in full and fallback scan_en is held at 0 and it is not
# timed. Its setup is left out here, so that the setup repair after the tree does not work on a check that
# no mode has, and its hold stays, so that the hold repair still covers the latch.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        set_false_path -setup -through [get_pins -of_objects $lockups -filter "direction == output"]
    }
}
