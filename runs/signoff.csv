name,figure,value
halesia_uhs2,bench_fc_reply_cycles,5
halesia_uhs2,bench_read_cycles_per_block,256
halesia_uhs2,bench_read_pad_cycles_per_block,261
halesia_uhs2,bench_replay_start_cycles,5
halesia_uhs2,bench_write_cycles_per_block,256
halesia_uhs2,bench_write_pad_cycles_per_block,261
halesia_uhs2,cell_area_um2,1.36737e+06
halesia_uhs2,core_area_um2,3.60415e+06
halesia_uhs2,die_area_um2,6.76e+06
halesia_uhs2,die_side_difference_um,0
halesia_uhs2,excepted_endpoints,33254
halesia_uhs2,exceptions,29
halesia_uhs2,hold_slack_ns,0.051109
halesia_uhs2,max_delays_ns,41.195
halesia_uhs2,period_ns,8.695
halesia_uhs2,power_mw,142.348
halesia_uhs2,setup_slack_ns,0.079947
halesia_uhs2,synth_cells,98094
halesia_uhs2,timed_endpoints,54638
halesia_uhs2,wire_length_um,4.87115e+06
halesia_uhs2-eco,bench_fc_reply_cycles,4
halesia_uhs2-eco,bench_read_cycles_per_block,256
halesia_uhs2-eco,bench_read_pad_cycles_per_block,261
halesia_uhs2-eco,bench_replay_start_cycles,4
halesia_uhs2-eco,bench_write_cycles_per_block,256
halesia_uhs2-eco,bench_write_pad_cycles_per_block,261
halesia_uhs2-eco,cell_area_um2,1.28456e+06
halesia_uhs2-eco,core_area_um2,3.60415e+06
halesia_uhs2-eco,die_area_um2,6.76e+06
halesia_uhs2-eco,die_side_difference_um,0
halesia_uhs2-eco,excepted_endpoints,31491
halesia_uhs2-eco,exceptions,29
halesia_uhs2-eco,hold_slack_ns,0.054516
halesia_uhs2-eco,max_delays_ns,41.195
halesia_uhs2-eco,period_ns,8.695
halesia_uhs2-eco,power_mw,130.129
halesia_uhs2-eco,setup_slack_ns,0.098131
halesia_uhs2-eco,synth_cells,58885
halesia_uhs2-eco,timed_endpoints,52156
halesia_uhs2-eco,wire_length_um,4.61718e+06
