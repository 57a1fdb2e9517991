// Readout unit testbench

`timescale 1ns / 1ps

module pcal_readout_tb;

  parameter int CHANNELS = 128;
  parameter string VECTORS = "build/backend/vectors/128";
  localparam int FIFO_DEPTH = 16;
  localparam int READ_LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        done = 1'b0;
  logic        done_bank = 1'b0;
  logic        done_invalid = 1'b0;
  logic        done_fault = 1'b0;
  logic        done_recentre = 1'b0;
  logic [31:0] done_updates = '0;
  logic [7:0]  tone_count = '0;
  logic [23:0] integration_frames = '0;
  logic [15:0] latency_cycles = '0;
  logic        arm = 1'b0;
  logic        rd_req;
  logic        rd_bank;
  logic [6:0]  rd_slot;
  logic        rd_grant;
  logic        rd_valid;
  logic [47:0] rd_re;
  logic [47:0] rd_im;
  logic        resp_valid = 1'b0;
  logic        resp_ready;
  logic [32:0] resp_data = '0;
  logic        fifo_valid;
  logic        fifo_ready = 1'b0;
  logic [32:0] fifo_data;
  logic        fifo_in_reset = 1'b0;
  logic        overrun;
  logic        idle;

  pcal_readout #(.CHANNELS(CHANNELS)) dut (.*);

  always #6.25 clk = ~clk;

  logic [159:0] event_words [0:63];
  logic [95:0]  slot_words [0:8191];
  logic [95:0]  response_words [0:255];
  logic [39:0]  ready_words [0:15];
  logic [47:0]  reset_words [0:15];
  logic [31:0]  arm_words [0:15];
  int           slot_base [64];

  int cycle = 0;
  int errors = 0;
  int event_count;
  int end_cycle;

  // Decode an event word
  function automatic int event_cycle(int n);
    return int'(event_words[n + 1][159:128]);
  endfunction

  function automatic int event_tones(int n);
    return int'(event_words[n + 1][119:112]);
  endfunction

  function automatic logic [95:0] event_slot(int n, int slot);
    return slot_words[slot_base[n] + slot + 1];
  endfunction

  // Model the accumulator banks, with random free read slots and data three cycles after the grant
  logic [95:0] bank_data [2][128];
  logic        grant_allowed = 1'b0;
  logic [READ_LATENCY-1:0] read_pipe = '0;
  logic [95:0] read_data [READ_LATENCY];

  assign rd_grant = rd_req & grant_allowed;
  assign rd_valid = read_pipe[READ_LATENCY-1];
  assign rd_re = read_data[READ_LATENCY-1][47:0];
  assign rd_im = read_data[READ_LATENCY-1][95:48];

  always @(posedge clk) begin
    grant_allowed <= ($urandom_range(9) < 6);
    read_pipe <= {read_pipe[READ_LATENCY-2:0], rd_req & rd_grant};
    read_data[0] <= bank_data[rd_bank][rd_slot];
    for (int i = 1; i < READ_LATENCY; i++) begin
      read_data[i] <= read_data[i - 1];
    end
  end

  // Result FIFO model, drained at the stream rate of the current ready phase
  logic [32:0] sink [$];
  int ready_mode = 0;
  int ready_index = 1;
  int reset_index = 1;
  int reset_left = 0;
  int resets_seen = 0;

  // Write side of the FIFO, to tell what waits in the write register at a reset
  logic writer_result = 1'b0;
  logic trailer_last = 1'b0;
  logic trailer_in_fifo = 1'b0;
  logic was_in_reset = 1'b0;
  int   held_trailer_resets = 0;
  int   held_overrun_resets = 0;
  int   entered_trailer_resets = 0;
  int   waiting_overrun_resets = 0;
  string reset_note = "";

  // Response source
  int response_index = 1;
  int response_word = 0;
  int responses_taken = 0;
  int response_epoch [$];
  logic [31:0] response_first [$];
  logic [31:0] response_second [$];


  // Packet checker state
  int     packet_kind = 0;
  int     packet_event = 0;
  int     packet_words = 0;
  int     next_event = 0;
  int     pending_drops = 0;
  int     lost_complete = 0;
  int     complete_packets = 0;
  int     overrun_trailers = 0;
  int     responses_seen = 0;
  int     responses_lost = 0;
  int     dropped_max = 0;
  int     overrun_pulses = 0;
  int     priority_checks = 0;
  logic   expect_response = 1'b0;
  logic [31:0] response_check;

  task automatic check_word(input logic [32:0] word);
    logic [31:0] data;
    logic last;
    data = word[31:0];
    last = word[32];
    if (packet_kind == 0) begin
      if (data[31:28] == 4'd1) begin
        // Match the response against the oldest taken one, skipping those lost in a reset
        while (response_first.size() > 0 && response_first[0] != data && response_epoch[0] < resets_seen) begin
          void'(response_first.pop_front());
          void'(response_second.pop_front());
          void'(response_epoch.pop_front());
          responses_lost++;
        end
        if (response_first.size() == 0 || response_first[0] != data || last) begin
          $display("ERROR: response word %08x unexpected in cycle %0d", data, cycle);
          errors++;
        end else begin
          response_check = response_second[0];
          void'(response_first.pop_front());
          void'(response_second.pop_front());
          void'(response_epoch.pop_front());
        end
        packet_kind = 1;
      end else if (data[31:28] == 4'd2) begin
        int found;
        int expected_dropped;
        found = -1;
        for (int n = next_event; n < event_count; n++) begin
          if (event_words[n + 1][111:104] == data[7:0]) begin
            found = n;
            break;
          end
        end
        if (found < 0 || last) begin
          $display("ERROR: header %08x matches no event in cycle %0d", data, cycle);
          errors++;
          packet_kind = 3;
        end else begin
          expected_dropped = pending_drops + (found - next_event) - lost_complete;
          if (expected_dropped > 255) begin
            expected_dropped = 255;
          end
          if (int'(data[23:16]) != expected_dropped) begin
            $display("ERROR: event %0d header dropped %0d, expected %0d%s", found, data[23:16], expected_dropped,
                     reset_note);
            errors++;
          end
          reset_note = "";
          if (data[23:16] > dropped_max) begin
            dropped_max = data[23:16];
          end
          if (data[27:24] != {event_words[found + 1][122:120], 1'b0} || data[15:8] != event_words[found + 1][119:112]) begin
            $display("ERROR: event %0d header word 0 %08x", found, data);
            errors++;
          end
          pending_drops = 0;
          lost_complete = 0;
          next_event = found + 1;
          packet_event = found;
          packet_kind = 2;
        end
      end else begin
        $display("ERROR: packet starts with %08x in cycle %0d", data, cycle);
        errors++;
        packet_kind = 3;
      end
      packet_words = 1;
    end else if (packet_kind == 1) begin
      if (data != response_check || !last) begin
        $display("ERROR: response data %08x last %0d, expected %08x", data, last, response_check);
        errors++;
      end
      responses_seen++;
      packet_kind = 0;
    end else if (packet_kind == 2) begin
      int tones;
      logic [31:0] expected;
      tones = event_tones(packet_event);
      if (last) begin
        if (data[31:28] != 4'd15 || data[25] || data[24:16] != 9'd0 || int'(data[15:0]) != packet_words) begin
          $display("ERROR: event %0d trailer %08x after %0d words", packet_event, data, packet_words);
          errors++;
        end
        if (data[27] && !data[26] && packet_words == 4 + 3 * tones) begin
          complete_packets++;
        end else if (!data[27] && data[26] && packet_words < 4 + 3 * tones) begin
          overrun_trailers++;
          pending_drops++;
        end else begin
          $display("ERROR: event %0d trailer flags %08x after %0d words", packet_event, data, packet_words);
          errors++;
        end
        packet_kind = 0;
      end else begin
        logic [95:0] slot;
        case (packet_words)
          1: expected = {8'd0, event_words[packet_event + 1][103:80]};
          2: expected = event_words[packet_event + 1][79:48];
          3: expected = {16'(CHANNELS), event_words[packet_event + 1][47:32]};
          default: begin
            slot = event_slot(packet_event, (packet_words - 4) / 3);
            case ((packet_words - 4) % 3)
              0: expected = slot[31:0];
              1: expected = {slot[63:48], slot[47:32]};
              default: expected = slot[95:64];
            endcase
          end
        endcase
        if (packet_words >= 4 + 3 * tones || data != expected) begin
          $display("ERROR: event %0d word %0d is %08x, expected %08x", packet_event, packet_words, data, expected);
          errors++;
        end
      end
      packet_words++;
    end else if (last) begin
      packet_kind = 0;
    end
  endtask

  // Drive the scenario and model the FIFO
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      logic drain;
      logic in_reset;

      // Take a word into the FIFO
      if (fifo_valid && fifo_ready) begin
        sink.push_back(fifo_data);
        if (!writer_result && !fifo_data[32]) begin
          writer_result = (fifo_data[31:28] == 4'd2);
        end
        trailer_last = writer_result && fifo_data[32];
        if (fifo_data[32]) begin
          writer_result = 1'b0;
        end
      end

      // Classify the first reset cycle that the readout sees by what waits in the write register
      if (fifo_in_reset && !was_in_reset) begin
        if (fifo_valid && writer_result && fifo_data[32] && fifo_data[26]) begin
          held_overrun_resets++;
          reset_note = " after a FIFO reset with an overrun trailer in the write register";
          $display("readout: cycle %0d, FIFO reset with an overrun trailer in the write register", cycle);
        end else if (fifo_valid && writer_result && fifo_data[32]) begin
          held_trailer_resets++;
          reset_note = " after a FIFO reset with a trailer in the write register";
          $display("readout: cycle %0d, FIFO reset with a trailer in the write register", cycle);
        end else if (dut.state == 3'd5 && dut.trailer_overrun) begin
          waiting_overrun_resets++;
          reset_note = " after a FIFO reset with an overrun trailer waiting in the readout";
          $display("readout: cycle %0d, FIFO reset with an overrun trailer waiting in the readout", cycle);
        end else if (trailer_in_fifo) begin
          entered_trailer_resets++;
          reset_note = " after a FIFO reset with a trailer last in the FIFO";
          $display("readout: cycle %0d, FIFO reset with a trailer last in the FIFO", cycle);
        end
        writer_result = 1'b0;
        trailer_last = 1'b0;
      end
      was_in_reset = fifo_in_reset;

      // Drain towards the stream
      while (ready_index <= int'(ready_words[0]) && cycle >= int'(ready_words[ready_index][39:8])) begin
        ready_mode = int'(ready_words[ready_index][7:0]);
        $display("readout: cycle %0d, ready mode %0d", cycle, ready_mode);
        ready_index++;
      end
      case (ready_mode)
        0: drain = ($urandom_range(99) < 78);
        1: drain = ($urandom_range(99) < 60);
        3: begin
          drain = 1'b1;
          ready_mode = 2;
        end
        default: drain = 1'b0;
      endcase
      if (drain && sink.size() > 0 && !fifo_in_reset) begin
        check_word(sink.pop_front());
      end

      // Reset the FIFO, losing its words
      in_reset = fifo_in_reset;
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          in_reset = 1'b0;
        end
      end else if (reset_index <= int'(reset_words[0]) && cycle == int'(reset_words[reset_index][47:16])) begin
        $display("readout: cycle %0d, result FIFO reset with %0d words", cycle, sink.size());
        in_reset = 1'b1;
        reset_left = int'(reset_words[reset_index][15:0]);
        reset_index++;
        resets_seen++;
        trailer_in_fifo = (sink.size() > 0) && trailer_last;
        foreach (sink[i]) begin
          if (sink[i][32] && sink[i][31:28] == 4'd15 && sink[i][27]) begin
            lost_complete++;
          end
        end
        if (packet_kind == 2) begin
          pending_drops++;
        end
        sink.delete();
        packet_kind = 0;
      end
      fifo_in_reset <= in_reset;
      fifo_ready <= (sink.size() < FIFO_DEPTH) && !in_reset;

      // Hand response words over
      if (resp_valid && resp_ready) begin
        if (response_word == 0) begin
          response_first.push_back(resp_data[31:0]);
          response_second.push_back(response_words[response_index][31:0]);
          response_epoch.push_back(resets_seen);
          response_word = 1;
        end else begin
          response_word = 0;
          response_index++;
          responses_taken++;
        end
      end

      // Present the next response word, held until taken
      resp_valid <= (response_index <= int'(response_words[0])) && (cycle >= int'(response_words[response_index][95:64]));
      resp_data <= (response_word == 0) ? {1'b0, response_words[response_index][63:32]}
                                        : {1'b1, response_words[response_index][31:0]};

      // Finish integrations
      done <= 1'b0;
      arm <= 1'b0;
      for (int n = 0; n < event_count; n++) begin
        if (cycle == event_cycle(n)) begin
          logic [159:0] word;
          word = event_words[n + 1];
          done <= 1'b1;
          done_bank <= word[124];
          done_invalid <= word[122];
          done_fault <= word[121];
          done_recentre <= word[120];
          tone_count <= word[119:112];
          integration_frames <= word[103:80];
          done_updates <= word[79:48];
          latency_cycles <= word[47:32];
          for (int slot = 0; slot < 128; slot++) begin
            bank_data[word[124]][slot] <= (slot < event_tones(n)) ? event_slot(n, slot) : {$urandom, $urandom, $urandom};
            bank_data[~word[124]][slot] <= {$urandom, $urandom, $urandom};
          end
          $display("readout: cycle %0d, integration %0d done, %0d tones, %0d words in the FIFO", cycle, n,
                   event_tones(n), sink.size());
        end
      end
      for (int n = 1; n <= int'(arm_words[0]); n++) begin
        if (cycle == int'(arm_words[n])) begin
          arm <= 1'b1;
        end
      end

      // Responses go first when both wait at a packet boundary
      if (expect_response) begin
        priority_checks++;
        if (dut.state != 3'd1) begin
          $display("ERROR: result started before a waiting response in cycle %0d", cycle);
          errors++;
        end
      end
      expect_response <= (dut.state == 3'd0) && resp_valid && dut.pending && !done && !fifo_in_reset;

      if (overrun) begin
        overrun_pulses++;
      end
      if (done && idle) begin
        $display("ERROR: idle with an integration done in cycle %0d", cycle);
        errors++;
      end
    end
  end

  initial begin
    int base;
    $readmemh({VECTORS, "/ro_events.hex"}, event_words);
    $readmemh({VECTORS, "/ro_slots.hex"}, slot_words);
    $readmemh({VECTORS, "/ro_responses.hex"}, response_words);
    $readmemh({VECTORS, "/ro_ready.hex"}, ready_words);
    $readmemh({VECTORS, "/ro_resets.hex"}, reset_words);
    $readmemh({VECTORS, "/ro_arms.hex"}, arm_words);
    event_count = int'(event_words[0]);
    base = 0;
    for (int n = 0; n < event_count; n++) begin
      slot_base[n] = base;
      base += event_tones(n);
    end
    end_cycle = event_cycle(event_count - 1) + 3000;
    $display("readout: %0d integrations, %0d responses, %0d FIFO resets", event_count, int'(response_words[0]),
             int'(reset_words[0]));

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    while (cycle < end_cycle) begin
      @(posedge clk);
    end

    if (!idle || sink.size() != 0 || packet_kind != 0) begin
      $display("ERROR: traffic left at the end (idle %0d, %0d words)", idle, sink.size());
      errors++;
    end
    if (next_event != event_count) begin
      $display("ERROR: last header seen for event %0d of %0d", next_event - 1, event_count);
      errors++;
    end
    if (responses_seen + responses_lost != responses_taken || responses_taken != int'(response_words[0])) begin
      $display("ERROR: %0d responses seen and %0d lost, %0d taken of %0d", responses_seen, responses_lost,
               responses_taken, int'(response_words[0]));
      errors++;
    end
    if (overrun_trailers == 0 || dropped_max == 0 || overrun_pulses < overrun_trailers) begin
      $display("ERROR: overrun not exercised (%0d trailers, %0d pulses, dropped up to %0d)", overrun_trailers,
               overrun_pulses, dropped_max);
      errors++;
    end
    $display("readout: %0d complete packets, %0d overrun trailers, %0d overrun pulses, dropped up to %0d",
             complete_packets, overrun_trailers, overrun_pulses, dropped_max);
    $display("readout: %0d responses seen, %0d lost in FIFO resets, %0d priority checks", responses_seen,
             responses_lost, priority_checks);
    $display("readout: FIFO resets with a trailer in the write register %0d, an overrun trailer there %0d, a trailer last in the FIFO %0d",
             held_trailer_resets, held_overrun_resets, entered_trailer_resets);
    $display("readout: FIFO resets with an overrun trailer waiting in the readout %0d", waiting_overrun_resets);
    if (held_trailer_resets == 0 || held_overrun_resets == 0 || entered_trailer_resets == 0 ||
        waiting_overrun_resets == 0) begin
      $display("ERROR: a FIFO reset case with a trailer was not reached");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS pcal_readout_tb");
    end else begin
      $display("FAIL pcal_readout_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
