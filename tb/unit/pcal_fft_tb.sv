// FFT unit testbench

module pcal_fft_tb;

  parameter int CHANNELS = 128;
  localparam int M = $clog2(CHANNELS);
  localparam int WIDTH = 15 + M;
  localparam int MAX_CYCLES = 8192;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic [14:0]      in_re = '0;
  logic [14:0]      in_im = '0;
  logic [M-1:0]     in_position = '0;
  logic [7:0]       in_tag = '0;
  logic             out_valid;
  logic [WIDTH-1:0] out_re;
  logic [WIDTH-1:0] out_im;
  logic [M-1:0]     out_index;
  logic [7:0]       out_tag;

  logic [63:0]      stimulus [MAX_CYCLES];
  logic [95:0]      expected [MAX_CYCLES];
  string            directory;
  int               cycles;
  int               errors = 0;
  int               bin_checks = 0;
  int               index_checks = 0;
  int               valid_bins = 0;
  int               after_dropped_bins = 0;
  logic             tag_settled;
  logic [7:0]       previous_tag;
  int               tag_cycles = 0;
  int               tag_changes = 0;
  int               tag_starts = 0;

  pcal_fft #(
    .CHANNELS (CHANNELS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_re       (in_re),
    .in_im       (in_im),
    .in_position (in_position),
    .in_tag      (in_tag),
    .out_valid   (out_valid),
    .out_re      (out_re),
    .out_im      (out_im),
    .out_index   (out_index),
    .out_tag     (out_tag)
  );

  always #6250ps clk = ~clk;

  // Arm the tag check at the first valid bin after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_settled <= 1'b0;
    end else if (out_valid) begin
      tag_settled <= 1'b1;
    end
  end

  always @(posedge clk) begin
    previous_tag <= out_tag;
  end

  // Compare one output cycle against the expected word
  task automatic check(int cycle);
    logic [95:0] word;
    word = expected[cycle + 1];
    if (out_valid === 1'b1) begin
      valid_bins++;
    end
    if (word[88]) begin
      index_checks++;
      if (out_valid !== word[84] || out_index !== word[72 +: M]) begin
        errors++;
        $display("cycle %0d: valid %b index %0d, expected %b %0d", cycle, out_valid, out_index,
                 word[84], word[72 +: M]);
      end
    end

    // Check that the tag changes only with a valid bin of index 0. This is the
    // rule that the accumulator's mutant proof assumes at its input.
    if (tag_settled) begin
      tag_cycles++;
      if (out_tag !== previous_tag) begin
        tag_changes++;
        if (out_valid === 1'b1 && out_index === '0) begin
          tag_starts++;
        end else begin
          errors++;
          $display("cycle %0d: tag %h after %h at valid %b index %0d, outside a frame start", cycle,
                   out_tag, previous_tag, out_valid, out_index);
        end
      end
    end

    if (word[89]) begin
      bin_checks++;
      if (word[64]) begin
        after_dropped_bins++;
      end
      if (out_re !== word[32 +: WIDTH] || out_im !== word[0 +: WIDTH] || out_tag !== word[56 +: 8]) begin
        errors++;
        $display("cycle %0d index %0d: bin %h %h tag %h, expected %h %h %h", cycle, out_index,
                 out_re, out_im, out_tag, word[32 +: WIDTH], word[0 +: WIDTH], word[56 +: 8]);
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/dsp";
    end
    $readmemh($sformatf("%s/fft_%0d_stimulus.hex", directory, CHANNELS), stimulus);
    $readmemh($sformatf("%s/fft_%0d_expected.hex", directory, CHANNELS), expected);
    cycles = int'(stimulus[0]);
    $display("pcal_fft_tb: CHANNELS=%0d, %0d cycles from %s", CHANNELS, cycles, directory);
    if (cycles <= 0 || cycles >= MAX_CYCLES || int'(expected[0]) != cycles) begin
      $display("FAIL: vector files missing or inconsistent");
      $finish;
    end

    // Release the reset
    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    // Check the outputs of each cycle, then drive its inputs, both at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      check(cycle);
      in_valid = stimulus[cycle + 1][56];
      in_tag = stimulus[cycle + 1][55:48];
      in_position = stimulus[cycle + 1][32 +: M];
      in_re = stimulus[cycle + 1][30:16];
      in_im = stimulus[cycle + 1][14:0];
      if (cycle % 1024 == 1023) begin
        $display("  cycle %0d: %0d bins checked, %0d errors", cycle + 1, bin_checks, errors);
      end
    end

    $display("pcal_fft_tb: %0d bins and %0d index cycles checked, %0d valid bins seen, %0d errors",
             bin_checks, index_checks, valid_bins, errors);
    $display("pcal_fft_tb: %0d bins checked after a dropped frame with events, each with its own frame's tag",
             after_dropped_bins);
    $display("pcal_fft_tb: tag rule checked in %0d cycles, %0d tag changes, %0d of them at a frame start",
             tag_cycles, tag_changes, tag_starts);
    if (tag_starts == 0) begin
      $display("pcal_fft_tb: no tag change at a frame start, so the tag rule was not exercised");
    end
    if (errors == 0 && bin_checks > 0 && bin_checks == valid_bins && after_dropped_bins > 0 && tag_starts > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
