module gf_constant_multiplier
  import gf_pkg::*;
#(
  parameter logic [9:0] CONSTANT = 10'h001
) (
  input  logic [9:0] a,
  output logic [9:0] product
);

  localparam logic [10:0] POLY = GF_POLY;

  // input bits whose image x^i * CONSTANT sets one product bit
  function automatic logic [9:0] input_mask(input int bit_index);
    logic [9:0]  mask;
    logic [10:0] image;
    image = {1'b0, CONSTANT};
    for (int i = 0; i < 10; i++) begin
      mask[i] = image[bit_index];
      image = image << 1;
      if (image[10]) begin
        image = image ^ POLY;
      end
    end
    return mask;
  endfunction

  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_bit
    localparam logic [9:0] MASK = input_mask(bit_index);
    assign product[bit_index] = ^(a & MASK);
  end

endmodule
