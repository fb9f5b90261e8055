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
# A register file port's gate drives the macro's 25 fF clock pin alone, which
# took an ICGx1 126 ps at SS with a 269 ps edge, so those gates are x4.
set clock_gates 0
set macro_gates 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "ICGx1_ASAP7_75t_R" } {
    continue
  }
  set master ICGx1_ASAP7_75t_SL
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set master ICGx4_ASAP7_75t_SL
    }
  }
  replace_cell [$inst getName] $master
  incr clock_gates
  if { $master == "ICGx4_ASAP7_75t_SL" } {
    incr macro_gates
  }
}
puts "cts: $clock_gates clock gates in SLVT, $macro_gates of them at the register files in x4"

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
# Each register file port has a clock gate of its own in its wrapper, which
# clock_tree.tcl hangs on a trunk node like any gate.
set macro_clock_pins 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] != "CLOCK" } {
      continue
    }
    set net [$iterm getNet]
    set gated 0
    if { $net != "NULL" } {
      foreach other [$net getITerms] {
        if { [$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]] } {
          set gated 1
        }
      }
    }
    if { !$gated } {
      utl::error FLW 951 "Clock pin [$iterm getName] of a macro is not driven by a clock gate."
    }
    incr macro_clock_pins
  }
}
puts "cts: $macro_clock_pins macro clock pins behind clock gates"

# BUILDER ARGUMENTS
# ORFS reads CTS_ARGS after this hook. Only the listed nets get trees, so the
# trunks are not buffered again.
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $::frl_tree_nets " "]]
puts "cts: builder arguments $::env(CTS_ARGS)"
