# M7 LANDINGS
# pdngen draws the M7 landings as stripes over the whole core. Each stripe is
# cut back to the pieces under an M8 strap of its own net that also has an M6
# strap of that net below, and vias left without M7 above or below go.
set block [ord::get_db_block]
set landings 0
set removed_vias 0

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6 {}
  set m8 {}
  set stripes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        continue
      }
      switch [[$box getTechLayer] getName] {
        M6 { lappend m6 [list [$box yMin] [$box yMax]] }
        M8 { lappend m8 [list [$box yMin] [$box yMax]] }
        M7 { lappend stripes $box }
      }
    }
  }

  set pieces {}
  foreach stripe $stripes {
    set swire [$stripe getSWire]
    set layer [$stripe getTechLayer]
    set shape [$stripe getWireShapeType]
    lassign [list [$stripe xMin] [$stripe yMin] [$stripe xMax] [$stripe yMax]] x0 y0 x1 y1
    foreach strap $m8 {
      lassign $strap bottom top
      set bottom [expr {max($bottom, $y0)}]
      set top [expr {min($top, $y1)}]
      if { $bottom >= $top } {
        continue
      }
      set below 0
      foreach strap6 $m6 {
        if { [lindex $strap6 0] < $top && [lindex $strap6 1] > $bottom } {
          set below 1
        }
      }
      if { $below } {
        odb::dbSBox_create $swire $layer $x0 $bottom $x1 $top $shape
        lappend pieces [list $x0 $bottom $x1 $top]
        incr landings
      }
    }
    odb::dbSBox_destroy $stripe
  }

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      set via [$box getBlockVia]
      if { $via == "NULL" } {
        set via [$box getTechVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      if { $layers != {M6 M7} && $layers != {M7 M8} } {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set landed 0
      foreach piece $pieces {
        lassign $piece x0 y0 x1 y1
        if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
          set landed 1
          break
        }
      }
      if { !$landed } {
        odb::dbSBox_destroy $box
        incr removed_vias
      }
    }
  }
}

puts "PDN: $landings M7 landings kept, $removed_vias M6-M7 and M7-M8 vias removed"

source [file join [file dirname [info script]] m7_tracks.tcl]
