# Baoding-PCAL timing constraints

# Mode
# The sign-off modes are func and shift. The layout flow reads the merged mode, in which
# scan_mode and scan_en are free and every clock is defined, so that repair sees the
# functional paths and the shift paths between trees in one session.
set pcal_mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set pcal_mode $::env(SIGNOFF_MODE)
}
if {$pcal_mode ni {func shift merged}} {
  error "pcal.sdc: unknown mode $pcal_mode"
}
set pcal_functional [expr {$pcal_mode in {func merged}}]
set pcal_scanning [expr {$pcal_mode in {shift merged}}]

# Clocks

# core_clk, adc_clk and fmt_clk enter at their pins and reach their trees through the
# clock muxes, which pass scan_clk instead in shift.
if {$pcal_functional} {
  create_clock -name core_clk -period 12.5 [get_ports core_clk]
  create_clock -name adc_clk -period 12.5 [get_ports adc_clk]
  create_clock -name fmt_clk -period 16.0 [get_ports fmt_clk]
}

# scan_clk
if {$pcal_scanning} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
}

set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test mode

# Hold the functional mode: the muxes pass the functional clocks and the clock gates follow their enables.
if {$pcal_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Hold the shift mode: scan_clk drives every tree, the gates are open and the reset synchronizers are released.
if {$pcal_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# The merged mode clocks every tree by its functional clock and by scan_clk at once.
# Only one of them passes each clock mux at a time, so the two never meet on a path.
if {$pcal_mode eq "merged"} {
  set_clock_groups -logically_exclusive \
    -group [get_clocks scan_clk] \
    -group [get_clocks {core_clk adc_clk fmt_clk}]
}

# Derates

# Apply 5% on-chip variation to cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Apply 10% to the SRAMs, whose single view is typical
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Drivers and loads

set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X \
  [get_ports {core_clk adc_clk fmt_clk scan_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X \
  [get_ports {adc_rst_n adc_data_i[*] adc_data_q[*] pps_in core_rst_n fmt_rst_n
              s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready
              scan_mode scan_en scan_in[*]}]
set_load 0.020 [all_outputs]

# Cap every slew at 1.0 ns, which also replaces the SRAM pins' 0.04 ns limit
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# Port reference register
# at_mean_arrival takes the register nearest the mean arrival at every corner of the session.
# Sign-off reads one corner a session, while a layout session holds two, so a layout script
# names the corner in pcal_reference_corner (the fast one, where port hold binds) and gets the
# register that sign-off takes at that corner.
proc port_reference {clock} {
  if {![info exists ::pcal_reference_corner]} {
    return [at_mean_arrival $clock]
  }
  set corner $::pcal_reference_corner
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    return [at_mean_arrival $clock]
  }
  set mean [dict get $means $corner]
  set ranked {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name $corner]} continue
    set offset [expr {abs([dict get $rising $name $corner] - $mean)}]
    lappend ranked [list $offset [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    error "port_reference: no register of $name is clocked on the rising edge at $corner"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] offset label pin
  puts [format "port_reference: %s at %s from %s, %.1f ps from the mean" $name $corner $label [expr {$offset * 1e12}]]
  return [list -clock $name -reference_pin $pin]
}

# Sample bus on adc_clk
# The bus is source-synchronous, so its budget counts from the adc_clk edge at the pin.
if {$pcal_functional} {
  set sample_bus [get_ports {adc_data_i[*] adc_data_q[*]}]
  set_input_delay -clock adc_clk -max 5.0 $sample_bus
  set_input_delay -clock adc_clk -min 1.0 $sample_bus
}

# 1PPS on core_clk
if {$pcal_functional} {
  set core_reference [port_reference core_clk]
  set_input_delay {*}$core_reference -max 6.0 [get_ports pps_in]
  set_input_delay {*}$core_reference -min 0.0 [get_ports pps_in]
}

# Stream pair on fmt_clk
if {$pcal_functional} {
  set fmt_reference [port_reference fmt_clk]
  set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
  set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
  set_input_delay {*}$fmt_reference -max 7.0 $stream_inputs
  set_input_delay {*}$fmt_reference -min 0.8 $stream_inputs
  set_output_delay {*}$fmt_reference -max 7.0 $stream_outputs
  set_output_delay {*}$fmt_reference -min 0.0 $stream_outputs
}

# Scan ports on scan_clk
if {$pcal_scanning} {
  set scan_reference [port_reference scan_clk]
  set scan_inputs [get_ports {scan_in[*] scan_en}]
  set_input_delay {*}$scan_reference -max 10.0 $scan_inputs
  set_input_delay {*}$scan_reference -min 0.0 $scan_inputs
  set_output_delay {*}$scan_reference -max 10.0 [get_ports {scan_out[*]}]
  set_output_delay {*}$scan_reference -min 0.0 [get_ports {scan_out[*]}]
}

# Functional ports in shift
# The tester holds them through shift and samples none of them, so they are bounded like
# asynchronous ports. A clocked budget here would be one that the specification does not give.
if {$pcal_mode eq "shift"} {
  set held_inputs [get_ports {adc_data_i[*] adc_data_q[*] pps_in s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
  set held_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
  # Bound the held inputs to their pin registers to one core_clk period
  set_max_delay 12.5 -ignore_clock_latency -from $held_inputs
  # Drop hold on the held inputs: they do not move while the chains shift
  set_false_path -hold -from $held_inputs
  # Bound the output registers to their pins to one core_clk period
  set_max_delay 12.5 -ignore_clock_latency -to $held_outputs
}

# Scan ports in func
# They carry nothing in the functional mode, where scan_in reaches only the SCD pin at each chain's head
# and scan_out is undefined, so they are bounded like asynchronous ports.
if {$pcal_mode eq "func"} {
  # Bound scan_in to one core_clk period, with no clock to time it against
  set_max_delay 12.5 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  # Drop hold from scan_in: nothing captures it in the functional mode
  set_false_path -hold -from [get_ports {scan_in[*]}]
  # Bound the chain tails to scan_out to one core_clk period
  set_max_delay 12.5 -ignore_clock_latency -to [get_ports {scan_out[*]}]
}

# Resets

# Bound the asynchronous resets to one core_clk period.
# Each is asserted without a clock and released through a reset synchronizer in every domain it reaches.
set reset_ports [get_ports {adc_rst_n core_rst_n fmt_rst_n}]
set_max_delay 12.5 -ignore_clock_latency -from $reset_ports
# Drop hold on the resets: the synchronizers' first stages sample them at any time
set_false_path -hold -from $reset_ports

# Clock crossings

# Bound each crossing between the asynchronous functional clocks to one core_clk period.
# Every crossing passes a two-stage synchronizer, or is a FIFO word read behind a synchronized pointer.
if {$pcal_functional} {
  foreach {launch capture} {core_clk adc_clk adc_clk core_clk core_clk fmt_clk fmt_clk core_clk} {
    # Limit the latency into the synchronizer, whatever the phase between the clocks
    set_max_delay 12.5 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Drop hold across the crossing: the capturing clock has no fixed phase to the launching one
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}
