proc stop { message } {
  puts "FAIL macro_clocks: $message"
  puts "RESULT FAIL"
  exit 1
}

if { ![info exists ::env(FRL_SPEF)] || $::env(FRL_SPEF) == "" || ![file readable $::env(FRL_SPEF)] } {
  stop "FRL_SPEF does not name a readable SPEF file"
}
if { ![info exists ::env(FRL_CLASSES)] || ![file readable $::env(FRL_CLASSES)] } {
  stop "FRL_CLASSES does not name the instance class file of the hold buffer report"
}

source [file join [file dirname [info script]] load_timing.tcl]

if { !$tree_built } {
  stop "no clock tree in $::env(FRL_ODB)"
}
if { [info exists ::env(FRL_CHECK_EDITS)] && $::env(FRL_CHECK_EDITS) != "" } {
  puts "note: applying $::env(FRL_CHECK_EDITS)"
  source $::env(FRL_CHECK_EDITS)
}
set mode [string map {frl_tx_ ""} [file rootname [file tail $::env(FRL_SDC)]]]
set clock_pins {wclk rclk}
if { [info exists ::env(FRL_CLOCK_PINS)] && $::env(FRL_CLOCK_PINS) != "" } {
  set clock_pins $::env(FRL_CLOCK_PINS)
}

# HOLD BUFFERS
set hold_buffers {}
set channel [open $::env(FRL_CLASSES)]
gets $channel header
if { [lindex [split $header \t] 4] != "hold_stage" } {
  stop "$::env(FRL_CLASSES) has no hold_stage column"
}
while { [gets $channel line] >= 0 } {
  set fields [split $line \t]
  if { [llength $fields] != 5 } {
    stop "$::env(FRL_CLASSES): unparsed line '$line'"
  }
  if { [lindex $fields 4] != "-" } {
    dict set hold_buffers [string map {\\ ""} [lindex $fields 0]] [lindex $fields 4]
  }
}
close $channel
if { [dict size $hold_buffers] == 0 } {
  stop "$::env(FRL_CLASSES) lists no hold buffer"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName]]
  }
}
if { [llength $macros] == 0 } {
  stop "no macro in $::env(FRL_ODB)"
}
set macros [lsort -dictionary -index 0 $macros]

proc arrival { pin } {
  set value [get_property $pin arrival_max_rise]
  if { ![string is double -strict $value] || abs($value) > 1e6 } {
    stop "no rising clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc clock_names { pin } {
  return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

# One path for each input pin, the worst at the pin. The hold buffers' share is the increment at each of
# their pins, the wire into the buffer and its arc.
proc hold_paths { inputs } {
  global hold_buffers
  set paths [find_timing_paths -path_delay min -to $inputs -group_path_count [expr {[llength $inputs] * 2}] \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set found {}
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    if { [dict exists $found $end] } {
      continue
    }
    set slack [get_property $path slack]
    set buffer_delay 0.0
    set buffer_count {}
    set previous ""
    foreach point [get_property $path points] {
      set time [get_property $point arrival]
      set name [get_full_name [get_property $point pin]]
      if { $previous != "" && [regexp {^(.*)/[^/]+$} $name -> inst] && [dict exists $hold_buffers $inst] } {
        set buffer_delay [expr {$buffer_delay + $time - $previous}]
        dict set buffer_count $inst 1
      }
      set previous $time
    }
    dict set found $end [list $slack $buffer_delay [dict size $buffer_count]]
  }
  return $found
}

# PINS
# Arrival is the late rising arrival at each clock pin, as in the clock check. The launching registers are
# the startpoints of the fan-in of the macro inputs that the Liberty view checks against that clock pin;
# those on another clock are counted apart. Skew is the macro pin's arrival less a launching register's.
puts [format "MACROCLK %-8s %-6s %-44s %-5s %-8s %8s %6s %8s %8s %8s %8s %8s %8s %4s %s" mode corner macro pin \
  clock "arrival" launch "min" "max" "skew max" "skew min" "hold" "no buf" "bufs" "worst input"]
set family_rows {}
foreach macro $macros {
  lassign $macro name master
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    lappend inputs $pin
  }
  foreach clock_pin_name $clock_pins {
    set clock_pin [get_pins -quiet $name/$clock_pin_name]
    if { $clock_pin == "" } {
      stop "$name has no pin $clock_pin_name"
    }
    set clocks [clock_names $clock_pin]
    if { [llength $clocks] != 1 } {
      stop "$name/$clock_pin_name has clocks {$clocks}, expected one"
    }
    set pin_arrival [arrival $clock_pin]

    set related {}
    foreach pin $inputs {
      if { [llength [get_timing_edges -from $clock_pin -to $pin]] > 0 } {
        lappend related $pin
      }
    }
    if { [llength $related] == 0 } {
      stop "no input of $name is checked against $clock_pin_name"
    }

    # An input that no timing arc reaches, such as one driven by a tie cell, is its own startpoint.
    set launch_times {}
    set other_clocks {}
    set ports 0
    set tied 0
    set undriven 0
    foreach start [get_fanin -to $related -startpoints_only -flat] {
      if { [$start is_top_level_port] } {
        incr ports
        continue
      }
      if { [get_full_name [get_cells -of_objects $start]] == $name } {
        set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $start] -filter "direction == output"]
        if { [llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]] } {
          incr tied
        } else {
          incr undriven
        }
        continue
      }
      set start_clocks [clock_names $start]
      if { $start_clocks == $clocks } {
        lappend launch_times [arrival $start]
      } else {
        dict incr other_clocks [expr {$start_clocks == "" ? "none" : [join $start_clocks ,]}]
      }
    }
    if { [llength $launch_times] == 0 } {
      stop "no register on $clocks launches into the inputs of $name/$clock_pin_name"
    }
    set launch_min [tcl::mathfunc::min {*}$launch_times]
    set launch_max [tcl::mathfunc::max {*}$launch_times]

    set paths [hold_paths $related]
    if { [dict size $paths] == 0 } {
      stop "no hold path to the inputs of $name/$clock_pin_name"
    }
    set worst ""
    set worst_without ""
    dict for {end figures} $paths {
      lassign $figures slack buffer_delay count
      set without [expr {$slack - $buffer_delay}]
      if { $worst == "" || $slack < [lindex $worst 0] } {
        set worst [list $slack $count $end]
      }
      if { $worst_without == "" || $without < $worst_without } {
        set worst_without $without
      }
    }
    lassign $worst slack count end
    set skew_max [expr {$pin_arrival - $launch_min}]
    set skew_min [expr {$pin_arrival - $launch_max}]
    puts [format "MACROCLK %-8s %-6s %-44s %-5s %-8s %8.1f %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %4d %s" $mode \
      $::env(FRL_CORNER) $name $clock_pin_name $clocks $pin_arrival [llength $launch_times] $launch_min $launch_max \
      $skew_max $skew_min $slack $worst_without $count [file tail $end]]
    set untimed [expr {[llength $related] - [dict size $paths]}]
    if { $untimed > 0 || $ports > 0 || [dict size $other_clocks] > 0 } {
      set others [join [lmap {clock count} $other_clocks {string cat "$count on $clock"}] ", "]
      puts [format "MACROCLK %-8s %-6s %-44s %-5s note: %d of %d inputs without a hold path, %d tied, %d undriven, %d port startpoints%s" \
        $mode $::env(FRL_CORNER) $name $clock_pin_name $untimed [llength $related] $tied $undriven $ports \
        [expr {$others == "" ? "" : ", launching registers on other clocks: $others"}]]
    }
    dict lappend family_rows "$master/$clock_pin_name" [list $pin_arrival $launch_min $launch_max $skew_max $skew_min \
      $slack $worst_without]
  }
}

# FAMILIES
puts [format "MACROCLK %-8s %-6s %-26s %5s %8s %8s %8s %8s %8s %8s %8s" mode corner family pins "arr min" "arr max" \
  "launch" "launch" "skew max" "hold" "no buf"]
dict for {family rows} $family_rows {
  set columns {}
  foreach row $rows {
    foreach index {0 1 2 3 4 5 6} value $row {
      dict lappend columns $index $value
    }
  }
  set minimum [lmap index {0 1 5 6} {tcl::mathfunc::min {*}[dict get $columns $index]}]
  set maximum [lmap index {0 2 3} {tcl::mathfunc::max {*}[dict get $columns $index]}]
  puts [format "MACROCLK %-8s %-6s %-26s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $mode $::env(FRL_CORNER) \
    $family [llength $rows] [lindex $minimum 0] [lindex $maximum 0] [lindex $minimum 1] [lindex $maximum 1] \
    [lindex $maximum 2] [lindex $minimum 2] [lindex $minimum 3]]
}
puts "MACROCLK $mode $::env(FRL_CORNER): times in ps; hold is the worst hold slack at the inputs checked against the\
  pin, and no buf estimates it without the hold buffers as that slack less the buffers' delay on each input's worst path"
puts "RESULT PASS"
exit 0
