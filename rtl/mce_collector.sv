module mce_collector (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             lane_valid,
  input  logic             lane_first,
  input  logic [3:0][47:0] lane_data,

  output logic             out_valid,
  output logic             out_first,
  output logic [191:0]     out_data
);

  logic         pickup_valid_q;
  logic         pickup_first_q;
  logic [191:0] pickup_data;
  logic         out_valid_q;
  logic         out_first_q;
  logic [191:0] out_data_q;

  // pickup registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pickup_valid_q <= 1'b0;
      pickup_first_q <= 1'b0;
    end else begin
      pickup_valid_q <= lane_valid;
      pickup_first_q <= lane_first;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    logic [47:0] pickup_data_q;

    always_ff @(posedge clk) begin
      pickup_data_q <= lane_data[lane];
    end

    assign pickup_data[48*lane +: 48] = pickup_data_q;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
    end else begin
      out_valid_q <= pickup_valid_q;
      out_first_q <= pickup_valid_q & pickup_first_q;
    end
  end

  always_ff @(posedge clk) begin
    out_data_q <= pickup_data;
  end

  assign out_valid = out_valid_q;
  assign out_first = out_first_q;
  assign out_data = out_data_q;

endmodule
