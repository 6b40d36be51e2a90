name,figure,value
age_slice,bench_block_cycles,256
age_slice,bench_scale_out_buffer_max,8
age_slice,bench_segment_pool_max,11
age_slice,cell_area_um2,5383.24
age_slice,core_area_um2,23097.5
age_slice,die_area_um2,23201.1
age_slice,excepted_endpoints,0
age_slice,exceptions,2
age_slice,hold_slack_ns,0.011319
age_slice,period_ns,0.9412
age_slice,power_mw,65.9654
age_slice,setup_slack_ns,0.050953
age_slice,synth_cells,24713
age_slice,timed_endpoints,36302
age_slice,wire_length_um,566600
age_top,bench_block_cycles,256
age_top,bench_scale_out_buffer_max,8
age_top,bench_segment_pool_max,11
age_top,cell_area_um2,7778.72
age_top,core_area_um2,261483
age_top,die_area_um2,261483
age_top,die_aspect,0.88254
age_top,excepted_endpoints,546
age_top,exceptions,18
age_top,hold_slack_ns,0.007201
age_top,max_delays_ns,2.8824
age_top,period_ns,0.9412
age_top,power_mw,558.674
age_top,setup_slack_ns,0.008901
age_top,synth_cells,24208
age_top,timed_endpoints,59272
age_top,wire_length_um,1.69876e+06
