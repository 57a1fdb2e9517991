// Radix-2^2 single-path delay feedback FFT

module pcal_fft #(
  parameter int CHANNELS = 128
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  in_valid,
  input  logic [14:0]                           in_re,
  input  logic [14:0]                           in_im,
  input  logic [$clog2(CHANNELS)-1:0]           in_position,
  input  logic [7:0]                            in_tag,
  output logic                                  out_valid,
  output logic [15+$clog2(CHANNELS)-1:0]        out_re,
  output logic [15+$clog2(CHANNELS)-1:0]        out_im,
  output logic [$clog2(CHANNELS)-1:0]           out_index,
  output logic [7:0]                            out_tag
);

  localparam int M = $clog2(CHANNELS);
  localparam int SPAN = CHANNELS / 2;

  // Fill the fixed latency of CHANNELS + 18 with input registers. The data
  // path takes 4 cycles in the first stage, 1 in each later stage and 2 in
  // each twiddle multiplier.
  localparam int INPUT_DELAY = 19 - 4 - (M - 1) - 2 * ((M - 1) / 2);

  logic               frame_start;
  logic               frame_end;
  logic               continuous;
  logic               run_next;
  logic               run;
  logic [7:0]         pending_tag;
  logic [7:0]         ready_tag;
  logic [4:0]         ready_delay;

  logic [14:0]        delay_re [INPUT_DELAY];
  logic [14:0]        delay_im [INPUT_DELAY];
  logic [M-1:0]       delay_position [INPUT_DELAY];
  logic [14:0]        delayed_re;
  logic [14:0]        delayed_im;
  logic [M-1:0]       delayed_position;

  logic signed [14:0] sample_re_1;
  logic signed [14:0] sample_im_1;
  logic signed [14:0] sample_re_2;
  logic signed [14:0] sample_im_2;
  logic signed [14:0] sample_re_3;
  logic signed [14:0] sample_im_3;
  logic [M-1:0]       position_1;
  logic [M-1:0]       position_2;
  logic [M-1:0]       position_3;
  logic               read_enable_1;
  logic               read_enable_2;
  logic               read_enable_3;

  logic [31:0]        read_data;
  logic [31:0]        head;
  logic signed [15:0] sum_re;
  logic signed [15:0] sum_im;
  logic signed [15:0] feedback_re;
  logic signed [15:0] feedback_im;
  logic [31:0]        write_data;
  logic [M-2:0]       write_address;

  logic signed [15:0] first_re;
  logic signed [15:0] first_im;
  logic [M-1:0]       first_index;
  logic [M-1:0]       next_out_index;

  // Track the frame at the input. A frame is valid when its samples ran from
  // position 0 to CHANNELS-1 without a gap or a jump of the position.
  assign frame_start = (in_position == '0);
  assign frame_end = (in_position == M'(CHANNELS - 1));
  assign continuous = (in_position == delay_position[0] + M'(1));
  assign run_next = frame_start ? in_valid : (run & in_valid & continuous);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      pending_tag <= '0;
    end else begin
      run <= run_next;
      if (frame_start) begin
        pending_tag <= in_tag;
      end
    end
  end

  // Time the end of a valid frame to its output index 0, which follows the
  // last input by exactly 19 cycles. Frames end at least CHANNELS cycles
  // apart, so one timer is enough.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_delay <= '0;
      ready_tag <= '0;
    end else begin
      if (frame_end & run_next) begin
        ready_delay <= 5'd18;
        ready_tag <= pending_tag;
      end else if (ready_delay != '0) begin
        ready_delay <= ready_delay - 5'd1;
      end
    end
  end

  // Delay the input
  always_ff @(posedge clk) begin
    delay_re[0] <= in_re;
    delay_im[0] <= in_im;
    for (int k = 1; k < INPUT_DELAY; k++) begin
      delay_re[k] <= delay_re[k-1];
      delay_im[k] <= delay_im[k-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < INPUT_DELAY; k++) begin
        delay_position[k] <= '0;
      end
    end else begin
      delay_position[0] <= in_position;
      for (int k = 1; k < INPUT_DELAY; k++) begin
        delay_position[k] <= delay_position[k-1];
      end
    end
  end

  assign delayed_re = delay_re[INPUT_DELAY-1];
  assign delayed_im = delay_im[INPUT_DELAY-1];
  assign delayed_position = delay_position[INPUT_DELAY-1];

  // Hold the input while the first delay is read. A read that meets the write
  // of the same address is skipped and its data replaced by zero. This only
  // happens when the position jumps, and then the value belongs to a frame
  // that is cut short.
  always_ff @(posedge clk) begin
    sample_re_1 <= delayed_re;
    sample_im_1 <= delayed_im;
    sample_re_2 <= sample_re_1;
    sample_im_2 <= sample_im_1;
    sample_re_3 <= sample_re_2;
    sample_im_3 <= sample_im_2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_1 <= '0;
      position_2 <= '0;
      position_3 <= '0;
      read_enable_1 <= 1'b0;
      read_enable_2 <= 1'b0;
      read_enable_3 <= 1'b0;
    end else begin
      position_1 <= delayed_position;
      position_2 <= position_1;
      position_3 <= position_2;
      read_enable_1 <= (delayed_position[M-2:0] != position_3[M-2:0]);
      read_enable_2 <= read_enable_1;
      read_enable_3 <= read_enable_2;
    end
  end

  // First delay, CHANNELS/2 complex words
  pcal_sram_256x32 #(
    .PORT0_READ (1'b0)
  ) u_fft_delay (
    .clk      (clk),
    .p0_en    (1'b1),
    .p0_we    (1'b1),
    .p0_addr  (8'(write_address)),
    .p0_wdata (write_data),
    .p0_rdata (),
    .p1_en    (read_enable_1),
    .p1_addr  (8'(position_1[M-2:0])),
    .p1_rdata (read_data)
  );

  assign head = read_enable_3 ? read_data : '0;

  pcal_fft_butterfly #(
    .WIDTH (15)
  ) u_butterfly (
    .upper       (position_3[M-1]),
    .rotate      (1'b0),
    .head_re     (head[15:0]),
    .head_im     (head[31:16]),
    .in_re       (sample_re_3),
    .in_im       (sample_im_3),
    .out_re      (sum_re),
    .out_im      (sum_im),
    .feedback_re (feedback_re),
    .feedback_im (feedback_im)
  );

  // Register the first stage output and the delay write
  always_ff @(posedge clk) begin
    first_re <= sum_re;
    first_im <= sum_im;
    write_data <= {feedback_im, feedback_re};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_index <= '0;
      write_address <= '0;
    end else begin
      first_index <= position_3 - M'(SPAN);
      write_address <= position_3[M-2:0];
    end
  end

  // Chain the flip-flop stages
  for (genvar s = 1; s < M; s++) begin : gen_stage
    logic signed [15+s:0] stage_re;
    logic signed [15+s:0] stage_im;
    logic [M-1:0]         stage_index;

    if (s == 1) begin : gen_first
      pcal_fft_stage #(
        .CHANNELS (CHANNELS),
        .STAGE    (s)
      ) u_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_re     (first_re),
        .in_im     (first_im),
        .in_index  (first_index),
        .out_re    (stage_re),
        .out_im    (stage_im),
        .out_index (stage_index)
      );
    end else begin : gen_next
      pcal_fft_stage #(
        .CHANNELS (CHANNELS),
        .STAGE    (s)
      ) u_stage (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_re     (gen_stage[s-1].stage_re),
        .in_im     (gen_stage[s-1].stage_im),
        .in_index  (gen_stage[s-1].stage_index),
        .out_re    (stage_re),
        .out_im    (stage_im),
        .out_index (stage_index)
      );
    end
  end

  assign out_re = gen_stage[M-1].stage_re;
  assign out_im = gen_stage[M-1].stage_im;
  assign out_index = gen_stage[M-1].stage_index;

  // Mark the bins of a valid frame from its index 0 on. Clear the flag at
  // any other index 0 and where the index jumps, because the bins that follow
  // mix two frames.
  assign next_out_index = gen_stage[M-2].stage_index - M'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
    end else begin
      if (ready_delay == 5'd1) begin
        out_valid <= 1'b1;
        out_tag <= ready_tag;
      end else if (next_out_index == '0 || next_out_index != out_index + M'(1)) begin
        out_valid <= 1'b0;
      end
    end
  end

endmodule
