# LIMITS
# Skew per clock tree in every mode, and insertion from the clock port to every register clock pin. The
# lclk tree starts behind the switch and has its own insertion limit.
set skew_limit 80.0
set insertion_limit 350.0
set switched_insertion_limit 400.0

proc stop { message } {
  puts "FAIL clock: $message"
  puts "RESULT FAIL"
  exit 1
}

proc number { value what } {
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    stop "no clock arrival at $what (read '$value')"
  }
  return $value
}

source [file join [file dirname [info script]] load_timing.tcl]

if { [info exists ::env(FRL_CHECK_EDITS)] && $::env(FRL_CHECK_EDITS) != "" } {
  puts "Applying $::env(FRL_CHECK_EDITS) to the design in memory"
  if { [catch { source $::env(FRL_CHECK_EDITS) } message] } {
    stop "$::env(FRL_CHECK_EDITS): $message"
  }
}

# TREES
# Each tree starts at the output of a clock mux or of the switch. Its sinks are found by walking the
# database from that output through buffers, inverters, delay cells and clock gates down to register and
# macro clock pins, stopping at the start of another tree.
set roots {
  vclk    u_vclk_mux.u_mux
  aclk    u_aclk_mux.u_mux
  lclk    u_clock_switch.u_output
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

# Register clock pins are keyed by their database terminals, because the two name forms differ in the
# escaping of bus indices. Clock gates count as registers to the timer but are part of the tree here.
set register_clock_pins {}
set total_sinks 0
foreach pin [all_registers -clock_pins] {
  if { [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
    continue
  }
  incr total_sinks
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm != "NULL" } {
    dict set register_clock_pins $iterm [get_full_name $pin]
  }
}

source [file join [file dirname [info script]] clock_trees.tcl]

# MEASURE
# Latency is the late arrival of the clock's rising edge at each sink, from the clock port, in the mode
# that the SDC sets. Skew is the spread of those latencies over one tree. OpenSTA passes no rising edge
# through a clock gate whose SE is held at 1, as in shift, so behind one the falling edge is taken, less
# half the period of its clock.
set failed 0
set found_sinks 0
if { !$tree_built } {
  puts "FAIL clock: no clock tree in $::env(FRL_ODB), so the figures below are not insertion or skew"
  incr failed
}
set mode [file rootname [file tail $::env(FRL_SDC)]]
set latencies {}
set sink_clocks {}
dict for {tree root} $root_insts {
  set sinks [tree_sinks $root]
  incr found_sinks [llength $sinks]
  if { [llength $sinks] == 0 } {
    stop "the $tree tree has no register clock pins"
  }
  set latest ""
  set earliest ""
  set clocked 0
  set falling_only 0
  foreach name $sinks {
    set pin [get_pins $name]
    if { [llength [get_property $pin clocks]] == 0 } {
      continue
    }
    incr clocked
    set latency [get_property $pin arrival_max_rise]
    if { ![string is double -strict $latency] || abs($latency) > 1e6 } {
      set clock [lindex [get_property $pin clocks] 0]
      set fall_edge [expr {[number [get_property $clock period] [get_name $clock]] / 2.0}]
      set latency [expr {[number [get_property $pin arrival_max_fall] $name] - $fall_edge}]
      incr falling_only
    }
    dict set latencies $tree $name $latency
    dict set sink_clocks $tree $name [lmap clock [get_property $pin clocks] {get_name $clock}]
    if { $latest == "" || $latency > $latest } {
      set latest $latency
      set latest_pin $name
    }
    if { $earliest == "" || $latency < $earliest } {
      set earliest $latency
    }
  }
  if { $clocked == 0 } {
    stop "no clock reaches the $tree tree in $mode"
  }
  set skew [expr {$latest - $earliest}]
  set limit [expr {$tree == "lclk" ? $switched_insertion_limit : $insertion_limit}]

  puts "FIGURE clock_${tree}_sinks $clocked"
  if { $falling_only > 0 } {
    puts "note: $falling_only $tree sinks have no rising arrival and are measured at the falling edge"
  }
  puts [format "FIGURE clock_%s_insertion_ps %.1f" $tree $latest]
  puts [format "FIGURE clock_%s_skew_ps %.1f" $tree $skew]
  if { $latest > $limit } {
    puts [format "FAIL clock: %s insertion %.1f ps over %.0f ps at %s" $tree $latest $limit $latest_pin]
    incr failed
  } else {
    puts [format "PASS clock: %s insertion %.1f ps within %.0f ps" $tree $latest $limit]
  }
  if { $skew > $skew_limit } {
    puts [format "FAIL clock: %s skew %.1f ps over %.0f ps" $tree $skew $skew_limit]
    incr failed
  } else {
    puts [format "PASS clock: %s skew %.1f ps within %.0f ps" $tree $skew $skew_limit]
  }
}

# ACLK AND VCLK TOGETHER
# aclk is vclk divided by 2 with aligned edges, and the paths between the two are timed as synchronous, so
# in operation their two trees are also held to the skew limit as one set.
if { $mode == "frl_tx_full" || $mode == "frl_tx_fallback" } {
  set values {}
  foreach tree {aclk vclk} {
    if { ![dict exists $latencies $tree] } {
      stop "no arrival on the $tree tree in $mode"
    }
    lappend values {*}[dict values [dict get $latencies $tree]]
  }
  set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "FIGURE clock_aclk_vclk_skew_ps %.1f" $skew]
  if { $skew > $skew_limit } {
    puts [format "FAIL clock: aclk and vclk skew %.1f ps over %.0f ps as one group" $skew $skew_limit]
    incr failed
  } else {
    puts [format "PASS clock: aclk and vclk skew %.1f ps within %.0f ps as one group" $skew $skew_limit]
  }
}

# WHOLE SCAN DOMAIN
# In shift scan_clk reaches the vclk, aclk and lclk trees through their test muxes, and shift and capture
# paths run between the trees, so the three trees are also held to the skew limit as one set, and so is
# every scan_clk sink, the six registers of the clock switch included, which sit ahead of the switch.
if { [string match *shift $mode] } {
  set earliest ""
  set latest ""
  set count 0
  foreach tree {aclk lclk vclk} {
    if { ![dict exists $latencies $tree] } {
      stop "no scan_clk arrival on the $tree tree in $mode"
    }
    dict for {name latency} [dict get $latencies $tree] {
      set clocks [dict get $sink_clocks $tree $name]
      if { $clocks != "scan_clk" } {
        stop "$name is clocked by '$clocks' in $mode, not by scan_clk alone"
      }
      incr count
      if { $latest == "" || $latency > $latest } {
        set latest $latency
        set latest_pin $name
      }
      if { $earliest == "" || $latency < $earliest } {
        set earliest $latency
        set earliest_pin $name
      }
    }
  }
  set skew [expr {$latest - $earliest}]
  puts "FIGURE clock_scan_clk_sinks $count"
  puts [format "FIGURE clock_scan_clk_skew_ps %.1f" $skew]
  puts [format "note: scan_clk earliest %.1f ps at %s, latest %.1f ps at %s" $earliest $earliest_pin $latest $latest_pin]
  set switch_low $earliest
  set switch_high $latest
  foreach tree {lclk_hi lclk_lo} {
    if { [dict exists $latencies $tree] } {
      set values [dict values [dict get $latencies $tree]]
      set switch_low [tcl::mathfunc::min $switch_low {*}$values]
      set switch_high [tcl::mathfunc::max $switch_high {*}$values]
    }
  }
  set every_skew [expr {$switch_high - $switch_low}]
  puts [format "FIGURE clock_scan_clk_every_sink_skew_ps %.1f" $every_skew]
  if { $every_skew > $skew_limit } {
    puts [format "FAIL clock: scan_clk skew %.1f ps over %.0f ps over every sink, the clock switch's registers included" $every_skew $skew_limit]
    incr failed
  } else {
    puts [format "PASS clock: scan_clk skew %.1f ps within %.0f ps over every sink" $every_skew $skew_limit]
  }
  if { $skew > $skew_limit } {
    puts [format "FAIL clock: scan_clk skew %.1f ps over %.0f ps across the aclk, lclk and vclk trees" $skew $skew_limit]
    incr failed
  } else {
    puts [format "PASS clock: scan_clk skew %.1f ps within %.0f ps across the aclk, lclk and vclk trees" $skew $skew_limit]
  }
}

# Every register clock pin must lie in exactly one tree.
puts "FIGURE clock_sinks $found_sinks of $total_sinks"
if { $found_sinks != $total_sinks } {
  puts "FAIL clock: the trees reach $found_sinks register clock pins, the design has $total_sinks"
  incr failed
}

if { $failed > 0 } {
  puts "RESULT FAIL"
  exit 1
}
puts "RESULT PASS"
exit 0
