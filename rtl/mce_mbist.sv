module mce_mbist (
  input  logic            clk,
  input  logic            reset_n,

  input  logic            start,
  input  logic [3:0]      slice_idle,
  input  logic [3:0][2:0] slice_fail,

  output logic            bist_en,
  output logic            bist_read,
  output logic            bist_write,
  output logic            bist_data,
  output logic [8:0]      bist_addr,

  output logic            busy,
  output logic            done,
  output logic [11:0]     fail,
  output logic            slices_idle
);

  typedef enum logic [2:0] {
    IDLE,
    FLUSH,
    WAIT_IDLE,
    GUARD_ON,
    RUN,
    GUARD_OFF,
    DRAIN
  } state_t;

  // flush reaches the slices and idle comes back within 8 cycles
  localparam logic [2:0] FLUSH_WAIT = 3'd7;
  localparam logic [2:0] GUARD_WAIT = 3'd1;
  // the last read is compared and its fail bit registered within 8 cycles of bist_en falling
  localparam logic [2:0] DRAIN_WAIT = 3'd7;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  state_t      state_q;
  logic [2:0]  wait_q;
  logic        start_sample_q;
  logic        start_previous_q;
  logic        slices_idle_q;
  logic [11:0] slice_fail_q;
  logic        busy_q;
  logic        done_q;
  logic [11:0] fail_q;

  logic        bist_en_q;
  logic        bist_read_q;
  logic        bist_write_q;
  logic        bist_data_q;
  logic [8:0]  bist_addr_q;
  logic [2:0]  element_q;

  logic        start_edge;
  logic        wait_over;
  logic        descending;
  logic        next_descending;
  logic        paired;
  logic        address_end;
  logic        step_address;
  logic        element_end;
  logic        run_end;
  logic        read_value;

  // start arrives from axi_clk and lasts two cycles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_sample_q <= 1'b0;
      start_previous_q <= 1'b0;
    end else begin
      start_sample_q <= start;
      start_previous_q <= start_sample_q;
    end
  end

  assign start_edge = start_sample_q & ~start_previous_q;

  // slice status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slices_idle_q <= 1'b0;
      slice_fail_q <= 12'd0;
    end else begin
      slices_idle_q <= &slice_idle;
      slice_fail_q <= slice_fail;
    end
  end

  // March C- sequence
  assign descending = (element_q == 3'd3) | (element_q == 3'd4);
  assign next_descending = (element_q == 3'd2) | (element_q == 3'd3);
  assign paired = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign address_end = bist_addr_q == (descending ? 9'd0 : 9'd511);
  assign step_address = ~paired | bist_write_q;
  assign element_end = step_address & address_end;
  assign run_end = element_end & (element_q == LAST_ELEMENT);
  assign read_value = (element_q != 3'd0) & ~element_q[0];
  assign wait_over = wait_q == 3'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      wait_q <= 3'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_edge) begin
            state_q <= FLUSH;
            wait_q <= FLUSH_WAIT;
          end
        end
        FLUSH: begin
          if (wait_over) begin
            state_q <= WAIT_IDLE;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end
        WAIT_IDLE: begin
          if (slices_idle_q) begin
            state_q <= GUARD_ON;
            wait_q <= GUARD_WAIT;
          end
        end
        GUARD_ON: begin
          if (wait_over) begin
            state_q <= RUN;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end
        RUN: begin
          if (run_end) begin
            state_q <= GUARD_OFF;
            wait_q <= GUARD_WAIT;
          end
        end
        GUARD_OFF: begin
          if (wait_over) begin
            state_q <= DRAIN;
            wait_q <= DRAIN_WAIT;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end
        DRAIN: begin
          if (wait_over) begin
            state_q <= IDLE;
          end else begin
            wait_q <= wait_q - 3'd1;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // bist_en_q is held at 1 by case analysis in the mbist mode, so keep its name
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_en_q <= 1'b0;
    end else if ((state_q == WAIT_IDLE) & slices_idle_q) begin
      bist_en_q <= 1'b1;
    end else if ((state_q == GUARD_OFF) & wait_over) begin
      bist_en_q <= 1'b0;
    end
  end

  // the operation registers hold the operation on the bus in this cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      element_q <= 3'd0;
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_data_q <= 1'b0;
      bist_addr_q <= 9'd0;
    end else if ((state_q == GUARD_ON) & wait_over) begin
      element_q <= 3'd0;
      bist_read_q <= 1'b0;
      bist_write_q <= 1'b1;
      bist_data_q <= 1'b0;
      bist_addr_q <= 9'd0;
    end else if (state_q == RUN) begin
      if (run_end) begin
        bist_read_q <= 1'b0;
        bist_write_q <= 1'b0;
      end else if (element_end) begin
        element_q <= element_q + 3'd1;
        bist_read_q <= 1'b1;
        bist_write_q <= 1'b0;
        bist_data_q <= element_q[0];
        bist_addr_q <= next_descending ? 9'd511 : 9'd0;
      end else if (step_address) begin
        bist_read_q <= element_q != 3'd0;
        bist_write_q <= element_q == 3'd0;
        bist_data_q <= read_value;
        bist_addr_q <= descending ? bist_addr_q - 9'd1 : bist_addr_q + 9'd1;
      end else begin
        bist_read_q <= 1'b0;
        bist_write_q <= 1'b1;
        bist_data_q <= ~bist_data_q;
      end
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 12'd0;
    end else if ((state_q == IDLE) & start_edge) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      fail_q <= 12'd0;
    end else if ((state_q == DRAIN) & wait_over) begin
      busy_q <= 1'b0;
      done_q <= 1'b1;
      fail_q <= slice_fail_q;
    end
  end

  assign bist_en = bist_en_q;
  assign bist_read = bist_read_q;
  assign bist_write = bist_write_q;
  assign bist_data = bist_data_q;
  assign bist_addr = bist_addr_q;
  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;
  assign slices_idle = slices_idle_q;

endmodule
