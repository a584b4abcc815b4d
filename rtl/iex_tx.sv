module iex_tx #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_n,
  input  logic [10:0] rd_slot,
  input  logic        rd_valid,
  input  logic        rd_first,
  output logic [2:0]  hold_csb1,
  output logic [8:0]  hold_addr1,
  input  logic [31:0] hold_dout1_0,
  input  logic [31:0] hold_dout1_1,
  input  logic [31:0] hold_dout1_2,
  output logic        tx_clk,
  output logic [15:0] tx_data,
  output logic        tx_frame
);

  logic [10:0] capture_slot;
  logic        capture_valid;
  logic        capture_first;
  logic [2:0]  read_bank;
  logic        read_valid;
  logic        read_first;
  logic [31:0] read_word_0;
  logic [31:0] read_word_1;
  logic [31:0] read_word_2;
  logic [2:0]  data_bank;
  logic        data_valid;
  logic        data_first;
  logic [31:0] data_word;
  logic [15:0] out_q;
  logic        out_valid;
  logic        restart;
  logic        frame_rise;

  // The read slot leaves reset at 131 (iex_rx), so slots 128, 129 and 130, which leave at the first three
  // rising edges after the release, come from the reset state of this pipeline. Of them only slot 128 can be
  // channel 0; its marker comes from restart, which the reset sets and the first rising edge after the release
  // clears. The reset gates it, so that tx_frame stays 0 while the reset is low.
  localparam int FIRST_SLOT = 128;
  localparam logic FIRST_MARK = (FIRST_SLOT % CHANNELS) == 0;

  // west bus, half a period after its launch
  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_slot <= 11'd0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
    end else begin
      capture_slot <= rd_slot;
      capture_valid <= rd_valid;
      capture_first <= rd_first;
    end
  end

  // port 1 read, none for an invalid slot
  assign hold_addr1 = capture_slot[8:0];
  assign hold_csb1[0] = ~(capture_valid & (capture_slot[10:9] == 2'd0));
  assign hold_csb1[1] = ~(capture_valid & (capture_slot[10:9] == 2'd1));
  assign hold_csb1[2] = ~(capture_valid & (capture_slot[10:9] == 2'd2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 3'd0;
      read_valid <= 1'b0;
      read_first <= 1'b0;
      data_bank <= 3'd0;
      data_valid <= 1'b0;
      data_first <= 1'b0;
    end else begin
      read_bank <= ~hold_csb1;
      read_valid <= capture_valid;
      read_first <= capture_first;
      data_bank <= read_bank;
      data_valid <= read_valid;
      data_first <= read_first;
    end
  end

  // read data registered at once
  always_ff @(posedge clk) begin
    if (read_bank[0]) begin
      read_word_0 <= hold_dout1_0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_bank[1]) begin
      read_word_1 <= hold_dout1_1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_bank[2]) begin
      read_word_2 <= hold_dout1_2;
    end
  end

  // bank select, zero for an invalid slot
  assign data_word = ({32{data_bank[0]}} & read_word_0)
                   | ({32{data_bank[1]}} & read_word_1)
                   | ({32{data_bank[2]}} & read_word_2);

  // The rise flops take the I half straight from the read registers. The Q half is held for one
  // more period, because the fall flops take it after the next word has reached the read registers.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      out_q <= 16'd0;
      out_valid <= 1'b0;
    end else begin
      out_q <= data_word[15:0];
      out_valid <= data_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b1;
    end else begin
      restart <= 1'b0;
    end
  end

  assign frame_rise = data_first | (FIRST_MARK & restart & rst_n);

  // output stages
  iex_clock_forward u_clk_out (
    .clk (clk),
    .q   (tx_clk)
  );

  iex_ddr_out u_frame_out (
    .clk     (clk),
    .clear_n (clear_n),
    .d_rise  (frame_rise),
    .d_fall  (out_valid),
    .q       (tx_frame)
  );

  for (genvar b = 0; b < 16; b++) begin : g_lane
    iex_ddr_out u_data_out (
      .clk     (clk),
      .clear_n (clear_n),
      .d_rise  (data_word[16 + b]),
      .d_fall  (out_q[b]),
      .q       (tx_data[b])
    );
  end

endmodule
