set views $::env(FRL_VIEWS)
set work $::env(FRL_VIEWS_WORK)
set mode $::env(FRL_VIEWS_MODE)
set parked_source [dict get {full lclk_lo fallback lclk_hi shift {}} $mode]

# EXCEPTION REASONS
# Every exception that write_sdc gives back must match an entry here, by its
# command and flags, its -from objects and its subjects (the -to objects, or
# else the objects it names). An exception without an entry stops the export.
# Objects are written kind:name, as the parser below names them.
set bound {{set_max_delay -ignore_clock_latency 841.75} {set_false_path -hold}}
set functional {full fallback}
set reasons [list \
  $functional {{set_case_analysis 0}} {} {ports:test_mode ports:scan_en} \
    "The hub holds test_mode and scan_en low in operation, which takes scan_clk and the scan muxes off every path." \
  $functional {{set_case_analysis 0}} {} {ports:scan_in*} \
    "The hub ties scan_in low in operation. The scan inputs then reach no register that can capture them, and\
    scan_out is held low by its test_mode gate, so the scan ports need no budget in this mode." \
  $functional {{set_case_analysis 0}} {} {pins:u_clock_switch.*/ENA} \
    "The clock switch keeps the clock gate of the parked source $parked_source closed in this mode, so its enable\
    is held at 0. The used side's enable is not held at 1, because OpenSTA passes no rising edge through an ICG\
    whose ENA or SE is held at 1." \
  shift {{set_case_analysis 1}} {} {ports:test_mode} \
    "On the tester test_mode stays high through every pattern, so scan_clk clocks every register through the\
    test muxes. scan_en is left free, and both shift and capture are timed on scan_clk." \
  $functional $bound {clocks:vclk} {pins:u_video_fifo.u_write_gray_sync.first_stage*/D} \
    "The video FIFO's write pointer crosses from vclk to lclk in Gray code, so a capture in mid-change\
    reads the old or the new value." \
  $functional $bound {clocks:lclk} {pins:u_video_fifo.u_read_gray_sync.first_stage*/D} \
    "The video FIFO's read pointer returns from lclk to vclk in Gray code, so a capture in mid-change\
    reads the old or the new value." \
  $functional $bound {clocks:vclk} {pins:u_island_fifo.u_write_sync.first_stage*/D} \
    "The island FIFO's write packet count crosses from vclk to lclk in Gray code and moves one bit per\
    whole packet." \
  $functional $bound {clocks:lclk} {pins:u_island_fifo.u_read_sync.first_stage*/D} \
    "The island FIFO's read packet count returns from lclk to vclk in Gray code and moves one bit per\
    whole packet." \
  $functional $bound {clocks:aclk} {pins:u_link_regs.u_request_sync.first_stage*/D} \
    "The link control request toggle crosses from aclk to lclk through a two-flop synchronizer." \
  $functional $bound {clocks:aclk} {pins:u_link_regs.run*/D pins:u_link_regs.lanes4*/D pins:u_link_regs.phy_lane_en*/D
    pins:u_link_regs.phy_ffe*/D pins:u_link_regs.pattern*/D pins:u_link_regs.sr_period*/D pins:u_link_regs.phy_rate*/D} \
    "The link control word is held on aclk from the request toggle until the acknowledge returns, and\
    lclk loads it two cycles after the toggle, so the bound only has to be shorter than the synchronizer's delay." \
  $functional $bound {clocks:lclk} {pins:u_training.u_ack_sync.first_stage*/D} \
    "The acknowledge toggle returns from lclk to aclk through a two-flop synchronizer." \
  $functional $bound {clocks:lclk} {pins:u_training.u_stopped_sync.first_stage*/D} \
    "The scheduler's stopped status is a level that returns from lclk to aclk through a two-flop\
    synchronizer." \
  $functional $bound {clocks:aclk clocks:lclk_lo} {pins:u_clock_switch.u_hi_sync/D} \
    "The clock switch's high side first flop samples the aclk select gated by the two flops of the low\
    side, which run on lclk_lo." \
  $functional $bound {clocks:aclk clocks:lclk_hi} {pins:u_clock_switch.u_lo_sync/D} \
    "The clock switch's low side first flop samples the aclk select gated by the two flops of the high\
    side, which run on lclk_hi." \
  $functional $bound {clocks:lclk_hi} {pins:u_training.u_on_hi_sync.first_stage*/D} \
    "The high side's enable returns to aclk as switch status through a two-flop synchronizer." \
  $functional $bound {clocks:lclk_lo} {pins:u_training.u_on_lo_sync.first_stage*/D} \
    "The low side's enable returns to aclk as switch status through a two-flop synchronizer." \
  full $bound {clocks:lclk_lo} {pins:u_on_lo_sync.first_stage*/D} \
    "The low side's enable also holds the lclk reset until lclk runs from lclk_lo, which is a crossing\
    while lclk runs from lclk_hi." \
  $functional $bound clocks:$parked_source {pins:*/SI} \
    "A scan lockup latch on the parked link source $parked_source feeds the scan input of an lclk\
    register. With scan_en held at 0 no register takes its scan input, so the path is bounded as a crossing." \
  {full fallback shift} $bound {} {ports:vclk_rst_n ports:aclk_rst_n ports:lclk_rst_n} \
    "The resets are asserted at any time and released through reset synchronizers, so they get a bound of one\
    vclk period in place of the recovery check, and no removal check. Each synchronizer's second stage still\
    holds 0 when its clear releases, so only the first stage can go metastable, and the second resolves it." \
  {full fallback shift} $bound {} {ports:phy_ready} \
    "phy_ready changes at any time and is synchronized on aclk in the training controller, so it gets a bound of\
    one vclk period in place of a setup check, and no hold check."]

# SDC PARSER
# write_sdc output is read in an interpreter that holds only list and the
# commands below, so any other command, source included, is an error.
set exception_commands {set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups
  set_case_analysis set_disable_timing}
set sdc_commands [concat $exception_commands {current_design create_clock create_generated_clock
  set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock set_input_delay
  set_output_delay set_load set_driving_cell set_input_transition set_timing_derate set_max_transition
  set_max_capacitance set_max_fanout set_units set_operating_conditions set_wire_load_mode}]
set value_options {-from -to -through -rise_from -rise_to -fall_from -fall_to -rise_through -fall_through
  -group -name -clock -reference_pin -source -master_clock -period -waveform -divide_by -multiply_by -edges
  -edge_shift -lib_cell -library -pin -from_pin -input_transition_rise -input_transition_fall -pin_load
  -wire_load}

proc sdc_object { kind names } {
  set tokens {}
  foreach name $names {
    lappend ::sdc_objects $kind:$name
    lappend tokens @[expr {[llength $::sdc_objects] - 1}]
  }
  return $tokens
}

proc sdc_command { command args } {
  set record [dict create command $command flags {} values {} objects {}]
  set option ""
  foreach arg $args {
    if { $option == "" && [regexp {^-[a-z_]+$} $arg] } {
      if { $arg in $::value_options } {
        set option $arg
      } else {
        dict lappend record flags $arg
      }
      continue
    }
    set tokens [regexp -all -inline {@[0-9]+} $arg]
    if { [llength $tokens] } {
      foreach token $tokens {
        dict lappend record objects [list $option [lindex $::sdc_objects [string range $token 1 end]]]
      }
    } else {
      dict lappend record values [list $option $arg]
    }
    set option ""
  }
  lappend ::sdc_records $record
}

# The statements of an SDC file: {line text record}, with a record for
# commands and none for comments and blank lines.
proc sdc_statements { file } {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  if { [lindex $lines end] == "" } {
    set lines [lrange $lines 0 end-1]
  }

  set parser [interp create]
  foreach command [$parser eval {info commands}] {
    if { $command ni {list rename} } {
      $parser eval [list rename $command {}]
    }
  }
  foreach kind {ports pins cells clocks lib_cells nets} {
    $parser alias get_$kind sdc_object $kind
  }
  foreach command $::sdc_commands {
    $parser alias $command sdc_command $command
  }
  $parser eval {rename rename {}}

  set statements {}
  set text ""
  set number 0
  foreach line $lines {
    incr number
    if { $text == "" } {
      set start $number
    }
    append text $line
    if { [string index $line end] == "\\" } {
      append text \n
      continue
    }
    set record {}
    if { ![regexp {^\s*(#.*)?$} $text] } {
      set ::sdc_objects {}
      set ::sdc_records {}
      if { [catch { $parser eval $text } message] || [llength $::sdc_records] != 1 } {
        interp delete $parser
        error "views: [file tail $file] line $start does not parse as one SDC command: $message"
      }
      set record [lindex $::sdc_records 0]
    }
    lappend statements [list $start $text $record]
    set text ""
  }
  interp delete $parser
  if { $text != "" } {
    error "views: [file tail $file] ends inside a command"
  }
  return $statements
}

proc objects_of { record options } {
  set found {}
  foreach object [dict get $record objects] {
    if { [lindex $object 0] in $options } {
      lappend found [lindex $object 1]
    }
  }
  return $found
}

proc matches_any { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# An exception's key: command, flags and plain values, such as
# 'set_max_delay -ignore_clock_latency 841.75'.
proc exception_key { record } {
  set key [concat [dict get $record command] [lsort [dict get $record flags]]]
  foreach value [dict get $record values] {
    lassign $value option text
    if { $option != "" } {
      error "views: unexpected option $option in [dict get $record command]"
    }
    lappend key [expr {[string is double -strict $text] ? [format %g $text] : $text}]
  }
  return $key
}

# The reasons of one exception, or an error naming the first object that no
# entry explains.
proc exception_reasons { record } {
  set key [exception_key $record]
  set from [objects_of $record {-from -rise_from -fall_from}]
  set through [objects_of $record {-through -rise_through -fall_through}]
  set subjects [objects_of $record {-to -rise_to -fall_to}]
  if { ![llength $subjects] } {
    set subjects [objects_of $record {"" -group}]
  }
  set from_subjects [expr {![llength $subjects]}]
  if { $from_subjects } {
    set subjects $from
  }
  if { [llength $through] || ![llength $subjects] } {
    error "views: no reason for '$key' with -through or without objects in the $::mode SDC"
  }

  set found {}
  foreach subject $subjects {
    set explained 0
    foreach {modes keys from_patterns subject_patterns reason} $::reasons {
      if { $::mode ni $modes || $key ni $keys || ![matches_any $subject $subject_patterns] } {
        continue
      }
      if { !$from_subjects } {
        set covered [expr {[llength $from] > 0 || ![llength $from_patterns]}]
        foreach object $from {
          if { ![matches_any $object $from_patterns] } {
            set covered 0
          }
        }
        if { !$covered } {
          continue
        }
      }
      set explained 1
      if { $reason ni $found } {
        lappend found $reason
      }
    }
    if { !$explained } {
      if { $from_subjects } {
        error "views: no reason for '$key' from $subject in the $::mode SDC"
      }
      error "views: no reason for '$key' from {$from} to $subject in the $::mode SDC"
    }
  }
  return $found
}

proc comment_lines { prefix text } {
  set lines {}
  set line $prefix
  foreach word [regexp -all -inline {\S+} $text] {
    if { [string length "$line $word"] > 110 && $line != $prefix } {
      lappend lines $line
      set line "#  "
    }
    append line " $word"
  }
  lappend lines $line
  return $lines
}

# The SDC with a reason above every exception.
proc with_reasons { file } {
  set lines {}
  set exceptions 0
  foreach statement [sdc_statements $file] {
    lassign $statement start text record
    if { $record != {} && [dict get $record command] in $::exception_commands } {
      foreach reason [exception_reasons $record] {
        lappend lines {*}[comment_lines "# Reason:" $reason]
      }
      incr exceptions
    }
    lappend lines $text
  }
  return [list $exceptions $lines]
}

# Worst and total slack, setup then hold, to compare the exported SDC with
# the mode SDC that it came from.
proc slack_figures {} {
  return [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

# REASONS ONLY
# For the damaged case: the reasons of a written SDC, without a session.
if { $::env(FRL_VIEWS_STEP) == "reasons" } {
  lassign [with_reasons $::env(FRL_VIEWS_WRITTEN)] exceptions lines
  puts "views: $exceptions exceptions in [file tail $::env(FRL_VIEWS_WRITTEN)] have their reasons"
  exit
}

# SDC EXPORT
# The mode SDC is read on the routed database at the slow corner, and
# write_sdc gives it back with every value resolved, so the sign-off helper
# that computes the port budgets is not needed to read it.
if { $::env(FRL_VIEWS_STEP) == "sdc" } {
  source [file join [file dirname [info script]] corner_libraries.tcl]
  if { $mode == "shift" } {
    read_corner_libraries SS $::env(FRL_VIEWS_SEQ)
  } else {
    read_corner_libraries SS
  }
  read_db $::env(FRL_VIEWS_ODB)
  read_spef $views/frl_tx_SS.spef
  set ::clock_tree_built 1
  source $::env(FRL_ROOT)/constraints/frl_tx_${mode}.sdc
  set written $work/frl_tx_${mode}.written.sdc
  write_sdc -no_timestamp $written
  set channel [open $work/frl_tx_${mode}.slack w]
  puts $channel [slack_figures]
  close $channel

  # Port delays by reference
  set referenced {}
  set plain {}
  foreach statement [sdc_statements $written] {
    set record [lindex $statement 2]
    if { $record == {} || [dict get $record command] ni {set_input_delay set_output_delay} } {
      continue
    }
    set clock [string range [lindex [objects_of $record -clock] 0] 7 end]
    set reference [string range [lindex [objects_of $record -reference_pin] 0] 5 end]
    set ports [lmap port [objects_of $record [list ""]] {string range $port 6 end}]
    if { $reference != "" } {
      dict set referenced $clock $reference 1
    } else {
      dict lappend plain "[dict get $record command] $clock" {*}$ports
    }
  }

  # HEADER
  lappend header "frl_tx constraints in the $mode mode, written by write_sdc from constraints/frl_tx_${mode}.sdc on the\
    routed database at the SS corner, with the reason of each exception added by flow/views_sdc.tcl. Read it with\
    frl_tx.v and the SPEF of the corner. Units are ps and fF."
  lappend header ""
  lappend header "CLOCK LATENCY"
  lappend header "Every clock is propagated through the block's own tree, which frl_tx.v and the SPEF hold. The top's\
    latency up to the clock ports adds to it."
  dict for {clock pins} $referenced {
    if { [dict size $pins] != 1 } {
      error "views: the $clock port delays have [dict size $pins] reference pins"
    }
    lappend header [format "Port delays on %s count from the block's mean register clock arrival of this layout, %.1f ps\
      at SS, through -reference_pin %s, the register nearest that mean." \
      $clock [mean_clock_arrival $clock] [lindex [dict keys $pins] 0]]
  }
  dict for {kind ports} $plain {
    lassign $kind command clock
    set ports [lsort -unique $ports]
    if { $command == "set_output_delay" } {
      lappend header "Output delays on $clock ([llength $ports] ports such as [lindex $ports 0]) count from the edge at\
        the $clock port itself, without the block's latency."
    } else {
      lappend header "Input delays on $clock without a reference pin ([join $ports {, }]) are stand-ins of 0 for the\
        bounds on asynchronous inputs below."
    }
  }
  if { $mode == "shift" } {
    lappend header "test_mode holds SE of every clock gate at 1 here, and OpenSTA passes no clock through an ICG whose\
      ENA or SE is held at 1. With the kit's SEQ views the registers behind clock gates are then unclocked, so this\
      SDC was checked and the shift models written with the ICG's GCLK arc read without its when condition."
  }
  lappend header ""
  lappend header "EXCEPTIONS"
  lappend header "Every exception has its reason in the comment above it. A path between unrelated clocks, or from\
    an asynchronous input, gets a set_max_delay -ignore_clock_latency of one vclk period (841.75 ps) in place of\
    the setup or recovery check and a set_false_path -hold on the same paths. OpenSTA has no -datapath_only, so\
    -ignore_clock_latency stands in for it."

  lassign [with_reasons $written] exceptions lines
  set exported $views/frl_tx_${mode}.sdc
  set channel [open $exported w]
  foreach line $header {
    if { $line == "" } {
      puts $channel "#"
    } else {
      puts $channel [join [comment_lines "#" $line] \n]
    }
  }
  puts $channel [join $lines \n]
  close $channel
  puts "views: [file tail $exported] has $exceptions exceptions, each with its reason"
  exit
}

# SDC CHECK
# The exported SDC is read in a session of its own with the netlist and the
# SPEF, as the top will read it. Every failure is listed before the exit.
if { $::env(FRL_VIEWS_STEP) != "sdc_check" } {
  error "views: unknown step $::env(FRL_VIEWS_STEP)"
}
set sdc $views/frl_tx_${mode}.sdc
set name [file tail $sdc]
set failures {}

# Text
set statements {}
if { ![file exists $sdc] || [file size $sdc] == 0 } {
  lappend failures "$name is missing or empty"
} elseif { [catch { set statements [sdc_statements $sdc] } message] } {
  lappend failures $message
}
set reason_above 0
set exceptions 0
foreach statement $statements {
  lassign $statement start text record
  if { [regexp {(^|[\s\{\["])/[A-Za-z]} $text] } {
    lappend failures "$name line $start names an absolute path"
  }
  if { [regexp {^# Reason: \S} $text] } {
    set reason_above 1
  } elseif { ![regexp {^#   \S} $text] } {
    if { $record != {} && [dict get $record command] in $exception_commands } {
      incr exceptions
      if { !$reason_above } {
        lappend failures "$name line $start: [dict get $record command] has no reason above it"
      }
    }
    set reason_above 0
  }
}

# Netlist and parasitics
if { [info commands suppress_message] == "" } {
  proc suppress_message { tool id } {
    suppress_msg $id
  }
}
source [file join [file dirname [info script]] corner_libraries.tcl]
if { $mode == "shift" } {
  read_corner_libraries SS $::env(FRL_VIEWS_SEQ)
} else {
  read_corner_libraries SS
}
read_verilog $views/frl_tx.v
if { ![link_design frl_tx] } {
  puts "views: frl_tx.v does not link"
  exit 1
}

proc quiet { label command } {
  set file $::work/check_${::mode}_$label.txt
  sta::redirect_file_begin $file
  set status [catch { uplevel #0 $command } message]
  sta::redirect_file_end
  set channel [open $file]
  set output [string trim [read $channel]]
  close $channel
  if { $status } {
    lappend ::failures "$label: $message"
  }
  foreach line [split $output \n] {
    lappend ::failures "$label: $line"
  }
}
quiet read_spef [list read_spef $views/frl_tx_SS.spef]

# Constraints
# read_sdc warns and goes on when an object is not found, so any output of
# it counts as a failure.
quiet read_sdc [list read_sdc $sdc]

# Slack
# The exported SDC must time the block as the mode SDC did on the database.
set reference_file $work/frl_tx_${mode}.slack
if { ![file exists $reference_file] } {
  lappend failures "no slack of the mode SDC in $reference_file"
} else {
  set channel [open $reference_file]
  set reference [string trim [read $channel]]
  close $channel
  set figures [slack_figures]
  foreach label {"setup WNS" "setup TNS" "hold WNS" "hold TNS"} expected $reference found $figures {
    if { ![string is double -strict $expected] || abs($expected - $found) > 0.05 } {
      lappend failures [format "%s %.2f ps, the mode SDC gave %s ps" $label $found $expected]
    }
  }
  puts [format "views: %s, setup WNS %.2f ps TNS %.2f ps, hold WNS %.2f ps TNS %.2f ps, as the mode SDC gave" \
    $name {*}$figures]
}

# Objects
set checked 0
foreach statement $statements {
  set record [lindex $statement 2]
  if { $record == {} } {
    continue
  }
  foreach object [dict get $record objects] {
    regexp {^([a-z_]+):(.*)$} [lindex $object 1] -> kind object_name
    incr checked
    switch $kind {
      ports {
        set found [get_ports -quiet $object_name]
      }
      pins {
        set found [get_pins -quiet $object_name]
        if { [llength $found] == 1 && [get_property [get_cells -of_objects $found] is_hierarchical] } {
          lappend failures "$object_name is a pin of a hierarchical instance"
        }
      }
      cells {
        set found [get_cells -quiet $object_name]
        if { [llength $found] == 1 && [get_property $found is_hierarchical] } {
          lappend failures "$object_name is a hierarchical instance"
        }
      }
      clocks {
        set found [get_clocks -quiet $object_name]
      }
      lib_cells {
        set found [lindex [get_lib_cells -quiet $object_name] 0]
      }
      default {
        set found {}
      }
    }
    if { [llength $found] != 1 } {
      lappend failures "$kind $object_name matches [llength $found] objects of the netlist"
    }
  }
}

# Unconstrained endpoints
# The report is read line by line, and a line of any other form is a failure.
set report $work/check_${mode}_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set lines [split [read $channel] \n]
close $channel
set reported -1
set unconstrained {}
foreach line $lines {
  if { $line == "" } {
    continue
  }
  if { $mode != "shift" && $line == "Warning 1062: generated clock aclk source pin aclk missing paths from master clock vclk." } {
    continue
  }
  if { [regexp {^Warning: There (?:is|are) ([0-9]+) unconstrained endpoints?\.$} $line -> count] && $reported < 0 } {
    set reported $count
  } elseif { [regexp {^  (\S+)$} $line -> endpoint] && $reported >= 0 } {
    lappend unconstrained $endpoint
  } else {
    lappend failures "check_setup report line not understood: $line"
  }
}
if { $reported < 0 } {
  set reported 0
}
if { $reported != [llength $unconstrained] } {
  lappend failures "check_setup reports $reported unconstrained endpoints and lists [llength $unconstrained]"
}
if { [llength $unconstrained] } {
  lappend failures "[llength $unconstrained] unconstrained endpoints: [join [lrange $unconstrained 0 9] { }]"
}

puts "views: $name, [llength $statements] lines, $exceptions exceptions, $checked object references,\
  [llength [all_clocks]] clocks, [llength $unconstrained] unconstrained endpoints"
foreach failure $failures {
  puts "views: $name: $failure"
}
if { [llength $failures] } {
  exit 1
}
