# half the cells gone from the start
set count 0
foreach inst [$floorplan getInsts] {
  if { ![[$inst getMaster] isBlock] && [incr count] % 2 == 0 } {
    odb::dbInst_destroy $inst
  }
}

# square die
set square [odb::Rect]
$square init 0 0 [[$block getDieArea] dy] [[$block getDieArea] dy]
$block setDieArea $square

# first video macro turned to R0
foreach inst [$block getInsts] {
  if { [string match {u_video_fifo.g_macro\\\[0\\\]*} [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# one halo removed
odb::dbBlockage_destroy [lindex [$block getBlockages] 0]

# irq without a pin
foreach bpin [[$block findBTerm irq] getBPins] {
  odb::dbBPin_destroy $bpin
}

# signal routing allowed on M9
dict set settings MAX_ROUTING_LAYER M9

# one kept M7 track open
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "M7" } {
    odb::dbObstruction_destroy $obstruction
    break
  }
}

# one scan flop off scan_en, not a spare one
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] } {
    [$inst findITerm SE] disconnect
    break
  }
}

# one cell off its supply, not a spare one
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [[$iterm getMTerm] getSigType] == "POWER" } {
        $iterm disconnect
        break
      }
    }
    break
  }
}

# training controller without spare cells
set spare_nets {}
foreach net [$block getNets] {
  if { [string match spare_u_training_* [$net getName]] } {
    $net setDoNotTouch 0
    lappend spare_nets $net
  }
}
foreach inst [$block getInsts] {
  if { [string match spare_u_training_* [$inst getName]] } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $spare_nets {
  odb::dbNet_destroy $net
}
