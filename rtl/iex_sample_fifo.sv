module iex_sample_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [35:0] wr_word,
  output logic        wr_full,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_pop,
  output logic [35:0] rd_word,
  output logic        rd_empty
);

  logic [35:0] entries [8];
  logic [3:0]  wr_bin;
  logic [3:0]  wr_bin_next;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_sync;
  logic        push;
  logic [3:0]  rd_bin;
  logic [3:0]  rd_bin_next;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_sync;
  logic        pop;

  // write side
  assign wr_full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
  assign push = wr_valid & ~wr_full;
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (push) begin
      entries[wr_bin[2:0]] <= wr_word;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
    end else if (push) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  iex_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // read side
  iex_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  // an entry is read only after its pointer has passed the synchronizer
  assign rd_empty = rd_gray == wr_gray_sync;
  assign rd_word = entries[rd_bin[2:0]];
  assign pop = rd_pop & ~rd_empty;
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
    end else if (pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
