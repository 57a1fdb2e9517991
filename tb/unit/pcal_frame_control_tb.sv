// Frame control unit testbench

`timescale 1ns / 1ps

module pcal_frame_control_tb;

  localparam int CHANNELS = 128;
  localparam int M = $clog2(CHANNELS);
  localparam int SAMPLES = 13000;
  localparam int MAX_CYCLES = 16384;

  // Cycles from the frame control output register to the accumulator pulses
  // of a frame's index 0, one cycle after its write
  localparam int PIPELINE = CHANNELS + 39;
  localparam int LATENCY = 5 + CHANNELS + 40;
  localparam int CLOSE_DELAY = 72;
  localparam int LEDGER_DEPTH = 4;

  // Every fifth bin is an enabled tone
  localparam int TONE_SPACING = 5;
  localparam int TONES = (CHANNELS + TONE_SPACING - 1) / TONE_SPACING;

  // Tag bits
  localparam int P = 0;
  localparam int I = 1;
  localparam int F = 2;
  localparam int L = 3;
  localparam int B = 4;
  localparam int U = 5;
  localparam int X = 6;
  localparam int R = 7;

  // Accumulator pulse bits
  localparam int PULSE_FIRST = 0;
  localparam int PULSE_BANK = 1;
  localparam int PULSE_LAST = 2;
  localparam int PULSE_END = 3;
  localparam int PULSE_WRITE = 4;

  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          pps_in = 1'b0;
  logic          in_valid = 1'b0;
  logic [7:0]    in_i = '0;
  logic [7:0]    in_q = '0;
  logic          buffer_restart = 1'b0;
  logic          arm = 1'b0;
  logic          stop = 1'b0;
  logic [23:0]   integration_frames = 24'd4;
  logic          write_event = 1'b0;
  logic          frame_end = 1'b0;
  logic          last_end = 1'b0;
  logic          end_bank = 1'b0;
  logic          first_write = 1'b0;

  logic          out_valid;
  logic [7:0]    out_i;
  logic [7:0]    out_q;
  logic [M-1:0]  out_position;
  logic [7:0]    out_tag;
  logic          armed;
  logic          running;
  logic          active;
  logic          align_fault;
  logic          recentre;
  logic          done;
  logic          done_bank;
  logic          done_invalid;
  logic          done_fault;
  logic          done_recentre;
  logic [31:0]   done_updates;
  logic [7:0]    done_sequence;
  logic [7:0]    done_losses;
  logic [23:0]   done_frames;
  logic [15:0]   done_latency;
  logic [15:0]   info_latency;

  int            position_seen [SAMPLES];
  logic [7:0]    tag_seen [SAMPLES];
  bit            sample_seen [SAMPLES];
  int            errors = 0;
  int            checks = 0;
  int            fault_pulses = 0;
  int            recentre_pulses = 0;

  pcal_frame_control #(
    .CHANNELS (CHANNELS)
  ) u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .pps_in             (pps_in),
    .in_valid           (in_valid),
    .in_i               (in_i),
    .in_q               (in_q),
    .buffer_restart     (buffer_restart),
    .arm                (arm),
    .stop               (stop),
    .integration_frames (integration_frames),
    .write_event        (write_event),
    .frame_end          (frame_end),
    .last_end           (last_end),
    .end_bank           (end_bank),
    .first_write        (first_write),
    .out_valid          (out_valid),
    .out_i              (out_i),
    .out_q              (out_q),
    .out_position       (out_position),
    .out_tag            (out_tag),
    .armed              (armed),
    .running            (running),
    .active             (active),
    .align_fault        (align_fault),
    .recentre           (recentre),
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
    .info_latency       (info_latency)
  );

  always begin
    #6.25 clk = ~clk;
  end

  // Per-cycle record of the read port, the output register and the settings
  int            cycle = 0;
  bit            seen_in_valid [MAX_CYCLES];
  int            seen_sample [MAX_CYCLES];
  bit            seen_restart [MAX_CYCLES];
  bit            seen_arm [MAX_CYCLES];
  bit            seen_armed [MAX_CYCLES];
  int            seen_frames [MAX_CYCLES];
  bit            seen_out_valid [MAX_CYCLES];
  int            seen_out_position [MAX_CYCLES];
  logic [7:0]    seen_out_tag [MAX_CYCLES];
  logic [4:0]    pulse [MAX_CYCLES];

  // Finished integrations as the readout sees them
  typedef struct {
    int          at;
    bit          bank;
    bit          invalid;
    bit          fault;
    bit          recentre;
    int          updates;
    int          sequence_number;
    int          losses;
    int          frames;
    int          latency;
  } result_t;

  result_t       results [$];
  int            info_errors = 0;

  // Schedule the pulses of one emitted bin, as the accumulator gives them one
  // cycle after its write stage
  task automatic emit(input int start, input logic [7:0] frame_tag, input int bin);
    int at;
    at = start + PIPELINE + bin;
    if (at < MAX_CYCLES) begin
      if (frame_tag[I] && (bin % TONE_SPACING == 0)) begin
        pulse[at][PULSE_WRITE] = 1'b1;
      end
      if (frame_tag[I] && (bin == CHANNELS - 1)) begin
        pulse[at][PULSE_END] = 1'b1;
        pulse[at][PULSE_LAST] = frame_tag[L];
        pulse[at][PULSE_BANK] = frame_tag[B];
      end
      if (frame_tag[F] && (bin == 0)) begin
        pulse[at][PULSE_FIRST] = 1'b1;
      end
    end
  endtask

  // Model the filter, FFT and accumulator on the output register. A frame
  // whose positions run from 0 to CHANNELS-1 without a break is emitted, bin
  // j while the next frame's position j-1 follows without a break, so a cut
  // in the next frame's first CHANNELS-1 positions ends the emission.
  bit            frame_running = 1'b0;
  int            frame_start = 0;
  logic [7:0]    frame_tag = '0;
  int            last_position = 0;
  bit            emitting = 1'b0;
  int            emit_start = 0;
  logic [7:0]    emit_tag = '0;
  int            emit_bin = 0;

  always @(posedge clk) begin
    if (cycle < MAX_CYCLES - 1) begin
      seen_in_valid[cycle] = in_valid;
      seen_sample[cycle] = in_valid ? int'({in_i, in_q}) : -1;
      seen_restart[cycle] = buffer_restart || ((cycle > 0) && seen_in_valid[cycle - 1] && !in_valid);
      seen_arm[cycle] = arm;
      seen_armed[cycle] = armed;
      seen_frames[cycle] = int'(integration_frames);
      seen_out_valid[cycle] = out_valid;
      seen_out_position[cycle] = int'(out_position);
      seen_out_tag[cycle] = out_tag;

      // Continue the emission of the last complete frame
      if (emitting) begin
        if (out_valid && (int'(out_position) == emit_bin - 1)) begin
          emit(emit_start, emit_tag, emit_bin);
          emit_bin++;
          emitting = (emit_bin < CHANNELS);
        end else begin
          emitting = 1'b0;
        end
      end

      // Follow the frame in the output register
      if (out_valid && (out_position == '0)) begin
        frame_running = 1'b1;
        frame_start = cycle;
        frame_tag = out_tag;
      end else if (!(out_valid && frame_running && (int'(out_position) == last_position + 1))) begin
        frame_running = 1'b0;
      end
      if (out_valid) begin
        last_position = int'(out_position);
      end
      if (frame_running && out_valid && (int'(out_position) == CHANNELS - 1)) begin
        emit(frame_start, frame_tag, 0);
        emitting = 1'b1;
        emit_start = frame_start;
        emit_tag = frame_tag;
        emit_bin = 1;
      end

      // Note each result handed to the readout
      if (done) begin
        results.push_back('{cycle, done_bank, done_invalid, done_fault, done_recentre, int'(done_updates),
                            int'(done_sequence), int'(done_losses), int'(done_frames), int'(done_latency)});
        $display("frame control: cycle %0d, integration %0d done, invalid %0d, fault %0d, recentre %0d, %0d updates, %0d lost, %0d frames, latency %0d",
                 cycle, done_sequence, done_invalid, done_fault, done_recentre, done_updates, done_losses,
                 done_frames, done_latency);
      end
      if ((cycle > 0) && (results.size() != 0) && (info_latency != 16'(results[$].latency))) begin
        info_errors++;
      end

      // Drive the pulses of the next cycle
      write_event <= pulse[cycle + 1][PULSE_WRITE];
      frame_end <= pulse[cycle + 1][PULSE_END];
      last_end <= pulse[cycle + 1][PULSE_LAST];
      end_bank <= pulse[cycle + 1][PULSE_BANK];
      first_write <= pulse[cycle + 1][PULSE_FIRST];
    end
    cycle++;
  end

  // Record every output sample and count the event pulses
  always @(negedge clk) begin
    int n;
    if (out_valid) begin
      n = {16'd0, out_i, out_q};
      position_seen[n] = int'(out_position);
      tag_seen[n] = out_tag;
      sample_seen[n] = 1'b1;
    end
    fault_pulses += int'(align_fault);
    recentre_pulses += int'(recentre);
  end

  task automatic fail(input string text);
    $display("ERROR %0t: %s", $time, text);
    errors++;
  endtask

  task automatic expect_value(input string name, input int seen, input int wanted);
    checks++;
    if (seen != wanted) begin
      fail($sformatf("%s is %0d, expected %0d", name, seen, wanted));
    end
  endtask

  // Drive one sample, or an idle cycle when n is negative
  task automatic drive(input int n);
    @(posedge clk);
    #1;
    in_valid = (n >= 0);
    in_i = (n >= 0) ? 8'(n >> 8) : 8'd0;
    in_q = (n >= 0) ? 8'(n) : 8'd0;
  endtask

  // Set the inputs that take effect at the edge that loads sample n.
  // A 1PPS set here has sample n + 2 as its reference sample.
  task automatic schedule(input int n);
    arm = 1'b0;
    stop = 1'b0;
    case (n)
      58, 479, 1119, 2321, 3600, 5704, 5960, 6216, 6492, 7004: pps_in = 1'b1;
      62, 483, 1123, 2325, 3604, 5708, 5964, 6220, 6496, 7008: pps_in = 1'b0;
      8500, 8756, 10332, 10372, 10412, 10802, 10808, 10814, 10820, 12099: pps_in = 1'b1;
      8504, 8760, 10336, 10376, 10416, 10806, 10812, 10818, 10824, 12103: pps_in = 1'b0;
      200, 5650, 5660, 6000, 8300: arm = 1'b1;
      5000, 5800, 8287, 12200: stop = 1'b1;
      6010: integration_frames = 24'd5;
      8900: integration_frames = 24'd3;
      9500: integration_frames = 24'd2;
      10100: integration_frames = 24'd3;
      10700: integration_frames = 24'd1;
      10900: integration_frames = 24'd4;
      default: begin
      end
    endcase
  endtask

  // Check the tag of the frame that starts at sample n
  task automatic expect_frame(input int n, input logic [7:0] mask, input logic [7:0] wanted);
    checks++;
    if (!sample_seen[n]) begin
      fail($sformatf("sample %0d never left frame control", n));
    end else if (position_seen[n] != 0) begin
      fail($sformatf("sample %0d has position %0d, expected a frame start", n, position_seen[n]));
    end else if ((tag_seen[n] & mask) != (wanted & mask)) begin
      fail($sformatf("frame at sample %0d has tag %08b, expected %08b under mask %08b", n, tag_seen[n], wanted, mask));
    end
  endtask

  function automatic bit is_start(input int list [$], input int n);
    foreach (list[j]) begin
      if (list[j] == n) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [7:0] tag(input bit integrate, input bit first, input bit last, input bit bank, input bit unsettled, input bit fault, input bit recentre_bit, input bit phase);
    return {recentre_bit, fault, unsettled, bank, last, first, integrate, phase};
  endfunction

  // Integration ledger model
  typedef struct {
    int          start;
    int          sample;
    int          sequence_number;
    int          frames;
    int          losses;
    bit          bank;
    bit          unsettled;
    bit          fault;
    bit          recentre;
    int          close;
    bit          emitted;
    int          updates;
    int          whole;
    int          latency;
  } entry_t;

  entry_t        ledger [$];

  // Find the read port cycle of sample n
  function automatic int cycle_of(input int n);
    for (int c = 0; c < MAX_CYCLES; c++) begin
      if (seen_sample[c] == n) begin
        return c;
      end
    end
    return -1;
  endfunction

  // Close an entry whose last frame ends at a frame start in end_cycle. A
  // complete last frame is emitted unless the next frame is cut in its first
  // CHANNELS-1 positions, and then closes at its own last_end.
  task automatic close_entry(input int e, input int end_cycle, input bit boundary, input int last_frame);
    int close;
    bit emitted;
    emitted = 1'b0;
    close = end_cycle + CLOSE_DELAY;
    if (boundary) begin
      emitted = 1'b1;
      for (int c = end_cycle + 1; c <= end_cycle + CHANNELS - 2; c++) begin
        if (seen_restart[c] || (seen_out_valid[c + 1] && (seen_out_position[c + 1] == 0))) begin
          emitted = 1'b0;
          close = c + CLOSE_DELAY;
          break;
        end
      end
      if (emitted) begin
        close = last_frame + PIPELINE + CHANNELS - 1;
        if (!pulse[close][PULSE_LAST]) begin
          fail($sformatf("model: no last_end in cycle %0d for the integration from sample %0d", close, ledger[e].sample));
        end
      end
    end
    if (e > 0) begin
      if (close <= ledger[e - 1].close) begin
        if (emitted) begin
          fail($sformatf("model: the last_end of the integration from sample %0d comes before the close of the one before",
                         ledger[e].sample));
        end
        close = ledger[e - 1].close + 1;
      end
    end
    ledger[e].close = close;
    ledger[e].emitted = emitted;
  endtask

  // Walk the frame starts at the read port and give each integration its entry
  task automatic build_ledger(input int last_cycle);
    int         owner;
    int         sequence_count;
    int         lost;
    int         held;
    int         last_frame;
    logic [7:0] previous_tag;
    logic [7:0] start_tag;
    bit         boundary;
    entry_t     entry;
    owner = -1;
    sequence_count = 0;
    lost = 0;
    last_frame = 0;
    previous_tag = '0;
    for (int c = 0; c + 1 < last_cycle; c++) begin
      if (seen_out_valid[c + 1] && (seen_out_position[c + 1] == 0)) begin
        start_tag = seen_out_tag[c + 1];
        boundary = seen_out_valid[c] && (seen_out_position[c] == CHANNELS - 1);

        // Give the event that cut the frame before to that frame's integration
        if (owner >= 0) begin
          ledger[owner].fault |= start_tag[X];
          ledger[owner].recentre |= start_tag[R];
        end

        // End the integration whose last frame ends here
        if ((owner >= 0) && previous_tag[L]) begin
          close_entry(owner, c, boundary, last_frame);
        end

        // Start an entry, unless four are held
        if (start_tag[I] && start_tag[F]) begin
          held = 0;
          foreach (ledger[k]) begin
            if ((ledger[k].close < 0) || (ledger[k].close >= c)) begin
              held++;
            end
          end
          if (held >= LEDGER_DEPTH) begin
            lost++;
            owner = -2;
          end else begin
            entry = '{c, seen_sample[c], sequence_count, seen_frames[c], lost, start_tag[B], start_tag[U], 1'b0, 1'b0,
                      -1, 1'b0, 0, 0, 0};
            ledger.push_back(entry);
            owner = ledger.size() - 1;
            lost = 0;
          end
          sequence_count = (sequence_count + 1) % 256;
        end else if (start_tag[I]) begin
          if (owner >= 0) begin
            ledger[owner].unsettled |= start_tag[U];
          end
        end else begin
          owner = -1;
        end
        previous_tag = start_tag;
        last_frame = c + 1;
      end
      if (seen_arm[c] && !seen_armed[c]) begin
        sequence_count = 0;
      end
    end
  endtask

  // Count the pulses between closes and measure the latency
  task automatic count_windows();
    int previous;
    int measured;
    previous = -1;
    measured = 0;
    foreach (ledger[e]) begin
      if (ledger[e].close < 0) begin
        break;
      end
      for (int c = previous + 1; c <= ledger[e].close; c++) begin
        ledger[e].updates += int'(pulse[c][PULSE_WRITE]);
        ledger[e].whole += int'(pulse[c][PULSE_END]);
        if (pulse[c][PULSE_FIRST] && (ledger[e].start < c) && (ledger[e].losses == 0)) begin
          measured = c - ledger[e].start + 5;
        end
      end
      ledger[e].latency = measured;
      previous = ledger[e].close;
    end
  endtask

  // Compare one result with the model's entry
  task automatic check_result(input int e);
    entry_t  entry;
    result_t result;
    bit      invalid;
    entry = ledger[e];
    result = results[e];
    invalid = entry.unsettled | entry.fault | entry.recentre | (entry.losses != 0) | (entry.whole != entry.frames);
    checks++;
    if ((result.at != entry.close + 1) || (result.bank != entry.bank) || (result.invalid != invalid)
        || (result.fault != entry.fault) || (result.recentre != entry.recentre) || (result.updates != entry.updates)
        || (result.sequence_number != entry.sequence_number) || (result.losses != entry.losses) || (result.frames != entry.frames)
        || (result.latency != entry.latency)) begin
      fail($sformatf("integration from sample %0d: done in cycle %0d bank %0d invalid %0d fault %0d recentre %0d updates %0d sequence %0d lost %0d frames %0d latency %0d, expected cycle %0d (%s) bank %0d invalid %0d fault %0d recentre %0d updates %0d sequence %0d lost %0d frames %0d latency %0d",
                     entry.sample, result.at, result.bank, result.invalid, result.fault, result.recentre, result.updates,
                     result.sequence_number, result.losses, result.frames, result.latency, entry.close + 1,
                     entry.emitted ? "at its last_end" : "timed", entry.bank, invalid, entry.fault, entry.recentre,
                     entry.updates, entry.sequence_number, entry.losses, entry.frames, entry.latency));
    end
  endtask

  // Find the entry of the integration that starts at sample n
  function automatic int entry_of(input int n);
    foreach (ledger[e]) begin
      if (ledger[e].sample == n) begin
        return e;
      end
    end
    return -1;
  endfunction

  // Check chosen fields of the result of the integration from sample n against
  // figures worked out by hand; a negative figure is not checked
  task automatic expect_result(input int n, input int at, input int sequence_number, input int frames, input int invalid,
                               input int fault, input int updates, input int losses, input int latency);
    int e;
    e = entry_of(n);
    checks++;
    if ((e < 0) || (e >= results.size())) begin
      fail($sformatf("no result for the integration from sample %0d", n));
    end else begin
      if ((at >= 0) && (results[e].at != at)) begin
        fail($sformatf("integration from sample %0d done in cycle %0d, expected %0d", n, results[e].at, at));
      end
      if ((sequence_number >= 0) && (results[e].sequence_number != sequence_number)) begin
        fail($sformatf("integration from sample %0d has sequence %0d, expected %0d", n, results[e].sequence_number, sequence_number));
      end
      if ((frames >= 0) && (results[e].frames != frames)) begin
        fail($sformatf("integration from sample %0d has %0d frames, expected %0d", n, results[e].frames, frames));
      end
      if ((invalid >= 0) && (int'(results[e].invalid) != invalid)) begin
        fail($sformatf("integration from sample %0d has invalid %0d, expected %0d", n, results[e].invalid, invalid));
      end
      if ((fault >= 0) && (int'(results[e].fault) != fault)) begin
        fail($sformatf("integration from sample %0d has fault %0d, expected %0d", n, results[e].fault, fault));
      end
      if ((updates >= 0) && (results[e].updates != updates)) begin
        fail($sformatf("integration from sample %0d has %0d updates, expected %0d", n, results[e].updates, updates));
      end
      if ((losses >= 0) && (results[e].losses != losses)) begin
        fail($sformatf("integration from sample %0d has %0d lost, expected %0d", n, results[e].losses, losses));
      end
      if ((latency >= 0) && (results[e].latency != latency)) begin
        fail($sformatf("integration from sample %0d has latency %0d, expected %0d", n, results[e].latency, latency));
      end
    end
  endtask

  initial begin
    int n;
    int zero;
    int integration_frames_seen;
    int recentre_count;
    int last_cycle;
    int realigned [17] = '{0, 60, 481, 2323, 3602, 4268, 4810, 6494, 8502, 10334, 10374, 10414, 10804, 10810, 10816,
                           10822, 12101};
    int starts [$];
    logic [7:0] all = 8'hFF;
    logic [7:0] no_bank = 8'hEF;

    $display("Frame control test, %0d channels", CHANNELS);

    // Give the reset a falling edge, because gated flops see no clock during it
    #1;
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Run the sample schedule
    $display("Driving %0d samples", SAMPLES);
    n = 0;
    while (n < SAMPLES) begin
      schedule(n);
      if (n == 4263) begin
        drive(-1);
        buffer_restart = 1'b1;
        drive(-1);
        buffer_restart = 1'b0;
        repeat (8) drive(-1);
        n = 4268;
      end
      if (n == 4810) begin
        repeat (6) drive(-1);
      end
      drive(n);

      // Sample the state flags at fixed points
      case (n)
        1000: begin
          expect_value("armed after ARM", int'(armed), 1);
          expect_value("running before the start", int'(running), 0);
        end
        1700: begin
          expect_value("running", int'(running), 1);
        end
        5100: begin
          expect_value("armed with STOP pending", int'(armed), 1);
          expect_value("running with STOP pending", int'(running), 1);
        end
        5460: begin
          expect_value("armed after STOP", int'(armed), 0);
          expect_value("running after STOP", int'(running), 0);
          expect_value("active while draining", int'(active), 1);
        end
        5640: begin
          expect_value("active after the last write", int'(active), 0);
        end
        5790: begin
          expect_value("armed before STOP", int'(armed), 1);
        end
        5805: begin
          expect_value("armed after STOP while not running", int'(armed), 0);
          expect_value("active after STOP while not running", int'(active), 0);
        end
        8295: begin
          expect_value("armed after STOP at the last frame end", int'(armed), 0);
          expect_value("running after STOP at the last frame end", int'(running), 0);
          expect_value("active before the last close", int'(active), 1);
        end
        8310: begin
          expect_value("armed again before the last close", int'(armed), 1);
        end
        8700: begin
          expect_value("running after the aligning 1PPS", int'(running), 0);
        end
        8800: begin
          expect_value("running after the second 1PPS", int'(running), 1);
        end
        12300: begin
          expect_value("armed with the last STOP pending", int'(armed), 1);
          expect_value("running with the last STOP pending", int'(running), 1);
        end
        12600: begin
          expect_value("armed after the last STOP", int'(armed), 0);
          expect_value("running after the last STOP", int'(running), 0);
          expect_value("active before the last close", int'(active), 1);
        end
        12800: begin
          expect_value("active at the end", int'(active), 0);
        end
        default: begin
        end
      endcase
      if (n % 1000 == 999) begin
        $display("  sample %0d, %0d integrations done, %0d errors", n + 1, results.size(), errors);
      end
      n++;
    end
    recentre_count = recentre_pulses;
    repeat (400) drive(-1);
    last_cycle = cycle;
    repeat (3) @(posedge clk);

    // Check every position against the realignment points
    $display("Checking positions");
    for (int k = 0; k < SAMPLES; k++) begin
      if ((k >= 4263) && (k < 4268)) begin
        continue;
      end
      zero = 0;
      foreach (realigned[j]) begin
        if (realigned[j] <= k) begin
          zero = realigned[j];
        end
      end
      if (!sample_seen[k]) begin
        fail($sformatf("sample %0d never left frame control", k));
      end else if (position_seen[k] != ((k - zero) % CHANNELS)) begin
        fail($sformatf("sample %0d has position %0d, expected %0d", k, position_seen[k], (k - zero) % CHANNELS));
      end
    end

    // Disarmed realignment at position 60
    $display("Checking the disarmed realignment");
    expect_frame(60, all, tag(0, 0, 0, 0, 1, 0, 0, 1));
    expect_value("sample 59 position", position_seen[59], 59);

    // First 1PPS after ARM at position 37 only aligns
    $display("Checking alignment at position 37");
    expect_value("sample 480 position", position_seen[480], 36);
    expect_frame(481, all, tag(0, 0, 0, 0, 1, 0, 0, 1));

    // Next 1PPS on a boundary starts the first integration
    $display("Checking the start and back-to-back integrations");
    expect_frame(1121, all, tag(1, 1, 0, 1, 0, 0, 0, 1));
    expect_frame(1249, all, tag(1, 0, 0, 1, 0, 0, 0, 0));
    expect_frame(1377, all, tag(1, 0, 0, 1, 0, 0, 0, 0));
    expect_frame(1505, all, tag(1, 0, 1, 1, 0, 0, 0, 0));
    expect_frame(1633, all, tag(1, 1, 0, 0, 0, 0, 0, 0));
    expect_frame(2017, all, tag(1, 0, 1, 0, 0, 0, 0, 0));
    expect_frame(2145, all, tag(1, 1, 0, 1, 0, 0, 0, 0));

    // Misaligned 1PPS while running: the cut frame counts
    $display("Checking the alignment fault at position 50");
    expect_frame(2273, all, tag(1, 0, 0, 1, 0, 0, 0, 0));
    expect_value("sample 2322 position", position_seen[2322], 49);
    expect_frame(2323, all, tag(1, 0, 0, 1, 1, 1, 0, 1));
    expect_frame(2451, all, tag(1, 0, 1, 1, 1, 0, 0, 0));
    expect_frame(2579, all, tag(1, 1, 0, 0, 1, 0, 0, 0));
    expect_frame(2707, all, tag(1, 0, 0, 0, 0, 0, 0, 0));
    expect_frame(2963, all, tag(1, 0, 1, 0, 0, 0, 0, 0));

    // Fault at position 127 of the last frame
    $display("Checking the fault at position 127 of a last frame");
    expect_frame(3475, all, tag(1, 0, 1, 1, 0, 0, 0, 0));
    expect_value("sample 3601 position", position_seen[3601], 126);
    expect_frame(3602, all, tag(1, 1, 0, 0, 1, 1, 0, 1));
    expect_frame(3730, all, tag(1, 0, 0, 0, 1, 0, 0, 0));
    expect_frame(3858, all, tag(1, 0, 0, 0, 1, 0, 0, 0));
    expect_frame(3986, all, tag(1, 0, 1, 0, 0, 0, 0, 0));

    // Buffer restart by pulse, with samples lost
    $display("Checking the buffer restart pulse");
    expect_frame(4242, all, tag(1, 0, 0, 1, 0, 0, 0, 0));
    expect_frame(4268, all, tag(1, 0, 0, 1, 1, 0, 1, 0));
    expect_frame(4396, all, tag(1, 0, 1, 1, 1, 0, 0, 0));
    expect_frame(4524, all, tag(1, 1, 0, 0, 1, 0, 0, 0));
    expect_frame(4652, all, tag(1, 0, 0, 0, 1, 0, 0, 0));

    // Frames stay unsettled after a restart until the next 1PPS restarts the NCO phases

    // Loss of read data without a pulse
    $display("Checking the loss of read data");
    expect_frame(4780, all, tag(1, 0, 0, 0, 1, 0, 0, 0));
    expect_frame(4810, all, tag(1, 0, 1, 0, 1, 0, 1, 0));
    expect_frame(4938, all, tag(1, 1, 0, 1, 1, 0, 0, 0));
    expect_frame(5066, all, tag(1, 0, 0, 1, 1, 0, 0, 0));
    expect_frame(5194, all, tag(1, 0, 0, 1, 1, 0, 0, 0));

    // STOP while running lets the integration finish
    $display("Checking STOP");
    expect_frame(5322, all, tag(1, 0, 1, 1, 1, 0, 0, 0));
    expect_frame(5450, all, tag(0, 0, 0, 1, 1, 0, 0, 0));

    // Rearm: the first 1PPS on a boundary only aligns, then STOP disarms at once
    $display("Checking rearming and STOP while armed");
    expect_frame(5706, all, tag(0, 0, 0, 1, 1, 0, 0, 1));
    expect_frame(5962, all, tag(0, 0, 0, 1, 1, 0, 0, 1));
    expect_frame(6218, all, tag(0, 0, 0, 1, 1, 0, 0, 1));

    // Misaligned 1PPS while armed and aligned realigns without a fault or a start
    $display("Checking a misaligned 1PPS before the start");
    expect_value("sample 6493 position", position_seen[6493], 19);
    expect_frame(6494, all, tag(0, 0, 0, 1, 1, 0, 0, 1));
    expect_frame(7006, all, tag(1, 1, 0, 0, 0, 0, 0, 1));
    expect_frame(7518, all, tag(1, 0, 1, 0, 0, 0, 0, 0));
    expect_frame(7646, all, tag(1, 1, 0, 1, 0, 0, 0, 0));

    // STOP in the cycle that ends an integration
    $display("Checking STOP at the end of the last frame");
    expect_frame(8158, all, tag(1, 0, 1, 1, 0, 0, 0, 0));
    expect_frame(8286, all, tag(0, 0, 0, 1, 0, 0, 0, 0));

    // Rearming after STOP, then integrations of 5, 3 and 2 frames
    $display("Checking the rearm and the frame count changes");
    expect_frame(8502, no_bank, tag(0, 0, 0, 0, 1, 0, 0, 1));
    expect_frame(8758, all, tag(1, 1, 0, 0, 1, 0, 0, 1));
    expect_frame(9270, all, tag(1, 0, 1, 0, 0, 0, 0, 0));
    expect_frame(9398, all, tag(1, 1, 0, 1, 0, 0, 0, 0));
    expect_frame(9782, all, tag(1, 1, 0, 0, 0, 0, 0, 0));
    expect_frame(9910, all, tag(1, 0, 1, 0, 0, 0, 0, 0));

    // Every frame of an integration cut by a fault
    $display("Checking an integration with every frame cut");
    expect_frame(10294, all, tag(1, 1, 0, 0, 0, 0, 0, 0));
    expect_frame(10334, all, tag(1, 0, 0, 0, 1, 1, 0, 1));
    expect_frame(10374, all, tag(1, 0, 1, 0, 1, 1, 0, 1));
    expect_frame(10414, all, tag(1, 1, 0, 1, 1, 1, 0, 1));

    // One-frame integrations cut by 1PPS events six samples apart
    $display("Checking one-frame integrations");
    expect_frame(10798, all, tag(1, 1, 1, 0, 0, 0, 0, 0));
    expect_frame(10804, all, tag(1, 1, 1, 1, 1, 1, 0, 1));
    expect_frame(10822, all, tag(1, 1, 1, 0, 1, 1, 0, 1));
    expect_frame(10950, all, tag(1, 1, 0, 1, 1, 0, 0, 0));

    // Realignment at the last position of the frame after a complete last frame
    $display("Checking a realignment at position 127");
    expect_frame(11974, all, tag(1, 1, 0, 1, 0, 0, 0, 0));
    expect_frame(12101, all, tag(1, 0, 0, 1, 1, 1, 0, 1));
    expect_frame(12485, all, tag(0, 0, 0, 1, 0, 0, 0, 0));

    // Check that integrations start exactly where planned
    $display("Checking every frame start");
    starts = '{1121, 1633, 2145, 2579, 3091, 3602, 4114, 4524, 4938, 7006, 7646, 8758, 9398, 9782, 10038, 10294, 10414,
               10798, 10804, 10810, 10816, 10822, 10950, 11462, 11974};
    integration_frames_seen = 0;
    for (int k = 0; k < SAMPLES; k++) begin
      if (sample_seen[k] && (position_seen[k] == 0) && tag_seen[k][F]) begin
        integration_frames_seen++;
        checks++;
        if (!is_start(starts, k)) begin
          fail($sformatf("unexpected integration start at sample %0d", k));
        end
      end
      if (sample_seen[k] && (position_seen[k] == 0) && tag_seen[k][I] && ((k < 1121) || ((k >= 5450) && (k < 7006))
          || ((k >= 8286) && (k < 8758)) || (k >= 12485))) begin
        fail($sformatf("integration frame at sample %0d while not running", k));
      end
    end
    expect_value("integration starts", integration_frames_seen, starts.size());

    // Count the event pulses
    expect_value("align_fault pulses", fault_pulses, 10);
    expect_value("recentre pulses", recentre_count, 2);

    // Compare every result with the ledger model
    $display("Checking the integration ledger against its model");
    build_ledger(last_cycle);
    count_windows();
    expect_value("results", results.size(), ledger.size());
    for (int e = 0; (e < ledger.size()) && (e < results.size()); e++) begin
      check_result(e);
    end
    expect_value("INFO latency differing from the last result", info_errors, 0);

    // Sequence numbers across ARM, STOP and an ARM before the last close
    $display("Checking sequence numbers across ARM and STOP");
    expect_result(1121, -1, 0, 4, 0, 0, 4 * TONES, 0, LATENCY);
    expect_result(4938, -1, 8, 4, 1, 0, -1, 0, LATENCY);
    expect_result(7006, -1, 0, 5, 0, 0, 5 * TONES, 0, LATENCY);
    expect_result(7646, -1, 1, 5, 0, 0, 5 * TONES, 0, LATENCY);
    checks++;
    if ((entry_of(7646) < 0) || (entry_of(7646) >= results.size())
        || (results[entry_of(7646)].at <= cycle_of(8300))) begin
      fail("the integration from sample 7646 is not closed after the ARM at sample 8300");
    end
    expect_result(8758, -1, 0, 5, 1, 0, 5 * TONES, 0, LATENCY);

    // Frame counts taken at each start, and the update count
    $display("Checking frame and update counts");
    expect_result(9398, -1, 1, 3, 0, 0, 3 * TONES, 0, LATENCY);
    expect_result(9782, -1, 2, 2, 0, 0, 2 * TONES, 0, LATENCY);

    // The cut of a last frame's emission closes it 72 cycles after the cut
    $display("Checking early closes");
    expect_result(10038, cycle_of(10334) + CLOSE_DELAY + 1, 3, 2, 1, 0, TONES + 40 / TONE_SPACING + 1, 0, LATENCY);

    // An integration with every frame cut closes, invalid with its fault
    expect_result(10294, cycle_of(10414) + CLOSE_DELAY + 1, 4, 3, 1, 1, 0, 0, LATENCY);
    expect_result(10414, cycle_of(10804) + CLOSE_DELAY + 1, 5, 3, 1, 0, -1, 0, LATENCY);
    expect_result(10798, cycle_of(10804) + CLOSE_DELAY + 2, 6, 1, 1, 1, 0, 0, LATENCY);

    // Five integrations within the pipeline delay, two of them without an entry
    $display("Checking the ledger-full loss");
    expect_result(10804, cycle_of(10810) + CLOSE_DELAY + 1, 7, 1, 1, 1, 0, 0, LATENCY);
    expect_result(10810, cycle_of(10816) + CLOSE_DELAY + 1, 8, 1, 1, 1, 0, 0, LATENCY);
    expect_value("entry of the integration from sample 10816", entry_of(10816), -1);
    expect_value("entry of the integration from sample 10822", entry_of(10822), -1);
    expect_result(10950, -1, 11, 4, 1, 0, 5 * TONES, 2, LATENCY);

    // A realignment at the last position leaves the last frame emitted
    $display("Checking the close after a realignment at position 127");
    expect_result(11462, cycle_of(11846) + 1 + PIPELINE + CHANNELS, 12, 4, 0, 0, 4 * TONES, 0, LATENCY);
    expect_result(11974, -1, 13, 4, 1, 1, -1, 0, LATENCY);

    if (errors == 0) begin
      $display("PASS pcal_frame_control_tb (%0d checks, %0d integrations)", checks, results.size());
    end else begin
      $display("FAIL pcal_frame_control_tb: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
