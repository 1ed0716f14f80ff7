module sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        checks_allowed,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic [31:0] unused_write_side_data;

  // port A writes, port B reads; the delay pins are tied high as the datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(write_enable),
    .A_WEN(write_enable),
    .A_REN(1'b0),
    .A_ADDR(write_address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(unused_write_side_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(read_enable),
    .B_WEN(1'b0),
    .B_REN(read_enable),
    .B_ADDR(read_address),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(read_data),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // Only the reset arms the check, because a random start state before it can break it. The reset
  // arms it asynchronously, because clk_half has no edge during rst_sym_n.
  // It cannot tell a held reset from one that a random start state of the top's reset registers fakes
  // for a few edges, so the check also waits for checks_allowed (assertions only), the arming of the
  // unit around it, which needs the partition's rst_sym_n held at five clk_sym edges.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end else begin
      checks_armed <= checks_armed;
    end
  end

  // the macro does not arbitrate a word accessed on both ports in one cycle
  always_ff @(posedge clk) begin
    if (checks_armed && checks_allowed && write_enable && read_enable) begin
      assert (write_address != read_address)
        else $error("sram_2p_512x32: both ports address word %0d", write_address);
    end
  end

endmodule
