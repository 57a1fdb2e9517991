// Tone selector unit testbench

`timescale 1ns / 1ps

module pcal_tone_selector_tb;

  parameter int CHANNELS = 128;
  parameter string VECTORS = "build/backend/vectors/128";
  localparam int M = $clog2(CHANNELS);
  localparam int LATENCY = 8;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            in_valid = 1'b0;
  logic [15+M-1:0] in_re = '0;
  logic [15+M-1:0] in_im = '0;
  logic [M-1:0]    in_index = '0;
  logic [7:0]      in_tag = '0;
  logic            out_valid;
  logic            out_enabled;
  logic [6:0]      out_slot;
  logic [16+M-1:0] out_re;
  logic [16+M-1:0] out_im;
  logic [M-1:0]    out_index;
  logic [7:0]      out_tag;
  logic            tone_en = 1'b0;
  logic            tone_we = 1'b0;
  logic [7:0]      tone_addr = '0;
  logic [31:0]     tone_wdata = '0;
  logic [31:0]     tone_rdata;

  pcal_tone_selector #(.CHANNELS(CHANNELS)) dut (.*);

  always #6.25 clk = ~clk;

  logic [31:0] table_words [0:256];
  logic [95:0] input_words [0:16383];
  logic [95:0] expected_words [0:16383];

  int cycle = 0;
  int errors = 0;
  int checked = 0;
  int enabled_checked = 0;
  int input_cycles [$];
  int next_expected = 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check table readback two cycles after each read
  logic [1:0] read_pipe = '0;
  logic [7:0] read_address [2];
  int readbacks = 0;

  always @(posedge clk) begin
    read_pipe <= {read_pipe[0], tone_en & ~tone_we};
    read_address[0] <= tone_addr;
    read_address[1] <= read_address[0];
    if (read_pipe[1]) begin
      if (tone_rdata !== table_words[read_address[1] + 1]) begin
        $display("ERROR: tone word %0d read %08x, expected %08x", read_address[1], tone_rdata,
                 table_words[read_address[1] + 1]);
        errors++;
      end
      readbacks++;
    end
  end

  // Note the cycle of every bin that enters
  always @(posedge clk) begin
    if (rst_n && in_valid) begin
      input_cycles.push_back(cycle - 1);
    end
  end

  // Arm the tag check at the first valid bin after reset
  logic       tag_settled;
  logic [7:0] previous_tag;
  int         tag_cycles = 0;
  int         tag_changes = 0;
  int         tag_starts = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_settled <= 1'b0;
    end else if (out_valid) begin
      tag_settled <= 1'b1;
    end
  end

  // Check that the tag changes only with a valid bin of index 0. This is the
  // rule that the accumulator's mutant proof assumes at its input, which this
  // output feeds.
  always @(posedge clk) begin
    previous_tag <= out_tag;
    if (rst_n && tag_settled) begin
      tag_cycles++;
      if (out_tag !== previous_tag) begin
        tag_changes++;
        if (out_valid === 1'b1 && out_index === '0) begin
          tag_starts++;
        end else begin
          $display("ERROR: cycle %0d tag %02x after %02x at valid %b index %0d, outside a frame start",
                   cycle - 1, out_tag, previous_tag, out_valid, out_index);
          errors++;
        end
      end
    end
  end

  // Check every emitted bin against the model
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      logic [95:0] word;
      int issued;
      word = expected_words[next_expected];
      issued = input_cycles.pop_front();
      if (cycle - 1 != issued + LATENCY) begin
        $display("ERROR: bin %0d latency %0d", next_expected, cycle - 1 - issued);
        errors++;
      end
      if (out_enabled !== word[88] || out_index !== word[72 +: M] || out_tag !== word[56 +: 8]) begin
        $display("ERROR: bin %0d enabled/index/tag %0d/%0d/%02x, expected %0d/%0d/%02x", next_expected,
                 out_enabled, out_index, out_tag, word[88], word[72 +: M], word[56 +: 8]);
        errors++;
      end else if (out_enabled) begin
        if (out_slot !== word[86:80] || out_re !== word[32 +: 16+M] || out_im !== word[0 +: 16+M]) begin
          $display("ERROR: bin %0d index %0d slot %0d re %0d im %0d, expected slot %0d re %0d im %0d",
                   next_expected, out_index, out_slot, $signed(out_re), $signed(out_im), word[86:80],
                   $signed(word[32 +: 16+M]), $signed(word[0 +: 16+M]));
          errors++;
        end
        enabled_checked++;
      end
      checked++;
      next_expected++;
    end
  end

  initial begin
    int count;
    int frames;
    $readmemh({VECTORS, "/selector_table.hex"}, table_words);
    $readmemh({VECTORS, "/selector_input.hex"}, input_words);
    $readmemh({VECTORS, "/selector_expected.hex"}, expected_words);
    count = int'(input_words[0]);
    $display("selector: %0d channels, %0d input cycles, %0d expected bins", CHANNELS, count, int'(expected_words[0]));

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Write the tone table through port 0
    $display("selector: writing the tone table");
    for (int k = 0; k < CHANNELS; k++) begin
      tone_en <= 1'b1;
      tone_we <= 1'b1;
      tone_addr <= 8'(k);
      tone_wdata <= table_words[k + 1];
      @(posedge clk);
    end

    // Read some words back, data two cycles after the request
    $display("selector: reading the tone table back");
    for (int k = 0; k < 8; k++) begin
      tone_en <= 1'b1;
      tone_we <= 1'b0;
      tone_addr <= 8'((k * 37 + 5) % CHANNELS);
      @(posedge clk);
      tone_en <= 1'b0;
      @(posedge clk);
    end
    tone_en <= 1'b0;
    tone_we <= 1'b0;

    // Stream the bins
    frames = 0;
    for (int n = 1; n <= count; n++) begin
      logic [95:0] word;
      word = input_words[n];
      in_valid <= word[88];
      in_index <= word[72 +: M];
      in_tag <= word[56 +: 8];
      in_re <= word[32 +: 15+M];
      in_im <= word[0 +: 15+M];
      if (word[88] && word[72 +: M] == '0) begin
        frames++;
        if (frames % 10 == 0) begin
          $display("selector: frame %0d, %0d bins checked, %0d errors", frames, checked, errors);
        end
      end
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (LATENCY + 4) @(posedge clk);

    if (readbacks != 8) begin
      $display("ERROR: %0d table words read back, expected 8", readbacks);
      errors++;
    end
    if (checked != int'(expected_words[0])) begin
      $display("ERROR: %0d bins emitted, expected %0d", checked, int'(expected_words[0]));
      errors++;
    end
    $display("selector: %0d bins checked, %0d of them enabled", checked, enabled_checked);
    $display("selector: tag rule checked in %0d cycles, %0d tag changes, %0d of them at a frame start",
             tag_cycles, tag_changes, tag_starts);
    if (tag_starts == 0) begin
      $display("ERROR: no tag change at a frame start, so the tag rule was not exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS pcal_tone_selector_tb");
    end else begin
      $display("FAIL pcal_tone_selector_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
