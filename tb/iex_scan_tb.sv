`timescale 1ns / 1ps

module iex_scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 40.0;

  logic        scan_clk = 1'b1;
  logic  [7:0] scan_in = 8'h00;
  wire   [7:0] scan_out;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_frame;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  // shift mode, functional clocks held, resets inactive
  iex_top dut (
    .rx_clk     (1'b0),
    .rx_rst_n   (1'b1),
    .rx_data    (12'h000),
    .rx_sweep   (1'b0),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_frame   (tx_frame),
    .reg_clk    (1'b0),
    .reg_rst_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'h00),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (1'b0),
    .core_rst_n (1'b1),
    .scan_clk   (scan_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int extra;
  int seed;
  int stride;
  int cycles;
  bit pattern [];

  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_error [CHAINS];

  // bit k of the stream of chain i: the random pattern, then zeros, then ones
  function automatic bit stream(int chain, int k);
    int block;
    block = length[chain] + extra;
    if (k < block)
      return pattern[chain * stride + k];
    if (k < 2 * block)
      return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int failures;
    int given_length;
    int given_invert;
    logic expected;
    logic observed;

    // chain lengths and inversions from the netlist trace
    if (!$value$plusargs("extra=%d", extra))
      extra = 64;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    stride = 0;
    cycles = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), given_length) ||
          !$value$plusargs($sformatf("invert%0d=%%d", i), given_invert)) begin
        $display("SCAN FAIL no length or inversion given for chain %0d", i);
        $finish;
      end
      length[i] = given_length;
      invert[i] = given_invert;
      if (length[i] + extra > stride)
        stride = length[i] + extra;
      if (4 * length[i] + 3 * extra > cycles)
        cycles = 4 * length[i] + 3 * extra;
    end

    pattern = new[CHAINS * stride];
    void'($urandom(seed));
    for (int n = 0; n < CHAINS * stride; n++)
      pattern[n] = $urandom & 1;
    for (int i = 0; i < CHAINS; i++) begin
      compared[i] = 0;
      mismatches[i] = 0;
      unknowns[i] = 0;
      first_error[i] = -1;
    end

    // scan_in moves a quarter period after each rising edge and scan_out is sampled a quarter period before
    // the next one, as the shift constraints budget them
    #(PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = stream(i, cycle);
      #(PERIOD / 4);
      scan_clk = 1'b0;
      #(PERIOD / 4);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= length[i]) begin
          expected = stream(i, cycle - length[i]) ^ invert[i][0];
          observed = scan_out[i];
          compared[i]++;
          if (observed !== expected) begin
            if ($isunknown(observed))
              unknowns[i]++;
            else
              mismatches[i]++;
            if (first_error[i] < 0)
              first_error[i] = cycle;
          end
        end
      end
      #(PERIOD / 4);
      scan_clk = 1'b1;
    end

    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d length %0d inverted %0d: %0d bits compared, %0d wrong, %0d unknown, first error at %0d",
               i, length[i], invert[i], compared[i], mismatches[i], unknowns[i], first_error[i]);
      if (mismatches[i] != 0 || unknowns[i] != 0 || compared[i] == 0)
        failures++;
    end
    if (failures == 0)
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
