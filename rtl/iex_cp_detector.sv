module iex_cp_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic [35:0] in_word,
  input  logic [15:0] tone_step,
  output logic        out_valid,
  output logic [23:0] out_metric,
  output logic [10:0] out_index,
  output logic        out_sweep
);

  localparam int STAGES = 6;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return value[17] ? 16'sh8000 : 16'sh7fff;
  endfunction

  // sample count and warm-up flags
  logic [9:0] lag_position;
  logic       lag_full;
  logic       product_run;
  logic       derotation_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_position <= '0;
      lag_full <= 1'b0;
      product_run <= 1'b0;
      derotation_run <= 1'b0;
    end else if (phase) begin
      lag_position <= lag_position + 10'd1;
      lag_full <= lag_full || lag_position == 10'd1023;
      product_run <= lag_full;
      derotation_run <= product_run;
    end
  end

  // lag line, read in cycle A and written in cycle B
  logic [31:0] lag_low_data;
  logic [31:0] lag_high_data;

  iex_sram_512x32 u_lag_lo (
    .clk0   (clk),
    .csb0   (lag_position[9]),
    .web0   (!phase),
    .wmask0 (4'hf),
    .addr0  (lag_position[8:0]),
    .din0   ({8'd0, in_word[23:0]}),
    .dout0  (lag_low_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  iex_sram_512x32 u_lag_hi (
    .clk0   (clk),
    .csb0   (!lag_position[9]),
    .web0   (!phase),
    .wmask0 (4'hf),
    .addr0  (lag_position[8:0]),
    .din0   ({8'd0, in_word[23:0]}),
    .dout0  (lag_high_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // factors swap after cycle A, so the multipliers see fixed operands in each cycle
  logic signed [11:0] lag_first_factor;
  logic signed [11:0] lag_second_factor;
  logic [23:0]        lagged;

  // the lag line holds stale words until 1024 samples have been written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_first_factor <= '0;
      lag_second_factor <= '0;
      lagged <= '0;
    end else if (phase) begin
      lag_first_factor <= in_word[23:12];
      lag_second_factor <= in_word[11:0];
      lagged <= !lag_full ? 24'd0 : lag_position[9] ? lag_high_data[23:0] : lag_low_data[23:0];
    end else begin
      lag_first_factor <= lag_second_factor;
      lag_second_factor <= lag_first_factor;
    end
  end

  // lag product in three digits of the lagged sample, real part in cycle A and imaginary part in cycle B
  logic signed [4:0] lagged_i_low;
  logic signed [4:0] lagged_i_middle;
  logic signed [3:0] lagged_i_high;
  logic signed [4:0] lagged_q_low;
  logic signed [4:0] lagged_q_middle;
  logic signed [3:0] lagged_q_high;

  assign lagged_i_low = {1'b0, lagged[15:12]};
  assign lagged_i_middle = {1'b0, lagged[19:16]};
  assign lagged_i_high = lagged[23:20];
  assign lagged_q_low = {1'b0, lagged[3:0]};
  assign lagged_q_middle = {1'b0, lagged[7:4]};
  assign lagged_q_high = lagged[11:8];

  logic signed [15:0] lag_first_low;
  logic signed [15:0] lag_first_middle;
  logic signed [15:0] lag_first_high;
  logic signed [15:0] lag_second_low;
  logic signed [15:0] lag_second_middle;
  logic signed [15:0] lag_second_high;
  logic               lag_subtract;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_first_low <= '0;
      lag_first_middle <= '0;
      lag_first_high <= '0;
      lag_second_low <= '0;
      lag_second_middle <= '0;
      lag_second_high <= '0;
      lag_subtract <= 1'b0;
    end else begin
      lag_first_low <= lag_first_factor * lagged_i_low;
      lag_first_middle <= lag_first_factor * lagged_i_middle;
      lag_first_high <= lag_first_factor * lagged_i_high;
      lag_second_low <= lag_second_factor * lagged_q_low;
      lag_second_middle <= lag_second_factor * lagged_q_middle;
      lag_second_high <= lag_second_factor * lagged_q_high;
      lag_subtract <= phase;
    end
  end

  // digits summed in one carry-save tree, the second product negated for the imaginary part
  logic signed [24:0] lag_mask;
  logic signed [24:0] lag_carry;
  logic signed [24:0] lag_total;

  // -(l + 16 m + 256 h) = ~l + 16 ~m + 256 ~h + 273
  assign lag_mask = {25{lag_subtract}};
  assign lag_carry = {16'd0, lag_subtract, 3'd0, lag_subtract, 3'd0, lag_subtract};
  assign lag_total = lag_first_low + (lag_first_middle <<< 4) + (lag_first_high <<< 8)
                   + (lag_second_low ^ lag_mask) + ((lag_second_middle ^ lag_mask) <<< 4)
                   + ((lag_second_high ^ lag_mask) <<< 8) + lag_carry;

  // lag product scaled and saturated, both parts held for a pair and swapped like the factors
  logic signed [17:0] lag_sum;
  logic signed [15:0] lag_pending;
  logic signed [15:0] rotate_first;
  logic signed [15:0] rotate_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_sum <= '0;
      lag_pending <= '0;
    end else begin
      lag_sum <= lag_total[24:7];
      lag_pending <= saturate(lag_sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_first <= '0;
      rotate_second <= '0;
    end else if (phase) begin
      rotate_first <= lag_pending;
      rotate_second <= saturate(lag_sum);
    end else begin
      rotate_first <= rotate_second;
      rotate_second <= rotate_first;
    end
  end

  // derotation phase, two samples behind the input
  logic [15:0] rotation;

  // Loaded with 1024 * step where the first nonzero lag product is due, so the phase is n * step for a
  // step held since then. Earlier products are zero, and a later change of step keeps the phase continuous.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
    end else if (phase) begin
      rotation <= derotation_run ? rotation + tone_step : {tone_step[5:0], 10'd0};
    end
  end

  // cosine magnitude looked up in cycle A, sine magnitude in cycle B
  logic [1:0]  quadrant;
  logic [7:0]  offset;
  logic [8:0]  table_address;
  logic [14:0] table_value;

  assign quadrant = rotation[15:14];
  assign offset = rotation[13:6];
  assign table_address = (quadrant[0] ^ phase) ? {1'b0, offset} : 9'd256 - {1'b0, offset};

  iex_sine_table u_sine_table (
    .address (table_address),
    .value   (table_value)
  );

  logic [14:0] table_first;
  logic [14:0] cosine_magnitude;
  logic [14:0] sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_first <= '0;
    end else begin
      table_first <= table_value;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_magnitude <= '0;
      sine_magnitude <= '0;
      cosine_negative <= 1'b0;
      sine_negative <= 1'b0;
    end else if (phase) begin
      cosine_magnitude <= table_first;
      sine_magnitude <= table_value;
      cosine_negative <= quadrant[1] ^ quadrant[0];
      sine_negative <= quadrant[1];
    end
  end

  // derotation in three digits of the table values, real part in cycle A and imaginary part in cycle B
  logic signed [5:0] cosine_low;
  logic signed [5:0] cosine_middle;
  logic signed [5:0] cosine_high;
  logic signed [5:0] sine_low;
  logic signed [5:0] sine_middle;
  logic signed [5:0] sine_high;

  assign cosine_low = {1'b0, cosine_magnitude[4:0]};
  assign cosine_middle = {1'b0, cosine_magnitude[9:5]};
  assign cosine_high = {1'b0, cosine_magnitude[14:10]};
  assign sine_low = {1'b0, sine_magnitude[4:0]};
  assign sine_middle = {1'b0, sine_magnitude[9:5]};
  assign sine_high = {1'b0, sine_magnitude[14:10]};

  logic signed [20:0] rotate_first_low;
  logic signed [20:0] rotate_first_middle;
  logic signed [20:0] rotate_first_high;
  logic signed [20:0] rotate_second_low;
  logic signed [20:0] rotate_second_middle;
  logic signed [20:0] rotate_second_high;
  logic               rotate_first_negative;
  logic               rotate_second_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_first_low <= '0;
      rotate_first_middle <= '0;
      rotate_first_high <= '0;
      rotate_second_low <= '0;
      rotate_second_middle <= '0;
      rotate_second_high <= '0;
      rotate_first_negative <= 1'b0;
      rotate_second_negative <= 1'b0;
    end else begin
      rotate_first_low <= rotate_first * cosine_low;
      rotate_first_middle <= rotate_first * cosine_middle;
      rotate_first_high <= rotate_first * cosine_high;
      rotate_second_low <= rotate_second * sine_low;
      rotate_second_middle <= rotate_second * sine_middle;
      rotate_second_high <= rotate_second * sine_high;
      rotate_first_negative <= cosine_negative;
      rotate_second_negative <= sine_negative ^ phase;
    end
  end

  // digits summed in one carry-save tree, each negation as inversion plus 1057
  logic [1:0]         rotate_negations;
  logic signed [31:0] rotate_first_mask;
  logic signed [31:0] rotate_second_mask;
  logic signed [31:0] rotate_carry;
  logic signed [31:0] rotate_total;

  assign rotate_negations = {1'b0, rotate_first_negative} + {1'b0, rotate_second_negative};
  assign rotate_first_mask = {32{rotate_first_negative}};
  assign rotate_second_mask = {32{rotate_second_negative}};
  assign rotate_carry = {20'd0, rotate_negations, 3'd0, rotate_negations, 3'd0, rotate_negations};
  assign rotate_total = (rotate_first_low ^ rotate_first_mask) + ((rotate_first_middle ^ rotate_first_mask) <<< 5)
                      + ((rotate_first_high ^ rotate_first_mask) <<< 10)
                      + (rotate_second_low ^ rotate_second_mask) + ((rotate_second_middle ^ rotate_second_mask) <<< 5)
                      + ((rotate_second_high ^ rotate_second_mask) <<< 10) + rotate_carry;

  logic signed [17:0] rotate_sum;
  logic signed [15:0] rotate_pending;
  logic signed [15:0] rotated_re;
  logic signed [15:0] rotated_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate_sum <= '0;
      rotate_pending <= '0;
    end else begin
      rotate_sum <= rotate_total[31:14];
      rotate_pending <= saturate(rotate_sum);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_re <= '0;
      rotated_im <= '0;
    end else if (phase) begin
      rotated_re <= rotate_pending;
      rotated_im <= saturate(rotate_sum);
    end
  end

  // window ring, the next sample's leaving product read in cycle A and p(n) written in cycle B
  logic [6:0]  window_slot;
  logic [6:0]  window_next;
  logic        window_full;
  logic [31:0] window_data;
  logic [31:0] window_old;

  assign window_next = (window_slot == 7'd71) ? 7'd0 : window_slot + 7'd1;

  // the pipeline carries zero products during warm-up, so the ring counts from the first pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_slot <= '0;
      window_full <= 1'b0;
    end else if (phase) begin
      window_slot <= window_next;
      window_full <= window_full || window_slot == 7'd71;
    end
  end

  iex_sram_256x32 u_movsum (
    .clk0   (clk),
    .csb0   (1'b0),
    .web0   (!phase),
    .wmask0 (4'hf),
    .addr0  (phase ? {1'b0, window_slot} : {1'b0, window_next}),
    .din0   ({rotated_re, rotated_im}),
    .dout0  (window_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_old <= '0;
    end else if (phase) begin
      window_old <= window_data;
    end
  end

  // moving sum
  logic signed [15:0] leaving_re;
  logic signed [15:0] leaving_im;
  logic signed [23:0] sum_re;
  logic signed [23:0] sum_im;

  assign leaving_re = window_full ? window_old[31:16] : 16'sd0;
  assign leaving_im = window_full ? window_old[15:0] : 16'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_re <= '0;
      sum_im <= '0;
    end else if (!phase) begin
      sum_re <= sum_re + rotated_re - leaving_re;
      sum_im <= sum_im + rotated_im - leaving_im;
    end
  end

  // metric |re| + |im|, each absolute value as inversion plus carry
  logic [23:0] metric_total;

  assign metric_total = (sum_re ^ {24{sum_re[23]}}) + (sum_im ^ {24{sum_im[23]}})
                      + {23'd0, sum_re[23]} + {23'd0, sum_im[23]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_metric <= '0;
    end else begin
      out_metric <= metric_total;
    end
  end

  // index and sweep flag beside the datapath
  logic [12:0] tag [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        tag[stage] <= '0;
      end
    end else if (phase) begin
      tag[0] <= {1'b1, in_word[35:24]};
      for (int stage = 1; stage < STAGES; stage++) begin
        tag[stage] <= tag[stage - 1];
      end
    end
  end

  assign out_valid = tag[STAGES - 1][12];
  assign out_sweep = tag[STAGES - 1][11];
  assign out_index = tag[STAGES - 1][10:0];

endmodule
