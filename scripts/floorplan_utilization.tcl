# Utilization of a floorplan

read_db $::env(UTILIZATION_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# Sum the netlist's cells and the macros.
# Taps and end caps are left out, as the floorplan left them out when it sized the core.
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}
            || [regexp {__(decap|fill|tapvpwrvgnd)_} [$master getName]]} {
    set physical_area [expr {$physical_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Count the spare cells of the plan, which are placed after global placement
source [file dirname [info script]]/../flow/spare_plan.tcl
set spare_area [spare_plan_area]
set cell_area [expr {$cell_area + $spare_area}]

# Write the report
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set report [open $::env(UTILIZATION_REPORT) w]
puts $report "Utilization of pcal in $::env(UTILIZATION_DB)"
puts $report ""
puts $report [format "utilization %.2f%% of the core: cells %.0f um2, macros %.0f um2, core %.0f um2 (%.2f x %.2f um)" \
  $utilization $cell_area $macro_area $core_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "spare cells %.0f um2 in %d groups, counted in the cells" $spare_area $spare_group_count]
puts $report [format "taps and end caps %.0f um2, not counted" $physical_area]
close $report
puts [format "floorplan_utilization: %.2f%% of the core in %s" $utilization $::env(UTILIZATION_DB)]
