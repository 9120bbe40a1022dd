module mce_slice
  import mce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vin_valid,
  input  logic        vin_first,
  input  logic        vin_last,
  input  logic        vin_flush,
  input  logic [8:0]  vin_addr,
  input  logic [31:0] vin_data,
  output logic        vout_valid,
  output logic        vout_first,
  output logic [47:0] vout_data,
  output logic        idle,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic        bist_data,
  input  logic [8:0]  bist_addr,
  output logic [2:0]  bist_fail,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int READ_LATENCY = 3;

  logic                  in_valid_q;
  logic                  in_first_q;
  logic                  in_last_q;
  logic                  in_flush_q;
  logic [8:0]            in_addr_q;
  logic [31:0]           in_data_q;

  logic [READ_LATENCY-1:0] align_valid_q;
  logic [READ_LATENCY-1:0] align_flush_q;
  logic [READ_LATENCY-1:0] align_first_q;
  logic [READ_LATENCY-1:0] align_last_q;
  logic [8:0]            align_addr_q [READ_LATENCY];
  logic [31:0]           align_data_q [READ_LATENCY];

  logic                  voxel_valid;
  logic                  voxel_flush;
  logic [8:0]            voxel_addr;
  logic [31:0]           voxel_data;
  logic                  kernel_start;
  logic                  kernel_end;
  logic                  kernel_first_q;
  logic                  kernel_last_q;
  logic [INDEX_BITS-1:0] kernel_index_q;

  logic [31:0]           reference_read;
  logic                  sum_valid;
  logic signed [37:0]    sum_real;
  logic signed [37:0]    sum_imag;

  logic                  angle_done;
  logic [15:0]           angle;
  logic                  angle_zero;
  logic                  angle_first;
  logic                  angle_last;
  logic [INDEX_BITS-1:0] angle_index;
  logic                  coefficient_first_q;
  logic                  coefficient_last_q;
  logic                  coefficient_bypass_q;
  logic [INDEX_BITS-1:0] coefficient_index_q;

  logic                  coefficient_done;
  logic signed [11:0]    cosine;
  logic signed [11:0]    sine;

  logic                  read_valid;
  logic                  read_first;
  logic [8:0]            read_address;
  logic                  drain_valid;
  logic                  drain_first;
  logic                  drain_last;
  logic                  drain_bypass;
  logic [8:0]            drain_address;
  logic [31:0]           drain_voxel;
  logic                  buffer_empty;

  logic                  rotated_valid;
  logic                  rotated_first;
  logic                  rotated_last;
  logic [8:0]            rotated_address;
  logic [31:0]           new_reference;
  logic signed [31:0]    increment_i;
  logic signed [31:0]    increment_q;
  logic                  rotator_busy;

  logic [31:0]           stored_i;
  logic [31:0]           stored_q;
  logic                  sum_write;
  logic [8:0]            sum_address;
  logic [31:0]           sum_i;
  logic [31:0]           sum_q;
  logic [31:0]           launched_i;
  logic [31:0]           launched_q;
  logic                  accumulator_busy;

  logic                  bist_en_q;
  logic                  bist_read_q;
  logic                  bist_write_q;
  logic                  bist_data_q;
  logic [8:0]            bist_addr_q;
  logic [2:0]            collar_fail;
  logic [2:0]            bist_fail_q;
  logic                  idle_q;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
      in_last_q <= 1'b0;
      in_flush_q <= 1'b0;
    end else begin
      in_valid_q <= vin_valid;
      in_first_q <= vin_first;
      in_last_q <= vin_last;
      in_flush_q <= vin_flush;
    end
  end

  always_ff @(posedge clk) begin
    in_addr_q <= vin_addr;
    in_data_q <= vin_data;
  end

  // reference read, skipped on the first emission, which has no reference
  mce_sram_2p u_ref (
    .clk(clk),
    .rst_n(rst_n),
    .read(in_valid_q & ~in_first_q),
    .read_address(in_addr_q),
    .read_data(reference_read),
    .write(rotated_valid & ~rotated_last),
    .write_address(rotated_address),
    .write_data(new_reference),
    .write_data_launched(),
    .bist_en(bist_en_q),
    .bist_read(bist_read_q),
    .bist_write(bist_write_q),
    .bist_data(bist_data_q),
    .bist_addr(bist_addr_q),
    .bist_fail(collar_fail[0]),
    .test_mode(test_mode)
  );

  // voxels wait for their reference
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid_q <= '0;
      align_flush_q <= '0;
      align_first_q <= '0;
      align_last_q <= '0;
    end else begin
      align_valid_q <= {align_valid_q[READ_LATENCY-2:0], in_valid_q};
      align_flush_q <= {align_flush_q[READ_LATENCY-2:0], in_flush_q};
      align_first_q <= {align_first_q[READ_LATENCY-2:0], in_first_q};
      align_last_q <= {align_last_q[READ_LATENCY-2:0], in_last_q};
    end
  end

  always_ff @(posedge clk) begin
    align_addr_q[0] <= in_addr_q;
    align_data_q[0] <= in_data_q;
    for (int stage = 1; stage < READ_LATENCY; stage++) begin
      align_addr_q[stage] <= align_addr_q[stage-1];
      align_data_q[stage] <= align_data_q[stage-1];
    end
  end

  assign voxel_valid = align_valid_q[READ_LATENCY-1];
  assign voxel_flush = align_flush_q[READ_LATENCY-1];
  assign voxel_addr = align_addr_q[READ_LATENCY-1];
  assign voxel_data = align_data_q[READ_LATENCY-1];
  assign kernel_start = voxel_addr[KERNEL_BITS-1:0] == '0;
  assign kernel_end = &voxel_addr[KERNEL_BITS-1:0];

  // kernel flags, held from the kernel's last voxel until the angle unit takes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kernel_first_q <= 1'b0;
      kernel_last_q <= 1'b0;
    end else if (voxel_valid & kernel_end) begin
      kernel_first_q <= align_first_q[READ_LATENCY-1];
      kernel_last_q <= align_last_q[READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    if (voxel_valid & kernel_end) begin
      kernel_index_q <= voxel_addr[8:KERNEL_BITS];
    end
  end

  // correlation, angle, cosine and sine
  mce_corr u_corr (
    .clk(clk),
    .rst_n(rst_n),
    .voxel_valid(voxel_valid),
    .kernel_start(kernel_start),
    .kernel_end(kernel_end),
    .voxel(voxel_data),
    .reference(reference_read),
    .sum_valid(sum_valid),
    .sum_real(sum_real),
    .sum_imag(sum_imag)
  );

  mce_cordic u_cordic (
    .clk(clk),
    .rst_n(rst_n),
    .start(sum_valid),
    .sum_real(sum_real),
    .sum_imag(sum_imag),
    .start_first(kernel_first_q),
    .start_last(kernel_last_q),
    .start_index(kernel_index_q),
    .done(angle_done),
    .angle(angle),
    .zero(angle_zero),
    .done_first(angle_first),
    .done_last(angle_last),
    .done_index(angle_index)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_first_q <= 1'b0;
      coefficient_last_q <= 1'b0;
      coefficient_bypass_q <= 1'b0;
    end else if (angle_done) begin
      coefficient_first_q <= angle_first;
      coefficient_last_q <= angle_last;
      coefficient_bypass_q <= angle_first | angle_zero;
    end
  end

  always_ff @(posedge clk) begin
    if (angle_done) begin
      coefficient_index_q <= angle_index;
    end
  end

  mce_sincos u_sincos (
    .clk(clk),
    .rst_n(rst_n),
    .start(angle_done),
    .angle(angle),
    .done(coefficient_done),
    .cosine(cosine),
    .sine(sine)
  );

  // kernel buffer, drained as the coefficients are written
  mce_kernel_buffer u_kernel_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(voxel_valid),
    .write_flush(voxel_flush),
    .write_kernel_end(kernel_end),
    .write_voxel(voxel_data),
    .start(coefficient_done),
    .start_first(coefficient_first_q),
    .start_last(coefficient_last_q),
    .start_bypass(coefficient_bypass_q),
    .start_index(coefficient_index_q),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_address(read_address),
    .out_valid(drain_valid),
    .out_first(drain_first),
    .out_last(drain_last),
    .out_bypass(drain_bypass),
    .out_address(drain_address),
    .out_voxel(drain_voxel),
    .empty(buffer_empty)
  );

  // rotation, then the new reference and the accumulators
  mce_rotator u_rotator (
    .clk(clk),
    .rst_n(rst_n),
    .voxel_valid(drain_valid),
    .voxel_first(drain_first),
    .voxel_last(drain_last),
    .voxel_bypass(drain_bypass),
    .voxel_address(drain_address),
    .voxel(drain_voxel),
    .cosine(cosine),
    .sine(sine),
    .result_valid(rotated_valid),
    .result_first(rotated_first),
    .result_last(rotated_last),
    .result_address(rotated_address),
    .reference(new_reference),
    .increment_i(increment_i),
    .increment_q(increment_q),
    .busy(rotator_busy)
  );

  // the accumulators are read as the voxel leaves the kernel buffer, so the word arrives
  // with the rotated voxel. the first emission reads nothing.
  mce_sram_2p u_acc_i (
    .clk(clk),
    .rst_n(rst_n),
    .read(read_valid & ~read_first),
    .read_address(read_address),
    .read_data(stored_i),
    .write(sum_write),
    .write_address(sum_address),
    .write_data(sum_i),
    .write_data_launched(launched_i),
    .bist_en(bist_en_q),
    .bist_read(bist_read_q),
    .bist_write(bist_write_q),
    .bist_data(bist_data_q),
    .bist_addr(bist_addr_q),
    .bist_fail(collar_fail[1]),
    .test_mode(test_mode)
  );

  mce_sram_2p u_acc_q (
    .clk(clk),
    .rst_n(rst_n),
    .read(read_valid & ~read_first),
    .read_address(read_address),
    .read_data(stored_q),
    .write(sum_write),
    .write_address(sum_address),
    .write_data(sum_q),
    .write_data_launched(launched_q),
    .bist_en(bist_en_q),
    .bist_read(bist_read_q),
    .bist_write(bist_write_q),
    .bist_data(bist_data_q),
    .bist_addr(bist_addr_q),
    .bist_fail(collar_fail[2]),
    .test_mode(test_mode)
  );

  mce_accumulator u_accumulator (
    .clk(clk),
    .rst_n(rst_n),
    .voxel_valid(rotated_valid),
    .voxel_first(rotated_first),
    .voxel_last(rotated_last),
    .voxel_address(rotated_address),
    .increment_i(increment_i),
    .increment_q(increment_q),
    .stored_i(stored_i),
    .stored_q(stored_q),
    .write(sum_write),
    .write_address(sum_address),
    .write_i(sum_i),
    .write_q(sum_q),
    .launched_i(launched_i),
    .launched_q(launched_q),
    .out_valid(vout_valid),
    .out_first(vout_first),
    .out_data(vout_data),
    .busy(accumulator_busy)
  );

  // bist bus, registered at the spine edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_fail_q <= '0;
    end else begin
      bist_en_q <= bist_en;
      bist_read_q <= bist_read;
      bist_write_q <= bist_write;
      bist_fail_q <= collar_fail;
    end
  end

  always_ff @(posedge clk) begin
    bist_data_q <= bist_data;
    bist_addr_q <= bist_addr;
  end

  assign bist_fail = bist_fail_q;

  // idle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
    end else begin
      idle_q <= ~in_valid_q & ~(|align_valid_q) & buffer_empty & ~drain_valid & ~rotator_busy & ~accumulator_busy;
    end
  end

  assign idle = idle_q;

  // chains are stitched after synthesis
  assign scan_out = 4'd0;

endmodule
