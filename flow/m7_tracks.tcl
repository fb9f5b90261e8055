# KEPT M7 TRACKS
# Every third M7 track, counted from the first track at the die's west edge,
# stays free of our metal for the hub's routes. Each kept track gets an
# obstruction one wire wide over the whole die height, and no supply shape may
# touch one.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$layer getWidth] / 2}]
set spacing [$layer getSpacing]

set supply_m7 {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via == "NULL" } {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          set via_layer [$via_box getTechLayer]
          if { $via_layer != "NULL" && [$via_layer getName] == "M7" } {
            lappend supply_m7 [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}] \
              [$net getName]]
          }
        }
      } elseif { [[$box getTechLayer] getName] == "M7" } {
        lappend supply_m7 [list [$box xMin] [$box xMax] [$net getName]]
      }
    }
  }
}

set tracks [[$block findTrackGrid $layer] getGridX]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
set reach [expr {$half_width + $spacing}]
foreach shape $supply_m7 {
  lassign $shape x0 x1 net_name
  set first [expr {int(ceil(double($x0 - $reach - $origin) / $pitch))}]
  set last [expr {int(floor(double($x1 + $reach - $origin) / $pitch))}]
  for { set i $first } { $i <= $last } { incr i } {
    set x [expr {$origin + $i * $pitch}]
    if { $i % 3 == 0 && $x0 < $x + $reach && $x1 > $x - $reach } {
      utl::error FLW 941 "A $net_name shape on M7 at [ord::dbu_to_microns $x0] um is too close to kept track [ord::dbu_to_microns $x] um."
    }
  }
}

set kept 0
for { set i 0 } { $i < [llength $tracks] } { incr i 3 } {
  set x [lindex $tracks $i]
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
    [expr {$x + $half_width}] [$die yMax]
  incr kept
}

puts "M7: $kept of [llength $tracks] tracks kept free by obstructions"
