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

    # lclk_scan starts at the switch output without the time that scan_clk takes from its pin through the
    # test muxes and the switch, about 200 ps at SS, so hold between the two reads that much too tight one
    # way and too loose the other. The flow does not repair it. The ECO stage repairs those paths on the
    # shift mode SDC, in which scan_clk passes the switch with its real arrival.
    set_false_path -hold -from [get_clocks lclk_scan] -to [get_clocks scan_clk]
    set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks lclk_scan]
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

# GRAY POINTER BUSES (flow only)
# Every bit of a pointer bus gets a data delay of at least 60 ps at the fast corner and at most 150 ps at the
# slow one, so that the bits leave the repair matched and the hold of the same paths in a shift capture is met
# without a buffer on one bit alone. The sign-off bound of one vclk period stays in the mode SDCs.
set gray_floor 60
set gray_bound 150
foreach {source_clock pointer} [list vclk $video_write_pointer lclk $video_read_pointer \
        vclk $island_write_count lclk $island_read_count] {
    unset_path_exceptions -from [get_clocks $source_clock] -to $pointer
    set_max_delay -ignore_clock_latency $gray_bound -from [get_clocks $source_clock] -to $pointer
    set_min_delay -ignore_clock_latency $gray_floor -from [get_clocks $source_clock] -to $pointer
}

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
