module iex_timing_loop #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic        in_valid,
  input  logic [23:0] in_metric,
  input  logic [10:0] in_index,
  input  logic        in_sweep,
  input  logic [31:0] threshold,
  input  logic [2:0]  decay,
  input  logic [3:0]  lock_count,
  input  logic        excise_enable,
  output logic        out_valid,
  output logic [10:0] out_index,
  output logic        out_sweep,
  output logic        out_enabled,
  output logic        dec_valid,
  output logic        dec_active,
  output logic [6:0]  dec_first_frame,
  output logic [6:0]  dec_last_frame,
  output logic        locked,
  output logic        sweep_seen,
  output logic [7:0]  peak_bin,
  output logic [15:0] active_count
);

  localparam int LOG2C = $clog2(CHANNELS);

  // fold position and bin sum
  logic [2:0]  bin_sample;
  logic [7:0]  bin;
  logic        bin_end;
  logic [26:0] bin_sum;

  assign bin_end = in_valid && bin_sample == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_sample <= '0;
      bin <= '0;
      bin_sum <= '0;
    end else if (phase && in_valid) begin
      bin_sample <= bin_sample + 3'd1;
      bin_sum <= (bin_sample == 3'd0 ? 27'd0 : bin_sum) + {3'd0, in_metric};
      if (bin_sample == 3'd7) begin
        bin <= (bin == 8'd136) ? 8'd0 : bin + 8'd1;
      end
    end
  end

  // histogram, read in cycle A of the bin's last sample and written in cycle B of the next
  logic        first_fold;
  logic        bin_done;
  logic [7:0]  bin_last;
  logic        histogram_read;
  logic        histogram_write;
  logic [31:0] histogram_data;
  logic [31:0] bin_history;
  logic [31:0] bin_value;

  assign histogram_read = !phase && bin_end && !first_fold;
  assign histogram_write = phase && bin_done;

  iex_sram_256x32 u_histogram (
    .clk0   (clk),
    .csb0   (!(histogram_read || histogram_write)),
    .web0   (!histogram_write),
    .wmask0 (4'hf),
    .addr0  (phase ? bin_last : bin),
    .din0   (bin_value),
    .dout0  (histogram_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_done <= 1'b0;
      bin_last <= '0;
      bin_history <= '0;
    end else if (phase) begin
      bin_done <= bin_end;
      if (bin_end) begin
        bin_last <= bin;
      end
      if (bin_end && !first_fold) begin
        bin_history <= histogram_data;
      end
    end
  end

  // decay and update
  logic [31:0] bin_decayed;

  always_comb begin
    case (decay)
      3'd0, 3'd1: bin_decayed = bin_history >> 1;
      3'd2: bin_decayed = bin_history >> 2;
      3'd3: bin_decayed = bin_history >> 3;
      default: bin_decayed = bin_history >> 4;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_value <= '0;
    end else begin
      bin_value <= first_fold ? {5'd0, bin_sum} : bin_history - bin_decayed + {5'd0, bin_sum};
    end
  end

  // running maximum over the fold, ties keep the lower bin
  logic [31:0] fold_maximum;
  logic [7:0]  fold_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_maximum <= '0;
      fold_peak <= '0;
    end else if (phase && bin_done && (bin_last == 8'd0 || bin_value > fold_maximum)) begin
      fold_maximum <= bin_value;
      fold_peak <= bin_last;
    end
  end

  // fold end, one pair after bin 136 is written
  logic              fold_done;
  logic signed [8:0] peak_step;
  logic              peak_close;
  logic              stable;
  logic [3:0]        lock_run;
  logic [3:0]        lock_run_next;

  assign peak_step = {1'b0, fold_peak} - {1'b0, peak_bin};
  assign peak_close = (peak_step >= -9'sd2 && peak_step <= 9'sd2) || peak_step >= 9'sd135 || peak_step <= -9'sd135;
  assign stable = !first_fold && peak_close;
  assign lock_run_next = !stable ? 4'd0 : (lock_run == 4'd15) ? 4'd15 : lock_run + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fold_done <= 1'b0;
      first_fold <= 1'b1;
      peak_bin <= '0;
      lock_run <= '0;
      locked <= 1'b0;
    end else if (phase) begin
      fold_done <= bin_done && bin_last == 8'd136;
      if (fold_done) begin
        first_fold <= 1'b0;
        peak_bin <= fold_peak;
        lock_run <= lock_run_next;
        locked <= lock_run_next != 4'd0 && lock_run_next >= lock_count;
      end
    end
  end

  // per-sample stream, aligned so that each sample sees the lock state of earlier fold ends only
  logic [12:0] stream [2];
  logic        stream_sweep;

  assign stream_sweep = stream[1][12] && stream[1][11];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream[0] <= '0;
      stream[1] <= '0;
      out_valid <= 1'b0;
      out_sweep <= 1'b0;
      out_index <= '0;
      out_enabled <= 1'b0;
      sweep_seen <= 1'b0;
    end else if (phase) begin
      stream[0] <= {in_valid, in_sweep, in_index};
      stream[1] <= stream[0];
      out_valid <= stream[1][12];
      out_sweep <= stream[1][11];
      out_index <= stream[1][10:0];
      out_enabled <= excise_enable && locked && (sweep_seen || stream_sweep);
      sweep_seen <= sweep_seen || stream_sweep;
    end
  end

  // decision at the last sample of the peak bin, presented after that sample's stream entry
  logic [2:0] decide;
  logic [1:0] above_threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= '0;
      above_threshold <= '0;
    end else if (phase) begin
      decide <= {decide[1:0], bin_end && locked && bin == peak_bin};
      above_threshold <= {above_threshold[0], {5'd0, bin_sum} >= threshold};
    end
  end

  logic [10:0] sweep_hold;
  logic        sweep_recent;
  logic        active;
  logic [10:0] first_slot;

  // dec_active holds the previous decision, 0 after a restart
  assign sweep_recent = out_sweep || sweep_hold != 11'd0;
  assign active = sweep_recent ? dec_active : above_threshold[1];
  assign first_slot = (out_index >= 11'd1119) ? out_index - 11'd1119 : out_index + 11'd417;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_hold <= '0;
    end else if (phase && out_valid) begin
      sweep_hold <= out_sweep ? 11'd1119 : (sweep_hold == 11'd0) ? 11'd0 : sweep_hold - 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= phase && decide[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_active <= 1'b0;
      dec_first_frame <= '0;
      dec_last_frame <= '0;
      active_count <= '0;
    end else if (phase && decide[2]) begin
      dec_active <= active;
      dec_first_frame <= 7'(first_slot >> LOG2C);
      dec_last_frame <= 7'(out_index >> LOG2C);
      active_count <= active_count + {15'd0, active};
    end
  end

endmodule
