# CROSSING BOUND
# A path between unrelated clocks has no setup or hold relation. Each one below ends at the first stage of a
# synchronizer or at a register of a held word, and gets a bound of one vclk period without clock latency in
# place of the setup check, and no hold check. OpenSTA has no -datapath_only, so -ignore_clock_latency
# stands in for it.
set crossing_delay 841.75

proc first_stages {synchronizer} {
    set pins [get_pins -quiet $synchronizer.first_stage*/D]
    if {![llength $pins]} {
        error "crossings: $synchronizer has no first stage"
    }
    return $pins
}

proc held_word {registers} {
    set pins {}
    foreach register $registers {
        set found [get_pins -quiet $register*/D]
        if {![llength $found]} {
            error "crossings: no held word register $register"
        }
        lappend pins {*}$found
    }
    return $pins
}

# VIDEO FIFO POINTERS
set video_write_pointer [first_stages u_video_fifo.u_write_gray_sync]
set video_read_pointer [first_stages u_video_fifo.u_read_gray_sync]

# The write pointer crosses to lclk in Gray code, so a capture in mid-change reads the old or the new value.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks vclk] -to $video_write_pointer
set_false_path -hold -from [get_clocks vclk] -to $video_write_pointer

# The read pointer returns to vclk in Gray code, so a capture in mid-change reads the old or the new value.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks lclk] -to $video_read_pointer
set_false_path -hold -from [get_clocks lclk] -to $video_read_pointer

# ISLAND FIFO PACKET COUNTS
set island_write_count [first_stages u_island_fifo.u_write_sync]
set island_read_count [first_stages u_island_fifo.u_read_sync]

# The write packet count crosses to lclk in Gray code and moves one bit per whole packet.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks vclk] -to $island_write_count
set_false_path -hold -from [get_clocks vclk] -to $island_write_count

# The read packet count returns to vclk in Gray code and moves one bit per whole packet.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks lclk] -to $island_read_count
set_false_path -hold -from [get_clocks lclk] -to $island_read_count

# LINK CONTROL HANDSHAKE
set control_request [first_stages u_link_regs.u_request_sync]
set control_word [held_word {
    u_link_regs.run u_link_regs.lanes4 u_link_regs.phy_lane_en u_link_regs.phy_ffe
    u_link_regs.pattern u_link_regs.sr_period u_link_regs.phy_rate
}]
set control_acknowledge [first_stages u_training.u_ack_sync]
set scheduler_stopped [first_stages u_training.u_stopped_sync]

# The request toggle crosses from aclk to lclk through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks aclk] -to $control_request
set_false_path -hold -from [get_clocks aclk] -to $control_request

# The control word is held on aclk from the request toggle until the acknowledge returns, and lclk loads it
# two cycles after the toggle, so the bound only has to be shorter than the synchronizer's delay.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks aclk] -to $control_word
set_false_path -hold -from [get_clocks aclk] -to $control_word

# The acknowledge toggle returns from lclk to aclk through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks lclk] -to $control_acknowledge
set_false_path -hold -from [get_clocks lclk] -to $control_acknowledge

# The scheduler's stopped status is a level that returns from lclk to aclk through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks lclk] -to $scheduler_stopped
set_false_path -hold -from [get_clocks lclk] -to $scheduler_stopped

# CLOCK SWITCH
set high_side [get_pins u_clock_switch.u_hi_sync/D]
set low_side [get_pins u_clock_switch.u_lo_sync/D]
set high_status [first_stages u_training.u_on_hi_sync]
set low_status [first_stages u_training.u_on_lo_sync]

# The high side's first flop samples the aclk select gated by the two flops of the low side, which run on
# lclk_lo.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks {aclk lclk_lo}] -to $high_side
set_false_path -hold -from [get_clocks {aclk lclk_lo}] -to $high_side

# The low side's first flop samples the aclk select gated by the two flops of the high side, which run on
# lclk_hi.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks {aclk lclk_hi}] -to $low_side
set_false_path -hold -from [get_clocks {aclk lclk_hi}] -to $low_side

# The high side's enable returns to aclk as switch status through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks lclk_hi] -to $high_status
set_false_path -hold -from [get_clocks lclk_hi] -to $high_status

# The low side's enable returns to aclk as switch status through a two-flop synchronizer.
set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks lclk_lo] -to $low_status
set_false_path -hold -from [get_clocks lclk_lo] -to $low_status

# The low side's enable also holds the lclk reset until lclk runs from lclk_lo. Only while lclk runs from
# lclk_hi is this a crossing; in fallback lclk is lclk_lo itself and the path is timed as a normal one.
if {$link_source eq "lclk_hi"} {
    set link_low_status [first_stages u_on_lo_sync]
    set_max_delay -ignore_clock_latency $crossing_delay -from [get_clocks lclk_lo] -to $link_low_status
    set_false_path -hold -from [get_clocks lclk_lo] -to $link_low_status
}
