# Global routing and antenna repair

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
# Port references come from the placement estimate, the last one before the routes exist
open_stage 4_cts.odb placement
file mkdir $build_dir/reports

# Route signals on met1 to met4, leaving met5 to the grid.
# Clocks keep to met3 and met4, where the resistance is lowest.
set_routing_layers -signal met1-met4 -clock met3-met4

# Reserve routing capacity by layer, most on the pin layers.
# They are set here and not before placement, where the placer reads them as cell inflation.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# Space the tie cells, whose layout breaks npc.2 beside some neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Stop on overflow, keeping the database and the congestion report for a look.
# The router writes the report only when congestion is left.
proc check_congestion {report} {
  if {[file exists $report] && [file size $report] > 0} {
    write_db $::build_dir/5_1_grt_congested.odb
    error "global_route: congestion left, see $report"
  }
  puts "global_route: no overflow"
}

pin_access
set congestion_path $build_dir/reports/5_1_congestion.rpt
file delete -force $congestion_path
global_route -congestion_iterations 100 -congestion_report_file $congestion_path -allow_congestion -verbose
check_congestion $congestion_path

# Repair timing again with the router's parasitics, and route what the repair changed
estimate_parasitics -global_routing
repair_design -slew_margin 40 -cap_margin 30
repair_timing -setup -setup_margin 0.0 -repair_tns 100
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd1_1 */sky130_fd_sc_hd__dlygate4sd3_1 */sky130_fd_sc_hd__clkdlybuf4s25_1}]
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 20
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]
global_route -start_incremental
detailed_placement
set congestion_path $build_dir/reports/5_1_congestion_repair.rpt
file delete -force $congestion_path
global_route -end_incremental -congestion_report_file $congestion_path
check_congestion $congestion_path

# Repair antennas with diodes, allowing for the extraction's error
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $build_dir/reports/5_1_antennas.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 5_1_grt.odb
