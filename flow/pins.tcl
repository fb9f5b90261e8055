set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Port names in bit order
proc port_names { args } {
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if { [string match $pattern [$bterm getName]] } {
        lappend found [$bterm getName]
      }
    }
    if { $found == {} } {
      utl::error FLW 931 "No port matches $pattern."
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Ports spread along an edge on tracks
proc place_edge { edge layer names from to } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $edge == "west" } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [ord::dbu_to_microns [lindex $tracks 0]]
  set step [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
  if { abs($pitch) < $step && $count > 1 } {
    utl::error FLW 932 "$count ports do not fit between $from and $to on $layer."
  }
  set die [$block getDieArea]
  set i 0
  foreach name $names {
    set along [expr {$from + $i * $pitch}]
    set along [expr {$origin + round(($along - $origin) / $step) * $step}]
    switch $edge {
      north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
      west { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
    }
    if { $edge == "west" } {
      set size [list 0.2 $width]
    } else {
      set size [list $width 0.2]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr i
  }
}

# MACRO SPANS
# Video pins stand over the four video groups and island pins over the island
# pair, so the input registers sit above their macros. The video row sets the
# middle band.
set video_x0 $die_x1
set video_x1 0.0
set island_x0 $die_x1
set island_x1 0.0
set row_y0 $die_y1
set row_y1 0.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if { [[$inst getMaster] getName] == "fakeregfile_64x64" } {
    set island_x0 [expr {min($island_x0, $x0)}]
    set island_x1 [expr {max($island_x1, $x1)}]
  } else {
    set video_x0 [expr {min($video_x0, $x0)}]
    set video_x1 [expr {max($video_x1, $x1)}]
    set row_y0 [expr {min($row_y0, [ord::dbu_to_microns [$box yMin]])}]
    set row_y1 [expr {max($row_y1, [ord::dbu_to_microns [$box yMax]])}]
  }
}
if { $video_x1 == 0.0 || $island_x1 == 0.0 } {
  utl::error FLW 933 "Macros must be placed before the pins."
}

# NORTH EDGE
set north_layer M5
set video_pins [port_names vid_data* vid_valid vid_de vid_hsync vid_vsync]
set half [expr {[llength $video_pins] / 2}]
set north_video [concat [lrange $video_pins 0 [expr {$half - 1}]] \
  [port_names vclk vclk_rst_n] [lrange $video_pins $half end]]

place_edge north $north_layer [port_names aclk aclk_rst_n] [expr {$core_x0 + 1.0}] [expr {$core_x0 + 2.0}]
place_edge north $north_layer $north_video [expr {$video_x0 + 4.0}] [expr {$video_x1 - 4.0}]
place_edge north $north_layer [port_names isl_data* isl_valid isl_last isl_ready] \
  [expr {$island_x0 + 0.5}] [expr {min($island_x1, $core_x1) - 0.5}]

# SOUTH EDGE
# Lane k takes the k-th quarter of the edge, west to east. The link clocks,
# reset and PHY control pins sit at the middle, beside the clock switch.
# scan_clk stands between the two link clocks: in shift it enters the lclk
# tree through the switch's test muxes, and every other tree is balanced to
# that tree's arrival, so its pin goes where that entry is shortest.
set south_layer M5
set quarter [expr {($core_x1 - $core_x0) / 4.0}]
set middle [expr {($core_x0 + $core_x1) / 2.0}]
set phy_control [port_names phy_rate* phy_lane_en* phy_ffe*]
set center_pins [concat [lrange $phy_control 0 7] [port_names lclk_hi scan_clk lclk_rst_n lclk_lo phy_ready] \
  [lrange $phy_control 8 end]]

for { set lane 0 } { $lane < 4 } { incr lane } {
  set x0 [expr {$core_x0 + $lane * $quarter + 2.0}]
  set x1 [expr {$core_x0 + ($lane + 1) * $quarter - 2.0}]
  if { $lane == 1 } {
    set x1 [expr {$middle - 4.0}]
  }
  if { $lane == 2 } {
    set x0 [expr {$middle + 4.0}]
  }
  place_edge south $south_layer [port_names phy_lane${lane}*] $x0 $x1
}
place_edge south $south_layer $center_pins [expr {$middle - 3.0}] [expr {$middle + 3.0}]

# WEST EDGE
# AXI4-Lite faces the north band, SCDC, irq and test the south band, so no
# west pin stands beside the macro row.
set west_layer M4
set axi [port_names s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*]
place_edge west $west_layer $axi [expr {$core_y1 - 1.0}] [expr {$row_y1 + 2.0}]
place_edge west $west_layer [port_names scdc_status* scdc_valid irq] [expr {$row_y0 - 2.0}] [expr {$row_y0 - 12.0}]
place_edge west $west_layer [port_names test_mode scan_en scan_in* scan_out*] \
  [expr {$row_y0 - 16.0}] [expr {$core_y0 + 1.0}]

# EVERY PORT PLACED
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [llength [$bterm getBPins]] == 0 } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  utl::error FLW 934 "Ports without a place: $unplaced"
}
puts "Pins: [llength [$block getBTerms]] ports placed"

# TIE CELLS
source [file join [file dirname [info script]] tie_cells.tcl]
