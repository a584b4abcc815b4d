module iex_polyphase #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic [35:0] in_word,
  output logic        out_valid,
  output logic [31:0] out_sample,
  output logic [10:0] out_index
);

  localparam int LOG2C = $clog2(CHANNELS);

  logic [10:0] index;
  logic [LOG2C-1:0] branch;
  logic [1:0] slot;
  logic [1:0] slot0;
  logic [1:0] slot1;
  logic [7:0] addr0;
  logic [7:0] addr1;
  logic [31:0] dout0;
  logic [31:0] dout1;

  assign index = in_word[34:24];
  assign branch = index[LOG2C-1:0];
  assign slot = index[LOG2C+1:LOG2C];

  // branch history: port 0 reads frame f-3 in cycle A and writes frame f in cycle B,
  // port 1 reads frame f-1 in cycle A and frame f-2 in cycle B
  assign slot0 = phase ? slot : slot + 2'd1;
  assign slot1 = phase ? slot + 2'd2 : slot - 2'd1;
  assign addr0 = 8'({slot0, branch});
  assign addr1 = 8'({slot1, branch});

  iex_sram_256x32 u_branch (
    .clk0(clk),
    .csb0(1'b0),
    .web0(~phase),
    .wmask0(4'hF),
    .addr0(addr0),
    .din0({8'b0, in_word[23:0]}),
    .dout0(dout0),
    .clk1(clk),
    .csb1(1'b0),
    .addr1(addr1),
    .dout1(dout1)
  );

  // taps of sample n: x0, x1 and x3 at the end of its cycle B, x2 one edge later
  logic [23:0] tap0;
  logic [23:0] tap1;
  logic [23:0] tap3;
  logic [11:0] tap2_q;
  logic [10:0] index_tap;
  logic [10:0] index_multiply;

  always_ff @(posedge clk) begin
    if (phase) begin
      tap0 <= in_word[23:0];
      tap1 <= dout1[23:0];
      tap3 <= dout0[23:0];
      index_tap <= index;
      index_multiply <= index_tap;
      out_index <= index_multiply;
    end
    tap2_q <= dout1[11:0];
  end

  // multiplier operands: I parts after the edge that ends cycle A, Q parts after the next
  logic [3:0][11:0] operand;
  logic [3:0][15:0] coefficient;
  logic [3:0][15:0] table_out;

  always_ff @(posedge clk) begin
    if (phase) begin
      operand <= {tap3[11:0], tap2_q, tap1[11:0], tap0[11:0]};
    end else begin
      operand <= {tap3[23:12], dout1[23:12], tap1[23:12], tap0[23:12]};
    end
    coefficient <= table_out;
  end

  for (genvar t = 0; t < 4; t++) begin : tap
    iex_pfb_coefficients #(
      .CHANNELS(CHANNELS)
    ) u_coefficients (
      .address({2'(t), index_tap[LOG2C-1:0]}),
      .coefficient(table_out[t])
    );
  end

  // four-tap sum, I in cycle B and Q in the following cycle A
  logic [5:0][26:0] partial;
  logic [5:0][26:0] partial_q;
  logic [26:0] total;
  logic [15:0] result_i;

  iex_multiply_add #(
    .PRODUCTS(4),
    .MULTIPLIER_WIDTH(12),
    .MULTIPLICAND_WIDTH(16),
    .WIDTH(27),
    .ROWS_OUT(6)
  ) u_product (
    .multiplier(operand),
    .multiplicand(coefficient),
    .negate(4'b0),
    .partial(partial)
  );

  // No saturation: every branch's absolute coefficient sum is at most 32768 (branches 7 and 8 at 16 channels).
  // The scaled sum of four 12-bit samples still stays within 16 bits: -2048 on every tap reaches -32768 at most,
  // and +2^26 would need the whole sum on negative taps, while each branch's positive taps sum to over 30,000,
  // so the largest result is +32752.
  assign total = partial_q[0] + partial_q[1] + partial_q[2] + partial_q[3] + partial_q[4] + partial_q[5];

  always_ff @(posedge clk) begin
    partial_q <= partial;
    result_i <= total[26:11];
    if (phase) begin
      out_sample <= {result_i, total[26:11]};
    end
  end

  // output valid once the first sample has passed the pipeline
  logic valid_tap;
  logic valid_multiply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_tap <= 1'b0;
      valid_multiply <= 1'b0;
      out_valid <= 1'b0;
    end else if (phase) begin
      valid_tap <= 1'b1;
      valid_multiply <= valid_tap;
      out_valid <= valid_multiply;
    end
  end

endmodule
