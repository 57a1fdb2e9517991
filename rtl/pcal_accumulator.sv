// Tone accumulator

module pcal_accumulator #(
  parameter int CHANNELS = 128,
  localparam int M = $clog2(CHANNELS)
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            in_valid,
  input  logic            in_enabled,
  input  logic [6:0]      in_slot,
  input  logic [16+M-1:0] in_re,
  input  logic [16+M-1:0] in_im,
  input  logic [M-1:0]    in_index,
  input  logic [7:0]      in_tag,

  input  logic            rd_req,
  input  logic            rd_bank,
  input  logic [6:0]      rd_slot,
  output logic            rd_grant,
  output logic            rd_valid,
  output logic [47:0]     rd_re,
  output logic [47:0]     rd_im,

  output logic            write_event,
  output logic            frame_end,
  output logic            last_end,
  output logic            end_bank,
  output logic            first_write,
  output logic            claim,
  output logic            claim_bank,
  output logic            busy
);

  localparam int YW = 16 + M;
  localparam int TAG_INTEGRATE = 1;
  localparam int TAG_FIRST = 2;
  localparam int TAG_LAST = 3;
  localparam int TAG_BANK = 4;
  localparam logic [M-1:0] LAST_INDEX = M'(CHANNELS - 1);

  // Input register
  logic          s1_valid;
  logic          s1_enabled;
  logic [6:0]    s1_slot;
  logic [YW-1:0] s1_re;
  logic [YW-1:0] s1_im;
  logic [M-1:0]  s1_index;
  logic [7:0]    s1_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_enabled <= in_enabled;
    s1_slot <= in_slot;
    s1_re <= in_re;
    s1_im <= in_im;
    s1_index <= in_index;
    s1_tag <= in_tag;
  end

  // Pipeline beside the accumulator words
  logic          s2_valid;
  logic          s2_write;
  logic          s2_keep;
  logic [7:0]    s2_address;
  logic [YW-1:0] s2_re;
  logic [YW-1:0] s2_im;
  logic [M-1:0]  s2_index;
  logic [7:0]    s2_tag;

  logic          s3_valid;
  logic          s3_write;
  logic          s3_keep;
  logic [7:0]    s3_address;
  logic [YW-1:0] s3_re;
  logic [YW-1:0] s3_im;
  logic [M-1:0]  s3_index;
  logic [7:0]    s3_tag;

  logic          s4_valid;
  logic          s4_write;
  logic          s4_keep;
  logic [7:0]    s4_address;
  logic [YW-1:0] s4_re;
  logic [YW-1:0] s4_im;
  logic [M-1:0]  s4_index;
  logic [7:0]    s4_tag;

  logic          s5_valid;
  logic          s5_write;
  logic [7:0]    s5_address;
  logic [M-1:0]  s5_index;
  logic [7:0]    s5_tag;
  logic [23:0]   s5_re_low;
  logic [23:0]   s5_im_low;
  logic          s5_re_carry;
  logic          s5_im_carry;
  logic [23:0]   s5_re_old_high;
  logic [23:0]   s5_im_old_high;
  logic          s5_re_negative;
  logic          s5_im_negative;

  // Write registers
  logic          s6_write;
  logic [7:0]    s6_address;
  logic [23:0]   s6_re_low;
  logic [23:0]   s6_im_low;
  logic [23:0]   s6_re_high;
  logic [23:0]   s6_im_high;

  // Decide the use of the read port
  logic       s1_write;
  logic       s1_read;
  logic [7:0] s1_address;
  logic [7:0] readout_address;
  logic       accumulate_collision;
  logic       readout_collision;
  logic       read_enable;
  logic [7:0] read_address;

  assign s1_write = s1_valid & s1_enabled & s1_tag[TAG_INTEGRATE];
  assign s1_read = s1_write & ~s1_tag[TAG_FIRST];
  assign s1_address = {s1_tag[TAG_BANK], s1_slot};
  assign readout_address = {rd_bank, rd_slot};

  // Keep a read off the word written in the same cycle. Slots repeat that
  // closely only when a frame is restarted, and its integration is invalid.
  assign accumulate_collision = s5_write & (s5_address == s1_address);
  assign readout_collision = s5_write & (s5_address == readout_address);

  assign rd_grant = rd_req & ~s1_read & ~readout_collision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= (s1_read & ~accumulate_collision) | rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= s1_read ? s1_address : readout_address;
  end

  // Track readout reads to their data
  logic readout_read_2;
  logic readout_read_3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_read_2 <= 1'b0;
      readout_read_3 <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      readout_read_2 <= rd_grant;
      readout_read_3 <= readout_read_2;
      rd_valid <= readout_read_3;
    end
  end

  // Accumulator words
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [31:0] word_c;
  logic [31:0] unused_rdata_0;
  logic [31:0] unused_rdata_1;
  logic [31:0] unused_rdata_2;

  pcal_sram_256x32 #(
    .PORT0_READ (1'b0)
  ) u_acc_0 (
    .clk      (clk),
    .p0_en    (s6_write),
    .p0_we    (1'b1),
    .p0_addr  (s6_address),
    .p0_wdata ({s6_re_high[7:0], s6_re_low}),
    .p0_rdata (unused_rdata_0),
    .p1_en    (read_enable),
    .p1_addr  (read_address),
    .p1_rdata (word_a)
  );

  pcal_sram_256x32 #(
    .PORT0_READ (1'b0)
  ) u_acc_1 (
    .clk      (clk),
    .p0_en    (s6_write),
    .p0_we    (1'b1),
    .p0_addr  (s6_address),
    .p0_wdata ({s6_im_low[15:0], s6_re_high[23:8]}),
    .p0_rdata (unused_rdata_1),
    .p1_en    (read_enable),
    .p1_addr  (read_address),
    .p1_rdata (word_b)
  );

  pcal_sram_256x32 #(
    .PORT0_READ (1'b0)
  ) u_acc_2 (
    .clk      (clk),
    .p0_en    (s6_write),
    .p0_we    (1'b1),
    .p0_addr  (s6_address),
    .p0_wdata ({s6_im_high, s6_im_low[23:16]}),
    .p0_rdata (unused_rdata_2),
    .p1_en    (read_enable),
    .p1_addr  (read_address),
    .p1_rdata (word_c)
  );

  assign rd_re = {word_b[15:0], word_a};
  assign rd_im = {word_c, word_b[31:16]};

  // Carry the bin to the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
      s3_valid <= 1'b0;
      s3_write <= 1'b0;
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_write <= s1_write;
      s3_valid <= s2_valid;
      s3_write <= s2_write;
      s4_valid <= s3_valid;
      s4_write <= s3_write;
    end
  end

  always_ff @(posedge clk) begin
    s2_keep <= s1_read;
    s2_address <= s1_address;
    s2_re <= s1_re;
    s2_im <= s1_im;
    s2_index <= s1_index;
    s2_tag <= s1_tag;
    s3_keep <= s2_keep;
    s3_address <= s2_address;
    s3_re <= s2_re;
    s3_im <= s2_im;
    s3_index <= s2_index;
    s3_tag <= s2_tag;
    s4_keep <= s3_keep;
    s4_address <= s3_address;
    s4_re <= s3_re;
    s4_im <= s3_im;
    s4_index <= s3_index;
    s4_tag <= s3_tag;
  end

  // Add the low halves, starting from zero in the first frame
  logic [47:0] old_re;
  logic [47:0] old_im;
  logic [23:0] add_re;
  logic [23:0] add_im;
  logic [24:0] re_low_sum;
  logic [24:0] im_low_sum;

  assign old_re = s4_keep ? rd_re : 48'd0;
  assign old_im = s4_keep ? rd_im : 48'd0;
  assign add_re = 24'($signed(s4_re));
  assign add_im = 24'($signed(s4_im));
  assign re_low_sum = {1'b0, old_re[23:0]} + {1'b0, add_re};
  assign im_low_sum = {1'b0, old_im[23:0]} + {1'b0, add_im};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_write <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_write <= s4_write;
    end
  end

  always_ff @(posedge clk) begin
    s5_address <= s4_address;
    s5_index <= s4_index;
    s5_tag <= s4_tag;
    s5_re_low <= re_low_sum[23:0];
    s5_im_low <= im_low_sum[23:0];
    s5_re_carry <= re_low_sum[24];
    s5_im_carry <= im_low_sum[24];
    s5_re_old_high <= old_re[47:24];
    s5_im_old_high <= old_im[47:24];
    s5_re_negative <= s4_re[YW-1];
    s5_im_negative <= s4_im[YW-1];
  end

  // Add the high halves with the registered carry. The sign extension of
  // the bin and the carry combine into a step of -1, 0 or +1, which keeps
  // this a two-input adder.
  logic [23:0] re_step;
  logic [23:0] im_step;
  logic [23:0] re_high_sum;
  logic [23:0] im_high_sum;

  assign re_step = {{23{s5_re_negative & ~s5_re_carry}}, s5_re_negative ^ s5_re_carry};
  assign im_step = {{23{s5_im_negative & ~s5_im_carry}}, s5_im_negative ^ s5_im_carry};
  assign re_high_sum = s5_re_old_high + re_step;
  assign im_high_sum = s5_im_old_high + im_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_write <= 1'b0;
    end else begin
      s6_write <= s5_write;
    end
  end

  always_ff @(posedge clk) begin
    s6_address <= s5_address;
    s6_re_low <= s5_re_low;
    s6_im_low <= s5_im_low;
    s6_re_high <= re_high_sum;
    s6_im_high <= im_high_sum;
  end

  // Announce a write to a bank to the readout, four cycles before it is made
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim <= 1'b0;
      claim_bank <= 1'b0;
    end else begin
      claim <= s1_write;
      claim_bank <= s1_tag[TAG_BANK];
    end
  end

  // Report writes and frame ends to the integration ledger
  logic s5_integrate;
  logic s5_frame_start;
  logic s5_frame_end;

  assign s5_integrate = s5_valid & s5_tag[TAG_INTEGRATE];
  assign s5_frame_start = s5_valid & (s5_index == '0);
  assign s5_frame_end = s5_integrate & (s5_index == LAST_INDEX);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_event <= 1'b0;
      frame_end <= 1'b0;
      last_end <= 1'b0;
      end_bank <= 1'b0;
      first_write <= 1'b0;
    end else begin
      write_event <= s5_write;
      frame_end <= s5_frame_end;
      last_end <= s5_frame_end & s5_tag[TAG_LAST];
      end_bank <= s5_tag[TAG_BANK];
      first_write <= s5_frame_start & s5_tag[TAG_FIRST];
    end
  end

  // Show integration frames in flight
  logic s6_integrate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_integrate <= 1'b0;
    end else begin
      s6_integrate <= s5_integrate;
    end
  end

  assign busy = (s1_valid & s1_tag[TAG_INTEGRATE])
              | (s2_valid & s2_tag[TAG_INTEGRATE])
              | (s3_valid & s3_tag[TAG_INTEGRATE])
              | (s4_valid & s4_tag[TAG_INTEGRATE])
              | s5_integrate
              | s6_integrate;

endmodule
