# Worst path through each net of a list, for an ECO's before-and-after table
#
# Reads a final database with its extracted parasitics at one corner (FLOW_CORNERS), in mode func,
# and writes for each net of PATHS_NETS the worst setup path (slow corner) or hold path (fast
# corner) through it: slack, startpoint and endpoint. A net that the database does not have is
# written as "absent"; a net with no constrained path through it is written as "unconstrained".
# Run once on the frozen layout and once on the ECO layout.
#
# Environment: PATHS_DB, PATHS_SPEF, PATHS_NETS, PATHS_OUT, FLOW_CORNERS (slow or fast)

source $::env(PROJECT_DIR)/flow/load.tcl
set corner $::env(FLOW_CORNERS)
if {$corner ni {slow fast}} {
  error "eco_paths: FLOW_CORNERS must be slow or fast, not $corner"
}
set delay [expr {$corner eq "slow" ? "max" : "min"}]
read_db $::env(PATHS_DB)
load_constraints func [list $corner $::env(PATHS_SPEF)]
set_propagated_clock [all_clocks]

set file [open $::env(PATHS_NETS) r]
set names [split [string trim [read $file]] \n]
close $file

set out [open $::env(PATHS_OUT) w]
puts $out "Worst [expr {$delay eq "max" ? "setup" : "hold"}] path through each net, mode func, corner $corner"
puts $out "database $::env(PATHS_DB)"
puts $out [format "%-40s %9s  %-55s %s" net slack_ns startpoint endpoint]
set block [ord::get_db_block]
foreach name $names {
  if {[$block findNet $name] eq "NULL"} {
    puts $out [format "%-40s %9s" $name absent]
    continue
  }
  set nets [get_nets -quiet $name]
  if {[llength $nets] != 1} {
    error "eco_paths: the timer finds [llength $nets] nets for $name"
  }
  set paths [find_timing_paths -through $nets -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    puts $out [format "%-40s %9s" $name unconstrained]
    continue
  }
  set path [lindex $paths 0]
  puts $out [format "%-40s %9.3f  %-55s %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
puts "eco_paths: wrote $::env(PATHS_OUT)"
