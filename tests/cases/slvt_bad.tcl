# every second logic cell swapped for its SLVT twin
set db [ord::get_db]
set count 0
foreach inst [$block getInsts] {
  # spare cells are dont_touch and cannot be swapped
  if { [$inst isDoNotTouch] } {
    continue
  }
  set name [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name] && [incr count] % 2 == 0 } {
    set twin [$db findMaster $twin_name]
    if { $twin != "NULL" } {
      $inst swapMaster $twin
    }
  }
}
