# Spare cells

source $::env(PROJECT_DIR)/flow/load.tcl
source $::env(PROJECT_DIR)/flow/spare_plan.tcl
open_stage 3_1_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo 10.0

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc is_physical {master} {
  expr {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
        || [regexp {__(decap|fill|tapvpwrvgnd)_} [$master getName]]}
}

# Find the macro columns and the regions between them
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set columns {}
foreach box [lsort -real -index 0 $macro_boxes] {
  lassign $box x0 y0 x1 y1
  if {[llength $columns] && abs([lindex $columns end 0] - $x0) < 1.0} {
    lset columns end 2 [concat [lindex $columns end 2] [list [list $y0 $y1]]]
  } else {
    lappend columns [list $x0 $x1 [list [list $y0 $y1]]]
  }
}
puts "spares: [llength $macro_boxes] macros in [llength $columns] columns"

# Name the region of a point: the strip east of the last column, a band between columns,
# a band between a column's macros, or an edge channel
proc region_of {x y} {
  global columns halo
  set west_edge 0.0
  foreach column $columns {
    lassign $column x0 x1 spans
    if {$x < $x0 - $halo} {
      return [expr {$x0 - $west_edge > 150.0 ? "band between columns" : "channel between columns"}]
    }
    if {$x <= $x1 + $halo} {
      set spans [lsort -real -index 0 $spans]
      if {$y < [lindex $spans 0 0]} { return "south channel" }
      if {$y > [lindex $spans end 1]} { return "north channel" }
      return "logic band"
    }
    set west_edge $x1
  }
  return "east strip"
}

# Mark each register with its clock tree, forward from the tree's clock mux through the
# buffers, inverters and clock gates
set register_tree {}
foreach tree {core adc fmt} {
  set mux [$block findInst u_${tree}_clock_mux/u_cell]
  if {$mux eq "NULL"} {
    error "spares: no clock mux for the $tree tree"
  }
  set pending [list [[$mux findITerm X] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__s(e?df[a-z]+)_} $master] && [[$iterm getMTerm] getName] in {CLK CLK_N}} {
        dict set register_tree [$inst getName] $tree
      } elseif {[regexp {__(sdlclkp|dlclkp|(clk)?buf|(clk)?inv|clkdlybuf|dlygate|dlymetal)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
  }
}
puts "spares: [dict size $register_tree] registers traced to their clock trees"

# Bin the logic cells at 20 um, weighted by count
set bin 20.0
set bins {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} continue
  lassign [center_of $inst] x y
  dict incr bins "[expr {int($x / $bin)}] [expr {int($y / $bin)}]"
  incr logic_cells
}
set points {}
dict for {key weight} $bins {
  lassign $key column row
  lappend points [list [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}] $weight]
}
puts "spares: $logic_cells logic cells in [llength $points] bins of $bin um"

# Pick the group sites one at a time, each on the bin of logic farthest from the sites so far,
# starting at the densest bin. This bounds the distance from any logic to its nearest group.
set densest [lindex [lsort -integer -decreasing -index 2 $points] 0]
set sites [list [lrange $densest 0 1]]
set nearest {}
foreach point $points {
  lassign $point x y
  lappend nearest [expr {abs($x - [lindex $densest 0]) + abs($y - [lindex $densest 1])}]
}
while {[llength $sites] < $spare_group_count} {
  set far_index 0
  set far 0.0
  for {set index 0} {$index < [llength $points]} {incr index} {
    if {[lindex $nearest $index] > $far} {
      set far [lindex $nearest $index]
      set far_index $index
    }
  }
  lassign [lindex $points $far_index] site_x site_y
  lappend sites [list $site_x $site_y]
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x y
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$distance < [lindex $nearest $index]} {
      lset nearest $index $distance
    }
  }
}

proc nearest_site {x y} {
  global sites
  set best 0
  set best_distance 1e12
  for {set index 0} {$index < [llength $sites]} {incr index} {
    lassign [lindex $sites $index] site_x site_y
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
  }
  return [list $best $best_distance]
}

# Farthest logic cell from its nearest group
set reach 0.0
foreach point $points {
  lassign $point x y
  set distance [expr {[lindex [nearest_site $x $y] 1] + $bin}]
  if {$distance > $reach} {
    set reach $distance
  }
}
puts [format "spares: farthest logic bin %.0f um from its nearest group (x plus y, bin corner), plan %.0f um" $reach $spare_reach]
if {$reach > $spare_reach} {
  error "spares: logic lies farther than $spare_reach um from a group"
}

# Give each group the clock tree that most registers within 150 um of it are on
set tree_counts [lrepeat [llength $sites] {}]
dict for {name tree} $register_tree {
  lassign [center_of [$block findInst $name]] x y
  for {set index 0} {$index < [llength $sites]} {incr index} {
    lassign [lindex $sites $index] site_x site_y
    if {abs($x - $site_x) + abs($y - $site_y) <= 150.0} {
      set counts [lindex $tree_counts $index]
      dict incr counts $tree
      lset tree_counts $index $counts
    }
  }
}
set group_tree {}
for {set index 0} {$index < [llength $sites]} {incr index} {
  set best core
  set best_count 0
  dict for {tree count} [lindex $tree_counts $index] {
    if {$count > $best_count} {
      set best $tree
      set best_count $count
    }
  }
  lappend group_tree $best
}

# Every tree with logic gets at least one group: the one with the most of its registers nearby
foreach tree {core adc fmt} {
  if {$tree in $group_tree} continue
  set best -1
  set best_count 0
  for {set index 0} {$index < [llength $sites]} {incr index} {
    set counts [lindex $tree_counts $index]
    if {[dict exists $counts $tree] && [dict get $counts $tree] > $best_count} {
      set best $index
      set best_count [dict get $counts $tree]
    }
  }
  if {$best < 0} {
    error "spares: no group lies within 150 um of a register of the $tree tree"
  }
  lset group_tree $best $tree
}

# Create the groups, in two rows at each site.
# Every input is tied to the group's tie cell, low except the flip-flop's reset, which is tied
# inactive. The gates and the tie cell are dont_touch, so that the resizer neither sizes nor
# removes them. The flip-flop stays free, because a dont_touch sink stops the tree builder.
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height 2.72
set report [open $build_dir/spare_groups.txt w]
puts $report "# group x_um y_um region tree (Tcl lists)"
set created 0
set untouchable {}
for {set index 0} {$index < [llength $sites]} {incr index} {
  lassign [lindex $sites $index] site_x site_y
  set group [format "spare_g%02d" $index]
  set tree [lindex $group_tree $index]
  set region [region_of $site_x $site_y]
  puts $report [list $group $site_x $site_y $region $tree]

  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${group}_tie]
  set low [odb::dbNet_create $block ${group}_low]
  set high [odb::dbNet_create $block ${group}_high]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high

  set cells [list $tie]
  foreach {kind master_name count} $spare_group_cells {
    if {$kind eq "tie"} continue
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${group}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        switch -- $pin {
          RESET_B { $iterm connect $high }
          SCE { $iterm connect $scan_enable }
          SCD {}
          CLK { $iterm connect [[[$block findInst u_${tree}_clock_mux/u_cell] findITerm X] getNet] }
          default { $iterm connect $low }
        }
      }
      if {$kind ne "flop"} {
        lappend untouchable $inst
      }
      lappend cells $inst
    }
  }
  lappend untouchable $tie $low $high

  # Lay the cells side by side in two rows centred on the site
  set half [expr {([llength $cells] + 1) / 2}]
  foreach row {0 1} {
    set row_cells [lrange $cells [expr {$row * $half}] [expr {$row * $half + $half - 1}]]
    set width 0
    foreach inst $row_cells {
      incr width [[$inst getMaster] getWidth]
    }
    set x [expr {round($site_x * $dbu) - $width / 2}]
    set y [expr {round(($site_y + ($row - 0.5) * $row_height) * $dbu)}]
    foreach inst $row_cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr x [[$inst getMaster] getWidth]
      incr created
    }
  }
}
close $report

# Count by region and tree
set by_region {}
set by_tree {}
for {set index 0} {$index < [llength $sites]} {incr index} {
  lassign [lindex $sites $index] site_x site_y
  dict incr by_region [region_of $site_x $site_y]
  dict incr by_tree [lindex $group_tree $index]
}
puts [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of %d logic cells" \
  [llength $sites] $created [spare_plan_area] [expr {100.0 * $created / $logic_cells}] $logic_cells]
puts "spares: groups by region: $by_region"
puts "spares: flip-flops by tree: $by_tree"

# Connect the supplies before dont_touch, which global_connect skips
global_connect
foreach object $untouchable {
  $object setDoNotTouch 1
}

save_stage 3_2_spares.odb
