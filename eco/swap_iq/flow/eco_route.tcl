# Metal-only ECO routing
#
# Routes the changed nets of the edit alone, on met1 to met4, in a scratch session read from the
# edit's DEF in which every other net is held as special wiring. Writes the routed wire of each
# changed net, and any antenna ballast joins, to a wire file (ECO_WIRES_OUT) that the final stage
# encodes into the edit's database, with the router's markers, the antenna checks and the
# ballast beside it.

# Time each step
proc elapsed {start} {
  format "%.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]
}

# Read the patched layout from its DEF.
# A scratch session built from the routed .odb crashes the router, and the DEF brings no old
# route guides along.
set start [clock milliseconds]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
set def_in $::env(ECO_DEF_IN)
read_def $def_in
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "eco_route: read [file tail $def_in] in [elapsed $start]"

# Check the changed nets, which the edit left connected and without wiring
set file [open $::env(ECO_NETS) r]
set names [split [string trim [read $file]] \n]
close $file
set changed {}
set routed {}
foreach name $names {
  set name [string trim $name]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: changed net $name is not in [file tail $def_in]"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco_route: changed net $name is a supply or special net"
  }
  if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
    error "eco_route: changed net $name still carries wiring"
  }
  dict set changed $name $net
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend routed $name
  } else {
    puts "eco_route: $name has a single terminal, nothing to route"
  }
}
if {![llength $routed]} {
  error "eco_route: no changed net to route"
}
puts "eco_route: [dict size $changed] changed nets, [llength $routed] to route"

# Decode a regular wire into the shapes that the database draws: each segment with its
# extensions, each via at its point, and each patch. Opcodes are those of dbWireOpcode.h.
# Junctions, colinear points and other rare opcodes are refused rather than guessed, since
# every shape must come out exactly.
foreach layer [$tech getLayers] {
  set layer_by_id([$layer getId]) $layer
}
foreach via [$tech getVias] {
  set tech_via_by_id([$via getId]) $via
}
foreach via [$block getVias] {
  set block_via_by_id([$via getId]) $via
}
proc wire_shapes {wire} {
  global layer_by_id tech_via_by_id block_via_by_id
  set shapes {}
  set length [$wire length]
  set points 0
  for {set index 0} {$index < $length} {incr index} {
    set opcode [$wire getOpcode $index]
    switch -- [expr {$opcode & 0x1f}] {
      0 {
        set layer $layer_by_id([$wire getData $index])
        set points 0
      }
      4 {
        set x [$wire getData $index]
        if {$points == 0} {
          incr index
          set y [$wire getData $index]
        } else {
          lappend shapes [segment [$wire getShape $index]]
        }
        incr points
      }
      5 {
        set y [$wire getData $index]
        lappend shapes [segment [$wire getShape $index]]
        incr points
      }
      7 - 8 {
        if {($opcode & 0x1f) == 7} {
          set via $block_via_by_id([$wire getData $index])
        } else {
          set via $tech_via_by_id([$wire getData $index])
        }
        lappend shapes [list via $via $x $y]
        if {$opcode & 0x80} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
      }
      14 {
        set offsets {}
        for {set operand 0} {$operand < 4} {incr operand} {
          lappend offsets [$wire getData [expr {$index + $operand}]]
        }
        lassign $offsets left bottom right top
        lappend shapes [list box $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
      }
      3 - 9 - 10 - 11 - 12 - 15 - 16 - 17 {}
      default {
        error "eco_route: wire opcode [expr {$opcode & 0x1f}] of [[$wire getNet] getName] is not handled"
      }
    }
  }
  return $shapes
}
proc segment {shape} {
  list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# Hold every other net: turn its wiring into special wires of the same shapes and make it
# special, so that both routers take it as a fixed obstacle and leave it where it is.
# The held shapes get the type COREWIRE because the detailed router extends a special wire of
# type NONE by half its width at both ends, and these boxes carry their extensions already.
# It also reads a box with an odd width and an odd height as an error (DRT-0102).
proc hold_net {net} {
  set wire [$net getWire]
  set count 0
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        lassign $shape kind layer x0 y0 x1 y1
        if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
          error "eco_route: [$net getName] has a box of odd width and height at ($x0 $y0)"
        }
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 COREWIRE
      }
      incr count
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  return $count
}
set start [clock milliseconds]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  incr shapes [hold_net $net]
  incr held
}
foreach name [dict keys $changed] {
  if {$name ni $routed} {
    hold_net [dict get $changed $name]
  }
}
puts "eco_route: held $held nets with $shapes shapes as special wires in [elapsed $start]"

# Route the changed nets on met1 to met4, check them, and mend the antenna rules with spare gate
# inputs, in up to four rounds.
#
# A metal-only change cannot add a diode. Where a routed net breaks an antenna rule at a gate,
# the nearest free input of an unused spare gate (an XOR2 input, 0.99 um2 of gate;
# an inverter, NAND2, NOR2, AND-OR-invert or OR-AND-invert input, 0.495 um2, against 0.144 to
# 0.318 um2 at the pins that the ECO's long nets reach) is taken off its tie net and joined to
# the net beside that gate, as ballast: the
# antenna ratio is the metal's area over the gate area on it, so the ballast cuts it by a factor
# of 3 to 4 where the router joins it to the same metal. The spare's output stays open, as it
# was, and the logic of the design does not change. The net and the tie net are routed again in
# the next round, with every net that is done held; a net with no ballast beside its gate is
# routed again alone, on met2 to met4 (see below). Run swap-iq-trial found four such nets, at
# ratios of 401 to 914 against 400, which a jumper repair did not mend.
set wires_path $::env(ECO_WIRES_OUT)
set report_root [file rootname $wires_path]
# Ballast first only beside the gate that breaks the rule (30 um), and from the second round,
# for a net that rerouting has not mended, within 150 um. On the mapping of release 1.5 a delay
# cell taken 99 um away (0.126 um2 of gate) joined the net at the end of a branch of its own, did
# not mend the gate, and broke the rule itself in the next round; its input is smaller than the
# gates that break the rule, so it is no ballast.
set ballast_near 30.0
set ballast_far 150.0
set ballast_kinds {xor2 inv nand2 nor2 a21oi o21ai}
set rounds 4
source $::env(PROJECT_DIR)/flow/eco_wires.tcl

# Gate area of each input pin of the kit's cells, read from the kit's LEF
set gate_area_of {}
set lef [open $platform_dir/lef/sky130_fd_sc_hd_merged.lef r]
set macro ""
set pin ""
while {[gets $lef line] >= 0} {
  if {[regexp {^MACRO (\S+)} $line -> macro]} continue
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} continue
  if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
    dict set gate_area_of $macro/$pin $area
  }
}
close $lef
proc gate_area {iterm} {
  set key "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
  if {![dict exists $::gate_area_of $key]} {
    error "eco_route: no gate area for $key in the kit's LEF"
  }
  return [dict get $::gate_area_of $key]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# The inputs of unused spare gates that still sit on their group's tie net. A spare whose output
# drives a net is in use, and an input of it on a tie net holds its function (a repeater's NOR
# has its other input low, for one), so none of its inputs is free.
proc free_spare_inputs {} {
  global block ballast_kinds
  set inputs {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind] || $kind ni $ballast_kinds} continue
    set in_use 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set in_use 1
      }
    }
    if {$in_use} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] in [list ${group}_low ${group}_high]} {
        lappend inputs $iterm
      }
    }
  }
  return $inputs
}

# Take a net's wiring away: its regular wire, or the special wires that hold it
proc clear_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# The pins of a net that break an antenna rule, from the checker's report
proc antenna_pins {name path} {
  if {[check_antennas -net $name] == 0} {
    return {}
  }
  set violations [check_antennas -net $name -verbose -report_file $path]
  set file [open $path r]
  set pins {}
  set pin ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
    if {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "eco_route: a violation of $name in $path names no pin"
      }
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $file
  if {![llength $pins]} {
    error "eco_route: the checker counts $violations violations on $name, but its report names no pin"
  }
  return $pins
}

proc find_iterm {pin} {
  global block
  set inst_name [file dirname $pin]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_route: no instance $inst_name for the pin $pin"
  }
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL"} {
    error "eco_route: no pin $pin"
  }
  return $iterm
}

set bottom_level [[$tech findLayer met1] getRoutingLevel]
set top_level [[$tech findLayer met4] getRoutingLevel]
set to_route $routed
set wires {}
set ballasts {}
set ballast_log {}
set drc_path ${report_root}_drc.rpt
set antenna_log [open ${report_root}_antennas.rpt w]
for {set round 1} {1} {incr round} {
  # Both routers take the range from set_routing_layers: this release of detailed_route refuses
  # -bottom_routing_layer and -top_routing_layer (DRT-0509).
  # From the second round on, the nets that broke a rule (and the tie nets of their ballast)
  # route on met2 to met4, with met1 left to the pins' access. met1 runs along the rows, and on
  # the mapping of release 1.5 the router took frame_i[1] from its scan successor's SCD 94 um
  # west on met1 to the muxes in g58, while the driver joined at met2: that met1 piece carried
  # only the SCD's gate (side-area ratio 419 to 480 against 400), and three rounds of ballast
  # in g58, about 100 um away, joined the net elsewhere. With met1 left out of the runs, each
  # gate's own piece of met1 is its access alone, and the piece above it reaches the driver.
  set start [clock milliseconds]
  # From the third round on, a net that still breaks a rule routes on met2 and met3 alone: on
  # release 1.5's mapping, eco_swap_iq_filter_q_0 (the mux in g39 to the filter register
  # sample_q_1[0] about 300 um away) kept a met3 piece on the register's D gate alone (side-area
  # ratio 676 against 400) with the driver joining through met4; with met4 left out, every
  # piece of the net joins the driver by met3.
  if {$round == 1} {
    set_routing_layers -signal met1-met4
  } elseif {$round == 2} {
    set_routing_layers -signal met2-met4
  } else {
    set_routing_layers -signal met2-met3
  }
  global_route -verbose
  puts "eco_route: round $round: global route of [llength $to_route] nets in [elapsed $start]"

  # Lift the guides near the gates where the antenna rules need it, with jumpers alone: a diode
  # is a new cell, which a metal-only change cannot take
  set cell_count [llength [$block getInsts]]
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations 3
  if {[llength [$block getInsts]] != $cell_count} {
    error "eco_route: the antenna repair added [expr {[llength [$block getInsts]] - $cell_count}] cells"
  }

  set start [clock milliseconds]
  file delete $drc_path
  detailed_route -output_drc $drc_path -verbose 1
  puts "eco_route: round $round: detailed route in [elapsed $start]"
  if {![file exists $drc_path]} {
    error "eco_route: the router wrote no report $drc_path"
  }
  set file [open $drc_path r]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "eco_route: round $round: $markers DRC markers left by the router"
  if {$markers} {
    error "eco_route: round $round left $markers DRC markers ($drc_path)"
  }

  # Every net of the round must be routed on met1 to met4 alone; vias from li1 are the pins'
  # own contacts
  foreach name $to_route {
    set wire [[dict get $changed $name] getWire]
    if {$wire eq "NULL"} {
      error "eco_route: $name has no wire after round $round"
    }
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        set level [[[lindex $shape 1] getTopLayer] getRoutingLevel]
        set ok [expr {$level <= $top_level}]
      } else {
        set level [[lindex $shape 1] getRoutingLevel]
        set ok [expr {$level >= $bottom_level && $level <= $top_level}]
      }
      if {!$ok} {
        error "eco_route: $name has a shape outside met1 to met4 after round $round: [lrange $shape 2 end]"
      }
    }
  }

  # Check the antenna rules on the nets of the round, and keep the wire of each
  set victims {}
  foreach name $to_route {
    set pins [antenna_pins $name ${report_root}_antenna_net.rpt]
    puts $antenna_log "round $round $name [llength $pins] [join $pins { }]"
    if {[llength $pins]} {
      dict set victims $name $pins
    }
    dict set wires $name [eco_wire_dump [dict get $changed $name]]
  }
  puts "eco_route: round $round: [dict size $victims] of [llength $to_route] nets break an antenna rule"
  if {![dict size $victims]} break
  if {$round == $rounds} {
    error "eco_route: [dict size $victims] nets still break an antenna rule after $rounds rounds: [dict keys $victims]"
  }

  # Ballast: the nearest free spare gate input to each pin that breaks a rule
  set free [free_spare_inputs]
  set next {}
  dict for {name pins} $victims {
    set net [dict get $changed $name]
    foreach pin $pins {
      lassign [pin_point [find_iterm $pin]] pin_x pin_y
      set best ""
      set best_distance 1e12
      foreach iterm $free {
        lassign [pin_point $iterm] x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        if {$distance < $best_distance} {
          set best $iterm
          set best_distance $distance
        }
      }
      set ballast_reach [expr {$round == 1 ? $ballast_near : $ballast_far}]
      if {$best eq "" || $best_distance > $ballast_reach} {
        # No ballast beside the gate: the net is routed again on met2 to met4 alone
        puts [format "eco_route: round %d: no free spare gate input within %.0f um of %s on %s, routed again" \
          $round $ballast_reach $pin $name]
        if {$name ni $next} {
          lappend next $name
        }
        continue
      }
      set free [lsearch -all -inline -not -exact $free $best]
      set tie [$best getNet]
      set ballast "[[$best getInst] getName]/[[$best getMTerm] getName]"
      clear_net $tie
      $best disconnect
      $best connect $net
      dict set changed [$tie getName] $tie
      lappend ballasts [list [[$best getInst] getName] [[$best getMTerm] getName] [$tie getName] $name]
      lappend ballast_log [format "%-40s %-32s %5.3f um2 at %6.1f um from %s (%5.3f um2), from %s" \
        $name $ballast [gate_area $best] $best_distance $pin [gate_area [find_iterm $pin]] [$tie getName]]
      puts "eco_route: round $round: ballast [lindex $ballast_log end]"
      foreach touched [list $name [$tie getName]] {
        if {$touched ni $next} {
          lappend next $touched
        }
      }
    }
  }

  # Hold the nets that are done, and route the others again
  foreach name $to_route {
    if {$name ni $next} {
      hold_net [dict get $changed $name]
    }
  }
  foreach name $next {
    clear_net [dict get $changed $name]
  }
  set to_route $next
}
close $antenna_log

# Write the routed wire of each changed net as text, with the ballast joins ahead of them, for
# the final stage to apply to the edit's database (flow/eco_wires.tcl says why the result is
# not taken from this session)
set file [open $wires_path.partial w]
foreach ballast $ballasts {
  puts $file "ballast [join $ballast { }]"
}
set operations 0
dict for {name lines} $wires {
  incr operations [expr {[llength $lines] - 2}]
  puts $file [join $lines \n]
}
close $file
file rename -force $wires_path.partial $wires_path
set file [open ${report_root}_ballast.txt w]
puts $file "# spare gate inputs joined to a changed net as antenna ballast: net, pin, its gate area, distance from the pin that broke the rule, that pin's gate area, the tie net that it left"
if {[llength $ballast_log]} {
  puts $file [join $ballast_log \n]
}
close $file
puts "eco_route: [llength $ballasts] ballast inputs; wrote [dict size $wires] wires of $operations operations to [file tail $wires_path]"
