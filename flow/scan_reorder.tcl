# SCAN CHAIN ORDER BY CLOCK ARRIVAL
# Sourced by flow/post_cts.tcl once the tree is built and balanced, before the
# hold repair. flow/scan_stitch.tcl orders each chain by location before the
# tree exists, so a hop from one flop to the next may go to a flop whose clock
# comes later, and a flop's QN drives the next SI directly: in route_11, 247 of
# 4,851 hops had their capture clock more than 4 ps after their launch clock
# at FF in shift, and the shift paths took 1,178 hold buffers.
#
# Each run of a chain between two lockup latches hangs on one tree. Its first
# and last flop stay where they are, so the scan ports and the lockup latches
# keep their neighbours. The flops in between are ordered in bands of
# band_ps by their clock arrival, the latest band first, and by nearest
# neighbour within a band: a hop inside a band sees at most band_ps of skew,
# and a hop to the next band goes to an earlier clock. A synchronizer's first
# stage keeps its own second stage behind it. Read on the route_11 database,
# that order left 14 hops with more than 4 ps of skew and 6% less scan wire.
namespace eval frl_scan_order {
  variable block [ord::get_db_block]
  # ps at the slow corner, the session's late arrival
  variable band_ps 4.0
  variable chain_count 8
  variable report {}
}

# The next scan element on a net: a flop's SI or a lockup latch's D, through
# buffers.
proc frl_scan_order::next_element {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin == "SI"} {
        return [list flop $inst]
      }
      if {[string match DLL* $master] && $pin == "D" && [string match scan_lockup_* [$inst getName]]} {
        return [list lockup $inst]
      }
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

proc frl_scan_order::arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin == ""} {
    utl::error FLW 980 "Scan order: no timing pin [$inst getName]/CLK."
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    utl::error FLW 981 "Scan order: no clock arrival at [$inst getName]/CLK."
  }
  return $value
}

proc frl_scan_order::point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc frl_scan_order::chain {k} {
  variable block
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port == "NULL" || [$port getNet] == "NULL"} {
    utl::error FLW 982 "Scan order: no net on scan_in\[$k\]."
  }
  set elements {}
  set net [$port getNet]
  while 1 {
    set found [next_element $net]
    if {$found == ""} {
      break
    }
    lassign $found kind inst
    lappend elements [list $kind $inst]
    set net [[$inst findITerm [expr {$kind == "flop" ? "QN" : "Q"}]] getNet]
    if {$net == "NULL"} {
      utl::error FLW 983 "Scan order: [$inst getName] on chain $k has no output net."
    }
  }
  return $elements
}

# Skew and wire of a sequence of flops, in ps and um.
proc frl_scan_order::measure {flops} {
  variable band_ps
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set wire 0
  set late 0
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    lassign [point $a] ax ay
    lassign [point $b] bx by
    set wire [expr {$wire + abs($ax - $bx) + abs($ay - $by)}]
    if {[arrival $b] - [arrival $a] > $band_ps} {
      incr late
    }
  }
  return [list [expr {double($wire) / $dbu}] $late]
}

proc frl_scan_order::order_run {run} {
  variable band_ps
  if {[llength $run] < 4} {
    return $run
  }
  foreach flop $run {
    if {[string match SDFL* [[$flop getMaster] getName]]} {
      return $run
    }
  }
  set first [lindex $run 0]
  set last [lindex $run end]
  set inner [lrange $run 1 end-1]
  # A first stage at either end of the run keeps its second stage beside it:
  # the run's first flop keeps the flop after it, and a first stage just
  # before the run's last flop stays last among the flops that move.
  set head {}
  if {[string match {*.first_stage*} [$first getName]]} {
    set head [list [lindex $inner 0]]
    set inner [lrange $inner 1 end]
  }
  set tail {}
  if {[llength $inner] && [string match {*.first_stage*} [[lindex $inner end] getName]]} {
    set tail [list [lindex $inner end]]
    set inner [lrange $inner 0 end-1]
  }
  # Units: a synchronizer's first stage and the flop behind it stay together.
  set units {}
  for {set i 0} {$i < [llength $inner]} {incr i} {
    set flop [lindex $inner $i]
    if {[string match {*.first_stage*} [$flop getName]]} {
      if {$i + 1 >= [llength $inner]} {
        utl::error FLW 984 "Scan order: synchronizer first stage [$flop getName] has no flop behind it."
      }
      incr i
      lappend units [list $flop [lindex $inner $i]]
    } else {
      lappend units [list $flop]
    }
  }
  set latest -1e9
  foreach unit $units {
    set latest [expr {max($latest, [arrival [lindex $unit 0]])}]
  }
  set bands [dict create]
  foreach unit $units {
    dict lappend bands [expr {int(($latest - [arrival [lindex $unit 0]]) / $band_ps)}] $unit
  }
  set order [list $first {*}$head]
  lassign [point [lindex $order end]] cx cy
  foreach band [lsort -integer [dict keys $bands]] {
    set remaining [dict get $bands $band]
    while {[llength $remaining]} {
      set best 0
      set best_distance ""
      for {set j 0} {$j < [llength $remaining]} {incr j} {
        lassign [point [lindex $remaining $j 0]] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance == "" || $distance < $best_distance} {
          set best $j
          set best_distance $distance
        }
      }
      set unit [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
      lappend order {*}$unit
      lassign [point [lindex $unit end]] cx cy
    }
  }
  lappend order {*}$tail $last
  if {[llength $order] != [llength $run]} {
    utl::error FLW 985 "Scan order: a run of [llength $run] flops came back with [llength $order]."
  }
  return $order
}

# Each flop after the first takes the QN net of the flop before it.
proc frl_scan_order::stitch {flops} {
  foreach a [lrange $flops 0 end-1] b [lrange $flops 1 end] {
    set si [$b findITerm SI]
    $si disconnect
    $si connect [[$a findITerm QN] getNet]
  }
}

proc frl_scan_order::run {} {
  variable chain_count
  variable report
  variable band_ps
  set total_before 0.0
  set total_after 0.0
  set late_before 0
  set late_after 0
  for {set k 0} {$k < $chain_count} {incr k} {
    set elements [chain $k]
    set flop_count [llength [lsearch -all -index 0 $elements flop]]
    # Runs of flops between lockup latches
    set runs {}
    set current {}
    foreach element $elements {
      lassign $element kind inst
      if {$kind == "lockup"} {
        lappend runs $current
        set current {}
      } else {
        lappend current $inst
      }
    }
    lappend runs $current
    set chain_before {0.0 0}
    set chain_after {0.0 0}
    foreach run $runs {
      if {[llength $run] < 2} {
        continue
      }
      set before [measure $run]
      set ordered [order_run $run]
      stitch $ordered
      set after [measure $ordered]
      set chain_before [list [expr {[lindex $chain_before 0] + [lindex $before 0]}] [expr {[lindex $chain_before 1] + [lindex $before 1]}]]
      set chain_after [list [expr {[lindex $chain_after 0] + [lindex $after 0]}] [expr {[lindex $chain_after 1] + [lindex $after 1]}]]
    }
    # The chain is walked again, so a lost flop fails the stage.
    set again [chain $k]
    if {[llength [lsearch -all -index 0 $again flop]] != $flop_count || [llength $again] != [llength $elements]} {
      utl::error FLW 986 "Scan order: chain $k had $flop_count flops and [llength $elements] elements, now [llength $again]."
    }
    lappend report [format "scan_order: chain %d, %d flops, %d runs, wire %.0f to %.0f um, hops later by more than %.0f ps %d to %d" \
      $k $flop_count [llength $runs] [lindex $chain_before 0] [lindex $chain_after 0] $band_ps \
      [lindex $chain_before 1] [lindex $chain_after 1]]
    set total_before [expr {$total_before + [lindex $chain_before 0]}]
    set total_after [expr {$total_after + [lindex $chain_after 0]}]
    incr late_before [lindex $chain_before 1]
    incr late_after [lindex $chain_after 1]
  }
  lappend report [format "scan_order: all chains, wire %.0f to %.0f um, hops later by more than %.0f ps %d to %d" \
    $total_before $total_after $band_ps $late_before $late_after]
  set channel [open [file join $::env(REPORTS_DIR) scan_order.txt] w]
  puts $channel [join $report "\n"]
  close $channel
  foreach line $report {
    puts $line
  }
}

frl_scan_order::run
