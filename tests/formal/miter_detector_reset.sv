module miter_detector_reset (
  input logic        core_clk,
  input logic        scan_clk,
  input logic        test_mode,
  input logic        scan_en,
  input logic        core_rst_n,
  input logic        rx_rst_n,
  input logic        rd_empty,
  input logic [35:0] rd_word,
  input logic [15:0] tone_step,
  input logic        step
);

  // core root, stream reset, sequencer and the detector's clock gate, shared, wired as in iex_top
  logic        core_clk_root;
  logic        stream_rst_n;
  logic        rd_pop;
  logic        phase;
  logic        unit_enable;
  logic [35:0] sample_word;
  logic        detector_clk;

  iex_clock_mux u_core_clk_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk      (core_clk_root)
  );

  iex_reset_sync u_stream_rst_sync (
    .clk       (core_clk_root),
    .arst_n    (core_rst_n & rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (stream_rst_n)
  );

  // The FIFO's empty flag and read word are free.
  iex_core_seq u_seq (
    .clk         (core_clk_root),
    .rst_n       (stream_rst_n),
    .rd_empty    (rd_empty),
    .rd_word     (rd_word),
    .rd_pop      (rd_pop),
    .phase       (phase),
    .unit_enable (unit_enable),
    .sample_word (sample_word)
  );

  iex_clock_gate u_detector_cg (
    .clk         (core_clk_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (detector_clk)
  );

  logic        gold_valid;
  logic [23:0] gold_metric;
  logic [10:0] gold_index;
  logic        gold_sweep;

  iex_cp_detector u_gold (
    .clk        (detector_clk),
    .rst_n      (stream_rst_n),
    .phase      (phase),
    .in_word    (sample_word),
    .tone_step  (tone_step),
    .out_valid  (gold_valid),
    .out_metric (gold_metric),
    .out_index  (gold_index),
    .out_sweep  (gold_sweep)
  );

  logic        mutant_valid;
  logic [23:0] mutant_metric;
  logic [10:0] mutant_index;
  logic        mutant_sweep;

  iex_cp_detector_mutant u_mutant (
    .clk        (detector_clk),
    .rst_n      (stream_rst_n),
    .phase      (phase),
    .in_word    (sample_word),
    .tone_step  (tone_step),
    .out_valid  (mutant_valid),
    .out_metric (mutant_metric),
    .out_index  (mutant_index),
    .out_sweep  (mutant_sweep)
  );

  // Each macro of the detector serves both copies: its read data are free and equal in both, and its requests
  // must be equal. Port 1 is tied off.
  miter_macro_port #(.ADDRESS_BITS(9)) u_lag_lo_port (
    .gold_csb     (u_gold.u_lag_lo.csb0),
    .gold_web     (u_gold.u_lag_lo.web0),
    .gold_wmask   (u_gold.u_lag_lo.wmask0),
    .gold_addr    (u_gold.u_lag_lo.addr0),
    .gold_din     (u_gold.u_lag_lo.din0),
    .gold_dout    (u_gold.u_lag_lo.dout0),
    .mutant_csb   (u_mutant.u_lag_lo.csb0),
    .mutant_web   (u_mutant.u_lag_lo.web0),
    .mutant_wmask (u_mutant.u_lag_lo.wmask0),
    .mutant_addr  (u_mutant.u_lag_lo.addr0),
    .mutant_din   (u_mutant.u_lag_lo.din0),
    .mutant_dout  (u_mutant.u_lag_lo.dout0)
  );

  miter_macro_port #(.ADDRESS_BITS(9)) u_lag_hi_port (
    .gold_csb     (u_gold.u_lag_hi.csb0),
    .gold_web     (u_gold.u_lag_hi.web0),
    .gold_wmask   (u_gold.u_lag_hi.wmask0),
    .gold_addr    (u_gold.u_lag_hi.addr0),
    .gold_din     (u_gold.u_lag_hi.din0),
    .gold_dout    (u_gold.u_lag_hi.dout0),
    .mutant_csb   (u_mutant.u_lag_hi.csb0),
    .mutant_web   (u_mutant.u_lag_hi.web0),
    .mutant_wmask (u_mutant.u_lag_hi.wmask0),
    .mutant_addr  (u_mutant.u_lag_hi.addr0),
    .mutant_din   (u_mutant.u_lag_hi.din0),
    .mutant_dout  (u_mutant.u_lag_hi.dout0)
  );

  miter_macro_port #(.ADDRESS_BITS(8)) u_movsum_port (
    .gold_csb     (u_gold.u_movsum.csb0),
    .gold_web     (u_gold.u_movsum.web0),
    .gold_wmask   (u_gold.u_movsum.wmask0),
    .gold_addr    (u_gold.u_movsum.addr0),
    .gold_din     (u_gold.u_movsum.din0),
    .gold_dout    (u_gold.u_movsum.dout0),
    .mutant_csb   (u_mutant.u_movsum.csb0),
    .mutant_web   (u_mutant.u_movsum.web0),
    .mutant_wmask (u_mutant.u_movsum.wmask0),
    .mutant_addr  (u_mutant.u_movsum.addr0),
    .mutant_din   (u_mutant.u_movsum.din0),
    .mutant_dout  (u_mutant.u_movsum.dout0)
  );

  // The script turns these registers into registers of the solver's own step, so each holds the value of the
  // step before. rises counts rising edges of the core root since the stream reset's source fell.
  logic       history_valid = 1'b0;
  logic       test_mode_before;
  logic       source_before;
  logic       root_before;
  logic [1:0] rises;
  logic       source;

  assign source = core_rst_n & rx_rst_n;

  always_ff @(posedge step) begin
    history_valid <= 1'b1;
    test_mode_before <= test_mode;
    source_before <= source;
    root_before <= core_clk_root;
    if (source) begin
      rises <= 2'd0;
    end else if (core_clk_root && !root_before && rises != 2'd3) begin
      rises <= rises + 2'd1;
    end
  end

`define SAME(register) assert (u_mutant.register == u_gold.register);

  always_comb begin
    // The Cochem-IEX interface, section Test mode: test_mode falls only while rx_rst_n and core_rst_n are low.
    if (history_valid && test_mode_before && !test_mode) begin
      assume (!rx_rst_n && !core_rst_n);
    end

    // The specification, section Resets and stream restart, sets the shortest reset at 130.2 ns, over ten periods
    // of core_clk and three of scan_clk (section Clocks and modes).
    if (history_valid && source && !source_before) begin
      assume (rises >= 2'd2);
    end

    // the detector's outputs
    assert (mutant_valid == gold_valid);
    assert (mutant_metric == gold_metric);
    assert (mutant_index == gold_index);
    assert (mutant_sweep == gold_sweep);

    // Every register but the mutated one is equal throughout, and that one is equal out of reset. These make the
    // proof inductive.
    if (stream_rst_n) begin
      `SAME(lag_second_middle)
    end
    assert (!u_stream_rst_sync.release_n || u_stream_rst_sync.meta);
    if (!source && rises >= 2'd2 || source && !u_stream_rst_sync.meta || !stream_rst_n && u_stream_rst_sync.meta) begin
      assert (u_mutant.lag_second_middle == 16'sd0);
    end
    `SAME(lag_position)
    `SAME(lag_full)
    `SAME(product_run)
    `SAME(derotation_run)
    `SAME(lag_first_factor)
    `SAME(lag_second_factor)
    `SAME(lagged)
    `SAME(lag_first_low)
    `SAME(lag_first_middle)
    `SAME(lag_first_high)
    `SAME(lag_second_low)
    `SAME(lag_second_high)
    `SAME(lag_subtract)
    `SAME(lag_sum)
    `SAME(lag_pending)
    `SAME(rotate_first)
    `SAME(rotate_second)
    `SAME(rotation)
    `SAME(table_first)
    `SAME(cosine_magnitude)
    `SAME(sine_magnitude)
    `SAME(cosine_negative)
    `SAME(sine_negative)
    `SAME(rotate_first_low)
    `SAME(rotate_first_middle)
    `SAME(rotate_first_high)
    `SAME(rotate_second_low)
    `SAME(rotate_second_middle)
    `SAME(rotate_second_high)
    `SAME(rotate_first_negative)
    `SAME(rotate_second_negative)
    `SAME(rotate_sum)
    `SAME(rotate_pending)
    `SAME(rotated_re)
    `SAME(rotated_im)
    `SAME(window_slot)
    `SAME(window_full)
    `SAME(window_old)
    `SAME(sum_re)
    `SAME(sum_im)
    for (int stage = 0; stage < 6; stage++) begin
      `SAME(tag[stage])
    end
  end

endmodule
