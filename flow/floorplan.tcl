# CELL AREA
# Flops are counted at the area of their scan twins, because scan_replace.tcl
# swaps them at the end of this stage and the outline must hold them.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_twins 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if { [regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin_name] } {
    set twin [$db findMaster $twin_name]
    if { $twin == "NULL" } {
      utl::error FLW 901 "No scan twin $twin_name for [$master getName]."
    }
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
    incr scan_twins
  }
  set cell_area [expr {$cell_area + $area}]
}

if { $macro_area == 0.0 } {
  utl::error FLW 902 "The netlist has no macros."
}

# OUTLINE
# The die is FRL_ASPECT wide and the core sits FRL_CORE_MARGIN inside it.
# Solve (aspect * H - 2m)(H - 2m) = core area for the die height H.
set utilization [expr {$::env(FRL_UTILIZATION) / 100.0}]
set aspect $::env(FRL_ASPECT)
set margin $::env(FRL_CORE_MARGIN)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

set core_height [expr {round(($die_height - 2.0 * $margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_width [expr {round(($aspect * $die_height - 2.0 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]

# FIXED OUTLINE
# The outline is fixed from RTL freeze on, so a later netlist only moves the
# starting utilization, which the floorplan check holds to its target.
if { [info exists ::env(FRL_DIE_WIDTH)] && $::env(FRL_DIE_WIDTH) != "" } {
  puts [format "Floorplan: the netlist alone would give a die of %.3f x %.3f um" $die_width $die_height]
  set die_width $::env(FRL_DIE_WIDTH)
  set die_height $::env(FRL_DIE_HEIGHT)
  set core_width [expr {$die_width - 2.0 * $margin}]
  set core_height [expr {$die_height - 2.0 * $margin}]
  if { abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
       || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 } {
    utl::error FLW 903 "The fixed die $die_width x $die_height um puts the core off the row and site grid."
  }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# SUMMARY
puts [format "Floorplan: cells %.1f um2 (%d flops at scan twin area), macros %.1f um2" \
  $cell_area $scan_twins $macro_area]
puts [format "Floorplan: die %.3f x %.3f um (%.4f:1), core %.3f x %.3f um, utilization %.2f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
