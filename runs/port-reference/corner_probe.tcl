# Port reference probe, one corner a session as sign-off reads it

set build_dir $::env(BUILD_DIR)
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set c $::env(CORNER)
set lib [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $c]
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$lib.lib
read_liberty $::env(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$c.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(PROJECT_DIR)/constraints/pcal.sdc
parray ::clock_arrival::chosen
report_checks -path_delay min -from [get_ports scan_in[*]] -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -from [get_ports scan_in[1]] -to [get_pins {u_fft/write_data[25]$_DFF_P_/SCD}] -digits 4
