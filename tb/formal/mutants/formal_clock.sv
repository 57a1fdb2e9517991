// Free-running proof clock

module formal_clock (
  output logic clk
);

  initial clk = 1'b0;

  // Toggle on every step of the solver
  always @($global_clock) begin
    clk <= !clk;
  end

endmodule
