# Spare cell plan

# Cells of one group, with the count of each. The flip-flop is a scan flip-flop with an
# asynchronous reset, which serves a register with or without one.
set spare_group_count 64
set spare_group_cells {
  inv    sky130_fd_sc_hd__inv_2         2
  nand2  sky130_fd_sc_hd__nand2_2       2
  nor2   sky130_fd_sc_hd__nor2_2        2
  a21oi  sky130_fd_sc_hd__a21oi_2       1
  o21ai  sky130_fd_sc_hd__o21ai_2       1
  mux2   sky130_fd_sc_hd__mux2_2        2
  xor2   sky130_fd_sc_hd__xor2_2        1
  buf    sky130_fd_sc_hd__buf_4         1
  delay  sky130_fd_sc_hd__dlygate4sd3_1 1
  flop   sky130_fd_sc_hd__sdfrtp_1      1
  tie    sky130_fd_sc_hd__conb_1        1
}

# Farthest that a logic cell may lie from its nearest group, in um along x plus y. The sites
# are picked on the global placement, and the repair after it puts buffers farther out.
set spare_reach 350.0

# Area of all planned spares in um2
proc spare_plan_area {} {
  global spare_group_count spare_group_cells
  set dbu [[ord::get_db_block] getDefUnits]
  set area 0.0
  foreach {kind master_name count} $spare_group_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_plan: no master $master_name"
    }
    set area [expr {$area + $count * [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  return [expr {$area * $spare_group_count}]
}
