module iex_top #(
  parameter int CHANNELS = 16
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [11:0] rx_data,
  input  logic        rx_sweep,
  output logic        tx_clk,
  output logic [15:0] tx_data,
  output logic        tx_frame,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        rx_clk_west;
  logic        rx_clk_east;
  logic        core_clk_root;
  logic        reg_clk_root;
  logic        rx_rst_west_n;
  logic        fifo_wr_rst_n;
  logic        core_seen_n;
  logic        core_reset_seen;
  logic        rx_rst_east_n;
  logic        tx_clear_n;
  logic        stream_rst_n;
  logic        core_config_rst_n;
  logic        core_reg_clear_n;
  logic        reg_port_rst_n;
  logic        reg_clear_n;
  logic        reg_core_clear_n;
  logic        reg_rx_clear_n;

  logic        wr_valid;
  logic [35:0] wr_word;
  logic        wr_full;
  logic [10:0] rd_slot;
  logic        rd_valid;
  logic        rd_first;
  logic        rd_pop;
  logic [35:0] rd_word;
  logic        rd_empty;
  logic        phase;
  logic        unit_enable;
  logic [35:0] sample_word;

  logic        polyphase_clk;
  logic        fft_clk;
  logic        detector_clk;
  logic        timing_clk;
  logic        excision_clk;

  logic        poly_valid;
  logic [31:0] poly_sample;
  logic [10:0] poly_index;
  logic        ch_valid;
  logic [31:0] ch_sample;
  logic [10:0] ch_slot;
  logic        det_valid;
  logic [23:0] det_metric;
  logic [10:0] det_index;
  logic        det_sweep;
  logic        tl_valid;
  logic [10:0] tl_index;
  logic        tl_sweep;
  logic        tl_enabled;
  logic        dec_valid;
  logic        dec_active;
  logic [6:0]  dec_first_frame;
  logic [6:0]  dec_last_frame;
  logic        locked;
  logic        sweep_seen;
  logic [7:0]  peak_bin;
  logic [15:0] active_count;
  logic        excision_active;

  logic        excise_enable;
  logic [15:0] tone_step;
  logic [31:0] threshold;
  logic [15:0] track_start;
  logic [15:0] track_slope;
  logic [15:0] track_width;
  logic [2:0]  decay;
  logic [3:0]  lock_count;

  logic [2:0]  hold_csb0;
  logic        hold_web0;
  logic [8:0]  hold_addr0;
  logic [31:0] hold_din0;
  logic [31:0] hold_dout0_0;
  logic [31:0] hold_dout0_1;
  logic [31:0] hold_dout0_2;
  logic [2:0]  hold_csb1;
  logic [8:0]  hold_addr1;
  logic [31:0] hold_dout1_0;
  logic [31:0] hold_dout1_1;
  logic [31:0] hold_dout1_2;

  // tree roots, scan_clk in test mode
  iex_clock_mux u_rx_west_mux (
    .clk_func (rx_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk      (rx_clk_west)
  );

  // the east branch leaves the west root through the trunk and takes scan_clk from the south pin
  iex_clock_mux u_rx_east_mux (
    .clk_func (rx_clk_west),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk      (rx_clk_east)
  );

  iex_clock_mux u_core_clk_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk      (core_clk_root)
  );

  iex_clock_mux u_reg_clk_mux (
    .clk_func (reg_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk      (reg_clk_root)
  );

  // west rx resets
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

  assign core_reset_seen = ~core_seen_n;

  // east rx resets, fed from the pin so that no reset path crosses the trunk
  iex_reset_sync u_rx_east_rst_sync (
    .clk       (rx_clk_east),
    .arst_n    (rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (rx_rst_east_n)
  );

  iex_sync u_tx_clear_sync (
    .clk (rx_clk_east),
    .d   (rx_rst_n),
    .q   (tx_clear_n)
  );

  // core resets
  iex_reset_sync u_stream_rst_sync (
    .clk       (core_clk_root),
    .arst_n    (core_rst_n & rx_rst_n),
    .test_mode (test_mode),
    .rst_n     (stream_rst_n)
  );

  iex_reset_sync u_core_config_rst_sync (
    .clk       (core_clk_root),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_config_rst_n)
  );

  // reg_rst_n as a level in core_clk, for the core side of both handshakes
  iex_sync u_core_reg_level_sync (
    .clk (core_clk_root),
    .d   (reg_rst_n),
    .q   (core_reg_clear_n)
  );

  // reg resets
  // The register file, the register port and the reg side of both handshakes take the three resets as levels.
  // reg_rst_n alone also clears the port's outputs at once.
  iex_reset_sync u_reg_rst_sync (
    .clk       (reg_clk_root),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_port_rst_n)
  );

  iex_sync #(
    .WIDTH(3)
  ) u_reg_level_sync (
    .clk (reg_clk_root),
    .d   ({reg_rst_n, core_rst_n, rx_rst_n}),
    .q   ({reg_clear_n, reg_core_clear_n, reg_rx_clear_n})
  );

  // receiver
  iex_rx #(.CHANNELS(CHANNELS)) u_rx (
    .clk             (rx_clk_west),
    .rst_n           (rx_rst_west_n),
    .fifo_rst_n      (fifo_wr_rst_n),
    .core_reset_seen (core_reset_seen),
    .rx_data         (rx_data),
    .rx_sweep        (rx_sweep),
    .wr_valid        (wr_valid),
    .wr_word         (wr_word),
    .wr_full         (wr_full),
    .rd_slot         (rd_slot),
    .rd_valid        (rd_valid),
    .rd_first        (rd_first)
  );

  iex_sample_fifo u_fifo (
    .wr_clk   (rx_clk_west),
    .wr_rst_n (fifo_wr_rst_n),
    .wr_valid (wr_valid),
    .wr_word  (wr_word),
    .wr_full  (wr_full),
    .rd_clk   (core_clk_root),
    .rd_rst_n (stream_rst_n),
    .rd_pop   (rd_pop),
    .rd_word  (rd_word),
    .rd_empty (rd_empty)
  );

  // core pacing and unit clocks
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

  iex_clock_gate u_polyphase_cg (
    .clk         (core_clk_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (polyphase_clk)
  );

  iex_clock_gate u_fft_cg (
    .clk         (core_clk_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (fft_clk)
  );

  iex_clock_gate u_detector_cg (
    .clk         (core_clk_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (detector_clk)
  );

  iex_clock_gate u_timing_cg (
    .clk         (core_clk_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (timing_clk)
  );

  iex_clock_gate u_excision_cg (
    .clk         (core_clk_root),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gclk        (excision_clk)
  );

  // channelizer
  iex_polyphase #(.CHANNELS(CHANNELS)) u_polyphase (
    .clk        (polyphase_clk),
    .rst_n      (stream_rst_n),
    .phase      (phase),
    .in_word    (sample_word),
    .out_valid  (poly_valid),
    .out_sample (poly_sample),
    .out_index  (poly_index)
  );

  iex_fft #(.CHANNELS(CHANNELS)) u_fft (
    .clk        (fft_clk),
    .rst_n      (stream_rst_n),
    .phase      (phase),
    .in_valid   (poly_valid),
    .in_sample  (poly_sample),
    .in_index   (poly_index),
    .out_valid  (ch_valid),
    .out_sample (ch_sample),
    .out_slot   (ch_slot)
  );

  // detection and timing
  iex_cp_detector u_detector (
    .clk        (detector_clk),
    .rst_n      (stream_rst_n),
    .phase      (phase),
    .in_word    (sample_word),
    .tone_step  (tone_step),
    .out_valid  (det_valid),
    .out_metric (det_metric),
    .out_index  (det_index),
    .out_sweep  (det_sweep)
  );

  iex_timing_loop #(.CHANNELS(CHANNELS)) u_timing (
    .clk             (timing_clk),
    .rst_n           (stream_rst_n),
    .phase           (phase),
    .in_valid        (det_valid),
    .in_metric       (det_metric),
    .in_index        (det_index),
    .in_sweep        (det_sweep),
    .threshold       (threshold),
    .decay           (decay),
    .lock_count      (lock_count),
    .excise_enable   (excise_enable),
    .out_valid       (tl_valid),
    .out_index       (tl_index),
    .out_sweep       (tl_sweep),
    .out_enabled     (tl_enabled),
    .dec_valid       (dec_valid),
    .dec_active      (dec_active),
    .dec_first_frame (dec_first_frame),
    .dec_last_frame  (dec_last_frame),
    .locked          (locked),
    .sweep_seen      (sweep_seen),
    .peak_bin        (peak_bin),
    .active_count    (active_count)
  );

  // excision and hold buffer
  iex_excision #(.CHANNELS(CHANNELS)) u_excision (
    .clk             (excision_clk),
    .rst_n           (stream_rst_n),
    .phase           (phase),
    .in_index        (sample_word[34:24]),
    .tl_valid        (tl_valid),
    .tl_index        (tl_index),
    .tl_sweep        (tl_sweep),
    .tl_enabled      (tl_enabled),
    .dec_valid       (dec_valid),
    .dec_active      (dec_active),
    .dec_first_frame (dec_first_frame),
    .dec_last_frame  (dec_last_frame),
    .ch_valid        (ch_valid),
    .ch_slot         (ch_slot),
    .ch_sample       (ch_sample),
    .track_start     (track_start),
    .track_slope     (track_slope),
    .track_width     (track_width),
    .hold_csb0       (hold_csb0),
    .hold_web0       (hold_web0),
    .hold_addr0      (hold_addr0),
    .hold_din0       (hold_din0),
    .hold_dout0_0    (hold_dout0_0),
    .hold_dout0_1    (hold_dout0_1),
    .hold_dout0_2    (hold_dout0_2),
    .excision_active (excision_active)
  );

  iex_sram_512x32 u_hold0 (
    .clk0   (excision_clk),
    .csb0   (hold_csb0[0]),
    .web0   (hold_web0),
    .wmask0 (4'hF),
    .addr0  (hold_addr0),
    .din0   (hold_din0),
    .dout0  (hold_dout0_0),
    .clk1   (rx_clk_east),
    .csb1   (hold_csb1[0]),
    .addr1  (hold_addr1),
    .dout1  (hold_dout1_0)
  );

  iex_sram_512x32 u_hold1 (
    .clk0   (excision_clk),
    .csb0   (hold_csb0[1]),
    .web0   (hold_web0),
    .wmask0 (4'hF),
    .addr0  (hold_addr0),
    .din0   (hold_din0),
    .dout0  (hold_dout0_1),
    .clk1   (rx_clk_east),
    .csb1   (hold_csb1[1]),
    .addr1  (hold_addr1),
    .dout1  (hold_dout1_1)
  );

  iex_sram_512x32 u_hold2 (
    .clk0   (excision_clk),
    .csb0   (hold_csb0[2]),
    .web0   (hold_web0),
    .wmask0 (4'hF),
    .addr0  (hold_addr0),
    .din0   (hold_din0),
    .dout0  (hold_dout0_2),
    .clk1   (rx_clk_east),
    .csb1   (hold_csb1[2]),
    .addr1  (hold_addr1),
    .dout1  (hold_dout1_2)
  );

  // transmitter
  iex_tx #(.CHANNELS(CHANNELS)) u_tx (
    .clk          (rx_clk_east),
    .rst_n        (rx_rst_east_n),
    .clear_n      (tx_clear_n),
    .rd_slot      (rd_slot),
    .rd_valid     (rd_valid),
    .rd_first     (rd_first),
    .hold_csb1    (hold_csb1),
    .hold_addr1   (hold_addr1),
    .hold_dout1_0 (hold_dout1_0),
    .hold_dout1_1 (hold_dout1_1),
    .hold_dout1_2 (hold_dout1_2),
    .tx_clk       (tx_clk),
    .tx_data      (tx_data),
    .tx_frame     (tx_frame)
  );

  // register port
  iex_regs #(.CHANNELS(CHANNELS)) u_regs (
    .reg_clk         (reg_clk_root),
    .reg_port_rst_n   (reg_port_rst_n),
    .reg_clear_n      (reg_clear_n),
    .reg_core_clear_n (reg_core_clear_n),
    .reg_rx_clear_n   (reg_rx_clear_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_clk        (core_clk_root),
    .core_cfg_rst_n  (core_config_rst_n),
    .core_reg_clear_n  (core_reg_clear_n),
    .core_status_rst_n (stream_rst_n),
    .excise_enable   (excise_enable),
    .tone_step       (tone_step),
    .threshold       (threshold),
    .track_start     (track_start),
    .track_slope     (track_slope),
    .track_width     (track_width),
    .decay           (decay),
    .lock_count      (lock_count),
    .locked          (locked),
    .sweep_seen      (sweep_seen),
    .excision_active (excision_active),
    .peak_bin        (peak_bin),
    .active_count    (active_count)
  );

  // chains are stitched in the flow
  assign scan_out = 8'd0;

endmodule
