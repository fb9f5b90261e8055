# Hold paths of the shift mode grouped by the trees that launch and capture them

proc stop { message } {
  puts "ERROR capture_pairs: $message"
  exit 1
}

foreach name {FRL_ODB FRL_SPEF FRL_SEQ_DIR FRL_CORNER} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    stop "$name is not set"
  }
}
set corner $::env(FRL_CORNER)
set slack_window [expr {[info exists ::env(FRL_SLACK_WINDOW)] ? $::env(FRL_SLACK_WINDOW) : 100.0}]

# LIBRARIES
# The ICG's GCLK arc has no condition in FRL_SEQ_DIR's copy, since test_mode holds every gate open in shift.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow corner_libraries.tcl]
if { [catch { read_corner_libraries $corner $::env(FRL_SEQ_DIR) } message] } {
  stop $message
}
if { [catch {
  read_db $::env(FRL_ODB)
  read_spef $::env(FRL_SPEF)
  set ::clock_tree_built 1
  read_sdc [file join [file dirname [file dirname [file normalize [info script]]]] constraints frl_tx_shift.sdc]
  set_propagated_clock [all_clocks]
} message] } {
  stop "could not load the design: $message"
}
set block [ord::get_db_block]

# TREE OF EACH REGISTER
# Everything below a test mux output, through buffers, inverters and the clock input of clock gates.
set tree [dict create]
# The switch's own registers hang on its test muxes; the lclk walk, which comes last, takes back the rest.
foreach {name root} {switch u_clock_switch.u_hi_test_mux switch u_clock_switch.u_lo_test_mux
    vclk u_vclk_mux.u_mux aclk u_aclk_mux.u_mux lclk u_clock_switch.u_output} {
  set inst [$block findInst $root]
  if { $inst == "NULL" } {
    stop "no clock root $root"
  }
  set pending {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend pending [$iterm getNet]
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if { ![$master isBlock] && [regexp {^(BUF|INV|HB|ICG)} [$master getName]] } {
        if { [string match ICG* [$master getName]] } {
          if { [[$iterm getMTerm] getName] != "CLK" } {
            continue
          }
          # A gate's enable is captured on the tree that clocks the gate.
          dict set tree [$load getName] $name
        }
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        dict set tree [$load getName] $name
      }
    }
  }
}
if { [dict size $tree] == 0 } {
  stop "no register below the test muxes"
}

proc side_of { pin } {
  global tree
  if { [$pin is_top_level_port] } {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { [[$inst getMaster] isBlock] } {
    return macro
  }
  set name [$inst getName]
  if { ![dict exists $tree $name] } {
    stop "[get_full_name $pin] is on no tree"
  }
  return [dict get $tree $name]
}

# HOLD PATHS BY TREE PAIR
# Every endpoint within the window, one path each; the pin kind separates scan inputs, scan enables and
# capture paths into data pins.
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_window]
set groups [dict create]
foreach path $paths {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set kind [expr {[$end is_top_level_port] ? "port" : [get_property $end lib_pin_name]}]
  if { $kind ni {SI SE D} } {
    set kind other
  }
  set key "[side_of $start] [side_of $end] $kind"
  dict incr groups "$key count"
  if { ![dict exists $groups "$key worst"] || $slack < [dict get $groups "$key worst"] } {
    dict set groups "$key worst" $slack
    dict set groups "$key path" "[get_full_name $start] -> [get_full_name $end]"
  }
}

puts [format "capture_pairs: %s, hold paths within %.0f ps, %d endpoints" $corner $slack_window [llength $paths]]
puts [format "%-6s %-6s %-6s %9s %9s  %s" launch capture pin endpoints "worst ps" "worst path"]
set misses 0
foreach key [lsort [dict keys $groups "* count"]] {
  set pair [lrange $key 0 2]
  set worst [dict get $groups "$pair worst"]
  if { $worst < 0 } {
    incr misses
  }
  puts [format "%-6s %-6s %-6s %9d %9.1f  %s" {*}$pair [dict get $groups $key] $worst [dict get $groups "$pair path"]]
}
puts "capture_pairs: $misses groups with a miss"
