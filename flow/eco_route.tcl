# Metal-only ECO routing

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
set def_out $::env(ECO_DEF_OUT)
read_def $def_in
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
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

# Route the changed nets on met1 to met4.
# Both routers take the range from set_routing_layers: this release of detailed_route refuses
# -bottom_routing_layer and -top_routing_layer (DRT-0509).
set start [clock milliseconds]
set_routing_layers -signal met1-met4
global_route -verbose
puts "eco_route: global route in [elapsed $start]"

# Lift the guides near the gates where the antenna rules need it, with jumpers alone: a diode
# is a new cell, which a metal-only change cannot take
set cell_count [llength [$block getInsts]]
repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations 3
if {[llength [$block getInsts]] != $cell_count} {
  error "eco_route: the antenna repair added [expr {[llength [$block getInsts]] - $cell_count}] cells"
}

set start [clock milliseconds]
set drc_path [file rootname $def_out]_drc.rpt
file delete $drc_path
detailed_route \
  -output_drc $drc_path \
  -verbose 1
puts "eco_route: detailed route in [elapsed $start]"

# Count the router's markers
if {![file exists $drc_path]} {
  error "eco_route: the router wrote no report $drc_path"
}
set file [open $drc_path r]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "eco_route: $markers DRC markers left by the router"

# Check the antenna rules on the changed nets
proc antenna_nets {path} {
  global routed
  set count 0
  set file [open $path w]
  foreach name $routed {
    set violations [check_antennas -net $name]
    puts $file "$name $violations"
    if {$violations > 0} {
      check_antennas -net $name -verbose
    }
    incr count [expr {$violations > 0}]
  }
  close $file
  return $count
}
set antenna_path [file rootname $def_out]_antennas.rpt
set antenna_nets [antenna_nets $antenna_path]
puts "eco_route: $antenna_nets changed nets break an antenna rule"


# Check that every changed net is routed, on met1 to met4 alone.
# Vias from li1 are the pins' own contacts.
set bottom_level [[$tech findLayer met1] getRoutingLevel]
set top_level [[$tech findLayer met4] getRoutingLevel]
set misplaced 0
foreach name $routed {
  set wire [[dict get $changed $name] getWire]
  if {$wire eq "NULL"} {
    puts "eco_route: $name has no wire after routing"
    incr misplaced
    continue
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
      puts "eco_route: $name has a shape outside met1 to met4: [lrange $shape 2 end]"
      incr misplaced
    }
  }
}
if {$markers || $antenna_nets || $misplaced} {
  error "eco_route: $markers DRC markers, $antenna_nets antenna nets, $misplaced shapes or nets out of place"
}

# Write the scratch result, whose held nets are special now, to take the new wiring from it
set start [clock milliseconds]
set scratch_path [file rootname $def_out]_scratch.def
write_def $scratch_path

# Note the routing lines of each changed net's entry in the NETS section
proc entry_name {line} {
  if {[regexp {^    - (\S+)} $line -> name]} {
    return $name
  }
  return {}
}
proc read_entry {channel first} {
  set lines [list $first]
  set line $first
  while {![regexp {;\s*$} $line]} {
    if {[gets $channel line] < 0} {
      error "eco_route: DEF ends inside the entry of [entry_name $first]"
    }
    lappend lines $line
  }
  return $lines
}
proc connections {lines} {
  lsort [regexp -all -inline {\( \S+ \S+ \)} [join $lines " "]]
}
set scratch [open $scratch_path r]
fconfigure $scratch -translation binary
set section {}
set routing {}
set headers {}
while {[gets $scratch line] >= 0} {
  if {[regexp {^(NETS|END NETS)\M} $line -> section]} {
    continue
  }
  if {$section ne "NETS"} continue
  set name [entry_name $line]
  if {$name ni $routed} continue
  set lines [read_entry $scratch $line]
  set split [lsearch -regexp $lines {^\s+\+ (ROUTED|FIXED|COVER|NOSHIELD) }]
  if {$split < 1} {
    error "eco_route: the scratch entry of $name carries no routing"
  }
  dict set routing $name [lrange $lines $split end]
  dict set headers $name [connections [lrange $lines 0 [expr {$split - 1}]]]
}
close $scratch
foreach name $routed {
  if {![dict exists $routing $name]} {
    error "eco_route: no scratch entry for $name"
  }
}

# Splice that routing into the patched DEF, line for line, in a partial file that becomes the
# output once it has been compared
set partial_path $def_out.partial
set input [open $def_in r]
set output [open $partial_path w]
fconfigure $input -translation binary
fconfigure $output -translation binary
set section {}
set spliced {}
while {[gets $input line] >= 0} {
  if {[regexp {^(NETS|END NETS)\M} $line -> section]} {
    puts $output $line
    continue
  }
  set name [expr {$section eq "NETS" ? [entry_name $line] : ""}]
  if {$name eq "" || $name ni $routed} {
    puts $output $line
    continue
  }
  set lines [read_entry $input $line]
  if {[connections $lines] ne [dict get $headers $name]} {
    error "eco_route: the connections of $name differ between the patched and the scratch DEF"
  }
  if {$name in $spliced || ![regexp {^(.*) ;$} [lindex $lines end] -> last]} {
    error "eco_route: unexpected entry of $name in [file tail $def_in]"
  }
  lset lines end $last
  puts $output [join [concat $lines [dict get $routing $name]] \n]
  lappend spliced $name
}
close $input
close $output
if {[llength $spliced] != [llength $routed]} {
  error "eco_route: spliced [llength $spliced] of [llength $routed] changed nets"
}
file delete $scratch_path
puts "eco_route: spliced [llength $spliced] entries in [elapsed $start]"

# Compare the two DEFs: every line outside the changed entries must be the same, and each
# changed entry must keep its own lines and gain only routing
set start [clock milliseconds]
set input [open $def_in r]
set output [open $partial_path r]
fconfigure $input -translation binary
fconfigure $output -translation binary
set section {}
set same 0
set added 0
set added_bytes 0
set entries 0
while {[gets $input line] >= 0} {
  if {[gets $output copy] < 0} {
    error "eco_route: [file tail $def_out] ends early"
  }
  regexp {^(NETS|END NETS)\M} $line -> section
  set name [expr {$section eq "NETS" ? [entry_name $line] : ""}]
  if {$name eq "" || $name ni $routed} {
    if {$copy ne $line} {
      error "eco_route: [file tail $def_out] differs from [file tail $def_in] at: $line"
    }
    incr same
    continue
  }
  set lines [read_entry $input $line]
  set copies [list $copy]
  while {[llength $copies] < [llength $lines]} {
    gets $output copy
    lappend copies $copy
  }
  if {[lrange $copies 0 end-1] ne [lrange $lines 0 end-1] || "[lindex $copies end] ;" ne [lindex $lines end]} {
    error "eco_route: the entry of $name lost or changed its own lines"
  }
  set new [read_entry $output [gets $output]]
  if {[lsearch -not -regexp $new {^      (\+ ROUTED|NEW) }] >= 0} {
    error "eco_route: the entry of $name gained a line that is not routing"
  }
  incr same [expr {[llength $lines] - 1}]
  incr added [llength $new]
  incr added_bytes [string length [join $new \n]]
  incr entries
}
if {[gets $output copy] >= 0} {
  error "eco_route: [file tail $def_out] has lines past the end of [file tail $def_in]"
}
close $input
close $output
if {$entries != [llength $routed]} {
  error "eco_route: found $entries changed entries, expected [llength $routed]"
}

# Each entry loses its closing " ;" and gains its routing lines, each with a line end
if {[file size $partial_path] != [file size $def_in] + $added_bytes - $entries} {
  error "eco_route: [file tail $def_out] is not the size that the spliced lines account for"
}
puts "eco_route: $same lines identical, $entries entries gained $added routing lines, checked in [elapsed $start]"
file rename -force $partial_path $def_out
puts "eco_route: wrote [file tail $def_out]"
