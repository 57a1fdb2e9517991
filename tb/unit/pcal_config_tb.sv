// Configuration unit testbench

`timescale 1ns / 1ps

module pcal_config_tb;

  localparam int CHANNELS = 128;
  localparam logic [31:0] POISON = 32'hDEAD_BEEF;

  // Command codes
  localparam logic [3:0] REG_WRITE = 4'd1;
  localparam logic [3:0] REG_READ = 4'd2;
  localparam logic [3:0] COEF_WRITE = 4'd3;
  localparam logic [3:0] COEF_READ = 4'd4;
  localparam logic [3:0] TONE_WRITE = 4'd5;
  localparam logic [3:0] TONE_READ = 4'd6;
  localparam logic [3:0] ARM = 4'd7;
  localparam logic [3:0] STOP = 4'd8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;

  logic        cmd_valid = 1'b0;
  logic        cmd_ready;
  logic [32:0] cmd_data = '0;
  logic        cmd_in_reset = 1'b0;
  logic        resp_valid;
  logic        resp_ready = 1'b0;
  logic [32:0] resp_data;

  logic        coef_en;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [31:0] coef_rdata = POISON;
  logic        tone_en;
  logic        tone_we;
  logic [7:0]  tone_addr;
  logic [31:0] tone_wdata;
  logic [31:0] tone_rdata = POISON;

  logic        sync_edge;
  logic        swap_iq;
  logic [23:0] integration_frames;
  logic [7:0]  tone_count;
  logic        arm;
  logic        stop;

  logic        armed = 1'b0;
  logic        running = 1'b0;
  logic        control_active = 1'b0;
  logic        accumulator_busy = 1'b0;
  logic        readout_idle = 1'b1;
  logic        align_fault = 1'b0;
  logic        recentre = 1'b0;
  logic        overrun = 1'b0;
  logic [15:0] latency_cycles = 16'd173;

  logic [31:0] coef_table [256];
  logic [31:0] tone_table [256];
  logic [31:0] coef_stage = POISON;
  logic [31:0] tone_stage = POISON;

  logic [32:0] command_queue [$];
  logic [32:0] expected_queue [$];
  bit          take_command;
  bit          take_response;
  int          stall_percent = 0;
  int          ready_percent = 100;

  int          errors = 0;
  int          checks = 0;
  int          clear_writes = 0;
  int          clear_bad = 0;
  int          arm_pulses = 0;
  int          stop_pulses = 0;
  bit          popped_during_clear = 1'b0;

  pcal_config #(
    .CHANNELS (CHANNELS)
  ) u_dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .cmd_valid          (cmd_valid),
    .cmd_ready          (cmd_ready),
    .cmd_data           (cmd_data),
    .cmd_in_reset       (cmd_in_reset),
    .resp_valid         (resp_valid),
    .resp_ready         (resp_ready),
    .resp_data          (resp_data),
    .coef_en            (coef_en),
    .coef_we            (coef_we),
    .coef_addr          (coef_addr),
    .coef_wdata         (coef_wdata),
    .coef_rdata         (coef_rdata),
    .tone_en            (tone_en),
    .tone_we            (tone_we),
    .tone_addr          (tone_addr),
    .tone_wdata         (tone_wdata),
    .tone_rdata         (tone_rdata),
    .sync_edge          (sync_edge),
    .swap_iq            (swap_iq),
    .integration_frames (integration_frames),
    .tone_count         (tone_count),
    .arm                (arm),
    .stop               (stop),
    .armed              (armed),
    .running            (running),
    .control_active     (control_active),
    .accumulator_busy   (accumulator_busy),
    .readout_idle       (readout_idle),
    .align_fault        (align_fault),
    .recentre           (recentre),
    .overrun            (overrun),
    .latency_cycles     (latency_cycles)
  );

  always begin
    #6.25 clk = ~clk;
  end

  // Model port 0 of both tables with the wrapper timing: data for a read
  // issued in cycle t is valid in cycle t + 2 only.
  always @(posedge clk) begin
    coef_rdata <= coef_stage;
    tone_rdata <= tone_stage;
    coef_stage <= (coef_en && !coef_we) ? coef_table[coef_addr] : POISON;
    tone_stage <= (tone_en && !tone_we) ? tone_table[tone_addr] : POISON;
    if (coef_en && coef_we) begin
      coef_table[coef_addr] <= coef_wdata;
    end
    if (tone_en && tone_we) begin
      tone_table[tone_addr] <= tone_wdata;
    end
  end

  // Model the arm state of frame control
  always @(posedge clk) begin
    if (arm) begin
      armed <= 1'b1;
    end else if (stop && !running) begin
      armed <= 1'b0;
    end
  end

  // Count clearing writes and command pulses
  always @(negedge clk) begin
    if (rst_n && tone_en && tone_we && !u_dut.status_word[4]) begin
      clear_writes++;
      if ((tone_wdata != 32'd0) || (int'(tone_addr) != clear_writes - 1)) begin
        clear_bad++;
      end
    end
    if (cmd_valid && cmd_ready && !u_dut.status_word[4]) begin
      popped_during_clear = 1'b1;
    end
    arm_pulses += int'(arm);
    stop_pulses += int'(stop);
    take_command = cmd_valid & cmd_ready;
    take_response = resp_valid & resp_ready;
  end

  // Feed the command words and compare the response words
  always @(posedge clk) begin
    logic [32:0] wanted;
    if (take_command) begin
      void'(command_queue.pop_front());
    end
    if (take_response) begin
      checks++;
      if (expected_queue.size() == 0) begin
        fail($sformatf("unexpected response word %09h", resp_data));
      end else begin
        wanted = expected_queue.pop_front();
        if (resp_data != wanted) begin
          fail($sformatf("response word %09h, expected %09h", resp_data, wanted));
        end
      end
    end
    #1;
    cmd_valid = (command_queue.size() != 0) && ($urandom_range(99) >= stall_percent);
    cmd_data = (command_queue.size() != 0) ? command_queue[0] : '0;
    resp_ready = ($urandom_range(99) < ready_percent);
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

  function automatic logic [32:0] word(input bit last, input logic [31:0] data);
    return {last, data};
  endfunction

  function automatic logic [31:0] command_word(input logic [3:0] code, input logic [15:0] address);
    return {code, 12'd0, address};
  endfunction

  // Queue a command and its expected response
  task automatic send(input logic [3:0] code, input logic [15:0] address, input int length, input logic [31:0] data, input logic [7:0] status, input logic [31:0] read_data);
    command_queue.push_back(word(length == 1, command_word(code, address)));
    for (int k = 1; k < length; k++) begin
      command_queue.push_back(word(k == length - 1, data + 32'(k - 1)));
    end
    expected_queue.push_back(word(1'b0, {4'd1, code, status, address}));
    expected_queue.push_back(word(1'b1, read_data));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [7:0] status);
    send(REG_WRITE, address, 2, data, status, 32'd0);
  endtask

  task automatic reg_read(input logic [15:0] address, input logic [7:0] status, input logic [31:0] data);
    send(REG_READ, address, 1, 32'd0, status, data);
  endtask

  task automatic tone_write(input logic [15:0] address, input logic [31:0] data, input logic [7:0] status);
    send(TONE_WRITE, address, 2, data, status, 32'd0);
  endtask

  task automatic tone_read(input logic [15:0] address, input logic [7:0] status, input logic [31:0] data);
    send(TONE_READ, address, 1, 32'd0, status, data);
  endtask

  // Wait until every queued command has its response
  task automatic settle();
    int guard;
    guard = 0;
    while (((command_queue.size() != 0) || (expected_queue.size() != 0)) && (guard < 100000)) begin
      @(posedge clk);
      guard++;
    end
    if (guard >= 100000) begin
      fail($sformatf("timed out with %0d command words and %0d response words left", command_queue.size(), expected_queue.size()));
      command_queue.delete();
      expected_queue.delete();
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic logic [31:0] status_word(input bit busy, input bit armed_bit, input bit coef_bit, input bit overrun_bit, input bit fault_bit, input bit recentred_bit, input int tones);
    return {16'd0, 8'(tones), recentred_bit, fault_bit, overrun_bit, 1'b1, coef_bit, 1'b0, armed_bit, busy};
  endfunction

  task automatic pulse(ref logic signal_bit);
    @(posedge clk);
    #1;
    signal_bit = 1'b1;
    @(posedge clk);
    #1;
    signal_bit = 1'b0;
  endtask

  initial begin
    int tones;
    logic [31:0] coef_before [256];
    logic [31:0] tone_before [256];

    $display("Configuration test, %0d channels", CHANNELS);

    // Fill the tables with power-up garbage
    for (int k = 0; k < 256; k++) begin
      coef_table[k] = $urandom();
      tone_table[k] = $urandom() | 32'h8000_0000;
    end

    // Queue a command during reset and clearing
    reg_read(16'd2, 8'd0, status_word(0, 0, 0, 0, 0, 0, 0));

    // Give the reset a falling edge, because gated flops see no clock during it
    #1;
    rst_n = 1'b0;
    repeat (12) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Clearing of the tone table after reset
    $display("Clearing the tone table");
    settle();
    expect_value("clearing writes", clear_writes, CHANNELS);
    expect_value("clearing writes with a wrong address or data", clear_bad, 0);
    expect_value("words taken during clearing", int'(popped_during_clear), 0);
    for (int k = 0; k < CHANNELS; k++) begin
      if (tone_table[k] != 32'd0) begin
        fail($sformatf("tone word %0d is %08h after clearing", k, tone_table[k]));
      end
    end

    // Register reads and writes
    $display("Registers");
    stall_percent = 30;
    ready_percent = 60;
    reg_read(16'd0, 8'd0, 32'd0);
    reg_read(16'd1, 8'd0, 32'd625000);
    reg_read(16'd3, 8'd0, 32'd0);
    reg_read(16'd4, 8'd0, {16'd128, 16'd173});
    reg_write(16'd0, 32'h0000_0001, 8'd0);
    reg_read(16'd0, 8'd0, 32'd1);
    reg_write(16'd0, 32'hFFFF_FFFE, 8'd0);
    reg_read(16'd0, 8'd0, 32'd2);
    reg_write(16'd1, 32'd3, 8'd6);
    reg_write(16'd1, 32'd0, 8'd6);
    reg_write(16'd1, 32'h0100_0000, 8'd6);
    reg_read(16'd1, 8'd0, 32'd625000);
    reg_write(16'd1, 32'd8, 8'd0);
    reg_read(16'd1, 8'd0, 32'd8);
    reg_write(16'd1, 32'hFF00_0009, 8'd0);
    reg_read(16'd1, 8'd0, 32'd9);
    reg_write(16'd1, 32'h00FF_FFFF, 8'd0);
    reg_read(16'd1, 8'd0, 32'h00FF_FFFF);
    reg_write(16'd2, 32'd0, 8'd4);
    reg_write(16'd4, 32'd0, 8'd4);
    reg_write(16'd5, 32'd0, 8'd4);
    reg_read(16'd5, 8'd4, 32'd0);
    reg_read(16'hFFFF, 8'd4, 32'd0);
    settle();
    expect_value("sync_edge", int'(sync_edge), 0);
    expect_value("swap_iq", int'(swap_iq), 1);
    expect_value("integration_frames", int'(integration_frames), 24'hFF_FFFF);

    // Sticky status bits
    $display("Sticky status bits");
    pulse(align_fault);
    pulse(recentre);
    pulse(overrun);
    reg_read(16'd2, 8'd0, status_word(0, 0, 0, 1, 1, 1, 0));
    reg_write(16'd3, 32'h0000_0040, 8'd0);
    reg_read(16'd2, 8'd0, status_word(0, 0, 0, 1, 0, 1, 0));
    reg_write(16'd3, 32'hFFFF_FFFF, 8'd0);
    reg_read(16'd2, 8'd0, status_word(0, 0, 0, 0, 0, 0, 0));
    settle();

    // Coefficient table
    $display("Coefficient table");
    send(COEF_WRITE, 16'd5, 2, 32'h1234_5678, 8'd0, 32'd0);
    send(COEF_READ, 16'd5, 1, 32'd0, 8'd0, 32'h1234_5678);
    send(COEF_WRITE, 16'd127, 2, 32'h8081_7F01, 8'd0, 32'd0);
    send(COEF_READ, 16'd127, 1, 32'd0, 8'd0, 32'h8081_7F01);
    send(COEF_WRITE, 16'd128, 2, 32'h5555_5555, 8'd4, 32'd0);
    send(COEF_READ, 16'd128, 1, 32'd0, 8'd4, 32'd0);
    reg_read(16'd2, 8'd0, status_word(0, 0, 1, 0, 0, 0, 0));
    settle();
    expect_value("coefficient word 128 kept", int'(coef_table[128] != 32'h5555_5555), 1);

    // Wrong packet lengths and unknown codes
    $display("Packet lengths and unknown codes");
    send(COEF_WRITE, 16'd6, 1, 32'd0, 8'd3, 32'd0);
    send(COEF_READ, 16'd6, 2, 32'h7777_7777, 8'd3, 32'd0);
    send(REG_WRITE, 16'd0, 3, 32'h0000_0001, 8'd3, 32'd0);
    send(REG_WRITE, 16'd0, 1, 32'd0, 8'd3, 32'd0);
    send(ARM, 16'd0, 2, 32'd0, 8'd3, 32'd0);
    send(TONE_WRITE, 16'd9, 5, 32'h8000_0001, 8'd3, 32'd0);
    send(4'd0, 16'd0, 1, 32'd0, 8'd2, 32'd0);
    send(4'd9, 16'd3, 2, 32'd0, 8'd2, 32'd0);
    send(4'd15, 16'hABCD, 4, 32'd0, 8'd2, 32'd0);
    reg_read(16'd0, 8'd0, 32'd2);
    settle();
    expect_value("arm pulses after a long ARM", arm_pulses, 0);
    expect_value("tone word 9 kept", int'(tone_table[9]), 0);
    expect_value("coefficient word 6 kept", int'(coef_table[6] == 32'h7777_7777), 0);

    // Tone table and the enabled count
    $display("Tone table and enabled count");
    tone_write(16'd10, 32'h8000_0100, 8'd0);
    tone_read(16'd10, 8'd0, 32'h8000_0100);
    reg_read(16'd2, 8'd0, status_word(0, 0, 1, 0, 0, 0, 1));
    tone_write(16'd10, 32'h8000_0200, 8'd0);
    reg_read(16'd2, 8'd0, status_word(0, 0, 1, 0, 0, 0, 1));
    tone_write(16'd10, 32'h0000_0200, 8'd0);
    reg_read(16'd2, 8'd0, status_word(0, 0, 1, 0, 0, 0, 0));
    tone_write(16'd11, 32'h7FFF_FFFF, 8'd0);
    reg_read(16'd2, 8'd0, status_word(0, 0, 1, 0, 0, 0, 0));
    tone_read(16'd200, 8'd4, 32'd0);
    tone_write(16'd128, 32'h8000_0000, 8'd4);
    settle();
    expect_value("tone_count", int'(tone_count), 0);

    // Enable 80 tones, refuse the 81st
    $display("Eighty tones and the 81st");
    stall_percent = 0;
    ready_percent = 100;
    for (int k = 0; k < 80; k++) begin
      tone_write(16'(k), 32'h8000_0000 | 32'(k), 8'd0);
    end
    settle();
    expect_value("tone_count after 80", int'(tone_count), 80);
    tone_write(16'd80, 32'h8000_0050, 8'd5);
    tone_read(16'd80, 8'd0, 32'd0);
    tone_write(16'd3, 32'h8123_4567, 8'd0);
    tone_read(16'd3, 8'd0, 32'h8123_4567);
    tone_write(16'd81, 32'h0000_0051, 8'd0);
    reg_read(16'd2, 8'd0, status_word(0, 0, 1, 0, 0, 0, 80));
    tone_write(16'd3, 32'h0000_0003, 8'd0);
    reg_read(16'd2, 8'd0, status_word(0, 0, 1, 0, 0, 0, 79));
    tone_write(16'd80, 32'h8000_0050, 8'd0);
    reg_read(16'd2, 8'd0, status_word(0, 0, 1, 0, 0, 0, 80));
    tone_write(16'd82, 32'h8000_0052, 8'd5);
    settle();
    expect_value("tone_count after the refusals", int'(tone_count), 80);
    tones = 0;
    for (int k = 0; k < CHANNELS; k++) begin
      tones += int'(tone_table[k][31]);
    end
    expect_value("enabled words in the table", tones, 80);

    // ARM, STOP and the busy refusals
    $display("ARM, STOP and busy refusals");
    coef_before = coef_table;
    tone_before = tone_table;
    send(ARM, 16'd0, 1, 32'd0, 8'd0, 32'd0);
    tone_write(16'd100, 32'h8000_0064, 8'd1);
    send(ARM, 16'd0, 1, 32'd0, 8'd0, 32'd0);
    send(COEF_WRITE, 16'd1, 2, 32'h0101_0101, 8'd1, 32'd0);
    send(COEF_READ, 16'd1, 1, 32'd0, 8'd1, 32'd0);
    tone_read(16'd1, 8'd1, 32'd0);
    tone_write(16'd200, 32'd0, 8'd4);
    reg_read(16'd2, 8'd0, status_word(1, 1, 1, 0, 0, 0, 80));
    reg_write(16'd1, 32'd8, 8'd0);
    send(STOP, 16'd0, 1, 32'd0, 8'd0, 32'd0);
    reg_read(16'd2, 8'd0, status_word(0, 0, 1, 0, 0, 0, 80));
    send(STOP, 16'd0, 1, 32'd0, 8'd0, 32'd0);
    settle();
    expect_value("arm pulses", arm_pulses, 2);
    expect_value("stop pulses", stop_pulses, 2);
    expect_value("integration_frames while armed", int'(integration_frames), 8);
    expect_value("tables unchanged while armed", int'((coef_table == coef_before) && (tone_table == tone_before)), 1);

    // Busy from each source
    $display("Busy from the pipeline and the readout");
    control_active = 1'b1;
    tone_write(16'd100, 32'h8000_0064, 8'd1);
    settle();
    control_active = 1'b0;
    accumulator_busy = 1'b1;
    send(COEF_WRITE, 16'd1, 2, 32'h0101_0101, 8'd1, 32'd0);
    settle();
    accumulator_busy = 1'b0;
    readout_idle = 1'b0;
    tone_read(16'd1, 8'd1, 32'd0);
    reg_read(16'd2, 8'd0, status_word(1, 0, 1, 0, 0, 0, 80));
    settle();
    readout_idle = 1'b1;
    tone_read(16'd1, 8'd0, 32'h8000_0001);
    settle();

    // Abandon partial commands when the FIFO core side is in reset
    $display("Partial commands and a FIFO reset");
    command_queue.push_back(word(1'b0, command_word(REG_WRITE, 16'd1)));
    repeat (10) @(posedge clk);
    #1;
    cmd_in_reset = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    cmd_in_reset = 1'b0;
    command_queue.push_back(word(1'b0, command_word(4'd12, 16'd0)));
    command_queue.push_back(word(1'b0, 32'd0));
    repeat (10) @(posedge clk);
    #1;
    cmd_in_reset = 1'b1;
    repeat (6) @(posedge clk);
    #1;
    cmd_in_reset = 1'b0;
    reg_read(16'd1, 8'd0, 32'd8);
    settle();
    expect_value("integration_frames after the abandoned write", int'(integration_frames), 8);

    // Commands right after the FIFO reset, under back-pressure
    stall_percent = 50;
    ready_percent = 30;
    reg_write(16'd0, 32'd1, 8'd0);
    reg_read(16'd0, 8'd0, 32'd1);
    reg_read(16'd4, 8'd0, {16'd128, 16'd173});
    settle();
    expect_value("sync_edge at the end", int'(sync_edge), 1);
    expect_value("swap_iq at the end", int'(swap_iq), 0);

    if (errors == 0) begin
      $display("PASS pcal_config_tb (%0d checks)", checks);
    end else begin
      $display("FAIL pcal_config_tb: %0d errors in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
