# Clock gate drivers on the routed database
#
# Each readout slot gate (sdlclkp_4) drives its leaf buffers over 300 to 400 um of wire. Routed,
# such a gate ends with an edge of up to 0.6 ns at ss and a delay of about 0.7 ns, while the tree
# stage had balanced it on placement parasitics. Against the tree stage, routing made the free
# registers 0.29 ns earlier on average but the gated ones only 0.16 ns earlier (run route-8), so
# the latest gated registers set the tree's insertion delay and skew. Every gate of the core tree
# whose routed output slew at ss is over 0.3 ns gets a clkbuf_16 beside it, which takes over the
# gate's loads. The touched nets are routed again, and the repair rounds that follow time the
# result with fresh parasitics and repair hold.

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/clock_measure.tcl
set ::clock_tree_built 1
set trim_input $::env(TRIM_INPUT)
set trim_output $::env(TRIM_OUTPUT)
set slew_limit 0.30
open_stage $trim_input.odb [stage_spef $trim_input]
file mkdir $build_dir/reports

# Time the design once, so that every slew and arrival read below is current
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "clock_trim: before: setup %.4f ns, hold %.4f ns" $setup $hold]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [[[$block findInst u_core_clock_mux/u_cell] findITerm X] getNet]
set walk [clock_tree $root]
lassign [arrival_spread [dict get $walk sinks]] low high mean
set report [open $build_dir/reports/${trim_output}.txt w]
puts $report "Clock gates of the core tree at $trim_input, extracted parasitics, latest edge over the loaded corners"
puts $report [format "core tree before: sinks %.3f to %.3f ns, mean %.3f" $low $high $mean]
puts $report [format "%-50s %9s %5s %9s %9s  %s" gate slew_ns pins first_ns last_ns action]

# Pick the gates by their routed output slew
set picked {}
foreach gate [dict get $walk gates] {
  set out [output_iterm $gate]
  set pin [sta::find_pin [iterm_name $out]]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  lassign [arrival_spread [dict get [clock_tree [$out getNet]] sinks]] gate_low gate_high
  set action "kept"
  if {$slew > $slew_limit} {
    lappend picked $gate
    set action "driver added"
  }
  puts $report [format "%-50s %9.3f %5d %9.3f %9.3f  %s" [$gate getName] $slew \
    [llength [[$out getNet] getITerms]] $gate_low $gate_high $action]
}
puts $report "[llength $picked] of [llength [dict get $walk gates]] gates over $slew_limit ns get a clkbuf_16 driver"
close $report
puts "clock_trim: [llength $picked] of [llength [dict get $walk gates]] gates over $slew_limit ns get a clkbuf_16 driver"

# Take up tree-stage pad buffers of SRAM clock pins that routing made late. The tree stage pads
# each SRAM clock pin with clkbuf_8 stages (flow/clock_tree.tcl, pad_clock) until it arrives near
# the register mean on placement parasitics. A long routed branch can then put a pin a whole stage
# late: in run route-15, u_acc_1's clk1 arrived 0.273 ns after the register mean behind a 0.222 ns
# pad stage and set the tree's insertion delay (3.523 ns at ss against 3.5 ns). A pad stage right
# ahead of a pin is taken up while the pin arrives more than half of that stage's own delay after
# the register mean, so that the pin ends nearer the mean; the repair rounds then time it again.
proc pad_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set registers {}
set sram_pins {}
foreach iterm [dict get $walk sinks] {
  if {[is_macro_pin $iterm]} {
    lappend sram_pins $iterm
  } else {
    lappend registers $iterm
  }
}
lassign [arrival_spread $registers] register_low register_high register_mean
set pads_out {}
set report [open $build_dir/reports/${trim_output}.txt a]
puts $report [format "SRAM clock pins of the core tree against the register mean %.3f ns (latest register %.3f ns)" \
  $register_mean $register_high]
puts $report [format "%-45s %9s %9s  %s" pin arrival_ns offset_ns action]
foreach iterm $sram_pins {
  set arrival [rise_arrival $iterm]
  set offset [expr {$arrival - $register_mean}]
  set action "kept"
  set pin_iterm $iterm
  while {1} {
    set driver [pad_driver [$pin_iterm getNet]]
    if {$driver eq "" || ![string match *_delay* [$driver getName]]
        || [[$driver getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_8"} break
    set input [$driver findITerm A]
    set stage [expr {[rise_arrival $pin_iterm] - [rise_arrival $input]}]
    if {$offset <= $stage / 2.0} break
    lappend pads_out [$driver getName]
    set offset [expr {$offset - $stage}]
    set action [format "pad %s (%.3f ns) taken up, offset about %.3f ns" [$driver getName] $stage $offset]
    set pin_iterm $input
  }
  puts $report [format "%-45s %9.3f %9.3f  %s" [iterm_name $iterm] $arrival [expr {$arrival - $register_mean}] $action]
}
puts $report "[llength $pads_out] SRAM pad stages taken up"
close $report
puts "clock_trim: [llength $pads_out] SRAM pad stages taken up: $pads_out"

# Note each net's pins and each cell's place, as the repair rounds do
set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}

set_routing_layers -signal met1-met4 -clock met3-met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
remove_fillers
global_route -start_incremental

# The driver stands at the gate's output pin and drives all of the gate's loads
foreach gate $picked {
  set out [output_iterm $gate]
  set loads {}
  foreach iterm [[$out getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta::find_pin [iterm_name $iterm]]
    }
  }
  lassign [$out getAvgXY] found x y
  insert_buffer -load_pins $loads -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -buffer_name [regsub -all {\W+} [$gate getName] _]_drive \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Take up the picked pad stages: the pad's loads (the SRAM pin, and any antenna diode) move to the
# net ahead of the pad, and the pad and its output net go. This is done pin by pin in the database
# rather than by remove_buffers, whose net merge the incremental global router refuses (GRT-0703).
foreach name $pads_out {
  set pad [$block findInst $name]
  set in_net [[$pad findITerm A] getNet]
  set out_net [[$pad findITerm X] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $pad} {
      lappend loads $iterm
    }
  }
  if {[llength [$out_net getBTerms]]} {
    error "clock_trim: the pad stage $name drives a port"
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  [$pad findITerm A] disconnect
  [$pad findITerm X] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
  puts "clock_trim: took up $name, [llength $loads] loads moved to [$in_net getName]"
}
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

# Add the nets of the pins where an earlier try stopped with DRT-1231, as the repair rounds do
if {[info exists ::env(ECO_NO_ACCESS_PINS)]} {
  foreach pin $::env(ECO_NO_ACCESS_PINS) {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $pin]]]
    }
    if {$inst eq "NULL" || [[$inst findITerm [file tail $pin]] getNet] eq "NULL"} {
      error "clock_trim: no net found for the pin $pin of DRT-1231"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    dict set touched [$net getName] $net
    puts "clock_trim: taking up the wires of [$net getName] for $pin"
  }
}

set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "clock_trim: [dict size $touched] nets touched, $destroyed routed ones to route again"

# Route them again, with the antenna rounds of the routing stage
global_route -end_incremental
set drc_path $build_dir/reports/${trim_output}_drc.rpt
detailed_route -output_drc $drc_path -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route -output_drc $drc_path -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build_dir/reports/${trim_output}_antennas.rpt

set markers 0
if {[file exists $drc_path]} {
  set file [open $drc_path r]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}
puts "clock_trim: $markers DRC markers left by the router"
save_stage $trim_output.odb
