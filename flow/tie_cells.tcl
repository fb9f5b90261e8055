# TIE CELLS AT THE REGISTER FILES
# The floorplan's tie repair gives every constant input a tie cell of its own,
# and the wrappers tie the 64 write mask pins of every register file high, so
# 1,152 tie cells crowd the macros' pin edges. Once the macros are placed,
# each run of eight neighbouring tied pins of one macro shares one tie cell.
set tie_group 8
set block [ord::get_db_block]
set ties_removed 0
set ties_kept 0

foreach macro [$block getInsts] {
  if { ![[$macro getMaster] isBlock] } {
    continue
  }
  set tied [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] != $macro } {
        set tie [$other getInst]
      }
    }
    set master [[$tie getMaster] getName]
    if { ![string match TIE* $master] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      utl::error FLW 960 "Tie cells: no pin shape for [$iterm getName] of [$macro getName]."
    }
    dict lappend tied $master [list $y $iterm $tie]
  }

  dict for {master pins} $tied {
    set pins [lsort -integer -index 0 $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $tie_group} {
      set run [lrange $pins $first [expr {$first + $tie_group - 1}]]
      set keep [lindex $run 0 2]
      set keep_net [[lindex $run 0 1] getNet]
      foreach pin [lrange $run 1 end] {
        lassign $pin y iterm tie
        set old_net [$iterm getNet]
        $iterm disconnect
        $iterm connect $keep_net
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old_net
        incr ties_removed
      }
      incr ties_kept
    }
  }
}
puts "Tie cells: $ties_kept tie cells at register file pins, $ties_removed removed"
