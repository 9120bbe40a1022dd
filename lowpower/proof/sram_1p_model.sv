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

  logic [7:0]  tracked_address;
  logic [31:0] other_word;
  logic [31:0] tracked_word;
  logic [31:0] dout_q;

  logic        enable;
  logic        write;
  logic        read;
  logic [7:0]  address;
  logic [31:0] data;
  logic [31:0] mask;
  logic [31:0] written;

  // The model keeps one word, at an address that the solver picks, and a read of any other address returns any
  // word. read_slang drops the anyconst and anyseq attributes, so the address is a register without reset that
  // holds its first value, and the other word is left undriven, which SBY turns into a free input.
  always_ff @(posedge A_CLK) begin
    tracked_address <= tracked_address;
  end

  // bist mux
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign written = (tracked_word & ~mask) | (data & mask);

  // write, write-through and read as in the datasheet's operation table, with BIST_CLK taken to be A_CLK
  always_ff @(posedge A_CLK) begin
    if (enable & write) begin
      if (address == tracked_address) begin
        tracked_word <= written;
      end
      if (read) begin
        dout_q <= (address == tracked_address) ? written : other_word;
      end
    end else if (enable & read) begin
      dout_q <= (address == tracked_address) ? tracked_word : other_word;
    end
  end

  assign A_DOUT = dout_q;

endmodule
