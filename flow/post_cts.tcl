# MACRO CLOCK PINS
# Each register file clock pin joins the tree below its old clock net at the
# leaf whose driver stands nearest to the pin, through a copy of that driver
# beside the pin. Only nets reached through buffers and inverters count, so no
# macro hangs behind a lane's clock gate.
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
  # The pin gets a buffer of its own beside it, fed from the net that feeds
  # the leaf's driver: a register file's clock pin and its wire would load a
  # shared leaf net with tens of fF and make its flops and the pin late.
  set leaf_driver [[net_driver $best] getInst]
  set feed "NULL"
  foreach input [$leaf_driver getITerms] {
    if { [$input isInputSignal] } {
      set feed [$input getNet]
    }
  }
  if { $feed == "NULL" || ![is_tree_cell $leaf_driver] } {
    $pin connect $best
    puts [format "cts: %s on %s, driver %.1f um away" [$pin getName] [$best getName] \
      [ord::dbu_to_microns $best_distance]]
  } else {
    set name "frl_macro_clock_$joined"
    set buffer [odb::dbInst_create $block [$leaf_driver getMaster] $name]
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "cts: %s on its own %s beside it, fed from %s" [$pin getName] \
      [[$leaf_driver getMaster] getName] [$feed getName]]
  }
  incr joined
}
puts "cts: $joined macro clock pins joined to the register tree"

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the flow SDC is read again. Clocks made after its first
# at_mean_arrival are not yet propagated.
# The stage began with the SDC that placement wrote, and reading ours on top
# of it leaves that one's clocks and delays in force beside ours: setup then
# read -901.6 ps where a session with ours alone reads -245.0 ps on the same
# database (runs/cts_03.rst). The timer's constraints are cleared first.
sta::clear_sta
set ::clock_tree_built 1
source $::env(FRL_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GROUP BALANCE
# Early tap and gate groups of lclk and vclk get delay buffers in front of
# their heads (flow/clock_balance.tcl); the new buffers are then legalized.
source [file join [file dirname [info script]] clock_balance.tcl]
detailed_placement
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
# Setup first, then hold with at most 15% of the design's instances in
# buffers. Reaching that bound stops repair_timing with RSZ-0060; the stage
# then goes on with what was repaired, and the summary shows what is left.
if {$::env(FRL_REPAIR_ITERATIONS) > 0} {
  if {[catch {repair_timing_helper -setup -max_iterations $::env(FRL_REPAIR_ITERATIONS)} message]} {
    puts "post_cts: setup repair stopped: $message"
  }
  if {[catch {repair_timing_helper -hold -max_iterations $::env(FRL_REPAIR_ITERATIONS) -max_buffer_percent 15} message]} {
    puts "post_cts: hold repair stopped: $message"
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set summary [open $summary_path a]
report_slack $summary repaired
close $summary
puts [exec cat $summary_path]
