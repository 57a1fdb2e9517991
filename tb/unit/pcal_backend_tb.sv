// Accumulator and readout testbench

`timescale 1ns / 1ps

module pcal_backend_tb;

  parameter int CHANNELS = 128;
  parameter string VECTORS = "build/backend/vectors/128";
  localparam int M = $clog2(CHANNELS);

  int              tones;
  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            in_valid = 1'b0;
  logic            in_enabled = 1'b0;
  logic [6:0]      in_slot = '0;
  logic [16+M-1:0] in_re = '0;
  logic [16+M-1:0] in_im = '0;
  logic [M-1:0]    in_index = '0;
  logic [9:0]      in_tag = '0;
  logic            rd_req;
  logic            rd_bank;
  logic [6:0]      rd_slot;
  logic            rd_grant;
  logic            rd_valid;
  logic [47:0]     rd_re;
  logic [47:0]     rd_im;
  logic            done;
  logic            done_bank;
  logic            done_invalid;
  logic            done_fault;
  logic            done_recentre;
  logic [31:0]     done_updates;
  logic            first_write;
  logic            busy;
  logic            resp_ready;
  logic            fifo_valid;
  logic            fifo_ready = 1'b0;
  logic [32:0]     fifo_data;
  logic            overrun;
  logic            idle;
  logic [23:0]     frames_setting = '0;

  pcal_accumulator #(.CHANNELS(CHANNELS)) u_accumulator (
    .clk, .rst_n, .scan_en(1'b0), .in_valid, .in_enabled, .in_slot, .in_re, .in_im, .in_index, .in_tag,
    .rd_req, .rd_bank, .rd_slot, .rd_grant, .rd_valid, .rd_re, .rd_im,
    .done, .done_bank, .done_invalid, .done_fault, .done_recentre, .done_updates, .first_write, .busy
  );

  pcal_readout #(.CHANNELS(CHANNELS)) u_readout (
    .clk, .rst_n, .scan_en(1'b0),
    .done, .done_bank, .done_invalid, .done_fault, .done_recentre, .done_updates,
    .tone_count(8'(tones)), .integration_frames(frames_setting), .latency_cycles(16'd173), .arm(1'b0),
    .rd_req, .rd_bank, .rd_slot, .rd_grant, .rd_valid, .rd_re, .rd_im,
    .resp_valid(1'b0), .resp_ready, .resp_data(33'd0),
    .fifo_valid, .fifo_ready, .fifo_data, .fifo_in_reset(1'b0),
    .overrun, .idle
  );

  always #6.25 clk = ~clk;

  logic [95:0] input_words [0:32767];
  logic [79:0] done_words [0:63];
  logic [95:0] slot_words [0:8191];
  logic [31:0] readout_words [0:63];

  int errors = 0;
  int packets = 0;
  int slots_compared = 0;
  int word_number = 0;
  int sequence_number = 0;
  logic [32:0] sink [$];

  // Check each result packet against the model of its integration
  task automatic check_word(input logic [32:0] word);
    logic [95:0] slot;
    logic [79:0] report;
    logic [31:0] setting;
    logic [31:0] expected;
    report = done_words[sequence_number + 1];
    setting = readout_words[sequence_number + 1];
    if (word_number == 0) begin
      if (word[31:28] != 4'd2 || word[7:0] != 8'(sequence_number) || word[27] != report[40]
          || word[26] != report[36] || word[25] != report[32] || word[23:16] != 8'd0) begin
        $display("ERROR: packet %0d header %08x", sequence_number, word[31:0]);
        errors++;
      end
    end else if (word_number == 1) begin
      if (word[31:0] != {8'd0, setting[23:0]}) begin
        $display("ERROR: packet %0d frame count word %08x, expected %08x", sequence_number, word[31:0],
                 {8'd0, setting[23:0]});
        errors++;
      end
    end else if (word_number == 2) begin
      if (word[31:0] != report[31:0]) begin
        $display("ERROR: packet %0d update count %0d, expected %0d", sequence_number, word[31:0], report[31:0]);
        errors++;
      end
    end else if (word_number >= 4 && word_number < 4 + 3 * tones) begin
      slot = slot_words[sequence_number * tones + (word_number - 4) / 3 + 1];
      case ((word_number - 4) % 3)
        0: expected = slot[79:48];
        1: expected = {slot[15:0], slot[95:80]};
        default: expected = slot[47:16];
      endcase
      if (!report[40]) begin
        if (word[31:0] != expected) begin
          $display("ERROR: packet %0d word %0d is %08x, expected %08x", sequence_number, word_number, word[31:0],
                   expected);
          errors++;
        end
        if ((word_number - 4) % 3 == 2) begin
          slots_compared++;
        end
      end
    end else if (word_number == 4 + 3 * tones) begin
      if (!word[32] || word[31:0] != {4'd15, 1'b1, 11'd0, 16'(4 + 3 * tones)}) begin
        $display("ERROR: packet %0d trailer %08x", sequence_number, word[31:0]);
        errors++;
      end
    end
    if (word[32] != (word_number == 4 + 3 * tones)) begin
      $display("ERROR: packet %0d last flag on word %0d", sequence_number, word_number);
      errors++;
    end
    word_number++;
    if (word[32]) begin
      $display("backend: packet %0d checked, invalid %0d", sequence_number, report[40]);
      packets++;
      sequence_number++;
      word_number = 0;
    end
  endtask

  // Model the result FIFO and a stream taking about 0.78 words per cycle
  always @(posedge clk) begin
    if (rst_n) begin
      if (fifo_valid && fifo_ready) begin
        sink.push_back(fifo_data);
      end
      if (sink.size() > 0 && $urandom_range(99) < 78) begin
        check_word(sink.pop_front());
      end
      fifo_ready <= (sink.size() < 16);
      if (overrun) begin
        $display("ERROR: overrun");
        errors++;
      end
    end
  end

  initial begin
    int count;
    int setting_index;
    $readmemh({VECTORS, "/acc_input.hex"}, input_words);
    $readmemh({VECTORS, "/acc_done.hex"}, done_words);
    $readmemh({VECTORS, "/acc_slots.hex"}, slot_words);
    $readmemh({VECTORS, "/acc_readout.hex"}, readout_words);
    count = int'(input_words[0]);
    tones = int'(slot_words[0]) / int'(done_words[0]);
    $display("backend: %0d channels, %0d tones, %0d input cycles, %0d integrations", CHANNELS, tones, count,
             int'(done_words[0]));

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Present each integration's frame count from the cycle that closes it, as the
    // frame control holds it for the readout
    setting_index = 1;
    for (int n = 1; n <= count; n++) begin
      logic [95:0] word;
      word = input_words[n];
      if (setting_index <= int'(readout_words[0]) && n - 1 == int'(done_words[setting_index][79:48]) - 6) begin
        frames_setting <= readout_words[setting_index][23:0];
        setting_index++;
      end
      in_valid <= word[92];
      in_enabled <= word[88];
      in_slot <= word[86:80];
      in_index <= word[72 +: M];
      in_tag <= word[56 +: 10];
      in_re <= word[32 +: 16+M];
      in_im <= word[0 +: 16+M];
      @(posedge clk);
    end
    in_valid <= 1'b0;
    repeat (1000) @(posedge clk);

    if (packets != int'(done_words[0]) || !idle || busy) begin
      $display("ERROR: %0d packets of %0d, idle %0d, busy %0d", packets, int'(done_words[0]), idle, busy);
      errors++;
    end
    $display("backend: %0d packets, %0d slots compared", packets, slots_compared);
    if (errors == 0) begin
      $display("PASS pcal_backend_tb");
    end else begin
      $display("FAIL pcal_backend_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
