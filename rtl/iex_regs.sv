module iex_regs #(
  parameter int CHANNELS = 32
) (
  input  logic        reg_clk,
  input  logic        reg_port_rst_n,
  input  logic        reg_clear_n,
  input  logic        reg_core_clear_n,
  input  logic        reg_rx_clear_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        core_clk,
  input  logic        core_cfg_rst_n,
  input  logic        core_reg_clear_n,
  input  logic        core_status_rst_n,
  output logic        excise_enable,
  output logic [15:0] tone_step,
  output logic [31:0] threshold,
  output logic [15:0] track_start,
  output logic [15:0] track_slope,
  output logic [15:0] track_width,
  output logic [2:0]  decay,
  output logic [3:0]  lock_count,
  input  logic        locked,
  input  logic        sweep_seen,
  input  logic        excision_active,
  input  logic [7:0]  peak_bin,
  input  logic [15:0] active_count
);

  localparam logic [31:0] ID = {16'h1EC5, 8'h01, 8'(CHANNELS)};
  localparam logic [31:0] THRESHOLD_RESET = 32'h0010_0000;
  localparam logic [2:0] DECAY_RESET = 3'd3;
  localparam logic [3:0] LOCK_COUNT_RESET = 4'd4;
  localparam int CONFIG_BITS = 104;
  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {1'b0, 16'd0, THRESHOLD_RESET, 16'd0, 16'd0, 16'd0, DECAY_RESET, LOCK_COUNT_RESET};

  localparam logic [5:0] WORD_ID = 6'd0;
  localparam logic [5:0] WORD_CONTROL = 6'd1;
  localparam logic [5:0] WORD_TONE_STEP = 6'd2;
  localparam logic [5:0] WORD_THRESHOLD = 6'd3;
  localparam logic [5:0] WORD_TRACK_START = 6'd4;
  localparam logic [5:0] WORD_TRACK_SLOPE = 6'd5;
  localparam logic [5:0] WORD_TRACK_WIDTH = 6'd6;
  localparam logic [5:0] WORD_LOOP = 6'd7;
  localparam logic [5:0] WORD_STATUS = 6'd8;

  logic        host_excise_enable;
  logic [15:0] host_tone_step;
  logic [31:0] host_threshold;
  logic [15:0] host_track_start;
  logic [15:0] host_track_slope;
  logic [15:0] host_track_width;
  logic [2:0]  host_decay;
  logic [3:0]  host_lock_count;

  logic [5:0]  word;
  logic        busy;
  logic        take;
  logic        write_take;
  logic        config_write;
  logic [31:0] read_word;

  logic                   dirty;
  logic                   cfg_req;
  logic                   cfg_req_sync;
  logic                   cfg_ack;
  logic                   cfg_ack_sync;
  logic                   cfg_start;
  logic                   config_pending;
  logic [CONFIG_BITS-1:0] snapshot;

  logic        status_req;
  logic        status_req_sync;
  logic        status_ack;
  logic        status_ack_sync;
  logic        status_clear_n;
  logic        status_take;
  logic [1:0]  status_age;
  logic        status_loaded;
  logic [26:0] status_capture;
  logic [26:0] status_stage;
  logic [26:0] status_word;
  logic [31:0] rdata_word;

  // The register file, the register port and the reg side of both handshakes take reg_rst_n, core_rst_n and
  // rx_rst_n as levels through two-flop synchronizers (reg_clear_n, reg_core_clear_n, reg_rx_clear_n), and the
  // core side takes reg_rst_n the same way (core_reg_clear_n), so that no reset assertion reaches an enable or a
  // data input of a flop that it does not clear. Resets that act at once do so only on the flops that they clear
  // (the configuration registers with their acknowledge, the status capture with the core state that it copies)
  // and, for reg_rst_n alone, on the port's outputs (reg_port_rst_n).

  // host port
  assign word = reg_addr[7:2];
  assign take = reg_req && !busy && reg_clear_n;
  assign config_write = take && reg_write && word >= WORD_CONTROL && word <= WORD_LOOP;
  assign write_take = take && reg_write;

  always_comb begin
    case (word)
      WORD_ID: read_word = ID;
      WORD_CONTROL: read_word = {31'd0, host_excise_enable};
      WORD_TONE_STEP: read_word = {16'd0, host_tone_step};
      WORD_THRESHOLD: read_word = host_threshold;
      WORD_TRACK_START: read_word = {16'd0, host_track_start};
      WORD_TRACK_SLOPE: read_word = {16'd0, host_track_slope};
      WORD_TRACK_WIDTH: read_word = {16'd0, host_track_width};
      WORD_LOOP: read_word = {20'd0, host_lock_count, 5'd0, host_decay};
      WORD_STATUS: read_word = {status_word[26:11], status_word[10:3], 4'd0, config_pending, status_word[2:0]};
      default: read_word = 32'd0;
    endcase
  end

  // A read's word is taken at the edge that takes the request and held until the edge after reg_req falls.
  always_ff @(posedge reg_clk) begin
    if (!reg_clear_n) begin
      busy <= 1'b0;
      rdata_word <= 32'd0;
    end else if (take) begin
      busy <= 1'b1;
      rdata_word <= reg_write ? 32'd0 : read_word;
    end else if (!reg_req) begin
      busy <= 1'b0;
      rdata_word <= 32'd0;
    end
  end

  // reg_rst_n, which resets the host side of the port too, holds the port's outputs at 0 from its assertion.
  assign reg_ack = busy && reg_port_rst_n;
  assign reg_rdata = {32{reg_port_rst_n}} & rdata_word;

  // register file
  always_ff @(posedge reg_clk) begin
    if (!reg_clear_n) begin
      host_excise_enable <= 1'b0;
      host_tone_step <= 16'd0;
      host_threshold <= THRESHOLD_RESET;
      host_track_start <= 16'd0;
      host_track_slope <= 16'd0;
      host_track_width <= 16'd0;
      host_decay <= DECAY_RESET;
      host_lock_count <= LOCK_COUNT_RESET;
    end else if (write_take) begin
      case (word)
        WORD_CONTROL: host_excise_enable <= reg_wdata[0];
        WORD_TONE_STEP: host_tone_step <= reg_wdata[15:0];
        WORD_THRESHOLD: host_threshold <= reg_wdata;
        WORD_TRACK_START: host_track_start <= reg_wdata[15:0];
        WORD_TRACK_SLOPE: host_track_slope <= reg_wdata[15:0];
        WORD_TRACK_WIDTH: host_track_width <= reg_wdata[15:0];
        WORD_LOOP: begin
          host_decay <= reg_wdata[2:0];
          host_lock_count <= reg_wdata[11:8];
        end
        default: ;
      endcase
    end
  end

  // configuration transfer, reg side
  // Either reset marks the configuration dirty, ends the request and holds the snapshot. The core holds its
  // acknowledge high from at most four core_clk cycles after either reset's assertion until its release, and
  // both reset pins stay low for at least four reg_clk periods, so every acknowledge that the reg side samples
  // after its clear was driven after that hold began. A transfer of the reset values then starts only once the
  // core is out of reset, and a transfer in progress ends with the core having loaded its snapshot whole or not
  // at all. A write that the port takes after the assertion starts its transfer a reg_clk period later, when
  // the core already holds its acknowledge.
  assign cfg_start = dirty && !cfg_req && !cfg_ack_sync && reg_clear_n && reg_core_clear_n;
  // config_pending also reads 1 from reg_rst_n or core_rst_n until STATUS has loaded the first capture after it,
  // since the configuration handshake can end before that load. While the rx_rst_n level holds STATUS at 0 it
  // follows the handshake alone, so that the host can configure the block before releasing rx_rst_n.
  assign config_pending = dirty || cfg_req || cfg_ack_sync || !status_loaded;

  always_ff @(posedge reg_clk) begin
    if (!reg_clear_n || !reg_core_clear_n) begin
      dirty <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      dirty <= config_write || (dirty && !cfg_start);
      if (cfg_start)
        cfg_req <= 1'b1;
      else if (cfg_ack_sync)
        cfg_req <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (cfg_start)
      snapshot <= {host_excise_enable, host_tone_step, host_threshold, host_track_start, host_track_slope, host_track_width, host_decay, host_lock_count};
  end

  // status transfer, reg side
  // rx_rst_n and core_rst_n clear the status capture at once, so a capture staged at an edge that meets either
  // assertion can hold a mix of the capture and zeros. status_word takes the staged capture three edges later,
  // and only if no reset level has fallen meanwhile: a level's second flop is low at the second edge after the
  // one that staged, since every reset pin stays low for more than two reg_clk periods. STATUS therefore shows
  // whole captures only, and the reset state from the synchronized levels.
  assign status_clear_n = reg_clear_n && reg_core_clear_n && reg_rx_clear_n;
  assign status_take = status_req && status_ack_sync && status_age == 2'd0;

  always_ff @(posedge reg_clk) begin
    if (!status_clear_n) begin
      status_req <= 1'b0;
      status_age <= 2'd0;
      status_word <= 27'd0;
    end else begin
      if (status_take)
        status_req <= 1'b0;
      else if (!status_req && !status_ack_sync && status_age == 2'd0)
        status_req <= 1'b1;
      if (status_take || status_age != 2'd0)
        status_age <= status_age + 2'd1;
      if (status_age == 2'd3)
        status_word <= status_stage;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (status_take)
      status_stage <= status_capture;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_clear_n || !reg_core_clear_n)
      status_loaded <= 1'b0;
    else if (!reg_rx_clear_n || status_age == 2'd3)
      status_loaded <= 1'b1;
  end

  iex_sync #(
    .WIDTH(2)
  ) u_reg_sync (
    .clk(reg_clk),
    .d({cfg_ack, status_ack}),
    .q({cfg_ack_sync, status_ack_sync})
  );

  // core side of both transfers
  iex_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(core_clk),
    .d({cfg_req, status_req}),
    .q({cfg_req_sync, status_req_sync})
  );

  // Both acknowledges are held high while either reset is low: at once for core_rst_n, which clears the
  // configuration registers with them, and from the synchronized level for reg_rst_n. A request still in the
  // synchronizer when a reset arrives is then either loaded whole or not at all.
  always_ff @(posedge core_clk or negedge core_cfg_rst_n) begin
    if (!core_cfg_rst_n) begin
      cfg_ack <= 1'b1;
      status_ack <= 1'b1;
    end else if (!core_reg_clear_n) begin
      cfg_ack <= 1'b1;
      status_ack <= 1'b1;
    end else begin
      cfg_ack <= cfg_req_sync;
      status_ack <= status_req_sync;
    end
  end

  always_ff @(posedge core_clk or negedge core_cfg_rst_n) begin
    if (!core_cfg_rst_n)
      {excise_enable, tone_step, threshold, track_start, track_slope, track_width, decay, lock_count} <= CONFIG_RESET;
    else if (cfg_req_sync && !cfg_ack)
      {excise_enable, tone_step, threshold, track_start, track_slope, track_width, decay, lock_count} <= snapshot;
  end

  // The capture is cleared with the core state that it copies (core_rst_n or rx_rst_n).
  always_ff @(posedge core_clk or negedge core_status_rst_n) begin
    if (!core_status_rst_n)
      status_capture <= 27'd0;
    else if (status_req_sync && !status_ack)
      status_capture <= {active_count, peak_bin, excision_active, sweep_seen, locked};
  end

endmodule
