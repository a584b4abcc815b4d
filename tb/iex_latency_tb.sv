`timescale 1ns / 1ps

module iex_latency_tb;

  localparam int LATENCY = 1408;
  localparam int WINDOW = 64;
  localparam int LINES = 1 << 14;
  localparam real RX_PERIOD = 32.552;
  localparam real CORE_PERIOD = 12.5;
  localparam real REG_PERIOD = 50.0;
  localparam real RESET_NS = 200.0;
  localparam int RX_RELEASE_GAP = 4;
  localparam real RX_START = 20.0;

  // ports
  logic        rx_clk = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic [11:0] rx_data = 12'h000;
  logic        rx_sweep = 1'b0;
  wire         tx_clk;
  wire  [15:0] tx_data;
  wire         tx_frame;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  wire   [7:0] scan_out;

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
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (8'h00),
    .reg_wdata  (32'h0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out)
  );

  // run settings
  string vectors = "tests/cases/quiet";
  string sdf_file = "";
  int    phase = 0;
  int    offset_ps = -1;
  int    slots = 144;
  int    calibration_writes = 0;
  bit    calibration_done = 1'b0;
  real   core_offset = 0.0;

  // errors
  int errors = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= 20) $display("GATE FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // vectors
  logic [27:0] in_words [LINES];
  logic [33:0] out_words [LINES];
  int          in_count = 0;
  int          out_count = 0;

  // Each reader fills in_words or out_words from one file and returns its line count.
  function automatic int read_hex(input string path, input bit output_file);
    int          file;
    int          count;
    string       line;
    logic [35:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    count = 0;
    while (!$feof(file) && count < LINES) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) != 1) continue;
      if (output_file) out_words[count] = value[33:0];
      else in_words[count] = value[27:0];
      count = count + 1;
    end
    $fclose(file);
    return count;
  endfunction

  task automatic load_vectors();
    in_count = read_hex({vectors, ".in.hex"}, 1'b0);
    out_count = read_hex({vectors, ".out.hex"}, 1'b1);
    if (in_count < LATENCY + slots || out_count < slots)
      fail($sformatf("%s has %0d input and %0d output lines, %0d slots asked", vectors, in_count, out_count, slots));
  endtask

  // clocks
  // core_clk rises phase/8 of its period after an rx_clk rising edge, or offset_ps after it where given.
  initial begin
    #(RX_START - RX_PERIOD / 2.0);
    forever begin
      rx_clk = 1'b0;
      #(RX_PERIOD / 2.0);
      rx_clk = 1'b1;
      #(RX_PERIOD / 2.0);
    end
  end

  task automatic core_clock();
    #(RX_START + core_offset);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2.0);
    end
  endtask

  task automatic reg_clock();
    #(3.0);
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  endtask

  // west stream
  // I is driven a quarter period ahead of the rising edge and Q a quarter period ahead of the falling edge, in
  // the middle of the pins' valid window.
  int  rx_edge = 0;
  real rx_rise_time = 0.0;
  int  stream_edge0 = 1 << 30;

  function automatic logic [27:0] stream_sample(input int index);
    if (index >= 0 && index < in_count) return in_words[index];
    return 28'h0;
  endfunction

  always @(negedge rx_clk) begin
    logic [27:0] sample;
    #(RX_PERIOD / 4.0);
    sample = stream_sample(rx_edge + 1 - stream_edge0);
    rx_data = sample[23:12];
    rx_sweep = sample[24];
    @(posedge rx_clk);
    #(RX_PERIOD / 4.0);
    rx_data = sample[11:0];
  end

  // east words
  // Each tx_clk pulse belongs to the rx_clk rising edge before it. The lanes are sampled in the middle of each
  // half of the pulse.
  int  tx_pulses = 0;
  int  tx_last_edge = -1;
  real tx_delay_min = 1.0e9;
  real tx_delay_max = -1.0e9;
  real rx_fall_time = 0.0;
  bit  measuring = 1'b0;
  int  reset_words = 0;

  int  words = 0;
  int  valid_words = 0;
  int  unique_words = 0;
  int  x_words = 0;
  int  unmatched_words = 0;
  int  latency_min = 1 << 30;
  int  latency_max = -(1 << 30);

  // Every rx_clk period carries one tx_clk pulse, from the first rising edge and through the rx reset.
  always @(posedge rx_clk) begin
    rx_edge = rx_edge + 1;
    rx_rise_time = $realtime;
    if (rx_edge >= 2 && tx_last_edge != rx_edge - 1) fail($sformatf("no tx_clk pulse after rx edge %0d", rx_edge - 1));
    if (rx_edge % 256 == 0) begin
      $display("GATE rx edge %0d", rx_edge);
      $fflush();
    end
  end

  always @(negedge rx_clk) rx_fall_time = $realtime;

  // each edge of tx_clk within a quarter period of the same edge of rx_clk
  always @(negedge tx_clk) begin
    if (rx_edge >= 1 && (rx_clk !== 1'b0 || $realtime - rx_fall_time > RX_PERIOD / 4.0))
      fail($sformatf("tx_clk fell away from the falling edge of rx edge %0d", rx_edge));
  end

  always @(posedge tx_clk) begin
    int          edge_number;
    real         delay;
    bit          in_reset;
    logic [16:0] high_half;
    logic [16:0] low_half;
    edge_number = rx_edge;
    delay = $realtime - rx_rise_time;
    in_reset = rx_rst_n !== 1'b1;
    if (edge_number >= 1) begin
      if (rx_clk !== 1'b1 || delay > RX_PERIOD / 4.0) fail($sformatf("tx_clk rose away from rx edge %0d", edge_number));
      if (edge_number == tx_last_edge) fail($sformatf("two tx_clk pulses after rx edge %0d", edge_number));
      if (delay < tx_delay_min) tx_delay_min = delay;
      if (delay > tx_delay_max) tx_delay_max = delay;
    end
    tx_last_edge = edge_number;
    tx_pulses = tx_pulses + 1;
    #(RX_PERIOD / 4.0);
    high_half = {tx_frame, tx_data};
    @(negedge tx_clk);
    #(RX_PERIOD / 4.0);
    low_half = {tx_frame, tx_data};
    if (in_reset) check_reset_word(edge_number, high_half, low_half);
    else if (measuring) check_word(edge_number, {high_half[16], low_half[16], high_half[15:0], low_half[15:0]});
  end

  // rx_rst_n is low from the start, so the first rising edge after the assertion is edge 1. The lanes start
  // unknown in this simulation and the stages clear at edge 3, so edges 1 and 2 and the high half of edge 3,
  // where a stray level is allowed, are not judged.
  function automatic void check_reset_word(input int edge_number, input logic [16:0] high_half,
                                           input logic [16:0] low_half);
    if (edge_number < 3) return;
    reset_words = reset_words + 1;
    if (low_half !== 17'h0 || (edge_number > 3 && high_half !== 17'h0))
      fail($sformatf("lanes %05h %05h at rx edge %0d during rx reset", high_half, low_half, edge_number));
  endfunction

  // The word at rx edge E carries slot E - stream_edge0 - 1408. Its latency is measured as the distance to the
  // slots whose model word it equals, searched over WINDOW periods on both sides.
  function automatic void check_word(input int edge_number, input logic [33:0] word);
    int slot;
    int hits;
    int nearest;
    int latency;
    slot = edge_number - stream_edge0 - LATENCY;
    if ($isunknown(word)) begin
      x_words = x_words + 1;
      if (slot >= 0 && slot < slots) $display("GATE word slot %0d latency unknown matches 0", slot);
      fail($sformatf("unknown lanes %09h at rx edge %0d", word, edge_number));
      return;
    end
    if (slot < 0) begin
      if (word[32] || word[31:0] != 32'h0) fail($sformatf("word %09h before the stream reached the output (slot %0d)", word, slot));
      return;
    end
    if (slot >= slots) return;
    words = words + 1;
    if (word[32]) valid_words = valid_words + 1;
    hits = 0;
    nearest = WINDOW + 1;
    for (int offset = -WINDOW; offset <= WINDOW; offset++) begin
      if (slot + offset < 0 || slot + offset >= out_count) continue;
      if (out_words[slot + offset] !== word) continue;
      hits = hits + 1;
      if (offset * offset < nearest * nearest) nearest = offset;
    end
    if (hits == 0) begin
      unmatched_words = unmatched_words + 1;
      $display("GATE word slot %0d latency none matches 0", slot);
      fail($sformatf("slot %0d: port %09h, model %09h, no model word within %0d periods", slot, word, out_words[slot], WINDOW));
      return;
    end
    latency = LATENCY - nearest;
    $display("GATE word slot %0d latency %0d matches %0d", slot, latency, hits);
    if (hits == 1) unique_words = unique_words + 1;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency != LATENCY) fail($sformatf("slot %0d: port %09h left after %0d rx periods", slot, word, latency));
  endfunction

  // wire and cell delay of one annotated instance, compared by the runner with the SDF
`ifdef PROBE_INPUT
  real pin_time = -1.0;
  real input_time = -1.0;
  real wire_min = 1.0e9;
  real wire_max = -1.0e9;
  real cell_min = 1.0e9;
  real cell_max = -1.0e9;

  always @(posedge core_clk) pin_time = $realtime;

  always @(posedge `PROBE_INPUT) begin
    input_time = $realtime;
    if (pin_time >= 0.0) begin
      if (input_time - pin_time < wire_min) wire_min = input_time - pin_time;
      if (input_time - pin_time > wire_max) wire_max = input_time - pin_time;
    end
  end

  always @(posedge `PROBE_OUTPUT) begin
    if (input_time >= 0.0) begin
      if ($realtime - input_time < cell_min) cell_min = $realtime - input_time;
      if ($realtime - input_time > cell_max) cell_max = $realtime - input_time;
    end
  end
`endif

  // write pointer crossing
  // The runner names the first synchronizer stage of the FIFO's write pointer and the lowest bit of the read
  // count, which toggles at every pop. Each change of the write pointer at that stage is listed with the core_clk
  // edge whose flop took it, its margin before that edge at the flop's pins, and whether the read pointer moved
  // at that edge or the next. The core takes the word at the edge before the read pointer moves.
`ifdef CROSSING_D
  localparam int WRITES = 4096;
  localparam int EDGES = 16384;

  wire [3:0] crossing_d = `CROSSING_D;
  wire [3:0] crossing_q = `CROSSING_Q;
  wire [3:0] crossing_clk = `CROSSING_CLK;
  wire       read_count = `READ_COUNT;
  wire       read_clk = `READ_CLK;

  int   writes = 0;
  int   read_edges = 0;
  bit   popped [EDGES];
  int   write_rx_edge [WRITES];
  real  write_rx_time [WRITES];
  int   write_bit [WRITES];
  bit   write_rising [WRITES];
  real  write_time [WRITES];
  real  write_after [WRITES];
  int   capture_edge [WRITES];
  real  capture_time [WRITES];
  real  capture_insertion [WRITES];
  real  core_rise_time = 0.0;

  always @(posedge core_clk) core_rise_time = $realtime;

  always @(posedge read_clk) read_edges = read_edges + 1;

  always @(read_count) begin
    if ((read_count === 1'b0 || read_count === 1'b1) && measuring && read_edges < EDGES) popped[read_edges] = 1'b1;
  end

  for (genvar i = 0; i < 4; i++) begin : g_crossing
    int   edges = 0;
    real  edge_time = 0.0;
    real  edge_insertion = 0.0;
    int   pending = -1;
    logic level = 1'bx;

    always @(posedge crossing_clk[i]) begin
      edges = edges + 1;
      edge_time = $realtime;
      edge_insertion = $realtime - core_rise_time;
    end

    // A change from or to an unknown level belongs to the reset and is not a write. Icarus gives $isunknown
    // wrong results here, so the levels are compared one by one.
    always @(crossing_d[i]) begin
      if ((level === 1'b0 || level === 1'b1) && (crossing_d[i] === 1'b0 || crossing_d[i] === 1'b1) && writes < WRITES
          && measuring) begin
        pending = writes;
        write_rx_edge[writes] = rx_edge;
        write_rx_time[writes] = rx_rise_time;
        write_bit[writes] = i;
        write_rising[writes] = crossing_d[i];
        write_time[writes] = $realtime;
        write_after[writes] = $realtime - edge_time;
        capture_edge[writes] = -1;
        writes = writes + 1;
        if (calibration_writes > 0 && writes >= calibration_writes) calibration_done = 1'b1;
      end
      level = crossing_d[i];
    end

    always @(crossing_q[i]) begin
      if (pending >= 0 && crossing_q[i] === write_rising[pending]) begin
        capture_edge[pending] = edges;
        capture_time[pending] = edge_time;
        capture_insertion[pending] = edge_insertion;
        pending = -1;
      end
    end
  end

  task automatic report_crossings();
    for (int n = 0; n < writes; n++) begin
      if (capture_edge[n] < 0) begin
        $display("GATE crossing write %0d rx edge %0d at %0.4f bit %0d %s change %0.4f after %0.4f capture none",
                 n, write_rx_edge[n], write_rx_time[n], write_bit[n], write_rising[n] ? "rise" : "fall",
                 write_time[n], write_after[n]);
        continue;
      end
      $display("GATE crossing write %0d rx edge %0d at %0.4f bit %0d %s change %0.4f after %0.4f capture edge %0d at %0.4f insertion %0.4f margin %0.4f pop %0d load %0d",
               n, write_rx_edge[n], write_rx_time[n], write_bit[n], write_rising[n] ? "rise" : "fall", write_time[n],
               write_after[n], capture_edge[n], capture_time[n], capture_insertion[n],
               capture_time[n] - write_time[n], popped[capture_edge[n]], popped[capture_edge[n] + 1]);
    end
    $display("GATE crossing edges %0d %0d %0d %0d read %0d", g_crossing[0].edges, g_crossing[1].edges,
             g_crossing[2].edges, g_crossing[3].edges, read_edges);
  endtask
`else
  task automatic report_crossings();
  endtask
`endif

  // run
  initial begin
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("sdf=%s", sdf_file));
    void'($value$plusargs("phase=%d", phase));
    void'($value$plusargs("slots=%d", slots));
    void'($value$plusargs("offset_ps=%d", offset_ps));
    void'($value$plusargs("calibrate=%d", calibration_writes));
    core_offset = offset_ps >= 0 ? offset_ps / 1000.0 : CORE_PERIOD * phase / 8.0;
    if (sdf_file != "") begin
      $sdf_annotate(sdf_file, dut);
      $display("GATE delays from %s", sdf_file);
    end
    load_vectors();
    $display("GATE phase %0d, core_clk %0.4f ns after rx_clk, %0d slots", phase, core_offset, slots);
    $display("GATE clocks rx_clk rises at %0.4f ns every %0.4f ns, core_clk at %0.4f ns every %0.4f ns", RX_START,
             RX_PERIOD, RX_START + core_offset, CORE_PERIOD);
    fork
      core_clock();
      reg_clock();
    join_none

    // Core and register port leave reset together after the minimum length. rx_rst_n follows a few periods later
    // in the low half of rx_clk, where the index rule expects it.
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait (rx_edge >= 1);
    repeat (RX_RELEASE_GAP) @(posedge rx_clk);
    @(negedge rx_clk);
    #(RX_PERIOD / 4.0);
    rx_rst_n = 1'b1;
    stream_edge0 = rx_edge + 3;
    $display("GATE rx reset released at %0.3f ns, index 0 at rx edge %0d", $realtime, stream_edge0);

    measuring = 1'b1;
    if (calibration_writes > 0) calibrate();
    wait (rx_edge >= stream_edge0 + LATENCY + slots + 1);
    @(negedge rx_clk);
    #(RX_PERIOD / 2.0);
    finish();
  end

  // A calibration run stops once the write pointer has changed calibration_writes times, and a few core cycles
  // later, when the last change has passed the synchronizer.
  task automatic calibrate();
`ifndef CROSSING_D
    fail("calibration asked without the crossing probe");
    finish();
`endif
    wait (calibration_done);
    #(CORE_PERIOD * 4.0);
    report_crossings();
    $display("GATE CALIBRATION DONE");
    $finish;
  endtask

  task automatic finish();
    if (words != slots) fail($sformatf("%0d words measured, %0d expected", words, slots));
    if (reset_words < RX_RELEASE_GAP) fail($sformatf("%0d words checked during the rx reset", reset_words));
    if (valid_words == 0) fail("no valid word left the block");
    $display("GATE words %0d valid %0d unique %0d unmatched %0d unknown %0d", words, valid_words, unique_words,
             unmatched_words, x_words);
    $display("GATE latency min %0d max %0d", latency_min, latency_max);
    $display("GATE rx reset: %0d words checked", reset_words);
    $display("GATE tx_clk after rx_clk min %0.4f max %0.4f ns, %0d pulses", tx_delay_min, tx_delay_max, tx_pulses);
`ifdef PROBE_INPUT
    $display("GATE probe wire %0.4f %0.4f cell %0.4f %0.4f ns", wire_min, wire_max, cell_min, cell_max);
`endif
    report_crossings();
    if (errors == 0) $display("GATE PASS");
    else $display("GATE FAIL: %0d errors", errors);
    $finish;
  endtask

  // watchdog
  initial begin
    #((LATENCY + slots + 64) * RX_PERIOD + 2000.0);
    fail("watchdog");
    finish();
  end

endmodule
