# MACRO CLOCK PINS
# Each register file clock pin joins the leaf net, of the tree below its old
# clock net, whose driver stands nearest to the pin. Only nets reached through
# buffers and inverters count, so no macro hangs behind a lane's clock gate.
set block [ord::get_db_block]

proc is_tree_cell { inst } {
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  if { $cell == "" } {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc leaf_nets { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_sink 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_cell $inst] } {
        foreach output [$inst getITerms] {
          if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        set has_sink 1
      }
    }
    if { $has_sink } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

set leaves_of {}
set joined 0
foreach entry $::macro_clock_pins {
  lassign $entry pin root_name
  if { ![dict exists $leaves_of $root_name] } {
    set root [$block findNet $root_name]
    if { $root == "NULL" } {
      utl::error FLW 953 "Clock net $root_name is gone after the tree."
    }
    dict set leaves_of $root_name [leaf_nets $root]
  }

  lassign [$pin getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach net [dict get $leaves_of $root_name] {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 954 "No leaf of $root_name for [$pin getName]."
  }
  $pin connect $best
  incr joined
  puts [format "cts: %s on %s, driver %.1f um away" [$pin getName] [$best getName] \
    [ord::dbu_to_microns $best_distance]]
}
puts "cts: $joined macro clock pins joined to the register tree"

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the flow SDC is read again. Clocks made after its first
# at_mean_arrival are not yet propagated.
set ::clock_tree_built 1
source $::env(FRL_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE REPORT
source [file join [file dirname [info script]] slack_summary.tcl]
set summary_path $::env(REPORTS_DIR)/4_cts_summary.rpt
set summary [open $summary_path w]
report_slack $summary tree
close $summary

# One corner at a time, or the minimum comes from the fast corner and the
# maximum from the slow one.
set tree_report $::env(REPORTS_DIR)/4_cts_tree.rpt
set file [open $tree_report w]
close $file
foreach corner {slow fast} {
  set file [open $tree_report a]
  puts $file "CORNER $corner"
  close $file
  report_clock_latency -include_internal_latency -scenes $corner >> $tree_report
  report_clock_skew -setup -include_internal_latency -scenes $corner >> $tree_report
}

# TIMING REPAIR
# Hold is repaired at both corners with HOLD_SLACK_MARGIN on top of the
# register files' own 50 ps hold requirement. Sizing does not mend a tree that
# misses by hundreds of ps, so the repair is bounded by FRL_REPAIR_ITERATIONS.
# The tree before repair is kept, so that its paths can be read again, and a
# count of 0 skips the repair for such a reading.
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb
# Setup is not repaired here: with both corners loaded the generated lclk
# takes latency from both, and the session reads setup misses of a nanosecond
# on the PHY outputs that one corner alone does not show (runs/route_01.rst).
if {$::env(FRL_REPAIR_ITERATIONS) > 0} {
  repair_timing_helper -hold -max_iterations $::env(FRL_REPAIR_ITERATIONS)
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set summary [open $summary_path a]
report_slack $summary repaired
close $summary
puts [exec cat $summary_path]
