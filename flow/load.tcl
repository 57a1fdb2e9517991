# Session setup shared by the layout stages

set project_dir $::env(PROJECT_DIR)
set build_dir $::env(BUILD_DIR)
set views_dir $::env(VIEWS_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8

# Read the slow and fast corners, or the ones that FLOW_CORNERS names.
# The SRAM has a typical view only, so every corner reads it, and the SDC derates it.
set flow_corners {slow fast}
if {[info exists ::env(FLOW_CORNERS)]} {
  set flow_corners $::env(FLOW_CORNERS)
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
  set liberty [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]
  read_liberty -corner $corner $kit_lib_dir/sky130_fd_sc_hd__$liberty.lib
  read_liberty -corner $corner $views_dir/${sram_master}_TT_1p8V_25C.lib
}

# Take each port's reference register from the fast corner, where port hold binds, as sign-off
# does in its session of that corner. A session of one corner needs no choice.
if {[llength $flow_corners] > 1} {
  set ::pcal_reference_corner fast
}

# Read parasitics: an estimate (placement, global_routing) or a list of corners and SPEF files
proc read_parasitics {parasitics} {
  if {$parasitics in {placement global_routing}} {
    estimate_parasitics -$parasitics
    return
  }
  foreach {corner path} $parasitics {
    read_spef -corner $corner $path
  }
}

# Read the constraints of one mode and the wire model.
# The SDC takes each port's reference register from the arrivals that the session has when it is
# read, so given parasitics are read first. They are read again after it, because a set_load
# after the SDC's first arrival does not reach the nets that the timer has reduced. Route-13
# showed +0.080 ns here where sign-off found -0.005 ns, with the SDC read before the SPEF.
proc load_constraints {mode {parasitics {}}} {
  set ::env(SIGNOFF_MODE) $mode
  source $::platform_dir/setRC.tcl
  read_parasitics $parasitics
  read_sdc $::env(PROJECT_DIR)/constraints/pcal.sdc
  read_parasitics $parasitics

  # Keep the resizer off the probe and low-power cells, as the platform does, and off the
  # delay cells, which it would otherwise take as buffers for ports and long wires
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
  set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]

  # Limit the fanout so that scan_en and the resets are buffered as trees.
  # Without it the resizer strings the 8,000 SCE loads on a chain of about 30 buffers (11 ns).
  set_max_fanout 30 [current_design]
}

# The extracted SPEF of each loaded corner of a stage, for load_constraints
proc stage_spef {stage} {
  set parasitics {}
  foreach corner $::flow_corners {
    lappend parasitics $corner $::build_dir/${stage}_$corner.spef
  }
  return $parasitics
}

# Open the previous stage's database with the merged-mode constraints
proc open_stage {name {parasitics {}}} {
  puts "stage: reading $name"
  read_db $::build_dir/$name
  load_constraints merged $parasitics
}

proc save_stage {name} {
  puts "stage: writing $name"
  write_db $::build_dir/$name.tmp
  file rename -force $::build_dir/$name.tmp $::build_dir/$name
}
