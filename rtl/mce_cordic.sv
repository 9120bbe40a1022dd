module mce_cordic
  import mce_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic signed [37:0]    sum_real,
  input  logic signed [37:0]    sum_imag,
  input  logic                  start_first,
  input  logic                  start_last,
  input  logic [INDEX_BITS-1:0] start_index,

  output logic                  done,
  output logic [15:0]           angle,
  output logic                  zero,
  output logic                  done_first,
  output logic                  done_last,
  output logic [INDEX_BITS-1:0] done_index
);

  // a core is busy for 13 cycles, so a kernel length of 8 needs two taking turns
  localparam int CORES = (KERNEL_LENGTH == 8) ? 2 : 1;

  function automatic logic [15:0] arctangent(input logic [3:0] index);
    case (index)
      4'd1: arctangent = 16'd4836;
      4'd2: arctangent = 16'd2555;
      4'd3: arctangent = 16'd1297;
      4'd4: arctangent = 16'd651;
      4'd5: arctangent = 16'd326;
      4'd6: arctangent = 16'd163;
      4'd7: arctangent = 16'd81;
      4'd8: arctangent = 16'd41;
      4'd9: arctangent = 16'd20;
      4'd10: arctangent = 16'd10;
      4'd11: arctangent = 16'd5;
      4'd12: arctangent = 16'd3;
      default: arctangent = 16'd1;
    endcase
  endfunction

  function automatic logic [2:0] highest_bit(input logic [7:0] bits);
    highest_bit = 3'd0;
    for (int position = 1; position < 8; position++) begin
      if (bits[position]) begin
        highest_bit = 3'(position);
      end
    end
  endfunction

  logic [36:15]            sign_change;
  logic [7:0]              window;
  logic signed [22:0]      coarse_real;
  logic signed [22:0]      coarse_imag;
  logic                    zero_sum;

  logic                    scale_valid_q;
  logic                    scale_zero_q;
  logic                    scale_first_q;
  logic                    scale_last_q;
  logic [INDEX_BITS-1:0]   scale_index_q;
  logic [2:0]              fine_q;
  logic signed [22:0]      coarse_real_q;
  logic signed [22:0]      coarse_imag_q;

  logic signed [15:0]      scaled_real;
  logic signed [15:0]      scaled_imag;
  logic                    flip;
  logic                    upward;
  logic signed [17:0]      plus;
  logic signed [17:0]      minus;
  logic signed [17:0]      plus_negated;
  logic signed [17:0]      minus_negated;
  logic signed [17:0]      first_x;
  logic signed [17:0]      first_y;
  logic [15:0]             first_z;

  logic [CORES-1:0]        load;
  logic [CORES-1:0]        core_done;
  logic [15:0]             core_angle [CORES];
  logic [CORES-1:0]        core_zero;
  logic [CORES-1:0]        core_first;
  logic [CORES-1:0]        core_last;
  logic [INDEX_BITS-1:0]   core_index [CORES];

  // zero test and scaling shift
  assign zero_sum = ((&sum_real[37:8]) | ~(|sum_real[37:8])) & ((&sum_imag[37:8]) | ~(|sum_imag[37:8]));

  // bit k of sign_change is set where bits k+1 and k of either sum differ. the shift is the
  // highest such k above 14, less 14, and its part in steps of 8 comes from two or-groups
  // well ahead of the rest.
  assign sign_change = (sum_real[37:16] ^ sum_real[36:15]) | (sum_imag[37:16] ^ sum_imag[36:15]);

  always_comb begin
    if (|sign_change[36:30]) begin
      window = {1'b0, sign_change[36:30]};
      coarse_real = {sum_real[37], sum_real[37:16]};
      coarse_imag = {sum_imag[37], sum_imag[37:16]};
    end else if (|sign_change[29:22]) begin
      window = sign_change[29:22];
      coarse_real = sum_real[30:8];
      coarse_imag = sum_imag[30:8];
    end else begin
      window = {sign_change[21:15], 1'b0};
      coarse_real = sum_real[22:0];
      coarse_imag = sum_imag[22:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fine_q <= highest_bit(window);
      coarse_real_q <= coarse_real;
      coarse_imag_q <= coarse_imag;
      scale_index_q <= start_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid_q <= 1'b0;
      scale_zero_q <= 1'b0;
      scale_first_q <= 1'b0;
      scale_last_q <= 1'b0;
    end else begin
      scale_valid_q <= start;
      if (start) begin
        scale_zero_q <= zero_sum;
        scale_first_q <= start_first;
        scale_last_q <= start_last;
      end
    end
  end

  // pre-rotation into the right half plane and the first iteration together. with the
  // flip f and the direction d, X = 16 f (x + d y) and Y = 16 f (y - d x), so both come
  // from the four values +-(x + y) and +-(x - y), each one adder deep.
  assign scaled_real = coarse_real_q[5'(fine_q) +: 16];
  assign scaled_imag = coarse_imag_q[5'(fine_q) +: 16];
  assign flip = scaled_real[15];
  assign upward = flip ? (scaled_imag[15] | (scaled_imag == 16'sd0)) : ~scaled_imag[15];
  assign plus = 18'(scaled_real) + 18'(scaled_imag);
  assign minus = 18'(scaled_real) - 18'(scaled_imag);
  assign plus_negated = -18'(scaled_real) - 18'(scaled_imag);
  assign minus_negated = 18'(scaled_imag) - 18'(scaled_real);

  always_comb begin
    case ({flip, upward})
      2'b01: begin
        first_x = plus;
        first_y = minus_negated;
        first_z = 16'd8192;
      end
      2'b00: begin
        first_x = minus;
        first_y = plus;
        first_z = 16'd57344;
      end
      2'b11: begin
        first_x = plus_negated;
        first_y = minus;
        first_z = 16'd40960;
      end
      default: begin
        first_x = minus_negated;
        first_y = plus_negated;
        first_z = 16'd24576;
      end
    endcase
  end

  // vectoring iterations 1 to 13, one a cycle
  if (CORES == 1) begin : g_one_core
    assign load[0] = scale_valid_q;
  end else begin : g_two_cores
    logic turn_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turn_q <= 1'b0;
      end else if (scale_valid_q) begin
        turn_q <= ~turn_q;
      end
    end

    assign load[0] = scale_valid_q & ~turn_q;
    assign load[1] = scale_valid_q & turn_q;
  end

  for (genvar core = 0; core < CORES; core++) begin : g_core
    logic signed [21:0]    x_q;
    logic signed [21:0]    y_q;
    logic [15:0]           z_q;
    logic [3:0]            step_q;
    logic                  running_q;
    logic                  done_q;
    logic                  zero_q;
    logic                  first_q;
    logic                  last_q;
    logic [INDEX_BITS-1:0] index_q;
    logic signed [21:0]    x_shifted;
    logic signed [21:0]    y_shifted;

    assign x_shifted = x_q >>> step_q;
    assign y_shifted = y_q >>> step_q;

    always_ff @(posedge clk) begin
      if (load[core]) begin
        x_q <= 22'(first_x) <<< 4;
        y_q <= 22'(first_y) <<< 4;
        z_q <= first_z;
        index_q <= scale_index_q;
      end else if (running_q) begin
        if (y_q[21]) begin
          x_q <= x_q - y_shifted;
          y_q <= y_q + x_shifted;
          z_q <= z_q - arctangent(step_q);
        end else begin
          x_q <= x_q + y_shifted;
          y_q <= y_q - x_shifted;
          z_q <= z_q + arctangent(step_q);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step_q <= 4'd0;
        running_q <= 1'b0;
        done_q <= 1'b0;
        zero_q <= 1'b0;
        first_q <= 1'b0;
        last_q <= 1'b0;
      end else begin
        assert (!(load[core] && running_q));
        done_q <= running_q & (step_q == 4'd13);
        if (load[core]) begin
          step_q <= 4'd1;
          running_q <= 1'b1;
          zero_q <= scale_zero_q;
          first_q <= scale_first_q;
          last_q <= scale_last_q;
        end else if (running_q) begin
          step_q <= step_q + 4'd1;
          running_q <= step_q != 4'd13;
        end
      end
    end

    // iteration 14 moves z by one in the direction of y, and iteration 15 not at all
    assign core_angle[core] = y_q[21] ? z_q - 16'd1 : z_q + 16'd1;
    assign core_done[core] = done_q;
    assign core_zero[core] = zero_q;
    assign core_first[core] = first_q;
    assign core_last[core] = last_q;
    assign core_index[core] = index_q;
  end

  if (CORES == 1) begin : g_one_output
    assign done = core_done[0];
    assign angle = core_angle[0];
    assign zero = core_zero[0];
    assign done_first = core_first[0];
    assign done_last = core_last[0];
    assign done_index = core_index[0];
  end else begin : g_two_outputs
    assign done = |core_done;
    assign angle = core_done[1] ? core_angle[1] : core_angle[0];
    assign zero = core_done[1] ? core_zero[1] : core_zero[0];
    assign done_first = core_done[1] ? core_first[1] : core_first[0];
    assign done_last = core_done[1] ? core_last[1] : core_last[0];
    assign done_index = core_done[1] ? core_index[1] : core_index[0];
  end

endmodule
