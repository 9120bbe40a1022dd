package bank_check_pkg;
  int reads [12];
  int writes [12];
  int waits [12];
  int errors = 0;
endpackage

// request and bank pin checks of one banked memory wrapper. a request in cycle t reaches the bank pins
// in cycle t + 1, or t + 2 for a write that waits in the buffer.
module mce_bank_check #(
    parameter int    INDEX = 0,
    parameter string NAME = ""
) (
    input int          bench_cycle,
    input logic        clk,
    input logic        rst_n,
    input logic        read,
    input logic [8:0]  read_address,
    input logic        write,
    input logic [8:0]  write_address,
    input logic [31:0] write_data,
    input logic        men0,
    input logic        wen0,
    input logic        ren0,
    input logic [7:0]  address0,
    input logic [31:0] din0,
    input logic        bist_en0,
    input logic        men1,
    input logic        wen1,
    input logic        ren1,
    input logic [7:0]  address1,
    input logic [31:0] din1,
    input logic        bist_en1
);

  typedef struct {
    logic [8:0]  position;
    logic [31:0] data;
    int          requested;
  } write_t;

  write_t      waiting [$];
  write_t      entry;
  int          cycle = 0;
  bit          armed = 1'b0;
  bit          read_due = 1'b0;
  logic [8:0]  read_position;
  logic [1:0]  bist_before = 2'b00;
  logic [1:0]  pin_read;
  logic [1:0]  pin_write;
  logic [1:0]  launched;
  logic [1:0]  busy;
  logic [7:0]  pin_address [2];
  logic [31:0] pin_data [2];
  logic        sample_read;
  logic [8:0]  sample_read_address;
  logic        sample_write;
  logic [31:0] sample_write_data;
  int          first;
  int          kept;

  // +bank_check_fault=KIND falsifies one sample of the wrapper with INDEX +bank_check_at (default 0), to show
  // that each check fires. it acts at the first chance after 1,000 write requests. the kind unarmed keeps
  // that checker from ever arming.
  string fault_kind = "";
  int    fault_at = 0;
  int    write_requests = 0;
  bit    fault_done = 1'b0;
  int    hide_cycles = 0;

  initial begin
    void'($value$plusargs("bank_check_fault=%s", fault_kind));
    void'($value$plusargs("bank_check_at=%d", fault_at));
    if (fault_at != INDEX)
      fault_kind = "";
  end

  function automatic void report(input string rule, input string message);
    bank_check_pkg::errors++;
    if (bank_check_pkg::errors <= 20)
      $display("BANK CHECK ERROR %s cycle %0d at %s: %s", rule, bench_cycle, NAME, message);
  endfunction

  function automatic bit fault_now(input string kind, input bit chance);
    if (fault_done || fault_kind != kind || !chance || write_requests < 1000)
      return 1'b0;
    fault_done = 1'b1;
    $display("bank check fault %s at %s, cycle %0d of the wrapper", kind, NAME, cycle);
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      // a core reset empties the buffer with the rest of the pipeline. the checks start at the first
      // reset, because a netlist starts from random register contents.
      waiting.delete();
      read_due = 1'b0;
      armed    = fault_kind != "unarmed";
    end else if (armed) begin
      sample_read         = read;
      sample_read_address = read_address;
      sample_write        = write;
      sample_write_data   = write_data;
      pin_read    = {men1 & ren1 & ~wen1, men0 & ren0 & ~wen0};
      pin_write   = {men1 & wen1, men0 & wen0};
      pin_address = '{address0, address1};
      pin_data    = '{din0, din1};

      // falsified samples
      if (fault_now("read_bank", sample_read))
        sample_read_address[0] = ~sample_read_address[0];
      if (fault_now("read_address", sample_read))
        sample_read_address[1] = ~sample_read_address[1];
      if (fault_now("read_request", sample_read))
        sample_read = 1'b0;
      if (fault_now("write_request", sample_write))
        sample_write = 1'b0;
      if (fault_now("write_data", sample_write))
        sample_write_data[0] = ~sample_write_data[0];
      if (fault_now("same_position", sample_read && sample_write))
        sample_read_address = write_address;
      if (fault_now("both_launched", read_due)) begin
        pin_write[read_position[0]] = 1'b1;
        pin_read[read_position[0]]  = 1'b0;
      end
      if (fault_now("write_late", pin_write != 2'b00))
        hide_cycles = 2;
      if (hide_cycles > 0) begin
        pin_write = 2'b00;
        hide_cycles--;
      end

      // reads: the bank of the position in the cycle after the request, never delayed
      for (int bank = 0; bank < 2; bank++) begin
        if (read_due && read_position[0] == 1'(bank)) begin
          if (pin_write[bank])
            report("one_access", $sformatf("the read of position %0d and a write of address %0d are launched together in bank %0d",
                                           read_position, pin_address[bank], bank));
          else if (!pin_read[bank])
            report("read_launch", $sformatf("the read of position %0d is not on the pins of bank %0d in the next cycle",
                                            read_position, bank));
          else if (pin_address[bank] != read_position[8:1])
            report("read_launch", $sformatf("the read of position %0d is at address %0d of bank %0d", read_position,
                                            pin_address[bank], bank));
        end else if (pin_read[bank]) begin
          report("read_launch", $sformatf("bank %0d reads address %0d with no read request", bank, pin_address[bank]));
        end
      end

      // writes: the oldest waiting write of the bank, with its address and data, and never ahead of an older one
      launched = 2'b00;
      for (int bank = 0; bank < 2; bank++) begin
        if (pin_write[bank]) begin
          first = -1;
          for (int i = 0; i < waiting.size() && first < 0; i++)
            if (waiting[i].position[0] == 1'(bank))
              first = i;
          if (first < 0) begin
            report("write_launch", $sformatf("bank %0d writes address %0d with no write request waiting", bank,
                                             pin_address[bank]));
          end else begin
            entry = waiting[first];
            if (pin_address[bank] != entry.position[8:1] || pin_data[bank] != entry.data)
              report("write_launch", $sformatf("the write of position %0d is launched at address %0d of bank %0d with data %h, not %h",
                                               entry.position, pin_address[bank], bank, pin_data[bank], entry.data));
            for (int i = 0; i < first; i++)
              if (waiting[i].position[0] == 1'(1 - bank) && !pin_write[1 - bank])
                report("write_launch", $sformatf("the write of position %0d is launched ahead of the earlier write of position %0d",
                                                 entry.position, waiting[i].position));
            waiting.delete(first);
            launched[bank] = 1'b1;
          end
        end
      end

      // a write waits only while its bank is read or drained into, at most one waits, and for one cycle
      busy = launched;
      if (read_due)
        busy[read_position[0]] = 1'b1;
      if (waiting.size() > 1)
        report("depth", $sformatf("%0d writes wait, positions %0d and %0d", waiting.size(), waiting[0].position,
                                  waiting[1].position));
      if (waiting.size() > 0)
        bank_check_pkg::waits[INDEX]++;
      kept = 0;
      foreach (waiting[i]) begin
        if (cycle - waiting[i].requested >= 2) begin
          report("write_launch", $sformatf("the write of position %0d is not on the pins of bank %0d within two cycles",
                                           waiting[i].position, waiting[i].position[0]));
        end else begin
          if (!busy[waiting[i].position[0]])
            report("schedule", $sformatf("the write of position %0d waits although bank %0d is free",
                                         waiting[i].position, waiting[i].position[0]));
          waiting[kept] = waiting[i];
          kept++;
        end
      end
      while (waiting.size() > kept)
        void'(waiting.pop_back());

      // the slice reports idle only with its buffers empty, so no MBIST starts over a waiting write
      if (fault_now("bist_rise", {bist_en1, bist_en0} != 2'b00 && bist_before == 2'b00))
        waiting.push_back('{position: 9'd0, data: '0, requested: cycle});
      if ({bist_en1, bist_en0} != 2'b00 && bist_before == 2'b00 && waiting.size() > 0)
        report("bist_entry", $sformatf("BIST_EN rises with the write of position %0d waiting", waiting[0].position));

      // requests of this cycle. a read never meets a waiting write, which the buffer could not bypass.
      if (fault_now("meet_buffer", sample_read && waiting.size() > 0))
        sample_read_address = waiting[0].position;
      if (sample_read) begin
        foreach (waiting[i])
          if (waiting[i].position == sample_read_address)
            report("buffered_read", $sformatf("the read of position %0d meets the waiting write of that position",
                                              sample_read_address));
        if (sample_write && write_address == sample_read_address)
          report("buffered_read", $sformatf("position %0d is read and written in one cycle", sample_read_address));
        bank_check_pkg::reads[INDEX]++;
      end
      read_due      = sample_read;
      read_position = sample_read_address;
      if (sample_write) begin
        waiting.push_back('{position: write_address, data: sample_write_data, requested: cycle});
        write_requests++;
        bank_check_pkg::writes[INDEX]++;
      end
    end
    bist_before = {bist_en1, bist_en0};
  end

endmodule

module bank_checks_tb;

  mce_tb bench ();

  // one checker at every banked memory wrapper of the sign-off bench's dut
`define MCE_BANK_CHECK(index, slice, array) \
  mce_bank_check #(.INDEX(index), .NAME(`"slice.array`")) u_check_``slice``_``array ( \
    .bench_cycle   (bench.cycle), \
    .clk           (bench.dut.slice.array.clk), \
    .rst_n         (bench.dut.slice.array.rst_n), \
    .read          (bench.dut.slice.array.read), \
    .read_address  (bench.dut.slice.array.read_address), \
    .write         (bench.dut.slice.array.write), \
    .write_address (bench.dut.slice.array.write_address), \
    .write_data    (bench.dut.slice.array.write_data), \
    .men0          (bench.dut.slice.array.u_bank0.A_MEN), \
    .wen0          (bench.dut.slice.array.u_bank0.A_WEN), \
    .ren0          (bench.dut.slice.array.u_bank0.A_REN), \
    .address0      (bench.dut.slice.array.u_bank0.A_ADDR), \
    .din0          (bench.dut.slice.array.u_bank0.A_DIN), \
    .bist_en0      (bench.dut.slice.array.u_bank0.A_BIST_EN), \
    .men1          (bench.dut.slice.array.u_bank1.A_MEN), \
    .wen1          (bench.dut.slice.array.u_bank1.A_WEN), \
    .ren1          (bench.dut.slice.array.u_bank1.A_REN), \
    .address1      (bench.dut.slice.array.u_bank1.A_ADDR), \
    .din1          (bench.dut.slice.array.u_bank1.A_DIN), \
    .bist_en1      (bench.dut.slice.array.u_bank1.A_BIST_EN) \
  );

  `MCE_BANK_CHECK(0, u_slice0, u_ref)
  `MCE_BANK_CHECK(1, u_slice0, u_acc_i)
  `MCE_BANK_CHECK(2, u_slice0, u_acc_q)
  `MCE_BANK_CHECK(3, u_slice1, u_ref)
  `MCE_BANK_CHECK(4, u_slice1, u_acc_i)
  `MCE_BANK_CHECK(5, u_slice1, u_acc_q)
  `MCE_BANK_CHECK(6, u_slice2, u_ref)
  `MCE_BANK_CHECK(7, u_slice2, u_acc_i)
  `MCE_BANK_CHECK(8, u_slice2, u_acc_q)
  `MCE_BANK_CHECK(9, u_slice3, u_ref)
  `MCE_BANK_CHECK(10, u_slice3, u_acc_i)
  `MCE_BANK_CHECK(11, u_slice3, u_acc_q)
`undef MCE_BANK_CHECK

  // figures and verdict, after the bench's own verdict
  final begin
    string arrays [3] = '{"ref", "acc_i", "acc_q"};
    string test = "";
    int    total = 0;
    void'($value$plusargs("test=%s", test));
    for (int i = 0; i < 12; i++) begin
      $display("FIGURE buffer_waits_slice%0d_%s %0d", i / 3, arrays[i % 3], bank_check_pkg::waits[i]);
      total += bank_check_pkg::waits[i];
    end
    $display("FIGURE buffer_waits %0d", total);

    // a checker that sees no request would pass on anything
    for (int i = 0; i < 12; i++)
      if (bank_check_pkg::reads[i] == 0 || bank_check_pkg::writes[i] == 0) begin
        bank_check_pkg::errors++;
        $display("BANK CHECK ERROR no_request at u_slice%0d.u_%s: %0d read and %0d write requests seen", i / 3,
                 arrays[i % 3], bank_check_pkg::reads[i], bank_check_pkg::writes[i]);
      end

    // a gap-free stream never uses the buffer
    if (test == "workload" && total != 0) begin
      bank_check_pkg::errors++;
      $display("BANK CHECK ERROR workload_waits: the write buffers held a write in %0d cycles", total);
    end

    if (!bench.finished || bench.errors != 0)
      $display("BANK CHECKS FAIL: the bench did not pass");
    else if (bank_check_pkg::errors != 0)
      $display("BANK CHECKS FAIL: %0d errors", bank_check_pkg::errors);
    else
      $display("BANK CHECKS PASS");
  end

endmodule
