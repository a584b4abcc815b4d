// Behavioural models of the kit cells in iex_ddr_out and iex_clock_forward, for the proof alone. The kit's own
// models are built on UDPs, which Yosys can't read. The delay cell and buffer have no delay here, as in every
// simulation.

module sky130_fd_sc_hd__clkdlybuf4s25_1 (
  input  A,
  output X
);

  assign X = A;

endmodule

module sky130_fd_sc_hd__clkbuf_1 (
  input  A,
  output X
);

  assign X = A;

endmodule

module sky130_fd_sc_hd__xor2_1 (
  input  A,
  input  B,
  output X
);

  assign X = A ^ B;

endmodule

module sky130_fd_sc_hd__dfrtn_1 (
  input      CLK_N,
  input      D,
  input      RESET_B,
  output reg Q
);

  always @(negedge CLK_N or negedge RESET_B) begin
    if (!RESET_B) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule
