# TIMING OF THE CHANGE, ONE MODE AT ONE CORNER
# One corner and one mode SDC a session, as in sign-off. The SEQ views are
# the copies without the ICG's GCLK condition (flow/flow.mk), so the lane
# registers stay timed in shift.
set corner $::env(FRL_CHANGE_CORNER)
set mode $::env(FRL_CHANGE_MODE)
source $::env(FRL_ROOT)/flow/corner_libraries.tcl
read_corner_libraries $corner $::env(FRL_CHANGE_LIBS)
read_db $::env(FRL_CHANGE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Parasitics come before the SDC, because the port budgets follow the mean
# clock arrival of the layout when the SDC is read.
read_spef $::env(FRL_CHANGE_SPEF)
set ::clock_tree_built 1
source $::env(FRL_ROOT)/constraints/frl_tx_${mode}.sdc
set_propagated_clock [all_clocks]

# WHOLE DESIGN
puts [format "eco %s %s after: setup WNS %.1f ps, hold WNS %.1f ps" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]

# PATHS THROUGH THE SPARES IN USE
set used {}
foreach name [split [string trim [exec cat $::env(FRL_CHANGE_CELLS)]] "\n"] {
  lappend used {*}[get_pins -quiet $name/*]
}
if {[llength $used] == 0} {
  error "none of the spare cells in $::env(FRL_CHANGE_CELLS) was found"
}
foreach kind {max min} {
  set paths [find_timing_paths -through $used -path_delay $kind -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $kind path runs through the spare cells in use"
  }
  set path [lindex $paths 0]
  puts [format "change %s %s %s: slack %.1f ps from %s to %s" $mode $corner $kind [$path slack] \
    [get_full_name [$path start_pin]] [get_full_name [$path pin]]]
}
report_checks -through $used -path_delay min_max -format full_clock_expanded -digits 1
