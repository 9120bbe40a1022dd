module mce_kernel_buffer
  import mce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   write_valid,
  input  logic                   write_flush,
  input  logic                   write_kernel_end,
  input  logic [31:0]            write_voxel,

  input  logic                   start,
  input  logic                   start_first,
  input  logic                   start_last,
  input  logic                   start_bypass,
  input  logic [INDEX_BITS-1:0]  start_index,

  output logic                   read_valid,
  output logic                   read_first,
  output logic [8:0]             read_address,

  output logic                   out_valid,
  output logic                   out_first,
  output logic                   out_last,
  output logic                   out_bypass,
  output logic [8:0]             out_address,
  output logic [31:0]            out_voxel,

  output logic                   empty
);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(BUFFER_DEPTH - 1)) begin
      advance = '0;
    end else begin
      advance = pointer + 1'b1;
    end
  endfunction

  logic [31:0]             entry [BUFFER_DEPTH];
  logic [BUFFER_DEPTH-1:0] entry_enable;
  logic [BUFFER_DEPTH-1:0] entry_clock;

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] commit_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [KERNEL_BITS-1:0]  open_count_q;
  logic [POINTER_BITS-1:0] count_q;
  logic [POINTER_BITS-1:0] write_slot;
  logic [POINTER_BITS-1:0] count_next;
  logic [POINTER_BITS-1:0] dropped;

  logic                    draining_q;
  logic [KERNEL_BITS-1:0]  offset_q;
  logic                    drain_first_q;
  logic                    drain_last_q;
  logic                    drain_bypass_q;
  logic [INDEX_BITS-1:0]   drain_index_q;
  logic [KERNEL_BITS-1:0]  read_offset;
  logic [INDEX_BITS-1:0]   read_index;
  logic                    read_last;
  logic                    read_bypass;

  logic                    out_valid_q;
  logic                    out_first_q;
  logic                    out_last_q;
  logic                    out_bypass_q;
  logic [8:0]              out_address_q;
  logic [31:0]             out_voxel_q;

  // write side, a flush drops the open kernel and a voxel with it starts the next one
  assign write_slot = write_flush ? commit_pointer_q : write_pointer_q;
  assign dropped = write_flush ? POINTER_BITS'(open_count_q) : '0;
  assign count_next = count_q + POINTER_BITS'(write_valid) - POINTER_BITS'(read_valid) - dropped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      commit_pointer_q <= '0;
      open_count_q <= '0;
      count_q <= '0;
    end else begin
      assert (count_next <= POINTER_BITS'(BUFFER_DEPTH));
      count_q <= count_next;
      if (write_valid) begin
        write_pointer_q <= advance(write_slot);
      end else begin
        write_pointer_q <= write_slot;
      end
      if (write_valid & write_kernel_end) begin
        assert (open_count_q == KERNEL_BITS'(KERNEL_LENGTH - 1));
        commit_pointer_q <= advance(write_slot);
        open_count_q <= '0;
      end else if (write_valid) begin
        open_count_q <= (write_flush ? '0 : open_count_q) + 1'b1;
      end else if (write_flush) begin
        open_count_q <= '0;
      end
    end
  end

  // entries, each behind its own clock gate
  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_entry
    assign entry_enable[slot] = write_valid & (write_slot == POINTER_BITS'(slot));

    mce_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_enable[slot]),
      .test_enable(scan_en),
      .gclk(entry_clock[slot])
    );

    logic [31:0] word_q;

    always_ff @(posedge entry_clock[slot]) begin
      word_q <= write_voxel;
    end

    assign entry[slot] = word_q;
  end

  // drain, one voxel a cycle for a whole kernel
  assign read_valid = start | draining_q;
  assign read_offset = start ? '0 : offset_q;
  assign read_first = start ? start_first : drain_first_q;
  assign read_last = start ? start_last : drain_last_q;
  assign read_bypass = start ? start_bypass : drain_bypass_q;
  assign read_index = start ? start_index : drain_index_q;
  assign read_address = {read_index, read_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer_q <= '0;
      draining_q <= 1'b0;
      offset_q <= '0;
      drain_first_q <= 1'b0;
      drain_last_q <= 1'b0;
      drain_bypass_q <= 1'b0;
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
      out_last_q <= 1'b0;
      out_bypass_q <= 1'b0;
    end else begin
      assert (!(start && draining_q));
      assert (!(start && (count_q < POINTER_BITS'(KERNEL_LENGTH))));
      out_valid_q <= read_valid;
      if (read_valid) begin
        read_pointer_q <= advance(read_pointer_q);
        draining_q <= read_offset != KERNEL_BITS'(KERNEL_LENGTH - 1);
        offset_q <= read_offset + 1'b1;
        out_first_q <= read_first;
        out_last_q <= read_last;
        out_bypass_q <= read_bypass;
      end
      if (start) begin
        drain_first_q <= start_first;
        drain_last_q <= start_last;
        drain_bypass_q <= start_bypass;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drain_index_q <= start_index;
    end
    if (read_valid) begin
      out_address_q <= read_address;
      out_voxel_q <= entry[read_pointer_q];
    end
  end

  assign out_valid = out_valid_q;
  assign out_first = out_first_q;
  assign out_last = out_last_q;
  assign out_bypass = out_bypass_q;
  assign out_address = out_address_q;
  assign out_voxel = out_voxel_q;
  assign empty = count_q == '0;

endmodule
