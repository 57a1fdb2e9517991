// Scan clock gate cell model

module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enabled;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enabled = GATE | SCE;
    end
  end

  assign GCLK = CLK & enabled;

endmodule
