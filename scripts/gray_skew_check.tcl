# LIMITS
# The bound of the Gray buses is one vclk period, and their bits must arrive within 150 ps of each other.
set delay_limit 841.75
set skew_limit 150.0

proc stop { message } {
  puts "FAIL gray_skew: $message"
  puts "RESULT FAIL"
  exit 1
}

proc number { value what } {
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    stop "no arrival for $what (read '$value')"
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

# BUSES
# First synchronizer stage of each Gray bus and its width in bits.
set buses {
  video_write  u_video_fifo.u_write_gray_sync 11
  video_read   u_video_fifo.u_read_gray_sync  11
  island_write u_island_fifo.u_write_sync     6
  island_read  u_island_fifo.u_read_sync      6
}

# MEASURE
# A bit's delay is the late data arrival at the D pin of the first stage less the launch clock's latency,
# which for these rising-edge registers is the delay from the launching clock pin. Its skew window runs
# from its early to its late arrival at the D pin, less the capture clock's arrival at that stage, and
# the bus skew is the spread of those windows over all bits. With ideal clocks both latencies are 0.
set failed 0
foreach {bus synchronizer width} $buses {
  set pins [get_pins -quiet $synchronizer.first_stage*/D]
  if { [llength $pins] != $width } {
    stop "$bus has [llength $pins] first-stage D pins, expected $width"
  }
  set max_delay ""
  set latest ""
  set earliest ""
  set launchers {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set ends [find_timing_paths -to $pin -path_delay max]
    if { [llength $ends] != 1 } {
      stop "no timed path to $name"
    }
    # Read the path end before any other query, which may free it. Its methods give seconds.
    set delay [expr {1e12 * ([number [$ends data_arrival_time] $name] - [number [$ends source_clk_latency] $name])}]
    set start_cell [get_cells -of_objects [get_property $ends startpoint]]
    if { [llength [get_pins -quiet -of_objects $start_cell -filter "is_register_clock == 1"]] != 1 } {
      stop "the path to $name does not start at a register"
    }
    lappend launchers [get_property $start_cell ref_name]
    set late [expr {max([number [get_property $pin arrival_max_rise] $name], \
      [number [get_property $pin arrival_max_fall] $name])}]
    set early [expr {min([number [get_property $pin arrival_min_rise] $name], \
      [number [get_property $pin arrival_min_fall] $name])}]
    set capture_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    if { [llength $capture_pin] != 1 } {
      stop "$name is not on a register"
    }
    set capture 0.0
    if { $tree_built } {
      set capture [number [get_property $capture_pin arrival_max_rise] [get_full_name $capture_pin]]
    }

    if { $max_delay == "" || $delay > $max_delay } {
      set max_delay $delay
    }
    set window_end [expr {$late - $capture}]
    set window_start [expr {$early - $capture}]
    if { $latest == "" || $window_end > $latest } {
      set latest $window_end
    }
    if { $earliest == "" || $window_start < $earliest } {
      set earliest $window_start
    }
  }
  set skew [expr {$latest - $earliest}]

  puts [format "FIGURE gray_%s_bits %d" $bus $width]
  puts [format "FIGURE gray_%s_max_delay_ps %.1f" $bus $max_delay]
  puts [format "FIGURE gray_%s_skew_ps %.1f" $bus $skew]
  puts "note: $bus launched by [lsort -unique $launchers]"
  if { $max_delay > $delay_limit } {
    puts [format "FAIL gray_skew: %s delay %.1f ps over %.2f ps" $bus $max_delay $delay_limit]
    incr failed
  } else {
    puts [format "PASS gray_skew: %s delay %.1f ps within %.2f ps" $bus $max_delay $delay_limit]
  }
  if { $skew > $skew_limit } {
    puts [format "FAIL gray_skew: %s skew %.1f ps over %.0f ps" $bus $skew $skew_limit]
    incr failed
  } else {
    puts [format "PASS gray_skew: %s skew %.1f ps within %.0f ps" $bus $skew $skew_limit]
  }
}

if { $failed > 0 } {
  puts "RESULT FAIL"
  exit 1
}
puts "RESULT PASS"
exit 0
