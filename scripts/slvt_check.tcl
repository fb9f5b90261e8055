# LIMIT
# SLVT cells over all standard cells with a logic function. Macros and the LEF classes CORE WELLTAP
# (taps), CORE SPACER (fill and decap) and ENDCAP are left out of both counts.
set slvt_limit 35.0

proc stop { message } {
  puts "FAIL slvt: $message"
  puts "RESULT FAIL"
  exit 1
}

# INPUT
# A .odb is read as it is. A netlist is linked against the kit's LEFs, so a cell that the kit does not
# have stops the check.
if { ![info exists ::env(FRL_DESIGN)] || ![file readable $::env(FRL_DESIGN)] } {
  stop "FRL_DESIGN does not name a readable database or netlist"
}
set design $::env(FRL_DESIGN)
if { [catch {
  if { [file extension $design] == ".odb" } {
    read_db $design
  } elseif { [file extension $design] == ".v" } {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {R L SL SRAM} {
      read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $lef_dir/fakeregfile_128x64.lef
    read_lef $lef_dir/fakeregfile_64x64.lef
    suppress_message ORD 2011
    read_verilog $design
    link_design frl_tx
  } else {
    error "$design is neither .odb nor .v"
  }
} message] } {
  stop "could not read $design: $message"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  stop "no block in $design"
}
if { [info exists ::env(FRL_CHECK_EDITS)] && $::env(FRL_CHECK_EDITS) != "" } {
  puts "Applying $::env(FRL_CHECK_EDITS) to the design in memory"
  source $::env(FRL_CHECK_EDITS)
}

# COUNT
set counted 0
set left_out 0
set macros 0
set flavours [dict create R 0 L 0 SL 0 SRAM 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  if { [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
      ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT} } {
    incr left_out
    continue
  }
  if { ![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} [$master getName] -> flavour] } {
    stop "[$inst getName] is [$master getName], whose threshold voltage is not known"
  }
  dict incr flavours $flavour
  incr counted
}
if { $counted == 0 } {
  stop "no standard cells in $design"
}

# RESULT
set share [expr {100.0 * [dict get $flavours SL] / $counted}]
puts "FIGURE slvt_input $design"
puts "FIGURE slvt_cells_counted $counted"
dict for {flavour count} $flavours {
  puts [format "FIGURE slvt_cells_%s %d" [string tolower $flavour] $count]
}
puts "FIGURE slvt_cells_left_out $left_out"
puts "FIGURE slvt_macros $macros"
puts [format "FIGURE slvt_pct %.2f" $share]
if { $share > $slvt_limit } {
  puts [format "FAIL slvt: %.2f%% of cells are SLVT, limit %.0f%%" $share $slvt_limit]
  puts "RESULT FAIL"
  exit 1
}
puts [format "PASS slvt: %.2f%% of cells are SLVT, limit %.0f%%" $share $slvt_limit]
puts "RESULT PASS"
exit 0
