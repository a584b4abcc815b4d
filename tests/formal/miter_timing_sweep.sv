module miter_timing_sweep (
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input logic [23:0] in_metric,
  input logic [10:0] in_index,
  input logic        in_sweep,
  input logic [31:0] threshold,
  input logic [2:0]  decay,
  input logic [3:0]  lock_count,
  input logic        excise_enable
);

  // The timing loop's clock is free, and so are its reset, the detector's outputs and the configuration. The
  // pair phase toggles at each of the loop's own edges and is 0 in reset: miter_timing_pairs proves that the
  // sequencer and the clock gate of iex_top give the loop exactly that, since the gate passes whole pairs.
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  logic        gold_out_valid;
  logic [10:0] gold_out_index;
  logic        gold_out_sweep;
  logic        gold_out_enabled;
  logic        gold_dec_valid;
  logic        gold_dec_active;
  logic [6:0]  gold_dec_first_frame;
  logic [6:0]  gold_dec_last_frame;
  logic        gold_locked;
  logic        gold_sweep_seen;
  logic [7:0]  gold_peak_bin;
  logic [15:0] gold_active_count;

  iex_timing_loop #(.CHANNELS(16)) u_gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase           (phase),
    .in_valid        (in_valid),
    .in_metric       (in_metric),
    .in_index        (in_index),
    .in_sweep        (in_sweep),
    .threshold       (threshold),
    .decay           (decay),
    .lock_count      (lock_count),
    .excise_enable   (excise_enable),
    .out_valid       (gold_out_valid),
    .out_index       (gold_out_index),
    .out_sweep       (gold_out_sweep),
    .out_enabled     (gold_out_enabled),
    .dec_valid       (gold_dec_valid),
    .dec_active      (gold_dec_active),
    .dec_first_frame (gold_dec_first_frame),
    .dec_last_frame  (gold_dec_last_frame),
    .locked          (gold_locked),
    .sweep_seen      (gold_sweep_seen),
    .peak_bin        (gold_peak_bin),
    .active_count    (gold_active_count)
  );

  logic        mutant_out_valid;
  logic [10:0] mutant_out_index;
  logic        mutant_out_sweep;
  logic        mutant_out_enabled;
  logic        mutant_dec_valid;
  logic        mutant_dec_active;
  logic [6:0]  mutant_dec_first_frame;
  logic [6:0]  mutant_dec_last_frame;
  logic        mutant_locked;
  logic        mutant_sweep_seen;
  logic [7:0]  mutant_peak_bin;
  logic [15:0] mutant_active_count;

  iex_timing_loop_mutant #(.CHANNELS(16)) u_mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .phase           (phase),
    .in_valid        (in_valid),
    .in_metric       (in_metric),
    .in_index        (in_index),
    .in_sweep        (in_sweep),
    .threshold       (threshold),
    .decay           (decay),
    .lock_count      (lock_count),
    .excise_enable   (excise_enable),
    .out_valid       (mutant_out_valid),
    .out_index       (mutant_out_index),
    .out_sweep       (mutant_out_sweep),
    .out_enabled     (mutant_out_enabled),
    .dec_valid       (mutant_dec_valid),
    .dec_active      (mutant_dec_active),
    .dec_first_frame (mutant_dec_first_frame),
    .dec_last_frame  (mutant_dec_last_frame),
    .locked          (mutant_locked),
    .sweep_seen      (mutant_sweep_seen),
    .peak_bin        (mutant_peak_bin),
    .active_count    (mutant_active_count)
  );

  // The histogram macro serves both copies: its read data are free and equal in both, and its requests must be
  // equal. Port 1 is tied off.
  miter_macro_port #(.ADDRESS_BITS(8)) u_histogram_port (
    .gold_csb     (u_gold.u_histogram.csb0),
    .gold_web     (u_gold.u_histogram.web0),
    .gold_wmask   (u_gold.u_histogram.wmask0),
    .gold_addr    (u_gold.u_histogram.addr0),
    .gold_din     (u_gold.u_histogram.din0),
    .gold_dout    (u_gold.u_histogram.dout0),
    .mutant_csb   (u_mutant.u_histogram.csb0),
    .mutant_web   (u_mutant.u_histogram.web0),
    .mutant_wmask (u_mutant.u_histogram.wmask0),
    .mutant_addr  (u_mutant.u_histogram.addr0),
    .mutant_din   (u_mutant.u_histogram.din0),
    .mutant_dout  (u_mutant.u_histogram.dout0)
  );

`define SAME(register) assert (u_mutant.register == u_gold.register);

  always_comb begin
    // every output of the timing loop but sweep_seen, which goes to the status capture alone
    assert (mutant_out_valid == gold_out_valid);
    assert (mutant_out_index == gold_out_index);
    assert (mutant_out_sweep == gold_out_sweep);
    assert (mutant_out_enabled == gold_out_enabled);
    assert (mutant_dec_valid == gold_dec_valid);
    assert (mutant_dec_active == gold_dec_active);
    assert (mutant_dec_first_frame == gold_dec_first_frame);
    assert (mutant_dec_last_frame == gold_dec_last_frame);
    assert (mutant_locked == gold_locked);
    assert (mutant_peak_bin == gold_peak_bin);
    assert (mutant_active_count == gold_active_count);

    // The mutant takes a flagged sample into sweep_seen at the first edge of the pair, the gold design at the
    // second, so the mutant's bit rises one core_clk cycle early and is otherwise equal. After the first edge of a
    // pair the mutant's bit holds the flag waiting in the stream, which the gold design takes at the second edge;
    // after the second edge the bits are equal.
    if (phase) begin
      assert (mutant_sweep_seen == (gold_sweep_seen || u_gold.stream_sweep));
    end else begin
      assert (mutant_sweep_seen == gold_sweep_seen);
    end

    // every other register of the two copies is equal
    `SAME(bin_sample)
    `SAME(bin)
    `SAME(bin_sum)
    `SAME(bin_done)
    `SAME(bin_last)
    `SAME(bin_history)
    `SAME(bin_value)
    `SAME(fold_maximum)
    `SAME(fold_peak)
    `SAME(fold_done)
    `SAME(first_fold)
    `SAME(lock_run)
    `SAME(stream[0])
    `SAME(stream[1])
    `SAME(decide)
    `SAME(above_threshold)
    `SAME(sweep_hold)
  end

endmodule
