module miter_east_root (
  input logic        rx_clk,
  input logic        rx_rst_n,
  input logic [11:0] rx_data,
  input logic        rx_sweep,
  input logic        reg_clk,
  input logic        reg_rst_n,
  input logic        reg_req,
  input logic        reg_write,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        scan_clk,
  input logic        test_mode,
  input logic        scan_en,
  input logic [7:0]  scan_in
);

  // the whole block twice on the same inputs
  iex_top u_gold (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .rx_sweep   (rx_sweep),
    .tx_clk     (),
    .tx_data    (),
    .tx_frame   (),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (),
    .reg_rdata  (),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  iex_top_mutant u_mutant (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .rx_sweep   (rx_sweep),
    .tx_clk     (),
    .tx_data    (),
    .tx_frame   (),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (),
    .reg_rdata  (),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   ()
  );

  // Every sink of the east branch hangs on its root, so an equal root clock leaves every output equal. The root
  // has no state, so no assumption is needed.
  always_comb begin
    assert (u_mutant.rx_clk_east == u_gold.rx_clk_east);
  end

endmodule
