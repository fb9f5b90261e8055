# LAYOUT PICTURE OF THE CHANGE
# The spare cells in use and the nets of the change, highlighted over the
# west part of the die where they stand; FRL_CELLS lists the cells.
read_db $::env(FRL_ODB)
set block [ord::get_db_block]
set cells [split [string trim [exec cat $::env(FRL_CELLS)]] "\n"]
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
gui::show {
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      error "no cell $name"
    }
    gui::highlight_inst $name 0
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  foreach net [$block getNets] {
    if {[string match eco_* [$net getName]]} {
      gui::highlight_net [$net getName] 1
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {5 * $dbu}]
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area [list [expr {double($x0 - $margin) / $dbu}] [expr {double($y0 - $margin) / $dbu}] \
    [expr {double($x1 + $margin) / $dbu}] [expr {double($y1 + $margin) / $dbu}]] -width 1600 $::env(FRL_IMAGE)
  gui::hide
} false
