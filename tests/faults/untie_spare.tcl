# deliberate test bug: frees one input of a spare gate from its tie cell, which the floorplan check must refuse

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $::env(SOURCE_DB)

# Disconnect input A of the first group's first NAND, which dont_touch guards
set inst [[ord::get_db_block] findInst spare_g00_nand2_0]
if {$inst eq "NULL"} {
  error "untie_spare: no spare_g00_nand2_0"
}
set net [[$inst findITerm A] getNet]
$inst setDoNotTouch 0
$net setDoNotTouch 0
[$inst findITerm A] disconnect
$inst setDoNotTouch 1
$net setDoNotTouch 1
puts "untie_spare: spare_g00_nand2_0/A disconnected"
write_db $build_dir/3_place.odb
