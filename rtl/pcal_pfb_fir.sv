// Four-tap polyphase filter

module pcal_pfb_fir #(
  parameter int CHANNELS = 128
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          in_valid,
  input  logic [7:0]                    in_i,
  input  logic [7:0]                    in_q,
  input  logic [$clog2(CHANNELS)-1:0]   in_position,
  input  logic [7:0]                    in_tag,
  output logic                          out_valid,
  output logic [14:0]                   out_re,
  output logic [14:0]                   out_im,
  output logic [$clog2(CHANNELS)-1:0]   out_position,
  output logic [7:0]                    out_tag,
  input  logic                          coef_en,
  input  logic                          coef_we,
  input  logic [7:0]                    coef_addr,
  input  logic [31:0]                   coef_wdata,
  output logic [31:0]                   coef_rdata
);

  localparam int M = $clog2(CHANNELS);

  // Each part is a dot product of four taps by four coefficients: sixteen
  // radix-4 Booth rows (four digits per coefficient) and one constant row
  localparam int TAPS = 4;
  localparam int DIGITS = 4;
  localparam int SUM_WIDTH = 18;
  localparam int PART_ROWS = TAPS * DIGITS + 1;

  // Count the rows left after some levels of 3:2 counters
  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_levels(int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels(PART_ROWS);

  // Sum the offsets that keep every row unsigned. Each row holds a 9-bit
  // partial product with its sign bit inverted, which adds 2^8 at the
  // weight of the row.
  function automatic logic [SUM_WIDTH-1:0] offset_row();
    logic [SUM_WIDTH-1:0] total;
    total = '0;
    for (int k = 0; k < TAPS * DIGITS; k++) begin
      total = total - (SUM_WIDTH'(1) << (8 + 2 * (k % DIGITS)));
    end
    return total;
  endfunction

  localparam logic [SUM_WIDTH-1:0] OFFSET = offset_row();

  // Select 0, x or 2x for one Booth digit, complement it when negative and
  // invert the sign bit
  function automatic logic [8:0] booth_row(logic [7:0] value, logic one, logic two, logic negative);
    logic [8:0] magnitude;
    logic [8:0] row;
    magnitude = ({9{one}} & {value[7], value}) | ({9{two}} & {value, 1'b0});
    row = magnitude ^ {9{negative}};
    row[8] = ~row[8];
    return row;
  endfunction

  // Control pipeline, indexed by the cycles since the input
  logic               valid_1;
  logic               valid_2;
  logic               valid_3;
  logic               valid_4;
  logic               valid_5;
  logic               valid_6;
  logic [M-1:0]       position_1;
  logic [M-1:0]       position_2;
  logic [M-1:0]       position_3;
  logic [M-1:0]       position_4;
  logic [M-1:0]       position_5;
  logic [M-1:0]       position_6;
  logic [7:0]         tag_1;
  logic [7:0]         tag_2;
  logic [7:0]         tag_3;
  logic [7:0]         tag_4;
  logic [7:0]         tag_5;
  logic [7:0]         tag_6;
  logic               read_enable_1;
  logic               forward_from_4;
  logic               forward_from_5;
  logic               forward_from_6;

  // Data pipeline
  logic [7:0]         sample_i_1;
  logic [7:0]         sample_q_1;
  logic [7:0]         sample_i_2;
  logic [7:0]         sample_q_2;
  logic [7:0]         sample_i_3;
  logic [7:0]         sample_q_3;
  logic [31:0]        history_i_data;
  logic [31:0]        history_q_data;
  logic [31:0]        coefficient_data;
  logic [23:0]        history_i;
  logic [23:0]        history_q;
  logic [31:0]        taps_i_4;
  logic [31:0]        taps_q_4;
  logic [31:0]        coefficients_4;
  logic [23:0]        written_i_5;
  logic [23:0]        written_q_5;
  logic [23:0]        written_i_6;
  logic [23:0]        written_q_6;

  // Arithmetic
  logic [DIGITS-1:0]    one [TAPS];
  logic [DIGITS-1:0]    two [TAPS];
  logic [DIGITS-1:0]    negative [TAPS];
  logic [2:0]           last_negatives;
  logic [SUM_WIDTH-1:0] tree_i [LEVELS+1][PART_ROWS] /* verilator split_var */;
  logic [SUM_WIDTH-1:0] tree_q [LEVELS+1][PART_ROWS] /* verilator split_var */;
  logic [SUM_WIDTH-1:0] sum_i_5;
  logic [SUM_WIDTH-1:0] carry_i_5;
  logic [SUM_WIDTH-1:0] sum_q_5;
  logic [SUM_WIDTH-1:0] carry_q_5;
  logic [SUM_WIDTH-1:0] total_i;
  logic [SUM_WIDTH-1:0] total_q;
  logic [14:0]          result_i_6;
  logic [14:0]          result_q_6;

  // Register the input and hold the tag of the frame from position 0 on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      position_1 <= '0;
      tag_1 <= '0;
    end else begin
      valid_1 <= in_valid;
      position_1 <= in_position;
      if (in_position == '0) begin
        tag_1 <= in_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    sample_i_1 <= in_i;
    sample_q_1 <= in_q;
    sample_i_2 <= sample_i_1;
    sample_q_2 <= sample_q_1;
    sample_i_3 <= sample_i_2;
    sample_q_3 <= sample_q_2;
  end

  // Skip a history read that meets the write of the same position, three
  // samples older. The forward path below supplies that word instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_1 <= 1'b0;
    end else begin
      read_enable_1 <= ~(valid_3 & (position_3 == in_position));
    end
  end

  // Find the newest of the three samples before this one at the same
  // position. Their history words are not yet in memory when it is read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_from_4 <= 1'b0;
      forward_from_5 <= 1'b0;
      forward_from_6 <= 1'b0;
    end else begin
      forward_from_4 <= valid_3 & (position_3 == position_2);
      forward_from_5 <= valid_4 & (position_4 == position_2);
      forward_from_6 <= valid_5 & (position_5 == position_2);
    end
  end

  // Move the control along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
      position_2 <= '0;
      position_3 <= '0;
      position_4 <= '0;
      position_5 <= '0;
      position_6 <= '0;
      tag_2 <= '0;
      tag_3 <= '0;
      tag_4 <= '0;
      tag_5 <= '0;
      tag_6 <= '0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
      position_2 <= position_1;
      position_3 <= position_2;
      position_4 <= position_3;
      position_5 <= position_4;
      position_6 <= position_5;
      tag_2 <= tag_1;
      tag_3 <= tag_2;
      tag_4 <= tag_3;
      tag_5 <= tag_4;
      tag_6 <= tag_5;
    end
  end

  // History and coefficient tables
  pcal_sram_256x32 #(
    .PORT0_READ (1'b0)
  ) u_hist_i (
    .clk      (clk),
    .p0_en    (valid_4),
    .p0_we    (1'b1),
    .p0_addr  (8'(position_4)),
    .p0_wdata ({8'd0, taps_i_4[23:0]}),
    .p0_rdata (),
    .p1_en    (read_enable_1),
    .p1_addr  (8'(position_1)),
    .p1_rdata (history_i_data)
  );

  pcal_sram_256x32 #(
    .PORT0_READ (1'b0)
  ) u_hist_q (
    .clk      (clk),
    .p0_en    (valid_4),
    .p0_we    (1'b1),
    .p0_addr  (8'(position_4)),
    .p0_wdata ({8'd0, taps_q_4[23:0]}),
    .p0_rdata (),
    .p1_en    (read_enable_1),
    .p1_addr  (8'(position_1)),
    .p1_rdata (history_q_data)
  );

  // Deselect the filter read while the configuration writes a coefficient
  pcal_sram_256x32 u_coef (
    .clk      (clk),
    .p0_en    (coef_en),
    .p0_we    (coef_we),
    .p0_addr  (coef_addr),
    .p0_wdata (coef_wdata),
    .p0_rdata (coef_rdata),
    .p1_en    (~(coef_en & coef_we)),
    .p1_addr  (8'(position_1)),
    .p1_rdata (coefficient_data)
  );

  // Select the newest history and shift the sample in
  always_comb begin
    if (forward_from_4) begin
      history_i = taps_i_4[23:0];
      history_q = taps_q_4[23:0];
    end else if (forward_from_5) begin
      history_i = written_i_5;
      history_q = written_q_5;
    end else if (forward_from_6) begin
      history_i = written_i_6;
      history_q = written_q_6;
    end else begin
      history_i = history_i_data[23:0];
      history_q = history_q_data[23:0];
    end
  end

  always_ff @(posedge clk) begin
    taps_i_4 <= {history_i, sample_i_3};
    taps_q_4 <= {history_q, sample_q_3};
    coefficients_4 <= coefficient_data;
    written_i_5 <= taps_i_4[23:0];
    written_q_5 <= taps_q_4[23:0];
    written_i_6 <= written_i_5;
    written_q_6 <= written_q_5;
  end

  // Encode the coefficients into radix-4 digits
  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
    for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
      logic [2:0] bits;

      if (digit == 0) begin : gen_lowest
        assign bits = {coefficients_4[8*tap+1:8*tap], 1'b0};
      end else begin : gen_upper
        assign bits = coefficients_4[8*tap+2*digit+1:8*tap+2*digit-1];
      end

      assign one[tap][digit] = bits[1] ^ bits[0];
      assign two[tap][digit] = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
      assign negative[tap][digit] = bits[2];
    end
  end

  // Form the rows, ordered by digit so that each counter adds rows of the
  // same weight. The +1 of a negative digit goes into the free low bits of
  // the next row of its tap.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_row_digit
    for (genvar tap = 0; tap < TAPS; tap++) begin : gen_row_tap
      logic [SUM_WIDTH-1:0] row_i;
      logic [SUM_WIDTH-1:0] row_q;
      logic [SUM_WIDTH-1:0] carry_in;

      assign row_i = SUM_WIDTH'(booth_row(taps_i_4[8*tap +: 8], one[tap][digit], two[tap][digit], negative[tap][digit])) << (2 * digit);
      assign row_q = SUM_WIDTH'(booth_row(taps_q_4[8*tap +: 8], one[tap][digit], two[tap][digit], negative[tap][digit])) << (2 * digit);

      if (digit == 0) begin : gen_lowest
        assign carry_in = '0;
      end else begin : gen_upper
        assign carry_in = SUM_WIDTH'(negative[tap][digit-1]) << (2 * digit - 2);
      end

      assign tree_i[0][TAPS*digit+tap] = row_i | carry_in;
      assign tree_q[0][TAPS*digit+tap] = row_q | carry_in;
    end
  end

  // Count the +1 of the four last digits into the free bits 8:6 of the
  // offset row
  assign last_negatives = 3'(negative[0][DIGITS-1]) + 3'(negative[1][DIGITS-1])
                        + 3'(negative[2][DIGITS-1]) + 3'(negative[3][DIGITS-1]);
  assign tree_i[0][TAPS*DIGITS] = {OFFSET[SUM_WIDTH-1:9], last_negatives, OFFSET[5:0]};
  assign tree_q[0][TAPS*DIGITS] = {OFFSET[SUM_WIDTH-1:9], last_negatives, OFFSET[5:0]};

  // Reduce each part to two rows
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int INPUTS = rows_after(PART_ROWS, level);
    localparam int GROUPS = INPUTS / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : gen_counter
      logic [SUM_WIDTH-1:0] a_i;
      logic [SUM_WIDTH-1:0] b_i;
      logic [SUM_WIDTH-1:0] c_i;
      logic [SUM_WIDTH-1:0] a_q;
      logic [SUM_WIDTH-1:0] b_q;
      logic [SUM_WIDTH-1:0] c_q;

      assign a_i = tree_i[level][3*group];
      assign b_i = tree_i[level][3*group+1];
      assign c_i = tree_i[level][3*group+2];
      assign a_q = tree_q[level][3*group];
      assign b_q = tree_q[level][3*group+1];
      assign c_q = tree_q[level][3*group+2];

      assign tree_i[level+1][2*group] = a_i ^ b_i ^ c_i;
      assign tree_i[level+1][2*group+1] = ((a_i & b_i) | (a_i & c_i) | (b_i & c_i)) << 1;
      assign tree_q[level+1][2*group] = a_q ^ b_q ^ c_q;
      assign tree_q[level+1][2*group+1] = ((a_q & b_q) | (a_q & c_q) | (b_q & c_q)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : gen_pass
      assign tree_i[level+1][row-GROUPS] = tree_i[level][row];
      assign tree_q[level+1][row-GROUPS] = tree_q[level][row];
    end
  end

  // Register the carry-save result, add it, then drop three bits
  always_ff @(posedge clk) begin
    sum_i_5 <= tree_i[LEVELS][0];
    carry_i_5 <= tree_i[LEVELS][1];
    sum_q_5 <= tree_q[LEVELS][0];
    carry_q_5 <= tree_q[LEVELS][1];
  end

  assign total_i = sum_i_5 + carry_i_5;
  assign total_q = sum_q_5 + carry_q_5;

  always_ff @(posedge clk) begin
    result_i_6 <= total_i[17:3];
    result_q_6 <= total_q[17:3];
    out_re <= result_i_6;
    out_im <= result_q_6;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_position <= '0;
      out_tag <= '0;
    end else begin
      out_valid <= valid_6;
      out_position <= position_6;
      out_tag <= tag_6;
    end
  end

endmodule
