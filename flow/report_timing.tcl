# Timing of a stage after the clock tree, one sign-off mode per session

source $::env(PROJECT_DIR)/flow/load.tcl

set stage $::env(TIMING_STAGE)
set mode $::env(SIGNOFF_MODE)
set parasitics $::env(TIMING_PARASITICS)
puts "report_timing: $stage, mode $mode, corners $flow_corners, parasitics $parasitics"

# Take the extracted SPEF of each corner where they exist, else the router's or placer's estimate
set ::clock_tree_built 1
read_db $build_dir/$stage.odb
if {[file exists $build_dir/${parasitics}_[lindex $flow_corners 0].spef]} {
  load_constraints $mode [stage_spef $parasitics]
} else {
  load_constraints $mode $parasitics
}

# Time setup at the slow corner and hold at the fast one, or both at the session's one corner
set setup_corner [expr {"slow" in $flow_corners ? "slow" : [lindex $flow_corners 0]}]
set hold_corner [expr {"fast" in $flow_corners ? "fast" : [lindex $flow_corners 0]}]
set name_suffix [expr {[llength $flow_corners] == 1 ? "_[lindex $flow_corners 0]" : ""}]
set corner_text [expr {[llength $flow_corners] == 1 ? ", corner [lindex $flow_corners 0]" : ""}]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
file mkdir $build_dir/reports
set summary_path $build_dir/reports/${stage}_timing_$mode$name_suffix.txt
set paths_path $build_dir/reports/${stage}_paths_$mode$name_suffix.txt

# Worst and total negative slack by capturing clock: setup at ss, hold at ff.
# Recovery and removal, clock gating and latch checks and set_max_delay bounds are counted apart,
# the latch checks because time borrowing leaves them at zero slack.
proc slack_by_group {side corner} {
  set groups {}
  foreach end [find_timing_paths -path_delay $side -corner $corner \
                 -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set clock [$end target_clk]
    set group [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    if {[$end is_path_delay]} {
      append group " max_delay"
    } elseif {[$end is_gated_clock]} {
      append group " gating"
    } elseif {[$end is_latch_check]} {
      append group " latch"
    } elseif {[$end check_role] in {recovery removal}} {
      append group " [$end check_role]"
    }
    set slack [sta::time_sta_ui [$end slack]]
    if {![dict exists $groups $group]} {
      dict set groups $group [list $slack 0.0 0 0]
    }
    lassign [dict get $groups $group] worst total failing count
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    dict set groups $group [list $worst $total $failing [incr count]]
  }
  return $groups
}

# Count the hold buffers by cause and the standard-cell area they are held against.
# A buffer's cause is taken from the far ends of its chain: an SRAM input, a port or a port
# buffer, a scan input (SCD) or another register of the domain.
proc is_hold_buffer {inst} {
  return [regexp {(^|/)hold\d+$} [$inst getName]]
}

proc chain_end {iterm direction} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set inst [$iterm getInst]
    if {![is_hold_buffer $inst]} {
      return $iterm
    }
    set next ""
    foreach pin [$inst getITerms] {
      if {($direction eq "out" && [$pin isOutputSignal]) || ($direction eq "in" && [$pin isInputSignal])} {
        set next $pin
      }
    }
    set net [$next getNet]
    if {[llength [$net getBTerms]] > 0} {
      return port
    }
    set iterm ""
    foreach pin [$net getITerms] {
      if {($direction eq "out" && [$pin isInputSignal]) || ($direction eq "in" && [$pin isOutputSignal])} {
        set iterm $pin
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# A chain that ends at one of the port buffers of the resize stage belongs to that port
proc is_port_buffer {iterm} {
  set inst [$iterm getInst]
  if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && $net ne "" && [$pin isSignal] && [llength [$net getBTerms]] > 0} {
      return 1
    }
  }
  return 0
}

set causes [dict create "macro pins" {0 0.0} "I/O" {0 0.0} "scan chains" {0 0.0} "within a domain" {0 0.0}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
      || [regexp {__(decap|fill|tapvpwrvgnd)_} [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {![is_hold_buffer $inst]} continue
  set input ""
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      set input $pin
    }
  }
  set load [chain_end $input out]
  set source [chain_end $input in]
  if {$load eq "port" || $source eq "port"
      || ($load ne "" && $load ne "port" && [is_port_buffer $load])
      || ($source ne "" && $source ne "port" && [is_port_buffer $source])} {
    set cause "I/O"
  } elseif {$load ne "" && [[[$load getInst] getMaster] isBlock]} {
    set cause "macro pins"
  } elseif {$load ne "" && [[$load getMTerm] getName] eq "SCD"} {
    set cause "scan chains"
  } else {
    set cause "within a domain"
  }
  lassign [dict get $causes $cause] count total
  dict set causes $cause [list [incr count] [expr {$total + $area}]]
}
set hold_count 0
set hold_area 0.0
dict for {cause figures} $causes {
  lassign $figures count total
  incr hold_count $count
  set hold_area [expr {$hold_area + $total}]
}

set setup [slack_by_group max $setup_corner]
set hold [slack_by_group min $hold_corner]
set summary [open $summary_path w]
puts $summary "Timing of pcal at $stage, mode $mode$corner_text, parasitics $parasitics"
puts $summary ""
puts $summary [format "%-26s %9s %10s %12s   %9s %10s %12s" "path group" "setup WNS" "TNS" "failing" "hold WNS" "TNS" "failing"]
foreach group [lsort [dict keys [dict merge $setup $hold]]] {
  set columns {}
  foreach table [list $setup $hold] {
    if {[dict exists $table $group]} {
      lassign [dict get $table $group] worst total failing count
      lappend columns [format %.3f $worst] [format %.3f $total] "$failing/$count"
    } else {
      lappend columns - - -
    }
  }
  puts $summary [format "%-26s %9s %10s %12s   %9s %10s %12s" $group {*}$columns]
}
puts $summary ""
puts $summary [format "standard cells %.0f um2, hold buffers %d cells, %.0f um2 (%.2f%%)" \
  $cell_area $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
dict for {cause figures} $causes {
  lassign $figures count total
  puts $summary [format "  hold buffers at %-16s %5d cells %8.0f um2" $cause $count $total]
}
puts $summary "Setup at $setup_corner, hold at $hold_corner, in ns, with propagated clocks, the SDC's uncertainty and derates."
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    puts $summary "Ports of $clock count from $pin."
  }
}
close $summary

# Write the worst paths of each group in full
report_checks -path_delay max -corner $setup_corner -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $paths_path
report_checks -path_delay min -corner $hold_corner -group_path_count 3 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths_path
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths_path

set summary [open $summary_path r]
puts [read $summary]
close $summary
