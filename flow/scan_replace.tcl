# SCAN FLOP REPLACEMENT
# scan_replace crashes on asap7, so each DFFHQN and DFFLQN flop is rebuilt as
# its SDFH or SDFL twin under the same name. Both have QN only, so the data
# path keeps its polarity. SE goes to scan_en now and SI stays open until the
# chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm scan_en]
if { $scan_port == "NULL" } {
  utl::error FLW 911 "The netlist has no scan_en port."
}
set scan_enable [$scan_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# Deleting a flop drops its pins from every timing exception, and an exception
# left with no -to then covers every path from its clock. The constraints are
# saved first and read again once the flops are rebuilt under their old names.
set saved_sdc $::env(OBJECTS_DIR)/scan_replace_before.sdc
write_sdc -no_timestamp $saved_sdc

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regsub {^DFF([HL])QN(x[0-9]+)_} [$master getName] {SDF\1\2_} twin_name] } {
    if { [$master isSequential] && ![$master isBlock] } {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 912 "No scan twin $twin_name for [$inst getName]."
  }

  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if { $net != "NULL" } {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

unset_path_exceptions -setup -hold -from [all_clocks]
unset_path_exceptions -setup -hold -from [all_inputs]
read_sdc $saved_sdc

set restored_sdc $::env(OBJECTS_DIR)/scan_replace_after.sdc
write_sdc -no_timestamp $restored_sdc
if { [exec cat $saved_sdc] != [exec cat $restored_sdc] } {
  utl::error FLW 913 "The constraints differ after scan replacement, see $saved_sdc and $restored_sdc."
}

puts "Scan: $swapped flops replaced by scan twins"
puts "Scan: [llength $kept] sequential cells without a scan twin"
foreach entry $kept {
  puts "  $entry"
}
