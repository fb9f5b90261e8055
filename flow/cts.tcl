# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree routes on M4
# and above, so the builder and the repair after it use M5's values.
set_wire_rc -clock -layer M5

# CLOCK SOURCES BESIDE THEIR PINS
# Placement already put them there; this only corrects what later steps moved.
source [file join [file dirname [info script]] clock_sources.tcl]

# CLOCK CELLS IN SLVT
# lclk reached its sinks 398.3 ps after its pins at SS (runs/route_04.rst), against 400 ps, and scan_clk,
# which enters ahead of the same cells, missed by 85 to 93 ps. Every cell that carries a clock gets its
# SLVT twin, a size up where the RTL's cell drove four clock pins with a slow edge (the switch's test
# muxes and its OR), and the trunk and the tree builder use SLVT buffers as well.
replace_cell u_clock_switch.u_hi_test_mux AO22x2_ASAP7_75t_SL
replace_cell u_clock_switch.u_lo_test_mux AO22x2_ASAP7_75t_SL
replace_cell u_clock_switch.u_output OR2x4_ASAP7_75t_SL
replace_cell u_vclk_mux.u_mux AO22x2_ASAP7_75t_SL
replace_cell u_aclk_mux.u_mux AO22x2_ASAP7_75t_SL
set clock_gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ICGx1_ASAP7_75t_R" } {
    replace_cell [$inst getName] ICGx1_ASAP7_75t_SL
    incr clock_gates
  }
}
puts "cts: $clock_gates clock gates in SLVT"

# SCAN CHAINS
# Stitched by location on the placed flops, before the trees, so that the
# lockup latches become sinks of the trees like the flops.
source [file join [file dirname [info script]] scan_stitch.tcl]

# DESIGNED TRUNKS
# lclk and vclk get trunks and taps of our own; ::frl_tree_nets lists the nets
# under which the builder makes the local trees.
source [file join [file dirname [info script]] clock_tree.tcl]
detailed_placement

# MACRO CLOCK PINS
# The tree builder puts register files on a macro tree of their own, clocked
# well ahead of the flops that write and read them. Their clock pins leave the
# tap nets here, and post_cts.tcl joins each to the nearest leaf of its tap's
# tree. A pin stays where its tap has no other sink.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 951 "Clock pin [$iterm getName] of a macro is unconnected before the tree."
    }
    set others 0
    foreach other [$net getITerms] {
      if { [$other isInputSignal] && ![[$other getInst] isBlock] } {
        incr others
      }
    }
    if { $others == 0 } {
      puts "cts: [$iterm getName] stays on [$net getName], which has no other sink"
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}

if { [llength $::macro_clock_pins] == 0 } {
  utl::error FLW 952 "No macro clock pin found before the tree."
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off their clock nets"

# BUILDER ARGUMENTS
# ORFS reads CTS_ARGS after this hook. Only the listed nets get trees, so the
# trunks are not buffered again.
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $::frl_tree_nets " "]]
puts "cts: builder arguments $::env(CTS_ARGS)"
