module iex_core_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_empty,
  input  logic [35:0] rd_word,
  output logic        rd_pop,
  output logic        phase,
  output logic        unit_enable,
  output logic [35:0] sample_word
);

  logic pair_active;

  // pair phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // The pair is decided at the edge that ends cycle B, so the enable settles while the clock is
  // high and the gate's latch passes it on the low half, in time for the edges that end A and B.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_active <= 1'b0;
    end else if (phase) begin
      pair_active <= ~rd_empty;
    end
  end

  // The unit clocks also run during reset, so that unit registers are cleared by clock edges
  // and not only by the reset's falling edge, whatever state the block powered up in.
  assign unit_enable = pair_active | ~rst_n;

  // popped sample, held for the pair
  always_ff @(posedge clk) begin
    if (phase && !rd_empty) begin
      sample_word <= rd_word;
    end
  end

  // the read pointer moves at the end of cycle A
  assign rd_pop = pair_active & ~phase;

endmodule
