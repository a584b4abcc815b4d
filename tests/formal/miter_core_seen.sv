module miter_core_seen (
  input logic        rx_clk,
  input logic        scan_clk,
  input logic        test_mode,
  input logic        rx_rst_n,
  input logic        core_rst_n,
  input logic [11:0] rx_data,
  input logic        rx_sweep,
  input logic        wr_full,
  input logic        step
);

  // west root and the resets that core_rst_n does not reach, shared, wired as in iex_top
  logic rx_clk_west;
  logic rx_rst_west_n;
  logic fifo_wr_rst_n;

  iex_clock_mux u_rx_west_mux (
    .clk_func (rx_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk      (rx_clk_west)
  );

  iex_reset_sync u_rx_west_rst_sync (
    .clk       (rx_clk_west),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_rst_west_n)
  );

  iex_reset_sync u_fifo_wr_rst_sync (
    .clk       (rx_clk_west),
    .arst_n    (rx_rst_n & core_rst_n),
    .test_mode (test_mode),
    .rst_n     (fifo_wr_rst_n)
  );

  // The FIFO's full flag is free. The FIFO follows the receivers' outputs, which the assertions hold equal, so both
  // copies see one flag.
  logic        gold_seen_n;
  logic        gold_wr_valid;
  logic [35:0] gold_wr_word;
  logic [10:0] gold_rd_slot;
  logic        gold_rd_valid;
  logic        gold_rd_first;

  iex_reset_sync u_gold_core_seen_rst_sync (
    .clk       (rx_clk_west),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (gold_seen_n)
  );

  iex_rx #(.CHANNELS(16)) u_gold_rx (
    .clk             (rx_clk_west),
    .rst_n           (rx_rst_west_n),
    .fifo_rst_n      (fifo_wr_rst_n),
    .core_reset_seen (~gold_seen_n),
    .rx_data         (rx_data),
    .rx_sweep        (rx_sweep),
    .wr_valid        (gold_wr_valid),
    .wr_word         (gold_wr_word),
    .wr_full         (wr_full),
    .rd_slot         (gold_rd_slot),
    .rd_valid        (gold_rd_valid),
    .rd_first        (gold_rd_first)
  );

  logic        mutant_seen_n;
  logic        mutant_wr_valid;
  logic [35:0] mutant_wr_word;
  logic [10:0] mutant_rd_slot;
  logic        mutant_rd_valid;
  logic        mutant_rd_first;

  iex_reset_sync_mutant u_mutant_core_seen_rst_sync (
    .clk       (rx_clk_west),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (mutant_seen_n)
  );

  iex_rx #(.CHANNELS(16)) u_mutant_rx (
    .clk             (rx_clk_west),
    .rst_n           (rx_rst_west_n),
    .fifo_rst_n      (fifo_wr_rst_n),
    .core_reset_seen (~mutant_seen_n),
    .rx_data         (rx_data),
    .rx_sweep        (rx_sweep),
    .wr_valid        (mutant_wr_valid),
    .wr_word         (mutant_wr_word),
    .wr_full         (wr_full),
    .rd_slot         (mutant_rd_slot),
    .rd_valid        (mutant_rd_valid),
    .rd_first        (mutant_rd_first)
  );

  // The script turns these registers into registers of the solver's own step, so each holds the value of the
  // step before.
  logic history_valid = 1'b0;
  logic test_mode_before;

  always_ff @(posedge step) begin
    history_valid <= 1'b1;
    test_mode_before <= test_mode;
  end

  always_comb begin
`ifndef PLANTED_FAULT
    // The Cochem-IEX interface, section Test mode: test_mode falls only while rx_rst_n and core_rst_n are low.
    if (history_valid && test_mode_before && !test_mode) begin
      assume (!rx_rst_n && !core_rst_n);
    end
`endif

    // every output of the west domain
    assert (mutant_wr_valid == gold_wr_valid);
    assert (mutant_wr_word == gold_wr_word);
    assert (mutant_rd_slot == gold_rd_slot);
    assert (mutant_rd_valid == gold_rd_valid);
    assert (mutant_rd_first == gold_rd_first);

    // The gold synchronizer never releases before the mutant's or after the FIFO's, and the two receivers hold
    // the same state throughout. These make the proof inductive.
    assert (!u_gold_core_seen_rst_sync.meta || u_mutant_core_seen_rst_sync.meta);
    assert (!u_gold_core_seen_rst_sync.release_n || u_mutant_core_seen_rst_sync.release_n);
    assert (!u_gold_core_seen_rst_sync.release_n || u_gold_core_seen_rst_sync.meta);
    assert (!u_fifo_wr_rst_sync.meta || u_gold_core_seen_rst_sync.meta);
    assert (!u_fifo_wr_rst_sync.release_n || u_gold_core_seen_rst_sync.release_n);
    assert (u_mutant_rx.rise_data == u_gold_rx.rise_data);
    assert (u_mutant_rx.rise_sweep == u_gold_rx.rise_sweep);
    assert (u_mutant_rx.fall_data == u_gold_rx.fall_data);
    assert (u_mutant_rx.fall_sweep == u_gold_rx.fall_sweep);
    assert (u_mutant_rx.capture_valid == u_gold_rx.capture_valid);
    assert (u_mutant_rx.sample_index == u_gold_rx.sample_index);
    assert (u_mutant_rx.run == u_gold_rx.run);
    assert (u_mutant_rx.frame_valid == u_gold_rx.frame_valid);
  end

endmodule
