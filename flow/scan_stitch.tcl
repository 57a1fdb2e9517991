# Scan chains

source $::env(PROJECT_DIR)/flow/load.tcl
open_stage 3_2_spares.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set chain_count 8
# The falling-edge segments end on core_clk, where the rising segments begin, because the only
# falling-edge flip-flops are synchronizer first stages of the core side, which must not feed a latch
set falling_tree_order {adc fmt core}
set rising_tree_order {core adc fmt}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Follow a clock pin back to its tree's clock mux.
# Returns the tree, whether the pin sees the tree inverted, and the nearest net upstream
# that carries the tree clock upright (the lockup latch's enable).
proc trace_clock {iterm} {
  set net [$iterm getNet]
  set nets {}
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lappend nets [list $net $inversions]
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {u_(core|adc|fmt)_clock_mux/u_cell$} [$inst getName] -> tree]} {
      foreach entry $nets {
        lassign $entry candidate so_far
        if {($inversions - $so_far) % 2 == 0} {
          return [list $tree [expr {$inversions % 2}] $candidate]
        }
      }
    }
    if {[regexp {__sdlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|dlybuf|dlygate|dlymetal)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(clk)?inv} $master]} {
      set net [[$inst findITerm A] getNet]
      incr inversions
    } else {
      break
    }
  }
  return {}
}

# Collect the scan flip-flops with their trees and edges
set cells {}
set untraced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__s(e?df[a-z]+)_\d+$} [$master getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  set trace [trace_clock $clock_pin]
  if {$trace eq ""} {
    lappend untraced [$inst getName]
    continue
  }
  lassign $trace tree inverted upright_net
  set box [$inst getBBox]
  dict set cells [$inst getName] [dict create inst $inst tree $tree \
    falling [expr {$falling ^ $inverted}] clock $upright_net \
    x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[llength $untraced] > 0} {
  puts "scan_stitch: no clock mux found behind [llength $untraced] flip-flops, such as [lrange $untraced 0 4]"
  error "scan_stitch: untraced clocks"
}
puts "scan_stitch: [dict size $cells] scan flip-flops"

# Mark each synchronizer's first stage: its D comes, through buffers at most, from a register on another tree
foreach name [dict keys $cells] {
  set inst [dict get $cells $name inst]
  set first_stage [string match *first_stage* $name]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL" && !$first_stage} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set source [[$driver getInst] getName]
    if {[dict exists $cells $source]} {
      set first_stage [expr {[dict get $cells $source tree] ne [dict get $cells $name tree]}]
      break
    }
    if {![regexp {__(buf|inv|clkbuf|clkinv)_} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set cells $name first_stage $first_stage
}

# Order a segment as a U: up the west half of the strip and back down the east half,
# across the strip in alternating directions in bands of 20 um
proc snake {names middle_x} {
  global cells
  set keyed {}
  foreach name $names {
    set x [dict get $cells $name x]
    set y [dict get $cells $name y]
    set band [expr {int($y / 20.0)}]
    set across [expr {$band % 2 ? -$x : $x}]
    if {$x < $middle_x} {
      lappend keyed [list $name 0 $band $across]
    } else {
      lappend keyed [list $name 1 [expr {-$band}] [expr {-$across}]]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -index 3 $keyed]]] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Move a register that is not a synchronizer's first stage to the end of a segment, so that
# a lockup latch after the segment never loads a first stage
proc end_clean {segment} {
  global cells
  for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict get $cells [lindex $segment $index] first_stage]} {
      return [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
    }
  }
  return $segment
}

# Split the die into strips of equal flip-flop counts, one chain each, west to east
set by_x {}
dict for {name cell} $cells {
  lappend by_x [list $name [dict get $cell x]]
}
set by_x [lsort -real -index 1 $by_x]
set total [llength $by_x]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($total * ($chain + 1)) / $chain_count}]
  set strip {}
  foreach entry [lrange $by_x $start [expr {$end - 1}]] {
    lappend strip [lindex $entry 0]
  }
  set middle_x [lindex [lindex $by_x [expr {($start + $end) / 2}]] 1]
  set start $end

  # Put the falling-edge flip-flops first, so that each adds one shift cycle,
  # then the rising-edge ones tree by tree, so that the chain crosses trees as seldom as possible
  set order {}
  foreach falling {1 0} {
    set trees [expr {$falling ? $falling_tree_order : $rising_tree_order}]
    foreach tree $trees {
      set segment {}
      foreach name $strip {
        if {[dict get $cells $name falling] == $falling && [dict get $cells $name tree] eq $tree} {
          lappend segment $name
        }
      }
      lappend order {*}[end_clean [snake $segment $middle_x]]
    }
  }

  # End the chain on a register that is neither a synchronizer's first stage nor a port's driver
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set name [lindex $order $index]
    set inst [dict get $cells $name inst]
    set q_net [[$inst findITerm Q] getNet]
    set drives_port [expr {$q_net ne "NULL" && [llength [$q_net getBTerms]] > 0}]
    if {![dict get $cells $name first_stage] && !$drives_port
        && [dict get $cells $name tree] eq [dict get $cells [lindex $order end] tree]
        && [dict get $cells $name falling] == [dict get $cells [lindex $order end] falling]} {
      break
    }
  }
  if {$index < 0} {
    error "scan_stitch: chain $chain has no register that may end it"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  lappend chains $order
}

# Give a pin's output a net, creating one where it drives nothing yet
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from scan_in to scan_out, with a lockup latch at every change of tree.
# The latch is open while its source tree's clock is low, so the next tree captures the
# source's data of this cycle whatever the offset between the trees.
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set report [open $build_dir/scan_chains.txt w]
puts $report "# chain position instance tree edge (Tcl lists of database names)"
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set previous ""
  set position 0
  set lockups 0
  foreach name $order {
    set cell [dict get $cells $name]
    if {$previous ne "" && [dict get $cells $previous tree] ne [dict get $cell tree]} {
      set lockup_name "scan_lockup_${chain}_$lockups"
      set lockup [odb::dbInst_create $block $lockup_master $lockup_name]
      set source [dict get $cells $previous inst]
      set source_box [$source getBBox]
      $lockup setLocation [$source_box xMin] [$source_box yMin]
      $lockup setPlacementStatus PLACED
      [$lockup findITerm D] connect $net
      [$lockup findITerm GATE_N] connect [dict get $cells $previous clock]
      set net [output_net [$lockup findITerm Q] ${lockup_name}_q]
      puts $report [list $chain $position $lockup_name [dict get $cells $previous tree] lockup]
      incr position
      incr lockups
    }
    set inst [dict get $cell inst]
    [$inst findITerm SCD] connect $net
    set net [output_net [$inst findITerm Q] "scan_link_${chain}_$position"]
    puts $report [list $chain $position $name [dict get $cell tree] [expr {[dict get $cell falling] ? "fall" : "rise"}]]
    incr position
    set previous $name
  }

  # Replace the RTL's tie on scan_out by the chain's last register
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $out_port connect $net
  incr lockup_total $lockups
  puts [format "scan_stitch: chain %d, %d registers, %d lockup latches, from %s to %s" \
    $chain [llength $order] $lockups [lindex $order 0] [lindex $order end]]
}
close $report

# Remove tie cells left without loads
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]
        && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}

puts "scan_stitch: $lockup_total lockup latches in $chain_count chains"
global_connect

save_stage 3_3_scan.odb
