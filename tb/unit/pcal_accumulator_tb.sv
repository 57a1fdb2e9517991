// Accumulator unit testbench

`timescale 1ns / 1ps

module pcal_accumulator_tb;

  parameter int CHANNELS = 128;
  parameter string VECTORS = "build/backend/vectors/128";
  localparam int M = $clog2(CHANNELS);
  localparam int READ_LATENCY = 3;
  localparam int TAG_INTEGRATE = 1;
  localparam int TAG_FIRST = 2;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            scan_en = 1'b0;
  logic            in_valid = 1'b0;
  logic            in_enabled = 1'b0;
  logic [6:0]      in_slot = '0;
  logic [16+M-1:0] in_re = '0;
  logic [16+M-1:0] in_im = '0;
  logic [M-1:0]    in_index = '0;
  logic [7:0]      in_tag = '0;
  logic            rd_req = 1'b0;
  logic            rd_bank = 1'b0;
  logic [6:0]      rd_slot = '0;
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
  logic            busy;

  pcal_accumulator #(.CHANNELS(CHANNELS)) dut (.*);

  always #6.25 clk = ~clk;

  logic [95:0]  input_words [0:32767];
  logic [143:0] done_words [0:63];
  logic [95:0]  slot_words [0:8191];
  logic [39:0]  pulse_words [0:32767];

  int tones;
  int cycle = 0;
  int errors = 0;
  int done_seen = 0;
  int pulse_seen = 0;
  int writes_seen = 0;
  int frame_ends_seen = 0;
  int last_ends_seen = 0;
  int firsts_seen = 0;
  int claims_seen = 0;
  int bank_claims_seen = 0;
  int slots_compared = 0;
  int grants = 0;
  int denied = 0;

  int driven_count = 0;
  int start_cycle = -1;
  logic done = 1'b0;
  logic done_bank = 1'b0;

  // Count cycles from the first driven input, the model's cycle 0
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (driven_count == 1 && start_cycle < 0) begin
      start_cycle = cycle - 1;
    end
  end

  // Check every pulse cycle against the model
  always @(posedge clk) begin
    if (rst_n && start_cycle >= 0) begin
      logic [6:0] seen;
      logic [6:0] wanted;
      int now;
      now = cycle - 1 - start_cycle;
      seen = {claim & claim_bank, claim, write_event, frame_end, last_end, frame_end & end_bank, first_write};
      wanted = '0;
      if (pulse_seen < int'(pulse_words[0]) && int'(pulse_words[pulse_seen + 1][39:8]) == now) begin
        wanted = pulse_words[pulse_seen + 1][6:0];
        pulse_seen++;
      end
      if (seen !== wanted) begin
        $display("ERROR: cycle %0d claim bank/claim/write/frame_end/last_end/bank/first_write %07b, expected %07b",
                 now, seen, wanted);
        errors++;
      end
      claims_seen += int'(claim);
      bank_claims_seen += int'(claim & claim_bank);
      writes_seen += int'(write_event);
      frame_ends_seen += int'(frame_end);
      last_ends_seen += int'(last_end);
      firsts_seen += int'(first_write);
    end
  end

  // Close each integration where the integration ledger would, so that its bank is read
  always @(posedge clk) begin
    if (rst_n && start_cycle >= 0) begin
      logic [143:0] word;
      word = done_words[done_seen + 1];
      done <= 1'b0;
      if (done_seen < int'(done_words[0]) && cycle - 1 - start_cycle == int'(word[143:112])) begin
        if (word[108] && !(last_end && end_bank == word[104])) begin
          $display("ERROR: integration %0d closes in cycle %0d without the last_end of bank %0d", done_seen,
                   cycle - 1 - start_cycle, word[104]);
          errors++;
        end
        done <= 1'b1;
        done_bank <= word[104];
        done_seen++;
      end
    end
  end

  // Read each finished bank as the readout would, with random requests
  int job_event [$];
  int job_bank [$];
  int next_slot = 0;
  int done_jobs = 0;
  int granted_event [$];
  int granted_slot [$];
  int granted_cycle [$];
  logic [95:0] previous_input = '0;
  logic [95:0] driven_input = '0;
  logic [5:0] integrate_history = '0;

  always @(posedge clk) begin
    logic previous_read;
    if (rst_n) begin
      // The bin in the input register in the request cycle takes the port
      previous_read = previous_input[92] && previous_input[88] && previous_input[72 + TAG_INTEGRATE]
                      && !previous_input[72 + TAG_FIRST];
      if (rd_grant && !rd_req) begin
        $display("ERROR: grant without request in cycle %0d", cycle - 1);
        errors++;
      end
      if (rd_grant && previous_read) begin
        $display("ERROR: grant in cycle %0d while accumulation reads", cycle - 1);
        errors++;
      end
      if (rd_req && !previous_read && !rd_grant) begin
        if (!dut.readout_collision) begin
          $display("ERROR: request refused in a free cycle %0d", cycle - 1);
          errors++;
        end
        denied++;
      end
      if (rd_req && rd_grant) begin
        granted_event.push_back(job_event[0]);
        granted_slot.push_back(next_slot);
        granted_cycle.push_back(cycle - 1);
        grants++;
        next_slot++;
        if (next_slot == tones) begin
          void'(job_event.pop_front());
          void'(job_bank.pop_front());
          next_slot = 0;
        end
      end

      if (rd_valid) begin
        int event_number;
        int slot;
        logic [95:0] expected;
        if (granted_cycle.size() == 0) begin
          $display("ERROR: read data in cycle %0d without a grant", cycle - 1);
          errors++;
        end else begin
          event_number = granted_event.pop_front();
          slot = granted_slot.pop_front();
          if (cycle - 1 != granted_cycle.pop_front() + READ_LATENCY) begin
            $display("ERROR: read data latency wrong in cycle %0d", cycle - 1);
            errors++;
          end
          expected = slot_words[event_number * tones + slot + 1];
          if (done_words[event_number + 1][100]) begin
            if (rd_re !== expected[95:48] || rd_im !== expected[47:0]) begin
              $display("ERROR: integration %0d slot %0d read %012x %012x, expected %012x %012x", event_number,
                       slot, rd_re, rd_im, expected[95:48], expected[47:0]);
              errors++;
            end
            slots_compared++;
          end
        end
      end

      // Request the next slot about two cycles in three. Where fewer than 16 cycles of a frame
      // are free, request in every cycle, as the readout does, or the bank is not read in time.
      if (job_event.size() > 0 && !(rd_req && rd_grant && next_slot == 0)) begin
        rd_req <= (CHANNELS - tones < 16) || ($urandom_range(2) != 0);
        rd_bank <= job_bank[0][0];
        rd_slot <= 7'(next_slot);
      end else begin
        rd_req <= 1'b0;
      end

      if (done) begin
        if (job_event.size() > 0) begin
          $display("ERROR: bank of integration %0d not read before the next done", job_event[0]);
          errors++;
        end
        job_event.push_back(done_jobs);
        done_jobs++;
        job_bank.push_back(int'(done_bank));
      end

      // Busy while integration bins are in the pipeline
      integrate_history <= {integrate_history[4:0], previous_input[92] & previous_input[72 + TAG_INTEGRATE]};
      if ((|integrate_history[4:0] || (previous_input[92] && previous_input[72 + TAG_INTEGRATE])) && !busy) begin
        $display("ERROR: busy low with integration bins in flight in cycle %0d", cycle - 1);
        errors++;
      end
    end
    previous_input <= driven_input;
  end

  initial begin
    int count;
    int frames;
    $readmemh({VECTORS, "/acc_input.hex"}, input_words);
    $readmemh({VECTORS, "/acc_done.hex"}, done_words);
    $readmemh({VECTORS, "/acc_slots.hex"}, slot_words);
    $readmemh({VECTORS, "/acc_pulses.hex"}, pulse_words);
    count = int'(input_words[0]);
    tones = int'(slot_words[0]) / int'(done_words[0]);
    $display("accumulator: %0d channels, %0d tones, %0d input cycles, %0d integrations", CHANNELS, tones, count,
             int'(done_words[0]));

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    frames = 0;
    for (int n = 1; n <= count; n++) begin
      logic [95:0] word;
      word = input_words[n];
      in_valid <= word[92];
      in_enabled <= word[88];
      in_slot <= word[86:80];
      in_index <= word[72 +: M];
      in_tag <= word[56 +: 8];
      in_re <= word[32 +: 16+M];
      in_im <= word[0 +: 16+M];
      driven_count <= n;
      driven_input <= {3'b0, word[92], 3'b0, word[88], 1'b0, word[86:80], word[56 +: 8], 72'b0};
      if (word[92] && word[72 +: M] == '0) begin
        frames++;
        if (frames % 10 == 0) begin
          $display("accumulator: frame %0d, %0d slots compared, %0d errors", frames, slots_compared, errors);
        end
      end
      @(posedge clk);
    end
    in_valid <= 1'b0;
    driven_input <= '0;
    repeat (400) @(posedge clk);

    if (busy) begin
      $display("ERROR: busy still high at the end");
      errors++;
    end
    if (done_seen != int'(done_words[0]) || pulse_seen != int'(pulse_words[0])) begin
      $display("ERROR: %0d integrations and %0d pulse cycles seen, expected %0d and %0d", done_seen, pulse_seen,
               int'(done_words[0]), int'(pulse_words[0]));
      errors++;
    end
    if (writes_seen == 0 || frame_ends_seen == 0 || last_ends_seen == 0 || firsts_seen == 0 || claims_seen == 0
        || bank_claims_seen == 0 || bank_claims_seen == claims_seen) begin
      $display("ERROR: a pulse was never seen");
      errors++;
    end
    if (job_event.size() != 0 || granted_cycle.size() != 0) begin
      $display("ERROR: readout reads unfinished at the end");
      errors++;
    end
    $display("accumulator: %0d integrations, %0d slots compared, %0d grants, %0d refused for a collision",
             done_seen, slots_compared, grants, denied);
    $display("accumulator: %0d pulse cycles checked, %0d writes, %0d frame ends, %0d last ends, %0d first writes",
             pulse_seen, writes_seen, frame_ends_seen, last_ends_seen, firsts_seen);
    $display("accumulator: %0d claims, %0d of them of bank 1", claims_seen, bank_claims_seen);
    if (claims_seen != writes_seen) begin
      $display("ERROR: %0d claims for %0d writes", claims_seen, writes_seen);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS pcal_accumulator_tb");
    end else begin
      $display("FAIL pcal_accumulator_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
