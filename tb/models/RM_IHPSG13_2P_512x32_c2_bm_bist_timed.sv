// the testbench raises this flag in every cycle in which the slices are held in core reset
package sram_model_pkg;
  bit slices_in_reset = 1'b0;
endpackage

// Timed variant of the zero-delay macro model, for back-annotated runs. The read data reaches A_DOUT and B_DOUT after
// the clock-to-output delay, and the inputs are checked against the setup and hold limits. Every figure is a parameter
// of its own instance, set from the SDF of the corner, and a model left at zero stops the run. The clock-to-output
// delay of the kit's views is given from A_CLK and B_CLK only, and is taken for the BIST clocks as well.
module RM_IHPSG13_2P_512x32_c2_bm_bist #(
    parameter real A_CLOCK_TO_RISE = 0.0,
    parameter real A_CLOCK_TO_FALL = 0.0,
    parameter real B_CLOCK_TO_RISE = 0.0,
    parameter real B_CLOCK_TO_FALL = 0.0,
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
    parameter real A_WIDTH_HIGH = 0.0,
    parameter real B_SETUP_MEN  = 0.0,
    parameter real B_HOLD_MEN   = 0.0,
    parameter real B_SETUP_WEN  = 0.0,
    parameter real B_HOLD_WEN   = 0.0,
    parameter real B_SETUP_REN  = 0.0,
    parameter real B_HOLD_REN   = 0.0,
    parameter real B_SETUP_ADDR = 0.0,
    parameter real B_HOLD_ADDR  = 0.0,
    parameter real B_SETUP_DIN  = 0.0,
    parameter real B_HOLD_DIN   = 0.0,
    parameter real B_SETUP_BM   = 0.0,
    parameter real B_HOLD_BM    = 0.0,
    parameter real B_WIDTH_HIGH = 0.0
) (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [8:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [8:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [8:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [8:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);
  import atspeed_check_pkg::*;

  localparam int FaultWord = 300;
  localparam int FaultBit  = 17;

  logic [31:0] memory [0:511];
  logic [31:0] a_data;
  logic [31:0] b_data;

  // read data after the clock-to-output delay
  assign #(A_CLOCK_TO_RISE, A_CLOCK_TO_FALL) A_DOUT = a_data;
  assign #(B_CLOCK_TO_RISE, B_CLOCK_TO_FALL) B_DOUT = b_data;

  initial begin
    #0;
    if (A_CLOCK_TO_RISE <= 0.0 || A_CLOCK_TO_FALL <= 0.0 || B_CLOCK_TO_RISE <= 0.0 || B_CLOCK_TO_FALL <= 0.0)
      $fatal(1, "%m: the timed macro model has no clock-to-output delay");
    $display("timed macro %m: clock to A_DOUT %0.4f/%0.4f ns, to B_DOUT %0.4f/%0.4f ns", A_CLOCK_TO_RISE,
             A_CLOCK_TO_FALL, B_CLOCK_TO_RISE, B_CLOCK_TO_FALL);
  end

  // functional or bist pins
  wire        a_clk     = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        a_men     = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        a_wen     = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        a_ren     = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [8:0]  a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din     = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm      = A_BIST_EN ? A_BIST_BM   : A_BM;

  wire        b_clk     = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  wire        b_men     = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  wire        b_wen     = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  wire        b_ren     = B_BIST_EN ? B_BIST_REN  : B_REN;
  wire [8:0]  b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din     = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm      = B_BIST_EN ? B_BIST_BM   : B_BM;

  // stuck-at fault selected by +sram_fault=3s+m, or by bit 3s+m of +sram_fault_mask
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
    int          macro;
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
      macro = -1;
      at = find(path, "u_slice");
      if (at >= 0 && at + 7 < path.len() && path[at+7] >= "0" && path[at+7] <= "3")
        slice = int'(path[at+7]) - int'("0");
      if (find(path, "u_ref") >= 0)
        macro = 0;
      else if (find(path, "u_acc_i") >= 0)
        macro = 1;
      else if (find(path, "u_acc_q") >= 0)
        macro = 2;
      if (slice >= 0 && macro >= 0 && fault_mask[3 * slice + macro]) begin
        fault_here = 1'b1;
        $display("sram fault: bit %0d of word %0d stuck at 1 in %s", FaultBit, FaultWord, path);
      end
    end
  end

  function automatic logic [31:0] stored(input logic [8:0] address);
    logic [31:0] word;
    word = memory[address];
    if (fault_here && address == 9'(FaultWord))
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

  realtime a_edge = -1.0e9;
  realtime a_rise = -1.0e9;
  realtime a_men_time = -1.0e9;
  realtime a_wen_time = -1.0e9;
  realtime a_ren_time = -1.0e9;
  realtime a_address_time = -1.0e9;
  realtime a_din_time = -1.0e9;
  realtime a_bm_time = -1.0e9;
  logic    a_checked_control = 1'b0;
  logic    a_checked_address = 1'b0;
  logic    a_checked_data = 1'b0;
  logic    a_last_read = 1'b0;
  logic    a_last_write = 1'b0;
  logic [8:0] a_last_address;

  realtime b_edge = -1.0e9;
  realtime b_rise = -1.0e9;
  realtime b_men_time = -1.0e9;
  realtime b_wen_time = -1.0e9;
  realtime b_ren_time = -1.0e9;
  realtime b_address_time = -1.0e9;
  realtime b_din_time = -1.0e9;
  realtime b_bm_time = -1.0e9;
  logic    b_checked_control = 1'b0;
  logic    b_checked_address = 1'b0;
  logic    b_checked_data = 1'b0;
  logic    b_last_read = 1'b0;
  logic    b_last_write = 1'b0;
  logic [8:0] b_last_address;

  function automatic bit too_late(input realtime changed, input realtime edge_time, input real limit);
    return edge_time - changed < positive(limit);
  endfunction

  // a hold violation spoils the access of the edge before
  task automatic a_spoil();
    if (a_last_read)
      a_data = 'x;
    if (a_last_write)
      memory[a_last_address] = 'x;
  endtask

  task automatic b_spoil();
    if (b_last_read)
      b_data = 'x;
    if (b_last_write)
      memory[b_last_address] = 'x;
  endtask

  always @(a_men) begin
    if ($realtime - a_edge < positive(A_HOLD_MEN)) begin
      violation("hold", "A_MEN", $realtime - a_edge, A_HOLD_MEN);
      a_spoil();
    end
    a_men_time = $realtime;
  end
  always @(a_wen) begin
    if (a_checked_control && $realtime - a_edge < positive(A_HOLD_WEN)) begin
      violation("hold", "A_WEN", $realtime - a_edge, A_HOLD_WEN);
      a_spoil();
    end
    a_wen_time = $realtime;
  end
  always @(a_ren) begin
    if (a_checked_control && $realtime - a_edge < positive(A_HOLD_REN)) begin
      violation("hold", "A_REN", $realtime - a_edge, A_HOLD_REN);
      a_spoil();
    end
    a_ren_time = $realtime;
  end
  always @(a_address) begin
    if (a_checked_address && $realtime - a_edge < positive(A_HOLD_ADDR)) begin
      violation("hold", "A_ADDR", $realtime - a_edge, A_HOLD_ADDR);
      a_spoil();
    end
    a_address_time = $realtime;
  end
  always @(a_din) begin
    if (a_checked_data && $realtime - a_edge < positive(A_HOLD_DIN)) begin
      violation("hold", "A_DIN", $realtime - a_edge, A_HOLD_DIN);
      a_spoil();
    end
    a_din_time = $realtime;
  end
  always @(a_bm) begin
    if (a_checked_data && $realtime - a_edge < positive(A_HOLD_BM)) begin
      violation("hold", "A_BM", $realtime - a_edge, A_HOLD_BM);
      a_spoil();
    end
    a_bm_time = $realtime;
  end

  always @(b_men) begin
    if ($realtime - b_edge < positive(B_HOLD_MEN)) begin
      violation("hold", "B_MEN", $realtime - b_edge, B_HOLD_MEN);
      b_spoil();
    end
    b_men_time = $realtime;
  end
  always @(b_wen) begin
    if (b_checked_control && $realtime - b_edge < positive(B_HOLD_WEN)) begin
      violation("hold", "B_WEN", $realtime - b_edge, B_HOLD_WEN);
      b_spoil();
    end
    b_wen_time = $realtime;
  end
  always @(b_ren) begin
    if (b_checked_control && $realtime - b_edge < positive(B_HOLD_REN)) begin
      violation("hold", "B_REN", $realtime - b_edge, B_HOLD_REN);
      b_spoil();
    end
    b_ren_time = $realtime;
  end
  always @(b_address) begin
    if (b_checked_address && $realtime - b_edge < positive(B_HOLD_ADDR)) begin
      violation("hold", "B_ADDR", $realtime - b_edge, B_HOLD_ADDR);
      b_spoil();
    end
    b_address_time = $realtime;
  end
  always @(b_din) begin
    if (b_checked_data && $realtime - b_edge < positive(B_HOLD_DIN)) begin
      violation("hold", "B_DIN", $realtime - b_edge, B_HOLD_DIN);
      b_spoil();
    end
    b_din_time = $realtime;
  end
  always @(b_bm) begin
    if (b_checked_data && $realtime - b_edge < positive(B_HOLD_BM)) begin
      violation("hold", "B_BM", $realtime - b_edge, B_HOLD_BM);
      b_spoil();
    end
    b_bm_time = $realtime;
  end

  // clock pulse width
  always @(a_clk)
    if (a_clk === 1'b1)
      a_rise = $realtime;
    else if (a_clk === 1'b0 && $realtime - a_rise < A_WIDTH_HIGH)
      violation("high pulse width", "A_CLK", $realtime - a_rise, A_WIDTH_HIGH);

  always @(b_clk)
    if (b_clk === 1'b1)
      b_rise = $realtime;
    else if (b_clk === 1'b0 && $realtime - b_rise < B_WIDTH_HIGH)
      violation("high pulse width", "B_CLK", $realtime - b_rise, B_WIDTH_HIGH);

  // port a
  always @(posedge a_clk) begin
    logic spoiled;
    spoiled = 1'b0;
    a_edge = $realtime;
    a_checked_control = a_men === 1'b1;
    a_checked_address = a_men === 1'b1 && (a_wen === 1'b1 || a_ren === 1'b1);
    a_checked_data = a_men === 1'b1 && a_wen === 1'b1;
    if (too_late(a_men_time, a_edge, A_SETUP_MEN)) begin
      violation("setup", "A_MEN", a_edge - a_men_time, A_SETUP_MEN);
      spoiled = 1'b1;
    end
    if (a_checked_control && too_late(a_wen_time, a_edge, A_SETUP_WEN)) begin
      violation("setup", "A_WEN", a_edge - a_wen_time, A_SETUP_WEN);
      spoiled = 1'b1;
    end
    if (a_checked_control && too_late(a_ren_time, a_edge, A_SETUP_REN)) begin
      violation("setup", "A_REN", a_edge - a_ren_time, A_SETUP_REN);
      spoiled = 1'b1;
    end
    if (a_checked_address && too_late(a_address_time, a_edge, A_SETUP_ADDR)) begin
      violation("setup", "A_ADDR", a_edge - a_address_time, A_SETUP_ADDR);
      spoiled = 1'b1;
    end
    if (a_checked_data && too_late(a_din_time, a_edge, A_SETUP_DIN)) begin
      violation("setup", "A_DIN", a_edge - a_din_time, A_SETUP_DIN);
      spoiled = 1'b1;
    end
    if (a_checked_data && too_late(a_bm_time, a_edge, A_SETUP_BM)) begin
      violation("setup", "A_BM", a_edge - a_bm_time, A_SETUP_BM);
      spoiled = 1'b1;
    end
    a_last_read = a_men && a_ren;
    a_last_write = a_men && a_wen;
    a_last_address = a_address;
    if (a_men && a_wen) begin
      memory[a_address] <= spoiled ? 'x : (memory[a_address] & ~a_bm) | (a_din & a_bm);
      if (a_ren)
        a_data <= spoiled ? 'x : (stored(a_address) & ~a_bm) | (a_din & a_bm);
    end else if (a_men && a_ren) begin
      a_data <= spoiled ? 'x : stored(a_address);
    end
  end

  // port b
  always @(posedge b_clk) begin
    logic spoiled;
    spoiled = 1'b0;
    b_edge = $realtime;
    b_checked_control = b_men === 1'b1;
    b_checked_address = b_men === 1'b1 && (b_wen === 1'b1 || b_ren === 1'b1);
    b_checked_data = b_men === 1'b1 && b_wen === 1'b1;
    if (too_late(b_men_time, b_edge, B_SETUP_MEN)) begin
      violation("setup", "B_MEN", b_edge - b_men_time, B_SETUP_MEN);
      spoiled = 1'b1;
    end
    if (b_checked_control && too_late(b_wen_time, b_edge, B_SETUP_WEN)) begin
      violation("setup", "B_WEN", b_edge - b_wen_time, B_SETUP_WEN);
      spoiled = 1'b1;
    end
    if (b_checked_control && too_late(b_ren_time, b_edge, B_SETUP_REN)) begin
      violation("setup", "B_REN", b_edge - b_ren_time, B_SETUP_REN);
      spoiled = 1'b1;
    end
    if (b_checked_address && too_late(b_address_time, b_edge, B_SETUP_ADDR)) begin
      violation("setup", "B_ADDR", b_edge - b_address_time, B_SETUP_ADDR);
      spoiled = 1'b1;
    end
    if (b_checked_data && too_late(b_din_time, b_edge, B_SETUP_DIN)) begin
      violation("setup", "B_DIN", b_edge - b_din_time, B_SETUP_DIN);
      spoiled = 1'b1;
    end
    if (b_checked_data && too_late(b_bm_time, b_edge, B_SETUP_BM)) begin
      violation("setup", "B_BM", b_edge - b_bm_time, B_SETUP_BM);
      spoiled = 1'b1;
    end
    b_last_read = b_men && b_ren;
    b_last_write = b_men && b_wen;
    b_last_address = b_address;
    if (b_men && b_wen) begin
      memory[b_address] <= spoiled ? 'x : (memory[b_address] & ~b_bm) | (b_din & b_bm);
      if (b_ren)
        b_data <= spoiled ? 'x : (stored(b_address) & ~b_bm) | (b_din & b_bm);
    end else if (b_men && b_ren) begin
      b_data <= spoiled ? 'x : stored(b_address);
    end
  end

  // pin rules
  // the checks arm after four cycles with every enable low, which the wrapper's reset gives,
  // because a netlist that starts in a random state may do anything before its reset acts
  logic [1:0] enables;
  logic [1:0] enables_before;
  logic       active;
  logic       active_before;
  logic       active_two_before;
  logic       armed = 1'b0;
  int         quiet = 0;
  int         unarmed = 0;
  int         guard_after = 0;
  logic       march_started = 1'b0;
  logic [8:0] march_address = 9'd0;
  logic [8:0] march_next;
  logic [8:0] march_step;
  logic [511:0] written = '0;
  realtime    last_sample = -1.0;

  assign enables = {A_BIST_EN, B_BIST_EN};
  assign active  = A_MEN | B_MEN | A_BIST_MEN | B_BIST_MEN;

  always @(posedge A_CLK or posedge B_CLK or posedge A_BIST_CLK or posedge B_BIST_CLK) begin
    if ($realtime != last_sample) begin
      last_sample = $realtime;
      if (armed) begin
        if (A_DLY !== 1'b1 || B_DLY !== 1'b1)
          $error("%m: A_DLY or B_DLY is not 1");
        if (a_men && a_ren && b_men && b_wen && a_address == b_address)
          $error("%m: port A reads and port B writes address %0d in one cycle", a_address);
        if (a_men && a_ren && !a_wen && !written[a_address])
          $error("%m: port A reads address %0d, which has never been written", a_address);
        if (b_men && b_ren && !b_wen && !written[b_address])
          $error("%m: port B reads address %0d, which has never been written", b_address);
        if (sram_model_pkg::slices_in_reset && active)
          $error("%m: a MEN is high while the slice is held in core reset");
        // march elements run up or down from one end, so the next address is the same or adjacent
        if (enables == 2'b11 && (A_BIST_MEN || B_BIST_MEN)) begin
          march_next = A_BIST_MEN ? A_BIST_ADDR : B_BIST_ADDR;
          march_step = march_next - march_address;
          if (A_BIST_MEN && B_BIST_MEN && A_BIST_ADDR != B_BIST_ADDR)
            $error("%m: BIST reads address %0d and writes address %0d in one cycle", A_BIST_ADDR, B_BIST_ADDR);
          else if (!march_started && march_next != 9'd0)
            $error("%m: the first BIST operation of a run is at address %0d", march_next);
          else if (march_started && march_step != 9'd0 && march_step != 9'd1 && march_step != 9'h1FF)
            $error("%m: BIST goes from address %0d to %0d", march_address, march_next);
          march_address = march_next;
          march_started = 1'b1;
        end else if (enables == 2'b00) begin
          march_started = 1'b0;
        end
        if (enables != enables_before) begin
          if (active || active_before || active_two_before)
            $error("%m: BIST_EN changes from %b to %b with a MEN high within two cycles before or at the change",
                   enables_before, enables);
          guard_after = 1;
        end else if (guard_after > 0) begin
          if (active)
            $error("%m: a MEN is high in the cycle after a change of BIST_EN");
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
      if (a_men && a_wen)
        written[a_address] = 1'b1;
      if (b_men && b_wen)
        written[b_address] = 1'b1;
      enables_before    = enables;
      active_two_before = active_before;
      active_before     = active;
    end
  end

endmodule
