module miter_rx_run (
  input logic        clk,
  input logic        rst_n,
  input logic        fifo_rst_n,
  input logic        core_reset_seen,
  input logic [11:0] rx_data,
  input logic        rx_sweep,
  input logic        wr_full
);

  // Every input is free: the receiver is held against the mutant under any clock, reset and FIFO flag. The
  // mutant sets bit 6 of the held or incremented run before the accept mux. Since RUN_FULL is 64 (bit 6 alone),
  // the mutant's run is the gold run plus 64 while the gold run lies between 1 and 63, and equal otherwise, so
  // run_next equals RUN_FULL in both at the same edges.
  logic        gold_wr_valid;
  logic [35:0] gold_wr_word;
  logic [10:0] gold_rd_slot;
  logic        gold_rd_valid;
  logic        gold_rd_first;

  iex_rx #(.CHANNELS(16)) u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .fifo_rst_n      (fifo_rst_n),
    .core_reset_seen (core_reset_seen),
    .rx_data         (rx_data),
    .rx_sweep        (rx_sweep),
    .wr_valid        (gold_wr_valid),
    .wr_word         (gold_wr_word),
    .wr_full         (wr_full),
    .rd_slot         (gold_rd_slot),
    .rd_valid        (gold_rd_valid),
    .rd_first        (gold_rd_first)
  );

  logic        mutant_wr_valid;
  logic [35:0] mutant_wr_word;
  logic [10:0] mutant_rd_slot;
  logic        mutant_rd_valid;
  logic        mutant_rd_first;

  iex_rx_mutant #(.CHANNELS(16)) u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .fifo_rst_n      (fifo_rst_n),
    .core_reset_seen (core_reset_seen),
    .rx_data         (rx_data),
    .rx_sweep        (rx_sweep),
    .wr_valid        (mutant_wr_valid),
    .wr_word         (mutant_wr_word),
    .wr_full         (wr_full),
    .rd_slot         (mutant_rd_slot),
    .rd_valid        (mutant_rd_valid),
    .rd_first        (mutant_rd_first)
  );

  always_comb begin
    // every output of the receiver
    assert (mutant_wr_valid == gold_wr_valid);
    assert (mutant_wr_word == gold_wr_word);
    assert (mutant_rd_slot == gold_rd_slot);
    assert (mutant_rd_valid == gold_rd_valid);
    assert (mutant_rd_first == gold_rd_first);

    // the frame table, and the run as the argument above gives it
    assert (u_mutant.frame_valid == u_gold.frame_valid);
    if (u_gold.run == 7'd0 || u_gold.run == 7'd64) begin
      assert (u_mutant.run == u_gold.run);
    end else begin
      assert (u_mutant.run == u_gold.run + 7'd64);
    end
  end

endmodule
