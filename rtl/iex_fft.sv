module iex_fft #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        in_valid,
  input  logic [31:0] in_sample,
  input  logic [10:0] in_index,
  output logic        out_valid,
  output logic [31:0] out_sample,
  output logic [10:0] out_slot
);

  // A stage carries the real part in cycle A and the imaginary part in cycle B, with a label
  // {frame, position} per sample. A pending difference in the delay line always leaves before
  // the next butterfly, whatever the input's position, so a frame accepted in full stays exact
  // when samples of the frames around it are lost.

  localparam int LOG2C = $clog2(CHANNELS);

  logic [15:0] stage_word [LOG2C];
  logic [10:0] stage_label [LOG2C];
  logic        stage_valid [LOG2C];

  assign stage_word[0] = phase ? in_sample[15:0] : in_sample[31:16];
  assign stage_label[0] = in_index;
  assign stage_valid[0] = in_valid;

  for (genvar s = 0; s < LOG2C; s++) begin : stage
    localparam int BIT = LOG2C - 1 - s;
    localparam int SPAN = 1 << BIT;
    localparam int COUNT_WIDTH = (BIT > 0) ? BIT : 1;
    localparam logic [10:0] POSITION_BIT = 11'd1 << BIT;
    localparam logic [10:0] BLOCK_MASK = 11'h7FF << BIT;

    logic [15:0] delay_word [2*SPAN];
    logic [2*SPAN-1:0] delay_tag;
    logic signed [15:0] older;
    logic signed [15:0] newer;
    logic signed [16:0] total;
    logic signed [16:0] difference;
    logic pending;
    logic butterfly;
    logic [15:0] result;
    logic [10:0] result_label;
    logic result_valid;
    logic [10:0] block_label;
    logic [COUNT_WIDTH-1:0] count;

    // butterfly
    assign older = delay_word[2*SPAN-1];
    assign newer = stage_word[s];
    assign pending = delay_tag[2*SPAN-1];
    assign butterfly = !pending && (stage_label[s][BIT] == 1'b1) && stage_valid[s];
    assign total = older + newer;
    assign difference = older - newer;
    assign result = butterfly ? total[16:1] : older;
    assign result_valid = pending || butterfly;

    // delay line
    always_ff @(posedge clk) begin
      delay_word[0] <= butterfly ? difference[16:1] : newer;
      for (int i = 1; i < 2 * SPAN; i++) begin
        delay_word[i] <= delay_word[i-1];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        delay_tag <= '0;
      end else begin
        delay_tag <= {delay_tag[2*SPAN-2:0], butterfly};
      end
    end

    // labels of sums and pending differences
    always_ff @(posedge clk) begin
      if (phase) begin
        if (butterfly) begin
          block_label <= stage_label[s];
          count <= '0;
        end else if (pending) begin
          count <= count + 1'b1;
        end
      end
    end

    if (BIT > 0) begin : counted
      assign result_label = butterfly ? (stage_label[s] & ~POSITION_BIT) : ((block_label & BLOCK_MASK) | 11'(count));
    end else begin : uncounted
      assign result_label = butterfly ? (stage_label[s] & ~POSITION_BIT) : block_label;
    end

    if (BIT >= 2) begin : multiplied
      logic [15:0] held;
      logic signed [15:0] operand_re;
      logic signed [15:0] operand_im;
      logic [10:0] twiddle_label;
      logic twiddle_valid;
      logic [10:0] twiddle_source;
      logic [LOG2C-2:0] twiddle_index;
      logic signed [15:0] cosine;
      logic signed [15:0] sine;
      logic signed [15:0] factor_re;
      logic signed [15:0] factor_im;
      logic negate_re;
      logic [3:0][31:0] partial;
      logic [3:0][31:0] partial_q;
      logic [31:0] product;
      logic overflow;
      logic [15:0] word;
      logic [10:0] word_label;
      logic word_valid;

      // pair the real and imaginary words
      always_ff @(posedge clk) begin
        held <= result;
        if (phase) begin
          operand_re <= held;
          operand_im <= result;
          twiddle_label <= result_label;
          word_label <= twiddle_label;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          twiddle_valid <= 1'b0;
          word_valid <= 1'b0;
        end else if (phase) begin
          twiddle_valid <= result_valid;
          word_valid <= twiddle_valid;
        end
      end

      // twiddle W(j << s) for differences, W(0) for sums, registered for the cycle that uses it
      assign twiddle_source = phase ? result_label : twiddle_label;
      assign twiddle_index = twiddle_source[BIT] ? ((LOG2C-1)'(twiddle_source[BIT-1:0]) << s) : '0;

      iex_fft_twiddles #(
        .CHANNELS(CHANNELS)
      ) u_twiddles (
        .index(twiddle_index),
        .cosine(cosine),
        .sine(sine)
      );

      // real part in cycle A: re*cos + im*sin; imaginary part in cycle B: im*cos - re*sin
      always_ff @(posedge clk) begin
        factor_re <= phase ? cosine : sine;
        factor_im <= phase ? sine : cosine;
        negate_re <= !phase;
      end

      iex_multiply_add #(
        .PRODUCTS(2),
        .MULTIPLIER_WIDTH(16),
        .MULTIPLICAND_WIDTH(16),
        .WIDTH(32),
        .ROWS_OUT(4)
      ) u_product (
        .multiplier({operand_im, operand_re}),
        .multiplicand({factor_im, factor_re}),
        .negate({1'b0, negate_re}),
        .partial(partial)
      );

      always_ff @(posedge clk) begin
        partial_q <= partial;
      end

      // scale and saturate
      assign product = partial_q[0] + partial_q[1] + partial_q[2] + partial_q[3];
      assign overflow = (product[31:29] != 3'b000) && (product[31:29] != 3'b111);

      always_ff @(posedge clk) begin
        if (overflow) begin
          word <= product[31] ? 16'h8000 : 16'h7FFF;
        end else begin
          word <= product[29:14];
        end
      end

      assign stage_word[s+1] = word;
      assign stage_label[s+1] = word_label;
      assign stage_valid[s+1] = word_valid;
    end else if (BIT == 1) begin : quarter
      logic [15:0] held;
      logic [15:0] held_re;
      logic [10:0] word_label;
      logic word_valid;
      logic swap_now;
      logic swap_late;
      logic [15:0] negated;
      logic [15:0] word;

      // multiply by W(C/4) = -j: (re, im) becomes (im, sat16(-re))
      assign swap_now = result_label[1] && result_label[0];
      assign swap_late = word_label[1] && word_label[0];
      assign negated = (held_re == 16'h8000) ? 16'h7FFF : -held_re;

      always_ff @(posedge clk) begin
        held <= result;
        held_re <= held;
        if (phase) begin
          word <= swap_now ? result : held;
          word_label <= result_label;
        end else begin
          word <= swap_late ? negated : held;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word_valid <= 1'b0;
        end else if (phase) begin
          word_valid <= result_valid;
        end
      end

      assign stage_word[s+1] = word;
      assign stage_label[s+1] = word_label;
      assign stage_valid[s+1] = word_valid;
    end else begin : last
      logic [15:0] held;
      logic [LOG2C-1:0] channel;

      always_comb begin
        for (int i = 0; i < LOG2C; i++) begin
          channel[i] = result_label[LOG2C-1-i];
        end
      end

      always_ff @(posedge clk) begin
        held <= result;
        if (phase) begin
          out_sample <= {held, result};
          out_slot <= {result_label[10:LOG2C], channel};
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_valid <= 1'b0;
        end else if (phase) begin
          out_valid <= result_valid;
        end
      end
    end
  end

endmodule
