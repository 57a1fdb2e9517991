// SRAM wrapper with free read data

module pcal_sram_256x32 #(
  parameter bit PORT0_READ = 1'b1
) (
  input  logic        clk,
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // The proof drives these from the top by hierarchical assignment, so that
  // matching instances in the two copies return the same words. They may
  // change on any solver step, which covers the registered read data.
  wire [31:0] p0_word;
  wire [31:0] p1_word;

  assign p0_rdata = p0_word;
  assign p1_rdata = p1_word;

endmodule
