name,figure,value
pcal,bench_channels,128
pcal,bench_latency_cycles,173
pcal,bench_samples_per_cycle,1
pcal,bench_swap_iq_control_reads,10
pcal,bench_swap_iq_own_results,3
pcal,bench_swap_iq_results,6
pcal,bench_swap_iq_write_open_results,3
pcal,bench_swap_iq_write_plain_results,5
pcal,bench_swap_iq_write_swapped_results,2
pcal,bench_tone_updates_per_frame,1
pcal,cell_area_um2,741975
pcal,core_area_um2,5.12089e+06
pcal,die_area_um2,5.2199e+06
pcal,die_aspect,1.60025
pcal,excepted_endpoints,797
pcal,exceptions,14
pcal,hold_slack_ns,0.080835
pcal,latency_over_channels,45
pcal,max_delays_ns,12.5
pcal,period_ns,12.5
pcal,power_mw,153.634
pcal,setup_slack_ns,1.39839
pcal,synth_cells,92314
pcal,timed_endpoints,41973
pcal,wire_length_um,3.57744e+06
