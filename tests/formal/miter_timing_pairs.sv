module miter_timing_pairs (
  input logic        core_clk,
  input logic        scan_clk,
  input logic        test_mode,
  input logic        scan_en,
  input logic        core_rst_n,
  input logic        rx_rst_n,
  input logic        rd_empty,
  input logic [35:0] rd_word,
  input logic        step
);

  // core root, stream reset, sequencer and the timing loop's clock gate, wired as in iex_top
  logic        core_clk_root;
  logic        stream_rst_n;
  logic        rd_pop;
  logic        phase;
  logic        unit_enable;
  logic [35:0] sample_word;
  logic        timing_clk;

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

  iex_clock_gate u_timing_cg (
    .clk         (core_clk_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (timing_clk)
  );

  // the pair phase that miter_timing_sweep gives the timing loop: 0 in reset, toggled at each of the loop's edges
  logic model_phase;

  always_ff @(posedge timing_clk or negedge stream_rst_n) begin
    if (!stream_rst_n) begin
      model_phase <= 1'b0;
    end else begin
      model_phase <= ~model_phase;
    end
  end

  // The script turns these registers into registers of the solver's own step, so each holds the value of the
  // step before. A register takes the values of the step before its clock rose.
  logic history_valid = 1'b0;
  logic scan_en_before;
  logic timing_clk_before;
  logic phase_before;
  logic model_phase_before;

  always_ff @(posedge step) begin
    history_valid <= 1'b1;
    scan_en_before <= scan_en;
    timing_clk_before <= timing_clk;
    phase_before <= phase;
    model_phase_before <= model_phase;
  end

  always_comb begin
`ifndef PLANTED_FAULT
    // The Cochem-IEX interface, section Pins: scan_en is static in each mode.
    if (history_valid) begin
      assume (scan_en == scan_en_before);
    end
`endif

    // At every edge of the timing loop's clock, the loop takes the sequencer's phase, and that phase equals the
    // model's: the gate passes whole pairs, so the loop's edges alternate between the two phases.
    if (history_valid && timing_clk && !timing_clk_before) begin
      assert (phase_before == model_phase_before);
    end
  end

endmodule
