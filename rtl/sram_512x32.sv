// Volume bank on port 0 of the 512-word by 32-bit SRAM macro.
module sram_512x32 (
  input  logic        clk,
  input  logic        csb0,
  input  logic        web0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0
);

  // Port 1 is tied off because reads and writes never overlap.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0  (clk),
    .csb0  (csb0),
    .web0  (web0),
    .wmask0(4'hF),
    .addr0 (addr0),
    .din0  (din0),
    .dout0 (dout0),
    .clk1  (1'b0),
    .csb1  (1'b1),
    .addr1 (9'd0),
    .dout1 ()
  );

endmodule
