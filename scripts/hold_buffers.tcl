proc stop { message } {
  puts "FAIL hold_buffers: $message"
  puts "RESULT FAIL"
  exit 1
}

# INPUTS
foreach name {FRL_ODB FRL_TREE_ODB FRL_CTS_ODB FRL_ECO_IN_ODB} {
  if { ![info exists ::env($name)] || ![file readable $::env($name)] } {
    stop "$name does not name a readable database"
  }
}
if { ![info exists ::env(FRL_ECO_DIR)] || ![file isdirectory $::env(FRL_ECO_DIR)] } {
  stop "FRL_ECO_DIR does not name the ECO folder"
}
if { ![info exists ::env(FRL_CLASSES)] || $::env(FRL_CLASSES) == "" } {
  stop "FRL_CLASSES does not name the instance class file to write"
}

# LIBRARIES AND DESIGN
source [file join [file dirname [file dirname [file normalize [info script]]]] flow corner_libraries.tcl]
if { [catch {
  read_corner_libraries SS
  read_db $::env(FRL_ODB)
} message] } {
  stop "could not load the design: $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
if { [info exists ::env(FRL_CHECK_EDITS)] && $::env(FRL_CHECK_EDITS) != "" } {
  puts "note: applying $::env(FRL_CHECK_EDITS)"
  source $::env(FRL_CHECK_EDITS)
}

# CELL KINDS
# From the Liberty views where they tell (registers, latches and macros, buffers, inverters), from the kit's
# names for the clock gates and from the LEF class for tap, fill and decap cells.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set master_kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if { [dict exists $master_kinds $master_name] } {
    continue
  }
  set lib_cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [$master getType] in $physical_types } {
    set kind physical
  } elseif { $lib_cell == "" } {
    set kind none
  } elseif { [string match ICG* $master_name] } {
    set kind icg
  } elseif { [get_property $lib_cell is_buffer] } {
    set kind buffer
  } elseif { [get_property $lib_cell is_inverter] } {
    set kind inverter
  } else {
    set kind logic
  }
  dict set master_kinds $master_name $kind
}

proc kind_of { inst } {
  global registers master_kinds
  set kind [dict get $master_kinds [[$inst getMaster] getName]]
  if { $kind == "logic" && [dict exists $registers [$inst getName]] } {
    return register
  }
  return $kind
}

# NAMES IN EARLIER DATABASES
proc instance_names { path } {
  set other [odb::dbDatabase_create]
  if { [catch { odb::read_db $other $path } message] } {
    stop "could not read $path: $message"
  }
  set names {}
  foreach inst [[[$other getChip] getBlock] getInsts] {
    dict set names [$inst getName] [[$inst getMaster] getName]
  }
  odb::dbDatabase_destroy $other
  return $names
}

# TREE STAGE
# The repair after the tree adds its hold buffers between the two databases of that stage, and OpenROAD's
# repair_timing names them hold<n>. Any other cell added there is counted apart.
set before_tree [instance_names $::env(FRL_TREE_ODB)]
set after_tree [instance_names $::env(FRL_CTS_ODB)]
set stage {}
set tree_other 0
dict for {name master} $after_tree {
  if { [dict exists $before_tree $name] } {
    continue
  }
  if { [regexp {^hold[0-9]+$} $name] } {
    dict set stage $name tree
  } else {
    incr tree_other
  }
}

# ECO
# Each step's list holds the cells that it added or resized. A cell absent from the ECO's input database
# was added. The steps ran in the order of their lists' times, and a cell goes to the first step that lists it.
set eco_in [instance_names $::env(FRL_ECO_IN_ODB)]
set lists [glob -nocomplain -directory $::env(FRL_ECO_DIR) *.odb.changed]
if { [llength $lists] == 0 } {
  stop "no ECO step lists (*.odb.changed) in $::env(FRL_ECO_DIR)"
}
set lists [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} [lsort $lists]]
set steps {}
set eco_resized 0
foreach path $lists {
  set step [string map {.odb.changed ""} [file tail $path]]
  lappend steps $step
  set channel [open $path]
  set text [read $channel]
  close $channel
  set listed 0
  foreach name [split $text \n] {
    set name [string trim $name]
    if { $name == "" } {
      continue
    }
    incr listed
    if { [dict exists $eco_in $name] } {
      incr eco_resized
    } elseif { ![dict exists $stage $name] } {
      dict set stage $name "eco:$step"
    }
  }
  dict set step_listed $step $listed
}

# HOLD BUFFERS IN THE FINAL DATABASE
set stage_names [concat tree [lmap step $steps {string cat eco: $step}]]
set buffers {}
set missing {}
dict for {name from} $stage {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    dict incr missing $from
    continue
  }
  if { [kind_of $inst] != "buffer" } {
    stop "$name, added by stage $from, is a [[$inst getMaster] getName], not a buffer"
  }
  dict set buffers $name $inst
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^hold[0-9]+$} $name] && ![dict exists $buffers $name] } {
    stop "$name ([[$inst getMaster] getName]) was added by neither the tree stage nor the ECO"
  }
}
if { [dict size $buffers] == 0 } {
  stop "no hold buffer in $::env(FRL_ODB)"
}

# CLOCK TREES
# A walk from each clock port through every cell but registers and macros, and through a clock gate by its
# clock pin only. A register's tree is named by the functional clock ports above its clock pin (scan_clk
# reaches every tree through the test muxes); lclk is the tree that both link sources reach.
set clock_ports {vclk aclk lclk_hi lclk_lo scan_clk}
set clock_drivers {}
set sink_ports {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    stop "no clock port $port"
  }
  set pending [list [$bterm getNet]]
  set seen {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set kind [kind_of $inst]
      if { $kind in {register macro} || ($kind == "icg" && [[$iterm getMTerm] getName] != "CLK") } {
        dict lappend sink_ports [list [$inst getName] [[$iterm getMTerm] getName]] $port
        continue
      }
      if { [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      dict set clock_drivers [$inst getName] 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# A clock that reaches a register other than at CLK names no tree and is counted in a note.
set tree_of {}
set clock_as_data 0
dict for {sink ports} $sink_ports {
  lassign $sink name pin
  set inst [$block findInst $name]
  if { [kind_of $inst] == "register" && $pin != "CLK" } {
    incr clock_as_data
    continue
  }
  set functional [lsort -unique [lsearch -all -inline -not $ports scan_clk]]
  switch -- [join $functional +] {
    "" { set tree scan_clk }
    "lclk_hi+lclk_lo" { set tree lclk }
    default { set tree [join $functional +] }
  }
  if { [kind_of $inst] == "register" } {
    if { [dict exists $tree_of $name] && [dict get $tree_of $name] != $tree } {
      stop "$name has clocks from two trees"
    }
    dict set tree_of $name $tree
  }
  dict set tree_of $sink $tree
}
foreach name [dict keys $registers] {
  set inst [$block findInst $name]
  if { [kind_of $inst] == "register" && ![dict exists $tree_of $name] } {
    dict set tree_of $name none
  }
}

# Pairs of trees whose paths are timed in operation: the same tree, aclk with vclk (aclk is vclk divided by
# two) and lclk with the link source that drives it.
proc related { a b } {
  if { $a == $b } {
    return 1
  }
  set pair [lsort [list $a $b]]
  return [expr {$pair in {{aclk vclk} {lclk lclk_hi} {lclk lclk_lo}}}]
}

# ENDPOINTS
# Forward through buffers and inverters to the first other loads. A logic cell there is walked through to
# the registers, macros and ports beyond it, and the buffer is marked as reaching them through logic.
# Each endpoint is a tuple: {macro <pin group>}, {scan} (SI, SE or the D pin of a scan lockup latch),
# {data <capture tree>}, {reset}, {port} or {pin <name>}.
set loads_memo {}
set through_memo {}
proc endpoints_of_net { net } {
  global loads_memo
  if { [dict exists $loads_memo $net] } {
    return [dict get $loads_memo $net]
  }
  dict set loads_memo $net {}
  set found {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lappend found {*}[endpoints_of_pin $iterm]
  }
  if { [llength [$net getBTerms]] > 0 } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found port
      }
    }
  }
  set found [lsort -unique $found]
  dict set loads_memo $net $found
  return $found
}

proc endpoints_of_pin { iterm } {
  global tree_of
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set kind [kind_of $inst]
  switch -- $kind {
    macro {
      regsub {_in(\[[0-9]+\])?$} $pin "" group
      return [list [list macro $group]]
    }
    register {
      if { $pin in {SI SE} || ($pin == "D" && [string match scan_lockup_* [$inst getName]]) } {
        return [list scan]
      } elseif { $pin == "D" } {
        return [list [list data [dict get $tree_of [$inst getName]]]]
      } elseif { [regexp {^(SETN|RESETN|SET|RESET)$} $pin] } {
        return [list reset]
      }
      return [list [list pin $pin]]
    }
    buffer - inverter - logic {
      set found {}
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[endpoints_of_net [$output getNet]]
        }
      }
      return $found
    }
    icg {
      return [list [list pin $pin]]
    }
  }
  stop "[$inst getName] ([[$inst getMaster] getName]) is a load of kind $kind"
}

proc first_loads_reach_logic { net } {
  global through_memo
  if { [dict exists $through_memo $net] } {
    return [dict get $through_memo $net]
  }
  set reach 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set kind [kind_of $inst]
    if { $kind == "logic" } {
      set reach 1
    } elseif { $kind in {buffer inverter} } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" && [first_loads_reach_logic [$output getNet]] } {
          set reach 1
        }
      }
    }
  }
  dict set through_memo $net $reach
  return $reach
}

# LAUNCH
# Back from the buffer's input through every cell to the first registers, macros (their read clock's tree)
# and input ports. Tie cells launch nothing.
set launch_memo {}
proc launches_of_net { net } {
  global launch_memo tree_of
  if { [dict exists $launch_memo $net] } {
    return [dict get $launch_memo $net]
  }
  dict set launch_memo $net {}
  set found {}
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend found port
    }
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    switch -- [kind_of $inst] {
      register {
        lappend found [dict get $tree_of [$inst getName]]
      }
      macro {
        set key [list [$inst getName] rclk]
        lappend found [expr {[dict exists $tree_of $key] ? [dict get $tree_of $key] : "none"}]
      }
      icg {
        stop "the data net [$net getName] is driven by the clock gate [$inst getName]"
      }
      default {
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" } {
            lappend found {*}[launches_of_net [$input getNet]]
          }
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set launch_memo $net $found
  return $found
}

# CLASSES
# A buffer whose endpoints fall in several classes is counted once, in the first class of this list.
set classes {write_wdata write_waddr write_wen write_wmask read_raddr read_ren aclk_vclk shift_scan shift_capture other}
set write_groups {wdata waddr wen wmask}
set read_groups {raddr ren}

proc endpoint_class { endpoint launches } {
  global write_groups read_groups
  switch -- [lindex $endpoint 0] {
    macro {
      set group [lindex $endpoint 1]
      if { $group in $write_groups } {
        return write_$group
      } elseif { $group in $read_groups } {
        return read_$group
      }
      return other
    }
    scan {
      return shift_scan
    }
    data {
      set capture [lindex $endpoint 1]
      foreach launch $launches {
        if { [lsort [list $launch $capture]] == {aclk vclk} } {
          return aclk_vclk
        }
      }
      foreach launch $launches {
        if { $launch ni {port none} && ![related $launch $capture] } {
          return shift_capture
        }
      }
      return other
    }
  }
  return other
}

set counts {}
set masters {}
set several {}
set launch_trees {}
set crossings {}
set other_kinds {}
set through_logic {}
set hold_stage {}
dict for {name inst} $buffers {
  set from [dict get $stage $name]
  dict set hold_stage $name $from
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input [$iterm getNet]
    } elseif { [$iterm isOutputSignal] } {
      set output [$iterm getNet]
    }
  }
  if { $input == "" || $input == "NULL" || $output == "" || $output == "NULL" } {
    stop "hold buffer $name is not connected on both sides"
  }
  set endpoints [endpoints_of_net $output]
  set launches [launches_of_net $input]
  set found {}
  foreach endpoint $endpoints {
    lappend found [endpoint_class $endpoint $launches]
  }
  set found [lsort -unique $found]
  set class other
  foreach candidate $classes {
    if { $candidate in $found } {
      set class $candidate
      break
    }
  }
  if { [llength $endpoints] == 0 } {
    dict incr other_kinds "no load"
  } elseif { $class == "other" } {
    set kinds [lsort -unique [lmap endpoint $endpoints {
      switch -- [lindex $endpoint 0] {
        data { string cat "data [join $launches ,]>[lindex $endpoint 1]" }
        macro { string cat "macro [lindex $endpoint 1]" }
        default { lindex $endpoint 0 }
      }
    }]]
    dict incr other_kinds [join $kinds "; "]
  }
  if { $class in {aclk_vclk shift_capture} } {
    set captures {}
    foreach endpoint $endpoints {
      if { [lindex $endpoint 0] == "data" } {
        lappend captures [lindex $endpoint 1]
      }
    }
    set captures [lsort -unique $captures]
    dict incr crossings "$class [join $launches ,]>[join $captures ,]"
  }
  if { [llength $found] > 1 } {
    dict incr several "[join $found +] $class"
  }
  dict incr launch_trees "$class [expr {[llength $launches] == 0 ? "none" : [join $launches ,]}]"
  if { [first_loads_reach_logic $output] } {
    dict incr through_logic $class
  }
  dict incr counts "$class $from"
  dict incr masters "[[$inst getMaster] getName] $from"
}

# REPORT
puts "HOLD database $::env(FRL_ODB)"
puts [format "HOLD stage %-16s %5d added in %s, named hold<n>, not in %s" tree \
  [llength [lsearch -all [dict values $stage] tree]] [file tail $::env(FRL_CTS_ODB)] [file tail $::env(FRL_TREE_ODB)]]
if { $tree_other > 0 } {
  puts "HOLD stage tree also added $tree_other cells with other names, which are not counted as hold buffers"
}
foreach step $steps {
  puts [format "HOLD stage %-16s %5d added, of %d cells in %s.odb.changed" eco:$step \
    [llength [lsearch -all [dict values $stage] eco:$step]] [dict get $step_listed $step] $step]
}
if { $clock_as_data > 0 } {
  puts "note: $clock_as_data register pins other than CLK are reached from a clock port"
}
puts "HOLD stage eco resized $eco_resized cells that were in [file tail $::env(FRL_ECO_IN_ODB)], which are not counted"
dict for {from count} $missing {
  puts "HOLD stage $from: $count of its buffers are no longer in the final database"
}

puts "HOLD rule endpoints: forward through buffers and inverters, and on through any logic cell met there, to\
  register, macro and output port pins"
puts "HOLD rule launch: back through every cell to the first registers, macros and input ports, a register's tree\
  being named by the clock ports above its clock pin"
puts "HOLD rule classes: macro pin group; SI, SE or a lockup latch D is shift_scan; a D pin is aclk_vclk when aclk\
  and vclk meet, shift_capture when the trees are not timed together in operation, else other"
puts "HOLD rule several classes: counted in the first of [join $classes {, }]"
set header [format "HOLD %-14s" class]
foreach from $stage_names {
  append header [format " %15s" $from]
}
append header [format " %7s" total]
puts $header
set column_totals {}
foreach class $classes {
  set line [format "HOLD %-14s" $class]
  set total 0
  foreach from $stage_names {
    set count [expr {[dict exists $counts "$class $from"] ? [dict get $counts "$class $from"] : 0}]
    append line [format " %15d" $count]
    incr total $count
    dict incr column_totals $from $count
  }
  puts [format "%s %7d" $line $total]
}
set line [format "HOLD %-14s" total]
foreach from $stage_names {
  append line [format " %15d" [dict get $column_totals $from]]
}
puts [format "%s %7d" $line [dict size $buffers]]

foreach key [lsort [dict keys $masters]] {
  puts [format "HOLD master %-24s %-16s %5d" {*}$key [dict get $masters $key]]
}
foreach key [lsort [dict keys $several]] {
  puts [format "HOLD several %-48s %5d  counted in %s" [lindex $key 0] [dict get $several $key] [lindex $key 1]]
}
foreach class $classes {
  foreach key [lsort [dict keys $launch_trees "$class *"]] {
    puts [format "HOLD launch %-14s %-32s %5d" $class [lindex $key 1] [dict get $launch_trees $key]]
  }
}
foreach key [lsort [dict keys $crossings]] {
  puts [format "HOLD crossing %-14s %-32s %5d" {*}$key [dict get $crossings $key]]
}
foreach key [lsort [dict keys $other_kinds]] {
  puts [format "HOLD other %-60s %5d" $key [dict get $other_kinds $key]]
}
foreach class $classes {
  if { [dict exists $through_logic $class] } {
    puts [format "HOLD through_logic %-14s %5d  first load past the buffers is a logic cell" $class [dict get $through_logic $class]]
  }
}

# INSTANCE CLASSES
# Every instance with its kind, whether it drives a clock net and its hold buffer stage, for the power
# report.
file mkdir [file dirname $::env(FRL_CLASSES)]
set channel [open $::env(FRL_CLASSES) w]
puts $channel "instance\tmaster\tkind\tclock_driver\thold_stage"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set from [expr {[dict exists $hold_stage $name] ? [dict get $hold_stage $name] : "-"}]
  puts $channel [join [list $name [[$inst getMaster] getName] [kind_of $inst] \
    [expr {[dict exists $clock_drivers $name] ? 1 : 0}] $from] \t]
}
close $channel
puts "HOLD classes [llength [$block getInsts]] instances written to $::env(FRL_CLASSES)"
puts "RESULT PASS"
exit 0
