module gf_multiplier
  import gf_pkg::*;
(
  input  logic [9:0] a,
  input  logic [9:0] b,
  output logic [9:0] product
);

  localparam logic [10:0] POLY = GF_POLY;

  // partial products a[i] & b[j] that land in one product bit after reduction
  function automatic logic [99:0] term_mask(input int bit_index);
    logic [99:0] mask;
    logic [10:0] power;
    mask = '0;
    for (int i = 0; i < 10; i++) begin
      for (int j = 0; j < 10; j++) begin
        power = 11'd1;
        for (int k = 0; k < i + j; k++) begin
          power = power << 1;
          if (power[10]) begin
            power = power ^ POLY;
          end
        end
        mask[i * 10 + j] = power[bit_index];
      end
    end
    return mask;
  endfunction

  logic [99:0] partial;

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      for (int j = 0; j < 10; j++) begin
        partial[i * 10 + j] = a[i] & b[j];
      end
    end
  end

  // one flat xor tree per bit keeps the depth at log2 of the term count
  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_bit
    localparam logic [99:0] MASK = term_mask(bit_index);
    assign product[bit_index] = ^(partial & MASK);
  end

endmodule
