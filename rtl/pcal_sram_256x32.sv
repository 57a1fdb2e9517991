// SRAM wrapper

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

  logic        p0_csb;
  logic        p0_web;
  logic        p1_select;
  logic        p1_csb;
  logic [31:0] p0_dout;
  logic [31:0] p1_dout;

  // Decode the port selects
  assign p0_csb = ~p0_en;
  assign p0_web = ~p0_we;

  // Deselect the read port when port 0 writes the same word.
  // A write is not assured while the other port has the same cell open.
  assign p1_select = p1_en & ~(p0_en & p0_we & (p0_addr == p1_addr));
  assign p1_csb = ~p1_select;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0   (clk),
    .csb0   (p0_csb),
    .web0   (p0_web),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_dout),
    .clk1   (clk),
    .csb1   (p1_csb),
    .addr1  (p1_addr),
    .dout1  (p1_dout)
  );

  // Register the read data with no logic after the macro.
  // The macro drives dout after the falling edge, so this path has half a cycle.
  always_ff @(posedge clk) begin
    p1_rdata <= p1_dout;
  end

  // Leave port 0's data unregistered where nothing reads it.
  // Registers there would be scan flip-flops wired to the crowded pin edge of the macro.
  if (PORT0_READ) begin : gen_port0_read
    always_ff @(posedge clk) begin
      p0_rdata <= p0_dout;
    end
  end else begin : gen_port0_write_only
    assign p0_rdata = '0;
  end

endmodule
