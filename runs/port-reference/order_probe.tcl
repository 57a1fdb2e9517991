# Port reference probe, flow session order (run with the flow of 69e16e2)

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
read_db $build_dir/6_final.odb
if {$::env(ORDER) eq "spef_first"} {
  read_spef -corner slow $build_dir/6_final_slow.spef
  read_spef -corner fast $build_dir/6_final_fast.spef
  load_constraints shift
} else {
  load_constraints shift
  read_spef -corner slow $build_dir/6_final_slow.spef
  read_spef -corner fast $build_dir/6_final_fast.spef
}
parray ::clock_arrival::chosen
puts "mean ff: [mean_clock_arrival scan_clk fast]  mean ss: [mean_clock_arrival scan_clk slow]"
report_checks -path_delay min -corner fast -from [get_ports scan_in[1]] -to [get_pins {u_fft/write_data[25]$_DFF_P_/SCD}] -format full_clock_expanded -digits 4
report_checks -path_delay min -corner fast -from [get_ports scan_in[*]] -group_path_count 5 -endpoint_path_count 1 -format end
