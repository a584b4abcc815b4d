module iex_excision #(
  parameter int CHANNELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase,
  input  logic [10:0] in_index,
  input  logic        tl_valid,
  input  logic [10:0] tl_index,
  input  logic        tl_sweep,
  input  logic        tl_enabled,
  input  logic        dec_valid,
  input  logic        dec_active,
  input  logic [6:0]  dec_first_frame,
  input  logic [6:0]  dec_last_frame,
  input  logic        ch_valid,
  input  logic [10:0] ch_slot,
  input  logic [31:0] ch_sample,
  input  logic [15:0] track_start,
  input  logic [15:0] track_slope,
  input  logic [15:0] track_width,
  output logic [2:0]  hold_csb0,
  output logic        hold_web0,
  output logic [8:0]  hold_addr0,
  output logic [31:0] hold_din0,
  input  logic [31:0] hold_dout0_0,
  input  logic [31:0] hold_dout0_1,
  input  logic [31:0] hold_dout0_2,
  output logic        excision_active
);

  localparam int LOG2C = $clog2(CHANNELS);
  localparam int FRAMES = 1536 / CHANNELS;
  localparam int FRAME_BITS = 11 - LOG2C;
  localparam logic [10:0] ENGINE_OFFSET = 11'd1280;
  localparam logic [10:0] ENGINE_WRAP = 11'd256;
  localparam logic [16:0] HALF_CHANNEL = 17'd32768 >> LOG2C;

  logic [FRAMES-1:0] active;
  logic [FRAMES-1:0] sweep_in;
  logic [FRAMES-1:0] enabled;
  logic [FRAMES-1:0] active_recent;

  logic [FRAME_BITS-1:0] tl_frame;
  logic                  tl_first;

  logic                  walk_busy;
  logic [FRAME_BITS-1:0] walk_frame;
  logic [FRAME_BITS-1:0] walk_last;

  logic [10:0]           slot;
  logic [FRAME_BITS-1:0] frame;

  logic [10:0] lookup_slot;
  logic        lookup_first;
  logic        lookup_enabled;
  logic        lookup_active;
  logic        lookup_sweep;

  logic [15:0] position;

  logic [10:0] distance_slot;
  logic [15:0] distance;
  logic [16:0] limit;
  logic        distance_enabled;
  logic        distance_candidate;

  logic signed [17:0] distance_wide;
  logic signed [17:0] limit_wide;
  logic signed [17:0] above;
  logic               on_track;

  logic [10:0] decide_slot;
  logic        decide_enabled;
  logic        decide_excise;
  logic [2:0]  decide_select;

  logic [2:0]  write_select;

  logic [2:0]       access_select;
  logic             access_update;
  logic [LOG2C-1:0] access_channel;

  logic [31:0]      read_word;
  logic             update_valid;
  logic [LOG2C-1:0] update_channel;

  logic [31:0] fill [CHANNELS];

  // frame tables
  assign tl_frame = tl_index[10:LOG2C];
  assign tl_first = tl_index[LOG2C-1:0] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      if (walk_busy)
        active[walk_frame] <= 1'b1;
      if (tl_valid && tl_first)
        active[tl_frame] <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_in <= '0;
      enabled <= '0;
    end else if (tl_valid) begin
      if (tl_first) begin
        sweep_in[tl_frame] <= tl_sweep;
        enabled[tl_frame] <= tl_enabled;
      end else begin
        sweep_in[tl_frame] <= sweep_in[tl_frame] || tl_sweep;
      end
    end
  end

  for (genvar f = 0; f < FRAMES; f++) begin : g_recent
    assign active_recent[f] = active[f] || active[(f + FRAMES - 1) % FRAMES] || active[(f + FRAMES - 2) % FRAMES] || active[(f + FRAMES - 3) % FRAMES];
  end

  // decision walker
  // A decision that arrives during a walk restarts it at its own first frame. Decisions come from
  // samples in order, so the walk in progress has already passed every frame that this skips.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      walk_busy <= 1'b0;
    else if (dec_valid && dec_active)
      walk_busy <= 1'b1;
    else if (walk_frame == walk_last)
      walk_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (dec_valid && dec_active) begin
      walk_frame <= dec_first_frame[FRAME_BITS-1:0];
      walk_last <= dec_last_frame[FRAME_BITS-1:0];
    end else if (walk_busy) begin
      walk_frame <= (walk_frame == FRAME_BITS'(FRAMES - 1)) ? '0 : walk_frame + 1'b1;
    end
  end

  // engine slot and table lookup, end of cycle A
  assign slot = (in_index >= ENGINE_OFFSET) ? in_index - ENGINE_OFFSET : in_index + ENGINE_WRAP;
  assign frame = slot[10:LOG2C];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_first <= 1'b0;
      lookup_enabled <= 1'b0;
    end else if (!phase) begin
      lookup_first <= slot[LOG2C-1:0] == '0;
      lookup_enabled <= enabled[frame];
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      lookup_slot <= slot;
      lookup_active <= active_recent[frame];
      lookup_sweep <= sweep_in[frame];
    end
  end

  assign excision_active = lookup_enabled;

  // track position, end of cycle B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      position <= 16'd0;
    else if (phase && lookup_first)
      position <= lookup_sweep ? track_start : position + track_slope;
  end

  // distance to the track, end of cycle A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_enabled <= 1'b0;
      distance_candidate <= 1'b0;
    end else if (!phase) begin
      distance_enabled <= lookup_enabled;
      distance_candidate <= lookup_enabled && lookup_active;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase) begin
      distance_slot <= lookup_slot;
      distance <= {lookup_slot[LOG2C-1:0], {(16 - LOG2C){1'b0}}} - position;
    end
  end

  always_ff @(posedge clk) begin
    limit <= {1'b0, track_width} + HALF_CHANNEL;
  end

  // on-track test and decision, end of cycle B
  assign distance_wide = {{2{distance[15]}}, distance};
  assign limit_wide = {1'b0, limit};
  assign above = distance_wide + limit_wide;
  assign on_track = distance_wide < limit_wide && above > 18'sd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_enabled <= 1'b0;
      decide_excise <= 1'b0;
    end else if (phase) begin
      decide_enabled <= distance_enabled;
      decide_excise <= distance_candidate && on_track;
    end
  end

  always_ff @(posedge clk) begin
    if (phase)
      decide_slot <= distance_slot;
  end

  // hold buffer port 0
  // The channelizer word is held for the whole pair and is taken at the end of cycle B, so it is written
  // in cycle A of the next pair.
  assign write_select = ch_valid ? 3'b001 << ch_slot[10:9] : 3'b000;
  assign decide_select = decide_enabled ? 3'b001 << decide_slot[10:9] : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_csb0 <= 3'b111;
      hold_web0 <= 1'b1;
    end else if (phase) begin
      hold_csb0 <= ~write_select;
      hold_web0 <= 1'b0;
    end else begin
      hold_csb0 <= ~decide_select;
      hold_web0 <= !decide_excise;
    end
  end

  always_ff @(posedge clk) begin
    if (phase) begin
      hold_addr0 <= ch_slot[8:0];
      hold_din0 <= ch_sample;
    end else begin
      hold_addr0 <= decide_slot[8:0];
      hold_din0 <= fill[decide_slot[LOG2C-1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_select <= 3'b000;
      access_update <= 1'b0;
    end else if (!phase) begin
      access_select <= decide_excise ? 3'b000 : decide_select;
      access_update <= !decide_excise;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase)
      access_channel <= decide_slot[LOG2C-1:0];
  end

  // read data, end of the next cycle A
  // The word is taken at the next gated rising edge, however long the gap, because dout0 turns valid
  // only after the falling edge that follows the read. With no macro selected it is zero, which clears the fill.
  always_ff @(posedge clk) begin
    if (!phase)
      read_word <= (hold_dout0_0 & {32{access_select[0]}}) | (hold_dout0_1 & {32{access_select[1]}}) | (hold_dout0_2 & {32{access_select[2]}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else if (!phase)
      update_valid <= access_update;
  end

  always_ff @(posedge clk) begin
    if (!phase)
      update_channel <= access_channel;
  end

  // fill registers, end of cycle B
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++)
        fill[c] <= 32'd0;
    end else if (phase && update_valid) begin
      fill[update_channel] <= read_word;
    end
  end

endmodule
