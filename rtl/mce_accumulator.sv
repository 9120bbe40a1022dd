module mce_accumulator (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               voxel_valid,
  input  logic               voxel_first,
  input  logic               voxel_last,
  input  logic        [8:0]  voxel_address,
  input  logic signed [31:0] increment_i,
  input  logic signed [31:0] increment_q,
  input  logic        [31:0] stored_i,
  input  logic        [31:0] stored_q,

  output logic               write,
  output logic        [8:0]  write_address,
  output logic        [31:0] write_i,
  output logic        [31:0] write_q,
  input  logic        [31:0] launched_i,
  input  logic        [31:0] launched_q,

  output logic               out_valid,
  output logic               out_first,
  output logic        [47:0] out_data,
  output logic               busy
);

  logic        pending_q;
  logic        output_q;
  logic        output_first_q;
  logic        out_valid_q;
  logic        out_first_q;
  logic [47:0] out_data_q;

  // read-modify-write, the first emission starts from zero
  assign write = voxel_valid & ~voxel_last;
  assign write_address = voxel_address;
  assign write_i = (voxel_first ? 32'd0 : stored_i) + increment_i;
  assign write_q = (voxel_first ? 32'd0 : stored_q) + increment_q;

  // the write-data launch flops of the accumulator macros double as the sum register of the
  // output, which on the last emission already holds the rounding constant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      output_q <= 1'b0;
      output_first_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
    end else begin
      pending_q <= voxel_valid;
      output_q <= voxel_valid & voxel_last;
      output_first_q <= voxel_valid & voxel_last & (voxel_address == 9'd0);
      out_valid_q <= output_q;
      out_first_q <= output_first_q;
    end
  end

  always_ff @(posedge clk) begin
    if (output_q) begin
      out_data_q <= {launched_q[31:8], launched_i[31:8]};
    end
  end

  assign out_valid = out_valid_q;
  assign out_first = out_first_q;
  assign out_data = out_data_q;
  assign busy = pending_q | out_valid_q;

endmodule
