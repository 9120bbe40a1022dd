module mce_sequencer (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        beat_valid,
  input  logic        beat_first,
  input  logic        beat_last,

  input  logic        stream_enable,
  input  logic        mbist_busy,

  output logic        voxel_valid,
  output logic        voxel_first,
  output logic        voxel_last,
  output logic        voxel_flush,
  output logic [8:0]  voxel_address,

  output logic        core_stream_enable,
  output logic        tile_active,
  output logic [31:0] tile_count,
  output logic        framing_set,
  output logic        mbist_drop_set
);

  localparam logic [8:0] LAST_POSITION = 9'd511;
  localparam logic [3:0] LAST_EMISSION = 4'd15;

  logic        enable_q;
  logic        block_q;
  logic        tile_active_q;
  logic        previous_first_q;
  logic [8:0]  position_q;
  logic [3:0]  emission_q;
  logic [31:0] tile_count_q;
  logic        tile_done_q;
  logic        framing_q;
  logic        framing_hold_q;
  logic        mbist_drop_q;
  logic        mbist_drop_hold_q;

  logic        open;
  logic        beat;
  logic        expected_first;
  logic        expected_last;
  logic        flags_match;
  logic        tile_start;
  logic        match;
  logic        mismatch;
  logic        starting;
  logic        emission_end;
  logic        tile_end;
  logic        cut;

  // controls from the register file and the MBIST controller
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      block_q <= 1'b0;
    end else begin
      enable_q <= stream_enable;
      block_q <= mbist_busy;
    end
  end

  // beat decision
  assign open = enable_q & ~block_q;
  assign beat = beat_valid & open;
  assign expected_first = emission_q == 4'd0;
  assign expected_last = emission_q == LAST_EMISSION;
  assign flags_match = (beat_first == expected_first) & (beat_last == expected_last);
  assign tile_start = beat & beat_first & ~beat_last & ~previous_first_q;
  assign match = beat & tile_active_q & flags_match;
  assign mismatch = beat & tile_active_q & ~flags_match;
  assign starting = tile_start & (~tile_active_q | mismatch);
  assign emission_end = match & (position_q == LAST_POSITION);
  assign tile_end = emission_end & (emission_q == LAST_EMISSION);
  assign cut = tile_active_q & ~open;

  // a passed beat carries its own flags, which equal the expected ones
  assign voxel_valid = match | starting;
  assign voxel_first = beat_first;
  assign voxel_last = beat_last;
  assign voxel_flush = mismatch | cut;
  assign voxel_address = starting ? 9'd0 : position_q;

  // tile state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_active_q <= 1'b0;
    end else if (starting) begin
      tile_active_q <= 1'b1;
    end else if (tile_end | mismatch | cut) begin
      tile_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position_q <= 9'd0;
    end else if (starting) begin
      position_q <= 9'd1;
    end else if (match) begin
      position_q <= position_q + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      emission_q <= 4'd0;
    end else if (starting) begin
      emission_q <= 4'd0;
    end else if (emission_end) begin
      emission_q <= emission_q + 4'd1;
    end
  end

  // beats dropped around an MBIST run still count as the beat before the next one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_first_q <= 1'b0;
    end else if (!enable_q) begin
      previous_first_q <= 1'b0;
    end else if (beat_valid) begin
      previous_first_q <= beat_first;
    end
  end

  // tile counter, one cycle behind the tile's last beat to keep the carry chain off the beat decision
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_done_q <= 1'b0;
      tile_count_q <= 32'd0;
    end else begin
      tile_done_q <= tile_end;
      if (tile_done_q) begin
        tile_count_q <= tile_count_q + 32'd1;
      end
    end
  end

  // error pulses held for two cycles so that one axi_clk edge takes them
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      framing_q <= 1'b0;
      framing_hold_q <= 1'b0;
      mbist_drop_q <= 1'b0;
      mbist_drop_hold_q <= 1'b0;
    end else begin
      framing_q <= mismatch;
      framing_hold_q <= framing_q;
      mbist_drop_q <= beat_valid & enable_q & block_q;
      mbist_drop_hold_q <= mbist_drop_q;
    end
  end

  assign core_stream_enable = enable_q;
  assign tile_active = tile_active_q;
  assign tile_count = tile_count_q;
  assign framing_set = framing_q | framing_hold_q;
  assign mbist_drop_set = mbist_drop_q | mbist_drop_hold_q;

endmodule
