# CLOCK SOURCES BESIDE THEIR PINS
# Global placement pulls the clock switch and the test muxes toward the logic
# on their selects, which put the switch 55 um west of the lclk pins and the
# root of lclk far from the centre of its loads. Each group of source cells is
# moved whole to just inside the core edge at its pins; detailed placement
# legalizes them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 2.0]
set sources {}
foreach port_name {lclk_hi lclk_lo vclk aclk} {
  set port [$block findBTerm $port_name]
  if { $port == "NULL" } {
    utl::error FLW 955 "No clock port $port_name."
  }
  set loads [[$port getNet] getITerms]
  if { [llength $loads] != 1 } {
    utl::error FLW 956 "Clock port $port_name drives [llength $loads] cells, not one."
  }
  set prefix [regsub {\.[^.]+$} [[[lindex $loads 0] getInst] getName] {}]
  dict lappend sources $prefix $port
}

dict for {prefix ports} $sources {
  set pin_x 0
  set pin_y 0
  foreach port $ports {
    set box [$port getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2 / [llength $ports]}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2 / [llength $ports]}]
  }
  if { $pin_y < ([$core yMin] + [$core yMax]) / 2 } {
    set target_y [expr {[$core yMin] + $inset}]
  } else {
    set target_y [expr {[$core yMax] - $inset}]
  }

  set cells {}
  set sum_x 0
  set sum_y 0
  foreach inst [$block getInsts] {
    if { [string first "$prefix." [$inst getName]] == 0 } {
      lassign [$inst getLocation] x y
      lappend cells $inst
      incr sum_x $x
      incr sum_y $y
    }
  }
  set shift_x [expr {$pin_x - $sum_x / [llength $cells]}]
  set shift_y [expr {$target_y - $sum_y / [llength $cells]}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift_x}] [expr {$y + $shift_y}]
  }
  puts [format "Clock sources: %d cells of %s moved by %.1f, %.1f um" [llength $cells] $prefix \
    [ord::dbu_to_microns $shift_x] [ord::dbu_to_microns $shift_y]]
}
