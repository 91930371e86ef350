module watch_address (
  input  logic        clk,
  input  logic [13:0] choice,
  output logic [8:0]  address,
  output logic [4:0]  bit_index
);

  logic        held = 1'b0;
  logic [13:0] previous;

  // any one address and bit, the same in every cycle of the run
  always_ff @(posedge clk) begin
    held <= 1'b1;
    previous <= choice;
  end

  always_comb begin
    if (held) assume (choice == previous);
  end

  assign {address, bit_index} = choice;

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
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
  input  logic [31:0] A_BIST_BM
);

  logic watched;
  logic stored;
  logic written;
  logic read_bit;

  // only one bit of one word is kept; every other bit reads as zero
  assign watched = A_ADDR == u_watch.address;
  assign written = A_BM[u_watch.bit_index] ? A_DIN[u_watch.bit_index] : stored;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && watched) begin
      stored <= written;
    end
    if (A_MEN && A_WEN && A_REN) begin
      read_bit <= watched & written;
    end else if (A_MEN && !A_WEN && A_REN) begin
      read_bit <= watched & stored;
    end
  end

  assign A_DOUT = {31'd0, read_bit} << u_watch.bit_index;

  always_comb begin
    assert (!A_BIST_EN);
  end

endmodule
