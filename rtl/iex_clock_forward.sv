module iex_clock_forward (
  input  logic clk,
  output logic q
);

  logic delayed;
  logic buffered;

  // The delay cell and the buffer stand in for a lane flop's clock-to-output, within 20 ps at the slow, typical
  // and fast corners, and the xor, with one input tied low, is the lane's own xor cell. Every arc is positive
  // unate, so each tx_clk edge follows the same rx_clk edge.
  sky130_fd_sc_hd__clkdlybuf4s25_1 u_delay (
    .A (clk),
    .X (delayed)
  );

  sky130_fd_sc_hd__clkbuf_1 u_buffer (
    .A (delayed),
    .X (buffered)
  );

  sky130_fd_sc_hd__xor2_1 u_out_xor (
    .A (buffered),
    .B (1'b0),
    .X (q)
  );

endmodule
