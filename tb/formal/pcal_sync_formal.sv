// Two-stage synchronizer with a metastable first stage

module pcal_sync #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Declare these as nets, since read_slang turns an undriven variable into a constant
  (* gclk *) wire global_clock;
  (* anyseq *) wire [WIDTH-1:0] late;
  logic [WIDTH-1:0] d_before;
  logic [WIDTH-1:0] first_stage;

  // Keep the input of the last solver step.
  // A first-stage bit whose input has just changed may resolve to either value.
  always @(posedge global_clock) begin
    d_before <= d;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      first_stage <= (late & d_before) | (~late & d);
      q <= first_stage;
    end
  end

endmodule
