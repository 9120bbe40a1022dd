// the testbench raises this flag in every cycle in which the slices are held in core reset
package sram_model_pkg;
  bit slices_in_reset = 1'b0;
endpackage

module RM_IHPSG13_1P_256x32_c2_bm_bist (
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

  // position 300 sits in bank 0 at bank address 150
  localparam int FaultWord = 150;
  localparam int FaultBit  = 17;

  logic [31:0] memory [0:255];
  logic [31:0] data;

  assign A_DOUT = data;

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

  // one port, with the datasheet's write-through when REN is high during a write
  always @(posedge clk) begin
    if (men && wen) begin
      memory[address] <= (memory[address] & ~bm) | (din & bm);
      if (ren)
        data <= (stored(address) & ~bm) | (din & bm);
    end else if (men && ren) begin
      data <= stored(address);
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
