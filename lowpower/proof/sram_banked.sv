module sram_banked #(
  parameter int STEPS = 2
) (
  input  logic        global_clock,
  input  logic        rst_n,
  input  logic        read,
  input  logic [8:0]  read_address,
  input  logic        write,
  input  logic        capture,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  logic [31:0] read_data;
  logic [31:0] write_data_launched;
  logic        buffer_empty;

  // STEPS is the number of solver steps in a clock cycle. With two, clk toggles every step and starts low, and the
  // gated flops see the edges of their own clock gates. read_slang has no global clocking, so clock_q is clocked by
  // the port global_clock, which the script replaces by the solver's step.
  logic clk;
  logic clock_q = 1'b0;
  logic clock_low;
  logic reset_step_q;

  always_ff @(posedge global_clock) begin
    clock_q <= !clock_q;
    reset_step_q <= rst_n;
  end

  assign clk = (STEPS == 1) ? global_clock : clock_q;
  assign clock_low = (STEPS == 1) | !clock_q;

  // Every check and request rule applies in the clock's low step, before the rising edge that samples it. Requests
  // are free while the clock is high, so only the gates' latches keep them off the gated flops, but rst_n holds
  // through the cycle as it does behind its synchronizer.
  always_comb begin
    if ((STEPS == 2) & clk)
      assume (rst_n == reset_step_q);
  end

  mce_sram_banked dut (
    .clk(clk),
    .rst_n(rst_n),
    .read(read),
    .read_address(read_address),
    .read_data(read_data),
    .write(write),
    .capture(capture),
    .write_address(write_address),
    .write_data(write_data),
    .write_data_launched(write_data_launched),
    .buffer_empty(buffer_empty),
    .bist_en(1'b0),
    .bist_read(1'b0),
    .bist_write(1'b0),
    .bist_data(1'b0),
    .bist_addr(8'd0),
    .bist_fail(),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // bank pins
  logic [1:0]       pin_enable;
  logic [1:0]       pin_write;
  logic [1:0]       pin_read;
  logic [1:0][7:0]  pin_address;
  logic [1:0][31:0] pin_data;

  assign pin_enable = {dut.u_bank1.A_MEN & ~dut.u_bank1.A_BIST_EN, dut.u_bank0.A_MEN & ~dut.u_bank0.A_BIST_EN};
  assign pin_write = pin_enable & {dut.u_bank1.A_WEN, dut.u_bank0.A_WEN};
  assign pin_read = pin_enable & {dut.u_bank1.A_REN, dut.u_bank0.A_REN};
  assign pin_address = {dut.u_bank1.A_ADDR, dut.u_bank0.A_ADDR};
  assign pin_data = {dut.u_bank1.A_DIN, dut.u_bank0.A_DIN};

  // position under watch, which keeps its first value
  logic [8:0] position;
  logic       watched_bank;

  always_ff @(posedge clk) begin
    position <= position;
  end

  assign watched_bank = position[0];

  always_comb begin
    if (clock_low) begin
      if (watched_bank)
        assume (dut.u_bank1.tracked_address == position[8:1]);
      else
        assume (dut.u_bank0.tracked_address == position[8:1]);
    end
  end

  // requests the wrapper accepts
  logic read_request;
  logic write_request;
  logic load_request;
  logic watched_write;
  logic watched_read;
  logic watched_pin_write;

  assign read_request = rst_n & read;
  assign write_request = rst_n & write;
  assign load_request = rst_n & (write | capture);
  assign watched_write = write_request & (write_address == position);
  assign watched_read = read_request & (read_address == position);
  assign watched_pin_write = pin_write[watched_bank] & (pin_address[watched_bank] == position[8:1]);

  // request history
  logic        initial_cycle = 1'b1;
  logic        read_q = 1'b0;
  logic [8:0]  read_address_q;
  logic        load_q = 1'b0;
  logic        accepted_load_q = 1'b0;
  logic        load_bank_q;
  logic [31:0] load_data_q;
  logic [1:0]  written_q = '0;
  logic [8:0]  written_address_q [2];

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
    read_q <= read_request;
    read_address_q <= read_address;
    load_q <= write | capture;
    accepted_load_q <= load_request;
    load_bank_q <= write_address[0];
    load_data_q <= write_data;
    written_q <= {written_q[0], write_request};
    written_address_q[0] <= write_address;
    written_address_q[1] <= written_address_q[0];
  end

  // request rules of the slice
  always_comb begin
    if (clock_low) begin
      if (initial_cycle)
        assume (!rst_n);

      assume (!(write & capture));

      if (read_request & read_q)
        assume (read_address[0] != read_address_q[0]);

      if (load_request & accepted_load_q)
        assume (write_address[0] != load_bank_q);

      if (read_request) begin
        assume (!(write_request & (write_address == read_address)));
        assume (!(written_q[0] & (written_address_q[0] == read_address)));
        assume (!(written_q[1] & (written_address_q[1] == read_address)));
      end
    end
  end

  // every write of the watched position reaches its bank's pins within two cycles, in order, with its data
  logic        pending_q = 1'b0;
  logic        pending_old_q;
  logic [31:0] pending_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (watched_write) begin
      pending_q <= 1'b1;
      pending_old_q <= 1'b0;
      pending_data_q <= write_data;
    end else if (watched_pin_write) begin
      pending_q <= 1'b0;
    end else begin
      pending_old_q <= 1'b1;
    end
  end

  always_comb begin
    if (clock_low) begin
      if (rst_n) begin
        if (watched_pin_write) begin
          assert (pending_q);
          assert (pin_data[watched_bank] == pending_data_q);
        end
        if (pending_q & pending_old_q)
          assert (watched_pin_write);
        if (watched_write & pending_q)
          assert (watched_pin_write);
      end
    end
  end

  // last data written to the watched position, unknown after a reset that may have cut its write
  logic        stored_known_q = 1'b0;
  logic [31:0] stored_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (pending_q)
        stored_known_q <= 1'b0;
    end else if (watched_write) begin
      stored_known_q <= 1'b1;
      stored_data_q <= write_data;
    end
  end

  // A read of the watched position returns the last data written three cycles later. A reset in the cycle after the
  // request stops the launch, and a reset in the cycle after that stops the capture, because read_wait_q opens the
  // capture gate and has a reset.
  logic [2:0]  check_q = '0;
  logic        check_known_q [3];
  logic [31:0] check_data_q [3];

  always_ff @(posedge clk) begin
    check_q <= {check_q[1] & rst_n, check_q[0] & rst_n, watched_read};
    check_known_q[0] <= stored_known_q;
    check_data_q[0] <= stored_data_q;
    for (int stage = 1; stage < 3; stage++) begin
      check_known_q[stage] <= check_known_q[stage - 1];
      check_data_q[stage] <= check_data_q[stage - 1];
    end
  end

  always_comb begin
    if (clock_low) begin
      if (check_q[2] & check_known_q[2])
        assert (read_data == check_data_q[2]);
    end
  end

  // every read is launched in the next cycle into its own bank and nothing else enables a bank
  always_comb begin
    if (clock_low) begin
      if (rst_n) begin
        for (int bank = 0; bank < 2; bank++) begin
          if (read_q & (read_address_q[0] == bank[0])) begin
            assert (pin_read[bank] & ~pin_write[bank]);
            assert (pin_address[bank] == read_address_q[8:1]);
          end else begin
            assert (!pin_read[bank]);
          end
          if (pin_enable[bank])
            assert (pin_read[bank] | pin_write[bank]);
        end
      end
    end
  end

  // the last request's data is on write_data_launched
  always_comb begin
    if (clock_low) begin
      if (load_q)
        assert (write_data_launched == load_data_q);
    end
  end

  // schedule and buffer
  always_comb begin
    if (clock_low) begin
      if (rst_n) begin
        for (int bank = 0; bank < 2; bank++) begin
          assert (!(dut.read_bank[bank] & dut.drain_bank[bank]));
          assert (!(dut.read_bank[bank] & dut.direct_bank[bank]));
          assert (!(dut.drain_bank[bank] & dut.direct_bank[bank]));
        end
        assert (!(dut.buffer_enter & dut.buffer_valid_q & ~|dut.drain_bank));
        if (dut.buffer_valid_q) begin
          assert (|dut.drain_bank);
          if (read)
            assert (read_address != {dut.buffer_address_q, dut.buffer_bank_q});
        end
        assert (buffer_empty == !dut.buffer_valid_q);
      end
    end
  end

  // invariants that make the step of the induction hold
  always_comb begin
    if (clock_low) begin
      if (pending_q) begin
        assert (stored_known_q && (stored_data_q == pending_data_q));
        assert (dut.data_q[watched_bank] == pending_data_q);
        if (rst_n & !pending_old_q)
          assert ((dut.memory_enable_q[watched_bank] & dut.write_enable_q[watched_bank]
                   & (dut.address_q[watched_bank] == position[8:1]))
                  | (dut.buffer_valid_q & (dut.buffer_bank_q == watched_bank)
                     & (dut.buffer_address_q == position[8:1])));
      end else if (stored_known_q) begin
        assert ((watched_bank ? dut.u_bank1.tracked_word : dut.u_bank0.tracked_word) == stored_data_q);
      end

      if (rst_n & dut.buffer_valid_q) begin
        assert (read_q && (read_address_q[0] == dut.buffer_bank_q));
        assert (written_q[0] && (written_address_q[0] == {dut.buffer_address_q, dut.buffer_bank_q}));
      end

      if (check_q[0] & check_known_q[0])
        assert (!pending_q && stored_known_q && (stored_data_q == check_data_q[0]));
      if (check_q[1] & check_known_q[1]) begin
        assert ((watched_bank ? dut.u_bank1.dout_q : dut.u_bank0.dout_q) == check_data_q[1]);
        assert (dut.select_wait_q == watched_bank);
      end
      if (check_q[2] & check_known_q[2]) begin
        assert (dut.capture_q[watched_bank] == check_data_q[2]);
        assert (dut.select_q == watched_bank);
      end
    end
  end

  // Gated flops against flops with an enable. A bank's write-data register loads on every request in its bank, and
  // its capture flops load in the cycle after a read is on its pins. Only one bit of each word is compared, at an
  // index that the solver picks, to keep the state small.
  logic [4:0] bit_index;
  logic [1:0] settled_q = '0;
  logic       write_bit_q;
  logic [1:0] data_bit_q;
  logic [1:0] dout_bit_q;
  logic [1:0] capture_bit_q;
  logic [1:0] pin_read_q;
  logic [1:0] capture_expected_q;

  always_ff @(posedge clk) begin
    bit_index <= bit_index;
    settled_q <= {settled_q[0], 1'b1};
    write_bit_q <= write_data[bit_index];
    for (int bank = 0; bank < 2; bank++) begin
      data_bit_q[bank] <= dut.data_q[bank][bit_index];
      dout_bit_q[bank] <= dut.dout[bank][bit_index];
      capture_bit_q[bank] <= dut.capture_q[bank][bit_index];
    end
    pin_read_q <= pin_read;
    capture_expected_q <= pin_read_q & {2{rst_n}};
  end

  always_comb begin
    if (clock_low) begin
      for (int bank = 0; bank < 2; bank++) begin
        if (settled_q[0])
          assert (dut.data_q[bank][bit_index]
                  == ((load_q & (load_bank_q == bank[0])) ? write_bit_q : data_bit_q[bank]));
        if (settled_q[1])
          assert (dut.capture_q[bank][bit_index]
                  == (capture_expected_q[bank] ? dout_bit_q[bank] : capture_bit_q[bank]));
      end
    end
  end

  // reachability
  logic buffer_valid_q;

  always_ff @(posedge clk) begin
    buffer_valid_q <= rst_n & dut.buffer_valid_q;
  end

  always_comb begin
    if (clock_low) begin
      cover (rst_n & buffer_valid_q & dut.buffer_valid_q);
      cover (rst_n & (pin_write == 2'b11));
      cover (check_q[2] & check_known_q[2]);
      cover (rst_n & watched_pin_write & pending_old_q);
    end

    for (int bank = 0; bank < 2; bank++) begin
      cover (rst_n & dut.data_clock[bank]);
      cover (rst_n & dut.capture_clock[bank]);
      if (clock_low)
        cover (rst_n & settled_q[1] & capture_expected_q[1 - bank] & !capture_expected_q[bank]
               & (dout_bit_q[bank] != capture_bit_q[bank]) & (dut.capture_q[bank][bit_index] == capture_bit_q[bank]));
    end
  end

endmodule
