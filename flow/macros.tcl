set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# MACROS BY ROLE
# Video macro m holds bank m/4 and slice m%4, so group s is macros s, s+4,
# s+8 and s+12. The index is read from the instance name. The island macro
# holding packets 0 to 15 stands west of the one holding 16 to 31.
set video {}
set island {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { $master == "fakeregfile_128x64" && [regexp {u_video_fifo.*?\\?\[([0-9]+)\\?\]} $name -> index] } {
    lappend video [list $index $inst]
  } elseif { $master == "fakeregfile_64x64" && [regexp {u_island_fifo\.u_macro_(low|high)\.} $name -> half] } {
    lappend island [list [expr {$half == "high"}] $inst]
  } elseif { [[$inst getMaster] isBlock] } {
    utl::error FLW 921 "Macro $name ($master) has no place in the macro row."
  }
}
set video [lsort -integer -index 0 -unique $video]
set island [lsort -integer -index 0 -unique $island]
if { [llength $video] != 16 || [llength $island] != 2 } {
  utl::error FLW 922 "Expected 16 video and 2 island macros, found [llength $video] and [llength $island]."
}

set video_row {}
for { set slice 0 } { $slice < 4 } { incr slice } {
  foreach bank {0 1 2 3} {
    lappend video_row [lindex $video [expr {4 * $bank + $slice}] 1]
  }
}
set island_pair [list [lindex $island 0 1] [lindex $island 1 1]]

# ROW GEOMETRY
# Macros stand in facing pairs, MY then R0, so both pin edges face the pin
# channel between them. Pairs stand back to back, and what the core leaves
# over widens the pin channels. When the core is too narrow for all nine pairs
# at the minimum channel, the island pair stands on the row's east end instead,
# under the island pins, with a channel as wide as the row's.
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {$core_x1 - $core_x0}]

set video_width 0.0
foreach inst $video_row {
  set video_width [expr {$video_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set island_width 0.0
foreach inst $island_pair {
  set island_width [expr {$island_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}

set channel [expr {floor(($core_width - $video_width - $island_width) / 9 / $site_width) * $site_width}]
if { $channel >= $::env(FRL_PIN_CHANNEL_MIN) } {
  set row [concat $video_row $island_pair]
  set island_place row
} else {
  set channel [expr {floor(($core_width - $video_width) / 8 / $site_width) * $site_width}]
  set row $video_row
  set island_place stacked
  utl::warn FLW 925 [format "The core is %.3f um wide, too narrow for the island pair in the macro row." \
    $core_width]
}
if { $channel < $::env(FRL_PIN_CHANNEL_MIN) } {
  utl::error FLW 923 [format "Pin channels of %.3f um are under the %.3f um minimum." \
    $channel $::env(FRL_PIN_CHANNEL_MIN)]
}

# South edges sit on row boundaries that are also on the M4 pitch counted from
# the die origin, so the macro pins land on M4 tracks.
set m4_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set a [expr {round($row_height * 1000)}]
set b [expr {round($m4_pitch * 1000)}]
set product [expr {$a * $b}]
while { $b != 0 } {
  lassign [list $b [expr {$a % $b}]] a b
}
set grid [expr {$product / $a / 1000.0}]
set video_height [ord::dbu_to_microns [[[lindex $row 0] getMaster] getHeight]]
set row_y [expr {round(($core_y0 + $core_y1 - $video_height) / 2.0 / $grid) * $grid}]

# PLACEMENT
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set placed {}
set x $core_x0
foreach inst $row {
  lappend placed [list $inst $x $row_y]
  set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  if { [llength $placed] % 2 == 1 } {
    set x [expr {$x + $channel}]
  }
  set x [expr {ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width + $core_x0}]
}
if { $x > $core_x1 + 1e-6 } {
  utl::error FLW 924 [format "The macro row ends at %.3f um, past the core edge %.3f um." $x $core_x1]
}

if { $island_place == "stacked" } {
  set pair_width [expr {$island_width + $channel}]
  set x [expr {floor(($core_x1 - $pair_width - $core_x0) / $site_width) * $site_width + $core_x0}]
  set y [expr {ceil(($row_y + $video_height + 2.0 * $halo_y) / $grid) * $grid}]
  foreach inst $island_pair {
    lappend placed [list $inst $x $y]
    set x [expr {ceil(($x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + $channel - $core_x0) \
      / $site_width - 1e-6) * $site_width + $core_x0}]
  }
}

set position 0
foreach entry $placed {
  lassign $entry inst x y
  set orient [expr {$position % 2 == 0 ? "MY" : "R0"}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "Macro %-48s %s at %.3f %.3f" [$inst getName] $orient $x $y]
  incr position
}

# KEEP-OUTS
# Every macro gets a hard halo as a placement blockage. An instance halo would
# also cut the M5 straps short of the rails beside the row. Gaps between
# macros, and the sliver east of the row, are too narrow for rows with tap
# cells, so they are blocked for placement too.
set tap_row_min $::env(FRL_TAP_ROW_MIN)

foreach entry $placed {
  set box [[lindex $entry 0] getBBox]
  create_blockage -region [list \
    [expr {max([ord::dbu_to_microns [$box xMin]] - $halo_x, $core_x0)}] \
    [expr {[ord::dbu_to_microns [$box yMin]] - $halo_y}] \
    [expr {min([ord::dbu_to_microns [$box xMax]] + $halo_x, $core_x1)}] \
    [expr {min([ord::dbu_to_microns [$box yMax]] + $halo_y, $core_y1)}]]
}

set gaps {}
foreach group [list $row $island_pair] {
  for { set i 0 } { $i < [llength $group] - 1 } { incr i } {
    set west [[lindex $group $i] getBBox]
    set east [[lindex $group [expr {$i + 1}]] getBBox]
    lappend gaps [list [$west xMax] [$east xMin] [$west yMin] [expr {min([$west yMax], [$east yMax])}]]
  }
}
set last [[lindex $row end] getBBox]
lappend gaps [list [$last xMax] [$core xMax] [$last yMin] [$last yMax]]

set blocked 0
foreach gap $gaps {
  lassign [lmap value $gap {ord::dbu_to_microns $value}] x0 x1 y0 y1
  if { $x1 <= $x0 || $y1 <= $y0 || $x1 - $x0 - 2.0 * $halo_x >= $tap_row_min } {
    continue
  }
  create_blockage -region [list $x0 [expr {$y0 - $halo_y}] $x1 [expr {$y1 + $halo_y}]]
  incr blocked
}

puts [format "Macro row: %d macros in the row, island pair %s, pin channels %.3f um, south edge %.3f um, %d gaps blocked" \
  [llength $row] $island_place $channel $row_y $blocked]
