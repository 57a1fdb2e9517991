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
pcal,cell_area_um2,747361
pcal,core_area_um2,5.12171e+06
pcal,die_area_um2,5.22073e+06
pcal,die_aspect,1.6005
pcal,excepted_endpoints,823
pcal,exceptions,14
pcal,hold_slack_ns,0.089545
pcal,latency_over_channels,45
pcal,max_delays_ns,12.5
pcal,period_ns,12.5
pcal,power_mw,153.613
pcal,setup_slack_ns,1.17247
pcal,synth_cells,92057
pcal,timed_endpoints,41989
pcal,wire_length_um,3.61392e+06
