# Register count probe, against the clock report's sinks
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_db $::env(BUILD_DIR)/6_final.odb
set ::env(SIGNOFF_MODE) func
read_sdc $::env(PROJECT_DIR)/constraints/pcal.sdc
foreach clock {core_clk adc_clk fmt_clk} {
  set cells [all_registers -clock $clock -cells]
  set macros 0
  foreach cell $cells { if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} { incr macros } }
  puts "registers of $clock: [expr {[llength $cells] - $macros}] (and $macros SRAMs)"
}
set dummies 0
foreach inst [[ord::get_db_block] getInsts] { if {[string match *bufinv* [[$inst getMaster] getName]]} { incr dummies } }
puts "bufinv cells in the block: $dummies"
