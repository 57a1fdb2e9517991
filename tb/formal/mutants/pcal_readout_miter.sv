// Readout mutant equivalence

module pcal_readout_miter #(
  parameter int CHANNELS = 128
) (
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        done,
  input  logic        done_bank,
  input  logic        done_invalid,
  input  logic        done_fault,
  input  logic        done_recentre,
  input  logic [31:0] done_updates,
  input  logic [7:0]  done_sequence,
  input  logic [7:0]  done_losses,
  input  logic [23:0] done_frames,
  input  logic [15:0] done_latency,
  input  logic [7:0]  tone_count,
  input  logic        claim,
  input  logic        claim_bank,
  input  logic        rd_grant,
  input  logic        rd_valid,
  input  logic [47:0] rd_re,
  input  logic [47:0] rd_im,
  input  logic        resp_valid,
  input  logic [32:0] resp_data,
  input  logic        fifo_ready,
  input  logic        fifo_in_reset
);

  localparam int SLOT_DEPTH = 16;
  localparam logic [2:0] HEADER = 3'd3;
  localparam logic [2:0] TONES = 3'd4;

`ifdef SLOT_FLIP
  localparam logic [7:0] FLIP = `SLOT_FLIP;
`else
  localparam logic [7:0] FLIP = 8'h80;
`endif

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // Instantiate the original and the mutant on the same inputs
  logic        original_rd_req;
  logic        original_rd_bank;
  logic [6:0]  original_rd_slot;
  logic        original_resp_ready;
  logic        original_fifo_valid;
  logic [32:0] original_fifo_data;
  logic        original_overrun;
  logic        original_idle;

  logic        mutant_rd_req;
  logic        mutant_rd_bank;
  logic [6:0]  mutant_rd_slot;
  logic        mutant_resp_ready;
  logic        mutant_fifo_valid;
  logic [32:0] mutant_fifo_data;
  logic        mutant_overrun;
  logic        mutant_idle;

  pcal_readout #(
    .CHANNELS (CHANNELS)
  ) original (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .rd_req             (original_rd_req),
    .rd_bank            (original_rd_bank),
    .rd_slot            (original_rd_slot),
    .rd_grant           (rd_grant),
    .rd_valid           (rd_valid),
    .rd_re              (rd_re),
    .rd_im              (rd_im),
    .resp_valid         (resp_valid),
    .resp_ready         (original_resp_ready),
    .resp_data          (resp_data),
    .fifo_valid         (original_fifo_valid),
    .fifo_ready         (fifo_ready),
    .fifo_data          (original_fifo_data),
    .fifo_in_reset      (fifo_in_reset),
    .overrun            (original_overrun),
    .idle               (original_idle)
  );

  pcal_readout_mutant #(
    .CHANNELS (CHANNELS)
  ) mutant (
    .clk                (clk),
    .rst_n              (rst_n),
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
    .rd_req             (mutant_rd_req),
    .rd_bank            (mutant_rd_bank),
    .rd_slot            (mutant_rd_slot),
    .rd_grant           (rd_grant),
    .rd_valid           (rd_valid),
    .rd_re              (rd_re),
    .rd_im              (rd_im),
    .resp_valid         (resp_valid),
    .resp_ready         (mutant_resp_ready),
    .resp_data          (resp_data),
    .fifo_valid         (mutant_fifo_valid),
    .fifo_ready         (fifo_ready),
    .fifo_data          (mutant_fifo_data),
    .fifo_in_reset      (fifo_in_reset),
    .overrun            (mutant_overrun),
    .idle               (mutant_idle)
  );

  // Start in reset, with the registers that have no reset alike in both
  // copies, as two runs of one netlist would be
  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
      assume (mutant.fifo_data == original.fifo_data);
      assume (mutant.output_result == original.output_result);
    end
  end

`ifdef SHORT_PACKET
  // Narrow the inputs to a packet of two tones on an open stream, so that the
  // bounded check reaches the mutant's difference within its depth
  always_comb begin
    if (!initial_step) begin
      assume (rst_n);
    end
    assume (tone_count == 8'd2);
    assume (!claim);
    assume (!resp_valid);
    assume (!fifo_in_reset);
    assume (fifo_ready);
  end
`endif

  for (genvar entry = 0; entry < SLOT_DEPTH; entry++) begin : gen_start
    always_comb begin
      if (initial_step) begin
        assume (mutant.gen_slot[entry].low == original.gen_slot[entry].low);
        assume (mutant.gen_slot[entry].middle == original.gen_slot[entry].middle);
        assume (mutant.gen_slot[entry].high == original.gen_slot[entry].high);
      end
    end
  end

  // Compare every output
  always_comb begin
    assert (mutant_rd_req == original_rd_req);
    assert (mutant_rd_bank == original_rd_bank);
    assert (mutant_rd_slot == original_rd_slot);
    assert (mutant_resp_ready == original_resp_ready);
    assert (mutant_fifo_valid == original_fifo_valid);
    assert (mutant_fifo_data == original_fifo_data);
    assert (mutant_overrun == original_overrun);
    assert (mutant_idle == original_idle);
  end

`ifndef OUTPUTS_ONLY
  // Relate the packet state of the two copies
  always_comb begin
    assert (mutant.state == original.state);
    assert (mutant.pending == original.pending);
    assert (mutant.word_count == original.word_count);
    assert (mutant.tone_word == original.tone_word);
    assert (mutant.trailer_overrun == original.trailer_overrun);
    assert (mutant.response_started == original.response_started);
    assert (mutant.dropped == original.dropped);
    assert (mutant.next_bank == original.next_bank);
    assert (mutant.next_invalid == original.next_invalid);
    assert (mutant.next_fault == original.next_fault);
    assert (mutant.next_recentre == original.next_recentre);
    assert (mutant.next_tones == original.next_tones);
    assert (mutant.next_frames == original.next_frames);
    assert (mutant.next_updates == original.next_updates);
    assert (mutant.next_latency == original.next_latency);
    assert (mutant.next_sequence == original.next_sequence);
    assert (mutant.output_result == original.output_result);
    assert (mutant.head_bank == original.head_bank);
    assert (mutant.head_invalid == original.head_invalid);
    assert (mutant.head_fault == original.head_fault);
    assert (mutant.head_recentre == original.head_recentre);
    assert (mutant.head_tones == original.head_tones);
    assert (mutant.head_frames == original.head_frames);
    assert (mutant.head_updates == original.head_updates);
    assert (mutant.head_latency == original.head_latency);
    assert (mutant.head_sequence == original.head_sequence);
    assert (mutant.read_slot == original.read_slot);
    assert (mutant.in_flight == original.in_flight);
    assert (mutant.discard == original.discard);
    assert (mutant.buffer_count == original.buffer_count);
    assert (mutant.buffer_write_pointer == original.buffer_write_pointer);
    assert (mutant.buffer_read_pointer == original.buffer_read_pointer);
  end

  for (genvar entry = 0; entry < SLOT_DEPTH; entry++) begin : gen_slot_equal
    always_comb begin
      assert (mutant.gen_slot[entry].low == original.gen_slot[entry].low);
      assert (mutant.gen_slot[entry].middle == original.gen_slot[entry].middle);
      assert (mutant.gen_slot[entry].high == original.gen_slot[entry].high);
    end
  end

  // Bound the slot count difference by the tone word. A packet enters
  // HEADER from BOUNDARY only, which clears both counts.
  always_comb begin
    if (original.state == HEADER) begin
      assert (original.tone_word == 2'd0);
    end
    if (original.state == TONES) begin
      assert (original.tone_word != 2'd3);
    end
    if ((original.state == HEADER) || (original.state == TONES)) begin
      assert (mutant.slots_sent == (original.slots_sent ^ ((original.tone_word == 2'd1) ? FLIP : 8'd0)));
    end
  end
`endif

  // Reach the reads of slots_sent
  always_comb begin
    cover ((original.state == TONES) && original.commit && (original.tone_word == 2'd2));
    cover ((original.state == TONES) && original.commit && (original.tone_word == 2'd1) && (mutant.slots_sent != original.slots_sent));
  end

endmodule
