// Result readout

module pcal_readout #(
  parameter int CHANNELS = 128
) (
  input  logic        clk,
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

  output logic        rd_req,
  output logic        rd_bank,
  output logic [6:0]  rd_slot,
  input  logic        rd_grant,
  input  logic        rd_valid,
  input  logic [47:0] rd_re,
  input  logic [47:0] rd_im,

  input  logic        resp_valid,
  output logic        resp_ready,
  input  logic [32:0] resp_data,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [32:0] fifo_data,
  input  logic        fifo_in_reset,

  output logic        overrun,
  output logic        idle
);

  typedef enum logic [2:0] {
    BOUNDARY = 3'd0,
    RESPONSE = 3'd1,
    DISCARD  = 3'd2,
    HEADER   = 3'd3,
    TONES    = 3'd4,
    TRAILER  = 3'd5
  } state_t;

  localparam logic [3:0] TYPE_RESULT = 4'd2;
  localparam logic [3:0] TYPE_TRAILER = 4'd15;
  localparam logic [15:0] CHANNEL_COUNT = 16'(CHANNELS);

  // Size the slot buffer for the longest wait for a read slot. With an
  // 80-tone 1 MHz comb at 128 channels up to 64 enabled bins follow each
  // other in emission order. About 50 words leave at one word per fmt_clk
  // cycle in that time, and the result FIFO holds only about 14 of them.
  localparam int SLOT_DEPTH = 16;
  localparam int SLOT_POINTER_WIDTH = $clog2(SLOT_DEPTH);

  state_t      state;
  logic        pending;
  logic [9:0]  word_count;
  logic [1:0]  tone_word;
  logic [7:0]  slots_sent;
  logic        trailer_overrun;
  logic        response_started;
  logic [7:0]  dropped;
  logic        output_result;

  // Hold the finished integration until its packet starts, and the packet's
  // integration while it is sent
  logic        next_bank;
  logic        next_invalid;
  logic        next_fault;
  logic        next_recentre;
  logic [7:0]  next_tones;
  logic [23:0] next_frames;
  logic [31:0] next_updates;
  logic [15:0] next_latency;
  logic [7:0]  next_sequence;
  logic        next_clk;
  logic        head_bank;
  logic        head_invalid;
  logic        head_fault;
  logic        head_recentre;
  logic [7:0]  head_tones;
  logic [23:0] head_frames;
  logic [31:0] head_updates;
  logic [15:0] head_latency;
  logic [7:0]  head_sequence;
  logic        head_clk;
  logic        packet_start;

  pcal_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_bank <= 1'b0;
      next_invalid <= 1'b0;
      next_fault <= 1'b0;
      next_recentre <= 1'b0;
      next_tones <= 8'd0;
      next_frames <= 24'd0;
      next_updates <= 32'd0;
      next_latency <= 16'd0;
      next_sequence <= 8'd0;
    end else begin
      next_bank <= done_bank;
      next_invalid <= done_invalid;
      next_fault <= done_fault;
      next_recentre <= done_recentre;
      next_tones <= tone_count;
      next_frames <= done_frames;
      next_updates <= done_updates;
      next_latency <= done_latency;
      next_sequence <= done_sequence;
    end
  end

  pcal_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (packet_start),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_bank <= 1'b0;
      head_invalid <= 1'b0;
      head_fault <= 1'b0;
      head_recentre <= 1'b0;
      head_tones <= 8'd0;
      head_frames <= 24'd0;
      head_updates <= 32'd0;
      head_latency <= 16'd0;
      head_sequence <= 8'd0;
    end else begin
      head_bank <= next_bank;
      head_invalid <= next_invalid;
      head_fault <= next_fault;
      head_recentre <= next_recentre;
      head_tones <= next_tones;
      head_frames <= next_frames;
      head_updates <= next_updates;
      head_latency <= next_latency;
      head_sequence <= next_sequence;
    end
  end

  // Slot buffer, one entry per slot, stored as its three tone words
  logic [31:0]                   slot_low [SLOT_DEPTH];
  logic [31:0]                   slot_middle [SLOT_DEPTH];
  logic [31:0]                   slot_high [SLOT_DEPTH];
  logic [SLOT_POINTER_WIDTH:0]   buffer_count;
  logic [SLOT_POINTER_WIDTH-1:0] buffer_write_pointer;
  logic [SLOT_POINTER_WIDTH-1:0] buffer_read_pointer;
  logic [1:0]                    in_flight;
  logic [1:0]                    discard;
  logic [7:0]                    read_slot;
  logic                          store;
  logic                          pop;
  logic                          flush;

  for (genvar entry = 0; entry < SLOT_DEPTH; entry++) begin : gen_slot
    logic        slot_clk;
    logic [31:0] low;
    logic [31:0] middle;
    logic [31:0] high;

    pcal_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (store & (buffer_write_pointer == SLOT_POINTER_WIDTH'(entry))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      low <= rd_re[31:0];
      middle <= {rd_im[15:0], rd_re[47:32]};
      high <= rd_im[47:16];
    end

    assign slot_low[entry] = low;
    assign slot_middle[entry] = middle;
    assign slot_high[entry] = high;
  end

  // Choose the next word
  logic        can_load;
  logic        source_valid;
  logic [32:0] source_data;
  logic        commit;
  logic [31:0] header_word;
  logic [31:0] tone_data;

  assign can_load = ~fifo_valid | fifo_ready;

  always_comb begin
    case (word_count[1:0])
      2'd0: header_word = {TYPE_RESULT, head_invalid, head_fault, head_recentre, 1'b0, dropped, head_tones, head_sequence};
      2'd1: header_word = {8'd0, head_frames};
      2'd2: header_word = head_updates;
      default: header_word = {CHANNEL_COUNT, head_latency};
    endcase
  end

  always_comb begin
    case (tone_word)
      2'd0: tone_data = slot_low[buffer_read_pointer];
      2'd1: tone_data = slot_middle[buffer_read_pointer];
      default: tone_data = slot_high[buffer_read_pointer];
    endcase
  end

  always_comb begin
    case (state)
      RESPONSE: begin
        source_valid = resp_valid;
        source_data = resp_data;
      end
      HEADER: begin
        source_valid = 1'b1;
        source_data = {1'b0, header_word};
      end
      TONES: begin
        source_valid = (buffer_count != '0);
        source_data = {1'b0, tone_data};
      end
      TRAILER: begin
        source_valid = 1'b1;
        source_data = {1'b1, TYPE_TRAILER, ~trailer_overrun, trailer_overrun, 1'b0, 9'd0, 6'd0, word_count};
      end
      default: begin
        source_valid = 1'b0;
        source_data = 33'd0;
      end
    endcase
  end

  assign commit = can_load & source_valid & ~fifo_in_reset;
  assign resp_ready = ((state == RESPONSE) & can_load & ~fifo_in_reset) | (state == DISCARD);

  // Advance the packet
  logic       in_packet;
  logic       bank_claimed;
  state_t     state_next;
  logic       pending_next;
  logic [9:0] word_count_next;
  logic [1:0] tone_word_next;
  logic [7:0] slots_sent_next;
  logic       trailer_overrun_next;
  logic       response_started_next;
  logic       header_sent;
  logic [1:0] drop_count;
  logic       overrun_event;

  assign in_packet = (state == HEADER) | (state == TONES) | (state == TRAILER);
  // A newer integration's write to the bank before every slot is read ends the packet
  assign bank_claimed = claim & (claim_bank == head_bank) & ((state == HEADER) | (state == TONES))
                      & ((read_slot < head_tones) | (in_flight != 2'd0)) & ~fifo_in_reset;
  assign packet_start = (state == BOUNDARY) & (state_next == HEADER);

  // Keep a response whose first word waits in the write register at a FIFO
  // reset, because the command side has already given that word up. A
  // response has two words, so in RESPONSE after its first commit the
  // register holds its first word.
  logic keep_response;

  assign keep_response = (state == RESPONSE) & response_started & fifo_valid;

  always_comb begin
    state_next = state;
    pending_next = pending;
    word_count_next = word_count;
    tone_word_next = tone_word;
    slots_sent_next = slots_sent;
    trailer_overrun_next = trailer_overrun;
    response_started_next = response_started;
    header_sent = 1'b0;
    pop = 1'b0;
    flush = 1'b0;
    drop_count = 2'd0;
    overrun_event = 1'b0;

    // Step through the words
    case (state)
      BOUNDARY: begin
        if (!fifo_in_reset && resp_valid) begin
          state_next = RESPONSE;
          response_started_next = 1'b0;
        end else if (!fifo_in_reset && pending && !done) begin
          state_next = HEADER;
          pending_next = 1'b0;
          word_count_next = 10'd0;
          tone_word_next = 2'd0;
          slots_sent_next = 8'd0;
          trailer_overrun_next = 1'b0;
        end
      end
      RESPONSE: begin
        if (commit) begin
          response_started_next = 1'b1;
          if (resp_data[32]) begin
            state_next = BOUNDARY;
          end
        end
      end
      DISCARD: begin
        if (resp_valid && resp_data[32]) begin
          state_next = BOUNDARY;
        end
      end
      HEADER: begin
        if (commit) begin
          word_count_next = word_count + 10'd1;
          header_sent = (word_count == 10'd0);
          if (word_count[1:0] == 2'd3) begin
            state_next = (head_tones == 8'd0) ? TRAILER : TONES;
          end
        end
      end
      TONES: begin
        if (commit) begin
          word_count_next = word_count + 10'd1;
          if (tone_word == 2'd2) begin
            tone_word_next = 2'd0;
            slots_sent_next = slots_sent + 8'd1;
            pop = 1'b1;
            if (slots_sent + 8'd1 == head_tones) begin
              state_next = TRAILER;
            end
          end else begin
            tone_word_next = tone_word + 2'd1;
          end
        end
      end
      TRAILER: begin
        if (commit) begin
          state_next = BOUNDARY;
        end
      end
      default: begin
        state_next = BOUNDARY;
      end
    endcase

    // Drop a finished integration that still waits when the next one finishes
    if (done) begin
      pending_next = 1'b1;
      if (pending) begin
        drop_count = drop_count + 2'd1;
        overrun_event = 1'b1;
      end
    end

    // Abandon the packet whose bank a newer integration has begun to write.
    // A header that has not entered the FIFO is dropped without a trailer.
    if (bank_claimed && (state_next != TRAILER)) begin
      flush = 1'b1;
      drop_count = drop_count + 2'd1;
      overrun_event = 1'b1;
      if ((state == HEADER) && (word_count == 10'd0) && !commit) begin
        state_next = BOUNDARY;
      end else begin
        state_next = TRAILER;
        trailer_overrun_next = 1'b1;
      end
    end

    // Abandon the packet in progress while the result FIFO is in reset
    if (fifo_in_reset) begin
      case (state)
        RESPONSE: begin
          if (!keep_response) begin
            state_next = response_started ? DISCARD : BOUNDARY;
          end
        end
        HEADER, TONES, TRAILER: begin
          state_next = BOUNDARY;
          flush = 1'b1;
          // An overrun trailer's packet was counted when it was closed
          // An unstarted packet is sent again unless a newer integration has
          // replaced it in the waiting registers
          if ((word_count == 10'd0) && !pending && !done) begin
            pending_next = 1'b1;
          end else if (word_count == 10'd0) begin
            drop_count = drop_count + 2'd1;
          end else if (!((state == TRAILER) && trailer_overrun)) begin
            drop_count = drop_count + 2'd1;
          end
        end
        default: begin
        end
      endcase

      // Count a packet whose trailer has not yet left the write register.
      // An overrun trailer was counted when its packet was closed.
      if (fifo_valid && output_result && fifo_data[32] && !fifo_data[26]) begin
        drop_count = drop_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= BOUNDARY;
      pending <= 1'b0;
      word_count <= 10'd0;
      tone_word <= 2'd0;
      slots_sent <= 8'd0;
      trailer_overrun <= 1'b0;
      response_started <= 1'b0;
      overrun <= 1'b0;
    end else begin
      state <= state_next;
      pending <= pending_next;
      word_count <= word_count_next;
      tone_word <= tone_word_next;
      slots_sent <= slots_sent_next;
      trailer_overrun <= trailer_overrun_next;
      response_started <= response_started_next;
      overrun <= overrun_event;
    end
  end

  // Count dropped integrations until the next header, with those that the
  // integration ledger had no room for
  logic [9:0] dropped_sum;

  assign dropped_sum = {2'b0, header_sent ? 8'd0 : dropped} + {8'd0, drop_count}
                     + {2'b0, done ? done_losses : 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 8'd0;
    end else begin
      dropped <= (dropped_sum[9:8] != 2'd0) ? 8'd255 : dropped_sum[7:0];
    end
  end

  // Request slots while the buffer has room for them, so that reads are
  // paced by the free space of the result FIFO behind it
  logic                        reading;
  logic [SLOT_POINTER_WIDTH:0] occupancy;

  assign reading = ((state == HEADER) | (state == TONES)) & ~bank_claimed & ~fifo_in_reset;
  assign occupancy = buffer_count + (SLOT_POINTER_WIDTH+1)'(in_flight);
  assign rd_req = reading & (read_slot < head_tones) & (occupancy < (SLOT_POINTER_WIDTH+1)'(SLOT_DEPTH));
  assign rd_bank = head_bank;
  assign rd_slot = read_slot[6:0];
  assign store = rd_valid & (discard == 2'd0) & ~flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot <= 8'd0;
      in_flight <= 2'd0;
      discard <= 2'd0;
      buffer_count <= '0;
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
    end else begin
      if ((state == BOUNDARY) && (state_next == HEADER)) begin
        read_slot <= 8'd0;
      end else if (rd_grant) begin
        read_slot <= read_slot + 8'd1;
      end

      in_flight <= in_flight + {1'b0, rd_grant} - {1'b0, rd_valid};

      if (flush) begin
        discard <= in_flight - {1'b0, rd_valid};
      end else if (rd_valid && (discard != 2'd0)) begin
        discard <= discard - 2'd1;
      end

      if (flush) begin
        buffer_count <= '0;
        buffer_write_pointer <= '0;
        buffer_read_pointer <= '0;
      end else begin
        buffer_count <= buffer_count + (SLOT_POINTER_WIDTH+1)'(store) - (SLOT_POINTER_WIDTH+1)'(pop);
        if (store) begin
          buffer_write_pointer <= buffer_write_pointer + 1'b1;
        end
        if (pop) begin
          buffer_read_pointer <= buffer_read_pointer + 1'b1;
        end
      end
    end
  end

  // Result FIFO write register
  logic output_clk;

  pcal_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    fifo_data <= source_data;
    output_result <= (state != RESPONSE);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_valid <= 1'b0;
    end else if (fifo_in_reset) begin
      fifo_valid <= keep_response;
    end else if (commit) begin
      fifo_valid <= 1'b1;
    end else if (fifo_ready) begin
      fifo_valid <= 1'b0;
    end
  end

  assign idle = ~pending & ~done & ~in_packet & ~(fifo_valid & output_result);

endmodule
