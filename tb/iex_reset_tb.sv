`timescale 1ns / 1ps

module iex_reset_tb;

  localparam real CORE_PERIOD = 12.5;
  localparam real RX_PERIOD = 32.552;
  localparam real REG_PERIOD = 50.0;
  localparam int RX_RESET_PERIODS = 4;
  localparam real RESET_NS = 200.0;
  localparam real SAMPLE_NS = 0.25;
  localparam real SETTLE_NS = 3.0;
  localparam real RUN_NS = 6000.0;
  localparam int REG_TIMEOUT = 64;
  localparam logic [31:0] ID = 32'h1EC5_0110;
  localparam int OUTPUTS = 6;

  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic [11:0] rx_data = 'x;
  logic        rx_sweep = 1'bx;
  logic        reg_req = 1'bx;
  logic        reg_write = 1'bx;
  logic  [7:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_frame;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire   [7:0] scan_out;

  // Functional mode. Every input that the specification lets the block ignore is unknown while it may be
  // ignored (the register inputs outside a request, the west lanes during rx reset, scan_in), so that a
  // register without its reset stays unknown.
  iex_top dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .rx_data    (rx_data),
    .rx_sweep   (rx_sweep),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .tx_frame   (tx_frame),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'hxx),
    .scan_out   (scan_out)
  );

  // clocks at the constraint periods, with a start phase per seed
  real core_phase;
  real rx_phase;
  real reg_phase;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    core_phase = ($urandom % 1000) * CORE_PERIOD / 1000.0;
    rx_phase = ($urandom % 1000) * RX_PERIOD / 1000.0;
    reg_phase = ($urandom % 1000) * REG_PERIOD / 1000.0;
  end

  initial begin
    #(core_phase + 0.001);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(rx_phase + 0.001);
    forever begin
      rx_clk = 1'b1;
      #(RX_PERIOD / 2);
      rx_clk = 1'b0;
      #(RX_PERIOD / 2);
    end
  end

  initial begin
    #(reg_phase + 0.001);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  // each output is checked from the moment the specification makes it known
  string names [OUTPUTS] = '{"reg_ack", "reg_rdata", "tx_clk", "tx_frame", "tx_data", "scan_out"};
  real armed_at [OUTPUTS];
  bit armed [OUTPUTS];
  int unknowns [OUTPUTS];
  logic [31:0] unknown_mask [OUTPUTS];
  real first_unknown [OUTPUTS];
  int errors = 0;

  function automatic logic [31:0] value_of(int output_index);
    case (output_index)
      0: return {31'h0, reg_ack};
      1: return reg_rdata;
      2: return {31'h0, tx_clk};
      3: return {31'h0, tx_frame};
      4: return {16'h0, tx_data};
      default: return {24'h0, scan_out};
    endcase
  endfunction

  function automatic logic [31:0] unknown_bits(int output_index);
    logic [31:0] value;
    logic [31:0] bits;
    value = value_of(output_index);
    for (int b = 0; b < 32; b++)
      bits[b] = $isunknown(value[b]);
    return bits;
  endfunction

  initial begin
    for (int n = 0; n < OUTPUTS; n++) begin
      armed[n] = 1'b0;
      unknowns[n] = 0;
      unknown_mask[n] = 32'h0;
      first_unknown[n] = -1.0;
    end
    forever begin
      #(SAMPLE_NS);
      for (int n = 0; n < OUTPUTS; n++) begin
        if (armed[n] && unknown_bits(n) != 32'h0) begin
          if (unknowns[n] == 0)
            first_unknown[n] = $realtime;
          unknowns[n]++;
          unknown_mask[n] |= unknown_bits(n);
        end
      end
    end
  end

  task automatic arm(int output_index);
    armed[output_index] = 1'b1;
    armed_at[output_index] = $realtime;
  endtask

  // rx_clk edges after the assertion, to arm the east lanes
  int rx_rises = -1;
  always @(posedge rx_clk)
    if (rx_rises >= 0)
      rx_rises++;

  task automatic arm_east();
    wait (rx_rises == 3);
    @(negedge rx_clk);
    #(SETTLE_NS);
    arm(2);
    wait (rx_rises == 4);
    @(negedge rx_clk);
    #(SETTLE_NS);
    arm(3);
    arm(4);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value, output bit done);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    done = 1'b0;
    while (waited < REG_TIMEOUT && !done) begin
      @(posedge reg_clk);
      #(SETTLE_NS);
      waited++;
      if (reg_ack === 1'b1) begin
        value = reg_rdata;
        done = 1'b1;
      end
    end
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    waited = 0;
    while (waited < REG_TIMEOUT && reg_ack !== 1'b0) begin
      @(posedge reg_clk);
      #(SETTLE_NS);
      waited++;
    end
    if (reg_ack !== 1'b0)
      done = 1'b0;
  endtask

  initial begin
    real assert_at;
    logic [31:0] value;
    bit done;

    // every domain reset at once, at the shortest lengths allowed, with rx_rst_n released between a falling
    // and a rising edge of rx_clk and the host's lanes known from a period before each release
    #(10 * REG_PERIOD);
    @(negedge rx_clk);
    #(RX_PERIOD / 4);
    assert_at = $realtime;

    // a start with no unknown output would make every check below empty
    if (!$isunknown({reg_ack, tx_clk, tx_frame})) begin
      $display("ERROR reg_ack, tx_clk and tx_frame are known before any reset, so the start is not unknown");
      errors++;
    end

    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_rises = 0;
    fork
      arm_east();
      begin
        #(SETTLE_NS);
        arm(0);
        arm(1);
      end
      begin
        #((RX_RESET_PERIODS - 1) * RX_PERIOD);
        rx_data = 12'h000;
        rx_sweep = 1'b0;
        #(RX_PERIOD);
        rx_rst_n = 1'b1;
      end
      begin
        #(RESET_NS - REG_PERIOD);
        reg_req = 1'b0;
        #(REG_PERIOD);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
      end
    join

    // scan_out has no meaning in functional mode, but must not float unknown once every domain has left reset
    #(3 * REG_PERIOD);
    arm(5);

    // a read of ID and of STATUS once the register port is out of reset
    #(RUN_NS / 2);
    read_register(8'h00, value, done);
    if (!done) begin
      $display("ERROR the ID read was not acknowledged");
      errors++;
    end
    else if (value !== ID) begin
      $display("ERROR ID read 0x%08h, expected 0x%08h", value, ID);
      errors++;
    end
    else
      $display("ID read 0x%08h", value);
    read_register(8'h20, value, done);
    if (!done) begin
      $display("ERROR the STATUS read was not acknowledged");
      errors++;
    end
    else if ($isunknown(value)) begin
      $display("ERROR STATUS read 0x%08h", value);
      errors++;
    end
    else
      $display("STATUS read 0x%08h", value);
    #(RUN_NS / 2);

    for (int n = 0; n < OUTPUTS; n++) begin
      if (!armed[n]) begin
        $display("ERROR %s was never checked", names[n]);
        errors++;
      end
      else begin
        $display("%-9s checked from %0.1f ns (%0.1f ns after the assertion): %0d unknown samples, first at %0.1f ns, bits 0x%0h",
                 names[n], armed_at[n], armed_at[n] - assert_at, unknowns[n], first_unknown[n], unknown_mask[n]);
        if (unknowns[n] != 0)
          errors++;
      end
    end
    if (errors == 0)
      $display("RESET PASS no unknown output after reset, %0.1f ns checked", $realtime - assert_at);
    else
      $display("RESET FAIL %0d errors", errors);
    $finish;
  end

endmodule
