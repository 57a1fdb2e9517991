// Ledger mutant equivalence

module pcal_ledger_miter #(
  parameter int CHANNELS = 128,
  localparam int M = $clog2(CHANNELS)
) (
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            pps_in,
  input  logic            buffer_valid,
  input  logic [7:0]      buffer_i,
  input  logic [7:0]      buffer_q,
  input  logic            buffer_restart,
  input  logic            arm,
  input  logic            stop,
  input  logic [23:0]     integration_frames,
  input  logic            tone_valid,
  input  logic            tone_enabled,
  input  logic [6:0]      tone_slot,
  input  logic [16+M-1:0] tone_re,
  input  logic [16+M-1:0] tone_im,
  input  logic [M-1:0]    tone_index,
  input  logic [7:0]      tone_tag,
  input  logic            read_request,
  input  logic            read_bank,
  input  logic [6:0]      read_slot,
  input  logic [31:0]     word_a_0,
  input  logic [31:0]     word_a_1,
  input  logic [31:0]     word_b_0,
  input  logic [31:0]     word_b_1,
  input  logic [31:0]     word_c_0,
  input  logic [31:0]     word_c_1
);

  localparam int LEDGER_DEPTH = 4;

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // Instantiate the original accumulator and ledger
  logic        original_read_grant;
  logic        original_read_valid;
  logic [47:0] original_read_re;
  logic [47:0] original_read_im;
  logic        original_write_event;
  logic        original_frame_end;
  logic        original_last_end;
  logic        original_end_bank;
  logic        original_first_write;
  logic        original_claim;
  logic        original_claim_bank;
  logic        original_busy;

  logic          original_frame_valid;
  logic [7:0]    original_frame_i;
  logic [7:0]    original_frame_q;
  logic [M-1:0]  original_frame_position;
  logic [7:0]    original_frame_tag;
  logic          original_armed;
  logic          original_running;
  logic          original_active;
  logic          original_align_fault;
  logic          original_recentre;
  logic          original_done;
  logic          original_done_bank;
  logic          original_done_invalid;
  logic          original_done_fault;
  logic          original_done_recentre;
  logic [31:0]   original_done_updates;
  logic [7:0]    original_done_sequence;
  logic [7:0]    original_done_losses;
  logic [23:0]   original_done_frames;
  logic [15:0]   original_done_latency;
  logic [15:0]   original_info_latency;

  pcal_accumulator #(
    .CHANNELS (CHANNELS)
  ) original_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (tone_valid),
    .in_enabled    (tone_enabled),
    .in_slot       (tone_slot),
    .in_re         (tone_re),
    .in_im         (tone_im),
    .in_index      (tone_index),
    .in_tag        (tone_tag),
    .rd_req        (read_request),
    .rd_bank       (read_bank),
    .rd_slot       (read_slot),
    .rd_grant      (original_read_grant),
    .rd_valid      (original_read_valid),
    .rd_re         (original_read_re),
    .rd_im         (original_read_im),
    .write_event   (original_write_event),
    .frame_end     (original_frame_end),
    .last_end      (original_last_end),
    .end_bank      (original_end_bank),
    .first_write   (original_first_write),
    .claim         (original_claim),
    .claim_bank    (original_claim_bank),
    .busy          (original_busy)
  );

  pcal_frame_control #(
    .CHANNELS (CHANNELS)
  ) original_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pps_in             (pps_in),
    .in_valid           (buffer_valid),
    .in_i               (buffer_i),
    .in_q               (buffer_q),
    .buffer_restart     (buffer_restart),
    .arm                (arm),
    .stop               (stop),
    .integration_frames (integration_frames),
    .write_event        (original_write_event),
    .frame_end          (original_frame_end),
    .last_end           (original_last_end),
    .end_bank           (original_end_bank),
    .first_write        (original_first_write),
    .out_valid          (original_frame_valid),
    .out_i              (original_frame_i),
    .out_q              (original_frame_q),
    .out_position       (original_frame_position),
    .out_tag            (original_frame_tag),
    .armed              (original_armed),
    .running            (original_running),
    .active             (original_active),
    .align_fault        (original_align_fault),
    .recentre           (original_recentre),
    .done               (original_done),
    .done_bank          (original_done_bank),
    .done_invalid       (original_done_invalid),
    .done_fault         (original_done_fault),
    .done_recentre      (original_done_recentre),
    .done_updates       (original_done_updates),
    .done_sequence      (original_done_sequence),
    .done_losses        (original_done_losses),
    .done_frames        (original_done_frames),
    .done_latency       (original_done_latency),
    .info_latency       (original_info_latency)
  );

  // Instantiate the mutant accumulator with its own ledger
  logic        mutant_read_grant;
  logic        mutant_read_valid;
  logic [47:0] mutant_read_re;
  logic [47:0] mutant_read_im;
  logic        mutant_write_event;
  logic        mutant_frame_end;
  logic        mutant_last_end;
  logic        mutant_end_bank;
  logic        mutant_first_write;
  logic        mutant_claim;
  logic        mutant_claim_bank;
  logic        mutant_busy;

  logic          mutant_frame_valid;
  logic [7:0]    mutant_frame_i;
  logic [7:0]    mutant_frame_q;
  logic [M-1:0]  mutant_frame_position;
  logic [7:0]    mutant_frame_tag;
  logic          mutant_armed;
  logic          mutant_running;
  logic          mutant_active;
  logic          mutant_align_fault;
  logic          mutant_recentre;
  logic          mutant_done;
  logic          mutant_done_bank;
  logic          mutant_done_invalid;
  logic          mutant_done_fault;
  logic          mutant_done_recentre;
  logic [31:0]   mutant_done_updates;
  logic [7:0]    mutant_done_sequence;
  logic [7:0]    mutant_done_losses;
  logic [23:0]   mutant_done_frames;
  logic [15:0]   mutant_done_latency;
  logic [15:0]   mutant_info_latency;

  pcal_accumulator_mutant #(
    .CHANNELS (CHANNELS)
  ) mutant_accumulator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (tone_valid),
    .in_enabled    (tone_enabled),
    .in_slot       (tone_slot),
    .in_re         (tone_re),
    .in_im         (tone_im),
    .in_index      (tone_index),
    .in_tag        (tone_tag),
    .rd_req        (read_request),
    .rd_bank       (read_bank),
    .rd_slot       (read_slot),
    .rd_grant      (mutant_read_grant),
    .rd_valid      (mutant_read_valid),
    .rd_re         (mutant_read_re),
    .rd_im         (mutant_read_im),
    .write_event   (mutant_write_event),
    .frame_end     (mutant_frame_end),
    .last_end      (mutant_last_end),
    .end_bank      (mutant_end_bank),
    .first_write   (mutant_first_write),
    .claim         (mutant_claim),
    .claim_bank    (mutant_claim_bank),
    .busy          (mutant_busy)
  );

  pcal_frame_control #(
    .CHANNELS (CHANNELS)
  ) mutant_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .pps_in             (pps_in),
    .in_valid           (buffer_valid),
    .in_i               (buffer_i),
    .in_q               (buffer_q),
    .buffer_restart     (buffer_restart),
    .arm                (arm),
    .stop               (stop),
    .integration_frames (integration_frames),
    .write_event        (mutant_write_event),
    .frame_end          (mutant_frame_end),
    .last_end           (mutant_last_end),
    .end_bank           (mutant_end_bank),
    .first_write        (mutant_first_write),
    .out_valid          (mutant_frame_valid),
    .out_i              (mutant_frame_i),
    .out_q              (mutant_frame_q),
    .out_position       (mutant_frame_position),
    .out_tag            (mutant_frame_tag),
    .armed              (mutant_armed),
    .running            (mutant_running),
    .active             (mutant_active),
    .align_fault        (mutant_align_fault),
    .recentre           (mutant_recentre),
    .done               (mutant_done),
    .done_bank          (mutant_done_bank),
    .done_invalid       (mutant_done_invalid),
    .done_fault         (mutant_done_fault),
    .done_recentre      (mutant_done_recentre),
    .done_updates       (mutant_done_updates),
    .done_sequence      (mutant_done_sequence),
    .done_losses        (mutant_done_losses),
    .done_frames        (mutant_done_frames),
    .done_latency       (mutant_done_latency),
    .info_latency       (mutant_info_latency)
  );

  // Share the accumulator words between the copies
  assign original_accumulator.u_acc_0.p0_word = word_a_0;
  assign original_accumulator.u_acc_0.p1_word = word_a_1;
  assign original_accumulator.u_acc_1.p0_word = word_b_0;
  assign original_accumulator.u_acc_1.p1_word = word_b_1;
  assign original_accumulator.u_acc_2.p0_word = word_c_0;
  assign original_accumulator.u_acc_2.p1_word = word_c_1;
  assign mutant_accumulator.u_acc_0.p0_word = word_a_0;
  assign mutant_accumulator.u_acc_0.p1_word = word_a_1;
  assign mutant_accumulator.u_acc_1.p0_word = word_b_0;
  assign mutant_accumulator.u_acc_1.p1_word = word_b_1;
  assign mutant_accumulator.u_acc_2.p0_word = word_c_0;
  assign mutant_accumulator.u_acc_2.p1_word = word_c_1;

  // Start in reset in functional mode, with the registers that have no
  // reset alike in both copies, as two runs of one netlist would be. The
  // mutant's last_end is one of them and is left free.
  logic initial_step = 1'b1;

  always_ff @(posedge clk) begin
    initial_step <= 1'b0;
  end

  always_comb begin
    if (initial_step) begin
      assume (!rst_n);
      assume (mutant_accumulator.s1_enabled == original_accumulator.s1_enabled);
      assume (mutant_accumulator.s1_slot == original_accumulator.s1_slot);
      assume (mutant_accumulator.s1_re == original_accumulator.s1_re);
      assume (mutant_accumulator.s1_im == original_accumulator.s1_im);
      assume (mutant_accumulator.s1_index == original_accumulator.s1_index);
      assume (mutant_accumulator.s1_tag == original_accumulator.s1_tag);
      assume (mutant_accumulator.read_address == original_accumulator.read_address);
      assume (mutant_accumulator.s2_keep == original_accumulator.s2_keep);
      assume (mutant_accumulator.s2_address == original_accumulator.s2_address);
      assume (mutant_accumulator.s2_re == original_accumulator.s2_re);
      assume (mutant_accumulator.s2_im == original_accumulator.s2_im);
      assume (mutant_accumulator.s2_index == original_accumulator.s2_index);
      assume (mutant_accumulator.s2_tag == original_accumulator.s2_tag);
      assume (mutant_accumulator.s3_keep == original_accumulator.s3_keep);
      assume (mutant_accumulator.s3_address == original_accumulator.s3_address);
      assume (mutant_accumulator.s3_re == original_accumulator.s3_re);
      assume (mutant_accumulator.s3_im == original_accumulator.s3_im);
      assume (mutant_accumulator.s3_index == original_accumulator.s3_index);
      assume (mutant_accumulator.s3_tag == original_accumulator.s3_tag);
      assume (mutant_accumulator.s4_keep == original_accumulator.s4_keep);
      assume (mutant_accumulator.s4_address == original_accumulator.s4_address);
      assume (mutant_accumulator.s4_re == original_accumulator.s4_re);
      assume (mutant_accumulator.s4_im == original_accumulator.s4_im);
      assume (mutant_accumulator.s4_index == original_accumulator.s4_index);
      assume (mutant_accumulator.s4_tag == original_accumulator.s4_tag);
      assume (mutant_accumulator.s5_address == original_accumulator.s5_address);
      assume (mutant_accumulator.s5_index == original_accumulator.s5_index);
      assume (mutant_accumulator.s5_tag == original_accumulator.s5_tag);
      assume (mutant_accumulator.s5_re_low == original_accumulator.s5_re_low);
      assume (mutant_accumulator.s5_im_low == original_accumulator.s5_im_low);
      assume (mutant_accumulator.s5_re_carry == original_accumulator.s5_re_carry);
      assume (mutant_accumulator.s5_im_carry == original_accumulator.s5_im_carry);
      assume (mutant_accumulator.s5_re_old_high == original_accumulator.s5_re_old_high);
      assume (mutant_accumulator.s5_im_old_high == original_accumulator.s5_im_old_high);
      assume (mutant_accumulator.s5_re_negative == original_accumulator.s5_re_negative);
      assume (mutant_accumulator.s5_im_negative == original_accumulator.s5_im_negative);
      assume (mutant_accumulator.s6_address == original_accumulator.s6_address);
      assume (mutant_accumulator.s6_re_low == original_accumulator.s6_re_low);
      assume (mutant_accumulator.s6_im_low == original_accumulator.s6_im_low);
      assume (mutant_accumulator.s6_re_high == original_accumulator.s6_re_high);
      assume (mutant_accumulator.s6_im_high == original_accumulator.s6_im_high);
      assume (mutant_control.out_i == original_control.out_i);
      assume (mutant_control.out_q == original_control.out_q);
    end
    assume (!scan_en);
  end

  // Mark the first clock edge out of each reset
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  // Compare every output of the accumulators and the ledgers
  always_comb begin
    assert (mutant_read_grant == original_read_grant);
    assert (mutant_read_valid == original_read_valid);
    assert (mutant_read_re == original_read_re);
    assert (mutant_read_im == original_read_im);
    assert (mutant_write_event == original_write_event);
    assert (mutant_frame_end == original_frame_end);
    assert (mutant_end_bank == original_end_bank);
    assert (mutant_first_write == original_first_write);
    assert (mutant_claim == original_claim);
    assert (mutant_claim_bank == original_claim_bank);
    assert (mutant_busy == original_busy);
    if (released) begin
      assert (mutant_last_end == original_last_end);
    end

    assert (mutant_frame_valid == original_frame_valid);
    assert (mutant_frame_i == original_frame_i);
    assert (mutant_frame_q == original_frame_q);
    assert (mutant_frame_position == original_frame_position);
    assert (mutant_frame_tag == original_frame_tag);
    assert (mutant_armed == original_armed);
    assert (mutant_running == original_running);
    assert (mutant_active == original_active);
    assert (mutant_align_fault == original_align_fault);
    assert (mutant_recentre == original_recentre);
    assert (mutant_done == original_done);
    assert (mutant_done_bank == original_done_bank);
    assert (mutant_done_invalid == original_done_invalid);
    assert (mutant_done_fault == original_done_fault);
    assert (mutant_done_recentre == original_done_recentre);
    assert (mutant_done_updates == original_done_updates);
    assert (mutant_done_sequence == original_done_sequence);
    assert (mutant_done_losses == original_done_losses);
    assert (mutant_done_frames == original_done_frames);
    assert (mutant_done_latency == original_done_latency);
    assert (mutant_info_latency == original_info_latency);
  end

  // Check that the two copies write and read the same words, which is what
  // makes the shared read data sound
  always_comb begin
    assert (mutant_accumulator.u_acc_0.p0_en == original_accumulator.u_acc_0.p0_en);
    assert (mutant_accumulator.u_acc_1.p0_en == original_accumulator.u_acc_1.p0_en);
    assert (mutant_accumulator.u_acc_2.p0_en == original_accumulator.u_acc_2.p0_en);
    assert (mutant_accumulator.u_acc_0.p1_en == original_accumulator.u_acc_0.p1_en);
    assert (mutant_accumulator.u_acc_1.p1_en == original_accumulator.u_acc_1.p1_en);
    assert (mutant_accumulator.u_acc_2.p1_en == original_accumulator.u_acc_2.p1_en);
    if (original_accumulator.u_acc_0.p0_en) begin
      assert (mutant_accumulator.u_acc_0.p0_we == original_accumulator.u_acc_0.p0_we);
      assert (mutant_accumulator.u_acc_0.p0_addr == original_accumulator.u_acc_0.p0_addr);
      assert (mutant_accumulator.u_acc_0.p0_wdata == original_accumulator.u_acc_0.p0_wdata);
    end
    if (original_accumulator.u_acc_1.p0_en) begin
      assert (mutant_accumulator.u_acc_1.p0_we == original_accumulator.u_acc_1.p0_we);
      assert (mutant_accumulator.u_acc_1.p0_addr == original_accumulator.u_acc_1.p0_addr);
      assert (mutant_accumulator.u_acc_1.p0_wdata == original_accumulator.u_acc_1.p0_wdata);
    end
    if (original_accumulator.u_acc_2.p0_en) begin
      assert (mutant_accumulator.u_acc_2.p0_we == original_accumulator.u_acc_2.p0_we);
      assert (mutant_accumulator.u_acc_2.p0_addr == original_accumulator.u_acc_2.p0_addr);
      assert (mutant_accumulator.u_acc_2.p0_wdata == original_accumulator.u_acc_2.p0_wdata);
    end
    if (original_accumulator.u_acc_0.p1_en) begin
      assert (mutant_accumulator.u_acc_0.p1_addr == original_accumulator.u_acc_0.p1_addr);
    end
    if (original_accumulator.u_acc_1.p1_en) begin
      assert (mutant_accumulator.u_acc_1.p1_addr == original_accumulator.u_acc_1.p1_addr);
    end
    if (original_accumulator.u_acc_2.p1_en) begin
      assert (mutant_accumulator.u_acc_2.p1_addr == original_accumulator.u_acc_2.p1_addr);
    end
  end

`ifndef OUTPUTS_ONLY
  // Relate the pipeline state of the two accumulators
  always_comb begin
    assert (mutant_accumulator.s1_valid == original_accumulator.s1_valid);
    assert (mutant_accumulator.s1_enabled == original_accumulator.s1_enabled);
    assert (mutant_accumulator.s1_slot == original_accumulator.s1_slot);
    assert (mutant_accumulator.s1_re == original_accumulator.s1_re);
    assert (mutant_accumulator.s1_im == original_accumulator.s1_im);
    assert (mutant_accumulator.s1_index == original_accumulator.s1_index);
    assert (mutant_accumulator.s1_tag == original_accumulator.s1_tag);
    assert (mutant_accumulator.read_enable == original_accumulator.read_enable);
    assert (mutant_accumulator.read_address == original_accumulator.read_address);
    assert (mutant_accumulator.readout_read_2 == original_accumulator.readout_read_2);
    assert (mutant_accumulator.readout_read_3 == original_accumulator.readout_read_3);
    assert (mutant_accumulator.s2_valid == original_accumulator.s2_valid);
    assert (mutant_accumulator.s2_write == original_accumulator.s2_write);
    assert (mutant_accumulator.s2_keep == original_accumulator.s2_keep);
    assert (mutant_accumulator.s2_address == original_accumulator.s2_address);
    assert (mutant_accumulator.s2_re == original_accumulator.s2_re);
    assert (mutant_accumulator.s2_im == original_accumulator.s2_im);
    assert (mutant_accumulator.s2_index == original_accumulator.s2_index);
    assert (mutant_accumulator.s2_tag == original_accumulator.s2_tag);
    assert (mutant_accumulator.s3_valid == original_accumulator.s3_valid);
    assert (mutant_accumulator.s3_write == original_accumulator.s3_write);
    assert (mutant_accumulator.s3_keep == original_accumulator.s3_keep);
    assert (mutant_accumulator.s3_address == original_accumulator.s3_address);
    assert (mutant_accumulator.s3_re == original_accumulator.s3_re);
    assert (mutant_accumulator.s3_im == original_accumulator.s3_im);
    assert (mutant_accumulator.s3_index == original_accumulator.s3_index);
    assert (mutant_accumulator.s3_tag == original_accumulator.s3_tag);
    assert (mutant_accumulator.s4_valid == original_accumulator.s4_valid);
    assert (mutant_accumulator.s4_write == original_accumulator.s4_write);
    assert (mutant_accumulator.s4_keep == original_accumulator.s4_keep);
    assert (mutant_accumulator.s4_address == original_accumulator.s4_address);
    assert (mutant_accumulator.s4_re == original_accumulator.s4_re);
    assert (mutant_accumulator.s4_im == original_accumulator.s4_im);
    assert (mutant_accumulator.s4_index == original_accumulator.s4_index);
    assert (mutant_accumulator.s4_tag == original_accumulator.s4_tag);
    assert (mutant_accumulator.s5_valid == original_accumulator.s5_valid);
    assert (mutant_accumulator.s5_write == original_accumulator.s5_write);
    assert (mutant_accumulator.s5_address == original_accumulator.s5_address);
    assert (mutant_accumulator.s5_index == original_accumulator.s5_index);
    assert (mutant_accumulator.s5_tag == original_accumulator.s5_tag);
    assert (mutant_accumulator.s5_re_low == original_accumulator.s5_re_low);
    assert (mutant_accumulator.s5_im_low == original_accumulator.s5_im_low);
    assert (mutant_accumulator.s5_re_carry == original_accumulator.s5_re_carry);
    assert (mutant_accumulator.s5_im_carry == original_accumulator.s5_im_carry);
    assert (mutant_accumulator.s5_re_old_high == original_accumulator.s5_re_old_high);
    assert (mutant_accumulator.s5_im_old_high == original_accumulator.s5_im_old_high);
    assert (mutant_accumulator.s5_re_negative == original_accumulator.s5_re_negative);
    assert (mutant_accumulator.s5_im_negative == original_accumulator.s5_im_negative);
    assert (mutant_accumulator.s6_write == original_accumulator.s6_write);
    assert (mutant_accumulator.s6_address == original_accumulator.s6_address);
    assert (mutant_accumulator.s6_re_low == original_accumulator.s6_re_low);
    assert (mutant_accumulator.s6_im_low == original_accumulator.s6_im_low);
    assert (mutant_accumulator.s6_re_high == original_accumulator.s6_re_high);
    assert (mutant_accumulator.s6_im_high == original_accumulator.s6_im_high);
    assert (mutant_accumulator.s6_integrate == original_accumulator.s6_integrate);
  end

  // Relate the frame and ledger state of the two ledgers
  always_comb begin
    assert (mutant_control.pps_pin == original_control.pps_pin);
    assert (mutant_control.pps_previous == original_control.pps_previous);
    assert (mutant_control.pps_event_1 == original_control.pps_event_1);
    assert (mutant_control.pps_event_2 == original_control.pps_event_2);
    assert (mutant_control.position == original_control.position);
    assert (mutant_control.valid_previous == original_control.valid_previous);
    assert (mutant_control.restart_pending == original_control.restart_pending);
    assert (mutant_control.u_frame_clock_gate.u_cell.enabled == original_control.u_frame_clock_gate.u_cell.enabled);
    assert (mutant_control.frames_left == original_control.frames_left);
    assert (mutant_control.settle_left == original_control.settle_left);
    assert (mutant_control.phase_unknown == original_control.phase_unknown);
    assert (mutant_control.aligned == original_control.aligned);
    assert (mutant_control.stop_pending == original_control.stop_pending);
    assert (mutant_control.cycle_count == original_control.cycle_count);
    assert (mutant_control.sequence_count == original_control.sequence_count);
    assert (mutant_control.untracked == original_control.untracked);
    assert (mutant_control.lost_count == original_control.lost_count);
    assert (mutant_control.watching == original_control.watching);
    assert (mutant_control.watch_entry == original_control.watch_entry);
    assert (mutant_control.entry_valid == original_control.entry_valid);
    assert (mutant_control.entry_open == original_control.entry_open);
    assert (mutant_control.entry_timed == original_control.entry_timed);
    assert (mutant_control.entry_emitted == original_control.entry_emitted);
    assert (mutant_control.entry_unsettled == original_control.entry_unsettled);
    assert (mutant_control.entry_fault == original_control.entry_fault);
    assert (mutant_control.entry_recentre == original_control.entry_recentre);
    assert (mutant_control.entry_bank == original_control.entry_bank);
    assert (mutant_control.head == original_control.head);
    assert (mutant_control.tail == original_control.tail);
    assert (mutant_control.entry_count == original_control.entry_count);
    assert (mutant_control.window_updates == original_control.window_updates);
    assert (mutant_control.window_frames == original_control.window_frames);
    assert (mutant_control.latency_measured == original_control.latency_measured);
    assert (mutant_control.close == original_control.close);
  end

  for (genvar entry = 0; entry < LEDGER_DEPTH; entry++) begin : gen_entry_equal
    always_comb begin
      assert (mutant_control.entry_sequence[entry] == original_control.entry_sequence[entry]);
      assert (mutant_control.entry_losses[entry] == original_control.entry_losses[entry]);
      assert (mutant_control.entry_frames[entry] == original_control.entry_frames[entry]);
      assert (mutant_control.entry_start[entry] == original_control.entry_start[entry]);
      assert (mutant_control.entry_close[entry] == original_control.entry_close[entry]);
    end
  end

  // Hold the ledger empty until the first clock edge out of reset, which is
  // the only time the two last_end values can differ
  always_comb begin
    if (!released) begin
      assert (original_control.entry_valid == '0);
    end
  end
`endif

  // Reach a close by last_end, and a reset that the mutant's last_end outlives
  logic operated = 1'b0;

  always_ff @(posedge clk) begin
    if (released) begin
      operated <= 1'b1;
    end
  end

  always_comb begin
    cover (original_control.close && !original_control.close_time && mutant_control.close && !mutant_control.close_time);
    cover (!rst_n && operated && mutant_last_end && !original_last_end);
    cover (rst_n && !released && operated && mutant_last_end);
  end

endmodule
