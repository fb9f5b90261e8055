# 2 pF on the wire into bit 0 of the video write pointer's first stage
set victim [lindex [get_pins u_video_fifo.u_write_gray_sync.first_stage*/D] 0]
set_load 2000 [get_nets -of_objects $victim]
