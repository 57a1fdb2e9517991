// Baoding-PCAL testbench

`timescale 1ns/1ps

module pcal_tb;

  // Case file limits
  localparam int SAMPLE_LIMIT = 1 << 20;
  localparam int COMMAND_LIMIT = 1 << 14;
  localparam int EXPECTED_LIMIT = 1 << 18;
  localparam int PPS_LIMIT = 1 << 12;
  localparam int EDGE_RING = 1 << 16;

  // Command codes
  localparam logic [3:0] REG_WRITE = 4'd1;
  localparam logic [3:0] REG_READ = 4'd2;
  localparam logic [3:0] COEF_WRITE = 4'd3;
  localparam logic [3:0] COEF_READ = 4'd4;
  localparam logic [3:0] TONE_WRITE = 4'd5;
  localparam logic [3:0] TONE_READ = 4'd6;
  localparam logic [3:0] ARM = 4'd7;
  localparam logic [3:0] STOP = 4'd8;

  // Register addresses
  localparam logic [15:0] CONTROL = 16'd0;
  localparam logic [15:0] INTEGRATION_FRAMES = 16'd1;
  localparam logic [15:0] STATUS = 16'd2;
  localparam logic [15:0] STATUS_CLEAR = 16'd3;
  localparam logic [15:0] INFO = 16'd4;

  // Response status codes
  localparam logic [7:0] DONE = 8'd0;
  localparam logic [7:0] NOT_IDLE = 8'd1;
  localparam logic [7:0] UNKNOWN_CODE = 8'd2;
  localparam logic [7:0] WRONG_LENGTH = 8'd3;
  localparam logic [7:0] BAD_ADDRESS = 8'd4;
  localparam logic [7:0] TOO_MANY_TONES = 8'd5;
  localparam logic [7:0] BAD_VALUE = 8'd6;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int ARMED = 1;
  localparam int RUNNING = 2;
  localparam int COEF_WRITTEN = 3;
  localparam int TONE_CLEARED = 4;
  localparam int OVERRUN = 5;
  localparam int ALIGN_FAULT = 6;
  localparam int RECENTRED = 7;

  // Result header flags
  localparam logic [31:0] INVALID_FLAG = 32'h0800_0000;
  localparam logic [31:0] FAULT_FLAG = 32'h0400_0000;
  localparam logic [31:0] RESTART_FLAG = 32'h0200_0000;

  localparam realtime RESET_LENGTH = 160.0;
  localparam realtime FMT_PERIOD = 16.0;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam int OWN_TONES = 8;
  localparam int FRAMES_RESET_VALUE = 625000;
  localparam int MAX_TONES = 80;

  // m_axis_tready behaviour
  localparam int READY_RANDOM = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_LOW = 2;
  localparam int READY_COUNT = 3;

  // Sample sources
  localparam int SOURCE_ZERO = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_PATTERN = 2;

  // Design ports
  logic        adc_clk = 1'b0;
  logic        adc_rst_n = 1'b1;
  logic [7:0]  adc_data_i = '0;
  logic [7:0]  adc_data_q = '0;
  logic        pps_in = 1'b0;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fmt_clk = 1'b0;
  logic        fmt_rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pcal dut (
    .adc_clk       (adc_clk),
    .adc_rst_n     (adc_rst_n),
    .adc_data_i    (adc_data_i),
    .adc_data_q    (adc_data_q),
    .pps_in        (pps_in),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fmt_clk       (fmt_clk),
    .fmt_rst_n     (fmt_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Stream rule checkers
  logic fmt_strobe = 1'b0;
  int   command_checks;
  int   command_errors;
  int   command_transfers;
  int   result_checks;
  int   result_errors;
  int   result_transfers;

  pcal_tb_axis_checker #(.NAME("s_axis")) u_command_checker (
    .strobe    (fmt_strobe),
    .reset_n   (fmt_rst_n),
    .valid     (s_axis_tvalid),
    .ready     (s_axis_tready),
    .data      (s_axis_tdata),
    .last      (s_axis_tlast),
    .checks    (command_checks),
    .errors    (command_errors),
    .transfers (command_transfers)
  );

  pcal_tb_axis_checker #(.NAME("m_axis")) u_result_checker (
    .strobe    (fmt_strobe),
    .reset_n   (fmt_rst_n),
    .valid     (m_axis_tvalid),
    .ready     (m_axis_tready),
    .data      (m_axis_tdata),
    .last      (m_axis_tlast),
    .checks    (result_checks),
    .errors    (result_errors),
    .transfers (result_transfers)
  );

  // Run settings
  string       test_name = "workload";
  string       replay_case = "pps_align";
  int unsigned seed = 1;
  realtime     core_period = 12.5;
  realtime     fmt_phase = 3.7;
  realtime     run_limit = 3_000_000.0;
  int          channels = 128;
  bit          verbose = 1'b0;

  // Verdict, with nothing judged before the power-up reset has acted
  bit    judging = 1'b0;
  int    errors = 0;
  int    checks = 0;
  string first_error = "";

  // Messages and checks

  function automatic string word_mark(bit condition, string text);
    return condition ? text : "";
  endfunction

  function automatic void note(string text);
    $display("%10.1f ns  %s", $realtime, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (first_error == "")
      first_error = text;
    if (errors <= 60)
      $display("%10.1f ns  ERROR  %s", $realtime, text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  task automatic finish_run();
    int total_checks;
    int total_errors;
    total_checks = checks + command_checks + result_checks;
    total_errors = errors + command_errors + result_errors;
    $display("%10.1f ns  %s: %0d checks, %0d errors, %0d command words, %0d result words",
             $realtime, test_name, total_checks, total_errors, command_transfers, result_transfers);
    if (total_errors > 0)
      $display("BENCH FAIL: %0d errors, the first: %s", total_errors,
               first_error != "" ? first_error : "a stream handshake rule");
    else if (total_checks == 0)
      $display("BENCH FAIL: the run made no check");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic give_up(string text);
    fail(text);
    finish_run();
  endtask

  // Random numbers from the run's seed, so that a run repeats on any simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return limit == 0 ? 0 : next_random() % limit;
  endfunction

  function automatic realtime random_time(realtime limit);
    return limit * real'(random_below(10000)) / 10000.0;
  endfunction

  // Clocks

  task automatic run_core_clock();
    forever begin
      #(core_period / 2);
      core_clk = 1'b1;
      #(core_period / 2);
      core_clk = 1'b0;
    end
  endtask

  // adc_clk rises a quarter period after core_clk, away from both core edges
  int adc_skip = 0;

  task automatic run_adc_clock();
    #(core_period / 2 + core_period / 4);
    forever begin
      if (adc_skip > 0) begin
        adc_skip--;
        #(core_period);
      end else begin
        adc_clk = 1'b1;
        #(core_period / 2);
        adc_clk = 1'b0;
        #(core_period / 2);
      end
    end
  endtask

  // Monitors sample on fmt_strobe, 0.1 ns ahead of each rising fmt_clk edge
  task automatic run_fmt_clock();
    #(fmt_phase - 0.1);
    fmt_strobe = 1'b1;
    #(0.1);
    forever begin
      fmt_strobe = 1'b0;
      fmt_clk = 1'b1;
      #(FMT_PERIOD / 2);
      fmt_clk = 1'b0;
      #(FMT_PERIOD / 2 - 0.1);
      fmt_strobe = 1'b1;
      #(0.1);
    end
  endtask

  task automatic run_scan_clock();
    forever begin
      #(SCAN_PERIOD / 2);
      scan_clk = ~scan_clk;
    end
  endtask

  function automatic bit near_edge(realtime at, realtime origin, realtime spacing);
    realtime offset;
    offset = at - origin;
    offset = offset - spacing * $floor(offset / spacing);
    return offset < 0.3 || spacing - offset < 0.3;
  endfunction

  function automatic bit near_clock_edge(realtime at);
    return near_edge(at, 0.0, core_period / 2) || near_edge(at, core_period / 4, core_period / 2)
        || near_edge(at, fmt_phase, FMT_PERIOD / 2) || near_edge(at, 0.0, SCAN_PERIOD / 2);
  endfunction

  function automatic string reset_names(bit core, bit adc, bit fmt);
    string names;
    names = "";
    if (core)
      names = "core";
    if (adc)
      names = {names, names == "" ? "" : "+", "adc"};
    if (fmt)
      names = {names, names == "" ? "" : "+", "fmt"};
    return names;
  endfunction

  // Resets

  int core_resets = 0;
  int fmt_resets = 0;

  // Longest times from a release until s_axis_tready is high again
  localparam realtime CORE_RECOVERY = 168.0;
  localparam realtime FMT_RECOVERY = 255.0;
  localparam realtime BOTH_RECOVERY = 310.0;

  // fmt_clk edges since core_rst_n last fell. A far side sees the request by the third edge and is
  // closed from the next one.
  int      core_fall_edges = 1 << 20;
  realtime release_time = 0;
  realtime recovery_bound = 0;
  bit      core_recovering = 1'b0;
  bit      fmt_recovering = 1'b0;
  realtime worst_recovery [3] = '{0.0, 0.0, 0.0};

  always @(posedge fmt_clk)
    if (core_fall_edges < (1 << 20))
      core_fall_edges++;

  task automatic wait_off_edges();
    while (near_clock_edge($realtime))
      #(0.25);
  endtask

  // Start off every clock edge, and so that a release RESET_LENGTH later is too, which keeps the
  // pulse at exactly the minimum length
  task automatic assert_resets(bit core, bit adc, bit fmt);
    while (near_clock_edge($realtime) || near_clock_edge($realtime + RESET_LENGTH))
      #(0.25);
    if (verbose)
      note($sformatf("%s reset asserted", reset_names(core, adc, fmt)));
    if (fmt)
      fmt_reset_begins();
    if (core)
      core_reset_begins(fmt);
    if (core) begin
      core_rst_n = 1'b0;
      core_fall_edges = 0;
      core_recovering = 1'b0;
    end
    if (adc)
      adc_rst_n = 1'b0;
    if (fmt) begin
      fmt_rst_n = 1'b0;
      fmt_recovering = 1'b0;
    end
  endtask

  // Two resets whose handshakes overlap are timed from the later release
  task automatic release_resets(bit core, bit adc, bit fmt);
    wait_off_edges();
    if (verbose)
      note($sformatf("%s reset released", reset_names(core, adc, fmt)));
    if (core)
      core_rst_n = 1'b1;
    if (adc)
      adc_rst_n = 1'b1;
    if (fmt)
      fmt_rst_n = 1'b1;
    core_recovering |= core;
    fmt_recovering |= fmt;
    if ((core || fmt) && core_rst_n && fmt_rst_n) begin
      release_time = $realtime;
      recovery_bound = core_recovering && fmt_recovering ? BOTH_RECOVERY
                     : core_recovering ? CORE_RECOVERY : FMT_RECOVERY;
    end
  endtask

  // Check s_axis_tready against the reset handshake before every fmt_clk edge. The value seen was
  // loaded at the edge before.
  task automatic run_port_watch();
    realtime loaded;
    int      kind;
    forever begin
      @(posedge fmt_strobe);
      loaded = $realtime + 0.1 - FMT_PERIOD;
      if (!fmt_rst_n) begin
        checks += judging;
        if (judging && s_axis_tready)
          fail("s_axis_tready is high while fmt_rst_n is low");
      end else if (!core_rst_n && core_fall_edges >= 4) begin
        checks += judging;
        if (judging && s_axis_tready)
          fail($sformatf("s_axis_tready is high %0d fmt_clk edges after core_rst_n fell", core_fall_edges));
      end else if (core_rst_n && (core_recovering || fmt_recovering)) begin
        kind = core_recovering && fmt_recovering ? 2 : core_recovering ? 0 : 1;
        if (s_axis_tready) begin
          checks += judging;
          if (judging && loaded - release_time > recovery_bound + 0.05)
            fail($sformatf("s_axis_tready rose %0.1f ns after the release, over %0.0f ns", loaded - release_time,
                           recovery_bound));
          if (judging && loaded - release_time > worst_recovery[kind])
            worst_recovery[kind] = loaded - release_time;
          core_recovering = 1'b0;
          fmt_recovering = 1'b0;
        end else if (loaded - release_time > recovery_bound + 0.05) begin
          if (judging)
            fail($sformatf("s_axis_tready still low %0.1f ns after the release, over %0.0f ns", loaded - release_time,
                           recovery_bound));
          core_recovering = 1'b0;
          fmt_recovering = 1'b0;
        end
      end
    end
  endtask

  task automatic reset_pulse(bit core, bit adc, bit fmt);
    assert_resets(core, adc, fmt);
    #(RESET_LENGTH);
    release_resets(core, adc, fmt);
  endtask

  // Return once s_axis has closed for a core reset, so that commands queued now wait for the port to
  // open again rather than reach a FIFO that is about to be cleared
  task automatic wait_port_closed();
    if (!core_rst_n)
      while (core_fall_edges < 4)
        @(posedge fmt_clk);
    #(2.0);
  endtask

  task automatic wait_until(realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // Samples

  logic [15:0] case_samples [SAMPLE_LIMIT];
  logic [15:0] pattern [256];
  longint      case_base = 0;
  int          case_sample_count = 0;
  int          sample_source = SOURCE_ZERO;
  longint      pin_index = 0;
  realtime     edge_time [EDGE_RING];
  event        adc_edge;

  function automatic logic [15:0] sample_value(longint index);
    longint number;
    if (sample_source == SOURCE_CASE) begin
      number = index - case_base;
      if (number >= 0 && number < case_sample_count)
        return case_samples[number + 1];
      return 16'h0000;
    end
    if (sample_source == SOURCE_PATTERN)
      return pattern[index % channels];
    return 16'h0000;
  endfunction

  // Edge a(n) captures sample n, which is driven 2 ns after a(n-1)
  always @(posedge adc_clk) begin
    longint captured;
    captured = pin_index;
    edge_time[captured % EDGE_RING] = $realtime;
    pin_index = captured + 1;
    pps_check(captured - 1);
    -> adc_edge;
    #(2.0);
    {adc_data_i, adc_data_q} = sample_value(pin_index);
  end

  // A sample is loaded into the read port register at the fourth core edge after a(n+1)
  function automatic realtime read_port_time(longint index);
    return edge_time[(index + 1) % EDGE_RING] + 3.75 * core_period;
  endfunction

  // 1PPS

  longint  pps_queue [$];
  bit      grid_on = 1'b0;
  longint  grid_period = 768;
  longint  grid_next = 0;
  bit      pps_busy = 1'b0;
  longint  pps_request_index = 0;
  event    pps_request;
  longint  pps_log_index [$];
  realtime pps_log_time [$];

  // Called at edge a(n+1): a 1PPS for reference sample n starts now
  function automatic void pps_check(longint index);
    bit fire;
    fire = 1'b0;
    while (pps_queue.size() > 0 && pps_queue[0] < index) begin
      fail($sformatf("1PPS for sample %0d came too late to be placed", pps_queue[0]));
      void'(pps_queue.pop_front());
    end
    if (pps_queue.size() > 0 && pps_queue[0] == index) begin
      void'(pps_queue.pop_front());
      fire = 1'b1;
    end
    if (grid_on && index == grid_next) begin
      grid_next += grid_period;
      fire = 1'b1;
    end
    if (fire) begin
      if (pps_busy) begin
        fail($sformatf("1PPS for sample %0d overlaps the previous pulse", index));
      end else begin
        pps_busy = 1'b1;
        pps_request_index = index;
        -> pps_request;
      end
    end
  endfunction

  // The pin register captures 1 at the second core edge after a(n+1)
  task automatic run_pps_generator();
    longint index;
    forever begin
      @(pps_request);
      index = pps_request_index;
      @(posedge core_clk);
      #(1.0);
      pps_in = 1'b1;
      @(posedge core_clk);
      pps_log_index.push_back(index);
      pps_log_time.push_back($realtime);
      repeat (3) @(posedge core_clk);
      #(1.0);
      pps_in = 1'b0;
      repeat (2) @(posedge core_clk);
      pps_busy = 1'b0;
    end
  endtask

  // Grid pulses fall on samples offset + k * grid_period; returns the first
  function automatic longint enable_grid(longint offset);
    longint first;
    first = offset + grid_period * ((pin_index + 8 - offset) / grid_period + 1);
    grid_next = first;
    grid_on = 1'b1;
    return first;
  endfunction

  function automatic realtime index_time(longint index);
    return $realtime + real'(index - pin_index) * core_period;
  endfunction

  // Command stream

  typedef struct packed {
    logic signed [31:0] id;
    logic               last;
    logic [31:0]        data;
  } send_entry_t;

  typedef struct packed {
    logic signed [31:0] id;
    logic [3:0]         code;
    logic [15:0]        address;
    logic               required;
  } command_t;

  send_entry_t send_queue [$];
  command_t    pending [$];
  bit          command_started [int];
  bit          response_seen [int];
  logic [7:0]  response_status [int];
  logic [31:0] response_data [int];
  realtime     response_time [int];
  int          next_command_id = 0;
  bit          open_packet = 1'b0;
  int          open_command = -1;
  int          command_words_sent = 0;
  int          gap_percent = 0;
  bit          track_responses = 1'b1;
  bit          stream_fill = 1'b0;
  logic [31:0] control_value = 32'h0;
  int          words_after_fall = 0;

  function automatic void send_word(int id, logic last, logic [31:0] data);
    send_entry_t entry;
    entry.id = id;
    entry.last = last;
    entry.data = data;
    send_queue.push_back(entry);
  endfunction

  function automatic logic [31:0] command_word(logic [3:0] code, logic [15:0] address);
    return {code, 12'h000, address};
  endfunction

  function automatic int queue_command(logic [3:0] code, logic [15:0] address, bit with_data, logic [31:0] data);
    command_t entry;
    int id;
    id = next_command_id++;
    send_word(id, !with_data, command_word(code, address));
    if (with_data)
      send_word(id, 1'b1, data);
    entry.id = id;
    entry.code = code;
    entry.address = address;
    entry.required = 1'b1;
    pending.push_back(entry);
    return id;
  endfunction

  // A command word followed by any number of data words, all carrying the same value
  function automatic int queue_packet(logic [3:0] code, logic [15:0] address, int data_words, logic [31:0] data);
    command_t entry;
    int id;
    id = next_command_id++;
    send_word(id, data_words == 0, command_word(code, address));
    for (int i = 0; i < data_words; i++)
      send_word(id, i == data_words - 1, data);
    entry.id = id;
    entry.code = code;
    entry.address = address;
    entry.required = 1'b1;
    pending.push_back(entry);
    return id;
  endfunction

  // Filler traffic reads an address above 4, which is refused with status 4 and echoes a unique address
  function automatic void queue_filler();
    void'(queue_command(REG_READ, 16'h8000 | 16'(next_command_id), 1'b0, 32'h0));
  endfunction

  // A word taken while core_rst_n is low reaches a FIFO that is about to be cleared, so its command
  // may go unanswered
  function automatic void command_word_accepted();
    send_entry_t entry;
    entry = send_queue.pop_front();
    if (entry.id >= 0)
      command_started[entry.id] = 1'b1;
    words_after_fall += !core_rst_n;
    if (entry.id >= 0 && !core_rst_n)
      foreach (pending[i])
        if (pending[i].id == entry.id)
          pending[i].required = 1'b0;
    if (verbose)
      note($sformatf("s_axis took %08h%s of command %0d", entry.data, word_mark(entry.last, " (last)"), entry.id));
    open_packet = !entry.last;
    open_command = entry.last ? -1 : entry.id;
    command_words_sent++;
  endfunction

  // A partly sent command is never answered, and a whole one in flight may lose its response
  function automatic void commands_hit_by_reset(bit formatter);
    send_entry_t entry;
    if (open_packet && open_command >= 0)
      foreach (pending[i])
        if (pending[i].id == open_command) begin
          pending.delete(i);
          break;
        end
    foreach (pending[i])
      if (command_started.exists(pending[i].id))
        pending[i].required = 1'b0;
    if (formatter && open_packet) begin
      while (send_queue.size() > 0) begin
        entry = send_queue.pop_front();
        if (entry.last)
          break;
      end
      open_packet = 1'b0;
      open_command = -1;
    end
  endfunction

  task automatic run_command_sender();
    bit accepted;
    forever begin
      @(posedge fmt_strobe);
      accepted = 1'b0;
      if (s_axis_tvalid && s_axis_tready) begin
        accepted = 1'b1;
        command_word_accepted();
      end
      @(posedge fmt_clk);
      #(1.0);
      if (!fmt_rst_n) begin
        s_axis_tvalid = 1'b0;
      end else if (!s_axis_tvalid || accepted) begin
        if (stream_fill && send_queue.size() == 0)
          queue_filler();
        if (send_queue.size() > 0 && random_below(100) >= gap_percent) begin
          s_axis_tdata = send_queue[0].data;
          s_axis_tlast = send_queue[0].last;
          s_axis_tvalid = 1'b1;
        end else begin
          s_axis_tvalid = 1'b0;
        end
      end
    end
  endtask

  // Result stream

  typedef struct packed {
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
    logic        complete;
  } header_t;

  int          ready_mode = READY_RANDOM;
  int          ready_credit = 0;
  int          stall_left = 0;
  bit          offer_pending = 1'b0;
  realtime     offer_time = 0;
  bit          offer_early = 1'b0;
  bit          rx_open = 1'b0;
  logic [3:0]  rx_kind = 4'd0;
  logic [31:0] rx_words [$];
  realtime     rx_offer = 0;
  realtime     rx_start_time = 0;
  bit          rx_core_reset = 1'b0;
  bit          held_at_core_reset = 1'b0;
  int          result_packets = 0;
  int          responses_received = 0;
  int          overrun_trailers = 0;
  int          aborted_trailers = 0;
  int          max_dropped = 0;
  bit          overrun_allowed = 1'b0;
  realtime     last_trailer_time = 0;
  header_t     headers [$];
  realtime     header_offer [$];

  // Sequence and dropped count between headers
  bit          have_previous = 1'b0;
  logic [7:0]  previous_sequence = '0;
  bit          previous_abandoned = 1'b0;
  bit          fmt_reset_since_header = 1'b0;
  bit          saturated_drop = 1'b0;

  function automatic bit next_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_COUNT: return ready_credit > 0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (random_below(100) < 8) begin
          stall_left = random_below(3);
          return 1'b0;
        end
        return 1'b1;
      end
    endcase
  endfunction

  task automatic run_result_receiver();
    forever begin
      @(posedge fmt_strobe);
      if (!fmt_rst_n) begin
        checks += judging;
        if (judging && m_axis_tvalid)
          fail("m_axis_tvalid is high while fmt_rst_n is low");
        offer_pending = 1'b0;
      end else begin
        if (m_axis_tvalid && !offer_pending) begin
          offer_pending = 1'b1;
          offer_time = $realtime;
          offer_early = core_fall_edges <= 4;
        end
        if (m_axis_tvalid && m_axis_tready) begin
          offer_pending = 1'b0;
          if (ready_mode == READY_COUNT && ready_credit > 0)
            ready_credit--;
          result_word(m_axis_tdata, m_axis_tlast, offer_time, offer_early);
        end
      end
      @(posedge fmt_clk);
      #(1.0);
      m_axis_tready = next_ready();
    end
  endtask

  // A word is early when the transmitter loaded it by the edge at which the result FIFO closed for a
  // core reset. A packet that such a word belongs to must close with an aborted trailer after its
  // early words.
  function automatic void result_word(logic [31:0] data, logic last, realtime offered, bit early);
    int tones;
    if (verbose)
      note($sformatf("m_axis gave %08h%s%s", data, word_mark(last, " (last)"), word_mark(early, " (early)")));
    if (compare_active)
      compare_word(data, last);
    if (!rx_open) begin
      rx_open = 1'b1;
      rx_words.delete();
      rx_offer = offered;
      rx_start_time = $realtime + 0.1;
      rx_core_reset = held_at_core_reset || early;
      held_at_core_reset = 1'b0;
      rx_kind = data[31:28];
      checks++;
      if (rx_kind != 4'd1 && rx_kind != 4'd2)
        fail($sformatf("m_axis word %08h (tlast %0d) is not the start of a packet", data, last));
    end
    rx_words.push_back(data);
    if (rx_core_reset && !early && rx_words.size() > 1) begin
      checks++;
      if (!last || data[31:28] != 4'hf || !data[25]) begin
        fail($sformatf("a packet open at a core reset went on with %08h after the words taken before the FIFO closed",
                       data));
        rx_core_reset = 1'b0;
      end
    end
    if (last) begin
      rx_open = 1'b0;
      packet_done();
      return;
    end
    tones = int'(rx_words[0][15:8]);
    if (rx_kind == 4'd1 && rx_words.size() >= 2) begin
      fail($sformatf("response %08h %08h has no tlast on its second word", rx_words[0], rx_words[1]));
      rx_open = 1'b0;
    end
    if (rx_kind == 4'd2 && rx_words.size() >= 3 * tones + 5) begin
      fail($sformatf("result packet of %0d tones has no tlast on word %0d", tones, rx_words.size() - 1));
      rx_open = 1'b0;
    end
  endfunction

  function automatic void packet_done();
    if (rx_kind == 4'd1)
      response_done();
    else if (rx_kind == 4'd2)
      result_done();
  endfunction

  function automatic void response_done();
    logic [31:0] head;
    logic [31:0] body;
    head = rx_words[0];
    body = rx_words[1];
    checks++;
    if (rx_words.size() != 2) begin
      fail($sformatf("response packet of %0d words", rx_words.size()));
      return;
    end
    if (rx_core_reset && body == {4'hf, 3'b001, 9'd0, 16'd1}) begin
      note($sformatf("response %08h closed by an aborted trailer", head));
      aborted_trailers++;
      return;
    end
    if (rx_core_reset && body[31:25] == {4'hf, 3'b001})
      fail($sformatf("response %08h closed by trailer %08h, which does not count its one word", head, body));
    responses_received++;
    check(head[23:16] <= BAD_VALUE, $sformatf("response %08h has an unknown status", head));
    if (track_responses)
      response_arrived(head, body);
  endfunction

  function automatic void response_arrived(logic [31:0] head, logic [31:0] body);
    bit matched;
    int id;
    matched = 1'b0;
    checks++;
    while (pending.size() > 0) begin
      if (pending[0].code == head[27:24] && pending[0].address == head[15:0]) begin
        id = pending[0].id;
        void'(pending.pop_front());
        response_seen[id] = 1'b1;
        response_status[id] = head[23:16];
        response_data[id] = body;
        response_time[id] = $realtime;
        matched = 1'b1;
        break;
      end
      if (pending[0].required)
        break;
      void'(pending.pop_front());
    end
    if (!matched)
      fail($sformatf("response %08h %08h answers no command in flight", head, body));
  endfunction

  function automatic void result_done();
    int          count;
    int          tones;
    logic [31:0] head;
    logic [31:0] trailer;
    bit          complete;
    bit          overrun;
    bit          aborted;
    header_t     header;
    count = rx_words.size() - 1;
    head = rx_words[0];
    trailer = rx_words[count];
    tones = int'(head[15:8]);
    complete = trailer[27];
    overrun = trailer[26];
    aborted = trailer[25];
    result_packets++;
    last_trailer_time = $realtime;

    // Trailer
    checks++;
    if (trailer[31:28] != 4'hf || trailer[24:16] != 9'd0 || int'(trailer[15:0]) != count)
      fail($sformatf("trailer %08h closes a packet of %0d words", trailer, count));
    check(complete == (count == 3 * tones + 4),
          $sformatf("trailer %08h has complete=%0d after %0d words of %0d tones", trailer, complete, count, tones));
    if (complete)
      check(!overrun && !aborted, $sformatf("complete trailer %08h also has overrun or aborted set", trailer));
    else
      check(overrun != aborted, $sformatf("short trailer %08h needs exactly one of overrun and aborted", trailer));
    if (aborted) begin
      aborted_trailers++;
      check(rx_core_reset, $sformatf("aborted trailer %08h without a core reset in its packet", trailer));
    end
    if (overrun) begin
      overrun_trailers++;
      note($sformatf("overrun trailer %08h", trailer));
      check(overrun_allowed, $sformatf("overrun trailer %08h while m_axis_tready was not held", trailer));
    end

    // Header
    checks++;
    if (count >= 1 && head[24] != 1'b0)
      fail($sformatf("header %08h has bit 24 set", head));
    check(tones <= MAX_TONES, $sformatf("header %08h counts more than 80 tones", head));
    if (count >= 2)
      check(rx_words[1][31:24] == 8'd0, $sformatf("header word 1 %08h", rx_words[1]));
    if (count >= 4) begin
      check(int'(rx_words[3][31:16]) == channels,
            $sformatf("header word 3 %08h does not give %0d channels", rx_words[3], channels));
      if (!head[27])
        check(int'(rx_words[3][15:0]) <= channels + 48,
              $sformatf("latency_cycles %0d is over CHANNELS + 48", rx_words[3][15:0]));
    end
    sequence_check(head);
    if (int'(head[23:16]) > max_dropped)
      max_dropped = int'(head[23:16]);

    note($sformatf("result %08h, %0d words, offered at %0.1f ns, trailer %08h %0.1f ns later", head, count + 1, rx_offer,
                   trailer, $realtime - rx_offer));
    header.word0 = head;
    header.word1 = count >= 2 ? rx_words[1] : 32'h0;
    header.word2 = count >= 3 ? rx_words[2] : 32'h0;
    header.word3 = count >= 4 ? rx_words[3] : 32'h0;
    header.complete = complete;
    headers.push_back(header);
    header_offer.push_back(rx_offer);
    if (own_active)
      own_result(rx_offer, count);
  endfunction

  // Integrations lost between two headers are counted in the later one's dropped field
  function automatic void sequence_check(logic [31:0] head);
    int         expected;
    int         dropped;
    logic [7:0] skipped;
    dropped = int'(head[23:16]);
    if (saturated_drop) begin
      checks++;
      if (dropped != 255)
        fail($sformatf("header %08h after more than 255 dropped integrations: dropped %0d", head, dropped));
      saturated_drop = 1'b0;
    end else if (have_previous) begin
      skipped = head[7:0] - previous_sequence - 8'd1;
      expected = int'(skipped) + (previous_abandoned ? 1 : 0);
      if (expected > 255)
        expected = 255;
      checks++;
      if (!(dropped == expected || (fmt_reset_since_header && dropped + 1 == expected)))
        fail($sformatf("header %08h: dropped %0d, sequence %0d after %0d%s", head, dropped, head[7:0],
                       previous_sequence, previous_abandoned ? " (abandoned)" : ""));
    end
    have_previous = 1'b1;
    previous_sequence = head[7:0];
    previous_abandoned = !rx_words[rx_words.size() - 1][27];
    fmt_reset_since_header = 1'b0;
  endfunction

  // With fmt_rst_n asserted too, the transmitter is reset and holds nothing
  function automatic void core_reset_begins(bit with_fmt);
    core_resets++;
    control_value = 32'h0;
    commands_hit_by_reset(1'b0);
    if (!with_fmt && rx_open) begin
      rx_core_reset = 1'b1;
    end else if (!with_fmt && m_axis_tvalid) begin
      held_at_core_reset = 1'b1;
    end
    own_active = 1'b0;
    have_previous = 1'b0;
    offer_early = !with_fmt && (offer_early || offer_pending);
  endfunction

  // The formatter is reset with fmt_rst_n, so it drops its open packets too
  function automatic void fmt_reset_begins();
    fmt_resets++;
    commands_hit_by_reset(1'b1);
    s_axis_tvalid = 1'b0;
    if (rx_open && rx_kind == 4'd2 && rx_words.size() > 0) begin
      have_previous = 1'b1;
      previous_sequence = rx_words[0][7:0];
      previous_abandoned = 1'b1;
    end
    rx_open = 1'b0;
    offer_pending = 1'b0;
    offer_early = 1'b0;
    held_at_core_reset = 1'b0;
    fmt_reset_since_header = 1'b1;
  endfunction

  // Case files

  logic [35:0] case_commands [COMMAND_LIMIT];
  logic [35:0] case_expected [EXPECTED_LIMIT];
  logic [31:0] case_mask [EXPECTED_LIMIT];
  logic [31:0] case_pps [PPS_LIMIT];
  int          expect_count = 0;
  int          expect_index = 0;
  bit          compare_active = 1'b0;
  int          compare_wrong = 0;
  string       compare_text = "";

  function automatic void compare_word(logic [31:0] data, logic last);
    logic [35:0] wanted;
    logic [31:0] mask;
    if (expect_index >= expect_count)
      return;
    wanted = case_expected[expect_index + 1];
    mask = case_mask[expect_index + 1];
    checks++;
    if (last !== wanted[32] || ((data ^ wanted[31:0]) & mask) != 32'h0) begin
      if (compare_wrong == 0)
        compare_text = $sformatf("expected word %0d: got %08h tlast %0d, expected %08h tlast %0d under mask %08h",
                                 expect_index, data, last, wanted[31:0], wanted[32], mask);
      compare_wrong++;
    end
    if (wanted[32] && compare_wrong > 0) begin
      fail($sformatf("%s, and %0d words of its packet wrong", compare_text, compare_wrong));
      compare_wrong = 0;
    end
    expect_index++;
  endfunction

  function automatic bit readable(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic play_case(string name, bit figures);
    string folder;
    int    command_count;
    int    pps_count;
    int    packets;
    int    pulses;
    int    first_header;
    realtime deadline;
    folder = {"tests/cases/", name, "/"};
    note($sformatf("case %s", name));
    if (!readable({folder, "samples.hex"}) || !readable({folder, "commands.hex"}) || !readable({folder, "pps.hex"})
        || !readable({folder, "expected.hex"}) || !readable({folder, "expected_mask.hex"}))
      give_up($sformatf("the files of case %s are missing", name));
    $readmemh({folder, "samples.hex"}, case_samples);
    $readmemh({folder, "commands.hex"}, case_commands);
    $readmemh({folder, "pps.hex"}, case_pps);
    $readmemh({folder, "expected.hex"}, case_expected);
    $readmemh({folder, "expected_mask.hex"}, case_mask);
    case_sample_count = int'(case_samples[0]);
    command_count = int'(case_commands[0]);
    pps_count = int'(case_pps[0]);
    expect_count = int'(case_expected[0]);
    if (case_sample_count >= SAMPLE_LIMIT || command_count >= COMMAND_LIMIT || pps_count >= PPS_LIMIT
        || expect_count >= EXPECTED_LIMIT || int'(case_mask[0]) != expect_count)
      give_up($sformatf("case %s: counts %0d %0d %0d %0d are out of range or disagree", name,
                        case_sample_count, command_count, pps_count, expect_count));
    note($sformatf("case %s: %0d samples, %0d command words, %0d 1PPS events, %0d expected words", name,
                   case_sample_count, command_count, pps_count, expect_count));

    // Drive sample 0 after the next adc_clk edge, and send the commands
    track_responses = 1'b0;
    expect_index = 0;
    compare_active = 1'b1;
    first_header = headers.size();
    @(adc_edge);
    case_base = pin_index;
    sample_source = SOURCE_CASE;
    for (int i = 0; i < pps_count; i++)
      pps_queue.push_back(case_base + longint'(case_pps[i + 1]));
    for (int i = 0; i < command_count; i++)
      send_word(-1, case_commands[i + 1][32], case_commands[i + 1][31:0]);

    // Wait for every expected word
    deadline = $realtime + real'(case_sample_count + 4 * channels) * core_period + 200_000.0;
    packets = 0;
    pulses = pps_log_index.size();
    while (expect_index < expect_count) begin
      if ($realtime > deadline)
        give_up($sformatf("case %s: %0d of %0d expected words arrived", name, expect_index, expect_count));
      if (pulses >= 0 && pps_log_index.size() > pulses) begin
        check(send_queue.size() == 0 && !open_packet, "commands were still being sent at the first 1PPS");
        pulses = -1;
      end
      if (expect_index * 10 / expect_count != packets) begin
        packets = expect_index * 10 / expect_count;
        note($sformatf("case %s: %0d of %0d words compared", name, expect_index, expect_count));
      end
      @(posedge fmt_clk);
    end
    compare_active = 1'b0;
    note($sformatf("case %s: all %0d expected words compared", name, expect_count));
    if (figures)
      case_figures(first_header, name == "workload");
    track_responses = 1'b1;
  endtask

  // Samples per cycle: the integrations of consecutive result packets run back to back, so the
  // time between the offers of their headers is the time that their frames x CHANNELS samples
  // took. The offers are taken over the longest run of valid packets with consecutive sequence
  // numbers, skipping its first packet, which only marks the start. The clocks repeat their
  // relative phase every 400 ns, which divides every integration, so the offers carry no jitter.
  task automatic case_figures(int first_header, bit required);
    int      best_start;
    int      best_length;
    int      start;
    int      length;
    longint  samples;
    longint  updates;
    longint  tone_frames;
    int      latency;
    int      tones;
    int      frames;
    real     cycles;
    header_t header;
    header_t previous;
    best_start = -1;
    best_length = 0;
    length = 0;
    start = -1;
    latency = -1;
    updates = 0;
    tone_frames = 0;
    for (int i = first_header; i < headers.size(); i++) begin
      header = headers[i];
      if (!header.complete || header.word0[27]) begin
        length = 0;
        continue;
      end
      tones = int'(header.word0[15:8]);
      frames = int'(header.word1[23:0]);
      updates += header.word2;
      tone_frames += longint'(tones) * frames;
      if (int'(header.word3[15:0]) > latency)
        latency = int'(header.word3[15:0]);
      if (length > 0) begin
        previous = headers[i - 1];
        if (header.word0[7:0] == previous.word0[7:0] + 8'd1 && header.word0[23:16] == 8'd0
            && header.word1 == previous.word1) begin
          length++;
        end else begin
          length = 1;
          start = i;
        end
      end else begin
        length = 1;
        start = i;
      end
      if (length > best_length) begin
        best_length = length;
        best_start = start;
      end
    end
    if (best_length < 2) begin
      if (required)
        fail("fewer than two consecutive valid result packets, so throughput was not measured");
      return;
    end
    samples = 0;
    for (int i = best_start + 1; i < best_start + best_length; i++)
      samples += longint'(headers[i].word1[23:0]) * headers[i].word3[31:16];
    cycles = (header_offer[best_start + best_length - 1] - header_offer[best_start]) / core_period;
    $display("FIGURE samples_per_cycle %0.4f", real'(samples) / cycles);
    check(real'(samples) / cycles > 0.998 && real'(samples) / cycles < 1.002,
          $sformatf("%0d samples in %0.1f cycles is not continuous operation", samples, cycles));
    if (tone_frames > 0)
      $display("FIGURE tone_updates_per_frame %0.4f", real'(updates) / real'(tone_frames));
    check(updates == tone_frames, $sformatf("%0d accumulator writes for %0d tone frames", updates, tone_frames));
    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE channels %0d", channels);
    check(latency <= channels + 48, $sformatf("latency_cycles %0d is over CHANNELS + 48", latency));
  endtask

  // Own stimulus: a frame-periodic pattern, whose every valid integration gives the same result

  logic [31:0] coefficient [256];
  logic [31:0] tone_table [256];
  logic [47:0] reference_real [256];
  logic [47:0] reference_imag [256];
  longint      spectrum_real [256];
  longint      spectrum_imag [256];
  int          reference_offset = 0;
  int          slot_bin [$];
  int          own_tone_count = 0;
  int          own_frames = 4;
  longint      own_shift = 0;
  bit          own_active = 1'b0;
  longint      epoch_start = 0;
  realtime     epoch_delay = -1.0;
  int          own_latency = -1;
  realtime     last_window_end = 0;
  bit          own_previous_valid = 1'b0;
  logic [7:0]  own_previous_sequence = '0;
  realtime     clean_after = 0;
  int          clean_packets = 0;
  realtime     last_clean_start = 0;
  realtime     event_time [$];
  logic [31:0] event_flags [$];
  string       event_name [$];
  bit          event_seen [$];
  realtime     span_from [$];
  realtime     span_to [$];
  string       span_name [$];
  int          span_hits [$];
  int          span_late [$];
  realtime     cut_start [$];
  logic [31:0] cut_flags [$];
  string       cut_name [$];
  int          cut_sequence [$];
  bit          cut_next_seen [$];
  bit          cut_whole [$];
  bit          cut_before_seen [$];

  function automatic int bit_reverse(int value, int bits);
    int result;
    result = 0;
    for (int i = 0; i < bits; i++)
      result = (result << 1) | ((value >> i) & 1);
    return result;
  endfunction

  function automatic int log2(int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value)
      bits++;
    return bits;
  endfunction

  function automatic void make_pattern();
    for (int p = 0; p < 256; p++) begin
      pattern[p] = 16'(next_random());
      for (int tap = 0; tap < 4; tap++)
        coefficient[p][8 * tap +: 8] = 8'(int'(random_below(128)) - 64);
    end
  endfunction

  // Filter, transform and accumulate a pattern frame as the sample path arithmetic states
  function automatic void compute_reference();
    longint re [256];
    longint im [256];
    longint taps;
    longint sum_re;
    longint sum_im;
    longint difference_re;
    longint difference_im;
    longint twiddle_re;
    longint twiddle_im;
    longint swap;
    int     bits;
    int     span;
    int     group;
    int     quarter;
    int     exponent;
    int     multiplier [4];
    logic [15:0] sample;
    real    angle;
    multiplier = '{0, 2, 1, 3};
    bits = log2(channels);
    for (int p = 0; p < channels; p++) begin
      sample = pattern[(p + own_shift) % channels];
      taps = longint'($signed(coefficient[p][7:0])) + longint'($signed(coefficient[p][15:8]))
           + longint'($signed(coefficient[p][23:16])) + longint'($signed(coefficient[p][31:24]));
      re[p] = (taps * longint'($signed(sample[15:8]))) >>> 3;
      im[p] = (taps * longint'($signed(sample[7:0]))) >>> 3;
    end
    for (int stage = 0; stage < bits; stage++) begin
      span = channels >> (stage + 1);
      if (stage % 2 == 1)
        for (int n = 0; n < channels; n++)
          if (n % (4 * span) >= 3 * span) begin
            swap = re[n];
            re[n] = im[n];
            im[n] = -swap;
          end
      for (int n = 0; n < channels; n++)
        if (n % (2 * span) < span) begin
          sum_re = re[n] + re[n + span];
          sum_im = im[n] + im[n + span];
          difference_re = re[n] - re[n + span];
          difference_im = im[n] - im[n + span];
          re[n] = sum_re;
          im[n] = sum_im;
          re[n + span] = difference_re;
          im[n + span] = difference_im;
        end
      if (stage % 2 == 1 && stage < bits - 1)
        for (int n = 0; n < channels; n++) begin
          group = 4 * span;
          quarter = (n % group) / span;
          exponent = (n % span) * multiplier[quarter];
          angle = 2.0 * 3.14159265358979323846 * real'(exponent) / real'(group);
          twiddle_re = longint'($floor(16384.0 * $cos(angle) + 0.5));
          twiddle_im = longint'($floor(-16384.0 * $sin(angle) + 0.5));
          sum_re = (re[n] * twiddle_re - im[n] * twiddle_im + 16384) >>> 15;
          sum_im = (re[n] * twiddle_im + im[n] * twiddle_re + 16384) >>> 15;
          re[n] = sum_re;
          im[n] = sum_im;
        end
    end
    for (int j = 0; j < channels; j++) begin
      spectrum_real[j] = re[j];
      spectrum_imag[j] = im[j];
    end
    rotate_reference(0);
  endfunction

  // Rotate each frame by its tone's NCO phase, which restarts at every grid 1PPS. The offset is the
  // number of frames from the last grid pulse to the first frame of the integration.
  function automatic void rotate_reference(int offset);
    longint sum_re;
    longint sum_im;
    longint rotated_re;
    longint rotated_im;
    int     bits;
    int     bin;
    int     grid_frames;
    logic [31:0] phase;
    bits = log2(channels);
    grid_frames = int'(grid_period / longint'(channels));
    reference_offset = offset;
    for (int j = 0; j < channels; j++) begin
      bin = bit_reverse(j, bits);
      sum_re = 0;
      sum_im = 0;
      for (int frame = 0; frame < own_frames; frame++) begin
        phase = 32'((offset + frame) % grid_frames) * {tone_table[bin][30:0], 1'b0};
        rotate(spectrum_real[j], spectrum_imag[j], phase, rotated_re, rotated_im);
        sum_re += rotated_re;
        sum_im += rotated_im;
      end
      reference_real[bin] = 48'(sum_re);
      reference_imag[bin] = 48'(sum_im);
    end
  endfunction

  // Rotate a bin by minus the NCO phase with the rounded sine-table index
  function automatic void rotate(longint re, longint im, logic [31:0] phase, output longint out_re,
                                 output longint out_im);
    logic [31:0] rounded;
    int          step;
    real         angle;
    longint      cosine;
    longint      sine;
    rounded = phase + 32'h0020_0000;
    step = int'(rounded[31:22]);
    angle = 2.0 * 3.14159265358979323846 * real'(step) / 1024.0;
    cosine = longint'($floor(16384.0 * $cos(angle) + 0.5));
    sine = longint'($floor(16384.0 * $sin(angle) + 0.5));
    out_re = (re * cosine + im * sine + 8192) >>> 14;
    out_im = (im * cosine - re * sine + 8192) >>> 14;
  endfunction

  // The k-th enabled bin in emission order owns slot k
  function automatic void update_slots();
    int bits;
    bits = log2(channels);
    slot_bin.delete();
    for (int j = 0; j < channels; j++)
      if (tone_table[bit_reverse(j, bits)][31])
        slot_bin.push_back(bit_reverse(j, bits));
    own_tone_count = slot_bin.size();
  endfunction

  function automatic void add_event(realtime at, logic [31:0] flags, string name);
    event_time.push_back(at);
    event_flags.push_back(flags);
    event_name.push_back(name);
    event_seen.push_back(1'b0);
    note($sformatf("%s at %0.1f ns", name, at));
  endfunction

  // Every integration with a frame between the two moments must be invalid
  function automatic void add_span(realtime from, realtime to, string name);
    span_from.push_back(from);
    span_to.push_back(to);
    span_name.push_back(name);
    span_hits.push_back(0);
    span_late.push_back(0);
    note($sformatf("frames unsettled from the %s at %0.1f ns to the 1PPS at %0.1f ns", name, from, to));
  endfunction

  // The integration that starts at the given moment loses its last frame to an event in the first
  // frame of the next one, which carries the event's flags
  function automatic void add_cut(realtime start, logic [31:0] flags, string name, bit whole = 1'b0);
    cut_whole.push_back(whole);
    cut_start.push_back(start);
    cut_flags.push_back(flags);
    cut_name.push_back(name);
    cut_sequence.push_back(-1);
    cut_next_seen.push_back(1'b0);
    cut_before_seen.push_back(1'b0);
    note($sformatf("%s in the first frame of the integration after the one starting at %0.1f ns", name, start));
  endfunction

  // Frames from the last grid pulse to the first frame of an integration, from the read port time
  // of the previous integration's last sample
  function automatic int grid_offset(realtime window_start);
    longint index;
    longint phase;
    index = pin_index - 2;
    while (index > 0 && index > pin_index - EDGE_RING + 2 && read_port_time(index) > window_start)
      index--;
    phase = ((index + 1 - own_shift) % grid_period + grid_period) % grid_period;
    return int'(((phase + longint'(channels / 2)) / longint'(channels)) % (grid_period / longint'(channels)));
  endfunction

  function automatic void own_result(realtime offered, int count);
    logic [31:0] head;
    int          tones;
    int          frames;
    int          latency;
    int          bin;
    realtime     frame_time;
    realtime     window_end;
    realtime     window_start;
    realtime     end_of_first;
    bit          disturbed;
    realtime     margin;
    int          offset;
    logic [47:0] real_part;
    logic [47:0] imag_part;
    int          wrong;
    string       text;
    head = rx_words[0];
    tones = int'(head[15:8]);
    checks++;
    if (tones != own_tone_count)
      fail($sformatf("header %08h has %0d tones, %0d enabled", head, tones, own_tone_count));
    if (count < 4)
      return;
    frames = int'(rx_words[1][23:0]);
    check(frames == own_frames, $sformatf("header word 1 %08h, %0d frames set", rx_words[1], own_frames));
    frame_time = real'(channels) * core_period;

    // Find when the integration ended from its first packet after ARM
    if (epoch_delay < 0.0) begin
      end_of_first = read_port_time(epoch_start + longint'(own_frames) * channels - 1);
      epoch_delay = offered - end_of_first;
      note($sformatf("first result after ARM offered %0.1f ns after its last sample left the read port", epoch_delay));
      check(head[7:0] == 8'd0, $sformatf("first header after ARM %08h has a non-zero sequence number", head));
      check(epoch_delay > frame_time && epoch_delay < 2.0 * frame_time + 100.0 * core_period,
            "the first integration did not start at the frame of the second 1PPS after ARM");
    end
    // Integrations run back to back, so one starts where the previous ended, even after a realignment
    window_end = offered - epoch_delay;
    window_start = window_end - real'(frames) * frame_time;
    if (own_previous_valid && head[7:0] == own_previous_sequence + 8'd1 && last_window_end < window_end)
      window_start = last_window_end;
    own_previous_valid = 1'b1;
    own_previous_sequence = head[7:0];
    last_window_end = window_end;
    note($sformatf("sequence %0d integrated from %0.1f to %0.1f ns", head[7:0], window_start, window_end));

    // An integration that holds an event is invalid and names it
    margin = 32.0 * core_period;
    disturbed = window_start < clean_after;
    foreach (event_time[e]) begin
      if (event_time[e] > window_start + 6.0 * core_period && event_time[e] < window_end - 6.0 * core_period) begin
        event_seen[e] = 1'b1;
        checks++;
        if ((head & (INVALID_FLAG | event_flags[e])) != (INVALID_FLAG | event_flags[e]))
          fail($sformatf("header %08h of the integration holding the %s lacks flags %08h", head, event_name[e],
                         INVALID_FLAG | event_flags[e]));
        else
          note($sformatf("header %08h flags the %s", head, event_name[e]));
      end
      if (event_time[e] > window_start - 4.0 * frame_time && event_time[e] < window_end + frame_time)
        disturbed = 1'b1;
    end

    // Frames after a buffer restart stay unsettled until the next 1PPS
    foreach (span_from[s]) begin
      if (window_end > span_from[s] + margin && window_start < span_to[s] - margin) begin
        span_hits[s]++;
        if (window_start > span_from[s] + 4.0 * frame_time && window_end < span_to[s] - margin)
          span_late[s]++;
        checks++;
        if (!head[27])
          fail($sformatf("header %08h of the integration from %0.1f to %0.1f ns, between the %s and the next 1PPS, is not invalid",
                         head, window_start, window_end, span_name[s]));
        else
          note($sformatf("header %08h is invalid between the %s and the next 1PPS", head, span_name[s]));
      end
    end

    // An event in the first frame of an integration also cuts the last frame of the previous one
    foreach (cut_start[c]) begin
      if (cut_sequence[c] < 0 && window_start > cut_start[c] - 0.25 * frame_time
          && window_start < cut_start[c] + 0.25 * frame_time) begin
        cut_sequence[c] = int'(head[7:0]);
        checks++;
        if (cut_whole[c] && head[27])
          fail($sformatf("header %08h: the %s in the first frame of the next integration came after its last frame was emitted, but it is invalid",
                         head, cut_name[c]));
        else if (cut_whole[c])
          note($sformatf("header %08h is valid, its last frame emitted before the %s", head, cut_name[c]));
        else if (!head[27])
          fail($sformatf("header %08h: the %s in the first frame of the next integration cut its last frame, but it is not invalid",
                         head, cut_name[c]));
        else
          note($sformatf("header %08h is invalid, its last frame cut by the %s", head, cut_name[c]));
      end else if (cut_sequence[c] >= 0 && !cut_next_seen[c] && head[7:0] == 8'(cut_sequence[c] + 1)) begin
        cut_next_seen[c] = 1'b1;
        checks++;
        if ((head & (INVALID_FLAG | cut_flags[c])) != (INVALID_FLAG | cut_flags[c]))
          fail($sformatf("header %08h of the integration holding the %s lacks flags %08h", head, cut_name[c],
                         INVALID_FLAG | cut_flags[c]));
        else
          note($sformatf("header %08h flags the %s", head, cut_name[c]));
      end else if (!cut_before_seen[c] && window_start > cut_start[c] - real'(frames) * frame_time - 0.25 * frame_time
                   && window_start < cut_start[c] - real'(frames) * frame_time + 0.25 * frame_time) begin
        cut_before_seen[c] = 1'b1;
        checks++;
        if (head[27])
          fail($sformatf("header %08h: the integration ahead of the one cut by the %s is invalid", head, cut_name[c]));
      end
    end
    if (disturbed)
      return;

    // An undisturbed integration is valid and matches the reference
    clean_packets++;
    last_clean_start = window_start;
    checks++;
    if (head[27:25] != 3'b000)
      fail($sformatf("header %08h is flagged though nothing disturbed its integration", head));
    check(rx_words[2] == frames * tones,
          $sformatf("%0d accumulator writes for %0d frames of %0d tones", rx_words[2], frames, tones));
    latency = int'(rx_words[3][15:0]);
    if (own_latency < 0)
      own_latency = latency;
    check(latency == own_latency, $sformatf("latency_cycles moved from %0d to %0d", own_latency, latency));
    offset = grid_offset(window_start);
    if (offset != reference_offset)
      rotate_reference(offset);
    wrong = 0;
    for (int slot = 0; slot < tones && 6 + 3 * slot < count && slot < slot_bin.size(); slot++) begin
      bin = slot_bin[slot];
      real_part = {rx_words[5 + 3 * slot][15:0], rx_words[4 + 3 * slot]};
      imag_part = {rx_words[6 + 3 * slot], rx_words[5 + 3 * slot][31:16]};
      checks++;
      if (real_part != reference_real[bin] || imag_part != reference_imag[bin]) begin
        if (wrong == 0)
          text = $sformatf("sequence %0d slot %0d (bin %0d): got %012h %012h, expected %012h %012h", head[7:0], slot,
                           bin, real_part, imag_part, reference_real[bin], reference_imag[bin]);
        wrong++;
      end
    end
    if (wrong > 0)
      fail($sformatf("%s, and %0d of %0d slots wrong", text, wrong, tones));
  endfunction

  // Command helpers

  task automatic wait_response(int id, output logic [7:0] status, output logic [31:0] data);
    realtime deadline;
    deadline = $realtime + 200_000.0;
    while (!response_seen.exists(id)) begin
      if ($realtime > deadline)
        give_up($sformatf("no response to command %0d", id));
      @(posedge fmt_clk);
    end
    status = response_status[id];
    data = response_data[id];
  endtask

  task automatic expect_status(int id, logic [7:0] wanted, string what);
    logic [7:0]  status;
    logic [31:0] data;
    wait_response(id, status, data);
    check(status == wanted, $sformatf("%s: status %0d, expected %0d", what, status, wanted));
  endtask

  task automatic command(logic [3:0] code, logic [15:0] address, bit with_data, logic [31:0] data,
                         logic [7:0] wanted, string what);
    expect_status(queue_command(code, address, with_data, data), wanted, what);
  endtask

  task automatic register_read(logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    int id;
    id = queue_command(REG_READ, address, 1'b0, 32'h0);
    wait_response(id, status, value);
    check(status == DONE, $sformatf("REG_READ %0d: status %0d", address, status));
  endtask

  task automatic check_power_up_status(string when);
    logic [31:0] value;
    register_read(STATUS, value);
    note($sformatf("STATUS %08h %s", value, when));
    check(value[BUSY] == 1'b0 && value[ARMED] == 1'b0 && value[RUNNING] == 1'b0,
          $sformatf("STATUS %08h %s shows activity", value, when));
    check(value[COEF_WRITTEN] == 1'b0 && value[TONE_CLEARED] == 1'b1 && value[15:8] == 8'd0,
          $sformatf("STATUS %08h %s: tables not as after a core reset", value, when));
    check(value[7:5] == 3'b000, $sformatf("STATUS %08h %s has a sticky bit set", value, when));
    register_read(INTEGRATION_FRAMES, value);
    check(value == FRAMES_RESET_VALUE, $sformatf("INTEGRATION_FRAMES %0d %s", value, when));
    register_read(CONTROL, value);
    check(value == 32'h0, $sformatf("CONTROL %08h %s", value, when));
  endtask

  task automatic wait_results(int count, string what);
    int target;
    realtime deadline;
    target = result_packets + count;
    deadline = $realtime + real'(count + 2) * real'(own_frames * channels) * core_period + 60_000.0;
    while (result_packets < target) begin
      if ($realtime > deadline)
        give_up($sformatf("%s: %0d result packets missing", what, target - result_packets));
      @(posedge fmt_clk);
    end
  endtask

  // Wait for a clean packet whose integration started after the given time
  task automatic wait_clean_after(realtime from, string what);
    realtime deadline;
    deadline = from + 12.0 * real'(own_frames * channels) * core_period + 60_000.0;
    while (!(clean_packets > 0 && last_clean_start > from)) begin
      if ($realtime > deadline)
        give_up($sformatf("%s: no valid integration after %0.1f ns", what, from));
      @(posedge fmt_clk);
    end
    note($sformatf("%s: valid integrations again", what));
  endtask

  task automatic wait_idle(string what);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + 400_000.0;
    forever begin
      register_read(STATUS, value);
      if (!value[BUSY])
        break;
      if ($realtime > deadline)
        give_up($sformatf("%s: the block stayed busy", what));
      #(2000.0);
    end
    check(value[ARMED] == 1'b0 && value[RUNNING] == 1'b0, $sformatf("%s: idle STATUS %08h", what, value));
  endtask

  function automatic void choose_tones(int count);
    int bin;
    for (int b = 0; b < 256; b++)
      tone_table[b] = 32'h0;
    for (int k = 0; k < count; k++) begin
      bin = (3 + 37 * k) % channels;
      tone_table[bin] = 32'h8000_0000;
    end
  endfunction

  // Write the coefficients, the tones and the shortest integration
  task automatic own_setup(int tones);
    logic [31:0] value;
    int ids [$];
    register_read(INFO, value);
    channels = int'(value[31:16]);
    check(channels == 128 || channels == 256, $sformatf("INFO %08h gives no valid channel count", value));
    own_frames = 512 / channels;
    grid_period = 6 * longint'(channels);
    choose_tones(tones);
    note($sformatf("writing %0d coefficients, %0d tones and %0d frames", channels, tones, own_frames));
    for (int p = 0; p < channels; p++)
      ids.push_back(queue_command(COEF_WRITE, 16'(p), 1'b1, coefficient[p]));
    for (int b = 0; b < channels; b++)
      if (tone_table[b][31])
        ids.push_back(queue_command(TONE_WRITE, 16'(b), 1'b1, tone_table[b]));
    ids.push_back(queue_command(REG_WRITE, INTEGRATION_FRAMES, 1'b1, 32'(own_frames)));
    foreach (ids[i])
      expect_status(ids[i], DONE, "configuration write");
    register_read(STATUS, value);
    check(int'(value[15:8]) == tones && value[COEF_WRITTEN] && value[TONE_CLEARED],
          $sformatf("STATUS %08h after writing %0d tones", value, tones));
    update_slots();
    compute_reference();
    sample_source = SOURCE_PATTERN;
  endtask

  // Arm with the 1PPS held, then start the grid, so that the second grid pulse starts the integrations
  task automatic own_arm(longint offset);
    grid_on = 1'b0;
    wait (!pps_busy);
    repeat (10) @(posedge core_clk);
    command(ARM, 16'h0, 1'b0, 32'h0, DONE, "ARM");
    own_shift = offset;
    compute_reference();
    epoch_start = enable_grid(offset) + grid_period;
    epoch_delay = -1.0;
    own_previous_valid = 1'b0;
    have_previous = 1'b0;
    clean_after = $realtime;
    own_active = 1'b1;
    note($sformatf("armed, integrations start at sample %0d", epoch_start));
  endtask

  task automatic own_start(int tones);
    own_setup(tones);
    own_arm(0);
    wait_results(2, "first integrations");
    check(clean_packets > 0, "no valid integration after arming");
  endtask

  // Go to the middle part of a coming integration, judged from the last packet
  task automatic wait_inside_integration(real fraction);
    realtime length;
    realtime target;
    length = real'(own_frames * channels) * core_period;
    target = last_window_end + fraction * length;
    while (target < $realtime + 200.0)
      target += length;
    #(target - $realtime);
  endtask

  function automatic realtime integration_end_after(realtime at);
    realtime length;
    realtime result;
    length = real'(own_frames * channels) * core_period;
    result = last_window_end;
    while (result <= at)
      result += length;
    return result;
  endfunction

  // Time of the first grid 1PPS after a moment
  function automatic realtime grid_time_after(realtime at);
    longint index;
    longint grid;
    index = pin_index + longint'((at - $realtime) / core_period);
    grid = own_shift + grid_period * ((index - own_shift) / grid_period + 1);
    return index_time(grid) + 6.0 * core_period;
  endfunction

  task automatic wait_packet_open(int words);
    realtime deadline;
    deadline = $realtime + 200_000.0;
    while (!(rx_open && rx_kind == 4'd2 && rx_words.size() >= words)) begin
      if ($realtime > deadline)
        give_up("no result packet to interrupt");
      @(posedge fmt_strobe);
    end
  endtask

  task automatic wait_word_sent(int count);
    realtime deadline;
    deadline = $realtime + 100_000.0;
    while (command_words_sent < count) begin
      if ($realtime > deadline)
        give_up("a command word was not accepted");
      @(posedge fmt_clk);
    end
  endtask

  task automatic check_all_events_seen();
    foreach (event_time[e])
      check(event_seen[e], $sformatf("no result packet covered the %s at %0.1f ns", event_name[e], event_time[e]));
  endtask

  task automatic check_sticky(int bit_number, string name);
    logic [31:0] value;
    register_read(STATUS, value);
    check(value[bit_number], $sformatf("STATUS %08h lacks %s", value, name));
    command(REG_WRITE, STATUS_CLEAR, 1'b1, 32'(1) << bit_number, DONE, "STATUS_CLEAR");
    register_read(STATUS, value);
    check(!value[bit_number], $sformatf("STATUS %08h: %s not cleared", value, name));
  endtask

  // Place a 1PPS at a frame position inside a coming integration, at least guard samples before the
  // next grid pulse and 16 after the last, and record it as an event
  task automatic misaligned_pps(int position, real fraction, longint guard, output longint index);
    int pulses;
    forever begin
      wait_inside_integration(fraction);
      index = pin_index + 8;
      index = index + ((longint'(position) - (index - own_shift) % channels) + channels) % channels;
      if ((index - own_shift) % grid_period >= 16 && grid_period - (index - own_shift) % grid_period >= guard)
        break;
      #(real'(channels) * core_period);
    end
    pulses = pps_log_index.size();
    pps_queue.push_back(index);
    while (pps_log_index.size() == pulses)
      @(posedge core_clk);
    check(pps_log_index[pps_log_index.size() - 1] == index, "the misaligned 1PPS was not the next pulse");
    add_event(pps_log_time[pps_log_time.size() - 1], INVALID_FLAG | FAULT_FLAG,
              $sformatf("1PPS at frame position %0d", position));
  endtask

  // Power-up

  // Pulse the resets twice. From a random start a reset synchronizer may already output 0, and then
  // the first pulse gives its flip-flops no falling reset edge to act on in simulation.
  task automatic power_up();
    logic [31:0] value;
    #(1.0);
    for (int pulse = 0; pulse < 2; pulse++) begin
      core_rst_n = 1'b0;
      adc_rst_n = 1'b0;
      fmt_rst_n = 1'b0;
      #(200.0);
      release_resets(1'b1, 1'b1, 1'b1);
      #(100.0);
      wait_off_edges();
    end
    repeat (4) @(posedge fmt_clk);
    judging = 1'b1;
    note("resets released");
    register_read(INFO, value);
    channels = int'(value[31:16]);
    check(channels == 128 || channels == 256, $sformatf("INFO %08h gives no valid channel count", value));
    note($sformatf("INFO %08h", value));
  endtask

  // Runs

  task automatic test_reset_core();
    int status_id;
    int sent;
    realtime deadline;
    realtime at;
    own_start(OWN_TONES);

    // Reset between the two words of a command
    note("core reset between the words of a REG_WRITE");
    sent = command_words_sent;
    send_word(-2, 1'b0, command_word(REG_WRITE, CONTROL));
    wait_word_sent(sent + 1);
    repeat (random_below(4)) @(posedge fmt_clk);
    #(random_time(FMT_PERIOD));
    assert_resets(1'b1, 1'b0, 1'b0);
    at = $realtime;
    send_word(-2, 1'b1, command_word(REG_READ, INFO));
    wait_port_closed();
    status_id = queue_command(REG_READ, STATUS, 1'b0, 32'h0);
    wait_until(at + RESET_LENGTH);
    release_resets(1'b1, 1'b0, 1'b0);
    expect_status(status_id, DONE, "REG_READ after a core reset");
    check_power_up_status("after a core reset");
    own_start(OWN_TONES);

    // Reset inside a result packet, with a word held on m_axis
    note("core reset inside a result packet");
    wait_packet_open(2 + random_below(3 * OWN_TONES));
    ready_mode = READY_LOW;
    #(random_time(40.0));
    assert_resets(1'b1, 1'b0, 1'b0);
    at = $realtime;
    wait_port_closed();
    status_id = queue_command(REG_READ, STATUS, 1'b0, 32'h0);
    wait_until(at + RESET_LENGTH);
    release_resets(1'b1, 1'b0, 1'b0);
    #(random_time(200.0));
    sent = aborted_trailers;
    ready_mode = READY_RANDOM;
    expect_status(status_id, DONE, "REG_READ after a core reset");
    check(aborted_trailers > sent, "no aborted trailer closed the interrupted result packet");
    check_power_up_status("after a core reset");
    own_start(OWN_TONES);

    // Reset inside a result packet, and again while the first word of the response that follows its
    // aborted trailer is held. The second trailer must count that one word alone.
    note("core reset inside a result packet, and another inside the response after its aborted trailer");
    wait_packet_open(2 + random_below(3 * OWN_TONES));
    ready_mode = READY_LOW;
    #(random_time(40.0));
    assert_resets(1'b1, 1'b0, 1'b0);
    #(RESET_LENGTH);
    release_resets(1'b1, 1'b0, 1'b0);
    void'(queue_command(REG_READ, STATUS, 1'b0, 32'h0));
    #(2000.0);
    sent = aborted_trailers;
    ready_credit = 2;
    ready_mode = READY_COUNT;
    deadline = $realtime + 20_000.0;
    while (!(ready_credit == 0 && offer_pending && !rx_open)) begin
      if ($realtime > deadline)
        give_up("the response after an aborted trailer was not offered");
      @(posedge fmt_clk);
    end
    check(aborted_trailers == sent + 1, "no aborted trailer closed the interrupted result packet");
    check(m_axis_tdata[31:28] == 4'd1 && !m_axis_tlast,
          $sformatf("m_axis offers %08h after the aborted trailer, not a response header", m_axis_tdata));
    assert_resets(1'b1, 1'b0, 1'b0);
    at = $realtime;
    wait_port_closed();
    status_id = queue_command(REG_READ, INFO, 1'b0, 32'h0);
    wait_until(at + RESET_LENGTH);
    release_resets(1'b1, 1'b0, 1'b0);
    ready_mode = READY_RANDOM;
    expect_status(status_id, DONE, "REG_READ after a core reset inside a response");
    check(aborted_trailers == sent + 2, "no aborted trailer closed the interrupted response");
    check_power_up_status("after a core reset");
    own_start(OWN_TONES);

    // Reset at a random moment, with a command on its way
    note("core reset at a random moment");
    gap_percent = 30;
    for (int i = 0; i < 4; i++)
      queue_filler();
    #(random_time(real'(own_frames * channels) * core_period));
    assert_resets(1'b1, 1'b0, 1'b0);
    at = $realtime;
    wait_port_closed();
    status_id = queue_command(REG_READ, STATUS, 1'b0, 32'h0);
    wait_until(at + RESET_LENGTH + random_time(50.0));
    release_resets(1'b1, 1'b0, 1'b0);
    expect_status(status_id, DONE, "REG_READ after a core reset");
    gap_percent = 0;
    check_power_up_status("after a core reset");
    own_start(OWN_TONES);
    check(core_resets == 5, "five core resets");
  endtask

  task automatic test_reset_fmt();
    logic [31:0] value;
    int status_id;
    int sent;
    int clean;
    int bin;
    int ids [$];
    own_start(OWN_TONES);

    // Reset between the two words of a command
    note("fmt reset between the words of a REG_WRITE");
    sent = command_words_sent;
    send_word(-2, 1'b0, command_word(REG_WRITE, CONTROL));
    wait_word_sent(sent + 1);
    repeat (random_below(4)) @(posedge fmt_clk);
    #(random_time(FMT_PERIOD));
    assert_resets(1'b0, 1'b0, 1'b1);
    status_id = queue_command(REG_READ, STATUS, 1'b0, 32'h0);
    #(RESET_LENGTH);
    release_resets(1'b0, 1'b0, 1'b1);
    wait_response(status_id, value[7:0], value);
    check(value[ARMED] && value[RUNNING], $sformatf("STATUS %08h: integrations stopped at an fmt reset", value));
    clean = clean_packets;
    wait_results(2, "after an fmt reset");
    check(clean_packets > clean, "no valid integration after an fmt reset");

    // Reset inside a result packet
    note("fmt reset inside a result packet");
    wait_packet_open(1 + random_below(3 * OWN_TONES + 3));
    #(random_time(FMT_PERIOD));
    assert_resets(1'b0, 1'b0, 1'b1);
    status_id = queue_command(REG_READ, STATUS, 1'b0, 32'h0);
    #(RESET_LENGTH);
    release_resets(1'b0, 1'b0, 1'b1);
    wait_response(status_id, value[7:0], value);
    check(value[ARMED] && value[RUNNING], $sformatf("STATUS %08h: integrations stopped at an fmt reset", value));
    clean = clean_packets;
    wait_results(2, "after an fmt reset");
    check(clean_packets > clean, "no valid integration after an fmt reset");

    // Reset with the result FIFO full
    note("fmt reset while m_axis_tready is held low");
    wait_packet_open(1);
    ready_mode = READY_LOW;
    #(1000.0 + random_time(500.0));
    assert_resets(1'b0, 1'b0, 1'b1);
    ready_mode = READY_RANDOM;
    #(RESET_LENGTH);
    release_resets(1'b0, 1'b0, 1'b1);
    clean = clean_packets;
    wait_results(2, "after an fmt reset");
    check(clean_packets > clean, "no valid integration after an fmt reset");

    // Reset at a random moment, with commands on their way
    note("fmt reset at a random moment");
    gap_percent = 30;
    for (int i = 0; i < 4; i++)
      queue_filler();
    #(random_time(500.0));
    assert_resets(1'b0, 1'b0, 1'b1);
    status_id = queue_command(REG_READ, STATUS, 1'b0, 32'h0);
    #(RESET_LENGTH + random_time(50.0));
    release_resets(1'b0, 1'b0, 1'b1);
    wait_response(status_id, value[7:0], value);
    gap_percent = 0;
    clean = clean_packets;
    wait_results(2, "after an fmt reset");
    check(clean_packets > clean, "no valid integration after an fmt reset");

    // Reset while the configuration drops the words of a packet that is too long
    note("fmt reset while a long command packet is dropped");
    sent = command_words_sent;
    send_word(-2, 1'b0, command_word(REG_WRITE, CONTROL));
    send_word(-2, 1'b0, 32'h0000_0001);
    send_word(-2, 1'b0, 32'h0000_0001);
    wait_word_sent(sent + 3);
    repeat (20) @(posedge fmt_clk);
    assert_resets(1'b0, 1'b0, 1'b1);
    status_id = queue_command(REG_READ, CONTROL, 1'b0, 32'h0);
    #(RESET_LENGTH);
    release_resets(1'b0, 1'b0, 1'b1);
    wait_response(status_id, value[7:0], value);
    check(value == 32'h0, $sformatf("CONTROL %08h after an abandoned REG_WRITE", value));

    // Reset while a finished integration waits behind responses that fill the result FIFO
    note("fmt reset while a result packet waits behind a full result FIFO");
    sent = result_packets;
    while (result_packets == sent)
      @(posedge fmt_clk);
    ready_mode = READY_LOW;
    for (int i = 0; i < 9; i++)
      queue_filler();
    #(integration_end_after($realtime) - $realtime + epoch_delay + 1000.0);
    assert_resets(1'b0, 1'b0, 1'b1);
    ready_mode = READY_RANDOM;
    #(RESET_LENGTH);
    release_resets(1'b0, 1'b0, 1'b1);
    clean = clean_packets;
    wait_results(2, "after an fmt reset");
    check(clean_packets > clean, "no valid integration after an fmt reset");

    // Reset inside long packets, where slot reads are usually in flight
    note("80 tones, then fmt resets inside their result packets");
    command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP");
    wait_idle("after STOP");
    ids.delete();
    for (int k = 0; own_tone_count < MAX_TONES; k++) begin
      bin = (5 + 11 * k) % channels;
      if (!tone_table[bin][31]) begin
        tone_table[bin] = 32'h8000_0000;
        ids.push_back(queue_command(TONE_WRITE, 16'(bin), 1'b1, 32'h8000_0000));
        update_slots();
      end
    end
    foreach (ids[i])
      expect_status(ids[i], DONE, "enabling 80 tones");
    compute_reference();
    own_arm(0);
    wait_results(2, "80 tones");
    for (int i = 0; i < 3; i++) begin
      wait_packet_open(8 + random_below(3 * MAX_TONES - 8));
      #(random_time(FMT_PERIOD));
      assert_resets(1'b0, 1'b0, 1'b1);
      #(RESET_LENGTH);
      release_resets(1'b0, 1'b0, 1'b1);
      clean = clean_packets;
      wait_results(2, "after an fmt reset");
      check(clean_packets > clean, "no valid integration after an fmt reset");
    end
    check(fmt_resets == 9, "nine fmt resets");
  endtask

  task automatic test_reset_adc();
    realtime at;
    longint  index;
    own_start(OWN_TONES);

    // adc_rst_n in the middle of an integration
    note("adc reset inside an integration");
    wait_inside_integration(0.5);
    at = $realtime;
    reset_pulse(1'b0, 1'b1, 1'b0);
    add_event(at + 10.0 * core_period, INVALID_FLAG | RESTART_FLAG, "adc reset");
    clean_after = grid_time_after($realtime + real'(channels) * core_period) + 4.0 * real'(channels) * core_period;
    wait_clean_after(clean_after, "adc reset");
    check_sticky(RECENTRED, "recentred");

    // adc_clk stopped for 12 cycles
    note("adc_clk stopped for 12 cycles");
    wait_inside_integration(0.5);
    at = $realtime;
    adc_skip = 12;
    add_event(at + 14.0 * core_period, INVALID_FLAG | RESTART_FLAG, "adc_clk stop");
    #(14.0 * core_period);
    clean_after = grid_time_after($realtime + real'(channels) * core_period) + 4.0 * real'(channels) * core_period;
    wait_clean_after(clean_after, "adc_clk stop");
    check_sticky(RECENTRED, "recentred");

    // adc_rst_n at a random point of an integration
    note("adc reset at a random moment");
    wait_inside_integration(0.35 + 0.3 * random_time(1.0));
    at = $realtime;
    reset_pulse(1'b0, 1'b1, 1'b0);
    add_event(at + 10.0 * core_period, INVALID_FLAG | RESTART_FLAG, "adc reset");
    clean_after = grid_time_after($realtime + real'(channels) * core_period) + 4.0 * real'(channels) * core_period;
    wait_clean_after(clean_after, "adc reset");
    check_sticky(RECENTRED, "recentred");

    // A 1PPS off the grid realigns the second frame of an integration, and an adc reset then cuts the
    // realigned frame near its end. The reset is swept over three cycles so that one attempt drops
    // exactly the last sample of that frame, and the integration must report both events.
    for (int attempt = -1; attempt <= 1; attempt++) begin
      note($sformatf("misaligned 1PPS, then an adc reset near the end of its frame (attempt %0d)", attempt));
      misaligned_pps(37, 0.27, 2 * channels + 32, index);
      while (pin_index <= index + longint'(channels))
        @(adc_edge);
      at = read_port_time(index + longint'(channels) - 2) - 1.5 * core_period + real'(attempt) * core_period;
      #(at - $realtime);
      reset_pulse(1'b0, 1'b1, 1'b0);
      add_event(at + 10.0 * core_period, INVALID_FLAG | RESTART_FLAG, "adc reset");
      clean_after = grid_time_after($realtime + real'(channels) * core_period) + 4.0 * real'(channels) * core_period;
      wait_clean_after(clean_after, "misaligned 1PPS and adc reset");
    end
    check_sticky(RECENTRED, "recentred");
    check_sticky(ALIGN_FAULT, "align_fault");
    check_all_events_seen();
  endtask

  task automatic test_reset_all();
    int sent;
    own_start(OWN_TONES);
    note("every reset together inside a command and a result packet");
    gap_percent = 0;
    wait_packet_open(1 + random_below(3 * OWN_TONES));
    sent = command_words_sent;
    send_word(-2, 1'b0, command_word(TONE_WRITE, 16'd9));
    wait_word_sent(sent + 1);
    #(random_time(FMT_PERIOD));
    assert_resets(1'b1, 1'b1, 1'b1);
    #(RESET_LENGTH);
    release_resets(1'b1, 1'b1, 1'b1);
    own_active = 1'b0;
    grid_on = 1'b0;
    check_power_up_status("after every reset");
    play_case(replay_case, 1'b0);
  endtask

  // Reset sweeps

  localparam realtime SWEEP_STEP = 4.1;

  realtime     sweep_span = 0;
  int          sweep_ids [$];

  // Send fillers around a REG_WRITE of CONTROL and return at the edge that takes its data word
  task automatic sweep_burst(output int write_id, output logic [31:0] written);
    int sent;
    while (send_queue.size() > 0 || open_packet)
      @(posedge fmt_clk);
    written = control_value ^ 32'h1;
    sent = command_words_sent;
    for (int i = 0; i < 3; i++)
      queue_filler();
    write_id = queue_command(REG_WRITE, CONTROL, 1'b1, written);
    for (int i = 0; i < 3; i++)
      queue_filler();
    wait_word_sent(sent + 5);
  endtask

  // Time from the data word of the burst's REG_WRITE to the end of its response
  task automatic sweep_calibrate();
    logic [7:0]  status;
    logic [31:0] value;
    logic [31:0] written;
    realtime     start;
    int          write_id;
    sweep_burst(write_id, written);
    start = $realtime;
    wait_response(write_id, status, value);
    check(status == DONE, $sformatf("REG_WRITE CONTROL: status %0d", status));
    control_value = written;
    sweep_span = response_time[write_id] - start;
    note($sformatf("a REG_WRITE's response ends %0.1f ns after its data word, with 3 fillers on each side",
                   sweep_span));
  endtask

  // Queue the register reads, or only a filler ahead of a second reset, whose response cannot be
  // mistaken for that of a later read
  task automatic queue_sweep_reads(bit last);
    wait_port_closed();
    if (!last) begin
      queue_filler();
      return;
    end
    sweep_ids.delete();
    sweep_ids.push_back(queue_command(REG_READ, STATUS, 1'b0, 32'h0));
    sweep_ids.push_back(queue_command(REG_READ, INTEGRATION_FRAMES, 1'b0, 32'h0));
    sweep_ids.push_back(queue_command(REG_READ, CONTROL, 1'b0, 32'h0));
  endtask

  // One or two resets of minimum length while a burst crosses the clocks. The first starts at an offset
  // from the edge that took the REG_WRITE's data word, the second at an offset from the first release.
  // Register reads wait at s_axis through the resets, so that a word is offered in the first cycle
  // after each.
  task automatic sweep_point(bit core, bit adc, bit fmt, realtime offset, bit core_again, bit fmt_again,
                             realtime again_offset);
    logic [7:0]  status [3];
    logic [31:0] value [3];
    logic [31:0] written;
    int          write_id;
    bit          answered;
    realtime     at;
    sweep_burst(write_id, written);
    #(offset);
    assert_resets(core, adc, fmt);
    at = $realtime;
    queue_sweep_reads(!core_again && !fmt_again);
    wait_until(at + RESET_LENGTH);
    release_resets(core, adc, fmt);
    if (core_again || fmt_again) begin
      #(again_offset);
      assert_resets(core_again, 1'b0, fmt_again);
      at = $realtime;
      queue_sweep_reads(1'b1);
      wait_until(at + RESET_LENGTH);
      release_resets(core_again, 1'b0, fmt_again);
    end
    foreach (sweep_ids[i])
      wait_response(sweep_ids[i], status[i], value[i]);
    check(status[0] == DONE && status[1] == DONE && status[2] == DONE, "register reads after a reset were refused");
    answered = response_seen.exists(write_id) && response_status[write_id] == DONE;

    // A core reset leaves the registers as after power-up, and no command from before it runs later
    if (core || core_again) begin
      check(value[0][2:0] == 3'b000 && value[0][COEF_WRITTEN] == 1'b0 && value[0][TONE_CLEARED] == 1'b1
            && value[0][15:5] == 11'd0, $sformatf("STATUS %08h after a core reset", value[0]));
      check(value[1] == FRAMES_RESET_VALUE, $sformatf("INTEGRATION_FRAMES %0d after a core reset", value[1]));
      check(value[2] == 32'h0, $sformatf("CONTROL %08h after a core reset: a REG_WRITE from before it ran", value[2]));
      control_value = 32'h0;

    // An fmt reset alone runs the REG_WRITE once or loses it, and a response means that it ran
    end else begin
      check(value[2] == control_value || value[2] == written,
            $sformatf("CONTROL %08h after an fmt reset, neither %08h nor %08h", value[2], control_value, written));
      check(!answered || value[2] == written,
            $sformatf("CONTROL %08h after an fmt reset, though the REG_WRITE of %08h was answered", value[2], written));
      control_value = value[2];
    end
  endtask

  // A core reset after the command word of a REG_WRITE whose data word is sent only once s_axis has
  // closed. The receiver must drop that word, which would otherwise decode as an unknown command.
  task automatic sweep_cut_point(realtime offset);
    logic [7:0]  status;
    logic [31:0] value;
    int          sent;
    int          read_id;
    realtime     at;
    while (send_queue.size() > 0 || open_packet)
      @(posedge fmt_clk);
    sent = command_words_sent;
    queue_filler();
    send_word(-2, 1'b0, command_word(REG_WRITE, INTEGRATION_FRAMES));
    wait_word_sent(sent + 2);
    #(offset);
    assert_resets(1'b1, 1'b0, 1'b0);
    at = $realtime;
    wait_port_closed();
    send_word(-2, 1'b1, 32'h0000_0001);
    read_id = queue_command(REG_READ, INTEGRATION_FRAMES, 1'b0, 32'h0);
    wait_until(at + RESET_LENGTH);
    release_resets(1'b1, 1'b0, 1'b0);
    wait_response(read_id, status, value);
    check(status == DONE && value == FRAMES_RESET_VALUE,
          $sformatf("INTEGRATION_FRAMES %0d (status %0d) after a core reset inside a REG_WRITE", value, status));
  endtask

  // Each reset, core and fmt together, and all three, swept in steps of 4.1 ns across a command and
  // its response crossing the clocks
  task automatic test_reset_sweep();
    bit      core;
    bit      adc;
    bit      fmt;
    int      points;
    realtime step;
    ready_mode = READY_HIGH;
    gap_percent = 0;
    sweep_calibrate();
    for (int kind = 0; kind < 4; kind++) begin
      core = kind != 1;
      fmt = kind != 0;
      adc = kind == 3;
      step = kind == 3 ? 4.0 * SWEEP_STEP : SWEEP_STEP;
      worst_recovery = '{0.0, 0.0, 0.0};
      points = 0;
      for (realtime offset = 0.0; offset < sweep_span + FMT_PERIOD; offset += step) begin
        sweep_point(core, adc, fmt, offset, 1'b0, 1'b0, 0.0);
        points++;
      end
      note($sformatf("swept %0d %s resets over %0.0f ns, s_axis_tready back within %0.1f ns, %0d command words taken after core_rst_n fell",
                     points, reset_names(core, adc, fmt), sweep_span + FMT_PERIOD,
                     worst_recovery[core && fmt ? 2 : core ? 0 : 1], words_after_fall));
      words_after_fall = 0;

      // Cut a packet, and send its last word once the port has closed
      if (kind == 0) begin
        points = 0;
        for (realtime offset = 0.0; offset < 6.0 * FMT_PERIOD; offset += 3.0 * SWEEP_STEP) begin
          sweep_cut_point(offset);
          points++;
        end
        note($sformatf("swept %0d core resets between the words of a REG_WRITE", points));
      end
    end
    ready_mode = READY_RANDOM;
    check_power_up_status("after the sweep");
    own_start(OWN_TONES);
  endtask

  // A second reset while the handshake of the first one runs, swept over the cycles after the first
  // release, for each pair of core and fmt resets
  task automatic test_reset_again();
    bit      first_core;
    bit      second_core;
    int      points;
    realtime longest;
    ready_mode = READY_HIGH;
    gap_percent = 0;
    if (sweep_span == 0.0)
      sweep_calibrate();
    for (int pair = 0; pair < 4; pair++) begin
      first_core = pair < 2;
      second_core = pair == 0 || pair == 3;
      worst_recovery = '{0.0, 0.0, 0.0};
      points = 0;
      for (realtime delay = 0.0; delay < BOTH_RECOVERY + FMT_PERIOD; delay += 5.0 * SWEEP_STEP) begin
        sweep_point(first_core, 1'b0, !first_core, random_time(sweep_span), second_core, !second_core, delay);
        points++;
      end
      longest = 0.0;
      foreach (worst_recovery[k])
        if (worst_recovery[k] > longest)
          longest = worst_recovery[k];
      note($sformatf("swept %0d %s resets over the handshake of a %s reset, s_axis_tready back within %0.1f ns",
                     points, reset_names(second_core, 1'b0, !second_core), reset_names(first_core, 1'b0, !first_core),
                     longest));
    end
    ready_mode = READY_RANDOM;
    check_power_up_status("after the resets during handshakes");
    own_start(OWN_TONES);
  endtask

  // fmt resets swept over the words of a result packet while integrations run, then a few core resets
  task automatic test_reset_sweep_results();
    logic [31:0] value;
    int          status_id;
    int          clean;
    int          aborted;
    realtime     at;
    own_start(OWN_TONES);
    ready_mode = READY_HIGH;
    for (int step = 0; step < 20; step++) begin
      wait_packet_open(1);
      wait_until(rx_start_time + real'(step) * 1.3 * FMT_PERIOD);
      assert_resets(1'b0, 1'b0, 1'b1);
      status_id = queue_command(REG_READ, STATUS, 1'b0, 32'h0);
      #(RESET_LENGTH);
      release_resets(1'b0, 1'b0, 1'b1);
      wait_response(status_id, value[7:0], value);
      check(value[ARMED] && value[RUNNING], $sformatf("STATUS %08h: integrations stopped at an fmt reset", value));
      clean = clean_packets;
      wait_results(1, "after an fmt reset");
      check(clean_packets > clean, "the integration after an fmt reset in a result packet is not valid");
    end
    note($sformatf("swept 20 fmt resets over %0.0f ns of result packets", 19.0 * 1.3 * FMT_PERIOD));

    for (int step = 0; step < 4; step++) begin
      if (step > 0)
        own_start(OWN_TONES);
      wait_packet_open(1);
      wait_until(rx_start_time + real'(step) * 1.3 * FMT_PERIOD);
      aborted = aborted_trailers;
      assert_resets(1'b1, 1'b0, 1'b0);
      at = $realtime;
      wait_port_closed();
      status_id = queue_command(REG_READ, STATUS, 1'b0, 32'h0);
      wait_until(at + RESET_LENGTH);
      release_resets(1'b1, 1'b0, 1'b0);
      wait_response(status_id, value[7:0], value);
      check(aborted_trailers == aborted + 1, "no aborted trailer closed the result packet cut by a core reset");
      check_power_up_status("after a core reset in a result packet");
    end
    note($sformatf("swept 4 core resets over %0.0f ns of result packets", 3.0 * 1.3 * FMT_PERIOD));
    ready_mode = READY_RANDOM;
    own_start(OWN_TONES);
  endtask

  // adc resets swept over the phases of the samples crossing into core_clk and over the four frames of
  // an integration, then a second adc reset in 20 ns steps over the buffer handshake, so that one falls
  // while the core side fills. A reset in the first frame also cuts the last frame of the integration
  // before. Commands keep flowing and must all be answered.
  task automatic test_reset_sweep_adc();
    realtime length;
    realtime fraction;
    realtime start;
    realtime at;
    string   name;
    int      cut;
    own_start(OWN_TONES);
    length = real'(own_frames * channels) * core_period;
    gap_percent = 70;
    for (int step = 0; step < 26; step++) begin
      fraction = 0.1 + 0.25 * real'(step % 4);
      name = step < 12 ? "adc reset" : "second adc reset";
      wait_inside_integration(fraction);
      start = $realtime - fraction * length;
      @(adc_edge);
      #(real'(step) * 0.3 * core_period);
      stream_fill = 1'b1;
      assert_resets(1'b0, 1'b1, 1'b0);
      at = $realtime;
      #(RESET_LENGTH);
      release_resets(1'b0, 1'b1, 1'b0);
      if (step >= 12) begin
        #(real'(step - 12) * 20.0);
        assert_resets(1'b0, 1'b1, 1'b0);
        #(RESET_LENGTH);
        release_resets(1'b0, 1'b1, 1'b0);
      end
      stream_fill = 1'b0;
      cut = cut_start.size();
      if (step % 4 == 0)
        add_cut(start - length, RESTART_FLAG, $sformatf("%s in a first frame", name));
      else
        add_event(at + 3.0 * core_period, INVALID_FLAG | RESTART_FLAG, $sformatf("%s in frame %0d", name, step % 4));
      clean_after = grid_time_after($realtime + real'(channels) * core_period) + 4.0 * real'(channels) * core_period;
      wait_clean_after(clean_after, name);
      if (step % 4 == 0) begin
        check(cut_sequence[cut] >= 0, $sformatf("no result for the integration cut by the %s", name));
        check(cut_next_seen[cut], $sformatf("no result for the integration holding the %s", name));
      end
    end
    note("swept 12 adc resets over 3.3 cycles and every frame, and 14 second adc resets over 260 ns of the handshake");
    gap_percent = 0;
    check_sticky(RECENTRED, "recentred");
    check_all_events_seen();
  endtask

  task automatic test_overrun();
    int packets;
    int ids [$];
    own_start(OWN_TONES);
    note("m_axis_tready held low across two integrations");
    packets = result_packets;
    while (result_packets == packets)
      @(posedge fmt_clk);
    overrun_allowed = 1'b1;
    ready_mode = READY_LOW;
    #(2.5 * real'(own_frames * channels) * core_period);
    ready_mode = READY_RANDOM;
    wait_results(3, "after the overrun");
    check(overrun_trailers >= 1, "no overrun trailer after m_axis_tready was held low");
    check(max_dropped >= 1, "no header counted the dropped integrations");
    overrun_allowed = 1'b0;
    check_sticky(OVERRUN, "overrun");
    packets = clean_packets;
    wait_results(2, "after the overrun");
    check(clean_packets > packets, "no valid integration after the overrun");

    // Responses fill the result FIFO at a packet boundary, so the packets that follow cannot start.
    // Ten responses leave one waiting, and nine fill the FIFO and both stream registers exactly.
    overrun_allowed = 1'b1;
    for (int fillers = 10; fillers >= 9; fillers--) begin
      note($sformatf("m_axis_tready held low behind %0d responses", fillers));
      packets = result_packets;
      while (result_packets == packets)
        @(posedge fmt_clk);
      ready_mode = READY_LOW;
      ids.delete();
      for (int i = 0; i < fillers; i++) begin
        queue_filler();
        ids.push_back(next_command_id - 1);
      end
      if (fillers == 10) begin
        #(3.0 * real'(own_frames * channels) * core_period);
      end else begin
        // Hold long enough for the dropped count to saturate
        #(258.0 * real'(own_frames * channels) * core_period);
        saturated_drop = 1'b1;
      end
      ready_mode = READY_RANDOM;
      foreach (ids[i])
        expect_status(ids[i], BAD_ADDRESS, "filler response held behind m_axis_tready");
      wait_results(2, "after m_axis_tready was released");
      check(!saturated_drop, "no header after the long hold");
      check_sticky(OVERRUN, "overrun");
      packets = clean_packets;
      wait_results(2, "after the responses");
      check(clean_packets > packets, "no valid integration after the responses");
    end
    overrun_allowed = 1'b0;
    check(max_dropped == 255, $sformatf("the dropped count reached %0d, not 255", max_dropped));
  endtask

  // A table access in each phase of stopping is refused, or accepted once the block is idle
  task automatic test_tables();
    logic [31:0] value;
    logic [7:0]  status;
    realtime     finish;
    int          ids [3];
    int          places [3];
    logic [31:0] words [3];
    int          spare;
    int          count;
    int          enables [$];

    // Registers at power-up
    check_power_up_status("at power-up");
    register_read(INFO, value);
    channels = int'(value[31:16]);
    register_read(STATUS_CLEAR, value);
    check(value == 32'h0, $sformatf("STATUS_CLEAR reads %08h", value));
    command(REG_WRITE, INTEGRATION_FRAMES, 1'b1, 32'(512 / channels - 1), BAD_VALUE, "INTEGRATION_FRAMES below the minimum");
    command(REG_WRITE, INTEGRATION_FRAMES, 1'b1, 32'h0, BAD_VALUE, "INTEGRATION_FRAMES of 0");
    register_read(INTEGRATION_FRAMES, value);
    check(value == FRAMES_RESET_VALUE, $sformatf("INTEGRATION_FRAMES %0d after refused writes", value));
    command(REG_WRITE, INTEGRATION_FRAMES, 1'b1, 32'h5a00_0000 | 32'(512 / channels), DONE,
            "INTEGRATION_FRAMES at the minimum, with bits 31:24 set");
    register_read(INTEGRATION_FRAMES, value);
    check(value == 512 / channels, $sformatf("INTEGRATION_FRAMES %0d", value));

    // Status codes
    command(4'd0, 16'h0010, 1'b0, 32'h0, UNKNOWN_CODE, "command code 0");
    command(4'd12, 16'h0000, 1'b0, 32'h0, UNKNOWN_CODE, "command code 12");
    command(REG_WRITE, CONTROL, 1'b0, 32'h0, WRONG_LENGTH, "REG_WRITE without data");
    command(REG_READ, CONTROL, 1'b1, 32'h5a5a_5a5a, WRONG_LENGTH, "REG_READ with data");
    command(REG_READ, 16'd5, 1'b0, 32'h0, BAD_ADDRESS, "REG_READ of address 5");
    command(REG_WRITE, STATUS, 1'b1, 32'h1, BAD_ADDRESS, "REG_WRITE of STATUS");
    command(REG_WRITE, INFO, 1'b1, 32'h1, BAD_ADDRESS, "REG_WRITE of INFO");
    command(TONE_WRITE, 16'(channels), 1'b1, 32'h8000_0000, BAD_ADDRESS, "TONE_WRITE past the table");
    command(COEF_READ, 16'(channels), 1'b0, 32'h0, BAD_ADDRESS, "COEF_READ past the table");

    // Packets longer than their command, dropped through tlast
    note("packets of three words and more");
    expect_status(queue_packet(REG_WRITE, CONTROL, 2, 32'h1), WRONG_LENGTH, "REG_WRITE with two data words");
    expect_status(queue_packet(REG_WRITE, INTEGRATION_FRAMES, 3, 32'h40), WRONG_LENGTH,
                  "REG_WRITE with three data words");
    expect_status(queue_packet(ARM, 16'h0, 4, 32'h0), WRONG_LENGTH, "ARM with four data words");
    expect_status(queue_packet(4'd9, 16'h0001, 1, 32'h0), UNKNOWN_CODE, "command code 9 with a data word");
    expect_status(queue_packet(4'd15, 16'h0002, 3, 32'h0), UNKNOWN_CODE, "command code 15 with three data words");
    register_read(CONTROL, value);
    check(value == 32'h0, $sformatf("CONTROL %08h after a refused write", value));
    register_read(INTEGRATION_FRAMES, value);
    check(value == 512 / channels, $sformatf("INTEGRATION_FRAMES %0d after a refused write", value));
    register_read(STATUS, value);
    check(!value[ARMED] && !value[BUSY], $sformatf("STATUS %08h after a refused ARM", value));

    // ARM before the coefficients are written, then STOP while waiting for the 1PPS
    note("ARM, then STOP before an integration starts");
    command(ARM, 16'h0, 1'b0, 32'h0, DONE, "ARM before the coefficients are written");
    register_read(STATUS, value);
    check(value[ARMED] && !value[RUNNING] && value[BUSY], $sformatf("STATUS %08h after ARM", value));
    command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP while armed and waiting");
    register_read(STATUS, value);
    check(!value[ARMED] && !value[BUSY], $sformatf("STATUS %08h after STOP while waiting", value));
    count = result_packets;
    grid_period = 6 * longint'(channels);
    void'(enable_grid(0));
    #(real'(3 * grid_period) * core_period);
    grid_on = 1'b0;
    check(result_packets == count, "an integration ran after STOP disarmed the block");

    // Integrations with no tone enabled give packets of five words
    note("integrations with no tone enabled");
    choose_tones(0);
    update_slots();
    own_frames = 512 / channels;
    own_arm(0);
    wait_results(3, "no tones");
    check(rx_words.size() == 5 && rx_words[2] == 32'h0,
          $sformatf("last packet with no tones: %0d words, %0d accumulator writes", rx_words.size(), rx_words[2]));
    command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP with no tones");
    wait_idle("after STOP with no tones");

    // Readback while idle
    own_setup(OWN_TONES);
    spare = 0;
    while (tone_table[spare][31])
      spare++;
    register_read(STATUS, value);
    check(value[COEF_WRITTEN], "coef_written not set");
    ids[0] = queue_command(COEF_READ, 16'd5, 1'b0, 32'h0);
    ids[1] = queue_command(TONE_READ, 16'(slot_bin[0]), 1'b0, 32'h0);
    ids[2] = queue_command(TONE_READ, 16'(spare), 1'b0, 32'h0);
    wait_response(ids[0], status, value);
    check(status == DONE && value == coefficient[5], $sformatf("COEF_READ 5: status %0d, %08h", status, value));
    wait_response(ids[1], status, value);
    check(status == DONE && value == 32'h8000_0000, $sformatf("TONE_READ: status %0d, %08h", status, value));
    wait_response(ids[2], status, value);
    check(status == DONE && value == 32'h0, $sformatf("TONE_READ of a disabled bin: status %0d, %08h", status, value));

    // Tables locked while integrations run
    own_arm(0);
    wait_results(1, "first integration");
    note("table accesses while integrations run");
    command(TONE_WRITE, 16'(spare), 1'b1, 32'h8000_0000, NOT_IDLE, "TONE_WRITE while running");
    command(COEF_WRITE, 16'd5, 1'b1, 32'h0101_0101, NOT_IDLE, "COEF_WRITE while running");
    command(TONE_READ, 16'(spare), 1'b0, 32'h0, NOT_IDLE, "TONE_READ while running");
    command(COEF_READ, 16'd5, 1'b0, 32'h0, NOT_IDLE, "COEF_READ while running");
    register_read(STATUS, value);
    check(value[BUSY] && value[ARMED] && value[RUNNING], $sformatf("STATUS %08h while running", value));

    // Sample the buffer write pointer on the falling edge for a while
    note("CONTROL.sync_edge set while integrations run");
    command(REG_WRITE, CONTROL, 1'b1, 32'h1, DONE, "setting CONTROL.sync_edge");
    register_read(CONTROL, value);
    check(value == 32'h1, $sformatf("CONTROL %08h after setting sync_edge", value));
    count = clean_packets;
    wait_results(2, "sync_edge at 1");
    check(clean_packets > count, "no valid integration with sync_edge at 1");
    command(REG_WRITE, CONTROL, 1'b1, 32'hffff_fffe, DONE, "clearing CONTROL.sync_edge");
    register_read(CONTROL, value);
    check(value == 32'h0, $sformatf("CONTROL %08h after clearing sync_edge", value));

    // STOP, then a write while the last integration runs, drains and is read out
    wait_inside_integration(0.6);
    finish = integration_end_after($realtime);
    note("STOP and table writes while stopping");
    command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP");
    count = result_packets;
    places[0] = slot_bin[1];
    words[0] = 32'h8000_0005;
    ids[0] = queue_command(TONE_WRITE, 16'(places[0]), 1'b1, words[0]);
    #(finish - $realtime - 200.0);
    ready_mode = READY_LOW;
    #(200.0 + 30.0 * core_period);
    places[1] = spare;
    words[1] = 32'h8000_0000;
    ids[1] = queue_command(TONE_WRITE, 16'(places[1]), 1'b1, words[1]);
    #(real'(channels + 100) * core_period);
    places[2] = 7;
    words[2] = 32'h7f01_0203;
    ids[2] = queue_command(COEF_WRITE, 16'(places[2]), 1'b1, words[2]);
    #(2000.0);
    ready_mode = READY_RANDOM;
    for (int i = 0; i < 3; i++)
      wait_response(ids[i], status, value);
    wait_idle("after STOP");
    check(result_packets == count + 1, $sformatf("%0d result packets after STOP, expected 1", result_packets - count));

    // An accepted write must have waited for the last result word
    for (int i = 0; i < 3; i++) begin
      status = response_status[ids[i]];
      check(status == NOT_IDLE || (status == DONE && response_time[ids[i]] > last_trailer_time),
            $sformatf("table write %0d while stopping: status %0d", i, status));
      if (status == DONE) begin
        note($sformatf("table write %0d while stopping was held until idle", i));
        if (i < 2)
          tone_table[places[i]] = words[i];
        else
          coefficient[places[i]] = words[i];
      end
    end
    command(TONE_READ, 16'(places[0]), 1'b0, 32'h0, DONE, "TONE_READ when idle");
    check(response_data[next_command_id - 1] == tone_table[places[0]],
          $sformatf("TONE_READ %0d gives %08h", places[0], response_data[next_command_id - 1]));
    command(TONE_READ, 16'(places[1]), 1'b0, 32'h0, DONE, "TONE_READ when idle");
    check(response_data[next_command_id - 1] == tone_table[places[1]],
          $sformatf("TONE_READ %0d gives %08h", places[1], response_data[next_command_id - 1]));
    command(COEF_READ, 16'(places[2]), 1'b0, 32'h0, DONE, "COEF_READ when idle");
    check(response_data[next_command_id - 1] == coefficient[places[2]],
          $sformatf("COEF_READ %0d gives %08h", places[2], response_data[next_command_id - 1]));

    // Idle: accepted
    note("table writes when idle");
    command(TONE_WRITE, 16'(places[0]), 1'b1, 32'h8000_0000, DONE, "TONE_WRITE when idle");
    tone_table[places[0]] = 32'h8000_0000;
    command(COEF_WRITE, 16'(places[2]), 1'b1, coefficient[places[2] + 1], DONE, "COEF_WRITE when idle");
    coefficient[places[2]] = coefficient[places[2] + 1];

    // The 81st tone
    note("enabling 80 tones, then an 81st");
    count = 0;
    for (int b = 0; b < channels; b++)
      count += tone_table[b][31];
    enables.delete();
    for (int k = 0; count < MAX_TONES; k++) begin
      spare = (5 + 11 * k) % channels;
      if (!tone_table[spare][31]) begin
        tone_table[spare] = 32'h8000_0000;
        enables.push_back(queue_command(TONE_WRITE, 16'(spare), 1'b1, 32'h8000_0000));
        count++;
      end
    end
    foreach (enables[i])
      expect_status(enables[i], DONE, "enabling up to 80 tones");
    register_read(STATUS, value);
    check(int'(value[15:8]) == MAX_TONES, $sformatf("STATUS %08h after enabling 80 tones", value));
    spare = 0;
    while (tone_table[spare][31])
      spare++;
    command(TONE_WRITE, 16'(spare), 1'b1, 32'h8000_0000, TOO_MANY_TONES, "81st tone");
    command(TONE_WRITE, 16'(spare), 1'b1, 32'h0000_1234, DONE, "disabled word with 80 tones");
    tone_table[spare] = 32'h0000_1234;
    command(TONE_READ, 16'(spare), 1'b0, 32'h0, DONE, "TONE_READ of the refused bin");
    check(response_data[next_command_id - 1] == 32'h0000_1234,
          $sformatf("refused bin reads %08h", response_data[next_command_id - 1]));
    command(TONE_WRITE, 16'(slot_bin[0]), 1'b1, 32'h8000_0000, DONE, "rewriting an enabled tone");
    register_read(STATUS, value);
    check(int'(value[15:8]) == MAX_TONES, $sformatf("STATUS %08h after rewriting an enabled tone", value));

    // Back-to-back integrations of the minimum length with 80 tones
    note("80 tones at the minimum integration length");
    tone_table[spare] = 32'h0;
    command(TONE_WRITE, 16'(spare), 1'b1, 32'h0, DONE, "clearing the refused bin");
    update_slots();
    compute_reference();
    count = clean_packets;
    own_arm(0);
    wait_results(4, "80 tones");
    check(clean_packets >= count + 3, "valid back-to-back integrations with 80 tones");
    command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP");
    wait_idle("after the 80-tone STOP");

    // Sweep the sine table with 80 rotating tones over whole 1PPS periods
    note("80 tones stepping through the sine table");
    sweep_increments();
    enables.delete();
    foreach (slot_bin[s])
      enables.push_back(queue_command(TONE_WRITE, 16'(slot_bin[s]), 1'b1, tone_table[slot_bin[s]]));
    enables.push_back(queue_command(REG_WRITE, INTEGRATION_FRAMES, 1'b1, 32'(grid_period / longint'(channels))));
    foreach (enables[i])
      expect_status(enables[i], DONE, "rotating tone write");
    register_read(STATUS, value);
    check(int'(value[15:8]) == MAX_TONES, $sformatf("STATUS %08h after rewriting the increments", value));
    command(TONE_READ, 16'(slot_bin[MAX_TONES - 1]), 1'b0, 32'h0, DONE, "TONE_READ of a rotating tone");
    check(response_data[next_command_id - 1] == tone_table[slot_bin[MAX_TONES - 1]],
          $sformatf("TONE_READ gives %08h", response_data[next_command_id - 1]));
    own_frames = int'(grid_period / longint'(channels));
    compute_reference();
    count = clean_packets;
    own_arm(0);
    wait_results(3, "rotating tones");
    check(clean_packets >= count + 2, "valid integrations with rotating tones");
    command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP");
    wait_idle("after the last STOP");
  endtask

  // Give each enabled tone a whole number of sine-table steps per frame, so that the frames of one
  // 1PPS period reach every table address, plus a remainder too small to move the rounded index
  function automatic void sweep_increments();
    bit reached [256];
    int marked [256];
    int frames;
    int best;
    int best_gain;
    int gain;
    int address;
    frames = int'(grid_period / longint'(channels));
    foreach (reached[a]) begin
      reached[a] = 1'b0;
      marked[a] = -1;
    end
    reached[0] = 1'b1;
    foreach (slot_bin[s]) begin
      best = 1;
      best_gain = -1;
      for (int step = 1; step < 1024; step++) begin
        gain = 0;
        for (int c = 1; c < frames; c++) begin
          address = (c * step) % 256;
          if (!reached[address] && marked[address] != s * 1024 + step) begin
            marked[address] = s * 1024 + step;
            gain++;
          end
        end
        if (gain > best_gain) begin
          best_gain = gain;
          best = step;
        end
      end
      for (int c = 1; c < frames; c++)
        reached[(c * best) % 256] = 1'b1;
      tone_table[slot_bin[s]] = 32'h8000_0000 | (32'(best) << 21) | (32'(s) * 32'h0000_0a3d);
    end
    address = 0;
    foreach (reached[a])
      address += reached[a];
    note($sformatf("the rotating tones reach %0d of 256 sine-table addresses", address));
  endfunction

  task automatic test_misaligned_pps();
    longint index;
    logic [31:0] value;
    own_start(OWN_TONES);

    // A 1PPS off the frame grid while integrations run, kept clear of the grid pulses
    note("1PPS 37 samples off a frame boundary");
    misaligned_pps(37, 0.45, 16, index);
    clean_after = grid_time_after($realtime) + 4.0 * real'(channels) * core_period;
    wait_clean_after(clean_after, "misaligned 1PPS");
    check_all_events_seen();
    check_sticky(ALIGN_FAULT, "align_fault");

    // First 1PPS after arming at frame position 37. Bin CHANNELS / 2 is enabled as well, because its
    // FFT output index 1 is the one that repeats when a frame restarts one to three samples in.
    note("STOP, then ARM with the first 1PPS at position 37");
    command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP");
    wait_idle("after STOP");
    tone_table[channels / 2] = 32'h8000_0000;
    command(TONE_WRITE, 16'(channels / 2), 1'b1, tone_table[channels / 2], DONE, "enabling bin CHANNELS / 2");
    update_slots();
    own_arm(37);
    wait_results(2, "after arming at position 37");
    check(clean_packets > 0 && last_clean_start > clean_after, "no valid integration after arming at position 37");
    register_read(STATUS, value);
    check(!value[ALIGN_FAULT], $sformatf("STATUS %08h: the aligning 1PPS was taken for a fault", value));

    // A 1PPS one to three samples past a boundary restarts the frame while its first samples are
    // still in the history and FFT pipelines
    for (int position = 1; position <= 3; position++) begin
      note($sformatf("1PPS %0d samples off a frame boundary", position));
      misaligned_pps(position, 0.45, 16, index);
      clean_after = grid_time_after($realtime) + 4.0 * real'(channels) * core_period;
      wait_clean_after(clean_after, "misaligned 1PPS");
    end
    check_all_events_seen();
    check_sticky(ALIGN_FAULT, "align_fault");
  endtask

  // Rotating tones, with a 1PPS period of several integrations, so that integrations start at every
  // frame offset from the pulse that restarts the NCO phases
  task automatic rotating_start(int grid_frames);
    int ids [$];
    int count;
    own_setup(OWN_TONES);
    foreach (slot_bin[s]) begin
      tone_table[slot_bin[s]] = 32'h8000_0000 | ((32'h0c3a_5e17 * 32'(s + 1)) & 32'h7fff_ffff);
      ids.push_back(queue_command(TONE_WRITE, 16'(slot_bin[s]), 1'b1, tone_table[slot_bin[s]]));
    end
    foreach (ids[i])
      expect_status(ids[i], DONE, "rotating tone write");
    grid_period = longint'(grid_frames) * longint'(channels);
    note($sformatf("%0d rotating tones, %0d frames per integration, a 1PPS every %0d frames", own_tone_count,
                   own_frames, grid_frames));
    count = clean_packets;
    own_arm(0);
    #(real'(2 * grid_period) * core_period);
    wait_results(2, "rotating tones");
    check(clean_packets > count, "no valid integration with rotating tones");
  endtask

  // Sample index of the frame start nearest to the sample that leaves the read port at a moment
  function automatic longint frame_start_at(realtime at);
    longint index;
    index = pin_index - 2;
    index += longint'($floor((at - read_port_time(index)) / core_period + 0.5));
    return own_shift + longint'(channels) * ((index - own_shift + longint'(channels / 2)) / longint'(channels));
  endfunction

  task automatic test_restart_settling();
    realtime frame_time;
    realtime at;
    realtime restart;
    realtime pulse;
    string   name;
    int      span;
    rotating_start(24);
    frame_time = real'(channels) * core_period;
    for (int round = 0; round < 2; round++) begin
      name = round == 0 ? "adc_clk stop" : "adc reset";

      // Restart the buffer in the middle of an integration shortly after a grid 1PPS
      pulse = grid_time_after($realtime);
      #(pulse - $realtime + 2.0 * frame_time);
      wait_inside_integration(0.5);
      at = $realtime;
      if (round == 0) begin
        note("adc_clk stopped for 12 cycles, two frames or more after a 1PPS");
        adc_skip = 12;
        #(14.0 * core_period);
        restart = at + 14.0 * core_period;
      end else begin
        note("adc reset, two frames or more after a 1PPS");
        reset_pulse(1'b0, 1'b1, 1'b0);
        restart = at + 10.0 * core_period;
      end
      add_event(restart, INVALID_FLAG | RESTART_FLAG, name);

      // Expect every integration up to the next grid 1PPS to be invalid, and valid ones after it
      pulse = grid_time_after($realtime);
      span = span_from.size();
      add_span(restart, pulse, name);
      clean_after = pulse + 4.0 * frame_time;
      wait_clean_after(clean_after, name);
      note($sformatf("%0d integrations between the %s and the next 1PPS, %0d of them after its settling frames",
                     span_hits[span], name, span_late[span]));
      check(span_late[span] >= 2,
            $sformatf("%0d integrations ran between the settling frames of the %s and the next 1PPS, fewer than two",
                      span_late[span], name));
      check_sticky(RECENTRED, "recentred");
    end
    check_all_events_seen();
  endtask

  task automatic test_cut_frame();
    realtime frame_time;
    realtime length;
    realtime start;
    longint  first;
    longint  index;
    longint  grid_frames;
    longint  offset;
    int      positions [$];
    int      position;
    int      cut;
    int      pulses;
    string   name;
    rotating_start(24);
    frame_time = real'(channels) * core_period;
    length = real'(own_frames) * frame_time;
    grid_frames = grid_period / longint'(channels);

    // 1PPS at the second, a middle and the last position of the first frame, then a buffer restart.
    // A position of 0 or less stops adc_clk after that many samples past the frame start. At the last
    // position the FFT has emitted the previous frame, which stays whole, so that integration stays valid.
    positions = '{1, 37, channels - 1, -40};
    foreach (positions[k]) begin
      position = positions[k];
      name = position > 0 ? $sformatf("1PPS at frame position %0d", position) : "adc_clk stop";

      // Pick an integration whose predecessor starts after the last disturbance has settled and has
      // not yet ended, and whose first frame keeps clear of the grid 1PPS. A grid 1PPS still due
      // before that frame would reach the pin ahead of the placed pulse, so let it pass and pick again.
      forever begin
        start = last_window_end;
        forever begin
          start += length;
          if (start - 2.0 * length < clean_after || start - length < $realtime + frame_time)
            continue;
          first = frame_start_at(start + core_period);
          offset = ((first - own_shift) % grid_period) / longint'(channels);
          if (offset >= 3 && offset <= grid_frames - 3)
            break;
        end
        if (!grid_on || grid_next > first)
          break;
        note($sformatf("waiting for the grid 1PPS at sample %0d, ahead of the frame from sample %0d", grid_next, first));
        while (grid_on && grid_next <= first)
          @(adc_edge);
      end
      cut = cut_start.size();
      note($sformatf("%s in the first frame of the integration from sample %0d", name, first));
      add_cut(start - length, position > 0 ? FAULT_FLAG : RESTART_FLAG, name, position == channels - 1);

      // Place the event
      if (position > 0) begin
        index = first + longint'(position);
        wait (!pps_busy);
        pulses = pps_log_index.size();
        pps_queue.push_back(index);
        while (pps_log_index.size() == pulses)
          @(posedge core_clk);
        check(pps_log_index[pps_log_index.size() - 1] == index, "the 1PPS in the first frame was not the next pulse");
      end else begin
        while (pin_index <= first - longint'(position))
          @(adc_edge);
        adc_skip = 12;
        #(14.0 * core_period);
      end

      // Wait for the grid 1PPS to realign and settle the frames
      clean_after = grid_time_after($realtime) + 4.0 * frame_time;
      wait_clean_after(clean_after, name);
      check(cut_before_seen[cut], $sformatf("no result for the integration ahead of the one cut by the %s", name));
      check(cut_sequence[cut] >= 0, $sformatf("no result for the integration cut by the %s", name));
      check(cut_next_seen[cut], $sformatf("no result for the integration holding the %s", name));
    end
    check_sticky(ALIGN_FAULT, "align_fault");
    check_sticky(RECENTRED, "recentred");
  endtask

  // Stop, let the last packet out and reset every domain, so that the next test starts as after power-up
  task automatic fresh_start(string name);
    logic [31:0] value;
    note($sformatf("stopping and resetting the block before %s", name));
    ready_mode = READY_RANDOM;
    gap_percent = 0;
    register_read(STATUS, value);
    if (value[ARMED] || value[BUSY]) begin
      command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP between tests");
      wait_idle("between tests");
    end
    overrun_allowed = 1'b0;
    grid_on = 1'b0;
    wait (!pps_busy);
    #(4000.0);
    check(!rx_open && !m_axis_tvalid, "a packet was still being sent after the block went idle");
    reset_pulse(1'b1, 1'b1, 1'b1);
    own_active = 1'b0;
    sample_source = SOURCE_ZERO;
    #(200.0);
    wait_off_edges();
    check_power_up_status("between tests");
  endtask

  task automatic run_test(string name);
    note($sformatf("test %s", name));
    case (name)
      "workload", "tone_offset", "max_tones", "pps_align": play_case(name, 1'b1);
      "reset_core": test_reset_core();
      "reset_fmt": test_reset_fmt();
      "reset_adc": test_reset_adc();
      "reset_all": test_reset_all();
      "reset_sweep": test_reset_sweep();
      "reset_again": test_reset_again();
      "reset_sweep_results": test_reset_sweep_results();
      "reset_sweep_adc": test_reset_sweep_adc();
      "overrun": test_overrun();
      "tables": test_tables();
      "misaligned_pps": test_misaligned_pps();
      "restart_settling": test_restart_settling();
      "cut_frame": test_cut_frame();
      default: fail($sformatf("unknown test %s", name));
    endcase
    note($sformatf("%s finished", name));
  endtask

  function automatic realtime test_limit(string name);
    if (name == "workload" || name == "tone_offset" || name == "max_tones" || name == "pps_align")
      return 600_000.0;
    if (name == "overrun")
      return 4_000_000.0;
    return 2_000_000.0;
  endfunction

  // Main

  initial begin
    string text;
    string tests [$];
    int    first;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("case=%s", text))
      replay_case = text;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    if (random_state == 0)
      random_state = 1;
    fmt_phase = 1.0 + random_time(FMT_PERIOD - 2.0);

    // Split a list of tests, which run one after another in one simulation
    first = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name.getc(i) == ",") begin
        tests.push_back(test_name.substr(first, i - 1));
        first = i + 1;
      end
    run_limit = 0.0;
    foreach (tests[t])
      run_limit += test_limit(tests[t]);
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, fmt_clk phase %0.1f ns", test_name, seed, core_period,
                   fmt_phase));
    make_pattern();

    fork
      run_core_clock();
      run_adc_clock();
      run_fmt_clock();
      run_scan_clock();
      run_command_sender();
      run_result_receiver();
      run_pps_generator();
      run_port_watch();
      begin
        #(run_limit);
        give_up($sformatf("watchdog: the run did not end within %0.0f us", run_limit / 1000.0));
      end
    join_none

    power_up();
    foreach (tests[t]) begin
      if (t > 0)
        fresh_start(tests[t]);
      run_test(tests[t]);
    end
    finish_run();
  end

endmodule
