# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, but the tree routes on M4
# and above, so the builder and the repair after it use M5's values.
set_wire_rc -clock -layer M5

# CLOCK SOURCES BESIDE THEIR PINS
# Placement already put them there; this only corrects what later steps moved.
source [file join [file dirname [info script]] clock_sources.tcl]
detailed_placement

# MACRO CLOCK PINS
# The tree builder puts register files on a macro tree of their own, clocked
# well ahead of the flops that write and read them. Their clock pins leave the
# clock nets here, and post_cts.tcl joins each to the register tree.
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
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}

if { [llength $::macro_clock_pins] == 0 } {
  utl::error FLW 952 "No macro clock pin found before the tree."
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off their clock nets"
