# VCLK
create_clock -name vclk -period 841.75 [get_ports vclk]
set_clock_uncertainty -setup 25.25 [get_clocks vclk]
set_clock_uncertainty -hold 8 [get_clocks vclk]

# ACLK
# The hub makes aclk by dividing vclk by 2 with rising edges aligned, so aclk is declared as a divided clock
# of vclk and the paths between the two are timed as synchronous.
create_generated_clock -name aclk -source [get_ports vclk] -divide_by 2 [get_ports aclk]
set_clock_uncertainty -setup 50.5 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# PHY CLOCKS
create_clock -name lclk_hi -period 1500 [get_ports lclk_hi]
set_clock_uncertainty -setup 45 [get_clocks lclk_hi]
set_clock_uncertainty -hold 8 [get_clocks lclk_hi]

create_clock -name lclk_lo -period 3000 [get_ports lclk_lo]
set_clock_uncertainty -setup 90 [get_clocks lclk_lo]
set_clock_uncertainty -hold 8 [get_clocks lclk_lo]

# LINK CLOCK
set link_source [dict get {full lclk_hi fallback lclk_lo flow lclk_hi} $timing_mode]
set parked_source [dict get {lclk_hi lclk_lo lclk_lo lclk_hi} $link_source]

set switch_gates [get_cells -filter "ref_name =~ ICG*" u_clock_switch.*]
if {[llength $switch_gates] != 2} {
    error "clock switch: expected two ICG cells in u_clock_switch, found [llength $switch_gates]"
}
set gated_nets [get_nets -of_objects [get_pins -of_objects $switch_gates -filter "direction == output"]]
set switch_or [lsort -unique [get_cells -of_objects [get_pins -of_objects $gated_nets -filter "direction == input"]]]
if {[llength $switch_or] != 1} {
    error "clock switch: the two gated clocks should meet in one cell, found [llength $switch_or]"
}
set switch_output [get_pins -of_objects $switch_or -filter "direction == output"]

# lclk is declared on the output of the switch's OR cell, with the source that this mode runs from as its
# master. OpenSTA carries no other clock past the pin of a generated clock, so lclk alone reaches the lclk
# registers, and the PHY outputs and every lclk register are timed at that source's period.
#
# The flow's session, once the tree is built, holds both corners at once, and there a generated clock's
# latency up to its pin takes the slow corner's delay at the fast corner too: hold at the fast corner then
# read -54 ns of TNS on the tree database where a clock of its own at the switch output reads -13 ns
# (runs/route_01.rst). So in the flow only, after the tree, lclk is a clock of its own at that pin, at the same
# period; phy.tcl makes up the switch's delay that its PHY outputs then no longer see.
if {$timing_mode eq "flow" && [info exists ::clock_tree_built] && $::clock_tree_built} {
    create_clock -name lclk -period [dict get {lclk_hi 1500 lclk_lo 3000} $link_source] $switch_output
} else {
    create_generated_clock -name lclk -source [get_ports $link_source] -master_clock $link_source \
        -divide_by 1 -combinational $switch_output
}
set_clock_uncertainty -setup [dict get {lclk_hi 45 lclk_lo 90} $link_source] [get_clocks lclk]
set_clock_uncertainty -hold 8 [get_clocks lclk]

set parked_gate {}
foreach gate $switch_gates {
    set gate_clock [get_pins -of_objects $gate -filter "name == CLK"]
    set sources [lmap pin [get_fanin -to $gate_clock -startpoints_only -flat -trace_arcs all] {get_full_name $pin}]
    if {$parked_source in $sources} {
        lappend parked_gate $gate
    }
}
if {[llength $parked_gate] != 1} {
    error "clock switch: expected one clock gate fed by $parked_source, found [llength $parked_gate]"
}

# In this mode the switch keeps the other source's clock gate closed, so that gate's enable is held at 0.
# The used side's enable is not held at 1 instead, because OpenSTA passes no rising edge through an ICG
# whose ENA or SE is held at 1.
set_case_analysis 0 [get_pins -of_objects $parked_gate -filter "name == ENA"]
