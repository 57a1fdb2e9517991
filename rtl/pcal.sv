// Phase-calibration extractor top level

module pcal #(
  parameter int CHANNELS = 128
) (
  input  logic        adc_clk,
  input  logic        adc_rst_n,
  input  logic [7:0]  adc_data_i,
  input  logic [7:0]  adc_data_q,
  input  logic        pps_in,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fmt_clk,
  input  logic        fmt_rst_n,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int M = $clog2(CHANNELS);

  // Clocks and resets
  logic              core_clock;
  logic              adc_clock;
  logic              fmt_clock;
  logic              core_reset_n;
  logic              adc_reset_n;
  logic              fmt_reset_n;

  // Sample capture and elastic buffer
  logic [7:0]        capture_i;
  logic [7:0]        capture_q;
  logic              buffer_valid;
  logic [7:0]        buffer_i;
  logic [7:0]        buffer_q;
  logic              buffer_restart;

  // Frame control
  logic              frame_valid;
  logic [7:0]        frame_i;
  logic [7:0]        frame_q;
  logic [M-1:0]      frame_position;
  logic [7:0]        frame_tag;
  logic              armed;
  logic              running;
  logic              control_active;
  logic              align_fault;
  logic              recentre;
  logic              done;
  logic              done_bank;
  logic              done_invalid;
  logic              done_fault;
  logic              done_recentre;
  logic [31:0]       done_updates;
  logic [7:0]        done_sequence;
  logic [7:0]        done_losses;
  logic [23:0]       done_frames;
  logic [15:0]       done_latency;
  logic [15:0]       info_latency;

  // Filter and FFT
  logic              filter_valid;
  logic [14:0]       filter_re;
  logic [14:0]       filter_im;
  logic [M-1:0]      filter_position;
  logic [7:0]        filter_tag;
  logic [7:0]        filter_in_i;
  logic [7:0]        filter_in_q;
  logic              fft_valid;
  logic [15+M-1:0]   fft_re;
  logic [15+M-1:0]   fft_im;
  logic [M-1:0]      fft_index;
  logic [7:0]        fft_tag;

  // Tone selector and accumulator
  logic              tone_valid;
  logic              tone_enabled;
  logic [6:0]        tone_slot;
  logic [16+M-1:0]   tone_re;
  logic [16+M-1:0]   tone_im;
  logic [M-1:0]      tone_index;
  logic [7:0]        tone_tag;
  logic              write_event;
  logic              frame_end;
  logic              last_end;
  logic              end_bank;
  logic              first_write;
  logic              claim;
  logic              claim_bank;
  logic              accumulator_busy;

  // Readout
  logic              read_request;
  logic              read_bank;
  logic [6:0]        read_slot;
  logic              read_grant;
  logic              read_valid;
  logic [47:0]       read_re;
  logic [47:0]       read_im;
  logic              readout_overrun;
  logic              readout_idle;

  // Configuration
  logic              sync_edge;
  logic              swap_iq;
  logic [23:0]       integration_frames;
  logic [7:0]        tone_count;
  logic              arm;
  logic              stop;
  logic              coef_en;
  logic              coef_we;
  logic [7:0]        coef_addr;
  logic [31:0]       coef_wdata;
  logic [31:0]       coef_rdata;
  logic              tone_en;
  logic              tone_we;
  logic [7:0]        tone_addr;
  logic [31:0]       tone_wdata;
  logic [31:0]       tone_rdata;
  logic              response_valid;
  logic              response_ready;
  logic [32:0]       response_data;

  // Stream FIFOs
  logic              command_push_valid;
  logic              command_push_ready;
  logic [32:0]       command_push_data;
  logic              command_push_in_reset;
  logic              command_valid;
  logic              command_ready;
  logic [32:0]       command_data;
  logic              command_in_reset;
  logic              result_push_valid;
  logic              result_push_ready;
  logic [32:0]       result_push_data;
  logic              result_push_in_reset;
  logic              result_valid;
  logic              result_ready;
  logic [32:0]       result_data;
  logic              result_in_reset;

  // Select scan_clk onto each tree in shift
  pcal_clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  pcal_clock_mux u_adc_clock_mux (
    .func_clk  (adc_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (adc_clock)
  );

  pcal_clock_mux u_fmt_clock_mux (
    .func_clk  (fmt_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (fmt_clock)
  );

  // Release each domain reset on its own clock.
  // A reset reaches no other domain. Each crossing recovers through its own handshake.
  pcal_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  pcal_reset_sync u_adc_reset_sync (
    .clk       (adc_clock),
    .rst_n_in  (adc_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (adc_reset_n)
  );

  pcal_reset_sync u_fmt_reset_sync (
    .clk       (fmt_clock),
    .rst_n_in  (fmt_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fmt_reset_n)
  );

  // Capture the sample bus and cross into core_clk.
  // Each side of the buffer takes its own domain's reset, and the other side
  // sees it as a buffer restart.
  pcal_sample_capture u_sample_capture (
    .adc_clk    (adc_clock),
    .rst_n      (adc_reset_n),
    .adc_data_i (adc_data_i),
    .adc_data_q (adc_data_q),
    .sample_i   (capture_i),
    .sample_q   (capture_q)
  );

  pcal_elastic_buffer u_elastic_buffer (
    .adc_clk    (adc_clock),
    .adc_rst_n  (adc_reset_n),
    .wr_i       (capture_i),
    .wr_q       (capture_q),
    .core_clk   (core_clock),
    .core_rst_n (core_reset_n),
    .sync_edge  (sync_edge),
    .rd_valid   (buffer_valid),
    .rd_i       (buffer_i),
    .rd_q       (buffer_q),
    .restart    (buffer_restart)
  );

  // Frame timing and integration control
  pcal_frame_control #(
    .CHANNELS (CHANNELS)
  ) u_frame_control (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .pps_in                (pps_in),
    .in_valid              (buffer_valid),
    .in_i                  (buffer_i),
    .in_q                  (buffer_q),
    .buffer_restart        (buffer_restart),
    .arm                   (arm),
    .stop                  (stop),
    .integration_frames    (integration_frames),
    .write_event           (write_event),
    .frame_end             (frame_end),
    .last_end              (last_end),
    .end_bank              (end_bank),
    .first_write           (first_write),
    .out_valid             (frame_valid),
    .out_i                 (frame_i),
    .out_q                 (frame_q),
    .out_position          (frame_position),
    .out_tag               (frame_tag),
    .armed                 (armed),
    .running               (running),
    .active                (control_active),
    .align_fault           (align_fault),
    .recentre              (recentre),
    .done                  (done),
    .done_bank             (done_bank),
    .done_invalid          (done_invalid),
    .done_fault            (done_fault),
    .done_recentre         (done_recentre),
    .done_updates          (done_updates),
    .done_sequence         (done_sequence),
    .done_losses           (done_losses),
    .done_frames           (done_frames),
    .done_latency          (done_latency),
    .info_latency          (info_latency)
  );

  // Exchange I and Q ahead of the filter.
  // The mux stays combinational in front of the filter's input register, so that the
  // exchange adds no pipeline stage and the sample latency is unchanged.
  assign filter_in_i = swap_iq ? frame_q : frame_i;
  assign filter_in_q = swap_iq ? frame_i : frame_q;

  // Polyphase filter and FFT
  pcal_pfb_fir #(
    .CHANNELS (CHANNELS)
  ) u_pfb_fir (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .in_valid     (frame_valid),
    .in_i         (filter_in_i),
    .in_q         (filter_in_q),
    .in_position  (frame_position),
    .in_tag       (frame_tag),
    .out_valid    (filter_valid),
    .out_re       (filter_re),
    .out_im       (filter_im),
    .out_position (filter_position),
    .out_tag      (filter_tag),
    .coef_en      (coef_en),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_rdata   (coef_rdata)
  );

  pcal_fft #(
    .CHANNELS (CHANNELS)
  ) u_fft (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .in_valid    (filter_valid),
    .in_re       (filter_re),
    .in_im       (filter_im),
    .in_position (filter_position),
    .in_tag      (filter_tag),
    .out_valid   (fft_valid),
    .out_re      (fft_re),
    .out_im      (fft_im),
    .out_index   (fft_index),
    .out_tag     (fft_tag)
  );

  // Tone rotation and accumulation
  pcal_tone_selector #(
    .CHANNELS (CHANNELS)
  ) u_tone_selector (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .in_valid    (fft_valid),
    .in_re       (fft_re),
    .in_im       (fft_im),
    .in_index    (fft_index),
    .in_tag      (fft_tag),
    .out_valid   (tone_valid),
    .out_enabled (tone_enabled),
    .out_slot    (tone_slot),
    .out_re      (tone_re),
    .out_im      (tone_im),
    .out_index   (tone_index),
    .out_tag     (tone_tag),
    .tone_en     (tone_en),
    .tone_we     (tone_we),
    .tone_addr   (tone_addr),
    .tone_wdata  (tone_wdata),
    .tone_rdata  (tone_rdata)
  );

  pcal_accumulator #(
    .CHANNELS (CHANNELS)
  ) u_accumulator (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .in_valid      (tone_valid),
    .in_enabled    (tone_enabled),
    .in_slot       (tone_slot),
    .in_re         (tone_re),
    .in_im         (tone_im),
    .in_index      (tone_index),
    .in_tag        (tone_tag),
    .rd_req        (read_request),
    .rd_bank       (read_bank),
    .rd_slot       (read_slot),
    .rd_grant      (read_grant),
    .rd_valid      (read_valid),
    .rd_re         (read_re),
    .rd_im         (read_im),
    .write_event   (write_event),
    .frame_end     (frame_end),
    .last_end      (last_end),
    .end_bank      (end_bank),
    .first_write   (first_write),
    .claim         (claim),
    .claim_bank    (claim_bank),
    .busy          (accumulator_busy)
  );

  // Result packets and responses
  pcal_readout #(
    .CHANNELS (CHANNELS)
  ) u_readout (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .done               (done),
    .done_bank          (done_bank),
    .done_invalid       (done_invalid),
    .done_fault         (done_fault),
    .done_recentre      (done_recentre),
    .done_updates       (done_updates),
    .done_sequence      (done_sequence),
    .done_losses        (done_losses),
    .done_frames        (done_frames),
    .done_latency       (done_latency),
    .tone_count         (tone_count),
    .claim              (claim),
    .claim_bank         (claim_bank),
    .rd_req             (read_request),
    .rd_bank            (read_bank),
    .rd_slot            (read_slot),
    .rd_grant           (read_grant),
    .rd_valid           (read_valid),
    .rd_re              (read_re),
    .rd_im              (read_im),
    .resp_valid         (response_valid),
    .resp_ready         (response_ready),
    .resp_data          (response_data),
    .fifo_valid         (result_push_valid),
    .fifo_ready         (result_push_ready),
    .fifo_data          (result_push_data),
    .fifo_in_reset      (result_push_in_reset),
    .overrun            (readout_overrun),
    .idle               (readout_idle)
  );

  // Commands, registers and table access
  pcal_config #(
    .CHANNELS (CHANNELS)
  ) u_config (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .cmd_valid          (command_valid),
    .cmd_ready          (command_ready),
    .cmd_data           (command_data),
    .cmd_in_reset       (command_in_reset),
    .resp_valid         (response_valid),
    .resp_ready         (response_ready),
    .resp_data          (response_data),
    .coef_en            (coef_en),
    .coef_we            (coef_we),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_rdata         (coef_rdata),
    .tone_en            (tone_en),
    .tone_we            (tone_we),
    .tone_addr          (tone_addr),
    .tone_wdata         (tone_wdata),
    .tone_rdata         (tone_rdata),
    .sync_edge          (sync_edge),
    .swap_iq            (swap_iq),
    .integration_frames (integration_frames),
    .tone_count         (tone_count),
    .arm                (arm),
    .stop               (stop),
    .armed              (armed),
    .running            (running),
    .control_active     (control_active),
    .accumulator_busy   (accumulator_busy),
    .readout_idle       (readout_idle),
    .align_fault        (align_fault),
    .recentre           (recentre),
    .overrun            (readout_overrun),
    .latency_cycles     (info_latency)
  );

  // Configuration stream into core_clk
  pcal_stream_rx u_stream_rx (
    .fmt_clk          (fmt_clock),
    .fmt_rst_n        (fmt_reset_n),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tlast     (s_axis_tlast),
    .s_axis_tready    (s_axis_tready),
    .fifo_wr_valid    (command_push_valid),
    .fifo_wr_ready    (command_push_ready),
    .fifo_wr_data     (command_push_data),
    .fifo_wr_in_reset (command_push_in_reset)
  );

  pcal_async_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_command_fifo (
    .wr_clk      (fmt_clock),
    .wr_rst_n    (fmt_reset_n),
    .rd_clk      (core_clock),
    .rd_rst_n    (core_reset_n),
    .wr_valid    (command_push_valid),
    .wr_ready    (command_push_ready),
    .wr_data     (command_push_data),
    .rd_valid    (command_valid),
    .rd_ready    (command_ready),
    .rd_data     (command_data),
    .wr_in_reset (command_push_in_reset),
    .rd_in_reset (command_in_reset)
  );

  // Result stream out of core_clk
  pcal_async_fifo #(
    .WIDTH (33),
    .DEPTH (16)
  ) u_result_fifo (
    .wr_clk      (core_clock),
    .wr_rst_n    (core_reset_n),
    .rd_clk      (fmt_clock),
    .rd_rst_n    (fmt_reset_n),
    .wr_valid    (result_push_valid),
    .wr_ready    (result_push_ready),
    .wr_data     (result_push_data),
    .rd_valid    (result_valid),
    .rd_ready    (result_ready),
    .rd_data     (result_data),
    .wr_in_reset (result_push_in_reset),
    .rd_in_reset (result_in_reset)
  );

  pcal_stream_tx u_stream_tx (
    .fmt_clk          (fmt_clock),
    .fmt_rst_n        (fmt_reset_n),
    .fifo_rd_valid    (result_valid),
    .fifo_rd_ready    (result_ready),
    .fifo_rd_data     (result_data),
    .fifo_rd_in_reset (result_in_reset),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tready    (m_axis_tready)
  );

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
