# the write clock of the first video register file cut from its net
set regfile [$block findInst {u_video_fifo.g_macro\[0\].u_sram.u_regfile}]
if { $regfile == "NULL" } {
  error "no register file u_video_fifo.g_macro\[0\].u_sram.u_regfile"
}
[$regfile findITerm wclk] disconnect
