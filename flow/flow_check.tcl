# Floorplan and scan targets on the placed design

source $::env(PROJECT_DIR)/flow/load.tcl
open_stage 3_place.odb

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set lines {}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc verdict {name passed detail} {
  global failures lines
  set word [expr {$passed ? "pass" : "FAIL"}]
  lappend lines [format "%-4s %-22s %s" $word $name $detail]
  puts "flow_check: $word $name: $detail"
  if {!$passed} {
    lappend failures $name
  }
}

# Outline at 1.6:1 and 46% from the synthesized area with the scan flip-flops
set stat [open $build_dir/synth_stat.txt r]
regexp {Chip area for top module '\\pcal': ([0-9.]+)} [read $stat] -> synth_area
close $stat
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__s(e?df[a-z]+_\d+)$} [$master getName] -> plain]} continue
  set plain_master [[ord::get_db] findMaster sky130_fd_sc_hd__$plain]
  if {$plain_master eq "NULL"} continue
  set scan_area [expr {$scan_area + ([$master getWidth] * [$master getHeight] \
    - [$plain_master getWidth] * [$plain_master getHeight]) / double($dbu * $dbu)}]
}
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$die dx]) / [$die dy]}]
set start_utilization [expr {100.0 * ($synth_area + $scan_area + $spare_area) / $core_area}]
verdict outline [expr {abs($aspect - 1.6) < 0.01}] [format "die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
verdict utilization [expr {abs($start_utilization - 46.0) < 0.5}] \
  [format "%.1f%% of the core from the synthesized area, %.0f um2 added by scan flip-flops and %.0f um2 of spare cells" \
    $start_utilization $scan_area $spare_area]

# Macros: inside the die, on the grid, apart, unturned and mirrored by row, 50 um from the edges they face
set plan {
  u_hist_i      north
  u_hist_q      south
  u_coef        north
  u_fft_delay   south
  u_tone_offset north
  u_tone_phase  south
  u_acc_0       north
  u_acc_1       middle
  u_acc_2       south
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macro_count [expr {[llength $macros] == 9}] "[llength $macros] macros"
foreach {wrapper row} $plan {
  set inst ""
  foreach candidate $macros {
    if {[string match "*${wrapper}/*" [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    verdict $wrapper 0 "not found"
    continue
  }
  set box [$inst getBBox]
  set problems {}
  set orient [$inst getOrient]
  if {$orient ne [expr {$row eq "north" ? "MX" : "R0"}]} {
    lappend problems "orientation $orient"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend problems "off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {$row eq "north" && [um [expr {[$die yMax] - [$box yMax]}]] < 49.5} {
    lappend problems "north channel under 50 um"
  }
  if {$row eq "south" && [um [expr {[$box yMin] - [$die yMin]}]] < 49.5} {
    lappend problems "south channel under 50 um"
  }
  if {[um [expr {[$box xMin] - [$die xMin]}]] < 49.5} {
    lappend problems "west channel under 50 um"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  verdict $wrapper [expr {[llength $problems] == 0}] [format "%s at (%.2f, %.2f) %s" $orient [um [$box xMin]] [um [$box yMin]] [join $problems ", "]]
}

# Keep-outs: no standard cell within 10 um of a macro
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    set halo [expr {round(9.9 * $dbu)}]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo
        && [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells within 10 um of a macro"

# Pins on their edges
set sides {
  west  {adc_data_i* adc_data_q* adc_clk adc_rst_n pps_in}
  east  {s_axis_* m_axis_* fmt_clk fmt_rst_n}
  south {core_clk core_rst_n scan_*}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted ne $edge} {
    lappend misplaced "$name ($edge)"
  }
  if {$name in {core_clk core_rst_n} && [um [expr {[$box xMin] - [$die xMin]}]] > 100} {
    lappend misplaced "$name away from the southwest corner"
  }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] "signal pins, misplaced: [join [lrange $misplaced 0 5] {, }]"

# Supplies: every supply pin on VPWR or VGND
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VPWR VGND}} {
      incr loose
    }
  }
}
verdict supplies [expr {$loose == 0}] "$loose supply pins off VPWR and VGND"

# Chains: eight of equal length from scan_in to scan_out, a lockup latch at every change of tree
proc next_loads {net} {
  # Follow a net through buffers the resizer added, to the pins that it feeds
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf|clkdlybuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
        set out [$inst findITerm X]
        if {[$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } else {
        lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads "port:[$bterm getName]"
    }
  }
  return $loads
}

set chain_file [open $build_dir/scan_chains.txt r]
set chains {}
foreach line [split [read $chain_file] "\n"] {
  if {$line eq "" || [string match #* $line]} continue
  lassign $line chain position name tree edge
  dict lappend chains $chain [list $name $tree $edge]
}
close $chain_file

set scan_cells 0
foreach inst [$block getInsts] {
  if {[regexp {__s(e?df)} [[$inst getMaster] getName]]} {
    incr scan_cells
  }
}
set lengths {}
set chain_problems {}
set listed 0
dict for {chain cells} $chains {
  set registers 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_tree ""
  set previous_kind ""
  foreach cell $cells {
    lassign $cell name tree edge
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend chain_problems "$name missing"
      break
    }
    set input [expr {$edge eq "lockup" ? "D" : "SCD"}]
    if {"$name/$input" ni [next_loads $net]} {
      lappend chain_problems "chain $chain broken before $name"
      break
    }
    if {$edge ne "lockup"} {
      incr registers
      if {$previous_tree ne "" && $previous_tree ne $tree && $previous_kind ne "lockup"} {
        lappend chain_problems "chain $chain changes tree at $name without a lockup latch"
      }
    }
    set previous_tree $tree
    set previous_kind $edge
    set net [[$inst findITerm Q] getNet]
  }
  if {"port:scan_out\[$chain\]" ni [next_loads $net]} {
    lappend chain_problems "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[string match *first_stage* [lindex [lindex $cells end] 0]]} {
    lappend chain_problems "chain $chain ends on a synchronizer's first stage"
  }
  lappend lengths $registers
  incr listed $registers
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
verdict chains [expr {[dict size $chains] == 8 && $spread <= 1 && $listed == $scan_cells && [llength $chain_problems] == 0}] \
  "[dict size $chains] chains of $lengths registers, $listed of $scan_cells scan flip-flops [join [lrange $chain_problems 0 3] {; }]"

# Spare cells: the planned groups, compact, tied, within reach of all logic, flip-flops in chains
source $project_dir/flow/spare_plan.tcl
# Follow a net back through the buffers the resizer added, to the port that drives it
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(buf|clkbuf)_} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_(.+)$} [$inst getName] -> group role]} {
    dict lappend groups $group [list $role $inst]
  }
}
set spare_problems {}
set group_centres {}
set spare_flops {}
dict for {group members} $groups {
  set expected {tie 1}
  foreach {kind master_name count} $spare_group_cells {
    if {$kind eq "tie"} continue
    for {set copy 0} {$copy < $count} {incr copy} {
      dict set expected ${kind}_$copy $master_name
    }
  }
  set found {}
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member role inst
    set master_name [[$inst getMaster] getName]
    dict set found $role $master_name
    set box [$inst getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  dict unset expected tie
  dict unset found tie
  # The flip-flop is free, so the resizer may have changed its drive
  dict for {role master_name} $expected {
    set pattern [expr {[string match flop_* $role] ? [regsub {_\d+$} $master_name {_*}] : $master_name}]
    if {![dict exists $found $role] || ![string match $pattern [dict get $found $role]]} {
      lappend spare_problems "$group $role is [expr {[dict exists $found $role] ? [dict get $found $role] : {missing}}]"
    }
  }
  if {[dict size $found] != [dict size $expected]} {
    lappend spare_problems "$group holds [dict size $found] cells besides its tie, [dict size $expected] planned"
  }
  set tie [$block findInst ${group}_tie]
  if {$tie eq "NULL" || [[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    lappend spare_problems "$group has no tie cell"
    continue
  }
  set low [[$tie findITerm LO] getNet]
  set high [[$tie findITerm HI] getNet]
  set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > 60.0} {
    lappend spare_problems [format "%s spread over %.0f um" $group $span]
  }
  lappend group_centres [list $centre_x $centre_y]
  if {![$tie isDoNotTouch]} {
    lappend spare_problems "$group tie cell not dont_touch"
  }
  foreach member $members {
    lassign $member role inst
    if {$role eq "tie"} continue
    set is_flop [string match flop_* $role]
    if {$is_flop == [$inst isDoNotTouch]} {
      lappend spare_problems "[$inst getName] dont_touch [$inst isDoNotTouch]"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set wanted $low
      if {$is_flop} {
        switch -- $pin {
          RESET_B { set wanted $high }
          SCE - SCD - CLK { set wanted "" }
        }
      }
      if {$wanted ne "" && $net ne $wanted} {
        lappend spare_problems "[$inst getName]/$pin not tied"
      }
    }
    if {$is_flop} {
      lappend spare_flops [$inst getName]
      if {[source_port [[$inst findITerm SCE] getNet]] ne "scan_en"} {
        lappend spare_problems "[$inst getName]/SCE off scan_en"
      }
    }
  }
}

# Where the spare flip-flops sit in the chains, and on which trees
set flop_chains {}
set flop_trees {}
dict for {chain cells} $chains {
  foreach cell $cells {
    lassign $cell name tree edge
    if {$name in $spare_flops} {
      dict incr flop_chains $chain
      dict incr flop_trees $tree
    }
  }
}
set chained [expr {[tcl::mathop::+ 0 {*}[dict values $flop_chains]]}]
if {$chained != [llength $spare_flops]} {
  lappend spare_problems "[expr {[llength $spare_flops] - $chained}] spare flip-flops in no chain"
}
foreach tree {core adc fmt} {
  if {![dict exists $flop_trees $tree]} {
    lappend spare_problems "no spare flip-flop on the $tree tree"
  }
}

# Farthest cell of the synthesized netlist from the centre of its nearest group, x plus y.
# Buffers that the repair put on long wires are left out, since a change connects to logic.
set reach 0.0
set farthest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set leaf [lindex [split [$inst getName] /] end]
  if {![regexp {^_\d+_$|\$_|^u_cell$} $leaf]} continue
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 1e12
  foreach centre $group_centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $reach} {
    set reach $nearest
    set farthest [$inst getName]
  }
}
verdict spares [expr {[dict size $groups] == $spare_group_count && $reach <= $spare_reach && [llength $spare_problems] == 0}] \
  [format "%d groups of %d planned, %.0f um2, farthest logic %.0f um from a group (%s, limit %.0f um), flip-flops by tree %s, by chain %s %s" \
    [dict size $groups] $spare_group_count $spare_area $reach $farthest $spare_reach $flop_trees \
    [lsort -stride 2 -integer $flop_chains] [join [lrange $spare_problems 0 3] {; }]]

set report [open $build_dir/reports/flow_check.txt.tmp w]
puts $report [join $lines "\n"]
puts $report "\nRouting layers are not judged here: no routing stage exists yet."
close $report
if {[llength $failures]} {
  error "flow_check: failed [join $failures {, }]"
}
file rename -force $build_dir/reports/flow_check.txt.tmp $build_dir/reports/flow_check.txt
