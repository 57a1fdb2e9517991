# Port reference probe, merged mode with both corners as the repair rounds read it

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
open_stage 6_final.odb [stage_spef 6_final]
puts "mean scan_clk fast [mean_clock_arrival scan_clk fast] slow [mean_clock_arrival scan_clk slow]"
foreach c {fast slow} {
  set p [lindex [find_timing_paths -path_delay min -corner $c -from [get_ports scan_in[1]] -to [get_pins {u_fft/write_data[25]$_DFF_P_/SCD}]] 0]
  puts [format "merged %s: scan_in[1] hold slack %.4f ns" $c [sta::time_sta_ui [$p slack]]]
}
