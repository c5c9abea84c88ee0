// Functional model of the 256x64 single-port SRAM for the mutant proofs, with the BIST port left out.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] words [256];
  logic [63:0] merged;

  // A write takes the masked bits; with the read enable also high, the output shows the new word.
  assign merged = (words[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      words[A_ADDR] <= merged;
      if (A_REN) A_DOUT <= merged;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= words[A_ADDR];
    end
  end

endmodule
