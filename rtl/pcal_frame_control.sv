// Frame timing and integration control

module pcal_frame_control #(
  parameter int CHANNELS = 128
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          pps_in,

  input  logic                          in_valid,
  input  logic [7:0]                    in_i,
  input  logic [7:0]                    in_q,
  input  logic                          buffer_restart,

  input  logic                          arm,
  input  logic                          stop,
  input  logic [23:0]                   integration_frames,

  input  logic                          write_event,
  input  logic                          frame_end,
  input  logic                          last_end,
  input  logic                          end_bank,
  input  logic                          first_write,

  output logic                          out_valid,
  output logic [7:0]                    out_i,
  output logic [7:0]                    out_q,
  output logic [$clog2(CHANNELS)-1:0]   out_position,
  output logic [7:0]                    out_tag,

  output logic                          armed,
  output logic                          running,
  output logic                          active,
  output logic                          align_fault,
  output logic                          recentre,

  output logic                          done,
  output logic                          done_bank,
  output logic                          done_invalid,
  output logic                          done_fault,
  output logic                          done_recentre,
  output logic [31:0]                   done_updates,
  output logic [7:0]                    done_sequence,
  output logic [7:0]                    done_losses,
  output logic [23:0]                   done_frames,
  output logic [15:0]                   done_latency,
  output logic [15:0]                   info_latency
);

  localparam int M = $clog2(CHANNELS);

  // Pipeline latency from the pins to the read port register
  localparam logic [15:0] BUFFER_LATENCY = 16'd5;

  // Tag bit positions
  localparam int TAG_RESTART_PHASE = 0;
  localparam int TAG_INTEGRATE = 1;
  localparam int TAG_FIRST = 2;
  localparam int TAG_LAST = 3;
  localparam int TAG_BANK = 4;
  localparam int TAG_UNSETTLED = 5;
  localparam int TAG_FAULT = 6;
  localparam int TAG_RECENTRE = 7;

  logic          pps_pin;
  logic          pps_previous;
  logic          pps_event_1;
  logic          pps_event_2;

  logic [M-1:0]  position;
  logic          valid_previous;
  logic          restart_event;
  logic          restart_pending;
  logic          aligned;
  logic          stop_pending;

  logic [23:0]   frames_left;
  logic [1:0]    settle_left;
  logic          phase_unknown;
  logic          next_phase_unknown;

  logic          reference;
  logic          boundary;
  logic          realign;
  logic          frame_start;
  logic          boundary_event;
  logic          align_event;
  logic          start_event;
  logic          settle_restart;
  logic          stop_now;
  logic          integration_end;
  logic          integration_start;
  logic          integration_next;
  logic [M-1:0]  assigned_position;
  logic [7:0]    next_tag;
  logic [23:0]   next_frames_left;
  logic [1:0]    next_settle_left;

  logic          frame_clock;
  logic          ledger_busy;

  // Capture the 1PPS pin and find its rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_pin <= 1'b0;
      pps_previous <= 1'b0;
      pps_event_1 <= 1'b0;
      pps_event_2 <= 1'b0;
    end else begin
      pps_pin <= pps_in;
      pps_previous <= pps_pin;
      pps_event_1 <= pps_pin & ~pps_previous;
      pps_event_2 <= pps_event_1;
    end
  end

  // Classify the sample at the read port
  // The first sample read after a restart starts a frame at position 0.
  assign reference = pps_event_2 & in_valid;
  assign boundary = (position == '0) | restart_pending;
  assign realign = reference & ~boundary;
  assign boundary_event = reference & boundary;
  assign frame_start = in_valid & (boundary | realign | restart_pending);
  assign assigned_position = (realign | restart_pending) ? '0 : position;

  // Decide the integration step at a frame start
  assign align_event = armed & ~aligned & reference;
  assign stop_now = stop_pending | stop;
  assign start_event = armed & aligned & ~running & ~stop & boundary_event;
  assign integration_end = running & out_tag[TAG_LAST];
  assign integration_next = integration_end & ~stop_now;
  assign integration_start = frame_start & (start_event | integration_next);
  assign settle_restart = realign | align_event | restart_pending;

  // Build the tag of the frame that starts
  always_comb begin
    next_tag = '0;
    next_frames_left = frames_left;
    if (start_event | integration_next) begin
      next_tag[TAG_INTEGRATE] = 1'b1;
      next_tag[TAG_FIRST] = 1'b1;
      next_tag[TAG_LAST] = (integration_frames == 24'd1);
      next_tag[TAG_BANK] = ~out_tag[TAG_BANK];
      next_frames_left = integration_frames - 24'd1;
    end else if (running & ~integration_end) begin
      next_tag[TAG_INTEGRATE] = 1'b1;
      next_tag[TAG_LAST] = (frames_left == 24'd1);
      next_tag[TAG_BANK] = out_tag[TAG_BANK];
      next_frames_left = frames_left - 24'd1;
    end else begin
      next_tag[TAG_BANK] = out_tag[TAG_BANK];
    end
    next_tag[TAG_RESTART_PHASE] = reference;
    next_tag[TAG_UNSETTLED] = settle_restart | (settle_left != 2'd0) | next_phase_unknown;
    next_tag[TAG_FAULT] = realign & running;
    next_tag[TAG_RECENTRE] = restart_pending;
  end

  // Keep frames unsettled from a buffer restart to the next 1PPS.
  // The FFT drops the cut frame, so the NCO phases lag until a 1PPS restarts them.
  assign next_phase_unknown = (phase_unknown | restart_pending) & ~reference;

  // Count the unsettled frames still to come
  always_comb begin
    if (settle_restart) begin
      next_settle_left = 2'd2;
    end else if (settle_left != 2'd0) begin
      next_settle_left = settle_left - 2'd1;
    end else begin
      next_settle_left = 2'd0;
    end
  end

  // Register the sample toward the filter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_position <= '0;
    end else begin
      out_valid <= in_valid;
      out_position <= assigned_position;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= in_i;
    out_q <= in_q;
  end

  // Treat a loss of read data as a restart too, because a buffer held in
  // the crossing reset by adc_rst_n gives no restart pulse.
  assign restart_event = buffer_restart | (valid_previous & ~in_valid);

  // Advance the frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      valid_previous <= 1'b0;
      restart_pending <= 1'b0;
      recentre <= 1'b0;
    end else begin
      if (in_valid) begin
        position <= assigned_position + M'(1);
      end
      valid_previous <= in_valid;
      restart_pending <= restart_event | (restart_pending & ~in_valid);
      recentre <= restart_event;
    end
  end

  // Update the frame registers once per frame
  pcal_clock_gate u_frame_clock_gate (
    .clk         (clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clock)
  );

  always_ff @(posedge frame_clock or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= '0;
      frames_left <= '0;
      settle_left <= 2'd3;
      phase_unknown <= 1'b0;
    end else begin
      out_tag <= next_tag;
      frames_left <= next_frames_left;
      settle_left <= next_settle_left;
      phase_unknown <= next_phase_unknown;
    end
  end

  // Track arming, alignment and stopping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      aligned <= 1'b0;
      stop_pending <= 1'b0;
      align_fault <= 1'b0;
    end else begin
      align_fault <= frame_start & realign & running;
      if (arm & ~armed) begin
        armed <= 1'b1;
        aligned <= 1'b0;
      end else if (stop & armed & ~running) begin
        armed <= 1'b0;
        aligned <= 1'b0;
      end else if (frame_start & integration_end & stop_now) begin
        armed <= 1'b0;
        aligned <= 1'b0;
      end else if (frame_start & align_event) begin
        aligned <= 1'b1;
      end
      if (frame_start & integration_end & stop_now) begin
        stop_pending <= 1'b0;
      end else if (stop & running) begin
        stop_pending <= 1'b1;
      end
    end
  end

  assign running = out_tag[TAG_INTEGRATE];
  assign active = armed | running | ledger_busy;

  // Integration ledger
  // Each integration gets an entry when it starts at the read port, which
  // carries its own sequence number, INTEGRATION_FRAMES, flags and start time
  // until its result is handed to the readout. Entries close in order. An
  // integration whose last frame is emitted closes at the write of its last
  // bin. Any other closes CLOSE_DELAY cycles after the event that cut its last
  // frame, or cut the emission of that frame in the FFT. That is after its own
  // last write (about 41 cycles after the event) and before the next
  // integration's first write (CHANNELS + 39 cycles after it), so no integration
  // waits for another one's frames to reach the accumulator.
  localparam int LEDGER_DEPTH = 4;
  localparam int LEDGER_POINTER = $clog2(LEDGER_DEPTH);
  localparam logic [9:0] CLOSE_DELAY = 10'd72;
  localparam logic [M-1:0] LAST_POSITION = M'(CHANNELS - 1);

  logic [9:0]                cycle_count;
  logic [LEDGER_DEPTH-1:0]   entry_valid;
  logic [LEDGER_DEPTH-1:0]   entry_open;
  logic [LEDGER_DEPTH-1:0]   entry_timed;
  logic [LEDGER_DEPTH-1:0]   entry_emitted;
  logic [LEDGER_DEPTH-1:0]   entry_unsettled;
  logic [LEDGER_DEPTH-1:0]   entry_fault;
  logic [LEDGER_DEPTH-1:0]   entry_recentre;
  logic [LEDGER_DEPTH-1:0]   entry_bank;
  logic [7:0]                entry_sequence [LEDGER_DEPTH];
  logic [7:0]                entry_losses [LEDGER_DEPTH];
  logic [23:0]               entry_frames [LEDGER_DEPTH];
  logic [9:0]                entry_start [LEDGER_DEPTH];
  logic [9:0]                entry_close [LEDGER_DEPTH];

  logic [LEDGER_POINTER-1:0] head;
  logic [LEDGER_POINTER-1:0] tail;
  logic [LEDGER_POINTER-1:0] youngest;
  logic [LEDGER_POINTER:0]   entry_count;
  logic [7:0]                sequence_count;
  logic                      untracked;
  logic [7:0]                lost_count;
  logic                      watching;
  logic [LEDGER_POINTER-1:0] watch_entry;

  logic                      boundary_start;
  logic                      tracking;
  logic                      ledger_full;
  logic                      push;
  logic                      lose;
  logic                      end_tracked;
  logic                      close_time;
  logic                      close;
  logic [9:0]                close_at;
  logic [9:0]                close_wait;

  logic [31:0]               window_updates;
  logic [23:0]               window_frames;
  logic [15:0]               latency_measured;
  logic                      latency_stop;
  logic [9:0]                latency_elapsed;
  logic [15:0]               latency_now;
  logic [31:0]               closing_updates;
  logic [23:0]               closing_frames;

  assign boundary_start = frame_start & ~realign & ~restart_pending;
  assign tracking = running & ~untracked;
  assign ledger_full = (entry_count == (LEDGER_POINTER+1)'(LEDGER_DEPTH));
  assign push = frame_start & integration_start & ~ledger_full;
  assign lose = frame_start & integration_start & ledger_full;
  assign end_tracked = frame_start & integration_end & tracking;
  assign youngest = tail - LEDGER_POINTER'(1);
  assign close_at = cycle_count + CLOSE_DELAY;
  assign ledger_busy = (entry_count != '0);

  // Count cycles for the close and start times
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 10'd1;
    end
  end

  // Number the integrations from ARM and track the one at the read port.
  // An integration that finds the ledger full gets no entry. The next entry
  // counts it as dropped and is invalid, because the lost one's writes fall
  // into its window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_count <= 8'd0;
      untracked <= 1'b0;
      lost_count <= 8'd0;
    end else begin
      if (arm & ~armed) begin
        sequence_count <= 8'd0;
      end else if (frame_start & integration_start) begin
        sequence_count <= sequence_count + 8'd1;
      end
      if (push) begin
        untracked <= 1'b0;
        lost_count <= 8'd0;
      end else if (lose) begin
        untracked <= 1'b1;
        lost_count <= lost_count + 8'(lost_count != 8'd255);
      end
    end
  end

  // Watch the frame after a complete last frame. A cut at its positions 1 to
  // CHANNELS - 2 stops the emission of that last frame in the FFT. A restart
  // with the position back at 0 cuts nothing: the watched frame is complete,
  // and the last frame is emitted before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watching <= 1'b0;
      watch_entry <= '0;
    end else if (end_tracked & boundary_start) begin
      watching <= 1'b1;
      watch_entry <= youngest;
    end else if (restart_event | frame_start) begin
      watching <= 1'b0;
    end
  end

  // Open, end and close entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_open <= '0;
      entry_timed <= '0;
      entry_emitted <= '0;
      entry_unsettled <= '0;
      entry_fault <= '0;
      entry_recentre <= '0;
      entry_bank <= '0;
      for (int entry = 0; entry < LEDGER_DEPTH; entry++) begin
        entry_sequence[entry] <= '0;
        entry_losses[entry] <= '0;
        entry_frames[entry] <= '0;
        entry_start[entry] <= '0;
        entry_close[entry] <= '0;
      end
      head <= '0;
      tail <= '0;
      entry_count <= '0;
    end else begin
      // Flags of the integration whose frame an event cuts
      if (frame_start & tracking) begin
        if (realign) begin
          entry_fault[youngest] <= 1'b1;
        end
        if (restart_pending) begin
          entry_recentre[youngest] <= 1'b1;
        end
        if (next_tag[TAG_INTEGRATE] & next_tag[TAG_UNSETTLED] & ~integration_start) begin
          entry_unsettled[youngest] <= 1'b1;
        end
      end

      // End at the read port
      if (end_tracked) begin
        entry_open[youngest] <= 1'b0;
        if (!boundary_start) begin
          entry_timed[youngest] <= 1'b1;
          entry_close[youngest] <= close_at;
        end
      end

      // Decide the close of a complete last frame after the frame that follows it
      if (watching && restart_event) begin
        if (position == '0) begin
          entry_emitted[watch_entry] <= 1'b1;
        end else begin
          entry_timed[watch_entry] <= 1'b1;
          entry_close[watch_entry] <= close_at;
        end
      end else if (watching && frame_start) begin
        if (boundary_start | (realign & (position == LAST_POSITION))) begin
          entry_emitted[watch_entry] <= 1'b1;
        end else begin
          entry_timed[watch_entry] <= 1'b1;
          entry_close[watch_entry] <= close_at;
        end
      end

      // Start
      if (push) begin
        entry_valid[tail] <= 1'b1;
        entry_open[tail] <= 1'b1;
        entry_timed[tail] <= 1'b0;
        entry_emitted[tail] <= 1'b0;
        entry_unsettled[tail] <= next_tag[TAG_UNSETTLED];
        entry_fault[tail] <= 1'b0;
        entry_recentre[tail] <= 1'b0;
        entry_bank[tail] <= next_tag[TAG_BANK];
        entry_losses[tail] <= lost_count;
        entry_sequence[tail] <= sequence_count;
        entry_frames[tail] <= integration_frames;
        entry_start[tail] <= cycle_count;
        tail <= tail + LEDGER_POINTER'(1);
      end

      // Close
      if (close) begin
        entry_valid[head] <= 1'b0;
        head <= head + LEDGER_POINTER'(1);
      end
      entry_count <= entry_count + (LEDGER_POINTER+1)'(push) - (LEDGER_POINTER+1)'(close);
    end
  end

  // Close the oldest entry at its time, or at the write of its last bin
  assign close_wait = entry_close[head] - cycle_count;
  assign close_time = entry_timed[head] & ((close_wait == '0) | close_wait[9]);
  assign close = entry_valid[head] & ~entry_open[head]
               & (close_time | (entry_emitted[head] & last_end & (end_bank == entry_bank[head])));

  // Count the writes and complete frames of the integration that closes next.
  // Its frames reach the accumulator after the previous close and before its own.
  assign latency_stop = first_write & entry_valid[head] & (entry_losses[head] == 8'd0);
  assign latency_elapsed = cycle_count - entry_start[head];
  assign latency_now = {6'd0, latency_elapsed} + BUFFER_LATENCY;
  assign closing_updates = window_updates + 32'(write_event);
  assign closing_frames = window_frames + 24'(frame_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_updates <= '0;
      window_frames <= '0;
      latency_measured <= '0;
    end else begin
      window_updates <= close ? 32'd0 : closing_updates;
      window_frames <= close ? 24'd0 : closing_frames;
      if (latency_stop) begin
        latency_measured <= latency_now;
      end
    end
  end

  // Hand the closed integration to the readout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_bank <= 1'b0;
      done_invalid <= 1'b0;
      done_fault <= 1'b0;
      done_recentre <= 1'b0;
      done_updates <= '0;
      done_sequence <= '0;
      done_losses <= '0;
      done_frames <= '0;
      done_latency <= '0;
      info_latency <= '0;
    end else begin
      done <= close;
      if (close) begin
        done_bank <= entry_bank[head];
        done_invalid <= entry_unsettled[head] | entry_fault[head] | entry_recentre[head]
                      | (entry_losses[head] != 8'd0) | (closing_frames != entry_frames[head]);
        done_fault <= entry_fault[head];
        done_recentre <= entry_recentre[head];
        done_updates <= closing_updates;
        done_sequence <= entry_sequence[head];
        done_losses <= entry_losses[head];
        done_frames <= entry_frames[head];
        done_latency <= latency_stop ? latency_now : latency_measured;
        info_latency <= latency_stop ? latency_now : latency_measured;
      end
    end
  end

endmodule
