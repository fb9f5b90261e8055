proc stop { message } {
  puts "FAIL clock_split: $message"
  puts "RESULT FAIL"
  exit 1
}

source [file join [file dirname [info script]] load_timing.tcl]

if { !$tree_built } {
  stop "no clock tree in $::env(FRL_ODB)"
}
set mode [string map {frl_tx_ ""} [file rootname [file tail $::env(FRL_SDC)]]]

# TREES
# The same walk as the clock check: from the output of each test mux or of the switch, through buffers,
# inverters, delay cells and clock gates, down to register and macro clock pins.
set roots {
  aclk    u_aclk_mux.u_mux
  lclk    u_clock_switch.u_output
  vclk    u_vclk_mux.u_mux
  lclk_hi u_clock_switch.u_hi_test_mux
  lclk_lo u_clock_switch.u_lo_test_mux
}
set root_insts {}
dict for {tree name} $roots {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    stop "no instance $name at the root of the $tree tree"
  }
  dict set root_insts $tree $inst
}

set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm != "NULL" } {
    dict set register_clock_pins $iterm [get_full_name $pin]
  }
}

source [file join [file dirname [info script]] clock_trees.tcl]

# CLOCK PATH OF ONE SINK
# The expanded clock path of a timing path that the sink launches, or else (for a crossing bound without
# clock latency) of one that it captures in a hold check, whose capture clock is also the late one. Each line is the increment at a cell output (its
# input wire and its arc) or at the sink (the last wire). Returns {increment pin cell} lines from the
# clock port down to the sink, and the source latency.
proc clock_path { sink } {
  set pin [get_pins $sink]
  sta::redirect_string_begin
  report_checks -from $pin -path_delay max -unconstrained -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set found [find_sink_lines $text $sink]
  # A path under set_max_delay -ignore_clock_latency starts at the sink with no clock path above it.
  if { $found != "" && [llength [lindex $found 0]] > 1 } {
    return $found
  }
  set inst [get_cells -of_objects $pin]
  set data_pins [get_pins -of_objects $inst -filter "direction == input"]
  sta::redirect_string_begin
  report_checks -to $data_pins -path_delay min -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set found [find_sink_lines $text $sink]
  if { $found == "" } {
    stop "no timing path shows the clock path of $sink"
  }
  return $found
}

proc find_sink_lines { text sink } {
  set lines {}
  set source_latency 0.0
  set number {-?[0-9]+\.[0-9]+}
  foreach line [split $text \n] {
    if { [regexp "^\\s*($number)\\s+($number)\\s+clock \\S+ \\((rise|fall) edge\\)\\s*$" $line -> increment time edge] } {
      set lines {}
      set source_latency 0.0
      continue
    }
    if { [regexp "^\\s*($number)\\s+($number)\\s+clock source latency\\s*$" $line -> increment] } {
      set source_latency [expr {$source_latency + $increment}]
      continue
    }
    if { [regexp "clock network delay" $line] } {
      stop "the clock path of $sink is not expanded: $line"
    }
    if { [regexp "^\\s*($number)\\s+($number)\\s+(\\^|v)\\s+(\\S+)\\s+\\((\\S+)\\)\\s*$" $line -> increment time edge name cell] } {
      lappend lines [list $increment $name $cell]
      if { $name == $sink } {
        if { $edge != "^" } {
          stop "the clock path found for $sink ends on a falling edge"
        }
        return [list $lines $source_latency]
      }
    }
  }
  return ""
}

# STAGES
# entry: clock port, scan_clk buffers, scan entry and aclk delay buffers, up to the test mux output
# switch: the clock switch's ICG and OR cells (lclk only)
# trunk, balance, gate: designed trunk buffers, delay buffers, functional clock gates
# branch: builder buffers above the last one; leaf: the last buffer and its wire to the sink
set stages {entry switch trunk balance gate branch leaf}
set test_muxes {u_vclk_mux.u_mux u_aclk_mux.u_mux u_clock_switch.u_hi_test_mux u_clock_switch.u_lo_test_mux}
set switch_cells {u_clock_switch.u_hi_gate u_clock_switch.u_lo_gate u_clock_switch.u_output}

proc split_path { sink lines } {
  global stages test_muxes switch_cells
  set figures {}
  foreach stage $stages {
    dict set figures $stage 0.0
  }
  set mux_index -1
  for {set i 0} {$i < [llength $lines]} {incr i} {
    if { [file dirname [lindex $lines $i 1]] in $test_muxes } {
      set mux_index $i
    }
  }
  if { $mux_index < 0 } {
    stop "the clock path of $sink passes no test mux"
  }
  set last [expr {[llength $lines] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    lassign [lindex $lines $i] increment name cell
    set inst [file dirname $name]
    if { $i == $last } {
      set stage leaf
    } elseif { $i <= $mux_index } {
      if { $cell == "in" || $inst in $test_muxes || [regexp {^(frl_balance_scan_|frl_aclk_delay_|clkbuf_|scan_clk_)} $inst] } {
        set stage entry
      } else {
        stop "$name ($cell) on the clock path of $sink lies before the test mux and is no scan_clk buffer"
      }
    } elseif { $i == $last - 1 && [string match BUF* $cell] && ![regexp {^(lclk|vclk)_trunk_} $inst] } {
      set stage leaf
    } elseif { $inst in $switch_cells } {
      set stage switch
    } elseif { [regexp {^(lclk|vclk)_trunk_} $inst] } {
      set stage trunk
    } elseif { [regexp {^frl_balance_[0-9]+$} $inst] } {
      set stage balance
    } elseif { [string match ICG* $cell] } {
      set stage gate
    } elseif { [string match clkbuf_* $inst] } {
      set stage branch
    } else {
      stop "$name ($cell) on the clock path of $sink fits no stage"
    }
    dict set figures $stage [expr {[dict get $figures $stage] + $increment}]
  }
  return $figures
}

# MEASURE
# Insertion is the late rising arrival at the sink, as in the clock check. The stages come from the
# timing report instead, so their sum checks that the split path is the one that sets the insertion.
set tolerance 0.5
set failed 0
puts [format "SPLIT %-8s %-4s %-6s %9s | %7s %7s %7s %7s %7s %7s %7s | %9s | %s" mode tree sink insertion \
  entry switch trunk balance gate branch leaf sum name]
foreach tree {aclk lclk vclk} {
  set latencies {}
  foreach name [tree_sinks [dict get $root_insts $tree]] {
    set pin [get_pins $name]
    if { [llength [get_property $pin clocks]] == 0 } {
      continue
    }
    set latency [get_property $pin arrival_max_rise]
    if { ![string is double -strict $latency] || abs($latency) > 1e6 } {
      stop "no rising clock arrival at $name"
    }
    lappend latencies [list $name $latency]
  }
  if { [llength $latencies] == 0 } {
    stop "no clock reaches the $tree tree in $mode"
  }
  set latencies [lsort -real -index 1 $latencies]
  set picks [list latest [lindex $latencies end] median [lindex $latencies [expr {[llength $latencies] / 2}]]]
  foreach {which pick} $picks {
    lassign $pick sink insertion
    lassign [clock_path $sink] lines source_latency
    set figures [split_path $sink $lines]
    set sum $source_latency
    foreach stage $stages {
      set sum [expr {$sum + [dict get $figures $stage]}]
    }
    puts [format "SPLIT %-8s %-4s %-6s %9.1f | %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f | %9.1f | %s" $mode $tree $which \
      $insertion {*}[lmap stage $stages {dict get $figures $stage}] $sum $sink]
    if { $source_latency != 0.0 } {
      puts [format "note: %s includes %.1f ps of source latency" $sink $source_latency]
    }
    if { abs($sum - $insertion) > $tolerance } {
      puts [format "FAIL clock_split: %s %s stages add up to %.1f ps, the insertion is %.1f ps" $tree $sink $sum $insertion]
      incr failed
    }
  }
}

if { $failed > 0 } {
  puts "RESULT FAIL"
  exit 1
}
puts "RESULT PASS"
exit 0
