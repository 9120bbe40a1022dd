// the testbench raises this flag in every cycle in which the slices are held in core reset
package sram_model_pkg;
  bit slices_in_reset = 1'b0;
endpackage

module RM_IHPSG13_2P_512x32_c2_bm_bist (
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

  localparam int FaultWord = 300;
  localparam int FaultBit  = 17;

  logic [31:0] memory [0:511];
  logic [31:0] a_data;
  logic [31:0] b_data;

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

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

  // port a
  always @(posedge a_clk) begin
    if (a_men && a_wen) begin
      memory[a_address] <= (memory[a_address] & ~a_bm) | (a_din & a_bm);
      if (a_ren)
        a_data <= (stored(a_address) & ~a_bm) | (a_din & a_bm);
    end else if (a_men && a_ren) begin
      a_data <= stored(a_address);
    end
  end

  // port b
  always @(posedge b_clk) begin
    if (b_men && b_wen) begin
      memory[b_address] <= (memory[b_address] & ~b_bm) | (b_din & b_bm);
      if (b_ren)
        b_data <= (stored(b_address) & ~b_bm) | (b_din & b_bm);
    end else if (b_men && b_ren) begin
      b_data <= stored(b_address);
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
