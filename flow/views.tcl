set views $::env(FRL_VIEWS)
set spef $views/frl_tx_SS.spef

# LAYOUT VIEWS
# Written once, in a session without timing libraries.
if { $::env(FRL_VIEWS_STEP) == "layout" } {
  read_db $::env(FRL_VIEWS_ODB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # PARASITICS
  # OpenRCX with the platform's via resistances (setRC.tcl), which the
  # technology LEF leaves out. ASAP7 has one set of extraction rules, so every
  # corner gets the same SPEF.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  file copy -force $spef $views/frl_tx_TT.spef
  file copy -force $spef $views/frl_tx_FF.spef

  # NETLIST
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]] } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/frl_tx.v

  # ABSTRACT
  set lef_file $views/frl_tx.lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  set channel [open $lef_file]
  set lef [read $channel]
  close $channel

  # KEPT M7 TRACKS
  # The writer blocks the whole of every layer that holds a shape, M7 too,
  # where the hub routes over the block on every third track. The M7
  # obstruction is cut into strips that end one spacing short of each kept
  # track. The kept tracks are the database's M7 routing obstructions.
  set m7 [$tech findLayer M7]
  set die [$block getDieArea]
  set kept {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] == "M7" } {
      lappend kept [list [$box xMin] [$box xMax]]
    }
  }
  if { [llength $kept] == 0 } {
    error "views: the database has no M7 obstruction for the kept tracks"
  }
  set strips ""
  set left [$die xMin]
  foreach track [lsort -integer -index 0 $kept] {
    lassign $track track_left track_right
    set right [expr {$track_left - [$m7 getSpacing]}]
    if { $right > $left } {
      append strips [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [ord::dbu_to_microns $left] \
        [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns $right] [ord::dbu_to_microns [$die yMax]]]
    }
    set left [expr {$track_right + [$m7 getSpacing]}]
  }
  if { [$die xMax] > $left } {
    append strips [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [ord::dbu_to_microns $left] \
      [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  }
  set obs_start [string first "\n  OBS\n" $lef]
  set obs [string range $lef $obs_start end]
  if { $obs_start < 0 || [regsub {\n    LAYER M7 ;\n(\s*RECT [^\n]*\n)+} $obs "\n    LAYER M7 ;\n$strips" obs] != 1 } {
    error "views: no single M7 obstruction in $lef_file"
  }
  set lef [string range $lef 0 [expr {$obs_start - 1}]]$obs
  set channel [open $lef_file w]
  puts -nonewline $channel $lef
  close $channel
  puts "views: M7 obstruction in [llength $kept] strips beside the kept tracks"

  # ABSTRACT CHECK
  set lef_pins [lmap {line name} [regexp -all -inline -line {^  PIN (\S+)$} $lef] {set name}]
  set ports [lmap bterm [$block getBTerms] {$bterm getName}]
  if { [lsort $lef_pins] != [lsort $ports] } {
    error "views: the abstract's pins differ from the database's ports"
  }
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ni {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
    if { ![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $lef -> pin] } {
      error "views: no supply pin $name in the abstract"
    }
    set lef_shapes {}
    foreach line [split $pin \n] {
      if { [regexp {LAYER (\S+) ;} $line -> layer] } {
        continue
      }
      if { [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] } {
        lappend lef_shapes [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
      }
    }
    if { [lsort $shapes] != [lsort $lef_shapes] || [lsort -unique [lmap shape $shapes {lindex $shape 0}]] != "M9" } {
      error "views: the abstract's $name shapes differ from the database's M9 pins"
    }
    puts "views: $name pin has [llength $lef_shapes] M9 shapes"
  }
  puts "views: abstract has [llength $lef_pins] pins"
  exit
}

# TIMING MODEL
# One corner and one mode in a session: with several corners loaded, the fast
# model got the slow corner's clock-to-output.
if { $::env(FRL_VIEWS_STEP) == "model" } {
  set corner $::env(FRL_VIEWS_CORNER)
  set mode $::env(FRL_VIEWS_MODE)

  # LIBRARIES
  # In shift the SEQ views come from a copy without the ICG's GCLK condition,
  # since OpenSTA passes no rising edge through a clock gate whose SE is held
  # at 1, and the lane outputs would get no arc.
  source [file join [file dirname [info script]] corner_libraries.tcl]
  if { $mode == "shift" } {
    read_corner_libraries $corner $::env(FRL_VIEWS_SEQ)
  } else {
    read_corner_libraries $corner
  }
  read_db $::env(FRL_VIEWS_ODB)
  read_spef $spef

  # CONSTRAINTS
  # write_timing_model counts a port's driving cell into every arc from it,
  # the clock ports' too, and the top then counts its own driver again.
  # OpenSTA has no command that removes a driving cell, and set_drive leaves
  # it in place (the cell wins over a resistance), so set_driving_cell is made
  # to do nothing while the mode SDC is read.
  proc set_driving_cell { args } {}
  set ::clock_tree_built 1
  source $::env(FRL_ROOT)/constraints/frl_tx_${mode}.sdc
  set_propagated_clock [all_clocks]

  # LINK CLOCK
  # write_timing_model relates arcs only to clocks on ports, and lclk is
  # generated inside the switch, so the PHY outputs would get no arc. Without
  # lclk, the mode's source clock reaches the lclk registers through the
  # switch (the SDC holds the parked side's gate off), and the PHY outputs are
  # related to the source pin that they are timed against. The crossing
  # bounds that name lclk go with it; they bound internal paths only. Shift
  # has no lclk.
  if { $mode != "shift" } {
    delete_clock [get_clocks lclk]
  }

  # MODEL
  set library frl_tx_${mode}_${corner}
  write_timing_model -library_name $library -cell_name frl_tx $views/$library.lib
  exit
}

# ABSTRACT READ BACK
if { $::env(FRL_VIEWS_STEP) != "check" } {
  error "views: unknown step $::env(FRL_VIEWS_STEP)"
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $views/frl_tx.lef
set master [[ord::get_db] findMaster frl_tx]
if { $master == "NULL" } {
  error "views: frl_tx.lef holds no macro frl_tx"
}
set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
puts [format "views: frl_tx.lef: %s %.3f by %.3f um, %d pins" [$master getType] \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $lef_pins]]
if { [$master getType] != "BLOCK" || [llength $lef_pins] == 0 } {
  error "views: frl_tx.lef is no block with pins"
}

# MODEL CHECK
# The models share the cell name, so OpenSTA compares the arcs of each with
# the first one read as if they were corners of one library, and warns where
# the modes differ, as they do by design (STA-1111).
suppress_message STA 1111
foreach mode $::env(FRL_VIEWS_MODES) {
  # Arcs by port group
  if { $mode == "shift" } {
    set clocks scan_clk
    set foreign {vclk aclk lclk_hi lclk_lo}
    set inputs [list vid_* isl_data* isl_valid isl_last scdc_status* scdc_valid s_axi_awvalid s_axi_wvalid \
      s_axi_arvalid scan_in* scan_en]
    set expected [list \
      $inputs scan_clk setup \
      $inputs scan_clk hold \
      {isl_ready s_axi_rdata* s_axi_awready irq phy_lane* phy_ffe* phy_rate* scan_out*} scan_clk {Reg Clk to Q}]
  } else {
    set link_source [dict get {full lclk_hi fallback lclk_lo} $mode]
    set clocks {vclk aclk lclk_hi lclk_lo}
    set foreign [dict get {full lclk_lo fallback lclk_hi} $mode]
    set expected [list \
      {vid_* isl_data* isl_valid isl_last} vclk setup \
      {vid_* isl_data* isl_valid isl_last} vclk hold \
      isl_ready vclk {Reg Clk to Q} \
      {scdc_status* scdc_valid s_axi_awvalid s_axi_wvalid s_axi_arvalid} aclk setup \
      {s_axi_rdata* s_axi_awready irq} aclk {Reg Clk to Q} \
      {phy_lane* phy_ffe* phy_rate*} $link_source {Reg Clk to Q}]
  }

  foreach corner $::env(FRL_VIEWS_CORNERS) {
    set library frl_tx_${mode}_${corner}
    set model $views/$library.lib
    if { [catch { read_liberty $model } message] } {
      error "views: $library.lib does not read: $message"
    }
    set cell [get_lib_cells -quiet $library/frl_tx]
    if { $cell == "" } {
      error "views: no cell frl_tx in library $library of $model"
    }
    foreach clock $clocks {
      set pin [get_lib_pins -quiet $library/frl_tx/$clock]
      if { $pin == "" || ![get_property $pin is_clock] } {
        error "views: $clock is no clock pin in $model"
      }
    }

    # Pins against the abstract, supply pins included
    set model_pins {}
    foreach port [get_lib_pins -quiet $library/frl_tx/*] {
      if { ![$port is_bus] } {
        lappend model_pins [$port bus_name]
      }
    }
    if { [lsort $model_pins] != $lef_pins } {
      error "views: the pins of $library.lib differ from those of frl_tx.lef"
    }

    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      if { [$arc_set from] != "NULL" } {
        dict lappend arcs [[$arc_set to] bus_name] "[[$arc_set from] bus_name] [$arc_set role]"
      }
    }
    foreach {patterns clock role} $expected {
      set ports {}
      foreach port [get_lib_pins -quiet [lmap pattern $patterns {string cat $library/frl_tx/ $pattern}]] {
        if { ![$port is_bus] } {
          lappend ports [$port bus_name]
        }
      }
      set ports [lsort -unique $ports]
      if { [llength $ports] == 0 } {
        error "views: no ports $patterns in $model"
      }
      foreach port $ports {
        if { ![dict exists $arcs $port] || "$clock $role" ni [dict get $arcs $port] } {
          error "views: $port has no $role arc from $clock in $model"
        }
      }
      puts "views: $library, [llength $ports] ports $patterns: $role from $clock"
    }

    # Clocks that do not run in the mode, such as the parked link source
    dict for {port port_arcs} $arcs {
      foreach source $foreign {
        if { [lsearch -glob $port_arcs "$source *"] >= 0 } {
          error "views: $port has an arc from $source, which does not run in $mode, in $model"
        }
      }
    }
  }
}
