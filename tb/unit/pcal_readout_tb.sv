// Readout unit testbench

`timescale 1ns / 1ps

module pcal_readout_tb;

  parameter int CHANNELS = 128;
  parameter string VECTORS = "build/backend/vectors/128";
  localparam int FIFO_DEPTH = 16;
  localparam int READ_LATENCY = 3;

  localparam int OUTCOME_COMPLETE = 0;
  localparam int OUTCOME_ABANDONED = 1;
  localparam int OUTCOME_DROPPED = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        done = 1'b0;
  logic        done_bank = 1'b0;
  logic        done_invalid = 1'b0;
  logic        done_fault = 1'b0;
  logic        done_recentre = 1'b0;
  logic [31:0] done_updates = '0;
  logic [7:0]  done_sequence = '0;
  logic [7:0]  done_losses = '0;
  logic [23:0] done_frames = '0;
  logic [15:0] done_latency = '0;
  logic [7:0]  tone_count = '0;
  logic        claim = 1'b0;
  logic        claim_bank = 1'b0;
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

  logic [159:0] event_words [0:127];
  logic [95:0]  slot_words [0:8191];
  logic [95:0]  response_words [0:255];
  logic [39:0]  ready_words [0:63];
  logic [47:0]  reset_words [0:63];
  int           slot_base [128];

  int cycle = 0;
  int errors = 0;
  int event_count;
  int vector_events;
  int read_whole;
  int cut_by_claim;
  int after_cut;
  int held_packet;
  int replaced;
  int replacing;
  int before_unsent;
  int unsent;
  int after_unsent;
  int resent;
  int reset_dropped;
  int after_reset_drop;
  int slot_count;
  int end_cycle;
  int tail_cycle;

  // Decode an event word
  function automatic int event_cycle(int n);
    return int'(event_words[n + 1][159:128]);
  endfunction

  function automatic int event_tones(int n);
    return int'(event_words[n + 1][119:112]);
  endfunction

  function automatic int event_losses(int n);
    return int'(event_words[n + 1][31:24]);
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

  // Claims of a bank by a newer integration's writes
  typedef struct {
    int   from;
    int   to;
    logic bank;
  } claim_run_t;

  claim_run_t claim_list [$];
  int         claim_index = 0;
  int         claim_from = 0;
  int         claim_to = 0;
  logic       claim_auto_bank = 1'b0;

  // Model each integration's outcome from the claims, grants and commits
  // A packet is abandoned when a claim of its bank meets a slot not yet granted or a read in
  // flight, and an integration that still waits at the next done is dropped. The readout's
  // state only marks where a packet starts and where a FIFO reset finds it.
  int          outcome [128];
  int          seen_outcome [128];
  int          model_done = 0;
  int          model_waiting = -1;
  int          model_current = -1;
  int          model_grants = 0;
  int          model_in_flight = 0;
  int          model_words = 0;
  int          model_abandoned = -1;
  int          claims_survived = 0;
  int          claims_survived_held = 0;
  int          claims_abandoning = 0;
  int          waiting_drops = 0;
  int          unsent_drops = 0;
  int          reset_resends = 0;
  int          reset_drops = 0;
  logic        overrun_due = 1'b0;
  logic        load_open = 1'b0;
  logic        model_reset = 1'b0;
  logic [2:0]  previous_state = 3'd0;

  localparam int SEEN_NONE = -1;
  localparam int SEEN_HEADER = 3;

  initial begin
    foreach (outcome[n]) begin
      outcome[n] = OUTCOME_COMPLETE;
      seen_outcome[n] = SEEN_NONE;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      logic       abandoning;
      logic [2:0] state;
      state = dut.state;

      // Count the words of the current packet that entered the write register
      if (load_open && fifo_valid && !model_reset && previous_state inside {3'd3, 3'd4, 3'd5}) begin
        model_words++;
      end

      // Settle an abandoned packet's form once its last commit is known
      if (model_abandoned >= 0) begin
        outcome[model_abandoned] = (model_words == 0) ? OUTCOME_DROPPED : OUTCOME_ABANDONED;
        if (model_words == 0) begin
          unsent_drops++;
        end
        model_abandoned = -1;
      end

      // Check the overrun pulse of the previous cycle
      if (overrun !== overrun_due) begin
        $display("ERROR: overrun %0d in cycle %0d, the model expects %0d", overrun, cycle - 1, overrun_due);
        errors++;
      end

      // Start the packet of the waiting integration
      if (state == 3'd3 && previous_state == 3'd0) begin
        if (model_waiting < 0) begin
          $display("ERROR: packet started in cycle %0d with no integration waiting", cycle - 1);
          errors++;
        end
        model_current = model_waiting;
        model_waiting = -1;
        model_grants = 0;
        model_words = 0;
      end

      // Abandon on a claim of the packet's bank with reads left
      abandoning = 1'b0;
      if (claim && !fifo_in_reset && model_current >= 0 && claim_bank == event_words[model_current + 1][124]
          && (state == 3'd3 || state == 3'd4)) begin
        if (model_grants < event_tones(model_current) || model_in_flight != 0) begin
          abandoning = 1'b1;
          claims_abandoning++;
          model_abandoned = model_current;
          $display("readout: cycle %0d, claim of bank %0d abandons integration %0d after %0d grants, %0d in flight",
                   cycle - 1, claim_bank, model_current, model_grants, model_in_flight);
          model_current = -1;
        end else begin
          claims_survived++;
          if (!fifo_ready && ready_mode == 2) begin
            claims_survived_held++;
          end
        end
      end

      // Send an unstarted packet again after a FIFO reset, unless a newer integration waits
      if (fifo_in_reset && model_current >= 0 && state inside {3'd3, 3'd4, 3'd5}) begin
        if (model_words == 0 && model_waiting < 0 && !done) begin
          model_waiting = model_current;
          reset_resends++;
          $display("readout: cycle %0d, integration %0d sent again after the FIFO reset", cycle - 1, model_current);
        end else if (model_words == 0) begin
          outcome[model_current] = OUTCOME_DROPPED;
          reset_drops++;
          $display("readout: cycle %0d, integration %0d dropped in the FIFO reset behind a newer one", cycle - 1,
                   model_current);
        end
        model_current = -1;
      end

      // Drop a finished integration that still waits at the next done
      if (done) begin
        if (model_waiting >= 0) begin
          outcome[model_waiting] = OUTCOME_DROPPED;
          abandoning = 1'b1;
          waiting_drops++;
          $display("readout: cycle %0d, integration %0d dropped while waiting", cycle - 1, model_waiting);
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
      model_reset = fifo_in_reset;
      previous_state = state;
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
  logic writer_open = 1'b0;
  logic [32:0] writer_last_word = '0;
  logic trailer_last = 1'b0;
  logic trailer_in_fifo = 1'b0;
  logic was_in_reset = 1'b0;
  int   held_trailer_resets = 0;
  int   held_overrun_resets = 0;
  int   entered_trailer_resets = 0;
  int   waiting_overrun_resets = 0;
  int   held_response_resets = 0;
  int   held_last_resets = 0;
  int   entered_response_resets = 0;
  string reset_note = "";

  // Response source
  int response_index = 1;
  int response_word = 0;
  int responses_taken = 0;
  int response_epoch [$];
  logic [31:0] response_first [$];
  logic [31:0] response_second [$];
  int          gap_response = 0;
  int          gap_cycle = 0;

  // Responses that a FIFO reset must not lose, or must lose
  logic [31:0] held_response = '0;
  logic        held_response_due = 1'b0;
  logic        checking_held = 1'b0;
  int          held_responses_sent = 0;
  logic [31:0] entered_response = '0;
  logic        entered_response_due = 1'b0;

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
  int     saturated_headers = 0;
  int     loss_headers = 0;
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
          if (held_response_due && response_first[0] == held_response) begin
            $display("ERROR: response %08x lost in the FIFO reset that found its first word in the write register",
                     held_response);
            errors++;
            held_response_due = 1'b0;
          end
          void'(response_first.pop_front());
          void'(response_second.pop_front());
          void'(response_epoch.pop_front());
          responses_lost++;
        end
        if (response_first.size() == 0 || response_first[0] != data || last) begin
          $display("ERROR: response word %08x unexpected in cycle %0d", data, cycle);
          errors++;
        end else begin
          if (entered_response_due && data == entered_response) begin
            $display("ERROR: response %08x sent after the FIFO reset that found its first word in the FIFO in cycle %0d",
                     data, cycle);
            errors++;
          end
          checking_held = held_response_due && (data == held_response);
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
          for (int n = next_event; n <= found; n++) begin
            expected_dropped += event_losses(n);
          end
          if (expected_dropped != pending_drops + (found - next_event) - lost_complete) begin
            loss_headers++;
          end
          if (expected_dropped > 255) begin
            expected_dropped = 255;
            saturated_headers++;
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
          if (outcome[found] == OUTCOME_DROPPED) begin
            $display("ERROR: header of integration %0d, which the model drops without a packet, in cycle %0d", found,
                     cycle);
            errors++;
          end
          seen_outcome[found] = SEEN_HEADER;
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
      end else if (checking_held) begin
        held_responses_sent++;
      end
      if (checking_held) begin
        held_response_due = 1'b0;
        checking_held = 1'b0;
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
          seen_outcome[packet_event] = OUTCOME_COMPLETE;
          if (outcome[packet_event] != OUTCOME_COMPLETE) begin
            $display("ERROR: event %0d complete, but the model abandons it", packet_event);
            errors++;
          end
        end else if (!data[27] && data[26] && packet_words < 4 + 3 * tones) begin
          overrun_trailers++;
          pending_drops++;
          seen_outcome[packet_event] = OUTCOME_ABANDONED;
          if (outcome[packet_event] != OUTCOME_ABANDONED) begin
            $display("ERROR: event %0d closed by an overrun trailer after %0d words, but the model expects %s",
                     packet_event, packet_words, (outcome[packet_event] == OUTCOME_COMPLETE) ? "it complete" : "no packet");
            errors++;
          end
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
        writer_open = !fifo_data[32];
        writer_last_word = fifo_data;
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
        if (fifo_valid && !writer_open && !fifo_data[32] && fifo_data[31:28] == 4'd1) begin
          held_response_resets++;
          held_response = fifo_data[31:0];
          held_response_due = 1'b1;
          $display("readout: cycle %0d, FIFO reset with the first word of response %08x in the write register", cycle,
                   held_response);
        end else if (fifo_valid && writer_open && !writer_result && fifo_data[32] && dut.state == 3'd1) begin
          held_last_resets++;
          $display("readout: cycle %0d, FIFO reset with a response's last word in the write register and the next response waiting",
                   cycle);
        end else if (!fifo_valid && writer_open && !writer_result) begin
          entered_response_resets++;
          entered_response = writer_last_word[31:0];
          entered_response_due = 1'b1;
          $display("readout: cycle %0d, FIFO reset with the first word of response %08x last in the FIFO", cycle,
                   entered_response);
        end
        writer_result = 1'b0;
        writer_open = 1'b0;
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
        if (packet_kind == 1) begin
          responses_lost++;
          checking_held = 1'b0;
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
      resp_valid <= (response_index <= int'(response_words[0])) && (cycle >= int'(response_words[response_index][95:64])) &&
                    !(response_word == 1 && response_index == gap_response && cycle < gap_cycle);
      resp_data <= (response_word == 0) ? {1'b0, response_words[response_index][63:32]}
                                        : {1'b1, response_words[response_index][31:0]};

      // Finish integrations
      done <= 1'b0;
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
          done_sequence <= word[111:104];
          done_frames <= word[103:80];
          done_updates <= word[79:48];
          done_latency <= word[47:32];
          done_losses <= word[31:24];
          for (int slot = 0; slot < 128; slot++) begin
            bank_data[word[124]][slot] <= (slot < event_tones(n)) ? event_slot(n, slot) : {$urandom, $urandom, $urandom};
          end
          if (n < vector_events) begin
            claim_from = cycle + 5;
            claim_to = (n + 1 < vector_events) ? event_cycle(n + 1) - 4 : tail_cycle;
            claim_auto_bank = ~word[124];
          end
          $display("readout: cycle %0d, integration %0d done, %0d tones, %0d words in the FIFO", cycle, n,
                   event_tones(n), sink.size());
        end
      end

      // Claim the bank of the integration after the last done in half of each frame, as its
      // writes would, then the directed claims
      claim <= 1'b0;
      if (cycle >= claim_from && cycle < claim_to && ((cycle - claim_from) % CHANNELS) < CHANNELS / 2) begin
        claim <= 1'b1;
        claim_bank <= claim_auto_bank;
      end
      while (claim_index < claim_list.size() && claim_list[claim_index].to <= cycle) begin
        claim_index++;
      end
      if (claim_index < claim_list.size() && cycle >= claim_list[claim_index].from) begin
        claim <= 1'b1;
        claim_bank <= claim_list[claim_index].bank;
      end

      // Overwrite a claimed bank, so that a slot read after its claim cannot match
      if (claim) begin
        for (int slot = 0; slot < 128; slot++) begin
          bank_data[claim_bank][slot] <= {$urandom, $urandom, $urandom};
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

  // Append directed traffic to the vectors
  task automatic add_ready(int at, int mode);
    int n;
    n = int'(ready_words[0]) + 1;
    ready_words[0] = 40'(n);
    ready_words[n] = {32'(at), 8'(mode)};
  endtask

  task automatic add_reset(int at, int length);
    int n;
    n = int'(reset_words[0]) + 1;
    reset_words[0] = 48'(n);
    reset_words[n] = {32'(at), 16'(length)};
  endtask

  task automatic add_claim(int from, int to, logic bank);
    claim_run_t run;
    run.from = from;
    run.to = to;
    run.bank = bank;
    claim_list.push_back(run);
  endtask

  // Append an integration with random slots, numbered after the last one
  function automatic int add_event(int at, int count, logic bank);
    int n;
    logic [7:0] number;
    n = event_count;
    number = event_words[n][111:104] + 8'd1;
    event_words[n + 1] = {32'(at), 3'b0, bank, 1'b0, 3'b0, 8'(count), number, 24'($urandom), $urandom,
                          16'($urandom), 8'd0, 24'd0};
    slot_base[n] = slot_count;
    for (int k = 0; k < count; k++) begin
      slot_words[slot_count + k + 1] = {$urandom, $urandom, $urandom};
    end
    slot_count += count;
    event_count++;
    return n;
  endfunction

  task automatic expect_outcome(int n, int wanted, string name);
    if (seen_outcome[n] != wanted) begin
      $display("ERROR: %s, integration %0d ended as %0d, expected %0d", name, n, seen_outcome[n], wanted);
      errors++;
    end
  endtask

  // Number the added responses in their first word, so that each is told apart
  task automatic add_responses(int at, int count);
    int n;
    for (int k = 0; k < count; k++) begin
      n = int'(response_words[0]) + 1;
      response_words[0] = 96'(n);
      response_words[n] = {32'(at), 4'd1, 4'd3, 8'd0, 16'(n), 16'(n), ~16'(n)};
    end
  endtask

  initial begin
    int base;
    $readmemh({VECTORS, "/ro_events.hex"}, event_words);
    $readmemh({VECTORS, "/ro_slots.hex"}, slot_words);
    $readmemh({VECTORS, "/ro_responses.hex"}, response_words);
    $readmemh({VECTORS, "/ro_ready.hex"}, ready_words);
    $readmemh({VECTORS, "/ro_resets.hex"}, reset_words);
    event_count = int'(event_words[0]);
    vector_events = event_count;
    base = 0;
    for (int n = 0; n < event_count; n++) begin
      slot_base[n] = base;
      base += event_tones(n);
    end
    slot_count = base;

    // Directed FIFO resets with a response at the write register
    // These follow the vectors, with the stream held. Eight responses fill
    // the FIFO, so the first word of a ninth waits in the write register.
    tail_cycle = event_cycle(event_count - 1) + 3000;

    // Hold a response's first word in the write register behind a full FIFO
    add_ready(tail_cycle, 2);
    add_responses(tail_cycle + 20, 9);
    add_reset(tail_cycle + 120, 12);
    add_ready(tail_cycle + 200, 0);

    // Let that first word enter the FIFO, so that the last word waits with the next response behind it
    add_ready(tail_cycle + 600, 2);
    add_responses(tail_cycle + 620, 10);
    add_ready(tail_cycle + 720, 3);
    add_reset(tail_cycle + 760, 12);
    add_ready(tail_cycle + 820, 0);

    // Reset while a response's first word is in the FIFO and its last word is not yet offered
    add_ready(tail_cycle + 1200, 2);
    add_responses(tail_cycle + 1220, 1);
    gap_response = int'(response_words[0]);
    gap_cycle = tail_cycle + 1500;
    add_reset(tail_cycle + 1300, 12);
    add_ready(tail_cycle + 1400, 0);
    add_responses(tail_cycle + 1700, 1);
    base = tail_cycle + 2700;

    // Directed claims and drops, with the stream held
    // A packet of 12 tones is read whole into the slot buffer and waits in TONES, while one
    // of 40 tones still has slots to read. A packet of 4 tones leaves its trailer in the
    // write register, so that the next packet waits in HEADER before its first word.

    // Keep a packet whose slots are all read through a claim and a long hold
    add_ready(base, 2);
    read_whole = add_event(base + 50, 12, 1'b0);
    add_claim(base + 400, base + 440, 1'b0);
    add_ready(base + 2400, 0);
    base += 3000;

    // Close a packet with slots left by an overrun trailer
    add_ready(base, 2);
    cut_by_claim = add_event(base + 50, 40, 1'b1);
    add_claim(base + 400, base + 420, 1'b1);
    add_ready(base + 600, 0);
    after_cut = add_event(base + 1200, 2, 1'b0);
    base += 2000;

    // Drop a waiting integration at a newer done
    add_ready(base, 2);
    held_packet = add_event(base + 50, 40, 1'b0);
    replaced = add_event(base + 300, 2, 1'b1);
    replacing = add_event(base + 500, 2, 1'b1);
    add_ready(base + 700, 0);
    base += 2000;

    // Drop a packet whose header has not entered the FIFO
    add_ready(base, 2);
    before_unsent = add_event(base + 50, 4, 1'b0);
    unsent = add_event(base + 300, 40, 1'b1);
    add_claim(base + 500, base + 520, 1'b1);
    add_ready(base + 700, 0);
    after_unsent = add_event(base + 1300, 2, 1'b0);
    base += 2000;

    // Send an unstarted packet again after a FIFO reset
    add_ready(base, 2);
    void'(add_event(base + 50, 4, 1'b0));
    resent = add_event(base + 300, 40, 1'b1);
    add_reset(base + 500, 12);
    add_ready(base + 600, 0);
    base += 2000;

    // Drop it instead when a newer integration waits at the reset
    add_ready(base, 2);
    void'(add_event(base + 50, 4, 1'b0));
    reset_dropped = add_event(base + 300, 40, 1'b1);
    after_reset_drop = add_event(base + 400, 2, 1'b0);
    add_reset(base + 500, 12);
    add_ready(base + 600, 0);
    end_cycle = base + 2000;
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
    $display("readout: %0d headers with integrations lost in the ledger, %0d of them saturated", loss_headers,
             saturated_headers);
    if (loss_headers == 0 || saturated_headers == 0) begin
      $display("ERROR: ledger losses not exercised");
      errors++;
    end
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
    if (held_response_due) begin
      $display("ERROR: response %08x not sent after the FIFO reset that found its first word in the write register",
               held_response);
      errors++;
    end
    $display("readout: FIFO resets with a response's first word in the write register %0d (%0d sent after it), its last word there %0d, its first word last in the FIFO %0d",
             held_response_resets, held_responses_sent, held_last_resets, entered_response_resets);
    if (held_response_resets == 0 || held_last_resets == 0 || entered_response_resets == 0) begin
      $display("ERROR: a FIFO reset case with a response was not reached");
      errors++;
    end
    $display("readout: claims after the last read %0d (%0d with the stream held), claims with reads left %0d",
             claims_survived, claims_survived_held, claims_abandoning);
    $display("readout: waiting integrations dropped %0d, headers dropped unsent %0d, sent again after a FIFO reset %0d, dropped there %0d",
             waiting_drops, unsent_drops, reset_resends, reset_drops);
    if (claims_survived_held == 0 || claims_abandoning == 0 || waiting_drops == 0 || unsent_drops == 0 ||
        reset_resends == 0 || reset_drops == 0) begin
      $display("ERROR: a claim or drop case was not reached");
      errors++;
    end
    expect_outcome(read_whole, OUTCOME_COMPLETE, "claim after the last read");
    expect_outcome(cut_by_claim, OUTCOME_ABANDONED, "claim with slots left");
    expect_outcome(after_cut, OUTCOME_COMPLETE, "packet after the overrun trailer");
    expect_outcome(held_packet, OUTCOME_COMPLETE, "packet held through two dones");
    expect_outcome(replaced, SEEN_NONE, "waiting integration at a newer done");
    expect_outcome(replacing, OUTCOME_COMPLETE, "newer integration after a drop");
    expect_outcome(before_unsent, OUTCOME_COMPLETE, "packet ahead of an unsent header");
    expect_outcome(unsent, SEEN_NONE, "claim before the header entered the FIFO");
    expect_outcome(after_unsent, OUTCOME_COMPLETE, "packet after an unsent header");
    expect_outcome(resent, OUTCOME_COMPLETE, "unstarted packet at a FIFO reset");
    expect_outcome(reset_dropped, SEEN_NONE, "unstarted packet at a FIFO reset behind a newer integration");
    expect_outcome(after_reset_drop, OUTCOME_COMPLETE, "newer integration after the FIFO reset");
    if (errors == 0) begin
      $display("PASS pcal_readout_tb");
    end else begin
      $display("FAIL pcal_readout_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
