// the testbench raises this flag in every cycle in which the slices are held in core reset
package sram_model_pkg;
  bit slices_in_reset = 1'b0;
endpackage

// Timed variant of the zero-delay bank model, for back-annotated runs. The read data reaches A_DOUT after the
// clock-to-output delay, and the inputs are checked against the setup and hold limits. Every figure is a parameter of
// its own instance, set from the SDF of the corner, and a model left at zero stops the run. The kit's views give the
// clock-to-output delay from A_CLK only, and it is taken for A_BIST_CLK as well.
module RM_IHPSG13_1P_256x32_c2_bm_bist #(
    parameter real A_CLOCK_TO_RISE = 0.0,
    parameter real A_CLOCK_TO_FALL = 0.0,
    parameter real A_SETUP_MEN  = 0.0,
    parameter real A_HOLD_MEN   = 0.0,
    parameter real A_SETUP_WEN  = 0.0,
    parameter real A_HOLD_WEN   = 0.0,
    parameter real A_SETUP_REN  = 0.0,
    parameter real A_HOLD_REN   = 0.0,
    parameter real A_SETUP_ADDR = 0.0,
    parameter real A_HOLD_ADDR  = 0.0,
    parameter real A_SETUP_DIN  = 0.0,
    parameter real A_HOLD_DIN   = 0.0,
    parameter real A_SETUP_BM   = 0.0,
    parameter real A_HOLD_BM    = 0.0,
    parameter real A_WIDTH_HIGH = 0.0
) (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [7:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [7:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM
);
  import atspeed_check_pkg::*;

  // position 300 sits in bank 0 at bank address 150
  localparam int FaultWord = 150;
  localparam int FaultBit  = 17;

  logic [31:0] memory [0:255];
  logic [31:0] data;

  // read data after the clock-to-output delay
  assign #(A_CLOCK_TO_RISE, A_CLOCK_TO_FALL) A_DOUT = data;

  initial begin
    #0;
    if (A_CLOCK_TO_RISE <= 0.0 || A_CLOCK_TO_FALL <= 0.0)
      $fatal(1, "%m: the timed macro model has no clock-to-output delay");
    $display("timed macro %m: clock to A_DOUT %0.4f/%0.4f ns", A_CLOCK_TO_RISE, A_CLOCK_TO_FALL);
  end

  // functional or bist pins
  wire        clk     = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        men     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        wen     = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        ren     = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] din     = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] bm      = A_BIST_EN ? A_BIST_BM   : A_BM;

  // stuck-at fault selected by +sram_fault=6s+2m+b, or by bit 6s+2m+b of +sram_fault_mask
  logic fault_here;

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return i;
    return -1;
  endfunction

  initial begin
    string       path;
    int          fault_index;
    logic [31:0] fault_mask;
    int          slice;
    int          array;
    int          bank;
    int          at;
    fault_here = 1'b0;
    fault_mask = '0;
    if ($value$plusargs("sram_fault=%d", fault_index) && fault_index >= 0 && fault_index < 32)
      fault_mask = 32'h1 << fault_index;
    else
      void'($value$plusargs("sram_fault_mask=%h", fault_mask));
    if (fault_mask != '0) begin
      path  = $sformatf("%m");
      slice = -1;
      array = -1;
      bank  = -1;
      at = find(path, "u_slice");
      if (at >= 0 && at + 7 < path.len() && path[at+7] >= "0" && path[at+7] <= "3")
        slice = int'(path[at+7]) - int'("0");
      if (find(path, "u_ref") >= 0)
        array = 0;
      else if (find(path, "u_acc_i") >= 0)
        array = 1;
      else if (find(path, "u_acc_q") >= 0)
        array = 2;
      if (find(path, "u_bank0") >= 0)
        bank = 0;
      else if (find(path, "u_bank1") >= 0)
        bank = 1;
      if (slice >= 0 && array >= 0 && bank >= 0 && fault_mask[6 * slice + 2 * array + bank]) begin
        fault_here = 1'b1;
        $display("sram fault: bit %0d of word %0d stuck at 1 in %s", FaultBit, FaultWord, path);
      end
    end
  end

  function automatic logic [31:0] stored(input logic [7:0] word_address);
    logic [31:0] word;
    word = memory[word_address];
    if (fault_here && word_address == 8'(FaultWord))
      word[FaultBit] = 1'b1;
    return word;
  endfunction

  // timing checks
  // Negative limits count as zero. The model samples its inputs at the clock edge, so a change inside a window that
  // the kit's limits would allow on the far side of the edge is still reported, as static timing reports it.
  // violations go to the checkers' count, so the model needs tb/gate/atspeed_checks.sv compiled ahead of it
  string here;

  initial here = $sformatf("%m");

  task automatic violation(input string kind, input string pin, input realtime gap, input real limit);
    report(here, kind, pin, gap, limit);
  endtask

  realtime edge_time = -1.0e9;
  realtime rise_time = -1.0e9;
  realtime men_time = -1.0e9;
  realtime wen_time = -1.0e9;
  realtime ren_time = -1.0e9;
  realtime address_time = -1.0e9;
  realtime din_time = -1.0e9;
  realtime bm_time = -1.0e9;
  logic    checked_control = 1'b0;
  logic    checked_address = 1'b0;
  logic    checked_data = 1'b0;
  logic    last_read = 1'b0;
  logic    last_write = 1'b0;
  logic [7:0] last_address;

  function automatic bit too_late(input realtime changed, input realtime clock_edge, input real limit);
    return clock_edge - changed < positive(limit);
  endfunction

  // a hold violation spoils the access of the edge before
  task automatic spoil();
    if (last_read)
      data = 'x;
    if (last_write)
      memory[last_address] = 'x;
  endtask

  always @(men) begin
    if ($realtime - edge_time < positive(A_HOLD_MEN)) begin
      violation("hold", "A_MEN", $realtime - edge_time, A_HOLD_MEN);
      spoil();
    end
    men_time = $realtime;
  end
  always @(wen) begin
    if (checked_control && $realtime - edge_time < positive(A_HOLD_WEN)) begin
      violation("hold", "A_WEN", $realtime - edge_time, A_HOLD_WEN);
      spoil();
    end
    wen_time = $realtime;
  end
  always @(ren) begin
    if (checked_control && $realtime - edge_time < positive(A_HOLD_REN)) begin
      violation("hold", "A_REN", $realtime - edge_time, A_HOLD_REN);
      spoil();
    end
    ren_time = $realtime;
  end
  always @(address) begin
    if (checked_address && $realtime - edge_time < positive(A_HOLD_ADDR)) begin
      violation("hold", "A_ADDR", $realtime - edge_time, A_HOLD_ADDR);
      spoil();
    end
    address_time = $realtime;
  end
  always @(din) begin
    if (checked_data && $realtime - edge_time < positive(A_HOLD_DIN)) begin
      violation("hold", "A_DIN", $realtime - edge_time, A_HOLD_DIN);
      spoil();
    end
    din_time = $realtime;
  end
  always @(bm) begin
    if (checked_data && $realtime - edge_time < positive(A_HOLD_BM)) begin
      violation("hold", "A_BM", $realtime - edge_time, A_HOLD_BM);
      spoil();
    end
    bm_time = $realtime;
  end

  // clock pulse width
  always @(clk)
    if (clk === 1'b1)
      rise_time = $realtime;
    else if (clk === 1'b0 && $realtime - rise_time < A_WIDTH_HIGH)
      violation("high pulse width", "A_CLK", $realtime - rise_time, A_WIDTH_HIGH);

  // one port, with the datasheet's write-through when REN is high during a write
  always @(posedge clk) begin
    logic spoiled;
    spoiled = 1'b0;
    edge_time = $realtime;
    checked_control = men === 1'b1;
    checked_address = men === 1'b1 && (wen === 1'b1 || ren === 1'b1);
    checked_data = men === 1'b1 && wen === 1'b1;
    if (too_late(men_time, edge_time, A_SETUP_MEN)) begin
      violation("setup", "A_MEN", edge_time - men_time, A_SETUP_MEN);
      spoiled = 1'b1;
    end
    if (checked_control && too_late(wen_time, edge_time, A_SETUP_WEN)) begin
      violation("setup", "A_WEN", edge_time - wen_time, A_SETUP_WEN);
      spoiled = 1'b1;
    end
    if (checked_control && too_late(ren_time, edge_time, A_SETUP_REN)) begin
      violation("setup", "A_REN", edge_time - ren_time, A_SETUP_REN);
      spoiled = 1'b1;
    end
    if (checked_address && too_late(address_time, edge_time, A_SETUP_ADDR)) begin
      violation("setup", "A_ADDR", edge_time - address_time, A_SETUP_ADDR);
      spoiled = 1'b1;
    end
    if (checked_data && too_late(din_time, edge_time, A_SETUP_DIN)) begin
      violation("setup", "A_DIN", edge_time - din_time, A_SETUP_DIN);
      spoiled = 1'b1;
    end
    if (checked_data && too_late(bm_time, edge_time, A_SETUP_BM)) begin
      violation("setup", "A_BM", edge_time - bm_time, A_SETUP_BM);
      spoiled = 1'b1;
    end
    last_read = men && ren;
    last_write = men && wen;
    last_address = address;
    if (men && wen) begin
      memory[address] <= spoiled ? 'x : (memory[address] & ~bm) | (din & bm);
      if (ren)
        data <= spoiled ? 'x : (stored(address) & ~bm) | (din & bm);
    end else if (men && ren) begin
      data <= spoiled ? 'x : stored(address);
    end
  end

  // pin rules
  // the checks arm after four cycles with every enable low, which the wrapper's reset gives,
  // because a netlist that starts in a random state may do anything before its reset acts
  logic       enable_before;
  logic       active;
  logic       active_before;
  logic       active_two_before;
  logic       armed = 1'b0;
  int         quiet = 0;
  int         unarmed = 0;
  int         guard_after = 0;
  logic       march_started = 1'b0;
  logic [7:0] march_address = 8'd0;
  logic [7:0] march_step;
  logic [255:0] written = '0;
  realtime    last_sample = -1.0;

  assign active = A_MEN | A_BIST_MEN;

  always @(posedge A_CLK or posedge A_BIST_CLK) begin
    if ($realtime != last_sample) begin
      last_sample = $realtime;
      if (armed) begin
        if (A_DLY !== 1'b1)
          $error("%m: A_DLY is not 1");
        if (men && ren && !wen && !written[address])
          $error("%m: reads address %0d, which has never been written", address);
        if (sram_model_pkg::slices_in_reset && active)
          $error("%m: a MEN is high while the slice is held in core reset");
        // march elements run up or down from one end, so the next address is the same or adjacent
        if (A_BIST_EN && A_BIST_MEN) begin
          march_step = A_BIST_ADDR - march_address;
          if (!march_started && A_BIST_ADDR != 8'd0)
            $error("%m: the first BIST operation of a run is at address %0d", A_BIST_ADDR);
          else if (march_started && march_step != 8'd0 && march_step != 8'd1 && march_step != 8'hFF)
            $error("%m: BIST goes from address %0d to %0d", march_address, A_BIST_ADDR);
          march_address = A_BIST_ADDR;
          march_started = 1'b1;
        end else if (!A_BIST_EN) begin
          march_started = 1'b0;
        end
        if (A_BIST_EN != enable_before) begin
          if (active || active_before || active_two_before)
            $error("%m: A_BIST_EN changes from %b to %b with a MEN high within two cycles before or at the change",
                   enable_before, A_BIST_EN);
          guard_after = 1;
        end else if (guard_after > 0) begin
          if (active)
            $error("%m: a MEN is high in the cycle after a change of A_BIST_EN");
          guard_after = guard_after - 1;
        end
      end else begin
        quiet = active ? 0 : quiet + 1;
        unarmed++;
        if (quiet >= 4)
          armed = 1'b1;
        else if (unarmed == 200)
          $error("%m: no four cycles in a row with every enable low, so the pin checks never armed");
      end
      if (men && wen)
        written[address] = 1'b1;
      enable_before     = A_BIST_EN;
      active_two_before = active_before;
      active_before     = active;
    end
  end

endmodule
