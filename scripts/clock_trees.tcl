# Register clock pins below a tree's root, read from register_clock_pins (iterm to pin name). Roots of
# other trees in root_insts end the walk.
proc tree_sinks { root } {
  global register_clock_pins root_insts
  set sinks {}
  set seen {}
  set nets {}
  foreach iterm [$root getITerms] {
    if { [$iterm getIoType] == "OUTPUT" && [$iterm getNet] != "NULL" } {
      lappend nets [$iterm getNet]
    }
  }
  while { [llength $nets] > 0 } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [dict exists $register_clock_pins $iterm] } {
        lappend sinks [dict get $register_clock_pins $iterm]
        continue
      }
      if { [dict exists $seen [$inst getName]] || $inst in [dict values $root_insts] } {
        continue
      }
      # Only clock tree cells carry the tree on: buffers, inverters, delay cells and a clock gate through
      # its clock pin. A walk through any other cell left the tree by a data pin and counted the lane
      # registers on the vclk tree as well (runs/route_01.rst).
      set master [[$inst getMaster] getName]
      if { ![regexp {^(BUF|INV|HB|ICG)} $master] || ([string match ICG* $master] && [[$iterm getMTerm] getName] != "CLK") } {
        continue
      }
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}
