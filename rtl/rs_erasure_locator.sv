module rs_erasure_locator
  import gf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic             erasure,
  input  logic [7:0]       position,
  input  logic             first,
  output logic             done,
  output logic [16:0][9:0] gamma,
  output logic [8:0]       erasure_count,
  output logic             too_many
);

  localparam logic [9:0] LOCATOR_FIRST = gf_alpha_pow(255);
  localparam logic [9:0] ALPHA_INVERSE = gf_alpha_pow(-1);

  // codeword tracking
  logic running;
  logic accept;
  logic last;

  assign accept = valid && (first || running);
  assign last = valid && !first && running && (position == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (valid && first) begin
      running <= 1'b1;
    end else if (!valid || last) begin
      running <= 1'b0;
    end
  end

  // input register with the locator X_k = alpha^(255 - k) of the symbol
  logic       accept_q;
  logic       first_q;
  logic       last_q;
  logic       erasure_q;
  logic [9:0] locator_q;
  logic [9:0] locator_step;

  gf_constant_multiplier #(
    .CONSTANT(ALPHA_INVERSE)
  ) u_step (
    .a(locator_q),
    .product(locator_step)
  );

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
    erasure_q <= erasure;
    if (valid && first) begin
      locator_q <= LOCATOR_FIRST;
    end else if (valid) begin
      locator_q <= locator_step;
    end
  end

  // gamma(x) times (1 + X_k x) for each of the first 16 erasures
  logic [16:0][9:0] product;
  logic [16:0][9:0] gamma_work;
  logic [8:0]       count;
  logic             multiply;

  assign multiply = accept_q && erasure_q && (first_q || count < 9'd16);

  for (genvar j = 1; j <= 16; j++) begin : g_term
    gf_multiplier u_term (
      .a(locator_q),
      .b(gamma_work[j-1]),
      .product(product[j])
    );
  end

  assign product[0] = '0;

  always_ff @(posedge clk) begin
    if (first_q) begin
      gamma_work[0] <= 10'h001;
      gamma_work[1] <= erasure_q ? locator_q : 10'h000;
      for (int j = 2; j <= 16; j++) begin
        gamma_work[j] <= '0;
      end
    end else if (multiply) begin
      for (int j = 1; j <= 16; j++) begin
        gamma_work[j] <= gamma_work[j] ^ product[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_q) begin
      count <= {8'd0, erasure_q};
    end else if (accept_q && erasure_q) begin
      count <= count + 9'd1;
    end
  end

  // handoff
  logic complete;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      done <= 1'b0;
    end else begin
      complete <= last_q;
      done <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      gamma <= gamma_work;
      erasure_count <= count;
      too_many <= count > 9'd16;
    end
  end

endmodule
