module gf_inverse
  import gf_pkg::*;
(
  input  logic       clk,
  input  logic [9:0] operand,
  output logic [9:0] inverse
);

  localparam logic [10:0] POLY = GF_POLY;

  // a^(2^shift) is linear over GF(2), so each of these powers is one xor layer
  function automatic logic [9:0][9:0] frobenius_masks(input int shift);
    logic [9:0][9:0] masks;
    logic [10:0]     image;
    for (int i = 0; i < 10; i++) begin
      image = 11'd1;
      for (int k = 0; k < (i << shift); k++) begin
        image = image << 1;
        if (image[10]) begin
          image = image ^ POLY;
        end
      end
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        masks[bit_index][i] = image[bit_index];
      end
    end
    return masks;
  endfunction

  localparam logic [9:0][9:0] SQUARE = frobenius_masks(1);
  localparam logic [9:0][9:0] FOURTH_POWER = frobenius_masks(2);
  localparam logic [9:0][9:0] SIXTEENTH_POWER = frobenius_masks(4);

  function automatic gf_t linear_map(input gf_t value, input logic [9:0][9:0] masks);
    gf_t result;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      result[bit_index] = ^(value & masks[bit_index]);
    end
    return result;
  endfunction

  // a^-1 = a^1022 = (a^511)^2, with a^3, a^15, a^255, a^511 one stage each
  logic [9:0] cube;
  logic [9:0] power_15;
  logic [9:0] power_255;
  logic [9:0] cube_next;
  logic [9:0] power_15_next;
  logic [9:0] power_255_next;
  logic [9:0] power_511_next;
  logic [9:0] operand_stage_1;
  logic [9:0] operand_stage_2;
  logic [9:0] operand_stage_3;

  gf_multiplier u_cube (
    .a(linear_map(operand, SQUARE)),
    .b(operand),
    .product(cube_next)
  );

  gf_multiplier u_power_15 (
    .a(linear_map(cube, FOURTH_POWER)),
    .b(cube),
    .product(power_15_next)
  );

  gf_multiplier u_power_255 (
    .a(linear_map(power_15, SIXTEENTH_POWER)),
    .b(power_15),
    .product(power_255_next)
  );

  gf_multiplier u_power_511 (
    .a(linear_map(power_255, SQUARE)),
    .b(operand_stage_3),
    .product(power_511_next)
  );

  always_ff @(posedge clk) begin
    cube <= cube_next;
    operand_stage_1 <= operand;
    power_15 <= power_15_next;
    operand_stage_2 <= operand_stage_1;
    power_255 <= power_255_next;
    operand_stage_3 <= operand_stage_2;
    inverse <= linear_map(power_511_next, SQUARE);
  end

endmodule
