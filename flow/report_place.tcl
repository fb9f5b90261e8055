# SUPPLY CONNECTIONS
# Buffers that repair adds during placement come in without supply
# connections, so the stored rules are applied again before the database is
# written.
global_connect

# PLACEMENT SUMMARY
# Setup and hold per clock with ideal clocks, both corners, and the area
# figures for the run table.
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_count 0
set cell_area 0.0
set tap_count 0
set tap_area 0.0
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if { [$master isBlock] } {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master getType] == "CORE_WELLTAP" } {
    incr tap_count
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "cells %d" $cell_count]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "taps %d" $tap_count]
puts $report [format "tap_area_um2 %.1f" $tap_area]
puts $report [format "macros %d" $macro_count]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -path_group $name -group_path_count 1 -sort_by_slack]
    if { [llength $paths] == 0 } {
      puts $report "${check}_wns_ps $name none"
    } else {
      puts $report [format "${check}_wns_ps %s %.1f" $name [get_property [lindex $paths 0] slack]]
    }
  }
}

# The crossing bounds form their own path group, so the worst figures over all
# groups are reported as well.
puts $report [format "setup_wns_ps all %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns_ps all %.1f" [sta::total_negative_slack -max]]
puts $report [format "hold_wns_ps all %.1f" [sta::worst_slack -min]]

# DROP ESTIMATE
# Default activity for the cells and the specification's power for each
# macro, fed from the M9 pins over their whole length, so an estimate only.
source [file join [file dirname [info script]] supply_rc.tcl]
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.003 -corner slow }
    fakeregfile_64x64 { set_pdnsim_inst_power -inst [$inst getName] -power 0.0015 -corner slow }
  }
}
set supply $::env(WC_VOLTAGE)
foreach {net_name level} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $level -corner slow
  set voltages $::env(REPORTS_DIR)/3_place_${net_name}_voltage.csv
  analyze_power_grid -net $net_name -corner slow -voltage_file $voltages
  set worst 0.0
  set file [open $voltages]
  gets $file
  while { [gets $file line] >= 0 } {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $level))}]
  }
  close $file
  puts $report [format "drop_pct %s %.2f" $net_name [expr {100.0 * $worst / $supply}]]
}

close $report
puts [exec cat $::env(REPORTS_DIR)/3_place_summary.rpt]
