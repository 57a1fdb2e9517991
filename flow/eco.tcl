# Repair on the routed database

source $::env(PROJECT_DIR)/flow/load.tcl
set ::clock_tree_built 1
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)

# Time the routed wires of both corners
open_stage $eco_input.odb [stage_spef $eco_input]
file mkdir $build_dir/reports

proc violation_count {} {
  set count 0
  foreach kind {max_slew max_capacitance} {
    set path $::build_dir/reports/${::eco_output}_$kind.rpt
    report_check_types -$kind -violators > $path
    set file [open $path r]
    incr count [regexp -all {VIOLATED} [read $file]]
    close $file
  }
  return $count
}

puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
set violations [violation_count]
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts "eco: $violations slew and capacitance violations"

# Note the figures for the stage's loop, which stops once a round finds nothing or gains nothing.
# Hold is repaired to 0.08 ns and taken as met from 0.06 ns, port paths included. With the port
# references taken as sign-off takes them, this session gave the worst scan_in path of route-13
# within 1 ps of sign-off (-0.004 ns). The margin is for what follows the last timed round: the
# final stage's fill and antenna diodes, and sign-off's own extraction.
set hold_margin 0.08
set clean [expr {$violations == 0 && $setup >= 0.0 && $hold >= 0.06}]
set status [open $build_dir/reports/$eco_output.status w]
puts $status [format "%s violations %d setup %.4f hold %.4f" [expr {$clean ? "clean" : "repaired"}] $violations $setup $hold]
close $status
if {$clean} {
  puts "eco: nothing to repair"
  save_stage $eco_output.odb
  exit
}

# Stop where the previous round gained nothing on any figure
if {[info exists ::env(ECO_PREVIOUS)] && $::env(ECO_PREVIOUS) ne ""} {
  lassign $::env(ECO_PREVIOUS) previous_violations previous_setup previous_hold
  if {$violations >= $previous_violations && $setup <= $previous_setup + 0.005 && $hold <= $previous_hold + 0.005} {
    puts "eco: the previous round gained nothing, stopping"
    set status [open $build_dir/reports/$eco_output.status w]
    puts $status [format "stalled violations %d setup %.4f hold %.4f" $violations $setup $hold]
    close $status
    save_stage $eco_output.odb
    exit
  }
}

# Note each net's pins and each cell's place, to find the wires that the repair invalidates
set block [ord::get_db_block]
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

# Repair with the extracted parasitics, then legalize only what is new or resized
set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
remove_fillers
global_route -start_incremental

# Buffer each SRAM output over its load limit beside the pin, since the resizer leaves macro
# drivers alone. Antenna diodes on such a net count as its load.
set file [open $build_dir/reports/${eco_output}_max_capacitance.rpt r]
set sram_outputs [lsort -unique [regexp -all -inline -line {^\S+/u_sram/dout\S+(?=\s)} [read $file]]]
close $file
foreach name $sram_outputs {
  set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
  set loads {}
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isInputSignal]} {
      lappend loads [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }
  }
  lassign [$iterm getAvgXY] found x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_4 \
    -buffer_name [regsub -all {\W+} $name _]_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  puts "eco: buffered $name"
}

# Split every other net over its slew or load limit with a buffer halfway between its driver
# and the centre of its loads. repair_design times with its own wire estimate, not the extracted
# parasitics, and passed a routed o21ai_4 net at 1.15 ns as clean.
set violators {}
foreach kind {max_slew max_capacitance} {
  set file [open $build_dir/reports/${eco_output}_$kind.rpt r]
  foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} [read $file]] {
    lappend violators $pin
  }
  close $file
}

# Find a reported pin in the database. The report prints bus brackets in instance names as they
# are, where the database escapes them, so route-5 skipped a violating net inside the FFT stages.
proc report_pin_iterm {pin} {
  global block
  foreach name [list [file dirname $pin] [string map {[ \\[ ] \\]} [file dirname $pin]]] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      return [$inst findITerm [file tail $pin]]
    }
  }
  puts "eco: no cell found for the reported pin $pin"
  return NULL
}

# Find the nets before splitting any, since a split moves the loads onto a new net. Taken one pin
# at a time, route-5 split the same net up to twelve times over, into a chain of buffers.
set split_nets {}
foreach pin [lsort -unique $violators] {
  set iterm [report_pin_iterm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[$net getSigType] eq "SIGNAL"} {
    dict set split_nets [$net getName] $net
  }
}
dict for {net_name net} $split_nets {
  set driver ""
  set loads {}
  set sum_x 0.0
  set sum_y 0.0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lappend loads [sta::find_pin "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      lassign [$term getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [[[$driver getInst] getMaster] isBlock]} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
  set name [regsub -all {\W+} $net_name _]_split
  insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_6 -buffer_name $name -location [list $x $y]
  puts [format "eco: split %s at (%.1f, %.1f)" $net_name $x $y]
}

repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -setup_margin 0.0 -repair_tns 100
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__dlygate4sd1_1 */sky130_fd_sc_hd__dlygate4sd3_1 */sky130_fd_sc_hd__clkdlybuf4s25_1}]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]
detailed_placement
check_placement
global_connect

# Take up the wires of every net whose pins changed or whose cells moved
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] && [dict get $places_before $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Add the nets of the pins where an earlier try of this round stopped with DRT-1231 (a pin
# without an access point, on a net that the repair had not changed)
if {[info exists ::env(ECO_NO_ACCESS_PINS)]} {
  foreach pin $::env(ECO_NO_ACCESS_PINS) {
    set iterm [report_pin_iterm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco: no net found for the pin $pin of DRT-1231"
    }
    dict set touched [[$iterm getNet] getName] [$iterm getNet]
    puts "eco: taking up the wires of [[$iterm getNet] getName] for $pin"
  }
}

set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $touched] nets touched, $destroyed routed ones to route again"
if {[dict size $touched] == 0} {
  puts "eco: the repair changed nothing, stopping"
  set status [open $build_dir/reports/$eco_output.status w]
  puts $status [format "stalled violations %d setup %.4f hold %.4f" $violations $setup $hold]
  close $status
  save_stage $eco_output.odb
  exit
}

# Route them again, with the antenna rounds of the routing stage
global_route -end_incremental
set drc_path $build_dir/reports/${eco_output}_drc.rpt
detailed_route -output_drc $drc_path -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route -output_drc $drc_path -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build_dir/reports/${eco_output}_antennas.rpt

set markers 0
if {[file exists $drc_path]} {
  set file [open $drc_path r]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "eco: $markers DRC markers left by the router"

report_design_area
save_stage $eco_output.odb
