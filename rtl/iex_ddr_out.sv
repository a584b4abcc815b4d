module iex_ddr_out (
  input  logic clk,
  input  logic clear_n,
  input  logic d_rise,
  input  logic d_fall,
  output logic q
);

  logic rise_q;
  logic fall_q;
  logic rise_next;
  logic fall_next;

  // each flop stores its bit xor the other flop, so the xor of both shows the bit of the last edge
  // The xor gates and the falling-edge flop are kit cells, so that synthesis keeps every lane on the same
  // cells and their rise and fall delays match across the 17 stages and the forwarded tx_clk.
  sky130_fd_sc_hd__xor2_1 u_rise_xor (
    .A (d_rise),
    .B (fall_q),
    .X (rise_next)
  );

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      rise_q <= 1'b0;
    end else begin
      rise_q <= rise_next;
    end
  end

  sky130_fd_sc_hd__xor2_1 u_fall_xor (
    .A (d_fall),
    .B (rise_q),
    .X (fall_next)
  );

  sky130_fd_sc_hd__dfrtn_1 u_fall_flop (
    .CLK_N   (clk),
    .D       (fall_next),
    .RESET_B (1'b1),
    .Q       (fall_q)
  );

  sky130_fd_sc_hd__xor2_1 u_out_xor (
    .A (rise_q),
    .B (fall_q),
    .X (q)
  );

endmodule
