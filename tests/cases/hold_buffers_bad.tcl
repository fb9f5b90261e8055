# a buffer named like the repair's own, added by no stage
set extra [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] hold99999]
if { $extra == "NULL" } {
  error "could not add hold99999"
}
