`timescale 1ns / 1ps

module iex_tb;

  localparam int LATENCY = 1408;
  localparam int RING = 1536;
  localparam int LINES = 1 << 16;
  localparam int HISTORY = 1 << 17;
  localparam int MARGIN = 8;
  localparam int ERROR_LIMIT = 10;
  localparam int ZONES = 64;
  localparam int REG_TIMEOUT = 64;
  localparam int CONFIG_POLLS = 100;
  localparam int RX_MIN_PERIODS = 4;
  localparam real RESET_MIN_NS = 200.0;
  localparam real SDC_RX_PERIOD = 32.552;
  localparam real SCAN_PERIOD = 40.0;
  localparam int SCAN_CHECKED_PERIODS = 96;
  localparam int SCAN_SHIFT_PERIODS = 64;
  localparam real REG_SETUP_NS = 1.5;
  localparam real MEET_OFFSET_NS = 31.5;
  localparam int STATUS_RESET_EDGE = 4;
  localparam int STATUS_SETTLED = 1300;
  localparam real STATUS_HELD_PERIODS = 4.0;
  localparam logic [31:0] STATUS_FIELDS = 32'hFFFF_FF07;
  localparam int RELEASE_FIRST_READ = 7;
  localparam int RELEASE_LAST_READ = 11;
  localparam int RELEASE_PHASES = 4;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_TRACK_SLOPE = 8'h14;
  localparam logic [7:0] ADDR_STATUS = 8'h20;

  localparam int EXACT = 0;
  localparam int EITHER = 1;
  localparam int BLANK = 2;

  // low half of a word at the port, validity and Q
  localparam logic [33:0] LOW_HALF = {1'b0, 1'b1, 16'h0000, 16'hFFFF};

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
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic  [7:0] reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic  [7:0] scan_in = 8'h00;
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
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string       test_name = "workload";
  string       case_dir = "tests/cases";
  string       case_name = "";
  int unsigned seed = 1;
  int unsigned random_state = 32'h1EC5_0001;
  real         core_period = 12.5;
  real         rx_period = SDC_RX_PERIOD;
  real         reg_period = 50.0;
  int          channels = 32;

  // random numbers from +seed
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic real random_real(input real low, input real high);
    return low + (high - low) * real'(random_word() % 10000) / 10000.0;
  endfunction

  // errors
  int errors = 0;
  int checked_exact = 0;
  int checked_blank = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // case files
  logic [27:0] in_words [LINES];
  logic [35:0] out_words [LINES];
  int          in_count = 0;
  int          out_count = 0;
  logic  [7:0] cfg_addr [64];
  logic [31:0] cfg_data [64];
  int          cfg_count = 0;
  int          status_count = 0;
  logic [31:0] status_expected = 32'h0;

  function automatic int read_hex_lines(input string path, input int width, output logic [35:0] values [LINES]);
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
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      if (line.len() < width || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) != 1) begin
        fail($sformatf("%s line %0d unreadable", path, count + 1));
        break;
      end
      if (count >= LINES) begin
        fail($sformatf("%s longer than %0d lines", path, LINES));
        break;
      end
      values[count] = value;
      count = count + 1;
    end
    $fclose(file);
    return count;
  endfunction

  logic [35:0] file_buffer [LINES];

  task automatic load_case(input string name);
    int    file;
    string line;
    logic [7:0]  address;
    logic [31:0] data;
    case_name = name;
    in_count = read_hex_lines({case_dir, "/", name, ".in.hex"}, 7, file_buffer);
    for (int i = 0; i < in_count; i++) in_words[i] = file_buffer[i][27:0];
    out_count = read_hex_lines({case_dir, "/", name, ".out.hex"}, 9, file_buffer);
    for (int i = 0; i < out_count; i++) out_words[i] = file_buffer[i];
    if (in_count == 0 || out_count == 0) fail($sformatf("case %s has no vectors", name));

    // register writes
    cfg_count = 0;
    file = $fopen({case_dir, "/", name, ".cfg"}, "r");
    if (file == 0) fail($sformatf("cannot open %s.cfg", name));
    else begin
      while (!$feof(file)) begin
        line = "";
        if ($fgets(line, file) == 0) break;
        if (line.len() < 4 || line.substr(0, 1) == "//") continue;
        if ($sscanf(line, "%h %h", address, data) == 2) begin
          cfg_addr[cfg_count] = address;
          cfg_data[cfg_count] = data;
          cfg_count = cfg_count + 1;
        end
      end
      $fclose(file);
    end

    // expected STATUS word and line counts
    status_count = read_hex_lines({case_dir, "/", name, ".status"}, 1, file_buffer);
    if (status_count != 3) fail($sformatf("%s.status has %0d words", name, status_count));
    else begin
      status_expected = file_buffer[0][31:0];
      if (int'(file_buffer[1]) != in_count || int'(file_buffer[2]) != out_count)
        fail($sformatf("%s.status gives %0d and %0d lines", name, file_buffer[1], file_buffer[2]));
    end
    note($sformatf("case %s: %0d input lines, %0d output lines, %0d register writes", name, in_count, out_count, cfg_count));
  endtask

  // clocks
  longint core_edges = 0;

  task automatic core_clock(input real offset);
    #(offset);
    forever begin
      core_edges = core_edges + 1;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  int  reg_edges = 0;
  real reg_rise_time = -1.0;

  task automatic reg_clock(input real offset);
    #(offset);
    forever begin
      reg_edges = reg_edges + 1;
      reg_rise_time = $realtime;
      reg_clk = 1'b1;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  endtask

  // rx stream state
  int  rx_edge = 0;
  real rx_rise_time = 0.0;
  real rx_fall_time = 0.0;
  bit  rx_running = 1'b1;
  bit  rx_paused = 1'b0;
  bit  rx_assert_pending = 1'b0;
  bit  rx_release_pending = 1'b0;
  bit  rx_in_reset = 1'b1;
  int  rx_assert_edge = 0;
  int  rx_release_edge = -1000000;
  int  stream_edge0 = 1 << 30;
  bit  monitor_on = 1'b0;
  int  lanes_checked_from = 0;
  logic [1:0] sweep_halves = 2'b11;
  logic [27:0] rx_sample = 28'h0;
  event rx_low_middle;

  function automatic logic [27:0] stream_sample(input int index);
    if (index >= 0 && index < in_count) return in_words[index];
    if (index >= in_count) return 28'h0;
    return {3'b000, 1'(random_below(2)), 12'(random_word()), 12'(random_word())};
  endfunction

  // rx_rst_n release
  function automatic void rx_release_now();
    rx_rst_n = 1'b1;
    rx_release_pending = 1'b0;
    rx_in_reset = 1'b0;
    rx_release_edge = rx_edge;
    stream_edge0 = rx_edge + 3;
    frame_open = 1'b0;
    content_limit_slot = LINES;
    content_skip_from = 1 << 30;
  endfunction

  // The reset is released half way through the low phase, between a falling and a rising edge, where the
  // index rule expects it.
  function automatic void rx_drive_rise_half();
    if (rx_assert_pending) begin
      rx_rst_n = 1'b0;
      rx_assert_pending = 1'b0;
      rx_in_reset = 1'b1;
      rx_assert_edge = rx_edge;
    end
    if (rx_release_pending) rx_release_now();
    rx_sample = stream_sample(rx_edge + 1 - stream_edge0);
    sweep_halves = 2'b11;
    if (rx_sample[24]) sweep_halves = 2'(1 + random_below(3));
    rx_data = rx_sample[23:12];
    rx_sweep = rx_sample[24] & sweep_halves[0];
  endfunction

  function automatic void rx_drive_fall_half();
    rx_data = rx_sample[11:0];
    rx_sweep = rx_sample[24] & sweep_halves[1];
  endfunction

  logic        tx_high_clk = 1'b0;
  logic [15:0] tx_high_data = 16'h0;
  logic        tx_high_frame = 1'b0;
  int          tx_rise_edge = -1;
  real         tx_rise_time = 0.0;
  real         tx_fall_time = -1.0;

  task automatic rx_clock();
    real quarter;
    forever begin
      if (!rx_running) begin
        rx_paused = 1'b1;
        wait (rx_running);
        rx_paused = 1'b0;
      end
      quarter = rx_period / 4.0;
      rx_drive_rise_half();
      ->rx_low_middle;
      #(quarter);
      rx_edge = rx_edge + 1;
      rx_rise_time = $realtime;
      rx_clk = 1'b1;
      #(quarter);
      tx_high_clk = tx_clk;
      tx_high_data = tx_data;
      tx_high_frame = tx_frame;
      rx_drive_fall_half();
      #(quarter);
      rx_fall_time = $realtime;
      rx_clk = 1'b0;
      #(quarter);
      check_word(rx_edge, tx_high_clk && tx_rise_edge == rx_edge, tx_clk,
                 {tx_high_frame, tx_frame, tx_high_data, tx_data});
    end
  endtask

  task automatic wait_rx_edge(input int edge_number);
    while (rx_edge < edge_number) @(posedge rx_clk);
  endtask

  task automatic wait_rx_low_middle();
    @(rx_low_middle);
  endtask

  // Each edge of tx_clk must follow the same edge of rx_clk, in every reset too, which keeps every forwarded
  // pulse whole.
  always @(posedge tx_clk) begin
    if (monitor_on) begin
      if (!rx_clk || $realtime - rx_rise_time > rx_period / 4.0) fail("tx_clk rose away from an rx_clk rising edge");
      else if (tx_rise_edge == rx_edge) fail("tx_clk rose twice in one rx_clk period");
      else if (tx_fall_time >= 0.0 && $realtime - tx_fall_time < rx_rise_time - rx_fall_time - 0.01)
        fail($sformatf("tx_clk low for %0.3f ns, rx_clk for %0.3f ns", $realtime - tx_fall_time, rx_rise_time - rx_fall_time));
    end
    tx_rise_edge = rx_edge;
    tx_rise_time = $realtime;
  end

  always @(negedge tx_clk) begin
    if (monitor_on) begin
      if (rx_clk || $realtime - rx_fall_time > rx_period / 4.0) fail("tx_clk fell away from an rx_clk falling edge");
      else if (tx_rise_edge != rx_edge) fail("tx_clk fell without a rise in the same rx_clk period");
      else if ($realtime - tx_rise_time < rx_fall_time - rx_rise_time - 0.01)
        fail($sformatf("tx_clk high for %0.3f ns, rx_clk for %0.3f ns", $realtime - tx_rise_time, rx_fall_time - rx_rise_time));
    end
    tx_fall_time = $realtime;
  end

  // output words by rx_clk rising edge
  logic [33:0] history [HISTORY];
  bit          history_pulse [HISTORY];

  int  zone_assert [ZONES];
  int  zone_release [ZONES];
  int  zone_count = 0;
  bit  frame_open = 1'b0;
  bit  frame_valid = 1'b0;
  int  content_skip_from = 1 << 30;
  int  content_limit_slot = LINES;

  function automatic int slot_channel(input int slot);
    return ((slot % channels) + channels) % channels;
  endfunction

  function automatic bit core_reset_near(input int edge_number);
    for (int z = 0; z < zone_count; z++)
      if (edge_number > zone_assert[z] && edge_number <= zone_assert[z] + MARGIN) return 1'b1;
    return 1'b0;
  endfunction

  // A word after a core reset is the model's word or blank, and may be either near the reset's boundaries.
  function automatic int classify(input int read_edge, input int slot);
    int entry;
    int window_start;
    int frame_end;
    int kind;
    entry = stream_edge0 + slot;
    window_start = entry - slot_channel(slot) - 3 * channels;
    frame_end = entry - slot_channel(slot) + channels - 1;
    kind = EXACT;
    for (int z = 0; z < zone_count; z++) begin
      if (entry <= zone_assert[z] && read_edge > zone_assert[z]) begin
        if (read_edge > zone_assert[z] + MARGIN) kind = BLANK;
        else if (kind == EXACT) kind = EITHER;
      end
      if (window_start <= zone_release[z] && frame_end > zone_assert[z]) kind = BLANK;
      else if (window_start <= zone_release[z] + MARGIN && frame_end >= zone_assert[z] - 1 && kind == EXACT) kind = EITHER;
    end
    return kind;
  endfunction

  function automatic void check_word(input int read_edge, input bit pulse, input bit low_clock, input logic [33:0] word);
    int          slot;
    int          kind;
    bit          first;
    logic [33:0] expected;
    logic [33:0] blank;
    logic [33:0] lanes;
    history[read_edge % HISTORY] = word;
    history_pulse[read_edge % HISTORY] = pulse;
    if (!monitor_on) return;
    if (low_clock) fail($sformatf("tx_clk high in the low half of rx edge %0d", read_edge));
    if (!pulse) fail($sformatf("no tx_clk pulse at rx edge %0d%s", read_edge, rx_in_reset ? " during rx reset" : ""));
    if (read_edge < lanes_checked_from) return;

    // Lanes in rx reset carry zero words with tx_frame at 0 from the first rising edge after the assertion. Only
    // the high half after the third rising edge may show a stray level.
    if (rx_in_reset) begin
      if (read_edge > rx_assert_edge) begin
        lanes = read_edge == rx_assert_edge + 3 ? word & LOW_HALF : word;
        if (lanes !== 34'h0) fail($sformatf("tx lanes %09h at rx edge %0d during rx reset", word, read_edge));
      end
      return;
    end

    slot = read_edge - stream_edge0 - LATENCY;
    first = slot_channel(slot) == 0;
    if (!word[32] && word[31:0] != 32'h0) fail($sformatf("invalid word carries data %08h at rx edge %0d", word[31:0], read_edge));
    if (word[33] != first)
      fail($sformatf("first marker %0d at slot %0d, rx edge %0d after the release", word[33], slot, read_edge - rx_release_edge));

    // validity inside a frame
    if (word[33]) begin
      frame_open = 1'b1;
      frame_valid = word[32];
    end else if (frame_open) begin
      if (word[32] && !frame_valid) fail($sformatf("validity rises inside a frame at slot %0d", slot));
      if (!word[32] && frame_valid) begin
        if (!core_reset_near(read_edge)) fail($sformatf("validity drops inside a frame at slot %0d without a core reset", slot));
        frame_valid = 1'b0;
      end
    end

    if (slot < 0) begin
      if (word[32]) fail($sformatf("valid word %09h before the stream reached the output (slot %0d)", word, slot));
      return;
    end
    if (slot >= out_count) return;
    expected = out_words[slot][33:0];
    blank = {first, 33'h0};
    if (expected[33] != first) fail($sformatf("vector first marker disagrees at slot %0d", slot));
    kind = classify(read_edge, slot);

    // Only validity is compared where the core's state may differ from the model's.
    if (kind != BLANK && (slot >= content_limit_slot || read_edge >= content_skip_from)) begin
      if (kind == EXACT && word[32] != expected[32]) fail($sformatf("slot %0d: validity %0d, model %0d", slot, word[32], expected[32]));
      return;
    end
    case (kind)
      EXACT: begin
        if (word !== expected) fail($sformatf("slot %0d: port %09h, model %09h", slot, word, expected));
        else checked_exact = checked_exact + 1;
      end
      EITHER: begin
        if (word !== expected && word !== blank) fail($sformatf("slot %0d: port %09h, model %09h or blank", slot, word, expected));
      end
      BLANK: begin
        if (word !== blank) fail($sformatf("slot %0d: port %09h, expected blank after core reset", slot, word));
        else checked_blank = checked_blank + 1;
      end
      default: ;
    endcase
  endfunction

  // latency at the ports

  function automatic int measure_latency(input int edge0);
    int found;
    int tried;
    int matched;
    int read_edge;
    found = -1;
    for (int offset = LATENCY - 96; offset <= LATENCY + 96; offset++) begin
      tried = 0;
      matched = 0;
      for (int slot = 0; slot < out_count && tried < 256; slot++) begin
        if (!out_words[slot][32]) continue;
        read_edge = edge0 + slot + offset;
        if (read_edge > rx_edge) break;
        tried = tried + 1;
        if (history[read_edge % HISTORY] == out_words[slot][33:0] && history_pulse[read_edge % HISTORY]) matched = matched + 1;
      end
      if (tried >= 64 && matched == tried) begin
        if (found >= 0) fail("latency is ambiguous");
        found = offset;
      end
    end
    return found;
  endfunction

  task automatic report_latency(input int edge0);
    int latency;
    latency = measure_latency(edge0);
    if (latency < 0) fail("no output stretch matches the model, latency not measured");
    else begin
      $display("FIGURE latency_rx_periods %0d", latency);
      if (latency != LATENCY) fail($sformatf("latency %0d rx periods", latency));
    end
  endtask

  // register port
  bit          reg_busy = 1'b0;
  real         reg_idle_time = -1.0;
  bit          reg_req_seen = 1'b0;
  bit          reg_ack_before = 1'b0;
  int          reg_ack_edge = 0;
  real         reg_ack_time = 0.0;
  logic [31:0] shadow [9];

  always @(posedge reg_clk) reg_req_seen = reg_req;

  always @(negedge reg_clk) begin
    if (monitor_on) begin
      if (!reg_ack && reg_rdata != 32'h0) fail($sformatf("reg_rdata %08h while reg_ack is low", reg_rdata));
      if (reg_ack && !reg_ack_before && !reg_req_seen) fail("reg_ack rose without a request");
      if (reg_ack && !reg_rst_n) fail("reg_ack high during reg reset");
    end
    reg_ack_before = reg_ack;
  end

  // reg_ack and reg_rdata move only at a rising edge of reg_clk, apart from their fall at a reg_rst_n assertion
  logic        port_ack_last = 1'b0;
  logic [31:0] port_rdata_last = 32'h0;
  real         port_moved_time = -1.0;
  logic        port_ack_before = 1'b0;
  logic [31:0] port_rdata_before = 32'h0;
  bit          ack_held = 1'b0;
  logic [31:0] ack_rdata = 32'h0;

  // reported once per time step, with the values that the step settles to
  task automatic report_port_move();
    #0.001;
    if (port_ack_before && reg_ack)
      fail($sformatf("reg_rdata moved from %08h to %08h while reg_ack was high, between reg_clk edges (core_rst_n %0d, rx_rst_n %0d)",
                     port_rdata_before, reg_rdata, core_rst_n, rx_rst_n));
    else
      fail($sformatf("reg_ack %0d and reg_rdata %08h moved to %0d and %08h between reg_clk edges",
                     port_ack_before, port_rdata_before, reg_ack, reg_rdata));
  endtask

  always @(reg_ack, reg_rdata) begin
    if (monitor_on && reg_rst_n && $realtime != reg_rise_time && $realtime != port_moved_time
        && (reg_ack !== port_ack_last || reg_rdata !== port_rdata_last)) begin
      port_moved_time = $realtime;
      port_ack_before = port_ack_last;
      port_rdata_before = port_rdata_last;
      fork
        report_port_move();
      join_none
    end
    port_ack_last = reg_ack;
    port_rdata_last = reg_rdata;
  end

  // while reg_ack is high, reg_rdata keeps the value that it took with reg_ack
  always @(negedge reg_clk or negedge reg_rst_n) begin
    if (!reg_ack || !reg_rst_n) ack_held = 1'b0;
    else if (!ack_held) begin
      ack_held = 1'b1;
      ack_rdata = reg_rdata;
    end else if (monitor_on && reg_rdata !== ack_rdata)
      fail($sformatf("reg_rdata moved from %08h to %08h while reg_ack was high", ack_rdata, reg_rdata));
  end

  function automatic logic [31:0] register_mask(input logic [7:0] address);
    case (address[7:2])
      6'd1: return 32'h0000_0001;
      6'd2, 6'd4, 6'd5, 6'd6: return 32'h0000_FFFF;
      6'd3: return 32'hFFFF_FFFF;
      6'd7: return 32'h0000_0F07;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int i = 0; i < 9; i++) shadow[i] = 32'h0;
    shadow[3] = 32'h0010_0000;
    shadow[7] = 32'h0000_0403;
  endfunction

  task automatic reg_start(input bit write, input logic [7:0] address, input logic [31:0] data);
    if (reg_busy) fail("register port driven by two requests");
    reg_busy = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  // completion of the request raised by reg_start
  task automatic reg_finish(output logic [31:0] rdata);
    int cycles;
    bit read;
    cycles = 0;
    rdata = 32'h0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack) begin
        reg_ack_edge = reg_edges;
        reg_ack_time = reg_rise_time;
        break;
      end
      if (reg_rst_n) cycles = cycles + 1;
      if (cycles > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for address %02h", reg_addr));
        break;
      end
    end
    rdata = reg_rdata;
    read = !reg_write;
    if (reg_write && reg_addr[7:2] >= 6'd1 && reg_addr[7:2] <= 6'd7) shadow[reg_addr[7:2]] = reg_wdata & register_mask(reg_addr);

    // the host sometimes keeps reg_req high for a while, and reg_ack must stay with it
    repeat (random_below(4) == 0 ? 1 + random_below(2) : 0) begin
      @(negedge reg_clk);
      if (!reg_ack) fail("reg_ack dropped while reg_req was high");
      if (read && reg_rdata != rdata) fail("reg_rdata changed while reg_ack was high");
    end
    reg_req = 1'b0;
    reg_write = 1'(random_below(2));
    reg_addr = 8'(random_word());
    reg_wdata = random_word();
    cycles = 0;
    while (reg_ack) begin
      if (read && reg_rdata != rdata) fail("reg_rdata changed while reg_ack was high");
      @(negedge reg_clk);
      cycles = cycles + 1;
      if (cycles > REG_TIMEOUT) begin
        fail("reg_ack stays high after the request dropped");
        break;
      end
    end
    reg_busy = 1'b0;
    reg_idle_time = $realtime;
  endtask

  // A request follows the previous one in the cycle in which reg_ack was seen low.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] rdata);
    if ($realtime != reg_idle_time || reg_clk) @(negedge reg_clk);
    reg_start(write, address, data);
    reg_finish(rdata);
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  function automatic void check_status_word(input logic [31:0] status);
    if (status[7:4] != 4'h0) fail($sformatf("STATUS reserved bits set: %08h", status));
    if (status[15:8] > 8'd136) fail($sformatf("STATUS peak_bin %0d out of range", status[15:8]));
  endfunction

  function automatic logic [31:0] expected_read(input logic [7:0] address);
    case (address[7:2])
      6'd0: return {24'h1EC5_01, 8'(channels)};
      6'd1, 6'd2, 6'd3, 6'd4, 6'd5, 6'd6, 6'd7: return shadow[address[7:2]];
      default: return 32'h0;
    endcase
  endfunction

  task automatic check_register(input logic [7:0] address);
    logic [31:0] data;
    reg_read_word(address, data);
    if (address[7:2] == 6'd8) check_status_word(data);
    else if (data !== expected_read(address))
      fail($sformatf("register %02h reads %08h, expected %08h", address, data, expected_read(address)));
  endtask

  task automatic check_all_registers();
    for (int a = 0; a <= 8; a++) check_register(8'(a * 4));
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read_word(ADDR_STATUS, status);
    check_status_word(status);
  endtask

  task automatic wait_config_idle();
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      read_status(status);
      if (!status[3]) break;
      polls = polls + 1;
      if (polls > CONFIG_POLLS) begin
        fail("config_pending stays set");
        break;
      end
    end
  endtask

  task automatic restore_reset_values();
    shadow_reset();
    for (int a = 1; a <= 7; a++) reg_write_word(8'(4 * a), shadow[a]);
  endtask

  task automatic apply_config();
    for (int i = 0; i < cfg_count; i++) reg_write_word(cfg_addr[i], cfg_data[i]);
  endtask

  task automatic check_status_against_case();
    logic [31:0] status;
    read_status(status);
    note($sformatf("STATUS %08h: locked %0d sweep_seen %0d excision_active %0d peak_bin %0d active_count %0d",
                   status, status[0], status[1], status[2], status[15:8], status[31:16]));
    if (status_count == 3 && status !== status_expected)
      fail($sformatf("STATUS reads %08h, model %08h", status, status_expected));
  endtask

  // resets
  task automatic rx_reset_assert();
    rx_assert_pending = 1'b1;
    wait (!rx_assert_pending);
  endtask

  task automatic rx_reset_release();
    rx_release_pending = 1'b1;
    wait (!rx_release_pending);
  endtask

  // Asserted at once, wherever rx_clk is. An assertion in the time step of a rising edge is moved 1 ps later,
  // because the edge's flops would race it and the first rising edge after the assertion would be undefined.
  task automatic rx_reset_assert_now();
    if (rx_clk && $realtime == rx_rise_time) #0.001;
    rx_rst_n = 1'b0;
    rx_in_reset = 1'b1;
    rx_assert_edge = rx_edge;
  endtask

  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    if (zone_count < ZONES) begin
      zone_assert[zone_count] = rx_edge;
      zone_release[zone_count] = 1 << 30;
      zone_count = zone_count + 1;
    end else fail("too many core resets");
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    zone_release[zone_count - 1] = rx_edge;
  endtask

  task automatic core_reset_pulse(input real length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  task automatic reg_reset_pulse(input real length);
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
    shadow_reset();
  endtask

  // power-up with core and reg released in random order
  task automatic power_up();
    logic [31:0] id;
    shadow_reset();
    wait_rx_edge(8);
    monitor_on = 1'b1;
    if (random_below(2) == 0) begin
      #(random_real(1.0, 40.0));
      core_rst_n = 1'b1;
      #(random_real(1.0, 90.0));
      reg_rst_n = 1'b1;
    end else begin
      #(random_real(1.0, 40.0));
      reg_rst_n = 1'b1;
      #(random_real(1.0, 90.0));
      core_rst_n = 1'b1;
    end
    reg_read_word(ADDR_ID, id);
    if (id[31:8] != 24'h1EC5_01) fail($sformatf("ID reads %08h", id));
    if (id[7:0] == 8'd16 || id[7:0] == 8'd32 || id[7:0] == 8'd64) channels = int'(id[7:0]);
    else fail($sformatf("ID gives %0d channels", id[7:0]));
  endtask

  task automatic start_stream();
    rx_reset_release();
    note($sformatf("stream starts, index 0 at rx edge %0d", stream_edge0));
  endtask

  task automatic finish_run();
    note($sformatf("%0d words equal to the model, %0d blank words checked after core resets", checked_exact, checked_blank));
    if (checked_exact == 0) fail("no word was compared");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // common steps
  task automatic setup_case(input string name);
    load_case(name);
    power_up();
    check_all_registers();
    apply_config();
    wait_config_idle();
    check_all_registers();
  endtask

  // The model cannot excise a slot below this index, because the loop locks after LOCK_COUNT + 1 folds at
  // the earliest.
  function automatic int unexcised_slots();
    int lock_count;
    lock_count = int'(shadow[7][11:8]);
    if (lock_count == 0) lock_count = 1;
    return (lock_count + 1) * 1096 - 2 * channels;
  endfunction

  task automatic finish_stream();
    wait_rx_edge(stream_edge0 + in_count);
    check_status_against_case();
    wait_rx_edge(stream_edge0 + in_count + 2);
  endtask

  task automatic latency_after_start();
    wait_rx_edge(stream_edge0 + LATENCY + 96 + 256 + 100);
    report_latency(stream_edge0);
  endtask

  task automatic rx_reset_min();
    rx_reset_assert();
    wait_rx_edge(rx_assert_edge + RX_MIN_PERIODS);
    rx_reset_release();
    note($sformatf("rx reset for %0d periods, index 0 now at rx edge %0d", RX_MIN_PERIODS, stream_edge0));
  endtask

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // access in the first reg_clk cycle after a reset, a read or a write of the current value
  task automatic first_cycle_access();
    logic [7:0]  address;
    logic [31:0] data;
    bit          write;
    address = 8'(4 * random_below(9));
    write = random_below(2) == 1 && address[7:2] >= 6'd1 && address[7:2] <= 6'd7;
    @(negedge reg_clk);
    if (write) begin
      reg_start(1'b1, address, shadow[address[7:2]]);
      reg_finish(data);
    end else begin
      reg_start(1'b0, address, 32'h0);
      reg_finish(data);
      if (address == ADDR_STATUS) check_status_word(data);
      else if (data !== expected_read(address))
        fail($sformatf("first access after reset: register %02h reads %08h, expected %08h", address, data, expected_read(address)));
    end
  endtask

  task automatic poll_status_until(input int bit_index, input bit value, input int samples, output bit reached);
    logic [31:0] status;
    int          limit;
    limit = rx_edge + samples;
    reached = 1'b0;
    while (rx_edge < limit) begin
      read_status(status);
      if (status[bit_index] == value) begin
        reached = 1'b1;
        break;
      end
      repeat (4) @(posedge reg_clk);
    end
  endtask

  task automatic check_status_repeated();
    logic [31:0] status;
    for (int i = 0; i < 12; i++) begin
      repeat (random_below(4)) @(posedge reg_clk);
      read_status(status);
      if (status_count == 3 && status !== status_expected)
        fail($sformatf("STATUS read %0d gives %08h, model %08h", i, status, status_expected));
    end
  endtask

  // workload with a saturating phase and a power window
  task automatic test_workload();
    int     saturating_samples;
    int     measure_from;
    int     measure_to;
    int     window_from;
    longint cycles_from;
    longint cycles_to;
    logic [31:0] status;
    setup_case(case_name == "" ? "workload" : case_name);

    // rx_clk at twice the core_clk period, its edges kept clear of core_clk's
    rx_running = 1'b0;
    wait (rx_paused);
    @(posedge core_clk);
    #(random_real(0.5, 5.75));
    rx_period = 2.0 * core_period;
    rx_running = 1'b1;
    start_stream();
    saturating_samples = in_count / 4;
    if (saturating_samples < 2048) saturating_samples = 2048;
    measure_from = stream_edge0 + 64;
    measure_to = stream_edge0 + saturating_samples;
    wait_rx_edge(measure_from);
    cycles_from = core_edges;
    wait_rx_edge(measure_to);
    cycles_to = core_edges;
    $display("FIGURE core_cycles_per_sample %0.3f", real'(cycles_to - cycles_from) / real'(measure_to - measure_from));
    wait_rx_low_middle();
    rx_period = SDC_RX_PERIOD;

    // power window at the SDC periods, with register traffic
    window_from = stream_edge0 + in_count / 2;
    if (window_from < measure_to + 256) window_from = measure_to + 256;
    wait_rx_edge(window_from);
    $display("FIGURE power_window_start_ns %0.1f", $realtime);
    while (rx_edge < window_from + 1024) begin
      read_status(status);
      repeat (8) @(posedge reg_clk);
    end
    $display("FIGURE power_window_end_ns %0.1f", $realtime);

    // status with rx_clk stopped after the last sample, then repeated reads against status loads
    wait_rx_edge(stream_edge0 + in_count);
    rx_running = 1'b0;
    wait (rx_paused);
    repeat (16) @(posedge reg_clk);
    check_status_against_case();
    rx_running = 1'b1;
    check_status_repeated();

    wait_rx_edge(stream_edge0 + in_count + 2);
    report_latency(stream_edge0);
    finish_run();
  endtask

  // case names from +case=NAME[,NAME]
  task automatic split_names(input string text, ref string names [$]);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.substr(i, i) == ",") begin
        if (i > start) names.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endtask

  // rx reset in mid-traffic, the stream restarting from index 0 over stale memories and pipelines, with the
  // same case or with the second of +case=FIRST,SECOND
  task automatic test_restart();
    string names [$];
    int    stop_at;
    split_names(case_name == "" ? "bursts" : case_name, names);
    setup_case(names[0]);
    start_stream();
    stop_at = stream_edge0 + LATENCY + 256 + random_below(in_count - LATENCY - 512);
    wait_rx_edge(stop_at);
    wait_ns(random_real(0.0, rx_period));
    if (random_below(2) == 0) begin
      rx_reset_assert_now();
      note("rx reset asserted between edges");
    end else rx_reset_assert();
    if (names.size() > 1) begin
      load_case(names[1]);
      restore_reset_values();
      apply_config();
      wait_config_idle();
      check_all_registers();
    end
    wait_rx_edge(rx_assert_edge + RX_MIN_PERIODS);
    rx_reset_release();
    note($sformatf("rx reset released, index 0 now at rx edge %0d", stream_edge0));
    first_cycle_access();
    latency_after_start();
    finish_stream();
    finish_run();
  endtask

  // core reset alone in mid-traffic, then the same configuration without rewriting it
  task automatic test_core_reset();
    int reset_at;
    int limit;
    setup_case(case_name == "" ? "workload" : case_name);
    start_stream();
    limit = unexcised_slots();
    if (limit > out_count) limit = out_count;
    content_limit_slot = limit;
    reset_at = stream_edge0 + LATENCY + 128 + random_below(limit - LATENCY - 768);
    wait_rx_edge(reset_at);
    wait_ns(random_real(0.0, rx_period));
    core_reset_pulse(RESET_MIN_NS);
    note($sformatf("core reset at rx edge %0d (index %0d)", zone_assert[zone_count - 1], zone_assert[zone_count - 1] - stream_edge0));
    first_cycle_access();
    check_all_registers();
    wait_config_idle();
    wait_rx_edge(stream_edge0 + limit + LATENCY + 64);
    if (checked_blank < LATENCY) fail($sformatf("only %0d blank words after the core reset", checked_blank));

    rx_reset_min();
    latency_after_start();
    finish_stream();
    finish_run();
  endtask

  // STATUS reads from the seventh to the eleventh reg_clk edge after a minimum-length reg_rst_n, one per reset,
  // with the release in each quarter of the period. config_pending reads 1 until the first capture after the
  // release has reached STATUS, so a read with config_pending at 0 must show the locked loop.
  task automatic status_after_reg_release();
    logic [31:0] prior;
    logic [31:0] data;
    logic [31:0] settled;
    real         slice;
    real         lead;
    int          release_edge;
    int          taken_edge;
    wait_config_idle();
    slice = (reg_period - 2.0) / RELEASE_PHASES;
    for (int phase = 0; phase < RELEASE_PHASES; phase++)
      for (int read_edge = RELEASE_FIRST_READ; read_edge <= RELEASE_LAST_READ; read_edge++) begin
        read_status(prior);
        if (!prior[0] || prior[3])
          fail($sformatf("STATUS reads %08h before the reg_rst_n, not a locked loop with the configuration loaded", prior));

        // asserted and released at the same phase, four reg_clk periods apart
        @(posedge reg_clk);
        wait_ns(1.0 + slice * phase + random_real(0.0, slice));
        reg_reset_pulse(RESET_MIN_NS);
        release_edge = reg_edges;
        lead = reg_rise_time + reg_period - $realtime;

        while (reg_edges < release_edge + read_edge - 1) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_start(1'b0, ADDR_STATUS, 32'h0);
        reg_finish(data);
        taken_edge = reg_ack_edge - release_edge;
        check_status_word(data);
        wait_config_idle();
        read_status(settled);
        note($sformatf("reg_rst_n released %0.1f ns before the first edge, STATUS %08h at edge %0d", lead, data, taken_edge));

        if (taken_edge != read_edge)
          fail($sformatf("STATUS read meant for edge %0d after the reg_rst_n release taken at edge %0d", read_edge, taken_edge));
        else if ((data & STATUS_FIELDS) == 32'h0) begin
          if (!data[3])
            fail($sformatf("STATUS read at edge %0d after a reg_rst_n release %0.1f ns before the first edge gives %08h, the reset state with config_pending 0",
                           taken_edge, lead, data));
        end else if ((data & STATUS_FIELDS) !== (prior & STATUS_FIELDS) && (data & STATUS_FIELDS) !== (settled & STATUS_FIELDS))
          fail($sformatf("STATUS read at edge %0d after the reg_rst_n release gives %08h, the loop shows %08h before and %08h after",
                         taken_edge, data, prior, settled));
      end
    check_all_registers();
  endtask

  // reg reset alone in mid-traffic, with the stream running on
  task automatic test_reg_reset();
    bit          reached;
    logic [31:0] data;
    int          reset_edge;
    setup_case(case_name == "" ? "workload" : case_name);
    start_stream();
    wait_rx_edge(stream_edge0 + unexcised_slots());
    poll_status_until(2, 1'b1, in_count - unexcised_slots() - 2048, reached);
    if (!reached) fail("excision never became active, the reg reset test would prove nothing");

    // A read is held across the release. No write follows, so only the release can start the transfer of the
    // reset values.
    reset_edge = rx_edge;
    content_skip_from = reset_edge;
    wait_ns(random_real(0.0, reg_period));
    reg_rst_n = 1'b0;
    repeat (1 + random_below(3)) @(negedge reg_clk);
    reg_start(1'b0, ADDR_CONTROL, 32'h0);
    wait_ns(RESET_MIN_NS);
    reg_rst_n = 1'b1;
    shadow_reset();
    reg_finish(data);
    if (data !== 32'h0) fail($sformatf("CONTROL read across the reg reset gives %08h", data));
    check_all_registers();
    poll_status_until(0, 1'b0, 64, reached);
    if (reached) fail("locked dropped after a reg reset");
    poll_status_until(2, 1'b0, 2 * RING, reached);
    if (!reached) fail("excision stays active after a reg reset cleared EXCISE_ENABLE");
    status_after_reg_release();

    // the configuration again, then a fresh stream
    apply_config();
    wait_config_idle();
    check_all_registers();
    poll_status_until(2, 1'b1, stream_edge0 + in_count - rx_edge, reached);
    if (!reached) fail("excision does not return after EXCISE_ENABLE is written again");
    rx_reset_min();
    latency_after_start();
    finish_stream();
    finish_run();
  endtask

  // register map
  task automatic check_register_map();
    logic [31:0] data;
    logic [31:0] value;
    for (int a = 0; a < 64; a++) begin
      value = random_word();
      reg_write_word(8'(4 * a + random_below(4)), value);
      reg_read_word(8'(4 * a + random_below(4)), data);
      if (a == 8) check_status_word(data);
      else if (data !== expected_read(8'(4 * a))) fail($sformatf("register %02h reads %08h, expected %08h", 4 * a, data, expected_read(8'(4 * a))));
    end
  endtask

  task automatic write_other_value(input logic [7:0] address);
    logic [31:0] value;
    value = random_word() & register_mask(address);
    if (value == shadow[address[7:2]]) value = value ^ (register_mask(address) & 32'h1);
    reg_write_word(address, value);
  endtask

  // resets at every cycle position of a configuration transfer, and writes during transfers
  task automatic test_transfer();
    logic [7:0] address;
    setup_case(case_name == "" ? "workload" : case_name);
    check_register_map();

    // core reset at each position of a transfer, in half reg_clk periods from the write
    for (int position = 0; position < 16; position++) begin
      address = 8'(4 * (1 + random_below(7)));
      write_other_value(address);
      wait_ns(reg_period * position / 2.0 + random_real(0.0, reg_period / 2.0));
      core_reset_pulse(RESET_MIN_NS);
      first_cycle_access();
      check_all_registers();
      wait_config_idle();
    end

    // reg reset at each position
    for (int position = 0; position < 16; position++) begin
      address = 8'(4 * (1 + random_below(7)));
      write_other_value(address);
      wait_ns(reg_period * position / 2.0 + random_real(0.0, reg_period / 2.0));
      reg_reset_pulse(RESET_MIN_NS);
      first_cycle_access();
      check_all_registers();
      wait_config_idle();
    end

    // writes meeting a transfer of another value of the same register, at each position
    for (int delay = 7; delay >= 0; delay--) begin
      address = 8'(4 * (1 + random_below(7)));
      write_other_value(address);
      repeat (delay) @(posedge reg_clk);
      write_other_value(address);
      wait_config_idle();
      check_all_registers();
    end

    // The case's last write follows another value back to back, inside that value's transfer, and must still
    // reach the core.
    restore_reset_values();
    apply_config();
    wait_config_idle();
    write_other_value(cfg_addr[cfg_count - 1]);
    reg_write_word(cfg_addr[cfg_count - 1], cfg_data[cfg_count - 1]);
    wait_config_idle();
    check_all_registers();
    rx_reset_release();
    latency_after_start();
    finish_stream();
    finish_run();
  endtask

  // minimum-length resets alone and together, from random states, over a stream that nothing excises
  task automatic random_traffic(input int periods);
    logic [7:0] address;
    int         stop;
    stop = rx_edge + periods;
    while (rx_edge < stop) begin
      address = 8'(4 * (2 + random_below(6)));
      case (random_below(4))
        0: write_other_value(address);
        1: check_register(8'(4 * random_below(12)));
        default: repeat (random_below(16)) @(posedge reg_clk);
      endcase
    end
  endtask

  task automatic test_resets();
    int  event_kind;
    bit  rx_too;
    bit  core_too;
    bit  reg_too;
    real core_release;
    real reg_release;
    int  held;
    logic [31:0] data;
    setup_case(case_name == "" ? "quiet" : case_name);
    reg_write_word(ADDR_CONTROL, 32'h0);
    wait_config_idle();
    start_stream();
    random_traffic(LATENCY + 200 + random_below(400));
    for (int step = 0; step < 8; step++) begin
      event_kind = step < 7 ? step : random_below(7);
      rx_too = event_kind == 0 || event_kind == 3 || event_kind == 5 || event_kind == 6;
      core_too = event_kind == 1 || event_kind == 3 || event_kind == 4 || event_kind == 6;
      reg_too = event_kind == 2 || event_kind == 4 || event_kind == 5 || event_kind == 6;
      note($sformatf("reset step %0d: rx %0d core %0d reg %0d", step, rx_too, core_too, reg_too));

      // asserted together at a random moment, each released after its own minimum length
      wait_ns(random_real(0.0, reg_period));
      if (rx_too) rx_reset_assert_now();
      if (core_too) core_reset_assert();
      if (reg_too) reg_rst_n = 1'b0;
      core_release = $realtime + RESET_MIN_NS;
      reg_release = $realtime + RESET_MIN_NS;
      held = reg_too ? random_below(3) : 0;
      if (held != 0) begin
        @(negedge reg_clk);
        if (held == 1) reg_start(1'b0, ADDR_ID, 32'h0);
        else reg_start(1'b1, ADDR_TRACK_SLOPE, 32'(random_below(65536)));
      end
      if (rx_too) begin
        wait_rx_edge(rx_assert_edge + RX_MIN_PERIODS);
        rx_reset_release();
      end
      if ($realtime < core_release) wait_ns(core_release - $realtime);
      if (core_too) core_reset_release();
      if (reg_too) begin
        if ($realtime < reg_release) wait_ns(reg_release - $realtime);
        reg_rst_n = 1'b1;
        shadow_reset();
      end
      if (held == 1) begin
        reg_finish(data);
        if (data !== expected_read(ADDR_ID)) fail($sformatf("ID read held across the reg reset gives %08h", data));
      end else if (held == 2) reg_finish(data);
      else first_cycle_access();
      check_all_registers();
      wait_config_idle();
      random_traffic(64 + random_below(LATENCY));
    end

    rerun_fresh_stream();
  endtask

  // the case again from a fresh stream
  task automatic rerun_fresh_stream();
    restore_reset_values();
    apply_config();
    wait_config_idle();
    rx_reset_min();
    latency_after_start();
    finish_stream();
    finish_run();
  endtask

  // a core reset that swallows a sweep start
  task automatic test_sweep_reset();
    int          sweep_index;
    int          second_sweep;
    int          reset_from;
    bit          reached;
    bit          locked_seen;
    logic [31:0] status;
    setup_case(case_name == "" ? "workload" : case_name);
    sweep_index = -1;
    second_sweep = -1;
    for (int i = 0; i < in_count; i++)
      if (in_words[i][24]) begin
        if (sweep_index < 0) sweep_index = i;
        else if (second_sweep < 0) second_sweep = i;
      end
    if (sweep_index < 0 || second_sweep < 0) begin
      fail("the case needs two sweep starts");
      finish_run();
    end
    start_stream();
    content_limit_slot = unexcised_slots();
    reset_from = stream_edge0 + sweep_index - 2 - random_below(4);
    wait_rx_edge(reset_from);
    wait_ns(random_real(0.0, rx_period));
    core_reset_assert();
    wait_ns(RESET_MIN_NS + rx_period * 4.0);
    core_reset_release();
    if (zone_release[zone_count - 1] <= stream_edge0 + sweep_index + 1) fail("the core reset does not cover the sweep start");
    first_cycle_access();

    // until the second sweep start enters, STATUS shows no sweep and no excision
    locked_seen = 1'b0;
    while (rx_edge < stream_edge0 + second_sweep - 8) begin
      read_status(status);
      if (status[0]) locked_seen = 1'b1;
      if (status[1]) fail("sweep_seen set without a sweep start since the core reset");
      if (status[2]) fail("excision active without a sweep start since the core reset");
      repeat (16) @(posedge reg_clk);
    end
    if (!locked_seen) fail("the loop did not lock again before the second sweep start");
    poll_status_until(1, 1'b1, 256, reached);
    if (!reached) fail("sweep_seen not set after the second sweep start");
    if (locked_seen) begin
      poll_status_until(2, 1'b1, RING, reached);
      if (!reached) fail("excision not active after the second sweep start");
    end
    wait_rx_edge(stream_edge0 + in_count + 2);

    rx_reset_min();
    latency_after_start();
    finish_stream();
    finish_run();
  endtask

  // a STATUS read whose reg_ack is high when a core or rx reset falls between two reg_clk edges, with reg_req
  // low or held, and then reads back to back until the reset has ended
  task automatic status_meets_reset(input bit rx_kind, input bit hold, input int gap);
    string       name;
    string       host;
    string       edges;
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] reset_state;
    real         assert_time;
    real         release_time;
    bit          released;
    int          assert_edge;
    int          reset_edge;
    int          hold_edges;
    int          read_edges [$];
    real         read_times [$];
    logic [31:0] read_values [$];
    name = rx_kind ? "rx_rst_n" : "core_rst_n";
    host = hold ? "reg_req held" : "reg_req low";
    reset_state = rx_kind ? 32'h0 : 32'h8;

    // taken at edge k
    if ($realtime != reg_idle_time || reg_clk) @(negedge reg_clk);
    reg_start(1'b0, ADDR_STATUS, 32'h0);
    @(posedge reg_clk);
    wait_ns(1.0);
    if (!reg_ack) fail("STATUS read not acknowledged at the edge that samples reg_req");
    status = reg_rdata;
    check_status_word(status);
    if ((status & STATUS_FIELDS) == 32'h0) fail($sformatf("STATUS reads %08h before the %s assertion, so the test shows nothing", status, name));
    if (status[3]) fail($sformatf("config_pending set before the %s assertion", name));

    // the reset falls between two edges
    if (hold) begin
      repeat (random_below(2)) @(posedge reg_clk);
      wait_ns(reg_rise_time + random_real(2.0, reg_period - 2.0) - $realtime);
    end else begin
      @(posedge reg_clk);
      wait_ns(random_real(1.0, 5.0));
      reg_req = 1'b0;
      wait_ns(reg_rise_time + MEET_OFFSET_NS - $realtime);
    end
    if (!reg_ack) fail($sformatf("reg_ack low before the %s assertion", name));
    if (rx_kind) rx_reset_assert_now();
    else core_reset_assert();
    assert_time = $realtime;
    assert_edge = reg_edges;
    reset_edge = reg_rise_time + reg_period - assert_time < REG_SETUP_NS ? STATUS_RESET_EDGE + 1 : STATUS_RESET_EDGE;
    note($sformatf("%s asserted %0.1f ns after a reg_clk edge, during a STATUS read of %08h (%s)",
                   name, assert_time - reg_rise_time, status, host));
    wait_ns(1.0);
    if (reg_ack && reg_rdata !== status)
      fail($sformatf("STATUS read gives %08h after the %s assertion and %08h when reg_ack rose", reg_rdata, name, status));

    released = 1'b0;
    fork
      begin
        // minimum length, released in a low phase
        if (rx_kind) begin
          wait_ns(RX_MIN_PERIODS * rx_period - 1.0);
          if (rx_clk || $realtime > rx_fall_time + rx_period / 2.0 - 1.0) begin
            @(negedge rx_clk);
            wait_ns(1.0);
          end
          rx_release_now();
        end else begin
          wait_ns(RESET_MIN_NS - 1.0);
          core_reset_release();
        end
        release_time = $realtime;
        released = 1'b1;
      end
      begin
        if (hold) begin
          hold_edges = 3 + random_below(2);
          while (reg_edges - assert_edge < hold_edges) begin
            @(negedge reg_clk);
            if (!reg_ack) fail("reg_ack dropped while reg_req was high");
            else if (reg_rdata !== status)
              fail($sformatf("STATUS read gives %08h at edge %0d after the %s assertion and %08h when reg_ack rose",
                             reg_rdata, reg_edges - assert_edge, name, status));
          end
          reg_req = 1'b0;
        end
        while (reg_ack) @(negedge reg_clk);
        reg_busy = 1'b0;
        repeat (gap) @(negedge reg_clk);
        do begin
          reg_start(1'b0, ADDR_STATUS, 32'h0);
          reg_finish(data);
          read_edges.push_back(reg_ack_edge - assert_edge);
          read_times.push_back(reg_ack_time);
          read_values.push_back(data);
        end while (!released || $realtime < release_time + STATUS_HELD_PERIODS * reg_period);
      end
    join

    // whole earlier captures up to the third edge, the reset state from the fourth until the release is seen
    foreach (read_edges[i]) begin
      data = read_values[i];
      check_status_word(data);
      if (read_edges[i] < STATUS_RESET_EDGE) begin
        if ((data & STATUS_FIELDS) !== (status & STATUS_FIELDS))
          fail($sformatf("STATUS read at edge %0d after the %s assertion gives %08h, earlier capture %08h",
                         read_edges[i], name, data, status));
      end else if (read_edges[i] < reset_edge) begin
        if ((data & STATUS_FIELDS) !== (status & STATUS_FIELDS) && (data & STATUS_FIELDS) !== 32'h0)
          fail($sformatf("STATUS read at edge %0d after the %s assertion gives %08h, neither %08h nor the reset state",
                         read_edges[i], name, data, status));
      end else if (read_times[i] < release_time + STATUS_HELD_PERIODS * reg_period && data !== reset_state)
        fail($sformatf("STATUS read at edge %0d after the %s assertion gives %08h, reset state %08h",
                       read_edges[i], name, data, reset_state));
    end
    edges = "";
    foreach (read_edges[i]) edges = {edges, $sformatf(" %0d", read_edges[i])};
    note($sformatf("STATUS reads taken at edges%s after the %s assertion, released after %0.1f ns", edges, name,
                   release_time - assert_time));
  endtask

  // STATUS reads that meet core and rx resets, in turn, over a stream that nothing excises
  task automatic test_status_reset();
    int loop_edge0;
    bit rx_kind;
    setup_case(case_name == "" ? "quiet" : case_name);
    reg_write_word(ADDR_CONTROL, 32'h0);
    wait_config_idle();
    start_stream();
    loop_edge0 = stream_edge0;
    for (int round = 0; round < 6; round++) begin
      rx_kind = round % 2 == 0;
      wait_rx_edge(loop_edge0 + STATUS_SETTLED + random_below(200));
      status_meets_reset(rx_kind, round >= 4, round / 2 == 1 ? 1 : 0);
      wait_config_idle();
      loop_edge0 = rx_kind ? stream_edge0 : zone_release[zone_count - 1] + 1;
    end

    // reg_rst_n between two edges of a read drops reg_ack and reg_rdata at once
    if ($realtime != reg_idle_time || reg_clk) @(negedge reg_clk);
    reg_start(1'b0, ADDR_ID, 32'h0);
    @(posedge reg_clk);
    wait_ns(random_real(2.0, reg_period - 2.0));
    if (!reg_ack || reg_rdata !== expected_read(ADDR_ID)) fail($sformatf("ID read gives reg_ack %0d and %08h", reg_ack, reg_rdata));
    reg_rst_n = 1'b0;
    wait_ns(1.0);
    if (reg_ack || reg_rdata !== 32'h0) fail($sformatf("reg_ack %0d and reg_rdata %08h after the reg_rst_n assertion", reg_ack, reg_rdata));
    reg_req = 1'b0;
    reg_busy = 1'b0;
    wait_ns(RESET_MIN_NS - 1.0);
    reg_rst_n = 1'b1;
    shadow_reset();
    wait_config_idle();

    rerun_fresh_stream();
  endtask

  // the named cases one after another, each from an rx reset
  task automatic test_cases();
    string names [$];
    split_names(case_name, names);
    if (names.size() == 0) fail("+case=NAME[,NAME] required");
    for (int n = 0; n < names.size(); n++) begin
      if (n == 0) setup_case(names[n]);
      else begin
        rx_reset_assert();
        load_case(names[n]);
        restore_reset_values();
        apply_config();
        wait_config_idle();
        check_all_registers();
      end
      rx_reset_release();
      latency_after_start();
      finish_stream();
    end
    finish_run();
  endtask

  // one scan_clk period from the low level, with the lanes sampled in the middle of each half
  task automatic scan_period(input logic [7:0] chain_data, output logic [17:0] high_half, output logic [17:0] low_half);
    scan_in = chain_data;
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 4.0);
    high_half = {tx_clk, tx_frame, tx_data};
    #(SCAN_PERIOD / 4.0);
    scan_clk = 1'b0;
    #(SCAN_PERIOD / 4.0);
    low_half = {tx_clk, tx_frame, tx_data};
    #(SCAN_PERIOD / 4.0);
  endtask

  // test mode and shift mode, left through a reset of every domain
  task automatic test_shift();
    logic [17:0] high_half;
    logic [17:0] low_half;
    bit          first;
    setup_case(case_name == "" ? "quiet" : case_name);
    start_stream();

    // rx_clk stops low while valid words leave, so the east pipeline holds a valid slot
    wait_rx_edge(stream_edge0 + LATENCY + 3 * channels + 64 + random_below(512));
    rx_running = 1'b0;
    wait (rx_paused);
    if (!history[rx_edge % HISTORY][32]) fail("no valid word left before test mode");
    monitor_on = 1'b0;

    // With scan_en low the logic runs on scan_clk as in func mode, and every reset comes straight from its
    // pin. An rx reset while every tree is still must clear the east pipeline by itself.
    wait_ns(random_real(1.0, SCAN_PERIOD));
    test_mode = 1'b1;
    wait_ns(SCAN_PERIOD);
    rx_rst_n = 1'b0;
    wait_ns(SCAN_PERIOD);
    rx_rst_n = 1'b1;
    wait_ns(SCAN_PERIOD / 2.0);
    note("test mode, rx reset without a clock edge");

    // No synchronizer delays the release, so index 0 is the sample at the first rising edge and slot s leaves
    // at rising edge s + 1 + 1408. Every word is invalid, because the core on scan_clk takes one sample in two
    // periods and the FIFO overflows.
    for (int edge_number = 1; edge_number <= SCAN_CHECKED_PERIODS; edge_number++) begin
      scan_period(8'h00, high_half, low_half);
      first = slot_channel(edge_number - 1 - LATENCY) == 0;
      if (high_half[17] !== 1'b1 || low_half[17] !== 1'b0)
        fail($sformatf("tx_clk %0d%0d in scan_clk period %0d", high_half[17], low_half[17], edge_number));
      if (high_half[15:0] !== 16'h0 || low_half[15:0] !== 16'h0)
        fail($sformatf("tx_data %04h %04h in scan_clk period %0d", high_half[15:0], low_half[15:0], edge_number));
      if (low_half[16] !== 1'b0) fail($sformatf("valid word in scan_clk period %0d", edge_number));
      if (high_half[16] !== first)
        fail($sformatf("first marker %0d in scan_clk period %0d", high_half[16], edge_number));
    end

    // Shift mode. Once the chains are stitched the lanes carry chain data, so they are not checked here.
    scan_en = 1'b1;
    for (int i = 0; i < SCAN_SHIFT_PERIODS; i++) scan_period(8'(random_word()), high_half, low_half);
    note("shift mode left through a reset of every domain");

    // every domain in reset before test_mode falls
    rx_reset_assert_now();
    core_reset_assert();
    reg_rst_n = 1'b0;
    wait_ns(SCAN_PERIOD);
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h00;
    wait_ns(SCAN_PERIOD);
    tx_fall_time = -1.0;

    // The lane stages and their clear synchronizer leave shift mode with chain data, and a clear at the first or
    // second rising edge shows a fall flop's bit in the high half. So only tx_clk is judged until the east link
    // has left this reset.
    lanes_checked_from = 1 << 30;
    rx_running = 1'b1;
    monitor_on = 1'b1;
    wait_ns(RESET_MIN_NS);
    if (random_below(2) == 0) begin
      core_reset_release();
      wait_ns(random_real(1.0, 90.0));
      reg_rst_n = 1'b1;
    end else begin
      reg_rst_n = 1'b1;
      wait_ns(random_real(1.0, 90.0));
      core_reset_release();
    end
    shadow_reset();
    check_all_registers();
    apply_config();
    wait_config_idle();
    check_all_registers();
    wait_rx_edge(rx_assert_edge + RX_MIN_PERIODS);
    rx_reset_release();

    // every word after the release
    lanes_checked_from = rx_release_edge + 1;
    latency_after_start();
    finish_stream();
    finish_run();
  endtask

  // watchdog
  real watchdog_ns = 4.0e6;
  real core_offset = 0.0;
  int  core_phase = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    core_offset = random_real(0.3, core_period - 0.3);
    if ($value$plusargs("core_phase=%d", core_phase)) core_offset = 0.1 + core_period * (core_phase % 8) / 8.0;
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    if (random_state == 0) random_state = 32'h1EC5;
    repeat (4) void'(random_word());
    note($sformatf("test %s seed %0d core_clk %0.3f ns", test_name, seed, core_period));
    fork
      core_clock(core_offset);
      reg_clock(random_real(0.3, reg_period - 0.3));
      rx_clock();
    join_none
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
        $finish;
      end
    join_none
    case (test_name)
      "workload": test_workload();
      "restart": test_restart();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "transfer": test_transfer();
      "resets": test_resets();
      "sweep_reset": test_sweep_reset();
      "status_reset": test_status_reset();
      "cases": test_cases();
      "shift": test_shift();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
