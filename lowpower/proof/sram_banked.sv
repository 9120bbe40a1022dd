module sram_banked (
  input  logic        clk,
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
    if (watched_bank)
      assume (dut.u_bank1.tracked_address == position[8:1]);
    else
      assume (dut.u_bank0.tracked_address == position[8:1]);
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

  // a read of the watched position returns the last data written three cycles later
  logic [2:0]  check_q = '0;
  logic        check_known_q [3];
  logic [31:0] check_data_q [3];

  always_ff @(posedge clk) begin
    check_q <= {check_q[1], check_q[0] & rst_n, watched_read};
    check_known_q[0] <= stored_known_q;
    check_data_q[0] <= stored_data_q;
    for (int stage = 1; stage < 3; stage++) begin
      check_known_q[stage] <= check_known_q[stage - 1];
      check_data_q[stage] <= check_data_q[stage - 1];
    end
  end

  always_comb begin
    if (check_q[2] & check_known_q[2])
      assert (read_data == check_data_q[2]);
  end

  // every read is launched in the next cycle into its own bank and nothing else enables a bank
  always_comb begin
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

  // the last request's data is on write_data_launched
  always_comb begin
    if (load_q)
      assert (write_data_launched == load_data_q);
  end

  // schedule and buffer
  always_comb begin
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

  // invariants that make the step of the induction hold
  always_comb begin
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

  // reachability
  logic buffer_valid_q;

  always_ff @(posedge clk) begin
    buffer_valid_q <= rst_n & dut.buffer_valid_q;
  end

  always_comb begin
    cover (rst_n & buffer_valid_q & dut.buffer_valid_q);
    cover (rst_n & (pin_write == 2'b11));
    cover (check_q[2] & check_known_q[2]);
    cover (rst_n & watched_pin_write & pending_old_q);
  end

endmodule
