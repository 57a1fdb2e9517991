# ECO: CONTROL.swap_iq on spare cells

# The change of the RTL patch, mapped onto the spare groups of the frozen layout:
#
#   swap_iq register    a spare flip-flop, moved in metal from its place on the core tree to the
#                       settings clock gate's leaf net of sync_edge, the register that the RTL
#                       writes in the same statement; a spare mux2 in front holds its value
#                       unless the write addresses CONTROL, as sync_edge's own logic does
#   CONTROL decode      (command_address == CONTROL), the AND of the two nets of sync_edge's read
#                       term, from a mux2 with one data input tied low; three existing loads of
#                       the weaker of the two nets move to its output
#   read-back of bit 1  the old bit 1 OR (swap_iq AND the CONTROL decode), from an AND-OR-invert
#                       and a NAND used as an inverter, in front of the read mux's last NAND
#   sample exchange     a mux2 for each of the 16 bits in front of the filter's input register,
#                       both muxes of a bit from one group
#   repeaters           the select, from the register to the 16 muxes, through a tree of spare
#                       repeaters; and each sample net whose muxes lie far from its frame
#                       register, through a repeater on the way (a buf_4, or two inverting
#                       gates in series)
#
# Each function takes the free spare of its kind that lies nearest the pins it connects to.
# No cell is added, moved or removed. The changed nets lose their wiring here, and the routing
# stage routes them alone.
#
# Why the register is on the gated clock: run eco-swap-iq-1's first mapping kept the spare
# flip-flop on the core tree and made the write enable from settings_enable, the clock gate's
# enable. That net's driver, a nor3_2 in u_config, then had to reach the spare group 220 um away
# and its edge reached 1.49 ns at ss, over the 1 ns slew limit, with no spare near the driver.
# The gated clock makes the enable unnecessary. The flip-flop's clock pin leaves one leaf net of
# the core tree for another, so the sign-off configuration lists it as an exception to the
# frozen clock tree.
#
# Why the repeaters: the same first mapping drove the select from the register's own output
# over 1,900 um to one buf_4 that drove all 16 muxes (4.7 ns and 1.7 ns edges at ss), and left
# eight frame registers, sdfxtp_1, driving their muxes 300 to 600 um away (1.07 to 1.61 ns).
# The spare groups lie about 285 um apart, so the eight groups that hold the 16 muxes spread
# 115 to 565 um from the frame and filter registers.

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $::env(ECO_BASE_DB)
# The merged-mode constraints and a placement estimate of the wires, to check the edges of the
# changed nets before they are routed
load_constraints merged placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set changed {}
set used {}
set log {}

# The spare cells, found once: a scan of every instance for each choice takes minutes
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    lappend spares $inst
  }
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_swap_iq: no instance $name"
  }
  return $inst
}

proc net_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco_swap_iq: [$inst getName]/$pin is open"
  }
  return $net
}

proc check_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "eco_swap_iq: [$inst getName] is [[$inst getMaster] getName], not $pattern"
  }
}

# Centre of a pin's cell, in um
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centre {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

# Half the perimeter of the box around some points, in um
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Centre of the pins that a new function connects to: the drivers of its input nets and the
# loads that it will drive
proc anchor_of {nets loads} {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend points [pin_location $iterm]
      }
    }
  }
  foreach iterm $loads {
    lappend points [pin_location $iterm]
  }
  if {[llength $points] == 0} {
    error "eco_swap_iq: a function with nothing to anchor it"
  }
  return [centre $points]
}

# Free a spare that a function takes: off dont_touch, and every input off its tie net
proc free_spare {inst} {
  global used changed
  lappend used [$inst getName]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_g*_* [$net getName]]} {
      $net setDoNotTouch 0
      dict set changed [$net getName] $net
      $iterm disconnect
    }
  }
}

# Take the free spare of a kind nearest a point.
# For a flip-flop, within names the clock tree that it must be on, and for a gate the group to
# take it from. With whole, only a group whose spares of the kind are all free will do.
proc take_spare {kind anchor {within ""} {whole 0}} {
  global spares used log
  set best ""
  set best_distance 1e12
  foreach inst $spares {
    set name [$inst getName]
    if {![regexp "^(spare_g\\d+)_${kind}_\\d+\$" $name -> group] || $name in $used} continue
    if {$within ne "" && $kind eq "flop" && [spare_tree $inst] ne $within} continue
    if {$within ne "" && $kind ne "flop" && $group ne $within} continue
    if {$whole && [llength [lsearch -all -regexp $used "^${group}_${kind}_"]] > 0} continue
    set d [distance [pin_location [lindex [$inst getITerms] 0]] $anchor]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco_swap_iq: no free spare $kind left"
  }
  free_spare $best
  lappend log [format "%-18s %-34s %7.1f um from its pins" $kind [$best getName] $best_distance]
  return $best
}

# The tree of a spare flip-flop's clock net, named after the clock mux that drives it
proc spare_tree {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {u_(core|adc|fmt)_clock_mux/u_cell$} [$driver getName] -> tree]} {
      return $tree
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc hook {inst pin net} {
  global changed
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set changed [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] $net
}

proc hook_iterm {iterm net} {
  hook [$iterm getInst] [[$iterm getMTerm] getName] $net
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] eco_swap_iq_$name]
  if {$net eq "NULL"} {
    error "eco_swap_iq: a net named eco_swap_iq_$name is there already"
  }
  dict set ::changed [$net getName] $net
  return $net
}

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {set iterm} else continue
  }
}

# Repeaters. A repeater is a free buf_4, or two inverting spares of one group in series, each
# with its inputs joined: a first stage that only drives the short net to the second, which may
# be weak (a nor2_2, a21oi_2 or o21ai_2, whose pull-up or pull-down is two transistors in
# series), and a second stage that drives the load, an inv_2 or a nand2_2. The first mapping
# used an xor2_2, or a nor2_2 or AND-OR pair, as the driving stage, and those nets reached 1.0
# to 1.5 ns on the placement estimate.
# Groups are taken in order of their distance from an anchor, and within a group the kinds in
# this order. With origin and reach, only groups within reach of the origin will do, and with
# progress only those at least 50 um nearer the anchor than the origin.
# Returns a dict: inputs (the first cell's input pins, for the caller to connect), output (the
# last cell's output pin), point (the last cell's place) and cells.
set repeater_kinds {{buf} {nor2 inv} {a21oi inv} {o21ai inv} {nor2 nand2} {a21oi nand2} {o21ai nand2}
  {inv inv} {nand2 nand2}}

# The first cell of a repeater takes the signal on one input, the one with the least capacitance
# that makes it invert (or, for the XOR, pass), and its other inputs stay on the group's tie
# cell at the level that lets the signal through: a NOR's other input low, an a21oi's AND
# inputs low, an o21ai's OR inputs high, a NAND's other input high, an XOR's other input low.
# Joined inputs, as the first mapping had them, load a weak net with two or three gate inputs
# (8.8 to 13.7 fF at ss) where one (4.4 fF) will do. The second cell drives the load and keeps
# its inputs joined, since it only sees the short net from the first.
# An XOR with one input low would be a buffer, but it is as weak as a NOR (xor2_2 rises in 0.65
# ns into 34 fF at ss); as a repeater of the select it drove a branch of four mux selects in
# 1.69 ns on the estimate, so it is not used.
set signal_pins {buf {A {}} inv {A {}} nor2 {A {B low}} nand2 {A {B high}} a21oi {B1 {A1 low A2 low}}
  o21ai {B1 {A1 high A2 high}}}
set tied_on_purpose {}
proc tie_pin {inst pin level} {
  global tied_on_purpose
  if {![regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
    error "eco_swap_iq: [$inst getName] is not a spare"
  }
  set net [[ord::get_db_block] findNet ${group}_$level]
  if {$net eq "NULL"} {
    error "eco_swap_iq: no tie net ${group}_$level"
  }
  # The tie nets are dont_touch; the end of the script guards them again
  $net setDoNotTouch 0
  hook $inst $pin $net
  lappend tied_on_purpose "[$inst getName]/$pin"
}
proc first_stage_input {inst} {
  global signal_pins
  regexp {^spare_g\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind
  lassign [dict get $signal_pins $kind] signal ties
  foreach {pin level} $ties {
    tie_pin $inst $pin $level
  }
  return [$inst findITerm $signal]
}
proc free_of_kind {group kind} {
  global spares used
  set free {}
  foreach inst $spares {
    if {[regexp "^${group}_${kind}_\\d+\$" [$inst getName]] && [$inst getName] ni $used} {
      lappend free $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $free]
}
proc take_repeater {anchor purpose {origin {}} {reach 0} {progress 0} {only ""}} {
  global spares used log repeater_kinds block
  # Groups by distance from the anchor, measured to their tie cell
  set groups {}
  foreach inst $spares {
    if {[regexp {^(spare_g\d+)_tie$} [$inst getName] -> group]} {
      set place [pin_location [lindex [$inst getITerms] 0]]
      if {$origin ne "" && [distance $place $origin] > $reach} continue
      if {$progress && [distance $place $anchor] > [distance $origin $anchor] - 50.0} continue
      if {$only ne "" && $group ne $only} continue
      lappend groups [list $group [distance $place $anchor]]
    }
  }
  foreach entry [lsort -real -index 1 $groups] {
    lassign $entry group group_distance
    foreach kinds $repeater_kinds {
      set cells {}
      set ok 1
      foreach kind $kinds {
        set free [lsearch -all -inline -not -exact [free_of_kind $group $kind] [lindex $cells 0]]
        if {![llength $free]} {
          set ok 0
          break
        }
        lappend cells [lindex $free 0]
      }
      if {!$ok} continue
      foreach cell $cells {
        free_spare $cell
      }
      set inputs [list [first_stage_input [lindex $cells 0]]]
      if {[llength $cells] == 2} {
        # Join the two inverting cells with a net of their own
        set inner [new_net "[lindex [split $purpose] 0]_inner_[[lindex $cells 0] getName]"]
        hook_iterm [output_iterm [lindex $cells 0]] $inner
        foreach iterm [input_iterms [lindex $cells 1]] {
          hook_iterm $iterm $inner
        }
      }
      set last [lindex $cells end]
      lappend log [format "%-18s %-34s %7.1f um from the point it serves (%s)" repeater \
        [join [lmap cell $cells {$cell getName}] +] [distance [pin_location [lindex [$last getITerms] 0]] $anchor] $purpose]
      return [dict create inputs $inputs output [output_iterm $last] point [pin_location [output_iterm $last]] cells $cells]
    }
  }
  if {$only ne ""} {
    error "eco_swap_iq: the planned group $only has no free repeater within reach for $purpose"
  }
  error "eco_swap_iq: no free repeater left for $purpose"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco_swap_iq: [$inst getName] has no output"
}

# Connect sinks (pins) to a net whose driver stands at a point, through repeaters where one net
# would span more than the given half-perimeter (first for this net, later for nets that a
# repeater drives). Two sinks, or sinks that lie close together and far away, get a repeater on the way: of
# the groups within the span of the driver, the one nearest the sinks. Sinks that are spread
# out are split in two along their longer side, each half behind a repeater near its centre.
proc distribute {net point sinks first later name {depth 0} {plan ""}} {
  if {$depth > 12} {
    error "eco_swap_iq: the repeaters for $name go more than 12 levels deep"
  }
  set points [lmap sink $sinks {pin_location $sink}]
  if {[span [concat [list $point] $points]] <= $first} {
    foreach sink $sinks {
      hook_iterm $sink $net
    }
    return
  }
  set middle [centre $points]
  if {[llength $sinks] <= 2 || [span $points] < [distance $point $middle]} {
    # On the way: the repeater within the net's span of its driver that lies nearest the sinks.
    # A net that a repeater drives takes another only where it brings the sinks 50 um nearer.
    # Where no repeater will do, the driver takes the sinks over the longer span, which the
    # estimate below checks.
    set weak [expr {$first < $later}]
    if {[catch {take_repeater $middle "$name on the way" $point $first [expr {!$weak}] $plan} unit]} {
      if {![string match "*no free repeater left*" $unit]} {
        error $unit
      }
      foreach sink $sinks {
        hook_iterm $sink $net
      }
      lappend ::log [format "%-18s %-34s %7.1f um half-perimeter, no free repeater within reach or nearer its sinks" direct $name \
        [span [concat [list $point] $points]]]
      return
    }
    set out [new_net ${name}_r]
    hook_iterm [dict get $unit output] $out
    # A buf_4 drives a longer span than the inv_2 or nand2_2 that ends a pair
    set span $later
    if {[llength [dict get $unit cells]] == 1 && [string match *_buf_* [[dict get $unit cells] getName]]} {
      set span $::buf_span
    }
    distribute $out [dict get $unit point] $sinks $span $span ${name}_r [expr {$depth + 1}]
    foreach input [dict get $unit inputs] {
      hook_iterm $input $net
    }
    return
  }
  # Split along the longer side of the sinks' box
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -indices [lmap p $points {lindex $p $axis}]]
  set half [expr {[llength $sinks] / 2}]
  set inputs {}
  foreach part {a b} indices [list [lrange $order 0 [expr {$half - 1}]] [lrange $order $half end]] {
    set group [lmap index $indices {lindex $sinks $index}]
    set unit [take_repeater [centre [lmap sink $group {pin_location $sink}]] "$name $part"]
    set out [new_net ${name}_$part]
    hook_iterm [dict get $unit output] $out
    distribute $out [dict get $unit point] $group $later $later ${name}_$part [expr {$depth + 1}]
    lappend inputs {*}[dict get $unit inputs]
  }
  distribute $net $point $inputs $first $later ${name}_up [expr {$depth + 1}]
}

# Nets of the frozen design
# sync_edge's read term is an a32o: sync_edge AND the two nets of the CONTROL decode, OR the
# FRAMES term. Its D path and the read path share the decode.
set sync_edge_register [inst_named {u_config/sync_edge$_DFFE_PN0P_}]
set read_term [inst_named "u_config/_1582_"]
check_master $read_term sky130_fd_sc_hd__a32o_*
if {[net_of $read_term A1] ne [net_of $sync_edge_register Q]} {
  error "eco_swap_iq: u_config/_1582_ is not sync_edge's read term"
}
set decode_a [net_of $read_term A2]
set decode_b [net_of $read_term A3]
set command_bit [net_of [inst_named {u_config/coef_wdata\[1\]$_DFFE_PN0P_}] Q]
set core_reset [net_of $sync_edge_register RESET_B]
set settings_clock [net_of $sync_edge_register CLK]

# Bit 1 of the read value: the NAND of the FRAMES, STATUS and INFO terms, which the read mux's
# last NAND takes on its input A
set read_bit [inst_named "u_config/_1572_"]
check_master $read_bit sky130_fd_sc_hd__nand2_*
set old_bit [net_of $read_bit A]
set bit_driver [inst_named "u_config/_1571_"]
if {[net_of $bit_driver Y] ne $old_bit || [net_of $bit_driver B] ne [net_of [inst_named u_config/_1569_] Y]
    || [net_of [inst_named u_config/_1569_] B] ne [net_of [inst_named {u_config/integration_frames\[1\]$_DFFE_PN0P_}] Q]} {
  error "eco_swap_iq: u_config/_1572_ A is not bit 1 of the read value"
}

# The swap_iq register: the core tree's spare flip-flop nearest sync_edge, clocked from
# sync_edge's leaf net behind the settings clock gate and reset with it
lassign [pin_location [$sync_edge_register findITerm Q]] near_x near_y
set flop [take_spare flop [list $near_x $near_y] core]
set swap [net_of $flop Q]
dict set changed [$swap getName] $swap
hook $flop RESET_B $core_reset
hook $flop CLK $settings_clock

# CONTROL decode: decode_a AND decode_b, from a mux2 whose A0 stays on the group's low tie:
# X = S ? A1 : 0. decode_b (u_config/_0476_) comes from a nor2_2, which rises in about 17 ps per
# fF at ss, and the nearest spare group lies 235 um from it: on the first mapping this net
# carried a NAND input 241 um away and rose in 1.046 ns at its far end, over the 1 ns limit.
# So decode_b takes the mux's A1 input, the least capacitance of any spare input (1.68 fF
# against 4.43 for a NAND's), and decode_a (u_config/net7556, a buf_4) the select.
set decode [take_spare mux2 [anchor_of [list $decode_a $decode_b] {}]]
hook $decode S $decode_a
hook $decode A1 $decode_b
tie_pin $decode A0 low
set decode_net [new_net decode]
hook $decode X $decode_net

# Three of decode_b's four loads in u_config AND it with decode_a, so they take the mux's
# output in its place, which the mux drives from its output stage: decode_b keeps its driver's
# own local load (the o21ai u_config/_0985_) and the one far input. The AND is unchanged, since
# decode_a AND (decode_a AND decode_b) is decode_a AND decode_b.
foreach {name pin partner} {u_config/_1759_ A3 A2  u_config/_1758_ A2 A1  u_config/_1582_ A3 A2} {
  set inst [inst_named $name]
  if {[net_of $inst $pin] ne $decode_b || [net_of $inst $partner] ne $decode_a} {
    error "eco_swap_iq: $name $pin and $partner are not decode_b and decode_a"
  }
  hook $inst $pin $decode_net
}

# Next state: the written bit when the write addresses CONTROL, else the held value
set hold [take_spare mux2 [anchor_of [list $swap $command_bit $decode_net] [list [$flop findITerm D]]]]
hook $hold A0 $swap
hook $hold A1 $command_bit
hook $hold S $decode_net
set next_net [new_net next]
hook $hold X $next_net
hook $flop D $next_net

# Read-back: bit 1 OR (swap_iq AND decode)
set read_n [take_spare a21oi [anchor_of [list $swap $decode_net $old_bit] [list [$read_bit findITerm A]]]]
hook $read_n A1 $swap
hook $read_n A2 $decode_net
hook $read_n B1 $old_bit
set read_n_net [new_net read_bit_n]
hook $read_n Y $read_n_net

# A NAND with its inputs joined inverts
set read [take_spare nand2 [anchor_of [list $read_n_net] [list [$read_bit findITerm A]]]]
hook $read A $read_n_net
hook $read B $read_n_net
set read_net [new_net read_bit]
hook $read Y $read_net
hook $read_bit A $read_net

# Sample exchange in front of the filter's input registers
set filter_pins {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach part {i q} {
    set register [inst_named [format {u_pfb_fir/sample_%s_1\[%d\]$_DFF_P_} $part $bit]]
    dict set filter_pins $part $bit [$register findITerm D]
    dict set frame_nets $part $bit [net_of $register D]
    if {[[dict get $frame_nets $part $bit] getName] ne [format {frame_%s\[%d\]} $part $bit]} {
      error "eco_swap_iq: [$register getName] D is on [[dict get $frame_nets $part $bit] getName]"
    }
  }
}

# Append a pin to the list under two keys of a nested dict. (dict lappend takes one key: with
# two it appends the second key as a value, and the first mapping of this script lost the
# inputs of the eight I muxes that way, which the sign-off's equivalence check found.)
proc add_load {name part bit pin} {
  upvar 1 $name loads
  set list {}
  if {[dict exists $loads $part $bit]} {
    set list [dict get $loads $part $bit]
  }
  lappend list $pin
  dict set loads $part $bit $list
}

# Both muxes of a bit come from one group, whose two mux2 take the same two frame nets.
# The select pins and the frame nets' new loads are noted here and connected below.
# Bits 0 and 2 take planned groups, and the others the nearest group with both mux2 free, in bit
# order. Taken in bit order alone, bit 0 took g07 and bit 2 g39, whose muxes lie 326 um from
# frame_i[2]'s sdfxtp_1 register: that net, with no repeater left near the registers, rose in
# 1.14 ns at ss when routed. Exchanged, frame_i[2] and frame_q[2] reach g07 over 195 and 117 um,
# and bit 0 goes to g39, where frame_i[0] comes from the one sdfxtp_2 of the frame registers
# (341 um) and frame_q[0] from an sdfxtp_1 281 um away, as frame_q[2] was (284 um, under 1 ns
# routed).
set mux_plan {0 spare_g39 2 spare_g07}
set select_pins {}
set frame_loads {}
set bit_order [concat [dict keys $mux_plan] [lmap bit {0 1 2 3 4 5 6 7} {
  if {[dict exists $mux_plan $bit]} continue
  set bit
}]]
foreach bit $bit_order {
  set anchor [anchor_of [list [dict get $frame_nets i $bit] [dict get $frame_nets q $bit]] \
    [list [dict get $filter_pins i $bit] [dict get $filter_pins q $bit]]]
  if {[dict exists $mux_plan $bit]} {
    set first [take_spare mux2 $anchor [dict get $mux_plan $bit] 1]
  } else {
    set first [take_spare mux2 $anchor "" 1]
  }
  foreach {part other} {i q q i} {
    set load [dict get $filter_pins $part $bit]
    if {$part eq "i"} {
      set mux $first
    } else {
      set mux [take_spare mux2 $anchor [regsub {_mux2_\d+$} [$first getName] {}]]
    }
    add_load frame_loads $part $bit [$mux findITerm A0]
    add_load frame_loads $other $bit [$mux findITerm A1]
    lappend select_pins [$mux findITerm S]
    set out [new_net filter_${part}_$bit]
    hook $mux X $out
    set register [$load getInst]
    hook $register D $out
  }
}

set frame_span 350.0
set repeater_span 600.0
set buf_span 900.0

# Each frame net keeps its own loads (its scan successor's SCD) and gains the two mux inputs.
# The frame registers are sdfxtp_1 (frame_i[0] an sdfxtp_2) at x 85 to 226 um, y 815 to 904 um
# on release 1.4; nets whose muxes lie within 350 um (half-perimeter) of the register take them
# directly: bit 0 (g39, 341 and 281 um), bit 1 (g58, 104 and 265 um) and bit 2 (g07, 195 and
# 117 um). The other ten, bits 3 to 7 with muxes in g21, g56, g30, g26 and g43 (355 to 602 um
# away), each go through a repeater on the way. Only two groups lie within reach of the
# registers, g07 (162, 771) and g58 (21, 891), each with five repeater units (its buf_4 and four
# pairs of inverting gates), and the frame_q registers of bits 3, 4 and 7 lie over 260 um from
# g58. The plan below gives each of the ten nets the group on the shorter way to its muxes,
# within those limits, and the buf_4 of each group to its longest leg (frame_q[7], 636 um from
# g07 to g43, and frame_i[7], 744 um from g58 to g43); a leg over 600 um from a pair, or 900 um
# from a buf_4, takes a second repeater on the way from any group. The greedy orders tried
# before this plan left frame_q[3] and frame_q[4] (1.07 and 1.09 ns) or frame_i[5] (1.00 ns)
# without a repeater.
set frame_plan {
  q 7 spare_g07    i 7 spare_g58
  q 6 spare_g07    i 6 spare_g07
  q 4 spare_g07    i 4 spare_g58
  q 3 spare_g07    i 3 spare_g58
  q 5 spare_g58    i 5 spare_g58
}
foreach {part bit group} $frame_plan {
  dict set planned $part $bit $group
}
set frame_jobs {}
foreach part {i q} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set net [dict get $frame_nets $part $bit]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set loads [dict get $frame_loads $part $bit]
    set plan ""
    if {[dict exists $planned $part $bit]} {
      set plan [dict get $planned $part $bit]
    }
    # The leg: from the planned group, or from the register where none is planned
    set from [pin_location $driver]
    if {$plan ne ""} {
      set from [pin_location [lindex [[inst_named ${plan}_tie] getITerms] 0]]
    }
    lappend frame_jobs [list $part $bit $net $driver $loads $plan \
      [distance $from [centre [lmap load $loads {pin_location $load}]]]]
  }
}
# The longest leg first, so that each group's buf_4 goes to its longest leg
foreach job [lsort -real -decreasing -index 6 $frame_jobs] {
  lassign $job part bit net driver loads plan
  distribute $net [pin_location $driver] $loads $frame_span $repeater_span frame_${part}_$bit 0 $plan
}

# The select: from the register's output, which also feeds its scan successor and the hold mux
# and read-back beside it, to the 16 mux select pins, through repeaters. Its leaves in g07 and
# g58, where bits 0 and 1 have their muxes, take what the frame plan leaves of those groups.
distribute $swap [pin_location [$flop findITerm Q]] $select_pins 260.0 $repeater_span select

# Every input of each spare that the change took is connected, and none to its tie cell
foreach name $used {
  set inst [inst_named $name]
  foreach iterm [input_iterms $inst] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "eco_swap_iq: $name/[[$iterm getMTerm] getName] is open"
    }
    if {[regexp {^spare_g\d+_(low|high)$} [$net getName]] && "$name/[[$iterm getMTerm] getName]" ni $tied_on_purpose} {
      error "eco_swap_iq: $name/[[$iterm getMTerm] getName] is still tied ([$net getName])"
    }
  }
}

# Guard the tie nets again
foreach inst [$block getInsts] {
  if {[string match spare_g*_tie [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

# Drop the wiring of every changed net, for the routing stage
set names {}
dict for {name net} $changed {
  if {[$net getSigType] in {POWER GROUND}} {
    error "eco_swap_iq: supply net $name among the changed nets"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend names $name
}

# Edges of the changed nets on the placement estimate, at the loaded corners. A net over 0.9 ns
# here stops the edit: against the limit of 1 ns, routing added up to 0.22 ns to the estimate on
# the mapping before this one (frame_i[2], 0.925 estimated and 1.141 routed; frame_q[2], 0.842
# and 0.960; u_config/_0476_, 0.950 and 1.046 with a NAND input in place of the mux's). The
# gate only stops a mapping that would surely miss; the sign-off's electrical check on the
# routed layout decides.
estimate_parasitics -placement
set slew_report {}
set worst 0.0
foreach name $names {
  set net [dict get $changed $name]
  set net_worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set net_worst [expr {max($net_worst, $slew)}]
  }
  lappend slew_report [format "%-44s %6.3f" $name $net_worst]
  set worst [expr {max($worst, $net_worst)}]
}

set report [open $::env(ECO_REPORT) w]
puts $report "# spare cells taken, by function, with the distance from the pins or point that they serve"
puts $report [join $log "\n"]
puts $report ""
puts $report "# worst edge at a load of each changed net on the placement estimate, ns"
puts $report [join $slew_report "\n"]
close $report
puts "eco_swap_iq: [llength $used] spare cells taken, [llength $names] nets to route, worst estimated edge [format %.3f $worst] ns"
puts [join $log "\n"]
if {$worst > 0.9} {
  error "eco_swap_iq: a changed net's edge reaches [format %.3f $worst] ns on the placement estimate"
}

set net_file [open $::env(ECO_NETS) w]
puts $net_file [join [lsort $names] "\n"]
close $net_file

write_def $::env(ECO_DEF_OUT)
write_db $::env(ECO_DB_OUT)
