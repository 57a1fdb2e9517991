{
  "top": "pcal",
  "files": [
    "rtl/pcal_sync.sv",
    "rtl/pcal_reset_sync.sv",
    "rtl/pcal_clock_gate.sv",
    "rtl/pcal_clock_mux.sv",
    "rtl/pcal_sram_256x32.sv",
    "rtl/pcal_sample_capture.sv",
    "rtl/pcal_elastic_buffer.sv",
    "rtl/pcal_async_fifo.sv",
    "rtl/pcal_stream_rx.sv",
    "rtl/pcal_stream_tx.sv",
    "rtl/pcal_frame_control.sv",
    "rtl/pcal_pfb_fir.sv",
    "rtl/pcal_twiddle_rom.sv",
    "rtl/pcal_complex_multiplier.sv",
    "rtl/pcal_fft_butterfly.sv",
    "rtl/pcal_fft_stage.sv",
    "rtl/pcal_fft.sv",
    "rtl/pcal_sincos_rom.sv",
    "rtl/pcal_tone_selector.sv",
    "rtl/pcal_accumulator.sv",
    "rtl/pcal_readout.sv",
    "rtl/pcal_config.sv",
    "rtl/pcal.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "adc_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "fmt_clk", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "adc_rst_n", "active": "low", "sync": false},
    {"port": "fmt_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pcal_tb",
    "files": ["tb/pcal_tb_axis_checker.sv", "tb/pcal_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=tone_offset,swap_iq,swap_iq_control",
      "+test=max_tones,swap_iq_write",
      "+test=pps_align,arm_after_stop,ledger_full,four_cut_frames",
      "+test=reset_core,reset_again +seed=1 +verilator+rand+reset+2",
      "+test=reset_fmt,reset_sweep_results +seed=2 +verilator+rand+reset+2",
      "+test=reset_adc,restart_settling,restart_frame_end +seed=3",
      "+test=reset_all,reset_sweep_adc +seed=4 +verilator+rand+reset+2",
      "+test=reset_sweep +seed=5 +verilator+rand+reset+2",
      "+test=overrun +seed=6",
      "+test=tables,bound_three_cuts +seed=7",
      "+test=misaligned_pps,cut_frame,restart_first_read +seed=8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pcal_model.py",
  "macros": ["sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pcal.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
