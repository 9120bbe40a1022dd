module top_sequencer_tb;

  typedef struct packed {
    logic        valid;
    logic        flush;
    logic        first;
    logic        last;
    logic [8:0]  address;
    logic [127:0] data;
  } record_t;

  logic             clk = 1'b0;
  logic             reset_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_first = 1'b0;
  logic             in_last = 1'b0;
  logic [127:0]     in_data = '0;
  logic             stream_enable = 1'b0;
  logic             mbist_busy = 1'b0;

  logic             port_ready;
  logic             beat_valid;
  logic             beat_first;
  logic             beat_last;
  logic             voxel_valid;
  logic             voxel_first;
  logic             voxel_last;
  logic             voxel_flush;
  logic [8:0]       voxel_address;
  logic [3:0]       vin_valid;
  logic [3:0]       vin_first;
  logic [3:0]       vin_last;
  logic [3:0]       vin_flush;
  logic [3:0][8:0]  vin_address;
  logic [3:0][31:0] vin_data;
  logic             core_stream_enable;
  logic             tile_active;
  logic [31:0]      tile_count;
  logic             framing_set;
  logic             mbist_drop_set;

  mce_distributor u_distributor (
    .clk(clk),
    .reset_n(reset_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_data(in_data),
    .port_ready(port_ready),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .voxel_valid(voxel_valid),
    .voxel_first(voxel_first),
    .voxel_last(voxel_last),
    .voxel_flush(voxel_flush),
    .voxel_address(voxel_address),
    .vin_valid(vin_valid),
    .vin_first(vin_first),
    .vin_last(vin_last),
    .vin_flush(vin_flush),
    .vin_address(vin_address),
    .vin_data(vin_data)
  );

  mce_sequencer u_sequencer (
    .clk(clk),
    .reset_n(reset_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .stream_enable(stream_enable),
    .mbist_busy(mbist_busy),
    .voxel_valid(voxel_valid),
    .voxel_first(voxel_first),
    .voxel_last(voxel_last),
    .voxel_flush(voxel_flush),
    .voxel_address(voxel_address),
    .core_stream_enable(core_stream_enable),
    .tile_active(tile_active),
    .tile_count(tile_count),
    .framing_set(framing_set),
    .mbist_drop_set(mbist_drop_set)
  );

  always #5 clk = ~clk;

  // reference model, one call per beat that the port accepts
  record_t expected[$];
  bit      model_active;
  bit      model_previous_first;
  int      model_position;
  int      model_emission;
  int      model_tiles;
  int      model_framing;
  int      model_drops;
  int      errors;
  int      framing_edges;
  int      drop_edges;
  int      records_seen;
  logic    framing_previous;
  logic    drop_previous;

  function automatic record_t make_record(bit valid, bit flush, bit first, bit last, int address, logic [127:0] data);
    record_t entry;
    entry.valid = valid;
    entry.flush = flush;
    entry.first = first;
    entry.last = last;
    entry.address = 9'(address);
    entry.data = data;
    return entry;
  endfunction

  function automatic void model_reset();
    model_active = 1'b0;
    model_previous_first = 1'b0;
    model_tiles = 0;
  endfunction

  function automatic void model_cut();
    if (model_active) begin
      expected.push_back(make_record(1'b0, 1'b1, 1'b0, 1'b0, 0, '0));
    end
    model_active = 1'b0;
  endfunction

  function automatic void model_beat(bit first, bit last, logic [127:0] data, bit enabled, bit blocked);
    bit start;
    bit expected_first;
    bit expected_last;
    if (!enabled) begin
      return;
    end
    if (blocked) begin
      model_drops++;
      model_previous_first = first;
      return;
    end
    start = first & ~last & ~model_previous_first;
    model_previous_first = first;
    if (model_active) begin
      expected_first = model_emission == 0;
      expected_last = model_emission == 15;
      if (first == expected_first && last == expected_last) begin
        expected.push_back(make_record(1'b1, 1'b0, first, last, model_position, data));
        model_position++;
        if (model_position == 512) begin
          model_position = 0;
          model_emission++;
          if (model_emission == 16) begin
            model_active = 1'b0;
            model_tiles++;
          end
        end
        return;
      end
      model_framing++;
      model_active = 1'b0;
      if (!start) begin
        expected.push_back(make_record(1'b0, 1'b1, 1'b0, 1'b0, 0, '0));
        return;
      end
      expected.push_back(make_record(1'b1, 1'b1, 1'b1, 1'b0, 0, data));
    end else if (!start) begin
      return;
    end else begin
      expected.push_back(make_record(1'b1, 1'b0, 1'b1, 1'b0, 0, data));
    end
    model_active = 1'b1;
    model_position = 1;
    model_emission = 0;
  endfunction

  // drive one beat per call, optionally after a gap
  task automatic beat(bit first, bit last, int gap = 0);
    logic [127:0] data;
    repeat (gap) begin
      @(negedge clk);
      in_valid = 1'b0;
    end
    data = {$urandom, $urandom, $urandom, $urandom};
    @(negedge clk);
    in_valid = 1'b1;
    in_first = first;
    in_last = last;
    in_data = data;
    model_beat(first, last, data, stream_enable, mbist_busy);
  endtask

  task automatic quiet(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      in_first = 1'($urandom_range(0, 1));
      in_last = 1'($urandom_range(0, 1));
    end
  endtask

  task automatic emission(int index, int beats, int gap_percent = 0);
    for (int position = 0; position < beats; position++) begin
      beat(index == 0, index == 15, ($urandom_range(0, 99) < gap_percent) ? $urandom_range(1, 3) : 0);
    end
  endtask

  task automatic tile(int gap_percent = 0);
    for (int index = 0; index < 16; index++) begin
      emission(index, 512, gap_percent);
    end
  endtask

  task automatic set_enable(bit value);
    quiet(4);
    stream_enable = value;
    if (!value) begin
      model_cut();
    end
    quiet(4);
  endtask

  task automatic set_block(bit value);
    quiet(4);
    mbist_busy = value;
    if (value) begin
      model_cut();
    end
    quiet(4);
  endtask

  task automatic check_counts(string name);
    quiet(6);
    if (tile_count != 32'(model_tiles)) begin
      $display("FAIL %s: tile_count %0d, expected %0d", name, tile_count, model_tiles);
      errors++;
    end
    if (framing_edges != model_framing) begin
      $display("FAIL %s: %0d framing pulses, expected %0d", name, framing_edges, model_framing);
      errors++;
    end
    if ((drop_edges != 0) != (model_drops != 0)) begin
      $display("FAIL %s: %0d drop pulses, model dropped %0d beats", name, drop_edges, model_drops);
      errors++;
    end
    if (expected.size() != 0) begin
      $display("FAIL %s: %0d expected records never came", name, expected.size());
      errors++;
      expected.delete();
    end
    $display("%s: tiles %0d, framing %0d, drops %0d, records %0d", name, model_tiles, model_framing, model_drops, records_seen);
  endtask

  // compare the drop registers with the model
  always @(posedge clk) begin
    record_t entry;
    if (reset_n) begin
      framing_previous <= framing_set;
      drop_previous <= mbist_drop_set;
      if (framing_set && !framing_previous) begin
        framing_edges++;
      end
      if (mbist_drop_set && !drop_previous) begin
        drop_edges++;
      end
      for (int lane = 1; lane < 4; lane++) begin
        if (vin_valid[lane] !== vin_valid[0] || vin_flush[lane] !== vin_flush[0] || vin_first[lane] !== vin_first[0] ||
            vin_last[lane] !== vin_last[0] || vin_address[lane] !== vin_address[0]) begin
          $display("FAIL lane %0d differs from lane 0 at %0t", lane, $time);
          errors++;
        end
      end
      if (vin_valid[0] || vin_flush[0]) begin
        records_seen++;
        if (expected.size() == 0) begin
          $display("FAIL unexpected output at %0t: valid %b flush %b address %0d", $time, vin_valid[0], vin_flush[0], vin_address[0]);
          errors++;
        end else begin
          entry = expected.pop_front();
          if (vin_valid[0] !== entry.valid || vin_flush[0] !== entry.flush ||
              (entry.valid && (vin_first[0] !== entry.first || vin_last[0] !== entry.last ||
                               vin_address[0] !== entry.address || vin_data !== entry.data))) begin
            $display("FAIL at %0t: got valid %b flush %b first %b last %b address %0d, expected %b %b %b %b %0d",
                     $time, vin_valid[0], vin_flush[0], vin_first[0], vin_last[0], vin_address[0],
                     entry.valid, entry.flush, entry.first, entry.last, entry.address);
            errors++;
          end
        end
      end
    end
  end

  initial begin
    int first_data;

    // two cycles after release the port still refuses beats
    stream_enable = 1'b1;
    repeat (4) @(negedge clk);
    in_valid = 1'b1;
    in_first = 1'b1;
    in_last = 1'b0;
    in_data = 128'd100;
    @(negedge clk);
    reset_n = 1'b1;
    in_data = 128'd101;
    @(negedge clk);
    in_data = 128'd102;
    @(negedge clk);
    in_data = 128'd103;
    model_beat(1'b1, 1'b0, 128'd103, 1'b1, 1'b0);
    @(negedge clk);
    in_valid = 1'b0;
    @(posedge clk);
    @(posedge clk);
    first_data = int'(vin_data[0]);
    if (!vin_valid[0] || first_data != 103) begin
      $display("FAIL first beat after release: valid %b data %0d, expected data 103", vin_valid[0], first_data);
      errors++;
    end
    quiet(4);
    reset_n = 1'b0;
    model_reset();
    expected.delete();
    quiet(2);
    reset_n = 1'b1;
    quiet(4);

    // well-formed tiles, gap-free and with gaps
    emission(9, 40);
    tile();
    tile(20);
    check_counts("tiles");

    // junk before a start, a first on the wrong emission, a short emission
    emission(3, 30);
    emission(0, 512);
    emission(0, 100);
    emission(1, 512);
    emission(0, 512);
    emission(1, 200);
    emission(15, 512);
    emission(0, 300);
    emission(1, 512);
    check_counts("framing");

    // a tile start that ends the tile before it starts the next one at once
    emission(0, 512);
    emission(1, 512);
    emission(2, 77);
    tile(5);
    emission(0, 20);
    beat(1'b1, 1'b1);
    emission(0, 20);
    emission(4, 10);
    beat(1'b1, 1'b1);
    emission(0, 20);
    check_counts("restart");

    // disable in the middle of a tile, enable in the middle of emission 0
    emission(0, 512);
    emission(1, 100);
    set_enable(1'b0);
    emission(1, 50);
    set_enable(1'b1);
    emission(1, 50);
    emission(0, 80);
    emission(0, 432);
    for (int index = 1; index < 16; index++) begin
      emission(index, 512);
    end
    check_counts("disable");

    // MBIST block in the middle of a tile
    emission(0, 512);
    emission(1, 64);
    set_block(1'b1);
    emission(1, 32);
    emission(2, 16);
    set_block(1'b0);
    emission(2, 16);
    set_enable(1'b0);
    set_block(1'b1);
    emission(0, 40);
    set_block(1'b0);
    set_enable(1'b1);
    emission(0, 16);
    tile(10);
    check_counts("mbist");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
