# ECO: CONTROL.swap_iq on spare cells

# The change of the RTL patch, mapped by hand onto the spare groups of the frozen layout:
#
#   swap_iq register    a spare flip-flop on the core tree's ungated root, with a spare mux2
#                       in front as its write enable, since the RTL's register sits behind the
#                       settings clock gate and a metal-only change cannot reach that branch
#   write enable        settings_enable AND (command_address == CONTROL), from a NAND, two
#                       inverters and a NOR
#   read-back of bit 1  the old bit 1 OR (swap_iq AND the CONTROL decode), from an AND-OR-invert
#                       and a NAND used as an inverter, in front of the read mux's last NAND
#   sample exchange     a mux2 for each of the 16 bits in front of the filter's input register,
#                       with the select buffered once
#
# Each function takes the free spare of its kind that lies nearest the pins it connects to.
# No cell is added, moved or removed. The changed nets lose their wiring here, and the routing
# stage routes them alone.

source $::env(PROJECT_DIR)/flow/load.tcl
read_db $::env(ECO_BASE_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set changed {}
set used {}
set log {}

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

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Centre of the pins that a new function connects to: the drivers of its input nets and the
# loads that it will drive
proc anchor_of {nets loads} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  foreach iterm $loads {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "eco_swap_iq: a function with nothing to anchor it"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Take the free spare of a kind nearest a point, and free it from its tie and dont_touch
# For a flip-flop, within names the clock tree that it must be on, and for a gate the group to
# take it from. With whole, only a group whose spares of the kind are all free will do.
proc take_spare {kind anchor {within ""} {whole 0}} {
  global block used changed log
  lassign $anchor anchor_x anchor_y
  set best ""
  set best_distance 1e12
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^(spare_g\\d+)_${kind}_\\d+\$" $name -> group] || $name in $used} continue
    if {$within ne "" && $kind eq "flop" && [spare_tree $inst] ne $within} continue
    if {$within ne "" && $kind ne "flop" && $group ne $within} continue
    if {$whole && [llength [lsearch -all -regexp $used "^${group}_${kind}_"]] > 0} continue
    lassign [pin_location [lindex [$inst getITerms] 0]] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_swap_iq: no free spare $kind left"
  }
  lappend used [$best getName]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_g*_* [$net getName]]} {
      $net setDoNotTouch 0
      dict set changed [$net getName] $net
      $iterm disconnect
    }
  }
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
    set net [[$driver findITerm A] getNet]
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

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] eco_swap_iq_$name]
  dict set ::changed [$net getName] $net
  return $net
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
set settings_enable [net_of [inst_named u_config/u_settings_clock_gate/u_cell] GATE]
set command_bit [net_of [inst_named {u_config/coef_wdata\[1\]$_DFFE_PN0P_}] Q]
set core_reset [net_of $sync_edge_register RESET_B]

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

# The swap_iq register, on the core tree near sync_edge
lassign [pin_location [$sync_edge_register findITerm Q]] near_x near_y
set flop [take_spare flop [list $near_x $near_y] core]
set swap [net_of $flop Q]
dict set changed [$swap getName] $swap
hook $flop RESET_B $core_reset

# Write enable: settings_enable AND decode_a AND decode_b
set decode_n [take_spare nand2 [anchor_of [list $decode_a $decode_b] {}]]
hook $decode_n A $decode_a
hook $decode_n B $decode_b
set decode_n_net [new_net decode_n]
hook $decode_n Y $decode_n_net

set settings_n [take_spare inv [anchor_of [list $settings_enable] {}]]
hook $settings_n A $settings_enable
set settings_n_net [new_net settings_enable_n]
hook $settings_n Y $settings_n_net

set enable [take_spare nor2 [anchor_of [list $decode_n_net $settings_n_net] {}]]
hook $enable A $decode_n_net
hook $enable B $settings_n_net
set enable_net [new_net write_enable]
hook $enable Y $enable_net

# Next state: the written bit while enabled, else the held value
set hold [take_spare mux2 [anchor_of [list $swap $command_bit $enable_net] [list [$flop findITerm D]]]]
hook $hold A0 $swap
hook $hold A1 $command_bit
hook $hold S $enable_net
set next_net [new_net next]
hook $hold X $next_net
hook $flop D $next_net

# Read-back: bit 1 OR (swap_iq AND decode)
set decode [take_spare inv [anchor_of [list $decode_n_net] {}]]
hook $decode A $decode_n_net
set decode_net [new_net decode]
hook $decode Y $decode_net

set read_n [take_spare a21oi [anchor_of [list $swap $decode_net $old_bit] [list [$read_bit findITerm A]]]]
hook $read_n A1 $swap
hook $read_n A2 $decode_net
hook $read_n B1 $old_bit
set read_n_net [new_net read_bit_n]
hook $read_n Y $read_n_net

# The group's inverters are taken, so a NAND with its inputs joined inverts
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
set xs {}
set ys {}
dict for {part bits} $filter_pins {
  dict for {bit iterm} $bits {
    lassign [pin_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
}
set filter_centre [list [expr {[tcl::mathop::+ {*}$xs] / 16.0}] [expr {[tcl::mathop::+ {*}$ys] / 16.0}]]

set select [take_spare buf $filter_centre]
hook $select A $swap
set select_net [new_net select]
hook $select X $select_net

# Both muxes of a bit come from one group, whose two mux2 take the same two frame nets
for {set bit 0} {$bit < 8} {incr bit} {
  set anchor [anchor_of [list [dict get $frame_nets i $bit] [dict get $frame_nets q $bit]] \
    [list [dict get $filter_pins i $bit] [dict get $filter_pins q $bit]]]
  set first [take_spare mux2 $anchor "" 1]
  foreach {part other} {i q q i} {
    set load [dict get $filter_pins $part $bit]
    set own [dict get $frame_nets $part $bit]
    set swapped [dict get $frame_nets $other $bit]
    if {$part eq "i"} {
      set mux $first
    } else {
      set mux [take_spare mux2 $anchor [regsub {_mux2_\d+$} [$first getName] {}]]
    }
    hook $mux A0 $own
    hook $mux A1 $swapped
    hook $mux S $select_net
    set out [new_net filter_${part}_$bit]
    hook $mux X $out
    set register [$load getInst]
    hook $register D $out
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

set report [open $::env(ECO_REPORT) w]
puts $report "# spare cells taken, by function, with the distance from the pins that they serve"
puts $report [join $log "\n"]
close $report
puts "eco_swap_iq: [llength $used] spare cells taken, [llength $names] nets to route"
puts [join $log "\n"]

set net_file [open $::env(ECO_NETS) w]
puts $net_file [join [lsort $names] "\n"]
close $net_file

write_def $::env(ECO_DEF_OUT)
write_db $::env(ECO_DB_OUT)
