module east_pairing (
  input logic clk,
  input logic clear_n,
  input logic d_rise,
  input logic d_fall,
  input logic step
);

  logic lane;
  logic forwarded_clock;

  // one lane with free inputs, and the tx_clk stage
  iex_ddr_out u_lane (
    .clk     (clk),
    .clear_n (clear_n),
    .d_rise  (d_rise),
    .d_fall  (d_fall),
    .q       (lane)
  );

  iex_ddr_out u_clock (
    .clk     (clk),
    .clear_n (clear_n),
    .d_rise  (1'b1),
    .d_fall  (1'b0),
    .q       (forwarded_clock)
  );

  // bits as loaded at each edge
  logic rise_seen = 1'b0;
  logic fall_seen = 1'b0;
  logic rise_cleared;
  logic rise_bit;
  logic fall_bit;

  always_ff @(posedge clk) begin
    rise_seen <= 1'b1;
    rise_cleared <= !clear_n;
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
  logic lane_before;
  logic lane_rise_before;
  logic lane_fall_before;
  logic clock_rise_before;
  logic clock_fall_before;

  always_ff @(posedge step) begin
    history_valid <= 1'b1;
    clk_before <= clk;
    lane_before <= lane;
    lane_rise_before <= u_lane.rise_q;
    lane_fall_before <= u_lane.fall_q;
    clock_rise_before <= u_clock.rise_q;
    clock_fall_before <= u_clock.fall_q;
  end

  logic rose;
  logic fell;

  assign rose = history_valid && clk && !clk_before;
  assign fell = history_valid && !clk && clk_before;

  always_comb begin
    // each flop changes only at its own edge
    if (history_valid && !rose) begin
      assert (u_lane.rise_q == lane_rise_before);
      assert (u_clock.rise_q == clock_rise_before);
    end
    if (history_valid && !fell) begin
      assert (u_lane.fall_q == lane_fall_before);
      assert (u_clock.fall_q == clock_fall_before);
    end
    if (history_valid && !rose && !fell) begin
      assert (lane == lane_before);
    end

    // the pin through each high half
    if (clk && rise_seen && !rise_cleared) begin
      assert (lane == rise_bit);
      assert (forwarded_clock);
    end

    // A cleared rise flop shows the fall flop's bit for the rest of the high half.
    if (clk && rise_seen && rise_cleared) begin
      assert (!u_lane.rise_q);
      assert (lane == u_lane.fall_q);
    end

    // the pin through each low half
    if (!clk && fall_seen) begin
      assert (lane == fall_bit);
      assert (!forwarded_clock);
    end

    // changes at both edges, and a held half
    cover (rose && !rise_cleared && lane != lane_before);
    cover (fell && lane != lane_before);
    cover (rise_seen && fall_seen && clk && !rose && lane && forwarded_clock);
    cover (rise_seen && fall_seen && !clk && !fell && lane);
    cover (clk && rise_seen && rise_cleared && lane);
  end

endmodule
