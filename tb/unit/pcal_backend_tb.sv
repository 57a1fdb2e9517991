// Accumulator and readout testbench

`timescale 1ns / 1ps

module pcal_backend_tb;

  parameter int CHANNELS = 128;
  parameter string VECTORS = "build/backend/vectors/128";
  localparam int M = $clog2(CHANNELS);

  localparam int READOUT_COMPLETE = 0;
  localparam int READOUT_ABANDONED = 1;

  localparam int OUTCOME_COMPLETE = 0;
  localparam int OUTCOME_ABANDONED = 1;
  localparam int OUTCOME_DROPPED = 2;

  localparam logic [2:0] STATE_BOUNDARY = 3'd0;
  localparam logic [2:0] STATE_HEADER = 3'd3;
  localparam logic [2:0] STATE_TONES = 3'd4;

  int              tones;
  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            in_valid = 1'b0;
  logic            in_enabled = 1'b0;
  logic [6:0]      in_slot = '0;
  logic [16+M-1:0] in_re = '0;
  logic [16+M-1:0] in_im = '0;
  logic [M-1:0]    in_index = '0;
  logic [7:0]      in_tag = '0;
  logic            rd_req;
  logic            rd_bank;
  logic [6:0]      rd_slot;
  logic            rd_grant;
  logic            rd_valid;
  logic [47:0]     rd_re;
  logic [47:0]     rd_im;
  logic            write_event;
  logic            frame_end;
  logic            last_end;
  logic            end_bank;
  logic            first_write;
  logic            claim;
  logic            claim_bank;
  logic            done = 1'b0;
  logic            done_bank = 1'b0;
  logic            done_invalid = 1'b0;
  logic            done_fault = 1'b0;
  logic            done_recentre = 1'b0;
  logic [31:0]     done_updates = '0;
  logic [7:0]      done_sequence = '0;
  logic [7:0]      done_losses = '0;
  logic [23:0]     done_frames = '0;
  logic [15:0]     done_latency = '0;
  logic            busy;
  logic            resp_ready;
  logic            fifo_valid;
  logic            fifo_ready = 1'b0;
  logic [32:0]     fifo_data;
  logic            overrun;
  logic            idle;

  pcal_accumulator #(.CHANNELS(CHANNELS)) u_accumulator (
    .clk, .rst_n, .scan_en(1'b0), .in_valid, .in_enabled, .in_slot, .in_re, .in_im, .in_index, .in_tag,
    .rd_req, .rd_bank, .rd_slot, .rd_grant, .rd_valid, .rd_re, .rd_im,
    .write_event, .frame_end, .last_end, .end_bank, .first_write, .claim, .claim_bank, .busy
  );

  pcal_readout #(.CHANNELS(CHANNELS)) u_readout (
    .clk, .rst_n, .scan_en(1'b0),
    .done, .done_bank, .done_invalid, .done_fault, .done_recentre, .done_updates,
    .done_sequence, .done_losses, .done_frames, .done_latency, .tone_count(8'(tones)), .claim, .claim_bank,
    .rd_req, .rd_bank, .rd_slot, .rd_grant, .rd_valid, .rd_re, .rd_im,
    .resp_valid(1'b0), .resp_ready, .resp_data(33'd0),
    .fifo_valid, .fifo_ready, .fifo_data, .fifo_in_reset(1'b0),
    .overrun, .idle
  );

  always #6.25 clk = ~clk;

  logic [95:0] input_words [0:32767];
  logic [143:0] done_words [0:63];
  logic [95:0] slot_words [0:8191];
  logic [31:0] readout_words [0:63];

  int errors = 0;
  int packets = 0;
  int slots_compared = 0;
  int word_number = 0;
  int packet_number = 0;
  int complete_packets = 0;
  int abandoned_packets = 0;
  int dropped_since_header = 0;
  int overrun_pulses = 0;
  int dropped_packets = 0;
  int driven_count = 0;
  int start_cycle = -1;
  int closes = 0;
  int window_updates = 0;
  int window_frames = 0;
  logic [32:0] sink [$];

  int cycle_count = 0;

  // Count cycles from the first driven input, the model's cycle 0
  always @(posedge clk) begin
    cycle_count <= cycle_count + 1;
    if (driven_count == 1 && start_cycle < 0) begin
      start_cycle = cycle_count - 1;
    end
  end

  // Model the integration ledger on the accumulator pulses. An integration
  // whose last frame is whole closes at the last_end of its bank, any other
  // at its cycle from the vectors. The writes and whole frames between two
  // closes are the closing integration's.
  always @(posedge clk) begin
    if (rst_n && start_cycle >= 0) begin
      logic [143:0] word;
      logic         closing;
      int           now;
      int           updates;
      int           frames;
      now = cycle_count - 1 - start_cycle;
      word = done_words[closes + 1];
      closing = 1'b0;
      if (closes < int'(done_words[0])) begin
        closing = word[108] ? (last_end && end_bank == word[104]) : (now == int'(word[143:112]));
      end
      updates = window_updates + int'(write_event);
      frames = window_frames + int'(frame_end);
      done <= closing;
      if (closing) begin
        if (now != int'(word[143:112])) begin
          $display("ERROR: integration %0d closes in cycle %0d, expected %0d", closes, now, word[143:112]);
          errors++;
        end
        done_bank <= word[104];
        done_invalid <= word[109] | word[92] | word[88] | (word[87:80] != 8'd0) | (frames != int'(word[55:32]));
        done_fault <= word[92];
        done_recentre <= word[88];
        done_updates <= 32'(updates);
        done_sequence <= word[79:72];
        done_losses <= word[87:80];
        done_frames <= word[55:32];
        done_latency <= word[71:56];
        closes++;
        updates = 0;
        frames = 0;
      end
      window_updates = updates;
      window_frames = frames;
    end
  end

  // Model each integration's outcome from the claims and reads between the units
  // A packet is abandoned when a claim of its bank meets a slot not yet granted or a read
  // still in flight, and a finished integration that still waits at the next done is
  // dropped. The readout's state only marks where a packet starts and which words it reads.
  int          outcome [64];
  int          model_done = 0;
  int          model_waiting = -1;
  int          model_current = -1;
  int          model_grants = 0;
  int          model_in_flight = 0;
  int          model_words = 0;
  int          model_abandoned = -1;
  int          claims_survived = 0;
  int          claims_abandoning = 0;
  logic        overrun_due = 1'b0;
  logic        load_open = 1'b0;
  logic [2:0]  previous_state = STATE_BOUNDARY;

  initial begin
    foreach (outcome[n]) begin
      outcome[n] = OUTCOME_COMPLETE;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      logic       abandoning;
      logic [2:0] state;
      state = u_readout.state;

      // Count the words of the current packet that entered the write register
      if (load_open && fifo_valid) begin
        model_words++;
      end

      // Settle an abandoned packet's form once its last commit is known
      if (model_abandoned >= 0) begin
        outcome[model_abandoned] = (model_words == 0) ? OUTCOME_DROPPED : OUTCOME_ABANDONED;
        model_abandoned = -1;
      end

      // Check the overrun pulse of the previous cycle
      if (overrun !== overrun_due) begin
        $display("ERROR: overrun %0d in cycle %0d, the model expects %0d", overrun, cycle_count - 1, overrun_due);
        errors++;
      end

      // Start the packet of the waiting integration
      if (state == STATE_HEADER && previous_state == STATE_BOUNDARY) begin
        if (model_waiting < 0) begin
          $display("ERROR: packet started in cycle %0d with no integration waiting", cycle_count - 1);
          errors++;
        end
        model_current = model_waiting;
        model_waiting = -1;
        model_grants = 0;
        model_words = 0;
      end

      // Abandon on a claim of the packet's bank with reads left
      abandoning = 1'b0;
      if (claim && model_current >= 0 && claim_bank == done_words[model_current + 1][104]
          && (state == STATE_HEADER || state == STATE_TONES)) begin
        if (model_grants < tones || model_in_flight != 0) begin
          abandoning = 1'b1;
          claims_abandoning++;
          model_abandoned = model_current;
          $display("backend: cycle %0d, claim of bank %0d abandons packet %0d after %0d grants, %0d in flight",
                   cycle_count - 1, claim_bank, model_current, model_grants, model_in_flight);
          model_current = -1;
        end else begin
          claims_survived++;
        end
      end

      // Drop a finished integration that still waits at the next done
      if (done) begin
        if (model_waiting >= 0) begin
          outcome[model_waiting] = OUTCOME_DROPPED;
          abandoning = 1'b1;
          $display("backend: cycle %0d, integration %0d dropped while waiting", cycle_count - 1, model_waiting);
        end
        model_waiting = model_done;
        model_done++;
      end

      if (rd_grant) begin
        model_grants++;
      end
      model_in_flight += int'(rd_grant) - int'(rd_valid);
      overrun_due = abandoning;
      load_open = !fifo_valid || fifo_ready;
      previous_state = state;
    end
  end

  // Check each result packet against the model of its integration
  task automatic check_word(input logic [32:0] word);
    logic [95:0] slot;
    logic [143:0] report;
    logic [31:0] setting;
    logic [31:0] expected;
    bit          complete;
    // Pass over the integrations dropped without a packet
    if (word_number == 0 && !word[32]) begin
      while (packet_number < int'(done_words[0]) && outcome[packet_number] == OUTCOME_DROPPED) begin
        if (int'(readout_words[packet_number + 1][31:28]) == READOUT_COMPLETE) begin
          $display("ERROR: integration %0d dropped without a packet, but the interface requires it complete",
                   packet_number);
          errors++;
        end
        dropped_since_header++;
        dropped_packets++;
        packet_number++;
      end
    end
    report = done_words[packet_number + 1];
    setting = readout_words[packet_number + 1];
    if (word[32]) begin
      // Close the packet as complete or abandoned
      complete = (word_number == 4 + 3 * tones);
      if (word[31:0] != {4'd15, complete, !complete, 1'b0, 9'd0, 16'(word_number)}) begin
        $display("ERROR: packet %0d trailer %08x after %0d words", packet_number, word[31:0], word_number);
        errors++;
      end
      if (complete && int'(setting[31:28]) == READOUT_ABANDONED) begin
        $display("ERROR: packet %0d complete, but its bank has fewer free read cycles than tones", packet_number);
        errors++;
      end
      if (complete != (outcome[packet_number] == OUTCOME_COMPLETE)) begin
        $display("ERROR: packet %0d %s after %0d words, but the model expects %s", packet_number,
                 complete ? "complete" : "abandoned", word_number,
                 (outcome[packet_number] == OUTCOME_COMPLETE) ? "it complete" :
                 (outcome[packet_number] == OUTCOME_ABANDONED) ? "an overrun trailer" : "no packet");
        errors++;
      end
      if (!complete && int'(setting[31:28]) == READOUT_COMPLETE) begin
        $display("ERROR: packet %0d abandoned after %0d words, but the interface requires it complete",
                 packet_number, word_number);
        errors++;
      end
      if (complete) begin
        complete_packets++;
        $display("backend: packet %0d checked, invalid %0d", packet_number, report[96]);
      end else begin
        abandoned_packets++;
        dropped_since_header++;
        $display("backend: packet %0d checked, invalid %0d, abandoned after %0d words", packet_number, report[96],
                 word_number);
      end
      packets++;
      packet_number++;
      word_number = 0;
      return;
    end

    if (word_number == 0) begin
      if (word[31:28] != 4'd2 || word[7:0] != report[79:72] || word[27] != report[96] || word[26] != report[92]
          || word[25] != report[88] || word[23:16] != 8'(dropped_since_header + int'(report[87:80]))) begin
        $display("ERROR: packet %0d header %08x, %0d dropped since the last header and %0d lost", packet_number,
                 word[31:0], dropped_since_header, report[87:80]);
        errors++;
      end
      dropped_since_header = 0;
    end else if (word_number == 1) begin
      if (word[31:0] != {8'd0, report[55:32]}) begin
        $display("ERROR: packet %0d frame count word %08x, expected %08x", packet_number, word[31:0],
                 {8'd0, report[55:32]});
        errors++;
      end
    end else if (word_number == 2) begin
      if (word[31:0] != report[31:0]) begin
        $display("ERROR: packet %0d update count %0d, expected %0d", packet_number, word[31:0], report[31:0]);
        errors++;
      end
    end else if (word_number == 3) begin
      if (word[31:0] != {16'(CHANNELS), report[71:56]}) begin
        $display("ERROR: packet %0d latency word %08x, expected %08x", packet_number, word[31:0],
                 {16'(CHANNELS), report[71:56]});
        errors++;
      end
    end else if (word_number >= 4 && word_number < 4 + 3 * tones) begin
      slot = slot_words[packet_number * tones + (word_number - 4) / 3 + 1];
      case ((word_number - 4) % 3)
        0: expected = slot[79:48];
        1: expected = {slot[15:0], slot[95:80]};
        default: expected = slot[47:16];
      endcase
      if (report[100]) begin
        if (word[31:0] != expected) begin
          $display("ERROR: packet %0d word %0d is %08x, expected %08x", packet_number, word_number, word[31:0],
                   expected);
          errors++;
        end
        if ((word_number - 4) % 3 == 2) begin
          slots_compared++;
        end
      end
    end else if (word_number >= 4 + 3 * tones) begin
      $display("ERROR: packet %0d last flag missing on word %0d", packet_number, word_number);
      errors++;
    end
    word_number++;
  endtask

  // Model the result FIFO and a stream taking about 0.78 words per cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (fifo_valid && fifo_ready) begin
        sink.push_back(fifo_data);
      end
      if (sink.size() > 0 && $urandom_range(99) < 78) begin
        check_word(sink.pop_front());
      end
      fifo_ready <= (sink.size() < 16);
      if (overrun) begin
        overrun_pulses++;
      end
    end
  end

  initial begin
    int count;
    $readmemh({VECTORS, "/acc_input.hex"}, input_words);
    $readmemh({VECTORS, "/acc_done.hex"}, done_words);
    $readmemh({VECTORS, "/acc_slots.hex"}, slot_words);
    $readmemh({VECTORS, "/acc_readout.hex"}, readout_words);
    count = int'(input_words[0]);
    tones = int'(slot_words[0]) / int'(done_words[0]);
    $display("backend: %0d channels, %0d tones, %0d input cycles, %0d integrations", CHANNELS, tones, count,
             int'(done_words[0]));

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (int n = 1; n <= count; n++) begin
      logic [95:0] word;
      word = input_words[n];
      driven_count <= n;
      in_valid <= word[92];
      in_enabled <= word[88];
      in_slot <= word[86:80];
      in_index <= word[72 +: M];
      in_tag <= word[56 +: 8];
      in_re <= word[32 +: 16+M];
      in_im <= word[0 +: 16+M];
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (1000) @(posedge clk);

    while (packet_number < int'(done_words[0]) && outcome[packet_number] == OUTCOME_DROPPED) begin
      dropped_packets++;
      packet_number++;
    end
    if (closes != int'(done_words[0]) || packets + dropped_packets != int'(done_words[0]) || !idle || busy) begin
      $display("ERROR: %0d closes, %0d packets and %0d dropped of %0d, idle %0d, busy %0d", closes, packets,
               dropped_packets, int'(done_words[0]), idle, busy);
      errors++;
    end
    if (overrun_pulses != abandoned_packets + dropped_packets) begin
      $display("ERROR: %0d overrun events for %0d abandoned and %0d dropped integrations", overrun_pulses,
               abandoned_packets, dropped_packets);
      errors++;
    end
    $display("backend: %0d packets, %0d complete, %0d abandoned, %0d dropped, %0d overrun events, %0d slots compared",
             packets, complete_packets, abandoned_packets, dropped_packets, overrun_pulses, slots_compared);
    $display("backend: %0d claims of a packet's bank after its last read, %0d with reads left", claims_survived,
             claims_abandoning);
    if (errors == 0) begin
      $display("PASS pcal_backend_tb");
    end else begin
      $display("FAIL pcal_backend_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
