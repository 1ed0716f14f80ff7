module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [8:0] A_ADDR, input [31:0] A_DIN,
  input A_DLY, output reg [31:0] A_DOUT, input [31:0] A_BM,
  input A_BIST_CLK, input A_BIST_EN, input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN,
  input [8:0] A_BIST_ADDR, input [31:0] A_BIST_DIN, input [31:0] A_BIST_BM,
  input B_CLK, input B_MEN, input B_WEN, input B_REN, input [8:0] B_ADDR, input [31:0] B_DIN,
  input B_DLY, output reg [31:0] B_DOUT, input [31:0] B_BM,
  input B_BIST_CLK, input B_BIST_EN, input B_BIST_MEN, input B_BIST_WEN, input B_BIST_REN,
  input [8:0] B_BIST_ADDR, input [31:0] B_BIST_DIN, input [31:0] B_BIST_BM
);
  reg [31:0] memory [0:511];

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

  always @(posedge B_CLK) begin
    if (B_MEN && B_WEN) begin
      memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
    end else if (B_MEN && B_REN) begin
      B_DOUT <= memory[B_ADDR];
    end
  end
endmodule
