# ECO: final database and netlist
#
# The edit's database (written by the ECO's edit stage from the frozen layout's final database,
# with the changed nets connected and without wires) gets the routed wire of each changed net from
# the routing stage's wire file (flow/eco_wires.tcl). Every other net keeps the wires that it had
# in the frozen layout, in the database that held them, so nothing else passes through DEF.

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/eco_wires.tcl

read_db $::env(ECO_EDIT_DB)
set block [ord::get_db_block]
lassign [eco_wire_read $::env(ECO_WIRES_IN)] ballasts wires

# The nets of the change: each must be there and without a wire
set file [open $::env(ECO_NETS) r]
set names [split [string trim [read $file]] \n]
close $file
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_final: changed net $name is not in the edit's database"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco_final: changed net $name has a wire in the edit's database"
  }
}

# Antenna ballast that the routing stage joined: each spare gate input leaves its tie net, whose
# wire goes, for a changed net. The tie net stays dont_touch, as the edit leaves it.
foreach ballast $ballasts {
  lassign $ballast inst_name pin_name tie_name net_name
  set inst [$block findInst $inst_name]
  set tie [$block findNet $tie_name]
  set net [$block findNet $net_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || $tie eq "NULL" || $net eq "NULL"} {
    error "eco_final: ballast $ballast names a cell, pin or net that the edit's database does not have"
  }
  if {![regexp {^spare_g\d+_} $inst_name] || $net_name ni $names} {
    error "eco_final: ballast $ballast is not a spare joined to a changed net"
  }
  # A ballast gate's output stays open: an input of a spare in use holds its function
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      error "eco_final: ballast $ballast is an input of a spare in use (its output drives [[$other getNet] getName])"
    }
  }
  set iterm [$inst findITerm $pin_name]
  if {[$iterm getNet] ne $tie} {
    error "eco_final: $inst_name/$pin_name is not on $tie_name in the edit's database"
  }
  if {[$tie getWire] ne "NULL"} {
    odb::dbWire_destroy [$tie getWire]
  }
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $tie setDoNotTouch 1
  if {$tie_name ni $names} {
    lappend names $tie_name
  }
  puts "eco_final: ballast $inst_name/$pin_name joined to $net_name from $tie_name"
}

# Each changed net with two or more terminals must have a routed wire in the file
set routed 0
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    if {![dict exists $wires $name]} {
      error "eco_final: changed net $name has no routed wire in [file tail $::env(ECO_WIRES_IN)]"
    }
    incr routed
  }
}
dict for {name lines} $wires {
  if {$name ni $names} {
    error "eco_final: [file tail $::env(ECO_WIRES_IN)] has a wire for $name, which is not a changed net"
  }
}

# Encode each wire, then read it back and compare it with the file operation by operation
set operations 0
dict for {name lines} $wires {
  set net [$block findNet $name]
  eco_wire_load $net $lines
  set again [eco_wire_dump $net]
  if {[lrange $again 1 end-1] ne $lines} {
    error "eco_final: the wire of $name reads back differently from the file"
  }
  incr operations [llength $lines]
}
puts "eco_final: encoded [dict size $wires] wires of $operations operations ($routed changed nets with two or more terminals), each read back the same"
check_placement

# Write the database, the DEF and the netlist as the final stage does
save_stage 6_final.odb
file copy -force $build_dir/6_final.odb $build_dir/final.odb
write_def $build_dir/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|decap|tapvpwrvgnd)_\d+$} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
puts "eco_final: wrote 6_final.odb, final.odb, 6_final.def and final.v"
