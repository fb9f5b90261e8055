# METAL-ONLY ECO ON THE ROUTED BASE
# FRL_ECO_BASE is the routed base with its fill cells, FRL_ECO_CHANGE the change file of
# eco/map_change.py, FRL_ECO_OUT the database to write and FRL_ECO_REPORTS a folder for the
# router's reports. FRL_ECO_PINS, when it exists, names pins from an earlier attempt that
# stopped on DRT-1231; the nets of the cells around them are routed again too.
set_thread_count 8
read_db $::env(FRL_ECO_BASE)
set block [ord::get_db_block]

proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

# BASE SNAPSHOT
# Every instance with its master, origin, orientation and status, and every pin's net.
proc snapshot {block} {
  set cells [dict create]
  set pins [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" [expr {$net == "NULL" ? "" : [$net getName]}]
    }
  }
  return [list $cells $pins]
}

proc compare_cells {before after} {
  set problems 0
  dict for {name record} $before {
    if { ![dict exists $after $name] } {
      puts "eco: cell removed: $name"
      incr problems
    } elseif { [dict get $after $name] != $record } {
      puts "eco: cell changed: $name from $record to [dict get $after $name]"
      incr problems
    }
  }
  dict for {name record} $after {
    if { ![dict exists $before $name] } {
      puts "eco: cell added: $name ([lindex $record 0])"
      incr problems
    }
  }
  return $problems
}

lassign [snapshot $block] cells_before pins_before
puts "eco: base has [dict size $cells_before] cells"

# CHANGE
global_route -start_incremental
source $::env(FRL_ECO_CHANGE)
lassign [snapshot $block] cells_after pins_after
if { [compare_cells $cells_before $cells_after] } {
  eco_fail "the change adds, removes, moves or resizes cells"
}

# TOUCHED NETS
# Both the net a pin leaves and the net it joins lose their wires. A clock pin must keep its net.
set touched [dict create]
set moved 0
dict for {pin net} $pins_after {
  set old [dict get $pins_before $pin]
  if { $old == $net } {
    continue
  }
  incr moved
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if { [[$iterm getMTerm] getSigType] == "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK clk rclk wclk} } {
    eco_fail "clock pin $pin moves from $old to $net"
  }
  foreach name [list $old $net] {
    if { $name != "" } {
      dict set touched $name 1
    }
  }
}
if { $moved == 0 } {
  eco_fail "the change file moves no pin"
}

# NEIGHBOURS OF PINS NAMED BY AN EARLIER ATTEMPT
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
if { [info exists ::env(FRL_ECO_PINS)] && [file exists $::env(FRL_ECO_PINS)] } {
  set channel [open $::env(FRL_ECO_PINS) r]
  foreach pin_name [split [read -nonewline $channel] "\n"] {
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if { $inst == "NULL" } {
      eco_fail "no instance for pin $pin_name"
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if { [$other_box xMin] > [$box xMax] + $reach || [$other_box xMax] < [$box xMin] - $reach ||
           [$other_box yMin] > [$box yMax] + $reach || [$other_box yMax] < [$box yMin] - $reach } {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && ![$net isSpecial] && [$net getSigType] == "SIGNAL" } {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  close $channel
}
puts "eco: $moved pins move, [dict size $touched] nets lose their wires"

set channel [open $::env(FRL_ECO_REPORTS)/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    eco_fail "touched net $name is not in the database"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts $channel $name
}
close $channel

# ROUTING
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -end_incremental -congestion_report_file $::env(FRL_ECO_REPORTS)/eco_congestion.rpt
detailed_route -output_drc $::env(FRL_ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1

# CHECKS AFTER ROUTING
lassign [snapshot $block] cells_routed pins_routed
if { [compare_cells $cells_before $cells_routed] } {
  eco_fail "routing changed cells"
}
if { $pins_routed != $pins_after } {
  eco_fail "routing changed the connections of the change"
}
set violations 0
if { [file exists $::env(FRL_ECO_REPORTS)/eco_route_drc.rpt] } {
  set channel [open $::env(FRL_ECO_REPORTS)/eco_route_drc.rpt r]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
if { $violations } {
  eco_fail "detailed routing leaves $violations violations"
}
set open 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    puts "eco: net $name has no wire"
    incr open
  }
}
if { $open } {
  eco_fail "$open touched nets are left without wires"
}
set antennas [check_antennas -report_file $::env(FRL_ECO_REPORTS)/eco_antennas.log]
if { $antennas != "" && $antennas > 0 } {
  eco_fail "$antennas antenna violations"
}

# SUPPLIES AND OUTPUT
global_connect
write_db $::env(FRL_ECO_OUT)
puts "eco: PASS [dict size $cells_before] cells unchanged, $moved pins moved, [dict size $touched] nets routed again"
