// Command decoder and registers

module pcal_config #(
  parameter int CHANNELS = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [32:0] cmd_data,
  input  logic        cmd_in_reset,

  output logic        resp_valid,
  input  logic        resp_ready,
  output logic [32:0] resp_data,

  output logic        coef_en,
  output logic        coef_we,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic [31:0] coef_rdata,

  output logic        tone_en,
  output logic        tone_we,
  output logic [7:0]  tone_addr,
  output logic [31:0] tone_wdata,
  input  logic [31:0] tone_rdata,

  output logic        sync_edge,
  output logic        swap_iq,
  output logic [23:0] integration_frames,
  output logic [7:0]  tone_count,
  output logic        arm,
  output logic        stop,

  input  logic        armed,
  input  logic        running,
  input  logic        control_active,
  input  logic        accumulator_busy,
  input  logic        readout_idle,
  input  logic        align_fault,
  input  logic        recentre,
  input  logic        overrun,
  input  logic [15:0] latency_cycles
);

  // Command codes
  localparam logic [3:0] CODE_REG_WRITE = 4'd1;
  localparam logic [3:0] CODE_REG_READ = 4'd2;
  localparam logic [3:0] CODE_COEF_WRITE = 4'd3;
  localparam logic [3:0] CODE_COEF_READ = 4'd4;
  localparam logic [3:0] CODE_TONE_WRITE = 4'd5;
  localparam logic [3:0] CODE_TONE_READ = 4'd6;
  localparam logic [3:0] CODE_ARM = 4'd7;
  localparam logic [3:0] CODE_STOP = 4'd8;

  // Response status codes
  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_BUSY = 8'd1;
  localparam logic [7:0] STATUS_UNKNOWN = 8'd2;
  localparam logic [7:0] STATUS_LENGTH = 8'd3;
  localparam logic [7:0] STATUS_ADDRESS = 8'd4;
  localparam logic [7:0] STATUS_TONES = 8'd5;
  localparam logic [7:0] STATUS_VALUE = 8'd6;

  // Register addresses
  localparam logic [15:0] ADDRESS_CONTROL = 16'd0;
  localparam logic [15:0] ADDRESS_FRAMES = 16'd1;
  localparam logic [15:0] ADDRESS_STATUS = 16'd2;
  localparam logic [15:0] ADDRESS_STATUS_CLEAR = 16'd3;
  localparam logic [15:0] ADDRESS_INFO = 16'd4;

  localparam logic [23:0] FRAMES_RESET = 24'd625000;
  localparam logic [23:0] FRAMES_MINIMUM = 24'(512 / CHANNELS);
  localparam logic [7:0] TONES_MAXIMUM = 8'd80;
  localparam logic [15:0] TABLE_LAST = 16'(CHANNELS - 1);

  typedef enum logic [2:0] {
    STATE_CLEAR,
    STATE_COMMAND,
    STATE_DATA,
    STATE_DROP,
    STATE_EXECUTE,
    STATE_WAIT,
    STATE_COMMIT,
    STATE_RESPOND
  } state_t;

  state_t        state;

  logic [3:0]    command_code;
  logic [15:0]   command_address;
  logic [31:0]   command_data;
  logic          command_has_data;
  logic [7:0]    response_status;
  logic [31:0]   response_value;
  logic          response_second;
  logic [1:0]    wait_count;

  logic          coef_written;
  logic          tone_cleared;
  logic          overrun_seen;
  logic          align_fault_seen;
  logic          recentred_seen;

  logic          busy;
  logic [31:0]   status_word;
  logic          word_taken;
  logic          word_last;
  logic          code_known;
  logic          code_has_data;
  logic          code_table;
  logic          address_bad;
  logic          frames_bad;
  logic [7:0]    execute_status;
  logic [31:0]   register_value;
  logic          tone_old_enabled;
  logic          tone_new_enabled;
  logic          tone_refused;

  logic          execute_done;
  logic          settings_write;
  logic          settings_enable;
  logic          settings_clock;
  logic          status_clear;
  logic          status_enable;
  logic          status_clock;
  logic          command_enable;
  logic          command_clock;

  // Collect the idle condition
  assign busy = armed | running | control_active | accumulator_busy | ~readout_idle;

  assign status_word = {16'd0, tone_count, recentred_seen, align_fault_seen, overrun_seen, tone_cleared, coef_written, running, armed, busy};

  // Accept words from the configuration FIFO
  assign cmd_ready = (state == STATE_COMMAND) | (state == STATE_DATA) | (state == STATE_DROP);
  assign word_taken = cmd_valid & cmd_ready;
  assign word_last = cmd_data[32];

  // Decode the command
  always_comb begin
    code_known = 1'b1;
    code_has_data = 1'b0;
    code_table = 1'b0;
    case (command_code)
      CODE_REG_WRITE: begin
        code_has_data = 1'b1;
      end
      CODE_REG_READ: begin
        code_has_data = 1'b0;
      end
      CODE_COEF_WRITE, CODE_TONE_WRITE: begin
        code_has_data = 1'b1;
        code_table = 1'b1;
      end
      CODE_COEF_READ, CODE_TONE_READ: begin
        code_table = 1'b1;
      end
      CODE_ARM, CODE_STOP: begin
        code_has_data = 1'b0;
      end
      default: begin
        code_known = 1'b0;
      end
    endcase
  end

  // Check the address and value
  always_comb begin
    address_bad = 1'b0;
    if (code_table) begin
      address_bad = (command_address > TABLE_LAST);
    end else if (command_code == CODE_REG_WRITE) begin
      address_bad = (command_address != ADDRESS_CONTROL) & (command_address != ADDRESS_FRAMES) & (command_address != ADDRESS_STATUS_CLEAR);
    end else if (command_code == CODE_REG_READ) begin
      address_bad = (command_address > ADDRESS_INFO);
    end
  end

  assign frames_bad = (command_address == ADDRESS_FRAMES) & (command_data[23:0] < FRAMES_MINIMUM);

  always_comb begin
    if (!code_known) begin
      execute_status = STATUS_UNKNOWN;
    end else if (command_has_data != code_has_data) begin
      execute_status = STATUS_LENGTH;
    end else if (address_bad) begin
      execute_status = STATUS_ADDRESS;
    end else if (code_table & busy) begin
      execute_status = STATUS_BUSY;
    end else if ((command_code == CODE_REG_WRITE) & frames_bad) begin
      execute_status = STATUS_VALUE;
    end else begin
      execute_status = STATUS_DONE;
    end
  end

  assign execute_done = (state == STATE_EXECUTE) & (execute_status == STATUS_DONE);

  // Select the register to read
  always_comb begin
    case (command_address)
      ADDRESS_CONTROL: begin
        register_value = {30'd0, swap_iq, sync_edge};
      end
      ADDRESS_FRAMES: begin
        register_value = {8'd0, integration_frames};
      end
      ADDRESS_STATUS: begin
        register_value = status_word;
      end
      ADDRESS_INFO: begin
        register_value = {16'(CHANNELS), latency_cycles};
      end
      default: begin
        register_value = '0;
      end
    endcase
  end

  // Check the tone count against the old table word, held since the read
  assign tone_old_enabled = response_value[31];
  assign tone_new_enabled = command_data[31];
  assign tone_refused = tone_new_enabled & ~tone_old_enabled & (tone_count >= TONES_MAXIMUM);

  // Step through clearing, decoding, table access and response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_CLEAR;
      response_second <= 1'b0;
      wait_count <= '0;
      coef_en <= 1'b0;
      tone_en <= 1'b0;
      coef_we <= 1'b0;
      tone_we <= 1'b0;
      arm <= 1'b0;
      stop <= 1'b0;
    end else begin
      coef_en <= 1'b0;
      tone_en <= 1'b0;
      arm <= 1'b0;
      stop <= 1'b0;
      case (state)
        STATE_CLEAR: begin
          tone_en <= 1'b1;
          tone_we <= 1'b1;
          if (tone_en && (command_address == TABLE_LAST)) begin
            tone_en <= 1'b0;
            tone_we <= 1'b0;
            state <= STATE_COMMAND;
          end
        end
        STATE_COMMAND: begin
          if (word_taken) begin
            state <= word_last ? STATE_EXECUTE : STATE_DATA;
          end
        end
        STATE_DATA: begin
          if (cmd_in_reset) begin
            state <= STATE_COMMAND;
          end else if (word_taken) begin
            state <= word_last ? STATE_EXECUTE : STATE_DROP;
          end
        end
        STATE_DROP: begin
          if (cmd_in_reset) begin
            state <= STATE_COMMAND;
          end else if (word_taken && word_last) begin
            state <= STATE_RESPOND;
          end
        end
        STATE_EXECUTE: begin
          state <= STATE_RESPOND;
          if (execute_status == STATUS_DONE) begin
            case (command_code)
              CODE_COEF_WRITE: begin
                coef_en <= 1'b1;
                coef_we <= 1'b1;
              end
              CODE_COEF_READ: begin
                coef_en <= 1'b1;
                coef_we <= 1'b0;
                state <= STATE_WAIT;
              end
              CODE_TONE_WRITE, CODE_TONE_READ: begin
                tone_en <= 1'b1;
                tone_we <= 1'b0;
                state <= STATE_WAIT;
              end
              CODE_ARM: begin
                arm <= 1'b1;
              end
              CODE_STOP: begin
                stop <= 1'b1;
              end
              default: begin
              end
            endcase
          end
        end
        STATE_WAIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            wait_count <= '0;
            state <= (command_code == CODE_TONE_WRITE) ? STATE_COMMIT : STATE_RESPOND;
          end
        end
        STATE_COMMIT: begin
          state <= STATE_RESPOND;
          if (!tone_refused) begin
            tone_en <= 1'b1;
            tone_we <= 1'b1;
          end
        end
        STATE_RESPOND: begin
          if (resp_ready) begin
            response_second <= ~response_second;
            if (response_second) begin
              state <= STATE_COMMAND;
            end
          end
        end
      endcase
    end
  end

  // Load the command word, data word and response
  assign command_enable = word_taken | (state == STATE_CLEAR) | (state == STATE_EXECUTE) | (state == STATE_WAIT) | (state == STATE_COMMIT);

  pcal_clock_gate u_command_clock_gate (
    .clk         (clk),
    .enable      (command_enable),
    .test_enable (scan_en),
    .gated_clk   (command_clock)
  );

  always_ff @(posedge command_clock or negedge rst_n) begin
    if (!rst_n) begin
      command_code <= '0;
      command_address <= '0;
      command_data <= '0;
      command_has_data <= 1'b0;
      response_status <= '0;
      response_value <= '0;
    end else begin
      case (state)
        STATE_CLEAR: begin
          if (tone_en) begin
            command_address <= command_address + 16'd1;
          end
        end
        STATE_COMMAND: begin
          command_code <= cmd_data[31:28];
          command_address <= cmd_data[15:0];
          command_data <= '0;
          command_has_data <= 1'b0;
          response_value <= '0;
        end
        STATE_DATA: begin
          command_data <= cmd_data[31:0];
          command_has_data <= 1'b1;
          response_status <= code_known ? STATUS_LENGTH : STATUS_UNKNOWN;
        end
        STATE_EXECUTE: begin
          response_status <= execute_status;
          if ((command_code == CODE_REG_READ) && (execute_status == STATUS_DONE)) begin
            response_value <= register_value;
          end
        end
        STATE_WAIT: begin
          if (wait_count == 2'd2) begin
            response_value <= (command_code == CODE_COEF_READ) ? coef_rdata : tone_rdata;
          end
        end
        STATE_COMMIT: begin
          response_value <= '0;
          if (tone_refused) begin
            response_status <= STATUS_TONES;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Drive table port 0 straight from the command registers
  assign coef_addr = command_address[7:0];
  assign coef_wdata = command_data;
  assign tone_addr = command_address[7:0];
  assign tone_wdata = command_data;

  // Send the two response words
  assign resp_valid = (state == STATE_RESPOND);
  assign resp_data = response_second ? {1'b1, response_value} : {1'b0, 4'd1, command_code, response_status, command_address};

  // Write the control registers
  assign settings_write = execute_done & (command_code == CODE_REG_WRITE) & ((command_address == ADDRESS_CONTROL) | (command_address == ADDRESS_FRAMES));
  assign settings_enable = settings_write;

  pcal_clock_gate u_settings_clock_gate (
    .clk         (clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clk   (settings_clock)
  );

  always_ff @(posedge settings_clock or negedge rst_n) begin
    if (!rst_n) begin
      sync_edge <= 1'b0;
      swap_iq <= 1'b0;
      integration_frames <= FRAMES_RESET;
    end else begin
      if (command_address == ADDRESS_CONTROL) begin
        sync_edge <= command_data[0];
        swap_iq <= command_data[1];
      end
      if (command_address == ADDRESS_FRAMES) begin
        integration_frames <= command_data[23:0];
      end
    end
  end

  // Update the status bits and the tone count
  assign status_clear = execute_done & (command_code == CODE_REG_WRITE) & (command_address == ADDRESS_STATUS_CLEAR);
  assign status_enable = status_clear | align_fault | recentre | overrun | (state == STATE_CLEAR) | execute_done | (state == STATE_COMMIT);

  pcal_clock_gate u_status_clock_gate (
    .clk         (clk),
    .enable      (status_enable),
    .test_enable (scan_en),
    .gated_clk   (status_clock)
  );

  always_ff @(posedge status_clock or negedge rst_n) begin
    if (!rst_n) begin
      coef_written <= 1'b0;
      tone_cleared <= 1'b0;
      overrun_seen <= 1'b0;
      align_fault_seen <= 1'b0;
      recentred_seen <= 1'b0;
      tone_count <= '0;
    end else begin
      if (overrun) begin
        overrun_seen <= 1'b1;
      end else if (status_clear && command_data[5]) begin
        overrun_seen <= 1'b0;
      end
      if (align_fault) begin
        align_fault_seen <= 1'b1;
      end else if (status_clear && command_data[6]) begin
        align_fault_seen <= 1'b0;
      end
      if (recentre) begin
        recentred_seen <= 1'b1;
      end else if (status_clear && command_data[7]) begin
        recentred_seen <= 1'b0;
      end
      if ((state == STATE_CLEAR) && tone_en && (command_address == TABLE_LAST)) begin
        tone_cleared <= 1'b1;
      end
      if (execute_done && (command_code == CODE_COEF_WRITE)) begin
        coef_written <= 1'b1;
      end
      if ((state == STATE_COMMIT) && !tone_refused) begin
        tone_count <= tone_count + 8'(tone_new_enabled) - 8'(tone_old_enabled);
      end
    end
  end

endmodule
