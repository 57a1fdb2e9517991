# ECO: final database and netlist

source $::env(PROJECT_DIR)/flow/load.tcl

# Read the routed DEF of the change into a new database
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $views_dir/$sram_master.lef
read_def $::env(ECO_DEF_IN)
check_placement

# Write the database, the DEF and the netlist as the final stage does
save_stage 6_final.odb
file copy -force $build_dir/6_final.odb $build_dir/final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)_\d+$} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
puts "eco_final: wrote 6_final.odb, final.odb, 6_final.def and final.v"
