module mce_distributor (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic [127:0]      in_data,

  output logic              port_ready,
  output logic              beat_valid,
  output logic              beat_first,
  output logic              beat_last,

  input  logic              voxel_valid,
  input  logic              voxel_first,
  input  logic              voxel_last,
  input  logic              voxel_flush,
  input  logic [8:0]        voxel_address,

  output logic [3:0]        vin_valid,
  output logic [3:0]        vin_first,
  output logic [3:0]        vin_last,
  output logic [3:0]        vin_flush,
  output logic [3:0][8:0]   vin_address,
  output logic [3:0][31:0]  vin_data
);

  logic [1:0]   ready_q;
  logic         input_valid_q;
  logic         input_first_q;
  logic         input_last_q;
  logic [127:0] input_data_q;

  // port closed during reset and for two cycles after release
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 2'b00;
    end else begin
      ready_q <= {ready_q[0], 1'b1};
    end
  end

  assign port_ready = ready_q[1];

  // input register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
      input_first_q <= 1'b0;
      input_last_q <= 1'b0;
    end else begin
      input_valid_q <= in_valid & port_ready;
      input_first_q <= in_first;
      input_last_q <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    input_data_q <= in_data;
  end

  assign beat_valid = input_valid_q;
  assign beat_first = input_first_q;
  assign beat_last = input_last_q;

  // drop registers, one set per lane
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic        drop_valid_q;
    logic        drop_first_q;
    logic        drop_last_q;
    logic        drop_flush_q;
    logic [8:0]  drop_address_q;
    logic [31:0] drop_data_q;

    // keep the copies apart, because the east lanes' set is placed at the channel and the west lanes' at the west end
    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        drop_valid_q <= 1'b0;
        drop_first_q <= 1'b0;
        drop_last_q <= 1'b0;
        drop_flush_q <= 1'b0;
        drop_address_q <= 9'd0;
      end else begin
        drop_valid_q <= voxel_valid;
        drop_first_q <= voxel_first;
        drop_last_q <= voxel_last;
        drop_flush_q <= voxel_flush;
        drop_address_q <= voxel_address;
      end
    end

    always_ff @(posedge clk) begin
      drop_data_q <= input_data_q[32*lane +: 32];
    end

    assign vin_valid[lane] = drop_valid_q;
    assign vin_first[lane] = drop_first_q;
    assign vin_last[lane] = drop_last_q;
    assign vin_flush[lane] = drop_flush_q;
    assign vin_address[lane] = drop_address_q;
    assign vin_data[lane] = drop_data_q;
  end

endmodule
