// Accumulator mutant equivalence

module pcal_accumulator_miter #(
  parameter int CHANNELS = 128,
  localparam int M = $clog2(CHANNELS)
) (
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic            in_enabled,
  input  logic [6:0]      in_slot,
  input  logic [16+M-1:0] in_re,
  input  logic [16+M-1:0] in_im,
  input  logic [M-1:0]    in_index,
  input  logic [9:0]      in_tag,
  input  logic            rd_req,
  input  logic            rd_bank,
  input  logic [6:0]      rd_slot,
  input  logic [31:0]     word_a_0,
  input  logic [31:0]     word_a_1,
  input  logic [31:0]     word_b_0,
  input  logic [31:0]     word_b_1,
  input  logic [31:0]     word_c_0,
  input  logic [31:0]     word_c_1
);

  localparam int TAG_BANK = 4;

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // Instantiate the original and the mutant on the same inputs
  logic        original_rd_grant;
  logic        original_rd_valid;
  logic [47:0] original_rd_re;
  logic [47:0] original_rd_im;
  logic        original_done;
  logic        original_done_bank;
  logic        original_done_invalid;
  logic        original_done_fault;
  logic        original_done_recentre;
  logic [31:0] original_done_updates;
  logic        original_first_write;
  logic        original_busy;

  logic        mutant_rd_grant;
  logic        mutant_rd_valid;
  logic [47:0] mutant_rd_re;
  logic [47:0] mutant_rd_im;
  logic        mutant_done;
  logic        mutant_done_bank;
  logic        mutant_done_invalid;
  logic        mutant_done_fault;
  logic        mutant_done_recentre;
  logic [31:0] mutant_done_updates;
  logic        mutant_first_write;
  logic        mutant_busy;

  pcal_accumulator #(
    .CHANNELS (CHANNELS)
  ) original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_enabled    (in_enabled),
    .in_slot       (in_slot),
    .in_re         (in_re),
    .in_im         (in_im),
    .in_index      (in_index),
    .in_tag        (in_tag),
    .rd_req        (rd_req),
    .rd_bank       (rd_bank),
    .rd_slot       (rd_slot),
    .rd_grant      (original_rd_grant),
    .rd_valid      (original_rd_valid),
    .rd_re         (original_rd_re),
    .rd_im         (original_rd_im),
    .done          (original_done),
    .done_bank     (original_done_bank),
    .done_invalid  (original_done_invalid),
    .done_fault    (original_done_fault),
    .done_recentre (original_done_recentre),
    .done_updates  (original_done_updates),
    .first_write   (original_first_write),
    .busy          (original_busy)
  );

  pcal_accumulator_mutant #(
    .CHANNELS (CHANNELS)
  ) mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_enabled    (in_enabled),
    .in_slot       (in_slot),
    .in_re         (in_re),
    .in_im         (in_im),
    .in_index      (in_index),
    .in_tag        (in_tag),
    .rd_req        (rd_req),
    .rd_bank       (rd_bank),
    .rd_slot       (rd_slot),
    .rd_grant      (mutant_rd_grant),
    .rd_valid      (mutant_rd_valid),
    .rd_re         (mutant_rd_re),
    .rd_im         (mutant_rd_im),
    .done          (mutant_done),
    .done_bank     (mutant_done_bank),
    .done_invalid  (mutant_done_invalid),
    .done_fault    (mutant_done_fault),
    .done_recentre (mutant_done_recentre),
    .done_updates  (mutant_done_updates),
    .first_write   (mutant_first_write),
    .busy          (mutant_busy)
  );

  // Share the accumulator words between the copies
  assign original.u_acc_0.p0_word = word_a_0;
  assign original.u_acc_0.p1_word = word_a_1;
  assign original.u_acc_1.p0_word = word_b_0;
  assign original.u_acc_1.p1_word = word_b_1;
  assign original.u_acc_2.p0_word = word_c_0;
  assign original.u_acc_2.p1_word = word_c_1;
  assign mutant.u_acc_0.p0_word = word_a_0;
  assign mutant.u_acc_0.p1_word = word_a_1;
  assign mutant.u_acc_1.p0_word = word_b_0;
  assign mutant.u_acc_1.p1_word = word_b_1;
  assign mutant.u_acc_2.p0_word = word_c_0;
  assign mutant.u_acc_2.p1_word = word_c_1;

  // Start in reset in functional mode
  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
    end
    assume (!scan_en);
  end

  // Hold the tag between frame starts once a bin has arrived after reset.
  // Upstream, the FFT loads its output tag only with a valid bin of index 0,
  // and the tone selector delays tag, index and valid alike. Bins that were
  // in flight at a reset carry old tags with the valid flag cleared.
  logic       tag_settled;
  logic [9:0] previous_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_settled <= 1'b0;
    end else if (in_valid) begin
      tag_settled <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    previous_tag <= in_tag;
  end

  always_comb begin
`ifndef FREE_TAG
    if (tag_settled) begin
      assume ((in_tag == previous_tag) || (in_valid && (in_index == '0)));
    end
`endif
  end

  // Compare every output
  always_comb begin
    assert (mutant_rd_grant == original_rd_grant);
    assert (mutant_rd_valid == original_rd_valid);
    assert (mutant_rd_re == original_rd_re);
    assert (mutant_rd_im == original_rd_im);
    assert (mutant_done == original_done);
    assert (mutant_done_bank == original_done_bank);
    assert (mutant_done_invalid == original_done_invalid);
    assert (mutant_done_fault == original_done_fault);
    assert (mutant_done_recentre == original_done_recentre);
    assert (mutant_done_updates == original_done_updates);
    assert (mutant_first_write == original_first_write);
    assert (mutant_busy == original_busy);
  end

  // Check that the two copies write and read the same words, which is what
  // makes the shared read data sound
  always_comb begin
    assert (mutant.u_acc_0.p0_en == original.u_acc_0.p0_en);
    assert (mutant.u_acc_1.p0_en == original.u_acc_1.p0_en);
    assert (mutant.u_acc_2.p0_en == original.u_acc_2.p0_en);
    assert (mutant.u_acc_0.p1_en == original.u_acc_0.p1_en);
    assert (mutant.u_acc_1.p1_en == original.u_acc_1.p1_en);
    assert (mutant.u_acc_2.p1_en == original.u_acc_2.p1_en);
    if (original.u_acc_0.p0_en) begin
      assert (mutant.u_acc_0.p0_we == original.u_acc_0.p0_we);
      assert (mutant.u_acc_0.p0_addr == original.u_acc_0.p0_addr);
      assert (mutant.u_acc_0.p0_wdata == original.u_acc_0.p0_wdata);
    end
    if (original.u_acc_1.p0_en) begin
      assert (mutant.u_acc_1.p0_we == original.u_acc_1.p0_we);
      assert (mutant.u_acc_1.p0_addr == original.u_acc_1.p0_addr);
      assert (mutant.u_acc_1.p0_wdata == original.u_acc_1.p0_wdata);
    end
    if (original.u_acc_2.p0_en) begin
      assert (mutant.u_acc_2.p0_we == original.u_acc_2.p0_we);
      assert (mutant.u_acc_2.p0_addr == original.u_acc_2.p0_addr);
      assert (mutant.u_acc_2.p0_wdata == original.u_acc_2.p0_wdata);
    end
    if (original.u_acc_0.p1_en) begin
      assert (mutant.u_acc_0.p1_addr == original.u_acc_0.p1_addr);
    end
    if (original.u_acc_1.p1_en) begin
      assert (mutant.u_acc_1.p1_addr == original.u_acc_1.p1_addr);
    end
    if (original.u_acc_2.p1_en) begin
      assert (mutant.u_acc_2.p1_addr == original.u_acc_2.p1_addr);
    end
  end

`ifndef OUTPUTS_ONLY
  // Relate the integration state of the two copies
  always_comb begin
    assert (mutant.run_open == original.run_open);
    assert (mutant.run_invalid == original.run_invalid);
    assert (mutant.run_fault == original.run_fault);
    assert (mutant.run_recentre == original.run_recentre);
    assert (mutant.run_updates == original.run_updates);
    assert (mutant.handoff_frame == original.handoff_frame);
    assert (mutant.handback_frame == original.handback_frame);
    if (original.run_open) begin
      assert (mutant.run_bank == original.run_bank);
    end
  end

  // Tie the tag at stage 5 to the open integration
  always_comb begin
    if (original.run_open && !original.s5_frame_start) begin
      assert (original.s5_tag[TAG_BANK] == original.run_bank);
    end
    if (!tag_settled) begin
      assert (!original.run_open);
    end
  end
`endif

  // Reach the cases that read run_bank
  always_comb begin
    cover (original.s5_cut_end && original.run_bank && !original.s5_tag[TAG_BANK]);
    cover (original.s5_frame_start && original.run_open && original.run_bank && !original.s5_cut_end);
    cover (original.done && original.done_bank && original.done_invalid);
  end

endmodule
