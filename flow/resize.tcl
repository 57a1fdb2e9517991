# Design repair after placement

source $::env(PROJECT_DIR)/flow/load.tcl
open_stage 3_3_scan.odb

# Estimate the wires from the placement, except in CI (TIMING_DRIVEN at 0), where the repair runs
# without wire parasitics. After a placement that is not timing-driven, the wire repair of the
# high-fanout nets such as scan_en ran for 28 minutes without finishing.
if {![info exists ::env(TIMING_DRIVEN)] || $::env(TIMING_DRIVEN) != 0} {
  estimate_parasitics -placement
}

# Buffer every port so that the outside load and driver meet a single known cell
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Repair slew, capacitance and fanout, with a margin for routing.
# Routed and extracted, a two-pin net of 330 um from an o21ai_4 reached 1.15 ns of slew at ss
# where the placement estimate gave 0.69 ns.
repair_design -slew_margin 30 -cap_margin 25

# Give each tied input its own tie cell next to it
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage 3_4_resize.odb
