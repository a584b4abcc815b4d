module iex_rx #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        core_reset_seen,
  input  logic [11:0] rx_data,
  input  logic        rx_sweep,
  output logic        wr_valid,
  output logic [35:0] wr_word,
  input  logic        wr_full,
  output logic [10:0] rd_slot,
  output logic        rd_valid,
  output logic        rd_first
);

  localparam int LOG2C = $clog2(CHANNELS);
  localparam int RING = 1536;
  localparam int FRAMES = RING / CHANNELS;
  localparam int RUN_FULL = 4 * CHANNELS;
  localparam int RUN_BITS = $clog2(RUN_FULL + 1);

  // The read slot runs 1405 periods behind the sample index (1536 - 1405 = 131), because the east
  // adds three rising edges (macro read, read register, DDR flop) to make the latency 1408.
  localparam logic [10:0] READ_START = 11'd131;

  logic [11:0]         rise_data;
  logic                rise_sweep;
  logic [11:0]         fall_data;
  logic                fall_sweep;
  logic                capture_valid;
  logic [10:0]         sample_index;
  logic                table_rst_n;
  logic                accepted;
  logic [RUN_BITS-1:0] run;
  logic [RUN_BITS-1:0] run_next;
  logic [LOG2C-1:0]    write_channel;
  logic [10-LOG2C:0]   write_frame;
  logic [FRAMES-1:0]   frame_valid;
  logic [10:0]         read_next;

  // pin capture
  always_ff @(posedge clk) begin
    rise_data <= rx_data;
    rise_sweep <= rx_sweep;
  end

  always_ff @(negedge clk) begin
    fall_data <= rx_data;
    fall_sweep <= rx_sweep;
  end

  // sample index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 11'd0;
    end else if (capture_valid) begin
      sample_index <= (sample_index == 11'(RING - 1)) ? 11'd0 : sample_index + 11'd1;
    end
  end

  // fifo write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    wr_word <= {rise_sweep | fall_sweep, sample_index, rise_data, fall_data};
  end

  // run of accepted samples
  assign table_rst_n = rst_n & ~core_reset_seen;
  assign accepted = fifo_rst_n & ~wr_full;
  assign run_next = !accepted ? '0 : (run == RUN_BITS'(RUN_FULL)) ? run : run + 1'b1;

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      run <= '0;
    end else if (wr_valid) begin
      run <= run_next;
    end
  end

  // frame validity
  assign write_channel = wr_word[24 +: LOG2C];
  assign write_frame = wr_word[34 : 24 + LOG2C];

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      frame_valid <= '0;
    end else if (wr_valid && write_channel == LOG2C'(CHANNELS - 1)) begin
      frame_valid[write_frame] <= run_next == RUN_BITS'(RUN_FULL);
    end
  end

  // read slot for the east
  assign read_next = (rd_slot == 11'(RING - 1)) ? 11'd0 : rd_slot + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_slot <= READ_START;
      rd_valid <= 1'b0;
      rd_first <= 1'b0;
    end else if (capture_valid) begin
      rd_slot <= read_next;
      rd_valid <= frame_valid[read_next[10:LOG2C]];
      rd_first <= read_next[LOG2C-1:0] == '0;
    end
  end

endmodule
