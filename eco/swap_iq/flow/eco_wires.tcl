# Regular wires as text, to carry the routing of an ECO's changed nets from the routing session
# into the database of the edit.
#
# The ECO routes its changed nets in a scratch session read from DEF, in which every other net is
# held as special wiring (flow/eco_route.tcl), so that session's database cannot be the result.
# A database rebuilt from the routed DEF is not either: run sram-pad-trial found that such a
# database is timed with 2,002 nets and pins of its own SPEF not found (STA-1648, STA-1650).
# So the routing session writes each changed net's wire as the decoder reads it, one operation a
# line, with layers, vias, cells and pins by name, and the final stage encodes the same
# operations into the edit's database, which was read from the frozen layout's database.
#
# Lines of a wire file:
#   net NAME                        a changed net; its operations follow
#   path LAYER TYPE                 a new path on a layer, of a wire type (ROUTED, FIXED, ...)
#   junction ID TYPE                a new path from the junction that operation ID made
#   short ID TYPE | vwire ID TYPE   likewise, as a short or a virtual wire
#   point ID X Y                    a point (ID is the operation's junction id in the source)
#   point_ext ID X Y EXT            a point with an extension
#   via ID NAME | tech_via ID NAME  a block via or a technology via at the current point
#   rect ID DX1 DY1 DX2 DY2         a patch about the current point
#   iterm INSTANCE PIN | bterm PORT a connection to a pin
#   end                             the end of the net's wire
#   ballast INSTANCE PIN TIE NET    (outside a net) a spare gate's input taken off its tie net
#                                   and joined to a changed net as antenna ballast

# Wire types pass as their names (ROUTED, FIXED, ...), which is how the database's Tcl
# interface gives and takes them
proc eco_wire_type_name {type} {
  if {$type ni {NONE COVER FIXED ROUTED SHIELD NOSHIELD}} {
    error "eco_wires: unknown wire type $type"
  }
  return $type
}

# The operations of a net's wire, as lines
proc eco_wire_dump {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco_wires: [$net getName] has no wire"
  }
  set lines [list "net [$net getName]"]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} break
    set id [$decoder getJunctionId]
    switch -- $op \
      $::odb::dbWireDecoder_PATH {
        lappend lines "path [[$decoder getLayer] getName] [eco_wire_type_name [$decoder getWireType]]"
      } $::odb::dbWireDecoder_JUNCTION {
        lappend lines "junction [$decoder getJunctionValue] [eco_wire_type_name [$decoder getWireType]]"
      } $::odb::dbWireDecoder_SHORT {
        lappend lines "short [$decoder getJunctionValue] [eco_wire_type_name [$decoder getWireType]]"
      } $::odb::dbWireDecoder_VWIRE {
        lappend lines "vwire [$decoder getJunctionValue] [eco_wire_type_name [$decoder getWireType]]"
      } $::odb::dbWireDecoder_POINT {
        lappend lines "point $id [join [$decoder getPoint] { }]"
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend lines "point_ext $id [join [$decoder getPoint_ext] { }]"
      } $::odb::dbWireDecoder_VIA {
        lappend lines "via $id [[$decoder getVia] getName]"
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend lines "tech_via $id [[$decoder getTechVia] getName]"
      } $::odb::dbWireDecoder_RECT {
        # The Tcl interface gives no offsets from the decoder; they are the operation's own
        # word and the three operand words after it in the wire's data
        set offsets {}
        for {set index $id} {$index < $id + 4} {incr index} {
          set code [expr {[$wire getOpcode $index] & 0x1f}]
          if {$code != ($index == $id ? 14 : 11)} {
            error "eco_wires: [$net getName] has a patch at $id whose data is not laid out as expected"
          }
          lappend offsets [$wire getData $index]
        }
        lappend lines "rect $id [join $offsets { }]"
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend lines "iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      } $::odb::dbWireDecoder_BTERM {
        lappend lines "bterm [[$decoder getBTerm] getName]"
      } $::odb::dbWireDecoder_RULE {
        # A path with a non-default rule is followed by this operation
        error "eco_wires: [$net getName] has a path with a non-default rule, which is not carried"
      } default {
        error "eco_wires: [$net getName] has the decoder operation $op, which is not handled"
      }
  }
  odb::delete_dbWireDecoder $decoder
  lappend lines end
  return $lines
}

# Read a wire file into a list of ballast joins (each INSTANCE PIN TIE NET) and a dict of
# net name -> operation lines (without the net and end lines)
proc eco_wire_read {path} {
  set file [open $path r]
  set wires {}
  set ballasts {}
  set name ""
  set count 0
  while {[gets $file line] >= 0} {
    incr count
    if {[regexp {^net (\S+)$} $line -> net_name]} {
      if {$name ne ""} {
        error "eco_wires: $path line $count: net $net_name begins inside $name"
      }
      if {[dict exists $wires $net_name]} {
        error "eco_wires: $path line $count: net $net_name is there twice"
      }
      set name $net_name
      dict set wires $name {}
    } elseif {$line eq "end"} {
      if {$name eq ""} {
        error "eco_wires: $path line $count: end outside a net"
      }
      set name ""
    } elseif {$name eq "" && [regexp {^ballast (\S+) (\S+) (\S+) (\S+)$} $line -> inst pin tie net_name]} {
      lappend ballasts [list $inst $pin $tie $net_name]
    } elseif {$name ne ""} {
      dict lappend wires $name $line
    } else {
      error "eco_wires: $path line $count is outside a net: $line"
    }
  }
  close $file
  if {$name ne ""} {
    error "eco_wires: $path ends inside the net $name"
  }
  return [list $ballasts $wires]
}

# Encode a net's operations into the database of this session. The net must have no wire.
proc eco_wire_load {net lines} {
  set block [$net getBlock]
  set tech [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    error "eco_wires: [$net getName] has a wire already"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::new_dbWireEncoder]
  $encoder begin $wire
  set junction {}
  foreach line $lines {
    set words [split $line]
    set op [lindex $words 0]
    switch -- $op {
      path {
        lassign $words op layer_name type
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
          error "eco_wires: no layer $layer_name for [$net getName]"
        }
        $encoder newPath $layer [eco_wire_type_name $type]
      }
      junction - short - vwire {
        lassign $words op source type
        if {![dict exists $junction $source]} {
          error "eco_wires: [$net getName] branches from an unknown junction $source"
        }
        set method [dict get {junction newPath short newPathShort vwire newPathVirtualWire} $op]
        $encoder $method [dict get $junction $source] [eco_wire_type_name $type]
      }
      point {
        lassign $words op id x y
        dict set junction $id [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $words op id x y ext
        dict set junction $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $words op id via_name
        set via [$block findVia $via_name]
        if {$via eq "NULL"} {
          error "eco_wires: no block via $via_name in this database for [$net getName]"
        }
        dict set junction $id [$encoder addVia $via]
      }
      tech_via {
        lassign $words op id via_name
        set via [$tech findVia $via_name]
        if {$via eq "NULL"} {
          error "eco_wires: no technology via $via_name for [$net getName]"
        }
        dict set junction $id [$encoder addTechVia $via]
      }
      rect {
        lassign $words op id x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
      }
      iterm {
        lassign $words op inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
          error "eco_wires: no pin $inst_name/$pin_name for [$net getName]"
        }
        $encoder addITerm [$inst findITerm $pin_name]
      }
      bterm {
        lassign $words op port_name
        set bterm [$block findBTerm $port_name]
        if {$bterm eq "NULL"} {
          error "eco_wires: no port $port_name for [$net getName]"
        }
        $encoder addBTerm $bterm
      }
      default {
        error "eco_wires: unknown operation in the wire of [$net getName]: $line"
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}
