// Baoding-PCAL testbench

`timescale 1ns/1ps

module pcal_tb;

  parameter int CHANNELS = 128;

  // Case file limits
  localparam int SAMPLE_LIMIT = 1 << 20;
  localparam int COMMAND_LIMIT = 1 << 14;
  localparam int EXPECTED_LIMIT = 1 << 18;
  localparam int PPS_LIMIT = 1 << 12;
  localparam int TIMED_LIMIT = 16;
  localparam int EDGE_RING = 1 << 16;
  localparam string CASE_FOLDER = "tests/cases/";

  // A sample enters the filter at the second core_clk edge after the read port (Interface, I and Q exchange)
  localparam int ALIGN_CYCLES = 2;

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

  // Moments at which an adc reset or a stop of adc_clk began, each of which can restart the buffer
  realtime restart_times [$];

  task automatic run_adc_clock();
    bit stopped;
    stopped = 1'b0;
    #(core_period / 2 + core_period / 4);
    forever begin
      if (adc_skip > 0) begin
        if (!stopped)
          restart_times.push_back($realtime);
        stopped = 1'b1;
        adc_skip--;
        #(core_period);
      end else begin
        stopped = 1'b0;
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
    if (adc) begin
      adc_rst_n = 1'b0;
      restart_times.push_back($realtime);
    end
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

  // Words of a command sent in mid-traffic, and the data word of its CONTROL write
  localparam int TIMED_ID = -3;
  localparam int TIMED_WRITE_ID = -4;

  realtime     timed_accept_time = -1.0;
  realtime     timed_response_time = -1.0;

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
    if (entry.id == TIMED_WRITE_ID) begin
      timed_accept_time = $realtime + 0.1;
      timed_response_time = -1.0;
    end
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
    logic [15:0] words;
  } header_t;

  int          ready_mode = READY_RANDOM;
  int          ready_credit = 0;
  realtime     ready_held_until = -1.0e9;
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
      if (!m_axis_tready && ready_mode != READY_RANDOM)
        ready_held_until = $realtime;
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
    if (timed_accept_time >= 0.0 && timed_response_time < 0.0)
      timed_response_time = rx_offer + 0.1 - FMT_PERIOD;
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
    header.words = 16'(count + 1);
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
    own_swap = 1'b0;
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
  logic [31:0] case_timed [4 * TIMED_LIMIT + 1];
  logic [35:0] case_timed_commands [COMMAND_LIMIT];
  int          expect_count = 0;
  int          expect_index = 0;
  bit          compare_active = 1'b0;
  int          compare_wrong = 0;
  string       compare_text = "";

  // Result packets of a case whose tone words matched, or were left open by the mask
  int          compare_offset = 0;
  logic [3:0]  compare_kind = 4'd0;
  int          compare_values = 0;
  int          results_matched = 0;
  int          results_open = 0;
  int          timed_results [TIMED_LIMIT + 1];

  function automatic void compare_word(logic [31:0] data, logic last);
    logic [35:0] wanted;
    logic [31:0] mask;
    bit          matched;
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
    matched = compare_wrong == 0;
    if (wanted[32] && compare_wrong > 0) begin
      fail($sformatf("%s, and %0d words of its packet wrong", compare_text, compare_wrong));
      compare_wrong = 0;
    end
    expect_index++;

    // Count the results by their tone words
    if (compare_offset == 0) begin
      compare_kind = wanted[31:28];
      compare_values = 0;
    end
    if (compare_kind == 4'd2 && compare_offset >= 4 && !wanted[32] && mask != 32'h0)
      compare_values++;
    compare_offset++;
    if (wanted[32]) begin
      if (compare_kind == 4'd2 && compare_values > 0 && matched)
        results_matched++;
      else if (compare_kind == 4'd2 && compare_values == 0 && compare_offset > 5)
        results_open++;
      compare_offset = 0;
    end
  endfunction

  // Latest sample loaded into the read port register by a moment
  function automatic longint read_port_index(realtime at);
    longint index;
    index = pin_index - 2;
    while (index > 0 && index > pin_index - EDGE_RING + 2 && read_port_time(index) > at)
      index--;
    return index;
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
    int    timed_count;
    int    timed_words;
    int    group;
    int    word;
    bit    write_open;
    bit    waiting;
    logic [35:0] entry;
    longint first;
    longint last;
    realtime deadline;
    folder = {CASE_FOLDER, name, "/"};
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

    // Commands sent in mid-traffic: for each group, the sample at the pins when it is sent, its
    // number of words, and the samples between which its CONTROL write must take effect
    timed_count = 0;
    if (readable({folder, "timed.hex"})) begin
      if (!readable({folder, "timed_commands.hex"}))
        give_up($sformatf("case %s has timed.hex without timed_commands.hex", name));
      $readmemh({folder, "timed.hex"}, case_timed);
      $readmemh({folder, "timed_commands.hex"}, case_timed_commands);
      timed_count = int'(case_timed[0]) / 4;
      timed_words = 0;
      for (int k = 0; k < timed_count; k++)
        timed_words += int'(case_timed[4 * k + 2]);
      if (int'(case_timed[0]) % 4 != 0 || timed_count > TIMED_LIMIT || timed_words != int'(case_timed_commands[0]))
        give_up($sformatf("case %s: %0d timed entries and %0d timed command words disagree", name,
                          case_timed[0], case_timed_commands[0]));
      note($sformatf("case %s: %0d command groups sent in mid-traffic", name, timed_count));
    end

    // Drive sample 0 after the next adc_clk edge, and send the commands
    track_responses = 1'b0;
    expect_index = 0;
    compare_offset = 0;
    results_matched = 0;
    results_open = 0;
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
    group = 0;
    word = 0;
    waiting = 1'b0;
    timed_accept_time = -1.0;
    while (expect_index < expect_count) begin
      if ($realtime > deadline)
        give_up($sformatf("case %s: %0d of %0d expected words arrived", name, expect_index, expect_count));

      // Send the next group once its sample is at the pins
      if (group < timed_count && !waiting && pin_index >= case_base + longint'(case_timed[4 * group + 1])) begin
        if (case_timed_commands[word + 1][31:28] != REG_WRITE || case_timed_commands[word + 1][15:0] != CONTROL)
          give_up($sformatf("case %s: timed group %0d does not start with a CONTROL write", name, group));
        write_open = 1'b1;
        for (int k = 0; k < int'(case_timed[4 * group + 2]); k++) begin
          entry = case_timed_commands[word + 1];
          send_word(write_open && entry[32] ? TIMED_WRITE_ID : TIMED_ID, entry[32], entry[31:0]);
          write_open &= !entry[32];
          word++;
        end
        timed_accept_time = -1.0;
        waiting = 1'b1;
        note($sformatf("case %s: timed group %0d sent with sample %0d at the pins", name, group,
                       pin_index - case_base));
      end

      // The write takes effect between the edge that took its last word and the edge that put out the
      // first word of its response
      if (waiting && timed_accept_time >= 0.0 && timed_response_time >= 0.0) begin
        first = read_port_index(timed_accept_time - real'(ALIGN_CYCLES) * core_period - 0.1) - case_base;
        last = read_port_index(timed_response_time) - case_base;
        note($sformatf("case %s: CONTROL write of group %0d taken at %0.1f ns and answered at %0.1f ns, samples %0d to %0d at the filter, window %0d to %0d",
                       name, group, timed_accept_time, timed_response_time, first, last, case_timed[4 * group + 3],
                       case_timed[4 * group + 4]));
        check(first >= longint'(case_timed[4 * group + 3]) && last < longint'(case_timed[4 * group + 4]),
              $sformatf("case %s: the CONTROL write of group %0d took effect between samples %0d and %0d, outside the case's window of %0d to %0d",
                        name, group, first, last, case_timed[4 * group + 3], case_timed[4 * group + 4]));
        timed_results[group] = results_matched;
        timed_accept_time = -1.0;
        waiting = 1'b0;
        group++;
      end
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
    check(group == timed_count, $sformatf("case %s: %0d of %0d timed groups were sent and answered", name, group,
                                          timed_count));
    timed_results[group] = results_matched;
    note($sformatf("case %s: all %0d expected words compared, %0d results matched on their tone words, %0d left open",
                   name, expect_count, results_matched, results_open));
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
  bit          own_swap = 1'b0;
  bit          own_active = 1'b0;
  longint      epoch_start = 0;
  realtime     epoch_delay = -1.0;
  realtime     close_advance = 0;
  int          own_latency = -1;
  realtime     last_window_end = 0;
  bit          own_previous_valid = 1'b0;
  logic [7:0]  own_previous_sequence = '0;
  realtime     clean_after = 0;
  int          clean_packets = 0;
  int          matched_packets = 0;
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
      if (own_swap)
        sample = {sample[7:0], sample[15:8]};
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

  // An integration whose last frame, or that frame's emission, is cut closes 72 cycles after the cut,
  // so its packet comes early. Such a close is recognized by a buffer restart that began up to
  // RESTART_REACH before it (reset pulse and refill), or a 1PPS reference sample at it. Neither can
  // lie there after a normal close, because it would cut the emission of the last frame.
  localparam int CLOSE_DELAY = 72;
  localparam realtime RESTART_REACH = 600.0;

  // Packets offered within this time of m_axis_tready being held may have waited in the block
  localparam realtime HOLD_DRAIN = 2000.0;

  function automatic string early_close_cause(realtime at);
    for (int r = restart_times.size() - 1; r >= 0; r--)
      if (at - restart_times[r] > -3.0 * core_period && at - restart_times[r] < RESTART_REACH)
        return $sformatf("buffer restart begun %0.1f ns before", at - restart_times[r]);
    foreach (pps_log_time[p])
      if (at - (pps_log_time[p] + 2.0 * core_period) > -3.0 * core_period
          && at - (pps_log_time[p] + 2.0 * core_period) < 6.0 * core_period)
        return $sformatf("1PPS for sample %0d, %0.1f ns from its reference sample", pps_log_index[p],
                         at - (pps_log_time[p] + 2.0 * core_period));
    return "";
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
    realtime     length;
    int          steps;
    string       cause;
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
      close_advance = real'(int'(rx_words[3][15:0]) - 5 - CLOSE_DELAY) * core_period;
    end

    // Place the window from the offer. Integrations run back to back, so one starts where the previous
    // ended, even after a realignment.
    length = real'(frames) * frame_time;
    steps = int'(head[7:0] - own_previous_sequence);
    cause = "";
    if (own_previous_valid && offered < ready_held_until + HOLD_DRAIN) begin
      // Follow the previous window by whole integrations, because the packet may have waited
      window_start = last_window_end + real'(steps - 1) * length;
      window_end = window_start + length;
      cause = "following the previous window after m_axis_tready was held";
    end else begin
      window_end = offered - epoch_delay;
      if (head[27])
        cause = early_close_cause(window_end + close_advance);
      if (cause != "") begin
        window_end += close_advance;
        cause = {"closed early by the ", cause};
      end
      window_start = window_end - length;
      if (own_previous_valid && steps == 1 && last_window_end < window_end)
        window_start = last_window_end;
    end
    own_previous_valid = 1'b1;
    own_previous_sequence = head[7:0];
    last_window_end = window_end;
    note($sformatf("sequence %0d integrated from %0.1f to %0.1f ns%s", head[7:0], window_start, window_end,
                   cause == "" ? "" : {", ", cause}));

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
    else
      matched_packets++;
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

      // Let a pulse in progress end first. It is logged only once it has reached the pin register.
      wait (!pps_busy);
      index = pin_index + 8;
      index = index + ((longint'(position) - (index - own_shift) % channels) + channels) % channels;
      if ((index - own_shift) % grid_period < 16 || grid_period - (index - own_shift) % grid_period < guard) begin
        #(real'(channels) * core_period);
        continue;
      end

      // Let a grid pulse still due before that sample pass, then pick again. It would reach the pin ahead
      // of the placed pulse.
      if (!grid_on || grid_next > index)
        break;
      note($sformatf("waiting for the grid 1PPS at sample %0d, ahead of the 1PPS at sample %0d", grid_next, index));
      while (grid_on && grid_next <= index)
        @(adc_edge);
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

  // Hold m_axis_tready low from the first word of the next result packet for a number of integrations.
  // The held packet's header takes the index given back.
  task automatic hold_result_packet(real integrations, output int held, output realtime released);
    while (rx_open)
      @(posedge fmt_strobe);
    held = headers.size();
    wait_packet_open(1);
    ready_mode = READY_LOW;
    #(integrations * real'(own_frames * channels) * core_period);
    ready_mode = READY_RANDOM;
    released = $realtime;
  endtask

  // Check the packet that follows a held one: its sequence step, dropped count and completion
  function automatic void check_next_header(int index, int step, int dropped, string what);
    header_t held;
    header_t next;
    held = headers[index];
    next = headers[index + 1];
    check(next.word0[31:28] == 4'd2 && next.word0[7:0] == held.word0[7:0] + 8'(step)
          && int'(next.word0[23:16]) == dropped && next.complete,
          $sformatf("%s: header %08h after held header %08h, expected sequence %0d, dropped %0d and a complete packet",
                    what, next.word0, held.word0, held.word0[7:0] + 8'(step), dropped));
  endfunction

  task automatic test_overrun();
    int      packets;
    int      trailers;
    int      held;
    int      first;
    int      ids [$];
    realtime released;
    realtime length;
    logic [31:0] value;
    own_start(OWN_TONES);
    length = real'(own_frames * channels) * core_period;

    // The held packet has read all its slots, so it waits, and the integration that finishes during the
    // hold waits behind it. Nothing is lost.
    note("m_axis_tready held low for 1.5 integrations from the start of a packet");
    trailers = overrun_trailers;
    hold_result_packet(1.5, held, released);
    wait_results(2, "after the hold of 1.5 integrations");
    check(headers[held].complete, $sformatf("held packet %08h is not complete", headers[held].word0));
    check_next_header(held, 1, 0, "hold of 1.5 integrations");
    check(header_offer[held + 1] < released + HOLD_DRAIN,
          $sformatf("the integration after the held packet was not waiting at the release: offered %0.1f ns after it",
                    header_offer[held + 1] - released));
    check(overrun_trailers == trailers, "overrun trailer after a hold of 1.5 integrations");
    register_read(STATUS, value);
    check(!value[OVERRUN], $sformatf("STATUS %08h has overrun set after a hold that lost nothing", value));

    // A second integration finishing during the hold replaces the waiting one, which is dropped without
    // a packet
    note("m_axis_tready held low for 2.5 integrations from the start of a packet");
    trailers = overrun_trailers;
    hold_result_packet(2.5, held, released);
    wait_results(2, "after the hold of 2.5 integrations");
    check(headers[held].complete, $sformatf("held packet %08h is not complete", headers[held].word0));
    check_next_header(held, 2, 1, "hold of 2.5 integrations");
    check(overrun_trailers == trailers, "overrun trailer after a hold of 2.5 integrations");
    check_sticky(OVERRUN, "overrun");
    packets = clean_packets;
    wait_results(2, "after the dropped integration");
    check(clean_packets > packets, "no valid integration after the dropped integration");

    // Responses fill the result FIFO at a packet boundary, so the packets that follow cannot start.
    // Ten responses leave one waiting, so no packet starts and each finished integration replaces the
    // waiting one. Nine fill the FIFO and both stream registers exactly, so the next packet reads all
    // its slots and waits, and its header counts every integration dropped until it leaves.
    for (int fillers = 10; fillers >= 9; fillers--) begin
      note($sformatf("m_axis_tready held low behind %0d responses", fillers));
      packets = result_packets;
      while (result_packets == packets)
        @(posedge fmt_clk);
      trailers = overrun_trailers;
      first = headers.size();
      ready_mode = READY_LOW;
      ids.delete();
      for (int i = 0; i < fillers; i++) begin
        queue_filler();
        ids.push_back(next_command_id - 1);
      end
      if (fillers == 10) begin
        #(3.0 * length);
      end else begin
        // Hold long enough for the dropped count to saturate
        #(258.0 * length);
        saturated_drop = 1'b1;
      end
      ready_mode = READY_RANDOM;
      foreach (ids[i])
        expect_status(ids[i], BAD_ADDRESS, "filler response held behind m_axis_tready");
      wait_results(2, "after m_axis_tready was released");
      check(!saturated_drop, "no header after the long hold");
      if (fillers == 10) begin
        check(int'(headers[first].word0[23:16]) >= 1 && headers[first].complete,
              $sformatf("header %08h after a hold of 3 integrations behind responses does not count a drop",
                        headers[first].word0));
      end else begin
        check(headers[first].complete, $sformatf("held packet %08h is not complete", headers[first].word0));
        check_next_header(first, 1, 0, "hold behind 9 responses");
      end
      check(overrun_trailers == trailers, $sformatf("overrun trailer after a hold behind %0d responses", fillers));
      check_sticky(OVERRUN, "overrun");
      packets = clean_packets;
      wait_results(2, "after the responses");
      check(clean_packets > packets, "no valid integration after the responses");
    end
    check(max_dropped == 255, $sformatf("the dropped count reached %0d, not 255", max_dropped));

    // With more tones than the tone buffer holds, the held readout cannot read every slot before the
    // integration after next writes its bank, so it is abandoned with an overrun trailer
    note("40 tones, m_axis_tready held low for 1.5 integrations from the start of a packet");
    command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP");
    wait_idle("after STOP");
    choose_tones(40);
    ids.delete();
    for (int b = 0; b < channels; b++)
      if (tone_table[b][31])
        ids.push_back(queue_command(TONE_WRITE, 16'(b), 1'b1, tone_table[b]));
    foreach (ids[i])
      expect_status(ids[i], DONE, "tone write");
    register_read(STATUS, value);
    check(int'(value[15:8]) == 40, $sformatf("STATUS %08h after writing 40 tones", value));
    update_slots();
    compute_reference();
    own_arm(0);
    wait_results(2, "first integrations with 40 tones");
    overrun_allowed = 1'b1;
    trailers = overrun_trailers;
    hold_result_packet(1.5, held, released);
    wait_results(2, "after the hold with 40 tones");
    overrun_allowed = 1'b0;
    check(!headers[held].complete && headers[held].words < 16'(3 * 40 + 5) && overrun_trailers == trailers + 1,
          $sformatf("held packet %08h of 40 tones ended after %0d words with %0d overrun trailers",
                    headers[held].word0, headers[held].words, overrun_trailers - trailers));
    check_next_header(held, 1, 1, "hold with 40 tones");
    check_sticky(OVERRUN, "overrun");
    packets = clean_packets;
    wait_results(2, "after the abandoned packet");
    check(clean_packets > packets, "no valid integration after the abandoned packet");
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
    command(REG_WRITE, CONTROL, 1'b1, 32'hffff_fffc, DONE, "clearing CONTROL.sync_edge");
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

  // CONTROL.swap_iq

  // Results with i and q exchanged from arming on
  task automatic test_swap_iq();
    play_case("swap_iq", 1'b0);
    $display("FIGURE swap_iq_results %0d", results_matched);
    check(results_matched > 0, "case swap_iq matched no result with swap_iq set");
  endtask

  // swap_iq set and cleared while integrations run. The results before the first write and after the
  // second are of the samples as they arrive, those between are exchanged, and the mask leaves open
  // the integrations whose frames or filter history span a write.
  task automatic test_swap_iq_write();
    int plain;
    int swapped;
    play_case("swap_iq_write", 1'b0);
    plain = timed_results[0] + timed_results[2] - timed_results[1];
    swapped = timed_results[1] - timed_results[0];
    $display("FIGURE swap_iq_write_plain_results %0d", plain);
    $display("FIGURE swap_iq_write_swapped_results %0d", swapped);
    $display("FIGURE swap_iq_write_open_results %0d", results_open);
    check(timed_results[0] > 0 && swapped > 0 && timed_results[2] > timed_results[1],
          $sformatf("case swap_iq_write matched %0d, %0d and %0d results before, between and after its writes",
                    timed_results[0], swapped, timed_results[2] - timed_results[1]));
    check(results_open > 0, "case swap_iq_write left no integration open");
  endtask

  // Read-back, reset value and exchanged results of the own pattern
  task automatic test_swap_iq_control();
    logic [31:0] written [8];
    logic [31:0] value;
    int          reads;
    int          clean;
    int          matched;
    written = '{32'h2, 32'h3, 32'h1, 32'h0, 32'hffff_fffe, 32'hffff_fffd, 32'hffff_fffc, 32'h6};
    reads = 0;
    foreach (written[k]) begin
      command(REG_WRITE, CONTROL, 1'b1, written[k], DONE, $sformatf("REG_WRITE CONTROL %08h", written[k]));
      register_read(CONTROL, value);
      check(value == (written[k] & 32'h3), $sformatf("CONTROL %08h after writing %08h", value, written[k]));
      reads++;
    end

    // Keep the bit through an fmt reset, and clear it with a core reset
    note("fmt reset, then core reset, with swap_iq set");
    command(REG_WRITE, CONTROL, 1'b1, 32'h2, DONE, "setting CONTROL.swap_iq");
    reset_pulse(1'b0, 1'b0, 1'b1);
    register_read(CONTROL, value);
    check(value == 32'h2, $sformatf("CONTROL %08h after an fmt reset with swap_iq set", value));
    reads++;
    reset_pulse(1'b1, 1'b0, 1'b0);
    check_power_up_status("after a core reset with swap_iq set");
    reads++;
    $display("FIGURE swap_iq_control_reads %0d", reads);

    // Integrate the pattern with i and q exchanged, then as it arrives
    own_setup(OWN_TONES);
    for (int pass = 0; pass < 2; pass++) begin
      own_swap = pass == 0;
      note($sformatf("own pattern with swap_iq at %0d", own_swap));
      command(REG_WRITE, CONTROL, 1'b1, {30'd0, own_swap, 1'b0}, DONE, "writing CONTROL.swap_iq");
      clean = clean_packets;
      matched = matched_packets;
      own_arm(0);
      wait_results(3, "own pattern");
      check(clean_packets >= clean + 2 && matched_packets == matched + clean_packets - clean,
            $sformatf("%0d valid integrations with swap_iq at %0d, %0d of them as expected", clean_packets - clean,
                      own_swap, matched_packets - matched));
      if (pass == 0)
        $display("FIGURE swap_iq_own_results %0d", matched_packets - matched);
      command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP");
      wait_idle("after STOP");
    end
  endtask

  // Integration bookkeeping

  int directed_first = 0;

  task automatic wait_sample(longint index);
    while (pin_index <= index)
      @(adc_edge);
  endtask

  function automatic bit need_channels(int wanted, string name);
    check(channels == wanted, $sformatf("%s needs %0d channels, the block has %0d", name, wanted, channels));
    return channels == wanted;
  endfunction

  // Queue a 1PPS whose reference sample is the given one
  task automatic place_pps(longint index);
    if (index < pin_index + 8)
      give_up($sformatf("a 1PPS for sample %0d was asked for with sample %0d at the pins", index, pin_index));
    pps_queue.push_back(index);
    note($sformatf("1PPS queued for sample %0d", index));
  endtask

  function automatic bit pps_placed(longint index);
    foreach (pps_log_index[i])
      if (pps_log_index[i] == index)
        return 1'b1;
    return 1'b0;
  endfunction

  // First header since the last directed ARM with a sequence number, or -1
  function automatic int find_header(int number);
    for (int i = directed_first; i < headers.size(); i++)
      if (int'(headers[i].word0[7:0]) == number)
        return i;
    return -1;
  endfunction

  function automatic int header_of(int number, string what);
    int found;
    found = find_header(number);
    check(found >= 0, $sformatf("%s: no result packet with sequence number %0d", what, number));
    return found;
  endfunction

  task automatic wait_header(int number, string what);
    realtime deadline;
    deadline = $realtime + real'(12 * own_frames * channels) * core_period + 60_000.0;
    while (find_header(number) < 0) begin
      if ($realtime > deadline)
        give_up($sformatf("%s: no result packet with sequence number %0d", what, number));
      @(posedge fmt_clk);
    end
  endtask

  task automatic wait_packets(int count, string what);
    realtime deadline;
    deadline = $realtime + real'((count + 2) * own_frames * channels) * core_period + 60_000.0;
    while (headers.size() < directed_first + count) begin
      if ($realtime > deadline)
        give_up($sformatf("%s: %0d of %0d result packets arrived", what, headers.size() - directed_first, count));
      @(posedge fmt_clk);
    end
  endtask

  function automatic void check_length(int found, int tones, string what);
    header_t header;
    header = headers[found];
    check(header.complete && int'(header.words) == 3 * tones + 5 && int'(header.word0[15:8]) == tones,
          $sformatf("%s: packet %08h has %0d words and complete %0d, expected %0d words of %0d tones", what,
                    header.word0, header.words, header.complete, 3 * tones + 5, tones));
  endfunction

  // Arm with the given integration length, and end the grid once integration 0 has started, so that
  // only the 1PPS events that a test places follow
  task automatic directed_arm(int frames, output longint start);
    logic [31:0] value;
    register_read(STATUS, value);
    if (value[ARMED] || value[BUSY]) begin
      command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP");
      wait_idle("after STOP");
    end
    command(REG_WRITE, INTEGRATION_FRAMES, 1'b1, 32'(frames), DONE, "writing INTEGRATION_FRAMES");
    own_frames = frames;
    directed_first = headers.size();
    own_arm(0);
    own_active = 1'b0;
    start = epoch_start;
    wait_sample(start + 16);
    grid_on = 1'b0;
    note($sformatf("integrations of %0d frames from sample %0d, 1PPS grid off", frames, start));
  endtask

  // STOP during integration 1 and ARM again before its packet is built. The old run's last packet
  // keeps its own sequence number, and the new run starts from 0.
  task automatic test_arm_after_stop();
    logic [31:0] expected;
    longint      start;
    longint      last;
    int          id;
    header_t     header;
    ready_mode = READY_HIGH;
    own_setup(24);
    directed_arm(6, start);
    last = start + 12 * longint'(channels) - 1;

    // Stop inside integration 1
    wait_sample(start + 6 * longint'(channels) + 300);
    command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP in integration 1");

    // Arm 20 cycles after its last sample has left the read port
    wait_sample(last + 1);
    wait_until(read_port_time(last) + 20.0 * core_period);
    note("ARM 20 cycles after the last sample of integration 1 left the read port");
    id = queue_command(ARM, 16'h0, 1'b0, 32'h0);
    expect_status(id, DONE, "ARM after STOP");
    void'(enable_grid(0));
    wait_packets(2, "the packets of the old run");
    check(response_time[id] < header_offer[directed_first + 1],
          "the ARM was answered after the packet of integration 1 began, so it did not reach the block in time");

    // Check the old run's last packet
    header = headers[directed_first + 1];
    expected = {4'd2, 4'd0, 8'd0, 8'd24, 8'd1};
    check(header.word0 == expected,
          $sformatf("integration 1 of the run stopped before the ARM: header word 0 %08h, expected %08h", header.word0,
                    expected));
    check(header.word1 == 32'd6, $sformatf("integration 1: header word 1 %08h, expected 00000006", header.word1));
    check_length(directed_first + 1, 24, "integration 1");

    // Check the first packet of the new run
    have_previous = 1'b0;
    wait_packets(3, "the first packet after the second ARM");
    header = headers[directed_first + 2];
    note($sformatf("first header after the second ARM %08h", header.word0));
    check(header.word0[7:0] == 8'd0 && header.word0[23:16] == 8'd0,
          $sformatf("first header after the second ARM %08h: sequence %0d, dropped %0d", header.word0,
                    header.word0[7:0], header.word0[23:16]));
    check(header.word1 == 32'd6, $sformatf("first integration after the second ARM: header word 1 %08h", header.word1));
    check_length(directed_first + 2, 24, "first integration after the second ARM");
  endtask

  // A 1PPS early in the last frame of an integration. The next integration starts at the realigned
  // frame, and its latency_cycles, in its packet and in INFO, is that of an undisturbed integration.
  task automatic test_realigned_latency();
    logic [31:0] value;
    logic [31:0] reference;
    longint      start;
    longint      length;
    longint      index;
    int          base;
    int          integration;
    int          found;
    int          positions [3];
    positions = '{1, 20, 39};
    ready_mode = READY_HIGH;
    own_setup(10);
    if (!need_channels(256, "realigned_latency"))
      return;
    directed_arm(2, start);
    length = 2 * longint'(channels);
    wait_header(1, "undisturbed integrations");
    reference = headers[find_header(1)].word3;
    note($sformatf("word 3 of an undisturbed integration: %08h", reference));

    // Integration n starts at start + (n - base) * length
    base = 0;
    integration = 3;
    foreach (positions[k]) begin
      while (start + longint'(integration - base) * length + longint'(channels) + longint'(positions[k])
             < pin_index + 64)
        integration++;
      index = start + longint'(integration - base) * length + longint'(channels) + longint'(positions[k]);
      note($sformatf("1PPS at position %0d of the last frame of integration %0d", positions[k], integration));
      place_pps(index);
      base = integration + 1;
      start = index;

      // Read INFO as soon as the packet of the realigned integration is in
      wait_header(base, "the integration after the realignment");
      register_read(INFO, value);
      found = find_header(base);
      note($sformatf("integration %0d from the realigned frame: header %08h, word 3 %08h, INFO %08h", base,
                     headers[found].word0, headers[found].word3, value));
      check(pps_placed(index), $sformatf("the 1PPS for sample %0d was not placed", index));
      check(headers[found].word3 == reference,
            $sformatf("integration %0d after a 1PPS at position %0d of the previous one's last frame: word 3 %08h, expected %08h",
                      base, positions[k], headers[found].word3, reference));
      check(value == reference,
            $sformatf("INFO %08h after integration %0d, which started at a realigned frame, expected %08h", value, base,
                      reference));
      integration = base + 4;
    end
  endtask

  // INTEGRATION_FRAMES written from 6 to 2 in the last two frames of integration 0, and a 1PPS in the
  // first frame of integration 1 that also cuts the last frame of integration 0
  task automatic test_frames_cut_change();
    longint start;
    longint frame;
    longint index;
    int     found;
    int     positions [3];
    positions = '{1, 128, 254};
    ready_mode = READY_HIGH;
    own_setup(OWN_TONES);
    if (!need_channels(256, "frames_cut_change"))
      return;
    frame = longint'(channels);
    foreach (positions[k]) begin
      note($sformatf("INTEGRATION_FRAMES from 6 to 2 at the end of integration 0, 1PPS at position %0d of integration 1",
                     positions[k]));
      directed_arm(6, start);
      wait_sample(start + 4 * frame + 16);
      command(REG_WRITE, INTEGRATION_FRAMES, 1'b1, 32'd2, DONE, "INTEGRATION_FRAMES 2 in integration 0");
      check(pin_index < start + 6 * frame - 8,
            $sformatf("INTEGRATION_FRAMES 2 was answered with sample %0d at the pins, after integration 0 ended", pin_index));
      index = start + 6 * frame + longint'(positions[k]);
      place_pps(index);
      wait_header(2, "after the change of INTEGRATION_FRAMES");
      check(pps_placed(index), $sformatf("the 1PPS for sample %0d was not placed", index));

      // Each packet gives its own integration's length
      found = header_of(0, "integration 0");
      if (found >= 0) begin
        note($sformatf("integration 0: header %08h, word 1 %08h", headers[found].word0, headers[found].word1));
        check(headers[found].word1 == 32'd6,
              $sformatf("integration 0, cut by a 1PPS at position %0d of integration 1: word 1 %08h, expected 00000006",
                        positions[k], headers[found].word1));
        check(headers[found].word0[27], $sformatf("integration 0 with its last frame cut: header %08h is not invalid",
                                                  headers[found].word0));
      end
      found = header_of(1, "integration 1");
      if (found >= 0) begin
        note($sformatf("integration 1: header %08h, word 1 %08h", headers[found].word0, headers[found].word1));
        check(headers[found].word1 == 32'd2,
              $sformatf("integration 1: word 1 %08h, expected 00000002", headers[found].word1));
        check((headers[found].word0 & (INVALID_FLAG | FAULT_FLAG)) == (INVALID_FLAG | FAULT_FLAG),
              $sformatf("integration 1 holding the 1PPS: header %08h lacks invalid and the fault bit", headers[found].word0));
      end
      found = header_of(2, "integration 2");
      if (found >= 0)
        check(headers[found].word1 == 32'd2,
              $sformatf("integration 2: word 1 %08h, expected 00000002", headers[found].word1));
    end
  endtask

  // INTEGRATION_FRAMES written from 3 to 2 two frames before integration 1 ends, then adc_clk stopped
  // while the last frame of integration 1 is still in the sample path
  task automatic test_frames_restart_change();
    longint start;
    longint frame;
    longint last;
    int     found;
    int     delays [3];
    delays = '{41, 120, 201};
    ready_mode = READY_HIGH;
    own_setup(OWN_TONES);
    if (!need_channels(256, "frames_restart_change"))
      return;
    frame = longint'(channels);
    foreach (delays[k]) begin
      note($sformatf("INTEGRATION_FRAMES from 3 to 2 in integration 1, adc_clk stopped %0d cycles after it ends",
                     delays[k]));
      directed_arm(3, start);
      wait_sample(start + 4 * frame + 16);
      command(REG_WRITE, INTEGRATION_FRAMES, 1'b1, 32'd2, DONE, "INTEGRATION_FRAMES 2 in integration 1");
      check(pin_index < start + 6 * frame - 8,
            $sformatf("INTEGRATION_FRAMES 2 was answered with sample %0d at the pins, after integration 1 ended", pin_index));

      // Stop adc_clk for 12 cycles
      last = start + 6 * frame - 1;
      wait_sample(last + 1);
      wait_until(read_port_time(last) + real'(delays[k]) * core_period);
      adc_skip = 12;
      note($sformatf("adc_clk stopped %0d cycles after the last sample of integration 1 left the read port", delays[k]));
      wait_header(2, "after the adc_clk stop");

      // Each packet gives its own integration's length
      found = header_of(1, "integration 1");
      if (found >= 0) begin
        note($sformatf("integration 1: header %08h, word 1 %08h", headers[found].word0, headers[found].word1));
        check(headers[found].word1 == 32'd3,
              $sformatf("integration 1, its last frame cut by an adc_clk stop %0d cycles after it ended: word 1 %08h, expected 00000003",
                        delays[k], headers[found].word1));
        check(headers[found].word0[27], $sformatf("integration 1 with its last frame cut: header %08h is not invalid",
                                                  headers[found].word0));
      end
      found = header_of(0, "integration 0");
      if (found >= 0)
        check(headers[found].word1 == 32'd3,
              $sformatf("integration 0: word 1 %08h, expected 00000003", headers[found].word1));
      found = header_of(2, "integration 2");
      if (found >= 0)
        check(headers[found].word1 == 32'd2,
              $sformatf("integration 2: word 1 %08h, expected 00000002", headers[found].word1));
    end
  endtask

  // 1PPS events at the given samples from the start of integration 5 cut every frame of it. Its
  // packet must come, invalid with the fault bit and of full length, and every later integration
  // keeps its own sequence number.
  task automatic cut_integration(int frames, int tones, int offsets [$]);
    longint  start;
    longint  length;
    longint  first;
    longint  index;
    realtime delay;
    realtime late;
    int      found;
    bit      settled;
    directed_arm(frames, start);
    length = longint'(frames * channels);
    first = start + 5 * length;
    foreach (offsets[e])
      place_pps(first + longint'(offsets[e]));
    note($sformatf("integration 5 from sample %0d cut by %0d 1PPS events, integration 6 from sample %0d", first,
                   offsets.size(), first + longint'(offsets[offsets.size() - 1])));

    // Time from an integration's last sample at the read port to its header
    wait_header(3, "before the cut integration");
    found = find_header(3);
    delay = header_offer[found] - read_port_time(start + 4 * length - 1);
    note($sformatf("header of integration 3 offered %0.1f ns after its last sample left the read port", delay));
    wait_header(8, "after the cut integration");
    foreach (offsets[e])
      check(pps_placed(first + longint'(offsets[e])),
            $sformatf("the 1PPS for sample %0d was not placed", first + longint'(offsets[e])));

    found = header_of(4, "integration 4");
    if (found >= 0)
      check(headers[found].word0[27], $sformatf("integration 4 with its last frame cut: header %08h is not invalid",
                                                headers[found].word0));
    found = header_of(5, "integration 5");
    if (found >= 0) begin
      note($sformatf("integration 5: header %08h, %0d words", headers[found].word0, headers[found].words));
      check((headers[found].word0 & (INVALID_FLAG | FAULT_FLAG)) == (INVALID_FLAG | FAULT_FLAG),
            $sformatf("integration 5, every frame cut by a 1PPS: header %08h lacks invalid and the fault bit",
                      headers[found].word0));
      check(headers[found].word0[23:16] == 8'd0, $sformatf("integration 5: header %08h has dropped set",
                                                          headers[found].word0));
      check_length(found, tones, "integration 5");
    end

    // Integrations 6 to 8 follow the last event back to back, unsettled while they hold one of its
    // first three frames
    for (int integration = 6; integration <= 8; integration++) begin
      index = first + longint'(offsets[offsets.size() - 1]) + longint'(integration - 5) * length - 1;
      settled = (integration - 6) * frames >= 3;
      found = header_of(integration, $sformatf("integration %0d", integration));
      if (found < 0)
        continue;
      late = header_offer[found] - read_port_time(index) - delay;
      note($sformatf("integration %0d: header %08h offered %0.1f ns after its last sample left the read port",
                     integration, headers[found].word0, late + delay));
      check(late > -32.0 * core_period && late < 32.0 * core_period,
            $sformatf("header %08h with sequence %0d offered %0.1f ns off the end of integration %0d, so it belongs to another integration",
                      headers[found].word0, integration, late, integration));
      check(headers[found].word0[27] == !settled,
            $sformatf("integration %0d: header %08h, expected %s", integration, headers[found].word0,
                      settled ? "valid" : "invalid through settling"));
      check(headers[found].word0[23:16] == 8'd0,
            $sformatf("integration %0d: header %08h has dropped set", integration, headers[found].word0));
      check_length(found, tones, $sformatf("integration %0d", integration));
    end
  endtask

  task automatic test_two_cut_frames();
    int offsets [$];
    ready_mode = READY_HIGH;
    own_setup(40);
    if (!need_channels(256, "two_cut_frames"))
      return;
    offsets = '{223, 450};
    cut_integration(2, 40, offsets);
    offsets = '{100, 300};
    cut_integration(2, 40, offsets);
  endtask

  task automatic test_four_cut_frames();
    int offsets [$];
    ready_mode = READY_HIGH;
    own_setup(40);
    if (!need_channels(128, "four_cut_frames"))
      return;
    offsets = '{100, 150, 200, 250};
    cut_integration(4, 40, offsets);
  endtask

  // 80 tones, with the readout bound met, and 1PPS events at the given offsets from a position in the
  // first frames of integration 3. The packet of integration 2, whose last frame they cut, must still
  // be complete.
  task automatic readout_bound(int frames, int offsets [$], int positions [$]);
    logic [31:0] value;
    longint      start;
    longint      third;
    int          overruns;
    int          found;
    foreach (positions[k]) begin
      note($sformatf("80 tones, %0d frames, 1PPS at position %0d of integration 3", frames, positions[k]));
      directed_arm(frames, start);
      overruns = overrun_trailers;
      third = start + 3 * longint'(frames * channels);
      foreach (offsets[e])
        place_pps(third + longint'(positions[k] + offsets[e]));
      wait_header(5, "after the 1PPS");
      foreach (offsets[e])
        check(pps_placed(third + longint'(positions[k] + offsets[e])),
              $sformatf("the 1PPS for sample %0d was not placed", third + longint'(positions[k] + offsets[e])));
      for (int integration = 1; integration <= 4; integration++) begin
        found = header_of(integration, $sformatf("integration %0d", integration));
        if (found < 0)
          continue;
        note($sformatf("integration %0d: header %08h, %0d words", integration, headers[found].word0,
                       headers[found].words));
        check_length(found, MAX_TONES, $sformatf("integration %0d, 1PPS at position %0d of integration 3", integration,
                                                 positions[k]));
      end
      found = header_of(2, "integration 2");
      if (found >= 0)
        check(headers[found].word0[27], $sformatf("integration 2 with its last frame cut: header %08h is not invalid",
                                                  headers[found].word0));
      check(overrun_trailers == overruns, $sformatf("%0d overrun trailers with m_axis_tready high",
                                                    overrun_trailers - overruns));
      register_read(STATUS, value);
      note($sformatf("STATUS %08h", value));
      check(!value[OVERRUN], $sformatf("STATUS %08h has overrun set with m_axis_tready high", value));
      if (value[OVERRUN])
        command(REG_WRITE, STATUS_CLEAR, 1'b1, 32'(1) << OVERRUN, DONE, "STATUS_CLEAR");
    end
  endtask

  task automatic test_bound_one_cut();
    int offsets [$];
    int positions [$];
    ready_mode = READY_HIGH;
    own_setup(MAX_TONES);
    if (!need_channels(256, "bound_one_cut"))
      return;
    offsets = '{0};
    positions = '{1, 64, 128, 216, 254};
    readout_bound(2, offsets, positions);
  endtask

  task automatic test_bound_three_cuts();
    int offsets [$];
    int positions [$];
    ready_mode = READY_HIGH;
    own_setup(MAX_TONES);
    if (!need_channels(128, "bound_three_cuts"))
      return;
    offsets = '{0, 50, 100};
    positions = '{1, 32, 64};
    readout_bound(4, offsets, positions);
  endtask

  // Drive 1PPS events at the given reference samples from the pin, one cycle high each, so that two
  // events can be two samples apart. The generator needs about 8 cycles a pulse, so it is kept busy
  // for the burst, and a pulse asked of it meanwhile fails the run rather than reach the pin.
  task automatic pps_burst(longint indices [$]);
    check(!grid_on && pps_queue.size() == 0 && !pps_busy, "the 1PPS generator is not idle before the burst");
    pps_busy = 1'b1;
    foreach (indices[e]) begin
      wait_sample(indices[e] + 1);
      check(pin_index == indices[e] + 2, $sformatf("the burst 1PPS for sample %0d came too late", indices[e]));
      @(posedge core_clk);
      #(1.0);
      pps_in = 1'b1;
      @(posedge core_clk);
      pps_log_index.push_back(indices[e]);
      pps_log_time.push_back($realtime);
      #(1.0);
      pps_in = 1'b0;
    end
    repeat (2) @(posedge core_clk);
    pps_busy = 1'b0;
  endtask

  // Number the integrations from the one starting at the given sample, and find those that start
  // while four are held. Every event starts a frame. An integration is handed over 72 cycles after
  // the event that cut its last frame or that frame's emission, and otherwise once its last frame is
  // written, which is taken as CHANNELS to CHANNELS + 48 cycles after it ends.
  function automatic void ledger_losses(longint start, int frames, longint events [$], output int lost [$]);
    longint frame_starts [$];
    longint handed_from [$];
    longint handed_to [$];
    bit     dropped [$];
    longint index;
    longint first;
    longint next;
    longint cut;
    int     held;
    lost.delete();

    // List the frame starts
    index = start;
    while (index < events[0]) begin
      frame_starts.push_back(index);
      index += longint'(channels);
    end
    foreach (events[e])
      frame_starts.push_back(events[e]);
    for (int f = 1; f <= 3 * frames; f++)
      frame_starts.push_back(events[events.size() - 1] + longint'(f * channels));

    // Count the integrations held at each start
    for (int k = 0; (k + 1) * frames < frame_starts.size(); k++) begin
      first = frame_starts[k * frames];
      next = frame_starts[(k + 1) * frames];
      held = 0;
      for (int i = 0; i < k; i++) begin
        if (dropped[i])
          continue;
        if (first >= handed_from[i] - 4 && first <= handed_to[i] + 4)
          fail($sformatf("integration %0d starts at sample %0d, within 4 cycles of the hand-over of integration %0d",
                         k, first, i));
        if (handed_to[i] > first)
          held++;
      end
      dropped.push_back(held >= 4);
      if (held >= 4)
        lost.push_back(k);

      // Place its hand-over
      cut = -1;
      foreach (events[e])
        if (cut < 0 && events[e] >= next && events[e] <= next + longint'(channels - 2))
          cut = events[e];
      if (cut >= 0) begin
        handed_from.push_back(cut + CLOSE_DELAY);
        handed_to.push_back(cut + CLOSE_DELAY);
      end else begin
        handed_from.push_back(next + longint'(channels));
        handed_to.push_back(next + longint'(channels + 48));
      end
      if (next >= events[0] - longint'(frames * channels) && first <= events[events.size() - 1])
        note($sformatf("integration %0d: samples %0d to %0d, %0d held at its start, %s%s", k, first, next - 1, held,
                       cut >= 0 ? $sformatf("handed over at sample %0d", cut + CLOSE_DELAY)
                                : $sformatf("handed over from sample %0d", next + longint'(channels)),
                       word_mark(held >= 4, ", lost")));
    end
  endfunction

  // Events a few samples apart from position 40 of the last frame of integration 3. Each one starts a
  // frame, so integrations end every four events while the first of them is still held.
  task automatic ledger_burst(int spacings [$], int count);
    longint  start;
    longint  index;
    longint  events [$];
    int      lost [$];
    int      last_held;
    int      counting;
    int      found;
    int      next;
    string   text;
    header_t header;
    directed_arm(4, start);
    index = start + 3 * 4 * longint'(channels) + 3 * longint'(channels) + 40;
    for (int e = 0; e < count; e++) begin
      events.push_back(index);
      index += longint'(spacings[e % spacings.size()]);
    end
    text = "";
    foreach (spacings[s])
      text = {text, s == 0 ? "" : ", ", $sformatf("%0d", spacings[s])};
    note($sformatf("%0d 1PPS events at samples %0d to %0d, spaced %s samples in turn", count, events[0],
                   events[count - 1], text));
    ledger_losses(start, 4, events, lost);
    if (lost.size() == 0) begin
      fail("no integration of the burst starts with four held");
      return;
    end
    foreach (lost[i])
      check(lost[i] == lost[0] + i, $sformatf("lost integrations %0d and %0d are not consecutive", lost[0], lost[i]));
    last_held = lost[0] - 1;
    counting = lost[lost.size() - 1] + 1;
    note($sformatf("integrations %0d to %0d expected lost, integration %0d to count them", lost[0],
                   lost[lost.size() - 1], counting));

    // Send the burst and wait for settled integrations
    pps_burst(events);
    note($sformatf("burst sent, first event captured at %0.1f ns, last at %0.1f ns",
                   pps_log_time[pps_log_time.size() - count], pps_log_time[pps_log_time.size() - 1]));
    wait_header(counting + 3, "after the burst");
    for (int i = directed_first; i < headers.size(); i++)
      note($sformatf("sequence %0d: header %08h, dropped %0d%s%s, %0d words, offered at %0.1f ns",
                     headers[i].word0[7:0], headers[i].word0, headers[i].word0[23:16],
                     word_mark(headers[i].word0[27], ", invalid"), word_mark(headers[i].word0[26], ", fault"),
                     headers[i].words, header_offer[i]));

    // Check that no lost integration has a packet
    foreach (lost[i])
      check(find_header(lost[i]) < 0, $sformatf("integration %0d, started with four held, has a packet", lost[i]));

    // Check the integrations that the burst ended
    for (int k = 3; k <= last_held; k++) begin
      found = find_header(k);
      if (found < 0) begin
        note($sformatf("integration %0d has no packet", k));
        continue;
      end
      check((headers[found].word0 & (INVALID_FLAG | FAULT_FLAG)) == (INVALID_FLAG | FAULT_FLAG),
            $sformatf("integration %0d, its last frame cut by the burst: header %08h lacks invalid and the fault bit",
                      k, headers[found].word0));
    end

    // Check that the packet after that of the last held integration counts the lost ones
    found = header_of(last_held, "the last integration held before the loss");
    next = header_of(counting, "the integration after the loss");
    if (found >= 0 && next >= 0) begin
      header = headers[next];
      check(next == found + 1, $sformatf("the packet of integration %0d is followed by that of %0d, expected %0d",
                                         last_held, headers[found + 1].word0[7:0], counting));
      check(int'(header.word0[23:16]) == lost.size(),
            $sformatf("integration %0d after %0d lost: header %08h has dropped %0d", counting, lost.size(), header.word0,
                      header.word0[23:16]));
      check(header.word0[27], $sformatf("integration %0d after the loss: header %08h is not invalid", counting,
                                        header.word0));
    end

    // Check that the integrations that follow are valid, in order and complete
    for (int k = counting + 1; k <= counting + 3; k++) begin
      found = header_of(k, $sformatf("integration %0d", k));
      if (found < 0)
        continue;
      header = headers[found];
      check(headers[found - 1].word0[7:0] == 8'(k - 1),
            $sformatf("integration %0d: header %08h follows sequence %0d", k, header.word0, headers[found - 1].word0[7:0]));
      check(header.word0[27:25] == 3'b000 && header.word0[23:16] == 8'd0,
            $sformatf("integration %0d after the burst: header %08h is not valid with dropped 0", k, header.word0));
      check_length(found, own_tone_count, $sformatf("integration %0d", k));
    end
  endtask

  // One burst loses one integration and lets the next one start within it. The other loses two.
  task automatic test_ledger_full();
    int spacings [$];
    ready_mode = READY_HIGH;
    own_setup(2);
    if (!need_channels(128, "ledger_full"))
      return;
    spacings = '{5};
    ledger_burst(spacings, 17);
    spacings = '{2, 3, 4, 5};
    ledger_burst(spacings, 17);
  endtask

  // Restarts at frame boundaries

  // Assert adc_rst_n 0.35 cycle after a core_clk edge, so that the assertion and a release 160 or
  // 170 ns later keep clear of every core_clk and adc_clk edge
  localparam real RESTART_PHASE = 0.35;
  localparam realtime RESTART_PULSE = 170.0;

  // Longest time from the adc_rst_n release to the first sample at the read port
  localparam realtime ADC_RECOVERY = 238.0;

  localparam logic [31:0] CLEAR_RESTART_BITS = 32'h0000_00c0;

  task automatic adc_reset_pulse(realtime at, realtime length);
    wait_until(at);
    adc_rst_n = 1'b0;
    restart_times.push_back($realtime);
    #(length);
    adc_rst_n = 1'b1;
  endtask

  function automatic logic [31:0] latency_word();
    return {16'(channels), 16'(channels + 45)};
  endfunction

  // Header fields that every packet of a directed run must have
  function automatic void check_directed_header(int found, int number, int frames, int tones, string what);
    header_t header;
    header = headers[found];
    check(header.word0[31:28] == 4'd2 && header.word0[7:0] == 8'(number) && header.word0[23:16] == 8'd0,
          $sformatf("%s: header %08h, expected sequence %0d and dropped 0", what, header.word0, number));
    check(header.word1 == 32'(frames), $sformatf("%s: header word 1 %08h, expected %0d frames", what, header.word1, frames));
    check(header.word3 == latency_word(),
          $sformatf("%s: header word 3 %08h, expected %08h (latency_cycles CHANNELS + 45)", what, header.word3,
                    latency_word()));
    check_length(found, tones, what);
  endfunction

  // Find the last core_clk edge after an adc_rst_n assertion that loads a sample into the read port
  // register. The core side sees the writer stop at its second or third edge. While integrations run,
  // a 1PPS whose reference edge is the n-th edge after the assertion, 40 samples into a frame, is an
  // alignment fault if that edge loads a sample and is ignored if it loads none.
  task automatic find_last_load(output int last_edge);
    logic [31:0] value;
    longint      grid;
    longint      base;
    bit          taken [6];
    for (int edge_number = 1; edge_number <= 5; edge_number++) begin
      // Put the frame grid on a known sample, then clear the sticky bits
      grid = pin_index + 16;
      place_pps(grid);
      wait_sample(grid + 8);
      command(REG_WRITE, STATUS_CLEAR, 1'b1, CLEAR_RESTART_BITS, DONE, "STATUS_CLEAR");

      // Restart 40 samples into a frame with a 1PPS for the sample of the numbered edge
      base = grid + longint'(channels) * ((pin_index + 16 - grid) / longint'(channels) + 1) + 40;
      place_pps(base + longint'(edge_number));
      wait_sample(base + 1);
      adc_reset_pulse(read_port_time(base) + RESTART_PHASE * core_period, RESET_LENGTH);
      repeat (40) @(posedge core_clk);
      register_read(STATUS, value);
      check(pps_placed(base + longint'(edge_number)), $sformatf("the 1PPS for sample %0d was not placed",
                                                               base + longint'(edge_number)));
      check(value[RECENTRED], $sformatf("STATUS %08h after an adc reset lacks recentred", value));
      taken[edge_number] = value[ALIGN_FAULT];
      note($sformatf("1PPS at edge %0d after the adc reset, 40 samples into a frame: STATUS %08h, %s", edge_number,
                     value, taken[edge_number] ? string'("an alignment fault") : string'("ignored")));
    end
    command(REG_WRITE, STATUS_CLEAR, 1'b1, CLEAR_RESTART_BITS, DONE, "STATUS_CLEAR");
    check(taken[1] && taken[2] && !taken[4] && !taken[5],
          $sformatf("1PPS events at edges 1 to 5 after an adc reset taken as %0d%0d%0d%0d%0d, but the core side sees the writer stop at its second or third edge",
                    taken[1], taken[2], taken[3], taken[4], taken[5]));
    last_edge = taken[3] ? 3 : 2;
    note($sformatf("the last sample before an adc reset is loaded at edge %0d after the assertion", last_edge));
  endtask

  // adc_rst_n swept so that the read data stops from 12 samples before the end of the first frame of
  // integration 1 to 6 samples into its second frame. Integration 0 loses its last frame, and turns
  // invalid without the restart bit, only when the read data stops after 1 to CHANNELS - 3 samples of
  // integration 1. The range ends one sample before a realignment's, because the FFT still takes in
  // the frame position of the cycle in which the read data stops. Integration 1 holds the restart.
  // Both report CHANNELS + 45 cycles, as measured or as carried over from the last measurement, and
  // INFO gives integration 1's figure.
  task automatic test_restart_frame_end();
    logic [31:0] info;
    logic [31:0] value;
    longint      start;
    longint      last;
    int          tones;
    int          frames;
    int          last_edge;
    int          read;
    int          found;
    bit          emitted;
    header_t     header [2];
    ready_mode = READY_HIGH;
    tones = 53;
    frames = channels == 128 ? 4 : 3;
    own_setup(tones);
    grid_period = 4 * longint'(channels);
    directed_arm(frames, start);
    find_last_load(last_edge);

    for (int offset = -12; offset <= 6; offset++) begin
      // Stop the read data after sample CHANNELS + offset of integration 1
      directed_arm(frames, start);
      read = channels + offset;
      last = start + longint'(frames * channels + read) - 1;
      wait_sample(last + 1);
      adc_reset_pulse(read_port_time(last) - (real'(last_edge) - RESTART_PHASE) * core_period, RESET_LENGTH);

      // Let integration 1 end the run, and read INFO after its packet
      #(0.5 * real'(channels) * core_period);
      command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP after the adc reset");
      wait_packets(2, "around the adc reset");
      register_read(INFO, info);
      register_read(STATUS, value);
      command(REG_WRITE, STATUS_CLEAR, 1'b1, CLEAR_RESTART_BITS, DONE, "STATUS_CLEAR");
      check(headers.size() == directed_first + 2,
            $sformatf("offset %0d: %0d result packets, expected 2 before the STOP took effect", offset,
                      headers.size() - directed_first));

      // Check both packets
      emitted = read < 1 || read > channels - 3;
      for (int number = 0; number < 2; number++) begin
        found = directed_first + number;
        header[number] = headers[found];
        check_directed_header(found, number, frames, tones, $sformatf("offset %0d, integration %0d", offset, number));
      end
      if (emitted) begin
        check(header[0].word0[27:25] == 3'b000,
              $sformatf("offset %0d: integration 0, with %0d samples of the next frame read, has header %08h, expected valid",
                        offset, read, header[0].word0));
        check(header[0].word2 == 32'(frames * tones),
              $sformatf("offset %0d: integration 0 made %0d accumulator writes, expected %0d", offset,
                        header[0].word2, frames * tones));
      end else begin
        check(header[0].word0[27:25] == 3'b100,
              $sformatf("offset %0d: integration 0, with %0d samples of the next frame read, has header %08h, expected invalid without the fault and restart bits",
                        offset, read, header[0].word0));
      end
      check(header[1].word0[27:25] == 3'b101,
            $sformatf("offset %0d: integration 1, holding the restart, has header %08h, expected invalid with the restart bit",
                      offset, header[1].word0));
      check(info == header[1].word3,
            $sformatf("offset %0d: INFO %08h after the packet of integration 1, whose word 3 is %08h", offset, info,
                      header[1].word3));
      check(value == {16'd0, 8'(tones), 8'h98},
            $sformatf("offset %0d: STATUS %08h after the last packet, expected %08h", offset, value,
                      {16'd0, 8'(tones), 8'h98}));
      note($sformatf("offset %0d: %0d samples of integration 1 read; integration 0 %08h, %0d writes, latency %0d; integration 1 %08h, %0d writes, latency %0d; INFO latency %0d",
                     offset, read, header[0].word0, header[0].word2, header[0].word3[15:0], header[1].word0,
                     header[1].word2, header[1].word3[15:0], info[15:0]));
    end
    note("read data stopped at 19 positions around the end of a first frame");
  endtask

  // The first read after a release comes earlier when the write pointer is already at zero at the
  // assertion, because the core side then sees it parked at once. Every restart of the sweep is
  // therefore asserted after a sample 8 past a multiple of 16, so that the pointer at each assertion
  // follows from the first read of the restart before and repeats once that has settled.
  function automatic longint restart_base();
    return 16 * ((pin_index + 24) / 16) + 8;
  endfunction

  // Find the first edge after an adc_rst_n assertion at which a 1PPS is an alignment fault. Every
  // event is placed by the edge after the assertion that would load its reference sample, from the
  // first edge after the release to the one after the longest recovery time. A restart without a
  // 1PPS goes first and sets the write pointer.
  task automatic find_first_fault(output int first_fault);
    logic [31:0] value;
    longint      base;
    int          first_edge;
    int          last_edge;
    first_edge = int'($ceil((RESTART_PHASE * core_period + RESTART_PULSE) / core_period));
    last_edge = int'($floor((RESTART_PHASE * core_period + RESTART_PULSE + ADC_RECOVERY) / core_period)) + 1;
    base = restart_base();
    wait_sample(base + 1);
    adc_reset_pulse(read_port_time(base) + RESTART_PHASE * core_period, RESTART_PULSE);
    repeat (60) @(posedge core_clk);
    command(REG_WRITE, STATUS_CLEAR, 1'b1, CLEAR_RESTART_BITS, DONE, "STATUS_CLEAR");
    first_fault = -1;
    for (int edge_number = first_edge; edge_number <= last_edge; edge_number++) begin
      base = restart_base();
      place_pps(base + longint'(edge_number));
      wait_sample(base + 1);
      adc_reset_pulse(read_port_time(base) + RESTART_PHASE * core_period, RESTART_PULSE);
      wait_until(read_port_time(base) + real'(edge_number + 8) * core_period);
      register_read(STATUS, value);
      command(REG_WRITE, STATUS_CLEAR, 1'b1, CLEAR_RESTART_BITS, DONE, "STATUS_CLEAR");
      check(pps_placed(base + longint'(edge_number)), $sformatf("the 1PPS for sample %0d was not placed",
                                                               base + longint'(edge_number)));
      check(value[RECENTRED], $sformatf("STATUS %08h after an adc reset lacks recentred", value));
      note($sformatf("1PPS at edge %0d after the adc reset, %0.1f ns after the release: STATUS %08h", edge_number,
                     real'(edge_number) * core_period - RESTART_PHASE * core_period - RESTART_PULSE, value));
      if (value[ALIGN_FAULT]) begin
        first_fault = edge_number;
        break;
      end
    end
    if (first_fault < 0)
      give_up($sformatf("no 1PPS up to edge %0d after an adc reset was an alignment fault, so no sample reached the read port within %0.0f ns of the release",
                        last_edge, ADC_RECOVERY));
  endtask

  // Integration 0 of a directed run restarted 40 samples into its third frame, which is 8 past a
  // multiple of 16 samples, with a 1PPS whose reference edge is the given edge after the assertion.
  // STATUS is read three frames after the event, and the run ends with integration 1.
  task automatic restart_and_pps(int frames, int edge_number, output logic [31:0] status);
    longint start;
    longint base;
    longint index;
    directed_arm(frames, start);
    base = start + 2 * longint'(channels) + 40;
    index = base + longint'(edge_number);
    place_pps(index);
    wait_sample(base + 1);
    adc_reset_pulse(read_port_time(base) + RESTART_PHASE * core_period, RESTART_PULSE);
    wait_until(read_port_time(base) + real'(index - base + 3 * channels) * core_period);
    register_read(STATUS, status);
    command(REG_WRITE, STATUS_CLEAR, 1'b1, CLEAR_RESTART_BITS, DONE, "STATUS_CLEAR");
    check(pps_placed(index), $sformatf("the 1PPS for sample %0d was not placed", index));
    wait_header(0, "integration 0 around the adc reset");
    command(STOP, 16'h0, 1'b0, 32'h0, DONE, "STOP in integration 1");
    wait_packets(2, "around the adc reset");
    check(headers.size() == directed_first + 2,
          $sformatf("%0d result packets, expected 2 before the STOP took effect", headers.size() - directed_first));
  endtask

  // 1PPS swept over the first read after an adc_rst_n release, with integrations of 10 frames. The
  // edges are counted from the assertion. With base the sample loaded at the last edge before it, a
  // 1PPS for sample base + n has the n-th edge as its reference edge. Before the first read the event loads no sample and is ignored, so integration 1
  // stays unsettled. At the first read it is on the new frame boundary, restarts the phases and cuts
  // nothing. After it, it is an alignment fault in integration 0. The first read is found as the first
  // edge whose event settles integration 1, and a 1PPS four frames after it must be on a boundary too.
  task automatic test_restart_first_read();
    logic [31:0] value;
    logic [31:0] status [$];
    logic [31:0] expected;
    longint      start;
    int          frames;
    int          tones;
    int          first_fault;
    int          first_read;
    int          edges [$];
    header_t     restarted [$];
    header_t     following [$];
    bit          fault;
    ready_mode = READY_HIGH;
    tones = 24;
    frames = 10;
    own_setup(tones);
    grid_period = 4 * longint'(channels);
    directed_arm(frames, start);
    find_first_fault(first_fault);

    // One run for each edge from four before the first fault to two after it
    for (int edge_number = first_fault - 4; edge_number <= first_fault + 2; edge_number++) begin
      restart_and_pps(frames, edge_number, value);
      edges.push_back(edge_number);
      status.push_back(value);
      restarted.push_back(headers[directed_first]);
      following.push_back(headers[directed_first + 1]);
      check_directed_header(directed_first, 0, frames, tones, $sformatf("1PPS at edge %0d, integration 0", edge_number));
      check_directed_header(directed_first + 1, 1, frames, tones,
                            $sformatf("1PPS at edge %0d, integration 1", edge_number));
      note($sformatf("1PPS at edge %0d, %0.1f ns after the release: STATUS %08h, integration 0 %08h, integration 1 %08h with %0d writes",
                     edge_number, real'(edge_number) * core_period - RESTART_PHASE * core_period - RESTART_PULSE,
                     value, headers[directed_first].word0, headers[directed_first + 1].word0,
                     headers[directed_first + 1].word2));
    end

    // The first event that settles integration 1 is at the first read
    first_read = -1;
    foreach (edges[k])
      if (first_read < 0 && !following[k].word0[27])
        first_read = edges[k];
    if (first_read < 0 || first_read == edges[0]) begin
      fail($sformatf("no 1PPS from edge %0d to %0d after the adc reset was ignored and then settled integration 1",
                     edges[0], edges[edges.size() - 1]));
      return;
    end
    note($sformatf("the first sample after the adc reset is read at edge %0d, %0.1f ns after the release", first_read,
                   real'(first_read) * core_period - RESTART_PHASE * core_period - RESTART_PULSE));
    check(real'(first_read) * core_period - RESTART_PHASE * core_period - RESTART_PULSE <= ADC_RECOVERY,
          $sformatf("the first sample after the adc reset reached the read port later than %0.0f ns after the release",
                    ADC_RECOVERY));

    // Check each run against the place of its event
    foreach (edges[k]) begin
      fault = edges[k] > first_read;
      expected = {16'd0, 8'(tones), 1'b1, fault, 6'b011111};
      check(status[k] == expected,
            $sformatf("1PPS at edge %0d, %0d from the first read after the adc reset: STATUS %08h, expected %08h",
                      edges[k], edges[k] - first_read, status[k], expected));
      check(restarted[k].word0[27:25] == {1'b1, fault, 1'b1},
            $sformatf("1PPS at edge %0d, %0d from the first read: integration 0 has header %08h, expected invalid with the restart bit%s",
                      edges[k], edges[k] - first_read, restarted[k].word0,
                      fault ? string'(" and the fault bit") : string'(" only")));
      if (edges[k] < first_read)
        check(following[k].word0[26:25] == 2'b00,
              $sformatf("1PPS at edge %0d, before the first read: integration 1 has header %08h, expected invalid through settling only",
                        edges[k], following[k].word0));
      else
        check(following[k].word0[27:25] == 3'b000,
              $sformatf("1PPS at edge %0d, %0d from the first read: integration 1 has header %08h, expected valid",
                        edges[k], edges[k] - first_read, following[k].word0));
      check(following[k].word2 == 32'(frames * tones),
            $sformatf("1PPS at edge %0d: integration 1, whose frames are whole, made %0d accumulator writes, expected %0d",
                      edges[k], following[k].word2, frames * tones));
    end

    // A 1PPS four frames after the first read, with none at it
    restart_and_pps(frames, first_read + 4 * channels, value);
    note($sformatf("1PPS four frames after the first read: STATUS %08h, integration 0 %08h, integration 1 %08h", value,
                   headers[directed_first].word0, headers[directed_first + 1].word0));
    check(value == {16'd0, 8'(tones), 8'h9f},
          $sformatf("1PPS four frames after the first read after the adc reset: STATUS %08h, expected %08h", value,
                    {16'd0, 8'(tones), 8'h9f}));
    check(headers[directed_first].word0[27:25] == 3'b101,
          $sformatf("integration 0 holding the adc reset and a 1PPS on the new boundary: header %08h",
                    headers[directed_first].word0));
    check(headers[directed_first + 1].word0[27:25] == 3'b000,
          $sformatf("integration 1 after a 1PPS on the new boundary: header %08h", headers[directed_first + 1].word0));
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
      "swap_iq": test_swap_iq();
      "swap_iq_write": test_swap_iq_write();
      "swap_iq_control": test_swap_iq_control();
      "arm_after_stop": test_arm_after_stop();
      "realigned_latency": test_realigned_latency();
      "frames_cut_change": test_frames_cut_change();
      "frames_restart_change": test_frames_restart_change();
      "two_cut_frames": test_two_cut_frames();
      "four_cut_frames": test_four_cut_frames();
      "bound_one_cut": test_bound_one_cut();
      "bound_three_cuts": test_bound_three_cuts();
      "ledger_full": test_ledger_full();
      "restart_frame_end": test_restart_frame_end();
      "restart_first_read": test_restart_first_read();
      default: fail($sformatf("unknown test %s", name));
    endcase
    note($sformatf("%s finished", name));
  endtask

  function automatic realtime test_limit(string name);
    if (name == "workload" || name == "tone_offset" || name == "max_tones" || name == "pps_align"
        || name == "swap_iq" || name == "swap_iq_write" || name == "swap_iq_control")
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
