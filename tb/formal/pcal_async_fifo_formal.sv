// Clock crossing FIFO handshake proof

module pcal_async_fifo_formal (
  input logic wr_clk,
  input logic rd_clk,
  input logic wr_rst_pin_n,
  input logic rd_rst_pin_n,
  input logic wr_valid,
  input logic rd_ready
);

  localparam int WIDTH = 8;
  localparam int DEPTH = 4;

  logic             wr_rst_n;
  logic             rd_rst_n;
  logic             wr_ready;
  logic [WIDTH-1:0] wr_data;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;
  logic             wr_in_reset;
  logic             rd_in_reset;
  logic             push;
  logic             pop;

  logic [WIDTH-1:0] next_word = '0;
  logic [WIDTH-1:0] epoch_start = '0;
  logic [WIDTH-1:0] last_read = '0;
  logic             wr_closed_since_push = 1'b1;
  logic             rd_closed_since_read = 1'b1;
  logic [3:0]       epochs = '0;

  // Flip-flops on global_clock advance once per solver step. The proof script
  // turns them into global-clock registers, since read_slang has no $global_clock.
  (* gclk *) wire   global_clock;
  logic             wr_rst_pin_n_before = 1'b0;
  logic             rd_rst_pin_n_before = 1'b0;
  logic             wr_clk_before = 1'b0;
  logic             rd_clk_before = 1'b0;
  logic [1:0]       rd_edges_since_wr = '0;
  logic [1:0]       wr_edges_since_rd = '0;
  logic             started = 1'b0;
  logic [2:0]       wr_reset_wr_edges = '0;
  logic [2:0]       wr_reset_rd_edges = '0;
  logic [2:0]       rd_reset_wr_edges = '0;
  logic [2:0]       rd_reset_rd_edges = '0;

  pcal_reset_sync u_wr_reset_sync (
    .clk       (wr_clk),
    .rst_n_in  (wr_rst_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (wr_rst_n)
  );

  pcal_reset_sync u_rd_reset_sync (
    .clk       (rd_clk),
    .rst_n_in  (rd_rst_pin_n),
    .scan_mode (1'b0),
    .rst_n_out (rd_rst_n)
  );

  pcal_async_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_dut (
    .wr_clk      (wr_clk),
    .wr_rst_n    (wr_rst_n),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .wr_valid    (wr_valid),
    .wr_ready    (wr_ready),
    .wr_data     (wr_data),
    .rd_valid    (rd_valid),
    .rd_ready    (rd_ready),
    .rd_data     (rd_data),
    .wr_in_reset (wr_in_reset),
    .rd_in_reset (rd_in_reset)
  );

  // Start with both domains in reset, and keep the clocks within a ratio of two
  always @(posedge global_clock) begin
    started <= 1'b1;
    wr_clk_before <= wr_clk;
    wr_rst_pin_n_before <= wr_rst_pin_n;
    rd_rst_pin_n_before <= rd_rst_pin_n;
    rd_clk_before <= rd_clk;
    if (wr_clk & ~wr_clk_before) begin
      rd_edges_since_wr <= '0;
    end else if (rd_clk & ~rd_clk_before) begin
      rd_edges_since_wr <= rd_edges_since_wr + 2'd1;
    end
    if (rd_clk & ~rd_clk_before) begin
      wr_edges_since_rd <= '0;
    end else if (wr_clk & ~wr_clk_before) begin
      wr_edges_since_rd <= wr_edges_since_rd + 2'd1;
    end
  end

  always @* begin
    if (!started) begin
      assume (!wr_rst_pin_n && !rd_rst_pin_n);
    end
    assume (rd_edges_since_wr < 2'd3);
    assume (wr_edges_since_rd < 2'd3);
  end

  // Hold each reset for the minimum length, six rising edges of both clocks
  always @(posedge global_clock) begin
    if (wr_rst_pin_n) begin
      wr_reset_wr_edges <= '0;
      wr_reset_rd_edges <= '0;
    end else begin
      if (wr_clk & ~wr_clk_before & (wr_reset_wr_edges != 3'd7)) begin
        wr_reset_wr_edges <= wr_reset_wr_edges + 3'd1;
      end
      if (rd_clk & ~rd_clk_before & (wr_reset_rd_edges != 3'd7)) begin
        wr_reset_rd_edges <= wr_reset_rd_edges + 3'd1;
      end
    end
    if (rd_rst_pin_n) begin
      rd_reset_wr_edges <= '0;
      rd_reset_rd_edges <= '0;
    end else begin
      if (wr_clk & ~wr_clk_before & (rd_reset_wr_edges != 3'd7)) begin
        rd_reset_wr_edges <= rd_reset_wr_edges + 3'd1;
      end
      if (rd_clk & ~rd_clk_before & (rd_reset_rd_edges != 3'd7)) begin
        rd_reset_rd_edges <= rd_reset_rd_edges + 3'd1;
      end
    end
  end

  always @* begin
    if (started && !wr_rst_pin_n_before && wr_rst_pin_n) begin
      assume (wr_reset_wr_edges >= 3'd6 && wr_reset_rd_edges >= 3'd6);
    end
    if (started && !rd_rst_pin_n_before && rd_rst_pin_n) begin
      assume (rd_reset_wr_edges >= 3'd6 && rd_reset_rd_edges >= 3'd6);
    end
  end

  // Write a running count
  assign wr_data = next_word;
  assign push = wr_valid & wr_ready;
  assign pop = rd_valid & rd_ready;

  always @(posedge wr_clk) begin
    if (push) begin
      next_word <= next_word + 1'b1;
    end
    if (push && wr_closed_since_push) begin
      epoch_start <= next_word;
      epochs <= epochs + (epochs != 4'd15);
    end
    if (wr_in_reset) begin
      wr_closed_since_push <= 1'b1;
    end else if (push) begin
      wr_closed_since_push <= 1'b0;
    end
  end

  // Read every word once, in order, and after a reset only new words
  always @(posedge rd_clk) begin
    if (pop) begin
      assert (rd_data != next_word);
      if (rd_closed_since_read) begin
        assert (rd_data == epoch_start);
      end else begin
        assert (rd_data == last_read + 1'b1);
      end
      last_read <= rd_data;
    end
    if (rd_in_reset) begin
      rd_closed_since_read <= 1'b1;
    end else if (pop) begin
      rd_closed_since_read <= 1'b0;
    end
  end

  // Reach a read after a reset of each side
  always @(posedge rd_clk) begin
    cover (pop && rd_closed_since_read && epochs >= 4'd2);
  end

  // Invariants for the unbounded proof
  // Each one is an assertion, so the proof checks it like the properties
  // above. They reach into the FIFO and its synchronizer models by name.

  function automatic logic ones_then_zeros(input logic [8:0] chain);
    return ((~chain) & ((~chain) + 9'd1)) == 9'd0;
  endfunction

  function automatic logic zeros_then_ones(input logic [8:0] chain);
    return (chain & (chain + 9'd1)) == 9'd0;
  endfunction

  function automatic logic one_block(input logic [8:0] chain);
    return (((chain | (chain - 9'd1)) + 9'd1) & chain) == 9'd0;
  endfunction

  function automatic logic [2:0] gray_to_count(input logic [2:0] gray);
    return {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] count_to_gray(input logic [2:0] count);
    return count ^ (count >> 1);
  endfunction

  // Check the shape of one request channel. Bit 8 is the request, then its
  // copy one step late, the far side's two sync stages, hold, acknowledge,
  // the acknowledge one step late and the near side's two sync stages.
  function automatic logic channel_ok(input logic [8:0] chain, input logic cleared,
                                      input logic near_rst_n, input logic far_rst_n,
                                      input logic near_pin_n, input logic far_pin_n,
                                      input logic [2:0] near_reset_far_edges,
                                      input logic [2:0] far_reset_near_edges);
    logic       request;
    logic [3:0] far_part;
    logic [2:0] tail;
    logic       ok;

    request = chain[8];
    far_part = chain[6:3];
    tail = chain[2:0];
    ok = 1'b1;

    // near reset: the far side fills with the new request
    if (!near_rst_n) begin
      ok = ok & request & !cleared & (chain[1:0] == 2'b00);
      if (far_rst_n) begin
        ok = ok & one_block({3'b000, ~chain[7:2]});
        if (near_pin_n || near_reset_far_edges >= 3'd5) begin
          ok = ok & ones_then_zeros({chain[8:2], 2'b00});
        end
        if (!ones_then_zeros({chain[8:2], 2'b00})) begin
          ok = ok & (near_reset_far_edges < 3'd1 || chain[7]) & (near_reset_far_edges < 3'd2 || chain[6])
                  & (near_reset_far_edges < 3'd3 || chain[5]) & (near_reset_far_edges < 3'd4 || chain[4])
                  & (near_reset_far_edges < 3'd5 || (chain[3] & chain[2]));
        end
      end
    end

    // far reset: an old acknowledge drains from the tail
    if (near_rst_n && !far_rst_n) begin
      ok = ok & (far_pin_n ? tail == 3'd0 :
                 (far_reset_near_edges < 3'd1 || !tail[2]) & (far_reset_near_edges < 3'd2 || !tail[1])
                 & (far_reset_near_edges < 3'd3 || !tail[0]));
    end

    // idle, waiting, cleared and released
    if (near_rst_n) begin
      if (!cleared && !request) begin
        ok = ok & (chain == 9'd0);
      end else if (!cleared) begin
        if (far_rst_n) begin
          ok = ok & ones_then_zeros(chain);
        end else begin
          ok = ok & chain[7] & (far_part == 4'd0) & (tail != 3'b101);
        end
      end else if (request) begin
        ok = ok & chain[7];
        if (far_rst_n) begin
          ok = ok & (chain == 9'h1ff);
        end else begin
          ok = ok & (far_part == 4'd0) & zeros_then_ones({6'd0, tail});
          ok = ok & !far_pin_n & (far_reset_near_edges <= 3'd4);
        end
      end else begin
        if (far_rst_n) begin
          ok = ok & zeros_then_ones(chain);
        end else begin
          ok = ok & (far_part == 4'd0) & zeros_then_ones({6'd0, tail});
        end
      end
    end
    return ok;
  endfunction

  // Request channels
  logic [8:0] wr_chain;
  logic [8:0] rd_chain;

  assign wr_chain = {u_dut.wr_request, u_dut.u_wr_request_sync.d_before, u_dut.u_wr_request_sync.first_stage,
                     u_dut.wr_request_seen, u_dut.rd_hold, u_dut.rd_acknowledge,
                     u_dut.u_rd_acknowledge_sync.d_before, u_dut.u_rd_acknowledge_sync.first_stage,
                     u_dut.rd_acknowledge_seen};
  assign rd_chain = {u_dut.rd_request, u_dut.u_rd_request_sync.d_before, u_dut.u_rd_request_sync.first_stage,
                     u_dut.rd_request_seen, u_dut.wr_hold, u_dut.wr_acknowledge,
                     u_dut.u_wr_acknowledge_sync.d_before, u_dut.u_wr_acknowledge_sync.first_stage,
                     u_dut.wr_acknowledge_seen};

  // A request that has fallen after its clear, or that fall still travelling
  // ahead of a new request while the requester is in reset
  logic wr_falling;
  logic rd_falling;

  assign wr_falling = started && (wr_rst_n ? u_dut.wr_cleared : rd_rst_n && !ones_then_zeros({wr_chain[8:2], 2'b00}));
  assign rd_falling = started && (rd_rst_n ? u_dut.rd_cleared : wr_rst_n && !ones_then_zeros({rd_chain[8:2], 2'b00}));

  // Pointer distances
  // rd_view_* count each read-side copy of the write pointer up from
  // rd_count, wr_view_* count wr_count down to each write-side copy of the
  // read pointer, and the lags count each copy back from its own pointer.
  logic [2:0] fill;
  logic [2:0] rd_view_seen;
  logic [2:0] rd_view_first;
  logic [2:0] rd_view_before;
  logic [2:0] wr_view_seen;
  logic [2:0] wr_view_first;
  logic [2:0] wr_view_before;
  logic [2:0] rd_lag_before;
  logic [2:0] rd_lag_first;
  logic [2:0] wr_lag_before;
  logic [2:0] wr_lag_first;

  assign fill = u_dut.wr_count - u_dut.rd_count;
  assign rd_view_seen = gray_to_count(u_dut.wr_gray_seen) - u_dut.rd_count;
  assign rd_view_first = gray_to_count(u_dut.u_wr_pointer_sync.first_stage) - u_dut.rd_count;
  assign rd_view_before = gray_to_count(u_dut.u_wr_pointer_sync.d_before) - u_dut.rd_count;
  assign wr_view_seen = u_dut.wr_count - gray_to_count(u_dut.rd_gray_seen);
  assign wr_view_first = u_dut.wr_count - gray_to_count(u_dut.u_rd_pointer_sync.first_stage);
  assign wr_view_before = u_dut.wr_count - gray_to_count(u_dut.u_rd_pointer_sync.d_before);
  assign rd_lag_before = u_dut.wr_count - gray_to_count(u_dut.u_wr_pointer_sync.d_before);
  assign rd_lag_first = u_dut.wr_count - gray_to_count(u_dut.u_wr_pointer_sync.first_stage);
  assign wr_lag_before = u_dut.rd_count - gray_to_count(u_dut.u_rd_pointer_sync.d_before);
  assign wr_lag_first = u_dut.rd_count - gray_to_count(u_dut.u_rd_pointer_sync.first_stage);

  // Validity of each pointer copy
  // A copy is invalid if it was taken before its pointer left a nonzero
  // value, or before the pointer's first clear, or if its own side reset it.
  // A first stage also takes the late value, so its validity follows late.
  logic wr_pointer_cleared = 1'b0;
  logic rd_pointer_cleared = 1'b0;
  logic wr_clear_moved = 1'b0;
  logic rd_clear_moved = 1'b0;
  logic wr_rst_n_before = 1'b0;
  logic rd_rst_n_before = 1'b0;
  logic rd_view_capture_ok = 1'b0;
  logic wr_view_capture_ok = 1'b0;
  logic rd_view_first_valid_q = 1'b0;
  logic rd_view_seen_valid_q = 1'b0;
  logic wr_view_first_valid_q = 1'b0;
  logic wr_view_seen_valid_q = 1'b0;
  logic wr_edge;
  logic rd_edge;
  logic wr_jump;
  logic rd_jump;
  logic rd_view_before_valid;
  logic rd_view_first_valid;
  logic rd_view_seen_valid;
  logic wr_view_before_valid;
  logic wr_view_first_valid;
  logic wr_view_seen_valid;

  always @(posedge wr_clk) begin
    wr_clear_moved <= u_dut.wr_clear && (u_dut.wr_gray != 3'd0 || !wr_pointer_cleared);
    if (u_dut.wr_clear) begin
      wr_pointer_cleared <= 1'b1;
    end
  end

  always @(posedge rd_clk) begin
    rd_clear_moved <= u_dut.rd_clear && (u_dut.rd_gray != 3'd0 || !rd_pointer_cleared);
    if (u_dut.rd_clear) begin
      rd_pointer_cleared <= 1'b1;
    end
  end

  assign wr_edge = wr_clk && !wr_clk_before;
  assign rd_edge = rd_clk && !rd_clk_before;
  assign wr_jump = wr_edge && wr_clear_moved;
  assign rd_jump = rd_edge && rd_clear_moved;

  assign rd_view_before_valid = started && wr_pointer_cleared && !wr_jump;
  assign rd_view_first_valid = started && wr_pointer_cleared && rd_rst_n && !wr_jump
                               && (rd_edge ? rd_view_capture_ok && rd_rst_n_before : rd_view_first_valid_q);
  assign rd_view_seen_valid = started && wr_pointer_cleared && rd_rst_n && !wr_jump
                              && (rd_edge ? rd_view_first_valid_q : rd_view_seen_valid_q);
  assign wr_view_before_valid = started && rd_pointer_cleared && !rd_jump;
  assign wr_view_first_valid = started && rd_pointer_cleared && wr_rst_n && !rd_jump
                               && (wr_edge ? wr_view_capture_ok && wr_rst_n_before : wr_view_first_valid_q);
  assign wr_view_seen_valid = started && rd_pointer_cleared && wr_rst_n && !rd_jump
                              && (wr_edge ? wr_view_first_valid_q : wr_view_seen_valid_q);

  always @(posedge global_clock) begin
    wr_rst_n_before <= wr_rst_n;
    rd_rst_n_before <= rd_rst_n;
    rd_view_capture_ok <= (u_dut.u_wr_pointer_sync.late == 3'd0) || rd_view_before_valid;
    wr_view_capture_ok <= (u_dut.u_rd_pointer_sync.late == 3'd0) || wr_view_before_valid;
    rd_view_first_valid_q <= rd_view_first_valid;
    rd_view_seen_valid_q <= rd_view_seen_valid;
    wr_view_first_valid_q <= wr_view_first_valid;
    wr_view_seen_valid_q <= wr_view_seen_valid;
  end

  always @* begin
    // reset synchronizers and request channels
    if (started) begin
      assert (u_wr_reset_sync.second_stage <= u_wr_reset_sync.first_stage);
      assert (u_rd_reset_sync.second_stage <= u_rd_reset_sync.first_stage);
      assert (channel_ok(wr_chain, u_dut.wr_cleared, wr_rst_n, rd_rst_n, wr_rst_pin_n, rd_rst_pin_n,
                         wr_reset_rd_edges, rd_reset_wr_edges));
      assert (channel_ok(rd_chain, u_dut.rd_cleared, rd_rst_n, wr_rst_n, rd_rst_pin_n, wr_rst_pin_n,
                         rd_reset_wr_edges, wr_reset_rd_edges));
    end

    // Gray and binary forms, and no handshake past a pointer never cleared
    if (wr_pointer_cleared) begin
      assert (u_dut.wr_gray == count_to_gray(u_dut.wr_count));
    end
    if (rd_pointer_cleared) begin
      assert (u_dut.rd_gray == count_to_gray(u_dut.rd_count));
    end
    if (started && !wr_pointer_cleared) begin
      assert (rd_chain[4:0] == 5'd0 && !u_dut.rd_cleared && !u_dut.wr_cleared);
    end
    if (started && !rd_pointer_cleared) begin
      assert (wr_chain[4:0] == 5'd0 && !u_dut.wr_cleared && !u_dut.rd_cleared);
    end

    // hold and acknowledge follow a cleared pointer
    if (started) begin
      if (u_dut.wr_hold || u_dut.wr_acknowledge) begin
        assert (u_dut.wr_count == 3'd0 && u_dut.wr_gray == 3'd0);
        assert (wr_closed_since_push);
      end
      if (u_dut.wr_cleared) begin
        assert (wr_closed_since_push);
      end
      if (u_dut.rd_hold || u_dut.rd_acknowledge) begin
        assert (u_dut.rd_count == 3'd0 && u_dut.rd_gray == 3'd0);
      end
    end

    // valid copies lag in order, and an invalid copy keeps its reader closed
    if (started) begin
      if (rd_view_first_valid) begin
        assert (rd_lag_before <= rd_lag_first && rd_lag_first <= 3'd4);
      end
      if (wr_view_first_valid) begin
        assert (wr_lag_before <= wr_lag_first && wr_lag_first <= 3'd4);
      end
      if (!rd_view_first_valid) begin
        assert (!rd_rst_n || (u_dut.rd_request && !u_dut.rd_cleared && !rd_chain[1])
                || (&wr_chain[6:4] && u_dut.wr_count == 3'd0));
      end
      if (!wr_view_first_valid) begin
        assert (!wr_rst_n || (u_dut.wr_request && !u_dut.wr_cleared && !wr_chain[1])
                || (&rd_chain[6:4] && u_dut.rd_count == 3'd0));
      end
    end

    // a responder's copies of a waiting request's pointer are current
    if (started && u_dut.rd_request && !u_dut.rd_cleared) begin
      if (rd_chain[4:0] != 5'd0 && wr_view_first_valid) begin
        assert (u_dut.u_rd_pointer_sync.first_stage == u_dut.rd_gray);
      end
      if (rd_chain[3:0] != 4'd0 && wr_view_seen_valid) begin
        assert (u_dut.rd_gray_seen == u_dut.rd_gray);
      end
    end
    if (started && u_dut.wr_request && !u_dut.wr_cleared) begin
      if (wr_chain[4:0] != 5'd0 && rd_view_first_valid) begin
        assert (u_dut.u_wr_pointer_sync.first_stage == u_dut.wr_gray);
      end
      if (wr_chain[3:0] != 4'd0 && rd_view_seen_valid) begin
        assert (u_dut.wr_gray_seen == u_dut.wr_gray);
      end
    end

    // write side's request
    if (wr_rst_n && u_dut.wr_request) begin
      if (wr_chain[2:0] != 3'd0) begin
        assert (u_dut.u_rd_pointer_sync.d_before == 3'd0 && wr_view_before_valid);
      end
      if (wr_chain[1:0] != 2'd0) begin
        assert (u_dut.u_rd_pointer_sync.first_stage == 3'd0 && wr_view_first_valid);
      end
    end
    if (wr_falling) begin
      assert (u_dut.wr_count == 3'd0 && u_dut.rd_count == 3'd0 && wr_closed_since_push);
      assert (u_dut.u_rd_pointer_sync.d_before == 3'd0 && u_dut.u_rd_pointer_sync.first_stage == 3'd0);
      assert (u_dut.rd_gray_seen == 3'd0);
      assert (!rd_view_first_valid || u_dut.u_wr_pointer_sync.first_stage == 3'd0);
      assert (!rd_view_seen_valid || u_dut.wr_gray_seen == 3'd0);
      if (wr_rst_n ? !wr_chain[7] : !(&wr_chain[7:2])) begin
        assert (u_dut.u_wr_pointer_sync.d_before == 3'd0);
      end
      if (wr_rst_n ? !wr_chain[6] : !(&wr_chain[6:2])) begin
        assert (u_dut.u_wr_pointer_sync.first_stage == 3'd0);
      end
    end

    // read side's request
    if (rd_rst_n && u_dut.rd_request) begin
      if (rd_chain[4:0] != 5'd0) begin
        assert (u_dut.wr_count == 3'd0 && wr_closed_since_push);
      end
      if (rd_chain[1:0] != 2'd0) begin
        assert (u_dut.u_wr_pointer_sync.first_stage == 3'd0 && rd_view_first_valid);
      end
    end
    if (rd_falling) begin
      assert (u_dut.rd_count == 3'd0 && rd_closed_since_read);
      assert (!wr_view_first_valid || u_dut.u_rd_pointer_sync.first_stage == 3'd0);
      assert (!wr_view_seen_valid || u_dut.rd_gray_seen == 3'd0);
      if (rd_rst_n ? !rd_chain[7] : !(&rd_chain[7:2])) begin
        assert (u_dut.u_rd_pointer_sync.d_before == 3'd0);
      end
      if (rd_rst_n ? !rd_chain[6] : !(&rd_chain[6:2])) begin
        assert (u_dut.u_rd_pointer_sync.first_stage == 3'd0);
      end
    end

    // read side open, or about to reopen
    if (!u_dut.rd_closed) begin
      assert (wr_pointer_cleared && rd_pointer_cleared);
      assert (rd_view_before_valid && rd_view_first_valid && rd_view_seen_valid);
    end
    if (!u_dut.rd_closed || !u_dut.wr_closed || (rd_falling && !wr_falling)) begin
      if (rd_view_first_valid) begin
        assert (rd_view_first <= rd_view_before);
      end
      if (rd_view_seen_valid) begin
        assert (rd_view_seen <= rd_view_first);
      end
    end
    if (!u_dut.rd_closed || (rd_rst_n && u_dut.rd_cleared && !wr_falling)) begin
      assert (fill <= 3'd4);
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (slot < fill) begin
          assert (u_dut.entries[u_dut.rd_count[1:0] + 2'(slot)] == next_word - fill + WIDTH'(slot));
        end
      end
      if (!rd_closed_since_read) begin
        assert (last_read + 1'b1 == next_word - fill);
      end else if (wr_closed_since_push) begin
        assert (fill == 0 || epoch_start == next_word - fill);
      end else begin
        assert (fill != 0 && epoch_start == next_word - fill);
      end
    end

    // write side open
    if (!u_dut.wr_closed) begin
      assert (wr_pointer_cleared && rd_pointer_cleared);
      assert (wr_view_before_valid && wr_view_first_valid && wr_view_seen_valid);
      if (wr_closed_since_push) begin
        assert (u_dut.wr_count == 3'd0 && u_dut.rd_count == 3'd0);
      end
    end
    if (!u_dut.wr_closed || !u_dut.rd_closed) begin
      if (wr_view_first_valid) begin
        assert (wr_view_before <= wr_view_first && wr_view_first <= 3'd4);
      end
      if (wr_view_seen_valid) begin
        assert (wr_view_first <= wr_view_seen && wr_view_seen <= 3'd4);
      end
    end
  end

endmodule
