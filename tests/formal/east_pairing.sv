module east_pairing (
  input logic clk,
  input logic clear_n,
  input logic d_rise,
  input logic d_fall,
  input logic step
);

  logic lane;
  logic forwarded_clock;

  // one lane with free inputs, and the forwarded clock
  iex_ddr_out u_lane (
    .clk     (clk),
    .clear_n (clear_n),
    .d_rise  (d_rise),
    .d_fall  (d_fall),
    .q       (lane)
  );

  iex_clock_forward u_clock (
    .clk (clk),
    .q   (forwarded_clock)
  );

  // bits as loaded at each edge
  logic rise_seen = 1'b0;
  logic fall_seen = 1'b0;
  logic rise_cleared;
  logic cleared_twice = 1'b0;
  logic rise_bit;
  logic fall_bit;

  always_ff @(posedge clk) begin
    rise_seen <= 1'b1;
    rise_cleared <= !clear_n;
    cleared_twice <= rise_seen && rise_cleared && !clear_n;
    rise_bit <= d_rise;
  end

  always_ff @(negedge clk) begin
    fall_seen <= 1'b1;
    fall_bit <= d_fall;
  end

  // The script turns these registers into registers of the solver's own step, so each holds the value of the
  // step before. The step input itself drives nothing else.
  logic history_valid = 1'b0;
  logic clk_before;
  logic forwarded_before;
  logic lane_before;
  logic lane_rise_before;
  logic lane_fall_before;

  always_ff @(posedge step) begin
    history_valid <= 1'b1;
    clk_before <= clk;
    forwarded_before <= forwarded_clock;
    lane_before <= lane;
    lane_rise_before <= u_lane.rise_q;
    lane_fall_before <= u_lane.fall_q;
  end

  logic rose;
  logic fell;

  assign rose = history_valid && clk && !clk_before;
  assign fell = history_valid && !clk && clk_before;

  always_comb begin
    // tx_clk follows clk, edge for edge
    assert (forwarded_clock == clk);

    // each flop changes only at its own edge, and the lane only with tx_clk
    if (history_valid && !rose) begin
      assert (u_lane.rise_q == lane_rise_before);
    end
    if (history_valid && !fell) begin
      assert (u_lane.fall_q == lane_fall_before);
    end
    if (history_valid && forwarded_clock == forwarded_before) begin
      assert (lane == lane_before);
    end

    // d_rise through each high half of tx_clk, the first after a clear included
    if (forwarded_clock && rise_seen && !rise_cleared) begin
      assert (lane == rise_bit);
    end

    // d_fall through each low half of tx_clk, in a clear too
    if (!forwarded_clock && fall_seen) begin
      assert (lane == fall_bit);
    end

    // A cleared rise flop shows the fall flop for the high half, a stray level at the first cleared edge. From the
    // second cleared edge on the lane keeps the bit of the low half before it.
    if (forwarded_clock && rise_seen && rise_cleared) begin
      assert (!u_lane.rise_q);
      assert (lane == u_lane.fall_q);
    end
    if (forwarded_clock && cleared_twice) begin
      assert (lane == fall_bit);
    end

    // changes at both edges, a held half, and a stray level
    cover (rose && !rise_cleared && lane != lane_before);
    cover (fell && lane != lane_before);
    cover (rise_seen && fall_seen && forwarded_clock && !rose && lane);
    cover (rise_seen && fall_seen && !forwarded_clock && !fell && lane);
    cover (forwarded_clock && fall_seen && rise_cleared && !cleared_twice && lane != fall_bit);
    cover (forwarded_clock && cleared_twice && lane);
  end

endmodule
