# TARGETS
# Starting utilization, outline and routing layers are the specification's.
set target_utilization 53.0
set utilization_tolerance 1.0
set target_aspect 1.6
set aspect_tolerance 0.01
set top_signal_layer M7
set supply_pin_layer M9

set passed 0
set failed 0

proc result { item ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $item: $detail"
  } else {
    incr failed
    puts "FAIL $item: $detail"
  }
}

# A check that stops with an error counts as failed.
proc check { item body } {
  if { [catch { uplevel 1 $body } message] } {
    result $item 0 "could not run: $message"
  }
}

proc microns { value } {
  return [expr {$value / 1000.0}]
}

proc box_covers { outer x0 y0 x1 y1 } {
  return [expr {[$outer xMin] <= $x0 && [$outer yMin] <= $y0 && [$outer xMax] >= $x1 && [$outer yMax] >= $y1}]
}

# INPUTS
set settings {}
check inputs {
  foreach name {FRL_FLOORPLAN_ODB FRL_PLACED_ODB FRL_CONFIG} {
    if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
      error "$name does not name a readable file"
    }
  }
  set config [open $::env(FRL_CONFIG)]
  foreach line [split [read $config] "\n"] {
    if { [regexp {^export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $config
  foreach name {FRL_UTILIZATION FRL_ASPECT FRL_PIN_CHANNEL_MIN FRL_TAP_ROW_MIN MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MAX_ROUTING_LAYER} {
    if { ![dict exists $settings $name] } {
      error "flow/config.mk does not set $name"
    }
  }
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $::env(FRL_FLOORPLAN_ODB)
  set floorplan [[$floorplan_db getChip] getBlock]
  set placed_db [odb::dbDatabase_create]
  odb::read_db $placed_db $::env(FRL_PLACED_ODB)
  set block [[$placed_db getChip] getBlock]
  if { [info exists ::env(FRL_CHECK_EDITS)] && $::env(FRL_CHECK_EDITS) != "" } {
    puts "Applying $::env(FRL_CHECK_EDITS) to the databases in memory"
    source $::env(FRL_CHECK_EDITS)
  }
  result inputs 1 "$::env(FRL_FLOORPLAN_ODB), $::env(FRL_PLACED_ODB), $::env(FRL_CONFIG)"
}
if { $failed > 0 } {
  puts "$passed passed, $failed failed"
  exit 1
}

set tech [[$block getDb] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * 1000)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * 1000)}]
set channel_min [expr {round([dict get $settings FRL_PIN_CHANNEL_MIN] * 1000)}]
set tap_row_min [expr {round([dict get $settings FRL_TAP_ROW_MIN] * 1000)}]

# UTILIZATION AT START
# Cells and macros over the core in the floorplan database, taps left out.
check utilization {
  if { abs([dict get $settings FRL_UTILIZATION] - $target_utilization) > 1e-6 } {
    error "flow/config.mk sets FRL_UTILIZATION [dict get $settings FRL_UTILIZATION], not $target_utilization"
  }
  set area 0.0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_WELLTAP" } {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set start_core [$floorplan getCoreArea]
  set utilization [expr {100.0 * $area / ([microns [$start_core dx]] * [microns [$start_core dy]])}]
  result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% at start, target %.0f%% within %.0f point" $utilization $target_utilization \
      $utilization_tolerance]
}

# OUTLINE
check aspect {
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result aspect [expr {abs($aspect / $target_aspect - 1.0) <= $aspect_tolerance}] \
    [format "die %.3f x %.3f um, %.4f:1, target %.1f:1" [microns [$die dx]] [microns [$die dy]] \
      $aspect $target_aspect]
}

# MACRO ROW
# Groups of four video macros, group s holding slice s of every bank, then
# the island pair, all in facing pairs MY then R0. The island pair may stand on
# the row's east end only when the core is too narrow for it in the row.
set video {}
set island {}
check macro_row {
  set problems {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] } {
      continue
    }
    set name [$inst getName]
    if { [regexp {u_video_fifo.*?\\?\[([0-9]+)\\?\]} $name -> index] } {
      lappend video [list $index $inst]
    } elseif { [regexp {u_island_fifo\.u_macro_(low|high)\.} $name -> half] } {
      lappend island [list [expr {$half == "high"}] $inst]
    } else {
      lappend problems "$name is not a video or island macro"
    }
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if { ![box_covers $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
      lappend problems "$name is not inside the core"
    }
    if { ([$box yMin] - [$core yMin]) % $row_height != 0 || ([$box xMin] - [$core xMin]) % $site_width != 0 } {
      lappend problems "$name at [microns [$box xMin]] [microns [$box yMin]] is off the row grid"
    }
    if { [$box yMin] % [[$tech findLayer M4] getPitch] != 0 } {
      lappend problems "$name puts its pins off the M4 pitch"
    }
  }
  set video [lsort -integer -index 0 -unique $video]
  set island [lsort -integer -index 0 -unique $island]
  if { [llength $video] != 16 || [llength $island] != 2 } {
    error "found [llength $video] video and [llength $island] island macros"
  }

  set row {}
  for { set slice 0 } { $slice < 4 } { incr slice } {
    foreach bank {0 1 2 3} {
      lappend row [lindex $video [expr {4 * $bank + $slice}] 1]
    }
  }
  set pair [list [lindex $island 0 1] [lindex $island 1 1]]

  set width 0
  foreach inst [concat $row $pair] {
    incr width [[$inst getMaster] getWidth]
  }
  set island_fits [expr {[$core dx] - $width >= 9 * $channel_min}]
  set island_in_row [expr {[[[lindex $pair 0] getBBox] yMin] == [[[lindex $row 0] getBBox] yMin]}]
  if { $island_in_row } {
    set row [concat $row $pair]
    set groups [list $row]
  } else {
    set groups [list $row $pair]
    if { $island_fits } {
      lappend problems "the island pair stands off the row although the core has room for it"
    }
    set last [[lindex $row end] getBBox]
    set low [[lindex $pair 0] getBBox]
    if { [$low yMin] < [$last yMax] || [[[lindex $pair 1] getBBox] xMax] < [$last xMin] } {
      lappend problems "the island pair does not stand on the row's east end"
    }
  }

  foreach group $groups {
    set y [[[lindex $group 0] getBBox] yMin]
    for { set i 0 } { $i < [llength $group] } { incr i } {
      set inst [lindex $group $i]
      set expected [expr {$i % 2 == 0 ? "MY" : "R0"}]
      if { [$inst getOrient] != $expected } {
        lappend problems "[$inst getName] is [$inst getOrient], the plan has $expected"
      }
      if { [[$inst getBBox] yMin] != $y } {
        lappend problems "[$inst getName] is out of line"
      }
      if { $i > 0 } {
        set gap [expr {[[$inst getBBox] xMin] - [[[lindex $group [expr {$i - 1}]] getBBox] xMax]}]
        if { $gap < 0 } {
          lappend problems "[$inst getName] is west of its neighbour or overlaps it"
        } elseif { $i % 2 == 1 && $gap < $channel_min } {
          lappend problems "the pin channel west of [$inst getName] is [microns $gap] um"
        } elseif { $i % 2 == 0 && $gap >= $site_width } {
          lappend problems "[$inst getName] does not stand back to back with its neighbour"
        }
      }
    }
  }
  result macro_row [expr {$problems == {}}] [expr {$problems == {} ? \
    "[llength $video] video and [llength $island] island macros per plan, island pair [expr {$island_in_row ? "in the row" : "on the row's east end"}]" : \
    [join $problems "; "]}]
}

# KEEP-OUTS
# A hard blockage covers each macro with its halo and each gap between
# macros, and no cell stands in one.
check keep_outs {
  set problems {}
  set hard {}
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      lappend hard [$blockage getBBox]
    }
  }
  set keep_outs {}
  foreach entry [concat $video $island] {
    set box [[lindex $entry 1] getBBox]
    set region [list [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
      [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]]
    lappend keep_outs $region
    set covered 0
    foreach blockage $hard {
      if { [box_covers $blockage {*}$region] } {
        set covered 1
      }
    }
    if { !$covered } {
      lappend problems "no hard halo around [[lindex $entry 1] getName]"
    }
  }
  foreach group $groups {
    for { set i 1 } { $i < [llength $group] } { incr i } {
      set west [[lindex $group [expr {$i - 1}]] getBBox]
      set east [[lindex $group $i] getBBox]
      if { [$east xMin] - [$west xMax] - 2 * $halo_x >= $tap_row_min || [$east xMin] <= [$west xMax] } {
        continue
      }
      set region [list [$west xMax] [$west yMin] [$east xMin] [expr {min([$west yMax], [$east yMax])}]]
      lappend keep_outs $region
      set covered 0
      foreach blockage $hard {
        if { [box_covers $blockage {*}$region] } {
          set covered 1
        }
      }
      if { !$covered } {
        lappend problems "the gap east of [[lindex $group [expr {$i - 1}]] getName] is not blocked"
      }
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    foreach region $keep_outs {
      lassign $region x0 y0 x1 y1
      if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } {
        incr intruders
        if { $intruders <= 3 } {
          lappend problems "[$inst getName] stands in a keep-out"
        }
        break
      }
    }
  }
  result keep_outs [expr {$problems == {}}] [expr {$problems == {} ? \
    "[llength $keep_outs] halos and channels blocked, no cell inside" : \
    "[join $problems "; "] ($intruders cells inside keep-outs)"}]
}

# PIN EDGES
# Lanes 0 to 3 run west to east on the south edge with the link clocks
# and scan_clk between lanes 1 and 2.
check pin_edges {
  set edges {
    north {vid_* isl_* vclk aclk vclk_rst_n aclk_rst_n}
    south {phy_* lclk_hi lclk_lo lclk_rst_n scan_clk}
    west {s_axi_* scdc_* irq scan_in* scan_out* scan_en test_mode}
  }
  set problems {}
  set spans {}
  set ports 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    incr ports
    set expected ""
    dict for {edge patterns} $edges {
      foreach pattern $patterns {
        if { $expected == "" && [string match $pattern $name] } {
          set expected $edge
        }
      }
    }
    set pins [$bterm getBPins]
    if { $expected == "" || [llength $pins] == 0 } {
      lappend problems "$name has no edge in the plan or no pin"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    switch $expected {
      north { set ok [expr {[$box yMax] == [$die yMax]}] }
      south { set ok [expr {[$box yMin] == [$die yMin]}] }
      west { set ok [expr {[$box xMin] == [$die xMin]}] }
    }
    if { !$ok } {
      lappend problems "$name is not on the $expected edge"
    }
    foreach layer_box [[lindex $pins 0] getBoxes] {
      if { [[$layer_box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_signal_layer] getRoutingLevel] } {
        lappend problems "$name is on [[$layer_box getTechLayer] getName]"
      }
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if { [regexp {^phy_lane([0-3])} $name -> lane] } {
      dict lappend spans lane$lane $x
    } elseif { $name in {lclk_hi lclk_lo} } {
      dict lappend spans clock $x
    }
  }
  set order {lane0 lane1 clock lane2 lane3}
  for { set i 1 } { $i < [llength $order] } { incr i } {
    set west [lindex $order [expr {$i - 1}]]
    set east [lindex $order $i]
    if { ![dict exists $spans $west] || ![dict exists $spans $east] } {
      lappend problems "no pins of $west or $east"
    } elseif { [tcl::mathfunc::max {*}[dict get $spans $west]] >= [tcl::mathfunc::min {*}[dict get $spans $east]] } {
      lappend problems "$west pins are not all west of $east pins"
    }
  }
  result pin_edges [expr {$problems == {}}] [expr {$problems == {} ? \
    "$ports signal ports on their edges, lanes and link clocks in order" : [join $problems "; "]}]
}

# ROUTING LAYERS
# The placed database has no signal wires yet, so the flow setting and the pin
# layers are what is checked.
check routing_layers {
  set problems {}
  if { [dict get $settings MAX_ROUTING_LAYER] != $top_signal_layer } {
    lappend problems "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]"
  }
  foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if { $bterm == "NULL" || [llength [$bterm getBPins]] == 0 } {
      lappend problems "no $name pins"
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach layer_box [$bpin getBoxes] {
        if { [[$layer_box getTechLayer] getName] != $supply_pin_layer } {
          lappend problems "a $name pin is on [[$layer_box getTechLayer] getName]"
        }
      }
    }
  }
  result routing_layers [expr {$problems == {}}] [expr {$problems == {} ? \
    "signals up to $top_signal_layer, supply pins on $supply_pin_layer" : [join [lrange $problems 0 4] "; "]}]
}

# SUPPLIES
# Every placed cell and macro has its supply pins on VDD and VSS, and both nets
# carry the grid's special wires.
check supplies {
  set problems {}
  set cells 0
  foreach inst [$block getInsts] {
    incr cells
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { $type != "POWER" && $type != "GROUND" } {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type == "POWER" ? "VDD" : "VSS"}]
      if { $net == "NULL" || [$net getName] != $expected } {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not on $expected"
      }
    }
  }
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if { $net == "NULL" || [llength [$net getSWires]] == 0 } {
      lappend problems "$name has no grid wires"
    }
  }
  result supplies [expr {$problems == {}}] [expr {$problems == {} ? \
    "$cells instances with supply pins on VDD and VSS, both nets gridded" : \
    "[llength $problems] problems: [join [lrange $problems 0 4] "; "]"}]
}

# KEPT M7 TRACKS
# Every third M7 track from the die's west edge has a die-high obstruction, and
# no supply shape comes within spacing of one.
check m7_tracks {
  set layer [$tech findLayer M7]
  set half_width [expr {[$layer getWidth] / 2}]
  set spacing [$layer getSpacing]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] == "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax] } {
      dict set covered [expr {([$box xMin] + [$box xMax]) / 2}] [list [$box xMin] [$box xMax]]
    }
  }
  set missing 0
  set first_missing ""
  for { set i 0 } { $i < [llength $tracks] } { incr i 3 } {
    set x [lindex $tracks $i]
    if { ![dict exists $covered $x] || [lindex [dict get $covered $x] 0] > $x - $half_width \
        || [lindex [dict get $covered $x] 1] < $x + $half_width } {
      incr missing
      if { $first_missing == "" } {
        set first_missing [microns $x]
      }
    }
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set reach [expr {$half_width + $spacing}]
  set close 0
  set m7_shapes 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        set shapes {}
        if { [$box isVia] } {
          set via [$box getBlockVia]
          if { $via == "NULL" } {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] via_x via_y
          foreach via_box [$via getBoxes] {
            if { [$via_box getTechLayer] != "NULL" && [[$via_box getTechLayer] getName] == "M7" } {
              lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_x + [$via_box xMax]}]]
            }
          }
        } elseif { [[$box getTechLayer] getName] == "M7" } {
          lappend shapes [list [$box xMin] [$box xMax]]
        }
        foreach shape $shapes {
          incr m7_shapes
          lassign $shape x0 x1
          set i [expr {int(ceil(double($x0 - $reach - $origin) / $pitch))}]
          for {} { $origin + $i * $pitch < $x1 + $reach } { incr i } {
            set x [expr {$origin + $i * $pitch}]
            if { $i % 3 == 0 && $x0 < $x + $reach && $x1 > $x - $reach } {
              incr close
            }
          }
        }
      }
    }
  }
  set kept [expr {([llength $tracks] + 2) / 3}]
  result m7_tracks [expr {$missing == 0 && $close == 0}] [expr {$missing == 0 && $close == 0 ? \
    "$kept of [llength $tracks] tracks blocked, $m7_shapes supply shapes on M7 clear of them" : \
    "$missing of $kept kept tracks unblocked (first at $first_missing um), $close supply shapes too close"}]
}

# SCAN FLOPS
# Every flop is a scan flop whose SE comes from scan_en, through buffers only,
# except the asynchronous-reset flops of the reset synchronizers, which have no
# scan twin.
proc buffered_from { net port } {
  global source_of
  set start $net
  while { ![info exists source_of($net)] } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      set source_of($net) [expr {$port in [lmap bterm [$net getBTerms] {$bterm getName}]}]
      break
    }
    set master [[$driver getInst] getMaster]
    if { ![string match BUF* [$master getName]] } {
      set source_of($net) 0
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net == "NULL" } {
      set source_of($start) 0
      return 0
    }
  }
  set source_of($start) $source_of($net)
  return $source_of($net)
}

check scan_flops {
  set problems {}
  set scan 0
  set reset_flops 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] } {
      incr scan
      set se [[$inst findITerm SE] getNet]
      if { $se == "NULL" || ![buffered_from $se scan_en] } {
        lappend problems "[$inst getName] has SE off scan_en"
      }
    } elseif { [string match DFFASRHQN* $master] && [string match *reset* [$inst getName]] } {
      incr reset_flops
    } elseif { [regexp {^(DFF|DHL|DLL)} $master] } {
      lappend problems "[$inst getName] is $master"
    }
  }
  result scan_flops [expr {$problems == {} && $scan > 0}] [expr {$problems == {} && $scan > 0 ? \
    "$scan scan flops with SE on scan_en, $reset_flops reset synchronizer flops without a scan twin" : \
    "$scan scan flops; [join [lrange $problems 0 4] "; "] ([llength $problems] in all)"}]
}

# SPARE CELLS
# Every unit has complete groups of spare cells inside its own region. The
# region is the box that holds the middle 90% of the unit's flops (found by
# name) in x and in y, grown by spare_margin on every side. The few flops that
# stand far from their unit, such as synchronizers at the other end of a
# crossing, would otherwise stretch the box over most of the core.
set spare_units {u_packer u_video_fifo u_island_fifo u_scheduler g_lane[0] g_lane[1] g_lane[2] g_lane[3]
  u_link_regs u_training u_regs}
set spare_minimum {u_regs 3 u_training 3}
set spare_mix {
  SDFHx1_ASAP7_75t_L  2
  NAND2x1_ASAP7_75t_R 2
  NOR2x1_ASAP7_75t_R  2
  INVx1_ASAP7_75t_R   2
  AOI22x1_ASAP7_75t_R 1
  OAI22x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R  2
  XOR2x1_ASAP7_75t_R  1
  BUFx2_ASAP7_75t_R   1
  HB1xp67_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R 1
  TIELOx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_trim 0.05
set spare_margin 5.0 ;# a group's width in two rows, 4.0 um, and 1 um of legalization

# The source of a flop's clock, through buffers, inverters and clock gates:
# the cell or port that drives the root net.
proc clock_root { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      return [join [lmap bterm [$net getBTerms] {$bterm getName}]]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$source findITerm A] getNet]
    } elseif { [regexp {^ICG} $master] } {
      set net [[$source findITerm CLK] getNet]
    } else {
      return [$source getName]
    }
  }
  return ""
}

proc quantile { values fraction } {
  set values [lsort -integer $values]
  return [lindex $values [expr {int(round($fraction * ([llength $values] - 1)))}]]
}

proc open_output { iterm } {
  set net [$iterm getNet]
  return [expr {$net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

check spare_cells {
  set tags {}
  foreach unit $spare_units {
    dict set tags [string map {[ {} ] {}} $unit] $unit
  }
  set name_pattern "^spare_([join [dict keys $tags] |])_(\[0-9\]+)_"

  # Groups by name
  set groups [dict create]
  set strays {}
  set spare_count 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] } {
      continue
    }
    incr spare_count
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if { [regexp $name_pattern $name -> tag index] } {
      dict lappend groups [list [dict get $tags $tag] $index] $inst
    } else {
      lappend strays $name
    }
  }
  foreach net [$block getNets] {
    if { [string match spare_* [$net getName]] && ![regexp $name_pattern [$net getName]] } {
      lappend strays [$net getName]
    }
  }

  # Flops of each unit
  set flops [dict create]
  foreach inst [$block getInsts] {
    if { ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach unit $spare_units {
      if { [string first "$unit." $name] == 0 } {
        dict lappend flops $unit $inst
        break
      }
    }
  }

  set margin [expr {round($spare_margin * 1000)}]
  set group_total 0
  foreach unit $spare_units {
    set tag [string map {[ {} ] {}} $unit]
    set problems {}
    set minimum [expr {[dict exists $spare_minimum $unit] ? [dict get $spare_minimum $unit] : 1}]
    if { ![dict exists $flops $unit] } {
      result "spare_cells $tag" 0 "no flops named $unit.*, so no region"
      continue
    }

    set xs {}
    set ys {}
    set roots [dict create]
    foreach inst [dict get $flops $unit] {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
      dict incr roots [clock_root $inst]
    }
    set region [list [expr {max([$core xMin], [quantile $xs $spare_trim] - $margin)}] \
      [expr {max([$core yMin], [quantile $ys $spare_trim] - $margin)}] \
      [expr {min([$core xMax], [quantile $xs [expr {1 - $spare_trim}]] + $margin)}] \
      [expr {min([$core yMax], [quantile $ys [expr {1 - $spare_trim}]] + $margin)}]]
    set unit_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $roots] 0]

    set group_names {}
    foreach key [dict keys $groups] {
      if { [lindex $key 0] == $unit } {
        lappend group_names [lindex $key 1]
      }
    }
    set group_names [lsort -integer $group_names]
    foreach index $group_names {
      set prefix "spare_${tag}_$index"
      set cells [dict get $groups [list $unit $index]]

      # Tie cell and net
      set tie_net [$block findNet "${prefix}_tie_lo"]
      set tie [$block findInst "${prefix}_tie"]
      set tied 0
      if { $tie_net != "NULL" && $tie != "NULL" && [[$tie getMaster] getName] == $spare_tie } {
        foreach iterm [$tie getITerms] {
          if { [$iterm isOutputSignal] && [$iterm getNet] == $tie_net } {
            set tied 1
          }
        }
      }
      if { !$tied } {
        lappend problems "$prefix has no $spare_tie driving ${prefix}_tie_lo"
      }
      foreach iterm [expr {$tie_net == "NULL" ? {} : [$tie_net getITerms]}] {
        if { [lsearch -exact $cells [$iterm getInst]] < 0 } {
          lappend problems "${prefix}_tie_lo reaches [[$iterm getInst] getName]"
        }
      }

      # Mix
      set counts [dict create]
      foreach inst $cells {
        if { $inst != $tie } {
          dict incr counts [[$inst getMaster] getName]
        }
      }
      foreach {master count} $spare_mix {
        set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
        if { $found != $count } {
          lappend problems "$prefix has $found $master, not $count"
        }
        dict unset counts $master
      }
      dict for {master count} $counts {
        lappend problems "$prefix has $count $master beyond the mix"
      }

      # Placement and pins
      foreach inst $cells {
        set name [$inst getName]
        set box [$inst getBBox]
        if { ![$inst isPlaced] || ![box_covers $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
          lappend problems "$name is [$inst getPlacementStatus] or off the core"
        } elseif { [$box xMin] < [lindex $region 0] || [$box yMin] < [lindex $region 1] \
            || [$box xMax] > [lindex $region 2] || [$box yMax] > [lindex $region 3] } {
          lappend problems [format "%s at %.2f %.2f um is outside the region" $name [microns [$box xMin]] [microns [$box yMin]]]
        }
        if { $inst == $tie } {
          continue
        }
        set flop [string match SDF* [[$inst getMaster] getName]]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          set net [$iterm getNet]
          if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
            continue
          }
          if { $flop } {
            switch $pin {
              CLK {
                if { $net == "NULL" || [clock_root $inst] != $unit_root } {
                  lappend problems "$name/CLK does not come from $unit_root"
                }
              }
              SE {
                if { $net == "NULL" || ![buffered_from $net scan_en] } {
                  lappend problems "$name/SE is off scan_en"
                }
              }
              D {
                if { $net != $tie_net } {
                  lappend problems "$name/D is not on its tie net"
                }
              }
            }
          } elseif { [$iterm isInputSignal] && $net != $tie_net } {
            lappend problems "$name/$pin is not on its tie net"
          } elseif { [$iterm isOutputSignal] && ![open_output $iterm] } {
            lappend problems "$name/$pin is not open"
          }
        }
      }
    }

    set group_count [llength $group_names]
    incr group_total $group_count
    if { $group_count < $minimum } {
      set problems [linsert $problems 0 "$group_count groups (at least $minimum)"]
    }
    set detail [format "%d groups (at least %d), region %.1f %.1f to %.1f %.1f um, clock from %s" $group_count $minimum \
      {*}[lmap value $region {microns $value}] $unit_root]
    result "spare_cells $tag" [expr {$problems == {}}] [expr {$problems == {} ? $detail : \
      "[join [lrange $problems 0 4] "; "] ([llength $problems] in all)"}]
  }

  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  result spare_cells [expr {$strays == {} && $group_total > 0}] [expr {$strays == {} ? \
    [format "%d groups, %d cells, %.2f um2, %.2f%% of the core" $group_total $spare_count $spare_area \
      [expr {100.0 * $spare_area / $core_area}]] : "names outside every group: [join [lrange $strays 0 4] ", "]"}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
