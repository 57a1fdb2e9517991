# Trial: take up the pad buffer of the late SRAM clock pin on route-15's final database

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $::env(SOURCE_DB)
load_constraints merged
set block [ord::get_db_block]

# The pad buffer in front of u_acc_1's clk1, and the net that keeps its wire
set pad_name u_accumulator/u_acc_1/u_accumulator_u_acc_1_u_sram_clk1_delay11913
set pad [$block findInst $pad_name]
if {$pad eq "NULL"} {
  error "pad_trial: no $pad_name"
}
set nets [list [[$pad findITerm A] getNet] [[$pad findITerm X] getNet]]

# Take the buffer up and leave the joined net without wires, for the routing of changed nets alone
remove_buffers [get_cells $pad_name]
set changed {}
foreach net $nets {
  if {[catch {$net getName} name] || [$block findNet $name] eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed $name
}
puts "pad_trial: nets to route again: $changed"
set file [open $build_dir/pad_nets.txt w]
puts $file [join $changed "\n"]
close $file
write_def $build_dir/pad_edit.def
