# SPARE CELLS
# Groups of unused cells for a later change in metal and via layers only. A
# unit's combinational cells carry no unit name after flat synthesis, so each
# one joins the unit of the nearest register that it feeds. Every unit gets
# groups in proportion to its cells, u_regs and u_training two more each, and
# a group stands at the median point of a west-to-east run of its unit's
# cells.
#
# Spare flops are clocked by their unit's clock root and stitched into that
# clock's chains like every other flop, so that a change needs no clock or
# chain edit. They get no dont_touch: a dont_touch pin on scan_en or a clock
# net stops the repair's buffering and the tree builder. Every other input of
# a group is tied to the group's own TIELO, and the gates, ties and tie nets
# are dont_touch.

namespace eval frl_spare {
  variable block [ord::get_db_block]
  variable db [ord::get_db]
  variable dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # The mix of one group: master and count.
  variable mix {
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
  variable tie_master TIELOx1_ASAP7_75t_R
  # Groups shared out by logic, and the extra groups beside the register
  # block and the training controller.
  variable proportional_groups 20
  variable extra {u_regs 2 u_training 2}
  # Units: the prefix that their registers' names start with.
  variable units {u_packer u_video_fifo u_island_fifo u_scheduler g_lane[0] g_lane[1] g_lane[2] g_lane[3]
    u_link_regs u_training u_regs}
  variable report {}
}

# Names in the database escape brackets (g_lane\[0\].state).
proc frl_spare::unit_of_name {name} {
  variable units
  set name [string map {\\ {}} $name]
  foreach unit $units {
    if {[string first "$unit." $name] == 0} {
      return $unit
    }
  }
  return ""
}

proc frl_spare::output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc frl_spare::driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The unit of every standard cell: registers by name, logic by the walk.
proc frl_spare::assign_units {} {
  variable block
  set owner [dict create]
  set frontier {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} {
      continue
    }
    set unit [unit_of_name [$inst getName]]
    if {$unit == ""} {
      continue
    }
    dict set owner [$inst getName] $unit
    lappend frontier $inst
  }
  while {[llength $frontier]} {
    set next {}
    foreach inst $frontier {
      set unit [dict get $owner [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] == "NULL"} {
          continue
        }
        if {[[$iterm getMTerm] getSigType] == "CLOCK"} {
          continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver == ""} {
          continue
        }
        set source [$driver getInst]
        set master [$source getMaster]
        if {[$master isSequential] || [$master isBlock] || [dict exists $owner [$source getName]]} {
          continue
        }
        dict set owner [$source getName] $unit
        lappend next $source
      }
    }
    set frontier $next
  }
  return $owner
}

# The root of a register's clock, through buffers, inverters and clock gates.
proc frl_spare::clock_root_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == ""} {
      return $net
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$source findITerm CLK] getNet]
    } else {
      return $net
    }
  }
  utl::error FLW 981 "Spare cells: the clock of [$inst getName] is open."
}

proc frl_spare::place_group {unit index x y clock_net scan_enable} {
  variable block
  variable db
  variable dbu
  variable mix
  variable tie_master
  regsub -all {[][]} $unit {} tag
  set prefix "spare_${tag}_${index}"

  set tie [odb::dbInst_create $block [$db findMaster $tie_master] "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_lo"]
  [output_of $tie] connect $tie_net
  set cells [list $tie]

  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if {$master == "NULL"} {
      utl::error FLW 982 "Spare cells: no master $master_name."
    }
    regsub {_ASAP7_75t_[A-Z]+$} $master_name {} kind
    for {set k 0} {$k < $count} {incr k} {
      set inst [odb::dbInst_create $block $master "${prefix}_[string tolower $kind]_$k"]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      lappend cells $inst
    }
  }

  # A compact block of cells at the group's point, two rows high; the
  # detailed placement legalizes it.
  set row_height [expr {round(0.27 * $dbu)}]
  set offset 0
  set row 0
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$x + $offset}] [expr {$y + $row * $row_height}]
    $inst setPlacementStatus PLACED
    set row [expr {1 - $row}]
    if {$row == 0} {
      incr offset $width
    }
  }
  return $cells
}

proc frl_spare::run {} {
  variable block
  variable dbu
  variable units
  variable proportional_groups
  variable extra
  variable report

  set scan_port [$block findBTerm scan_en]
  if {$scan_port == "NULL" || [$scan_port getNet] == "NULL"} {
    utl::error FLW 983 "Spare cells: no scan_en net."
  }
  set scan_enable [$scan_port getNet]

  set owner [assign_units]
  set cells_of [dict create]
  set roots_of [dict create]
  dict for {name unit} $owner {
    set inst [$block findInst $name]
    dict lappend cells_of $unit $inst
    if {[[$inst getMaster] isSequential]} {
      dict lappend roots_of $unit [[clock_root_net $inst] getName]
    }
  }
  set total 0
  foreach unit $units {
    if {![dict exists $cells_of $unit]} {
      utl::error FLW 984 "Spare cells: unit $unit has no cells."
    }
    incr total [llength [dict get $cells_of $unit]]
  }

  set all_cells {}
  set group_count 0
  set area 0
  foreach unit $units {
    set unit_cells [dict get $cells_of $unit]
    set groups [expr {max(1, round($proportional_groups * double([llength $unit_cells]) / $total))}]
    if {[dict exists $extra $unit]} {
      incr groups [dict get $extra $unit]
    }
    # The clock that most of the unit's registers have.
    set counts [dict create]
    foreach root [dict get $roots_of $unit] {
      dict incr counts $root
    }
    set clock_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set clock_net [$block findNet $clock_name]
    set clock_source [[driver_of $clock_net] getInst]

    set keyed {}
    foreach inst $unit_cells {
      lassign [$inst getLocation] x y
      lappend keyed [list $x $y]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set run [expr {double([llength $keyed]) / $groups}]
    for {set index 0} {$index < $groups} {incr index} {
      set part [lrange $keyed [expr {round($index * $run)}] [expr {round(($index + 1) * $run) - 1}]]
      set xs [lsort -integer [lmap point $part {lindex $point 0}]]
      set ys [lsort -integer [lmap point $part {lindex $point 1}]]
      set x [lindex $xs [expr {[llength $xs] / 2}]]
      set y [lindex $ys [expr {[llength $ys] / 2}]]
      set group [place_group $unit $index $x $y $clock_net $scan_enable]
      foreach inst $group {
        set box [$inst getBBox]
        set area [expr {$area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
      }
      lappend all_cells {*}$group
      incr group_count
      lappend report [format "spare: group %d of %s at %.1f %.1f um, clock from %s, %d cells; the unit has %d" \
        $index $unit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$clock_source getName] \
        [llength $group] [llength $unit_cells]]
    }
  }
  # Supplies first: global_connect skips cells with dont_touch.
  global_connect
  foreach inst $all_cells {
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    $inst setDoNotTouch 1
    if {[string match *_tie [$inst getName]]} {
      [[output_of $inst] getNet] setDoNotTouch 1
    }
  }
  lappend report [format "spare: %d groups, %d cells, %.2f um2" $group_count [llength $all_cells] $area]
  foreach line $report {
    puts $line
  }
}

frl_spare::run
