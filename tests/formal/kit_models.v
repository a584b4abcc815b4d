// Behavioural models of the clock cells and macros that the mutant miters reach beyond those in cells.v, for the
// proofs alone.

module sky130_fd_sc_hd__mux2_4 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

endmodule

module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @* begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// The macros are cut points. Their read data are free, and a miter that holds two copies of a macro assumes equal
// read data and asserts equal requests.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

endmodule
