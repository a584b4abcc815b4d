module iex_ddr_out (
  input  logic clk,
  input  logic clear_n,
  input  logic d_rise,
  input  logic d_fall,
  output logic q
);

  logic rise_q;
  logic fall_q;

  // each flop stores its bit xor the other flop, so the xor of both shows the bit of the last edge
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      rise_q <= 1'b0;
    end else begin
      rise_q <= d_rise ^ fall_q;
    end
  end

  always_ff @(negedge clk) begin
    fall_q <= d_fall ^ rise_q;
  end

  assign q = rise_q ^ fall_q;

endmodule
