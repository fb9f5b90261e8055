set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [concat [glob $platform/lib/NLDM/*_RVT_SS_*.lib*] [glob $platform/lib/NLDM/*_LVT_SS_*.lib*] [glob $platform/lib/NLDM/*_SLVT_SS_*.lib*]] {
  if {[string match *SRAM* $lib]} continue
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(ODB)
source $platform/setRC.tcl
estimate_parasitics -placement
foreach mode [list $::env(MODE)] {
  read_sdc constraints/frl_tx_$mode.sdc
  puts "MODE $mode"
  foreach clk {vclk aclk lclk_hi lclk_lo lclk scan_clk} {
    if {[llength [get_clocks -quiet $clk]] == 0} continue
    set paths [find_timing_paths -path_group $clk -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { puts "  $clk no paths"; continue }
    puts [format "  %-9s setup WNS %8.1f ps" $clk [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
  }
  puts [format "  TNS %.1f ps" [total_negative_slack -max]]
}
