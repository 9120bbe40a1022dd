module mce_rotator (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               voxel_valid,
  input  logic               voxel_first,
  input  logic               voxel_last,
  input  logic               voxel_bypass,
  input  logic        [8:0]  voxel_address,
  input  logic        [31:0] voxel,
  input  logic signed [11:0] cosine,
  input  logic signed [11:0] sine,

  output logic               result_valid,
  output logic               result_first,
  output logic               result_last,
  output logic        [8:0]  result_address,
  output logic        [31:0] reference,
  output logic signed [31:0] increment_i,
  output logic signed [31:0] increment_q,
  output logic               busy
);

  logic signed [15:0] voxel_i;
  logic signed [15:0] voxel_q;
  logic signed [12:0] factor_c;
  logic signed [12:0] factor_s;
  logic signed [7:0]  factor_c_low;
  logic signed [5:0]  factor_c_high;
  logic signed [7:0]  factor_s_low;
  logic signed [5:0]  factor_s_high;

  logic signed [23:0] real_low_q;
  logic signed [21:0] real_high_q;
  logic signed [23:0] imag_low_q;
  logic signed [21:0] imag_high_q;
  logic               product_valid_q;
  logic               product_first_q;
  logic               product_last_q;
  logic [8:0]         product_address_q;

  logic signed [28:0] rotated_i;
  logic signed [28:0] rotated_q;
  logic signed [28:0] increment_round;

  logic               result_valid_q;
  logic               result_first_q;
  logic               result_last_q;
  logic [8:0]         result_address_q;
  logic [31:0]        reference_q;
  logic signed [25:0] increment_i_q;
  logic signed [25:0] increment_q_q;

  function automatic logic [15:0] round_reference(input logic signed [28:0] rotated);
    logic signed [17:0] rounded;
    rounded = 18'((rotated + 29'sd1024) >>> 11);
    if (rounded > 18'sd32767) begin
      round_reference = 16'h7fff;
    end else if (rounded < -18'sd32768) begin
      round_reference = 16'h8000;
    end else begin
      round_reference = rounded[15:0];
    end
  endfunction

  assign voxel_i = signed'(voxel[15:0]);
  assign voxel_q = signed'(voxel[31:16]);

  // a bypassed kernel turns by exactly nothing, with 2048 standing for 1.0
  assign factor_c = voxel_bypass ? 13'sd2048 : 13'(cosine);
  assign factor_s = voxel_bypass ? 13'sd0 : 13'(sine);

  // each coefficient is split into an unsigned low part of 7 bits and a signed high part
  assign factor_c_low = signed'({1'b0, factor_c[6:0]});
  assign factor_c_high = factor_c[12:7];
  assign factor_s_low = signed'({1'b0, factor_s[6:0]});
  assign factor_s_high = factor_s[12:7];

  // wi = vi*c + vq*s and wq = vq*c - vi*s
  always_ff @(posedge clk) begin
    real_low_q <= 24'(voxel_i * factor_c_low) + 24'(voxel_q * factor_s_low);
    real_high_q <= 22'(voxel_i * factor_c_high) + 22'(voxel_q * factor_s_high);
    imag_low_q <= 24'(voxel_q * factor_c_low) - 24'(voxel_i * factor_s_low);
    imag_high_q <= 22'(voxel_q * factor_c_high) - 22'(voxel_i * factor_s_high);
    product_address_q <= voxel_address;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
      result_valid_q <= 1'b0;
      result_first_q <= 1'b0;
      result_last_q <= 1'b0;
    end else begin
      product_valid_q <= voxel_valid;
      product_first_q <= voxel_first;
      product_last_q <= voxel_last;
      result_valid_q <= product_valid_q;
      result_first_q <= product_first_q;
      result_last_q <= product_last_q;
    end
  end

  // new reference and accumulator increment. on the last emission the increment also
  // carries the 128 that rounds the output to 24 bits.
  assign rotated_i = 29'(real_low_q) + (29'(real_high_q) <<< 7);
  assign rotated_q = 29'(imag_low_q) + (29'(imag_high_q) <<< 7);
  assign increment_round = product_last_q ? 29'sd1028 : 29'sd4;

  always_ff @(posedge clk) begin
    reference_q <= {round_reference(rotated_q), round_reference(rotated_i)};
    increment_i_q <= 26'((rotated_i + increment_round) >>> 3);
    increment_q_q <= 26'((rotated_q + increment_round) >>> 3);
    result_address_q <= product_address_q;
  end

  assign result_valid = result_valid_q;
  assign result_first = result_first_q;
  assign result_last = result_last_q;
  assign result_address = result_address_q;
  assign reference = reference_q;
  assign increment_i = 32'(increment_i_q);
  assign increment_q = 32'(increment_q_q);
  assign busy = product_valid_q | result_valid_q;

endmodule
