# SLACK PER CLOCK
proc report_slack { file label } {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -path_group $name -group_path_count 1 -sort_by_slack]
      if { [llength $paths] == 0 } {
        puts $file "$label ${check}_wns_ps $name none"
      } else {
        puts $file [format "%s ${check}_wns_ps %s %.1f" $label $name [get_property [lindex $paths 0] slack]]
      }
    }
  }
  puts $file [format "%s setup_wns_ps all %.1f" $label [sta::worst_slack -max]]
  puts $file [format "%s setup_tns_ps all %.1f" $label [sta::total_negative_slack -max]]
  puts $file [format "%s hold_wns_ps all %.1f" $label [sta::worst_slack -min]]
  puts $file [format "%s hold_tns_ps all %.1f" $label [sta::total_negative_slack -min]]
}
