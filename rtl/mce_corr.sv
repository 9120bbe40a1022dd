module mce_corr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               voxel_valid,
  input  logic               kernel_start,
  input  logic               kernel_end,
  input  logic        [31:0] voxel,
  input  logic        [31:0] reference,
  output logic               sum_valid,
  output logic signed [37:0] sum_real,
  output logic signed [37:0] sum_imag
);

  logic signed [15:0] voxel_i;
  logic signed [15:0] voxel_q;
  logic signed [8:0]  reference_i_low;
  logic signed [7:0]  reference_i_high;
  logic signed [8:0]  reference_q_low;
  logic signed [7:0]  reference_q_high;

  logic signed [25:0] real_low_q;
  logic signed [24:0] real_high_q;
  logic signed [25:0] imag_low_q;
  logic signed [24:0] imag_high_q;
  logic               product_valid_q;
  logic               product_start_q;
  logic               product_end_q;
  logic               sum_valid_q;

  logic signed [37:0] real_term;
  logic signed [37:0] imag_term;
  logic signed [37:0] real_base;
  logic signed [37:0] imag_base;

  assign voxel_i = signed'(voxel[15:0]);
  assign voxel_q = signed'(voxel[31:16]);

  // the reference is split into an unsigned low byte and a signed high byte, so that
  // each of the two stages holds about half of the multiplier tree
  assign reference_i_low = signed'({1'b0, reference[7:0]});
  assign reference_i_high = signed'(reference[15:8]);
  assign reference_q_low = signed'({1'b0, reference[23:16]});
  assign reference_q_high = signed'(reference[31:24]);

  // products, re = xi*ri + xq*rq and im = xq*ri - xi*rq
  always_ff @(posedge clk) begin
    real_low_q <= 26'(voxel_i * reference_i_low) + 26'(voxel_q * reference_q_low);
    real_high_q <= 25'(voxel_i * reference_i_high) + 25'(voxel_q * reference_q_high);
    imag_low_q <= 26'(voxel_q * reference_i_low) - 26'(voxel_i * reference_q_low);
    imag_high_q <= 25'(voxel_q * reference_i_high) - 25'(voxel_i * reference_q_high);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_start_q <= 1'b0;
      product_end_q <= 1'b0;
      sum_valid_q <= 1'b0;
    end else begin
      product_valid_q <= voxel_valid;
      product_start_q <= kernel_start;
      product_end_q <= kernel_end;
      sum_valid_q <= product_valid_q & product_end_q;
    end
  end

  // kernel sums
  assign real_term = 38'(real_low_q) + (38'(real_high_q) <<< 8);
  assign imag_term = 38'(imag_low_q) + (38'(imag_high_q) <<< 8);
  assign real_base = product_start_q ? 38'sd0 : sum_real;
  assign imag_base = product_start_q ? 38'sd0 : sum_imag;

  always_ff @(posedge clk) begin
    if (product_valid_q) begin
      sum_real <= real_base + real_term;
      sum_imag <= imag_base + imag_term;
    end
  end

  assign sum_valid = sum_valid_q;

endmodule
