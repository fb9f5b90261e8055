name,figure,value
frl_tx,bench_blocks_checked,50
frl_tx,bench_cycles,23118
frl_tx,bench_lane_bubbles,0
frl_tx,bench_lost_pixels,0
frl_tx,cell_area_um2,3474.43
frl_tx,core_area_um2,15538.3
frl_tx,die_area_um2,16666
frl_tx,excepted_endpoints,372
frl_tx,exceptions,38
frl_tx,hold_slack_ns,0.010945
frl_tx,max_delays_ns,0.84175
frl_tx,period_ns,0.84175
frl_tx,power_mw,69.6275
frl_tx,setup_slack_ns,0.023674
frl_tx,synth_cells,21403
frl_tx,timed_endpoints,33173
frl_tx,wire_length_um,233826
