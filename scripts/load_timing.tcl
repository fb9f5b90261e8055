# Shared by the gray skew and clock checks. The caller defines stop, which fails the check.

# INPUTS
foreach name {FRL_ODB FRL_SDC} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    stop "$name does not name a readable file"
  }
}
set spef [expr {[info exists ::env(FRL_SPEF)] ? $::env(FRL_SPEF) : ""}]
if { ![info exists ::env(FRL_SCRATCH)] } {
  set ::env(FRL_SCRATCH) build/own
}
if { $spef != "" && ![file readable $spef] } {
  stop "FRL_SPEF $spef is not readable"
}

# CORNER
# The kit's views of the three threshold voltages at FRL_CORNER (SS unless set) and the macros' typical
# view, which the mode SDC derates by 10%. FRL_SEQ_DIR names a copy of the SEQ views of that corner in
# which the ICG's GCLK arc has no condition, because OpenSTA passes no rising edge through a clock gate
# whose SE is held at 1, as test_mode holds every gate in shift. The kit's later FF view of the SIMPLE RVT
# cells (250407) is left out, so every corner reads the 2021 and 2022 releases.
set corner SS
if { [info exists ::env(FRL_CORNER)] && $::env(FRL_CORNER) != "" } {
  set corner $::env(FRL_CORNER)
}
if { $corner ni {SS TT FF} } {
  stop "FRL_CORNER $corner is none of SS, TT and FF"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if { [info exists ::env(FRL_SEQ_DIR)] && $::env(FRL_SEQ_DIR) != "" } {
  set libs [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_2\[12\]*.lib*]
  lappend libs {*}[glob -nocomplain $::env(FRL_SEQ_DIR)/asap7sc7p5t_SEQ_{LVT,RVT,SLVT}_${corner}_*.lib]
} else {
  set libs [glob -nocomplain $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_2\[12\]*.lib*]
}
if { [llength $libs] != 15 } {
  stop "found [llength $libs] of the 15 $corner libraries in $lib_dir"
}
lappend libs $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
if { [catch {
  foreach lib $libs {
    read_liberty $lib
  }
  read_db $::env(FRL_ODB)
} message] } {
  stop "could not load the design: $message"
}
set block [ord::get_db_block]

# CLOCK TREE
# Without a tree a clock net drives its registers directly. A net with more than this many clock pins
# means that no tree has been built.
set tree_fanout_limit 100
set clock_nets {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if { $net != "" } {
    dict incr clock_nets [get_full_name $net]
  }
}
set widest_clock_net ""
set widest_fanout 0
dict for {net count} $clock_nets {
  if { $count > $widest_fanout } {
    set widest_fanout $count
    set widest_clock_net $net
  }
}
set tree_built [expr {$widest_fanout > 0 && $widest_fanout <= $tree_fanout_limit}]
puts "FIGURE clock_net_max_register_pins $widest_fanout"
if { $tree_built } {
  puts "note: clock tree found, clocks propagated"
} else {
  puts "note: no clock tree ($widest_clock_net drives $widest_fanout register clock pins), clocks ideal"
}

# PARASITICS
# Extracted from SPEF when given, else extracted from the routed wires, else estimated from placement.
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { [catch {
  if { $spef != "" } {
    read_spef $spef
    set parasitics "SPEF $spef"
  } elseif { $routed } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    set spef [file join $::env(FRL_SCRATCH) extracted.spef]
    file mkdir $::env(FRL_SCRATCH)
    write_spef $spef
    read_spef $spef
    set parasitics "extracted from the routed wires into $spef"
  } else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
} message] } {
  stop "parasitics: $message"
}
puts "note: parasitics $parasitics"

# CONSTRAINTS
# Read after the parasitics, as the sign-off reads them, so that the port budgets find the registers' mean
# clock arrival on a built tree.
set ::clock_tree_built $tree_built
if { [catch { read_sdc $::env(FRL_SDC) } message] } {
  stop "could not read $::env(FRL_SDC): $message"
}
if { $tree_built } {
  set_propagated_clock [all_clocks]
}
