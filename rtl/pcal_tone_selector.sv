// Tone selector

module pcal_tone_selector #(
  parameter int CHANNELS = 128,
  localparam int M = $clog2(CHANNELS)
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            in_valid,
  input  logic [15+M-1:0] in_re,
  input  logic [15+M-1:0] in_im,
  input  logic [M-1:0]    in_index,
  input  logic [7:0]      in_tag,

  output logic            out_valid,
  output logic            out_enabled,
  output logic [6:0]      out_slot,
  output logic [16+M-1:0] out_re,
  output logic [16+M-1:0] out_im,
  output logic [M-1:0]    out_index,
  output logic [7:0]      out_tag,

  input  logic            tone_en,
  input  logic            tone_we,
  input  logic [7:0]      tone_addr,
  input  logic [31:0]     tone_wdata,
  output logic [31:0]     tone_rdata
);

  localparam int XW = 15 + M;
  localparam int YW = 16 + M;
  localparam int SW = XW + 16;
  localparam logic [SW-1:0] ROW_OFFSET = SW'(-(64'sd1 <<< (XW - 1)) * 64'sd32767);
  localparam int TAG_RESTART = 0;

  // Add three vectors into a sum and a carry vector, modulo 2^SW
  function automatic logic [2*SW-1:0] carry_save(input logic [SW-1:0] a, input logic [SW-1:0] b, input logic [SW-1:0] c);
    logic [SW-1:0] sum;
    logic [SW-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [7:0] bin_address(input logic [M-1:0] index);
    logic [7:0] address;
    address = '0;
    for (int i = 0; i < M; i++) begin
      address[i] = index[M-1-i];
    end
    return address;
  endfunction

  // Input register
  logic            s1_valid;
  logic            s1_phase_read;
  logic [XW-1:0]   s1_re;
  logic [XW-1:0]   s1_im;
  logic [M-1:0]    s1_index;
  logic [7:0]      s1_tag;

  // Delay to the table words
  logic            s2_valid;
  logic [XW-1:0]   s2_re;
  logic [XW-1:0]   s2_im;
  logic [M-1:0]    s2_index;
  logic [7:0]      s2_tag;

  logic            s3_valid;
  logic            s3_forward_s4;
  logic            s3_forward_s5;
  logic            s3_forward_s6;
  logic [XW-1:0]   s3_re;
  logic [XW-1:0]   s3_im;
  logic [M-1:0]    s3_index;
  logic [7:0]      s3_tag;

  // Phase write-back and table lookup
  logic            s4_valid;
  logic            s4_enabled;
  logic [6:0]      s4_slot;
  logic [9:0]      s4_angle;
  logic [31:0]     s4_next_phase;
  logic [XW-1:0]   s4_re;
  logic [XW-1:0]   s4_im;
  logic [M-1:0]    s4_index;
  logic [7:0]      s4_tag;

  // Cosine and sine magnitudes
  logic            s5_valid;
  logic            s5_enabled;
  logic [6:0]      s5_slot;
  logic [14:0]     s5_cos_magnitude;
  logic [14:0]     s5_sin_magnitude;
  logic            s5_cos_negative;
  logic            s5_sin_negative;
  logic [31:0]     s5_next_phase;
  logic [XW-1:0]   s5_re;
  logic [XW-1:0]   s5_im;
  logic [M-1:0]    s5_index;
  logic [7:0]      s5_tag;

  // Products in carry-save form
  logic            s6_valid;
  logic            s6_enabled;
  logic [6:0]      s6_slot;
  logic            s6_cos_negative;
  logic            s6_sin_negative;
  logic [31:0]     s6_next_phase;
  logic [M-1:0]    s6_index;
  logic [7:0]      s6_tag;
  logic [SW-1:0]   s6_sum [4];
  logic [SW-1:0]   s6_carry [4];

  // Rotated value in carry-save form
  logic            s7_valid;
  logic            s7_enabled;
  logic [6:0]      s7_slot;
  logic [M-1:0]    s7_index;
  logic [7:0]      s7_tag;
  logic [SW-1:0]   s7_real_sum;
  logic [SW-1:0]   s7_real_carry;
  logic [SW-1:0]   s7_imag_sum;
  logic [SW-1:0]   s7_imag_carry;

  // Read the tone and phase words of the bin
  logic [31:0] offset_word;
  logic [31:0] phase_word;
  logic [31:0] unused_phase_rdata;

  pcal_sram_256x32 u_tone_offset (
    .clk      (clk),
    .p0_en    (tone_en),
    .p0_we    (tone_we),
    .p0_addr  (tone_addr),
    .p0_wdata (tone_wdata),
    .p0_rdata (tone_rdata),
    .p1_en    (s1_valid),
    .p1_addr  (bin_address(s1_index)),
    .p1_rdata (offset_word)
  );

  pcal_sram_256x32 #(
    .PORT0_READ (1'b0)
  ) u_tone_phase (
    .clk      (clk),
    .p0_en    (s4_enabled),
    .p0_we    (1'b1),
    .p0_addr  (bin_address(s4_index)),
    .p0_wdata (s4_next_phase),
    .p0_rdata (unused_phase_rdata),
    .p1_en    (s1_phase_read),
    .p1_addr  (bin_address(s1_index)),
    .p1_rdata (phase_word)
  );

  // Decode the tone word in stage 3
  logic        s3_enabled;
  logic [30:0] s3_increment;

  assign s3_enabled = s3_valid & offset_word[31];
  assign s3_increment = offset_word[30:0];

  // Skip the phase read that would meet the write of the same bin. Bins
  // repeat within four cycles only when the FFT restarts a frame, and the
  // forwarding below then supplies the phase.
  logic read_collision;

  assign read_collision = s3_enabled & (s3_index == in_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_phase_read <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_phase_read <= in_valid & ~read_collision;
    end
  end

  always_ff @(posedge clk) begin
    s1_re <= in_re;
    s1_im <= in_im;
    s1_index <= in_index;
    s1_tag <= in_tag;
  end

  // Find phases still on their way into the table. The comparison is made
  // one stage ahead against the bins that will then be in stages 4 to 6.
  logic forward_next_s4;
  logic forward_next_s5;
  logic forward_next_s6;

  assign forward_next_s4 = s3_enabled & (s3_index == s2_index);
  assign forward_next_s5 = s4_enabled & (s4_index == s2_index);
  assign forward_next_s6 = s5_enabled & (s5_index == s2_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s3_forward_s4 <= 1'b0;
      s3_forward_s5 <= 1'b0;
      s3_forward_s6 <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s3_forward_s4 <= forward_next_s4;
      s3_forward_s5 <= forward_next_s5;
      s3_forward_s6 <= forward_next_s6;
    end
  end

  always_ff @(posedge clk) begin
    s2_re <= s1_re;
    s2_im <= s1_im;
    s2_index <= s1_index;
    s2_tag <= s1_tag;
    s3_re <= s2_re;
    s3_im <= s2_im;
    s3_index <= s2_index;
    s3_tag <= s2_tag;
  end

  // Take the newest phase of the bin
  logic [31:0] stored_phase;
  logic [31:0] current_phase;
  logic [31:0] next_phase;

  always_comb begin
    if (s3_forward_s4) begin
      stored_phase = s4_next_phase;
    end else if (s3_forward_s5) begin
      stored_phase = s5_next_phase;
    end else if (s3_forward_s6) begin
      stored_phase = s6_next_phase;
    end else begin
      stored_phase = phase_word;
    end
  end

  // Restart the phase on frames that begin with a 1PPS reference sample
  assign current_phase = s3_tag[TAG_RESTART] ? 32'd0 : stored_phase;
  assign next_phase = current_phase + {s3_increment, 1'b0};

  // Round the table index to the nearest of 1024 steps
  logic [10:0] rounded_angle;

  assign rounded_angle = current_phase[31:21] + 11'd1;

  // Number the enabled bins of each frame
  logic [6:0] slot_count;
  logic [6:0] s3_slot;

  assign s3_slot = (s3_index == '0) ? 7'd0 : slot_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= 7'd0;
    end else if (s3_valid) begin
      slot_count <= s3_slot + {6'd0, s3_enabled};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      s4_enabled <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
      s4_enabled <= s3_enabled;
    end
  end

  always_ff @(posedge clk) begin
    s4_slot <= s3_slot;
    s4_angle <= rounded_angle[10:1];
    s4_next_phase <= next_phase;
    s4_re <= s3_re;
    s4_im <= s3_im;
    s4_index <= s3_index;
    s4_tag <= s3_tag;
  end

  // Look up the quarter-wave table and fold in the quadrant
  logic [14:0] table_cosine;
  logic [14:0] table_sine;

  pcal_sincos_rom u_sincos_rom (
    .angle  (s4_angle[7:0]),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_enabled <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_enabled <= s4_enabled;
    end
  end

  always_ff @(posedge clk) begin
    s5_slot <= s4_slot;
    s5_cos_magnitude <= s4_angle[8] ? table_sine : table_cosine;
    s5_sin_magnitude <= s4_angle[8] ? table_cosine : table_sine;
    s5_cos_negative <= s4_angle[9] ^ s4_angle[8];
    s5_sin_negative <= s4_angle[9];
    s5_next_phase <= s4_next_phase;
    s5_re <= s4_re;
    s5_im <= s4_im;
    s5_index <= s4_index;
    s5_tag <= s4_tag;
  end

  // Form the four products as fifteen shifted rows each and reduce them to
  // two rows, keeping the carry propagation out of this stage. Each row has
  // its sign bit inverted instead of being sign extended, which adds the
  // constant -ROW_OFFSET that is taken off again in the next stage.
  for (genvar p = 0; p < 4; p++) begin : g_product
    logic [XW-1:0] factor;
    logic [14:0]   magnitude;
    logic [SW-1:0] row [15];
    logic [SW-1:0] sum_1 [5];
    logic [SW-1:0] carry_1 [5];
    logic [SW-1:0] sum_2 [3];
    logic [SW-1:0] carry_2 [3];
    logic [SW-1:0] sum_3 [2];
    logic [SW-1:0] carry_3 [2];
    logic [SW-1:0] sum_4;
    logic [SW-1:0] carry_4;
    logic [SW-1:0] sum_5;
    logic [SW-1:0] carry_5;
    logic [SW-1:0] sum_6;
    logic [SW-1:0] carry_6;

    // Select re cos, im sin, im cos and re sin
    assign factor = (p == 0 || p == 3) ? s5_re : s5_im;
    assign magnitude = (p == 0 || p == 2) ? s5_cos_magnitude : s5_sin_magnitude;

    for (genvar j = 0; j < 15; j++) begin : g_row
      assign row[j] = SW'({~(magnitude[j] & factor[XW-1]), magnitude[j] ? factor[XW-2:0] : '0}) << j;
    end

    assign {carry_1[0], sum_1[0]} = carry_save(row[0], row[1], row[2]);
    assign {carry_1[1], sum_1[1]} = carry_save(row[3], row[4], row[5]);
    assign {carry_1[2], sum_1[2]} = carry_save(row[6], row[7], row[8]);
    assign {carry_1[3], sum_1[3]} = carry_save(row[9], row[10], row[11]);
    assign {carry_1[4], sum_1[4]} = carry_save(row[12], row[13], row[14]);
    assign {carry_2[0], sum_2[0]} = carry_save(sum_1[0], carry_1[0], sum_1[1]);
    assign {carry_2[1], sum_2[1]} = carry_save(carry_1[1], sum_1[2], carry_1[2]);
    assign {carry_2[2], sum_2[2]} = carry_save(sum_1[3], carry_1[3], sum_1[4]);
    assign {carry_3[0], sum_3[0]} = carry_save(sum_2[0], carry_2[0], sum_2[1]);
    assign {carry_3[1], sum_3[1]} = carry_save(carry_2[1], sum_2[2], carry_2[2]);
    assign {carry_4, sum_4} = carry_save(sum_3[0], carry_3[0], sum_3[1]);
    assign {carry_5, sum_5} = carry_save(sum_4, carry_4, carry_3[1]);
    assign {carry_6, sum_6} = carry_save(sum_5, carry_5, carry_1[4]);

    always_ff @(posedge clk) begin
      s6_sum[p] <= sum_6;
      s6_carry[p] <= carry_6;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
      s6_enabled <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
      s6_enabled <= s5_enabled;
    end
  end

  always_ff @(posedge clk) begin
    s6_slot <= s5_slot;
    s6_cos_negative <= s5_cos_negative;
    s6_sin_negative <= s5_sin_negative;
    s6_next_phase <= s5_next_phase;
    s6_index <= s5_index;
    s6_tag <= s5_tag;
  end

  // Combine the products with the signs of cosine and sine. A product is
  // negated by inverting both of its rows and adding 2 in the constant row.
  localparam logic [SW-1:0] SUM_CONSTANT = SW'(8192) + ROW_OFFSET + ROW_OFFSET;
  localparam logic [SW-1:0] DIFFERENCE_CONSTANT = SW'(8192) + SW'(2);
  localparam logic [SW-1:0] NEGATIVE_CONSTANT = SW'(8192) + SW'(4) - ROW_OFFSET - ROW_OFFSET;

  function automatic logic [SW-1:0] constant_row(input logic first_negative, input logic second_negative);
    case ({first_negative, second_negative})
      2'b00: return SUM_CONSTANT;
      2'b11: return NEGATIVE_CONSTANT;
      default: return DIFFERENCE_CONSTANT;
    endcase
  endfunction

  logic            real_first_negative;
  logic            real_second_negative;
  logic            imag_first_negative;
  logic            imag_second_negative;
  logic [SW-1:0]   real_row [4];
  logic [SW-1:0]   imag_row [4];
  logic [SW-1:0]   real_constant;
  logic [SW-1:0]   imag_constant;
  logic [SW-1:0]   real_sum_1;
  logic [SW-1:0]   real_carry_1;
  logic [SW-1:0]   real_sum_2;
  logic [SW-1:0]   real_carry_2;
  logic [SW-1:0]   real_sum_3;
  logic [SW-1:0]   real_carry_3;
  logic [SW-1:0]   imag_sum_1;
  logic [SW-1:0]   imag_carry_1;
  logic [SW-1:0]   imag_sum_2;
  logic [SW-1:0]   imag_carry_2;
  logic [SW-1:0]   imag_sum_3;
  logic [SW-1:0]   imag_carry_3;

  assign real_first_negative = s6_cos_negative;
  assign real_second_negative = s6_sin_negative;
  assign imag_first_negative = s6_cos_negative;
  assign imag_second_negative = ~s6_sin_negative;

  assign real_row[0] = s6_sum[0] ^ {SW{real_first_negative}};
  assign real_row[1] = s6_carry[0] ^ {SW{real_first_negative}};
  assign real_row[2] = s6_sum[1] ^ {SW{real_second_negative}};
  assign real_row[3] = s6_carry[1] ^ {SW{real_second_negative}};
  assign imag_row[0] = s6_sum[2] ^ {SW{imag_first_negative}};
  assign imag_row[1] = s6_carry[2] ^ {SW{imag_first_negative}};
  assign imag_row[2] = s6_sum[3] ^ {SW{imag_second_negative}};
  assign imag_row[3] = s6_carry[3] ^ {SW{imag_second_negative}};

  // Add the rounding constant 8192 with the row offsets and negation terms
  assign real_constant = constant_row(real_first_negative, real_second_negative);
  assign imag_constant = constant_row(imag_first_negative, imag_second_negative);

  assign {real_carry_1, real_sum_1} = carry_save(real_row[0], real_row[1], real_row[2]);
  assign {real_carry_2, real_sum_2} = carry_save(real_sum_1, real_carry_1, real_row[3]);
  assign {real_carry_3, real_sum_3} = carry_save(real_sum_2, real_carry_2, real_constant);
  assign {imag_carry_1, imag_sum_1} = carry_save(imag_row[0], imag_row[1], imag_row[2]);
  assign {imag_carry_2, imag_sum_2} = carry_save(imag_sum_1, imag_carry_1, imag_row[3]);
  assign {imag_carry_3, imag_sum_3} = carry_save(imag_sum_2, imag_carry_2, imag_constant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
      s7_enabled <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
      s7_enabled <= s6_enabled;
    end
  end

  always_ff @(posedge clk) begin
    s7_slot <= s6_slot;
    s7_index <= s6_index;
    s7_tag <= s6_tag;
    s7_real_sum <= real_sum_3;
    s7_real_carry <= real_carry_3;
    s7_imag_sum <= imag_sum_3;
    s7_imag_carry <= imag_carry_3;
  end

  // Resolve the carries and scale the rotated value
  logic [SW-1:0] real_total;
  logic [SW-1:0] imag_total;

  assign real_total = s7_real_sum + s7_real_carry;
  assign imag_total = s7_imag_sum + s7_imag_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_enabled <= 1'b0;
    end else begin
      out_valid <= s7_valid;
      out_enabled <= s7_enabled;
    end
  end

  always_ff @(posedge clk) begin
    out_slot <= s7_slot;
    out_re <= real_total[14 +: YW];
    out_im <= imag_total[14 +: YW];
    out_index <= s7_index;
    out_tag <= s7_tag;
  end

endmodule
