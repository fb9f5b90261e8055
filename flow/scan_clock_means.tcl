# SCAN CLOCK MEAN ARRIVALS
# Run by flow/clock_balance.tcl in a session of its own on FRL_ODB: the slow
# corner, the shift mode SDC read after the tree, placement parasitics with the
# tree stage's clock wire setting. Prints 'MEAN domain ps', 'LATEST domain ps'
# and 'EARLIEST domain ps' for the registers under the vclk and aclk test
# muxes and under the clock switch's output, and 'MEAN switch ps' for the
# switch's own registers.
set root [file dirname [file dirname [file normalize [info script]]]]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]
if {[llength $libs] != 15} {
  puts "ERROR found [llength $libs] of the 15 SS libraries"
  exit 1
}
foreach lib [concat $libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib] {
  read_liberty $lib
}
read_db $::env(FRL_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
source $root/constraints/frl_tx_shift.sdc
# The clock switch's gates have test_mode on their SE pins, and OpenSTA passes
# no rising edge through a gate whose SE is held at 1, so test_mode is let go
# here; only scan_clk is defined, so the test muxes pass nothing else.
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
# FRL_SPEF, when set, replaces the estimate by extracted parasitics, so that
# make scan-estimate can set the two readings of one routed database side by
# side.
if {[info exists ::env(FRL_SPEF)] && $::env(FRL_SPEF) != ""} {
  read_spef $::env(FRL_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {![[$inst getMaster] isBlock] && [regexp {^(BUF|INV|HB|ICG)} $name]}]
}

# Clock pins of the sinks under an instance's output, through buffers,
# inverters and clock gates (their clock input only).
proc sinks_under {inst_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
  set found {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_tree_cell $load]} {
        if {[string match ICG* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] != "CLK"} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found "[$load getName]/[[$iterm getMTerm] getName]"
        if {[[$load getMaster] isBlock]} {
          dict set ::macro_pins "[$load getName]/[[$iterm getMTerm] getName]" 1
        }
      }
    }
  }
  return $found
}

set ::macro_pins [dict create]
lassign [::clock_arrival::measure scan_clk] name pins means
foreach {domain inst_name} {vclk u_vclk_mux.u_mux aclk u_aclk_mux.u_mux lclk u_clock_switch.u_output} {
  set sum 0.0
  set latest ""
  set earliest ""
  set count 0
  set register_arrivals {}
  foreach pin_name [sinks_under $inst_name] {
    set pin [get_pins -quiet $pin_name]
    if {$pin != "" && [dict exists $pins $pin]} {
      set arrival [lindex [dict values [dict get $pins $pin]] 0]
      if {![dict exists $::macro_pins $pin_name]} {
        lappend register_arrivals $arrival
      }
      set sum [expr {$sum + $arrival}]
      if {$latest == "" || $arrival > $latest} {
        set latest $arrival
      }
      if {$earliest == "" || $arrival < $earliest} {
        set earliest $arrival
      }
      incr count
    }
  }
  if {$count == 0} {
    puts "ERROR no scan_clk arrival under $inst_name"
    exit 1
  }
  puts [format "MEAN %s %.1f" $domain [expr {[sta::time_sta_ui [expr {$sum / $count}]]}]]
  puts [format "LATEST %s %.1f" $domain [sta::time_sta_ui $latest]]
  puts [format "EARLIEST %s %.1f" $domain [sta::time_sta_ui $earliest]]
  puts [format "REGISTERS %s %.1f %.1f" $domain [sta::time_sta_ui [tcl::mathfunc::min {*}$register_arrivals]] \
    [sta::time_sta_ui [tcl::mathfunc::max {*}$register_arrivals]]]
}

# The clock switch's own registers take the test mux outputs ahead of the
# switch, directly or behind the delay chain that flow/clock_balance.tcl puts
# there.
set sum 0.0
set count 0
foreach inst_name {u_clock_switch.u_hi_sync u_clock_switch.u_hi_enable u_clock_switch.u_lo_sync u_clock_switch.u_lo_enable} {
  set pin [get_pins -quiet $inst_name/CLK]
  if {$pin == "" || ![dict exists $pins $pin]} {
    puts "ERROR no scan_clk arrival at $inst_name/CLK"
    exit 1
  }
  set sum [expr {$sum + [lindex [dict values [dict get $pins $pin]] 0]}]
  incr count
}
puts [format "MEAN switch %.1f" [sta::time_sta_ui [expr {$sum / $count}]]]
