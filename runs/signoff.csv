name,figure,value
pcal,bench_channels,128
pcal,bench_latency_cycles,173
pcal,bench_samples_per_cycle,1
pcal,bench_tone_updates_per_frame,1
pcal,cell_area_um2,725949
pcal,core_area_um2,5.09219e+06
pcal,die_area_um2,5.19092e+06
pcal,die_aspect,1.601
pcal,excepted_endpoints,671
pcal,exceptions,14
pcal,hold_slack_ns,-0.004562
pcal,latency_over_channels,45
pcal,max_delays_ns,12.5
pcal,period_ns,12.5
pcal,power_mw,153.256
pcal,setup_slack_ns,1.11005
pcal,synth_cells,90233
pcal,timed_endpoints,40958
pcal,wire_length_um,3.54319e+06
