module rs_chien_search
  import gf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [16:0][9:0] lambda,
  input  logic [15:0][9:0] omega,
  output logic             cand_valid,
  output logic             cand_first,
  output logic             cand_last,
  output logic [7:0]       cand_position,
  output logic             is_root,
  output logic [9:0]       omega_value,
  output logic [9:0]       lambda_odd_value
);

  // position counter
  logic       running;
  logic [7:0] position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= '0;
    end else if (start) begin
      running <= 1'b1;
      position <= 8'd1;
    end else if (running) begin
      position <= position + 8'd1;
      if (position == 8'd255) begin
        running <= 1'b0;
      end
    end
  end

  // the stream is taken from the next state of the term registers, so position k is presented
  // in cycle start + k and position 0 comes straight from the inputs. this lets the root of
  // position 255 reach the failure decision at the done of the same pass.
  assign cand_valid = start || running;
  assign cand_first = start;
  assign cand_last = running && !start && (position == 8'd255);
  assign cand_position = start ? 8'd0 : position;

  // term j starts as c_j alpha^(-255 j) and takes a factor alpha^j each position
  logic [16:0][9:0] lambda_term;
  logic [16:0][9:0] lambda_next;
  logic [15:0][9:0] omega_term;
  logic [15:0][9:0] omega_next;

  for (genvar j = 0; j <= 16; j++) begin : g_lambda
    logic [9:0] initial_term;
    logic [9:0] stepped_term;

    gf_constant_multiplier #(
      .CONSTANT(gf_alpha_pow(-255 * j))
    ) u_initial (
      .a(lambda[j]),
      .product(initial_term)
    );

    gf_constant_multiplier #(
      .CONSTANT(gf_alpha_pow(j))
    ) u_step (
      .a(lambda_term[j]),
      .product(stepped_term)
    );

    assign lambda_next[j] = start ? initial_term : stepped_term;
  end

  for (genvar i = 0; i <= 15; i++) begin : g_omega
    logic [9:0] initial_term;
    logic [9:0] stepped_term;

    gf_constant_multiplier #(
      .CONSTANT(gf_alpha_pow(-255 * i))
    ) u_initial (
      .a(omega[i]),
      .product(initial_term)
    );

    gf_constant_multiplier #(
      .CONSTANT(gf_alpha_pow(i))
    ) u_step (
      .a(omega_term[i]),
      .product(stepped_term)
    );

    assign omega_next[i] = start ? initial_term : stepped_term;
  end

  always_ff @(posedge clk) begin
    if (cand_valid) begin
      lambda_term <= lambda_next;
      omega_term <= omega_next;
    end
  end

  // sums at X_k^-1
  logic [9:0] lambda_even_value;

  always_comb begin
    lambda_even_value = '0;
    lambda_odd_value = '0;
    omega_value = '0;
    for (int j = 0; j <= 16; j++) begin
      if (j % 2 == 0) begin
        lambda_even_value = lambda_even_value ^ lambda_next[j];
      end else begin
        lambda_odd_value = lambda_odd_value ^ lambda_next[j];
      end
    end
    for (int i = 0; i <= 15; i++) begin
      omega_value = omega_value ^ omega_next[i];
    end
  end

  assign is_root = cand_valid && (lambda_even_value == lambda_odd_value);

endmodule
