# Timing repair after the clock tree

source $::env(PROJECT_DIR)/flow/load.tcl

# Read the SDC again with the tree built, so that clocks are propagated and the port
# budgets count from the mean register arrival
set ::clock_tree_built 1
open_stage 4_1_cts.odb placement

set block [ord::get_db_block]

puts "cts_repair: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Space the tie cells, whose layout breaks npc.2 beside some neighbours
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Give every SRAM signal pin on a net longer than 60 um a buf_4 beside it.
# An input pin's tiny gate area let antenna repair hang up to a hundred diodes on a long address
# net, whose slew then went far over the limit once routed. An output's Liberty load limit is
# 27.6 fF, which a long net breaks, and the resizer leaves macro drivers alone.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[string match {clk*} [[$iterm getMTerm] getName]]} continue
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] <= 60 * [$block getDbUnitsPerMicron]} continue
    lassign [$iterm getAvgXY] found x y
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    set name [regsub -all {\W+} "[$inst getName]_[[$iterm getMTerm] getName]" _]_buffer
    if {[$iterm isOutputSignal]} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
    } else {
      set loads [list [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
    insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_4 -buffer_name $name -location $location
    incr sram_buffers
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts_repair: $sram_buffers SRAM pins got a buffer beside them"

# Repair slew and capacitance left by the tree and the SRAM branches
repair_design -slew_margin 30 -cap_margin 25

# Upsize the drivers that repair_design leaves alone where their slew breaks the SDC's limit.
# These drive buffer chains behind tie cells, whose nets the timer holds constant.
set upsized 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__\w+)_(\d+)$} [$master getName] -> family drive]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) < 0.9} continue
    foreach bigger {4 8} {
      if {$bigger > $drive && [[ord::get_db] findMaster ${family}_$bigger] ne "NULL"} {
        replace_cell [$inst getName] ${family}_$bigger
        incr upsized
        break
      }
    }
  }
}
puts "cts_repair: upsized $upsized drivers of slow constant nets"

# Repair setup first, with the delay cells still barred
repair_timing -setup -setup_margin 0.0 -repair_tns 100

# Repair hold at the fast corner with a margin.
# The delay cells are freed for hold only, where they cost less area than chains of buffers.
set hold_margin 0.1
if {[info exists ::env(HOLD_MARGIN)]} {
  set hold_margin $::env(HOLD_MARGIN)
}
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd1_1 */sky130_fd_sc_hd__dlygate4sd3_1 */sky130_fd_sc_hd__clkdlybuf4s25_1}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]

# Legalize
# Leave cells unmirrored. From one database, optimize_mirroring gave a different result
# in each session, so the layout could not be built again exactly.
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
puts "cts_repair: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 4_cts.odb
