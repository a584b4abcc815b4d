module miter_east_reset (
  input logic        rx_clk,
  input logic        scan_clk,
  input logic        test_mode,
  input logic        rx_rst_n,
  input logic        core_rst_n,
  input logic [11:0] rx_data,
  input logic        rx_sweep,
  input logic        wr_full,
  input logic [31:0] hold_dout1_0,
  input logic [31:0] hold_dout1_1,
  input logic [31:0] hold_dout1_2,
  input logic        step
);

  // roots, west receiver and east clear, shared, wired as in iex_top
  logic        rx_clk_west;
  logic        rx_clk_east;
  logic        rx_rst_west_n;
  logic        fifo_wr_rst_n;
  logic        core_seen_n;
  logic        tx_clear_n;
  logic        wr_valid;
  logic [35:0] wr_word;
  logic [10:0] rd_slot;
  logic        rd_valid;
  logic        rd_first;

  iex_clock_mux u_rx_west_mux (
    .clk_func (rx_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk      (rx_clk_west)
  );

  iex_clock_mux u_rx_east_mux (
    .clk_func (rx_clk_west),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk      (rx_clk_east)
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

  iex_reset_sync u_core_seen_rst_sync (
    .clk       (rx_clk_west),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_seen_n)
  );

  iex_sync u_tx_clear_sync (
    .clk (rx_clk_east),
    .d   (rx_rst_n),
    .q   (tx_clear_n)
  );

  // The FIFO's full flag is free. Nothing that the mutant changes reaches the west.
  iex_rx #(.CHANNELS(16)) u_rx (
    .clk             (rx_clk_west),
    .rst_n           (rx_rst_west_n),
    .fifo_rst_n      (fifo_wr_rst_n),
    .core_reset_seen (~core_seen_n),
    .rx_data         (rx_data),
    .rx_sweep        (rx_sweep),
    .wr_valid        (wr_valid),
    .wr_word         (wr_word),
    .wr_full         (wr_full),
    .rd_slot         (rd_slot),
    .rd_valid        (rd_valid),
    .rd_first        (rd_first)
  );

  // Both copies read the same hold buffer, whose read data are free. The assertions below hold their read
  // requests equal, so one set of read data serves both.
  logic        gold_rst_n;
  logic [2:0]  gold_csb1;
  logic [8:0]  gold_addr1;
  logic        gold_tx_clk;
  logic [15:0] gold_tx_data;
  logic        gold_tx_frame;

  iex_reset_sync u_gold_rst_sync (
    .clk       (rx_clk_east),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (gold_rst_n)
  );

  iex_tx #(.CHANNELS(16)) u_gold_tx (
    .clk          (rx_clk_east),
    .rst_n        (gold_rst_n),
    .clear_n      (tx_clear_n),
    .rd_slot      (rd_slot),
    .rd_valid     (rd_valid),
    .rd_first     (rd_first),
    .hold_csb1    (gold_csb1),
    .hold_addr1   (gold_addr1),
    .hold_dout1_0 (hold_dout1_0),
    .hold_dout1_1 (hold_dout1_1),
    .hold_dout1_2 (hold_dout1_2),
    .tx_clk       (gold_tx_clk),
    .tx_data      (gold_tx_data),
    .tx_frame     (gold_tx_frame)
  );

  logic        mutant_rst_n;
  logic [2:0]  mutant_csb1;
  logic [8:0]  mutant_addr1;
  logic        mutant_tx_clk;
  logic [15:0] mutant_tx_data;
  logic        mutant_tx_frame;

  iex_reset_sync_mutant u_mutant_rst_sync (
    .clk       (rx_clk_east),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (mutant_rst_n)
  );

  iex_tx #(.CHANNELS(16)) u_mutant_tx (
    .clk          (rx_clk_east),
    .rst_n        (mutant_rst_n),
    .clear_n      (tx_clear_n),
    .rd_slot      (rd_slot),
    .rd_valid     (rd_valid),
    .rd_first     (rd_first),
    .hold_csb1    (mutant_csb1),
    .hold_addr1   (mutant_addr1),
    .hold_dout1_0 (hold_dout1_0),
    .hold_dout1_1 (hold_dout1_1),
    .hold_dout1_2 (hold_dout1_2),
    .tx_clk       (mutant_tx_clk),
    .tx_data      (mutant_tx_data),
    .tx_frame     (mutant_tx_frame)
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
    // The Cochem-IEX interface, section Test mode: test_mode falls only while rx_rst_n and core_rst_n are low.
    if (history_valid && test_mode_before && !test_mode) begin
      assume (!rx_rst_n && !core_rst_n);
    end

    // the east outputs
    assert (mutant_tx_clk == gold_tx_clk);
    assert (mutant_tx_data == gold_tx_data);
    assert (mutant_tx_frame == gold_tx_frame);

    // read requests to the hold buffer
    assert (mutant_csb1 == gold_csb1);
    if (!(&gold_csb1)) begin
      assert (mutant_addr1 == gold_addr1);
    end
  end

endmodule
