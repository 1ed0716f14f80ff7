module rs_syndrome
  import gf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic [9:0]       symbol,
  input  logic             first,
  input  logic             good_in,
  output logic             done,
  output logic [15:0][9:0] syndrome,
  output logic             good
);

  // codeword tracking
  logic       running;
  logic [7:0] next_position;
  logic       accept;
  logic       last;

  assign accept = valid && (first || running);
  assign last = valid && !first && running && (next_position == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      next_position <= '0;
    end else if (valid && first) begin
      running <= 1'b1;
      next_position <= 8'd1;
    end else if (!valid || last) begin
      running <= 1'b0;
    end else if (running) begin
      next_position <= next_position + 8'd1;
    end
  end

  // input register
  logic       accept_q;
  logic       first_q;
  logic       last_q;
  logic       good_q;
  logic [9:0] symbol_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      accept_q <= accept;
      first_q <= valid && first;
      last_q <= last;
    end
  end

  always_ff @(posedge clk) begin
    symbol_q <= symbol;
    good_q <= good_in;
  end

  // horner accumulators, S_i = c(alpha^i)
  logic [15:0][9:0] accumulator;
  logic             accumulator_good;
  logic             complete;

  for (genvar i = 0; i < 16; i++) begin : g_root
    logic [9:0] scaled;

    gf_constant_multiplier #(
      .CONSTANT(gf_alpha_pow(i))
    ) u_scale (
      .a(accumulator[i]),
      .product(scaled)
    );

    always_ff @(posedge clk) begin
      if (first_q) begin
        accumulator[i] <= symbol_q;
      end else if (accept_q) begin
        accumulator[i] <= scaled ^ symbol_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_q) begin
      accumulator_good <= good_q;
    end else if (accept_q) begin
      accumulator_good <= accumulator_good && good_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      done <= 1'b0;
    end else begin
      complete <= last_q;
      done <= complete;
    end
  end

  // held until the next codeword completes
  always_ff @(posedge clk) begin
    if (complete) begin
      syndrome <= accumulator;
      good <= accumulator_good;
    end
  end

endmodule
