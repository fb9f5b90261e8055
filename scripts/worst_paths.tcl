proc stop { message } {
  puts "FAIL worst_paths: $message"
  puts "RESULT FAIL"
  exit 1
}

source [file join [file dirname [info script]] load_timing.tcl]

if { !$tree_built } {
  stop "no clock tree in $::env(FRL_ODB)"
}
set mode [string map {frl_tx_ ""} [file rootname [file tail $::env(FRL_SDC)]]]

# A port delay that still has no reference pin is timed from the clock edge alone (aclk's ports, whose
# generated clock reads no source path from vclk here). Rows on those ports are marked.
set constraints [file join $::env(FRL_SCRATCH) constraints.sdc]
file mkdir $::env(FRL_SCRATCH)
write_sdc $constraints
set unreferenced {}
set channel [open $constraints]
foreach line [split [read $channel] \n] {
  if { [regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\]} $line -> direction clock]
       && ![string match *-reference_pin* $line] && [regexp {\[get_ports \{(\S+)\}\]$} $line -> port] } {
    dict set unreferenced $port $clock
  }
}
close $channel
if { [dict size $unreferenced] > 0 } {
  puts "note: [dict size $unreferenced] ports have a delay without a reference pin, on clocks [lsort -unique [dict values $unreferenced]]"
}

# Setup is read at the slow corner, hold at the fast one.
set check [dict get {SS setup TT setup FF hold} $corner]
set delay [dict get {setup max hold min} $check]

# REPORT
# Three paths to different endpoints for each path group, that is each capture clock and the groups of
# set_max_delay paths and clock gate checks. Recovery and removal on the reset synchronizers are left out.
set skipped_groups {asynchronous}
sta::redirect_string_begin
report_checks -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pin} -digits 3
set text [sta::redirect_string_end]
file mkdir $::env(FRL_SCRATCH)
set report [open [file join $::env(FRL_SCRATCH) report.txt] w]
puts $report $text
close $report

proc pin_direction { name } {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    set pin [get_ports -quiet $name]
  }
  if { $pin == "" } {
    stop "no pin or port $name"
  }
  return [get_property $pin direction]
}

proc pin_net { name } {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    return $name
  }
  return [get_full_name [get_nets -of_objects $pin]]
}

# PARSE
# Each path becomes a dict: group, start, end, slack and two sections, arrival and required, as lists of
# {kind increment time name cell}, kind being edge, pin or the label of a line without a pin. A
# set_max_delay -datapath_only path has no clock edge in either section.
set number {-?[0-9]+\.[0-9]+}
set paths {}
set path ""
foreach line [split $text \n] {
  if { [regexp {^Startpoint: (\S+)} $line -> start] } {
    if { $path != "" } {
      dict set path sections $lines
      lappend paths $path
    }
    set path [dict create start $start slack ""]
    set lines {0 {} 1 {}}
    set section 0
    continue
  }
  # the latch borrowing summary after the slack
  if { $path == "" || $section == 2 } {
    continue
  }
  if { [regexp {^Endpoint: (\S+)} $line -> end] } {
    dict set path end $end
  } elseif { [regexp {^Path Group: (.+)$} $line -> group] } {
    dict set path group [string trim $group]
  } elseif { [regexp {^Path Type: (\S+)} $line -> type] } {
    dict set path type $type
  } elseif { [regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s+\(.*\)\s*$} $line]
             || [regexp {^\s+Delay\s+Time\s+Description} $line] } {
    continue
  } elseif { [regexp "^\\s*($number)\\s+($number)\\s+clock (\\S+) \\((rise|fall) edge\\)\\s*$" $line -> increment time clock edge] } {
    dict lappend lines $section [list edge $increment $time $clock $edge]
  } elseif { [regexp "^\\s*($number)\\s+($number)\\s+(\\^|v)\\s+(\\S+)\\s+\\((\\S+)\\)\\s*$" $line -> increment time edge name cell] } {
    dict lappend lines $section [list pin $increment $time $name $cell]
  } elseif { [regexp "^\\s*($number)\\s+data arrival time\\s*$" $line] } {
    set section 1
  } elseif { [regexp "^\\s*($number)\\s+data required time\\s*$" $line] } {
    continue
  } elseif { [regexp "^\\s*($number)\\s+($number)\\s+(\\D.*)$" $line -> increment time label] } {
    regsub {^[v^] } [string trim $label] "" label
    dict lappend lines $section [list $label $increment $time "" ""]
  } elseif { [regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)\\s*$" $line -> slack] } {
    dict set path slack $slack
    set section 2
  } else {
    stop "unparsed report line: '$line'"
  }
}
if { $path != "" } {
  dict set path sections $lines
  lappend paths $path
}
if { [llength $paths] == 0 } {
  stop "no $check paths in $mode at $corner"
}

# CONTRIBUTORS
# Launch latency runs from the launch edge to the start register's clock pin (or up to the input delay
# of a port), capture latency from the capture edge to the end register's clock pin or to the first line
# that is no clock pin. Between them the data path splits into cell arcs (output pins and driven input
# ports) and wires (input pins and output ports). Other lines (input and output delays, latch borrowing)
# are summed apart.
set rows {}
foreach path $paths {
  foreach key {start end group type slack} {
    if { ![dict exists $path $key] || [dict get $path $key] == "" } {
      stop "a path in the report has no $key"
    }
  }
  set group [dict get $path group]
  if { $group in $skipped_groups } {
    continue
  }
  set launch [dict get $path sections 0]
  set capture [dict get $path sections 1]
  set start [dict get $path start]
  set end [dict get $path end]
  if { [llength $launch] == 0 || [llength $capture] == 0 } {
    stop "the path from $start to $end has no arrival or no required part"
  }
  set clocked [expr {[lindex $launch 0 0] == "edge"}]

  # launch clock and data path
  set launch_latency ""
  set cell_total 0.0
  set wire_total 0.0
  set other_total 0.0
  set largest ""
  set largest_name ""
  set in_data 0
  set edge_time [expr {$clocked ? [lindex $launch 0 2] : 0.0}]
  foreach entry $launch {
    lassign $entry kind increment time name cell
    if { $kind == "edge" } {
      continue
    }
    if { !$in_data } {
      if { $kind == "pin" && [file dirname $name] == $start && [pin_direction $name] == "input" } {
        set launch_latency [expr {$time - $edge_time}]
        set in_data 1
      } elseif { $kind == "input external delay" } {
        set launch_latency [expr {$time - $increment - $edge_time}]
        set other_total [expr {$other_total + $increment}]
        set in_data 1
      } elseif { $kind == "pin" && $name == $start && $cell == "in" } {
        # an unclocked input port
        set launch_latency 0.0
        set in_data 1
        set cell_total [expr {$cell_total + $increment}]
      }
      continue
    }
    if { $kind != "pin" } {
      set other_total [expr {$other_total + $increment}]
      continue
    }
    if { $cell == "in" || ($cell != "out" && [pin_direction $name] == "output") } {
      set cell_total [expr {$cell_total + $increment}]
      set label "cell [file dirname $name] ($cell)"
      if { $cell == "in" } {
        set label "port $name"
      }
    } else {
      set wire_total [expr {$wire_total + $increment}]
      set label "net [pin_net $name]"
    }
    if { $largest == "" || $increment > $largest } {
      set largest $increment
      set largest_name $label
    }
  }
  if { $launch_latency == "" } {
    stop "no start of the data path of $start to $end"
  }

  # capture clock
  set capture_latency 0.0
  set capture_edge [expr {[lindex $capture 0 0] == "edge" ? [lindex $capture 0 2] : 0.0}]
  foreach entry $capture {
    lassign $entry kind increment time name cell
    if { $kind == "edge" } {
      continue
    }
    if { $kind == "pin" || $kind == "clock source latency" || [string match "clock network delay*" $kind] } {
      set capture_latency [expr {$time - $capture_edge}]
      if { $kind == "pin" && [file dirname $name] == $end } {
        break
      }
    } else {
      break
    }
  }

  set launch_text [expr {$clocked ? [format %.1f $launch_latency] : "ignored"}]
  set capture_text [expr {[lindex $capture 0 0] == "edge" ? [format %.1f $capture_latency] : "ignored"}]
  foreach port {start end} {
    if { [dict exists $unreferenced [set $port]] } {
      set $port "[set $port] (no mean arrival)"
    }
  }
  lappend rows [list $group [dict get $path slack] $launch_text $capture_text $cell_total $wire_total \
    $other_total [format "%s %.1f" $largest_name $largest] $start $end]
}

# TABLE
set out [list "| mode | corner | check | group | rank | slack ps | launch clock ps | capture clock ps | data cells ps | data wires ps | other ps | largest contributor ps | start | end |"]
set rank {}
foreach row [lsort -index 0 $rows] {
  lassign $row group slack launch_text capture_text cell_total wire_total other_total largest start end
  dict incr rank $group
  lappend out [format "| %s | %s | %s | %s | %d | %.1f | %s | %s | %.1f | %.1f | %.1f | %s | %s | %s |" $mode \
    $corner $check $group [dict get $rank $group] $slack $launch_text $capture_text $cell_total $wire_total \
    $other_total $largest $start $end]
}
foreach line $out {
  puts $line
}
# ACLK AND VCLK
# The worst path each way between the two clocks, the offset at their pins that the block tolerates.
if { $mode != "shift" } {
  foreach {from to} {aclk vclk vclk aclk} {
    set pair [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    if { [llength $pair] == 0 } {
      stop "no $check path from $from to $to in $mode"
    }
    set path [lindex $pair 0]
    puts [format "note: $mode $corner $check from %s to %s: worst slack %.1f ps, %s to %s" $from $to \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
puts "note: $mode $corner $check: [llength $rows] paths in [dict size $rank] groups ([join [dict keys $rank] {, }]), groups left out: $skipped_groups"
puts "RESULT PASS"
exit 0
