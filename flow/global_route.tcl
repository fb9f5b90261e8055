# GLOBAL ROUTE SUMMARY
source [file join [file dirname [info script]] slack_summary.tcl]
set summary [open $::env(REPORTS_DIR)/5_grt_summary.rpt w]
report_slack $summary groute
close $summary
puts [exec cat $::env(REPORTS_DIR)/5_grt_summary.rpt]
