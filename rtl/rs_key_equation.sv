module rs_key_equation
  import gf_pkg::*;
#(
  parameter int PE_COUNT = 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [15:0][9:0] syndrome,
  input  logic [16:0][9:0] gamma,
  input  logic [8:0]       erasure_count_in,
  input  logic             too_many,
  input  logic             good_in,
  output logic             done,
  output logic [16:0][9:0] lambda,
  output logic [15:0][9:0] omega,
  output logic [4:0]       degree,
  output logic [8:0]       erasure_count,
  output logic             fail_early,
  output logic             good
);

  localparam int FOLD = (17 + PE_COUNT - 1) / PE_COUNT;
  localparam int ITERATION_CYCLES = 2 * FOLD;
  localparam int SLOT_WIDTH = $clog2(ITERATION_CYCLES);

  // syndrome, gamma and erasure_count_in are read during the whole run and are not copied, because
  // the units that drive them hold them for 256 cycles after start.

  // sequencer, 16 iterations of 2 * FOLD cycles and 8 evaluator steps of FOLD cycles
  logic                  busy;
  logic                  evaluating;
  logic [3:0]            iteration;
  logic [SLOT_WIDTH-1:0] slot;
  logic                  iteration_end;
  logic                  step_end;
  logic                  finish;

  assign iteration_end = busy && !evaluating && (slot == SLOT_WIDTH'(ITERATION_CYCLES - 1));
  assign step_end = busy && evaluating && (slot == SLOT_WIDTH'(FOLD - 1));
  assign finish = step_end && (iteration == 4'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      evaluating <= 1'b0;
      iteration <= '0;
      slot <= '0;
    end else if (start) begin
      busy <= 1'b1;
      evaluating <= 1'b0;
      iteration <= '0;
      slot <= SLOT_WIDTH'(1);
    end else if (iteration_end) begin
      slot <= '0;
      iteration <= iteration + 4'd1;
      if (iteration == 4'd15) begin
        evaluating <= 1'b1;
      end
    end else if (step_end) begin
      slot <= '0;
      iteration <= iteration + 4'd1;
      if (iteration == 4'd7) begin
        busy <= 1'b0;
        evaluating <= 1'b0;
      end
    end else if (busy) begin
      slot <= slot + SLOT_WIDTH'(1);
    end
  end

  // cycle decode
  logic                  discrepancy_cycle;
  logic                  update_cycle;
  logic                  first_group;
  logic [SLOT_WIDTH-1:0] group;

  assign discrepancy_cycle = busy && !evaluating && (slot < SLOT_WIDTH'(FOLD));
  assign update_cycle = busy && !evaluating && (slot >= SLOT_WIDTH'(FOLD));
  assign first_group = (slot == '0);

  // updates take the high group first, so that B_(j-1) of the low group is still the old value
  assign group = update_cycle ? SLOT_WIDTH'(ITERATION_CYCLES - 1) - slot : slot;

  // working registers
  logic [16:0][9:0] lambda_work;
  logic [16:0][9:0] correction;
  logic [15:0][9:0] window;
  logic [9:0]       delta;
  logic [9:0]       lower_sum;
  logic [9:0]       scale;
  logic [4:0]       length;

  // iteration decisions
  logic       skip;
  logic       change;
  logic [9:0] length_next;

  // the first f iterations belong to the erasures already held in gamma, so they only move the window
  assign skip = {5'd0, iteration} < erasure_count_in;
  assign change = !skip && (delta != '0) && ({4'd0, length, 1'b0} <= {6'd0, iteration} + {1'b0, erasure_count_in});
  assign length_next = {6'd0, iteration} + 10'd1 + {1'b0, erasure_count_in} - {5'd0, length};

  // processing elements
  logic [PE_COUNT-1:0][9:0] product_a;
  logic [PE_COUNT-1:0][9:0] product_b;

  for (genvar p = 0; p < PE_COUNT; p++) begin : g_pe
    logic [9:0] lambda_operand;
    logic [9:0] window_operand;
    logic [9:0] lower_operand;
    logic [9:0] correction_operand;

    always_comb begin
      lambda_operand = '0;
      window_operand = '0;
      lower_operand = '0;
      correction_operand = '0;
      for (int g = 0; g < FOLD; g++) begin
        if (group == SLOT_WIDTH'(g)) begin
          if (g * PE_COUNT + p <= 16) begin
            lambda_operand = lambda_work[g * PE_COUNT + p];
          end
          if (g * PE_COUNT + p <= 15) begin
            window_operand = window[g * PE_COUNT + p];
          end
          if (g * PE_COUNT + p <= 7) begin
            lower_operand = window[g * PE_COUNT + p + 8];
          end
          if (g * PE_COUNT + p >= 1 && g * PE_COUNT + p <= 16) begin
            correction_operand = correction[g * PE_COUNT + p - 1];
          end
        end
      end
    end

    // discrepancy, upper omega and scale * lambda_j
    gf_multiplier u_multiplier_a (
      .a(lambda_operand),
      .b(update_cycle ? scale : window_operand),
      .product(product_a[p])
    );

    // delta * B_(j-1) and lower omega
    gf_multiplier u_multiplier_b (
      .a(update_cycle ? delta : lambda_operand),
      .b(update_cycle ? correction_operand : lower_operand),
      .product(product_b[p])
    );
  end

  logic [9:0] sum_a;
  logic [9:0] sum_b;

  always_comb begin
    sum_a = '0;
    sum_b = '0;
    for (int p = 0; p < PE_COUNT; p++) begin
      sum_a = sum_a ^ product_a[p];
      sum_b = sum_b ^ product_b[p];
    end
  end

  logic [9:0] upper_value;
  logic [9:0] lower_value;

  assign upper_value = first_group ? sum_a : (delta ^ sum_a);
  assign lower_value = first_group ? sum_b : (lower_sum ^ sum_b);

  // accumulators
  always_ff @(posedge clk) begin
    // the discrepancy of iteration 0 is S_0 because lambda_0 = 1, which frees its first cycles for loading
    if (start) begin
      delta <= syndrome[0];
    end else if (discrepancy_cycle || evaluating) begin
      delta <= upper_value;
    end
  end

  always_ff @(posedge clk) begin
    if (evaluating) begin
      lower_sum <= lower_value;
    end
  end

  // locator and correction polynomials
  for (genvar j = 0; j <= 16; j++) begin : g_coefficient
    localparam int GROUP = j / PE_COUNT;
    localparam int LANE = j % PE_COUNT;

    logic       updating;
    logic [9:0] shifted;

    assign updating = update_cycle && !skip && (group == SLOT_WIDTH'(GROUP));

    if (j == 0) begin : g_low
      assign shifted = '0;
    end else begin : g_high
      assign shifted = correction[j-1];
    end

    always_ff @(posedge clk) begin
      if (start) begin
        lambda_work[j] <= gamma[j];
        correction[j] <= gamma[j];
      end else if (updating) begin
        lambda_work[j] <= product_a[LANE] ^ product_b[LANE];
        correction[j] <= change ? lambda_work[j] : shifted;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      scale <= 10'h001;
      length <= (erasure_count_in > 9'd16) ? 5'd16 : erasure_count_in[4:0];
    end else if (iteration_end && change) begin
      scale <= delta;
      length <= length_next[4:0];
    end
  end

  // syndrome window S_(r-j), moving up one syndrome an iteration and back down for the evaluator
  always_ff @(posedge clk) begin
    if (start) begin
      window <= '0;
      window[0] <= syndrome[0];
    end else if (iteration_end && iteration != 4'd15) begin
      for (int j = 15; j >= 1; j--) begin
        window[j] <= window[j-1];
      end
      window[0] <= syndrome[iteration + 4'd1];
    end else if (step_end) begin
      for (int j = 0; j < 15; j++) begin
        window[j] <= window[j+1];
      end
      window[15] <= '0;
    end
  end

  // omega 15 down to 8 and 7 down to 0, one pair a step
  logic [6:0][9:0] omega_upper;
  logic [6:0][9:0] omega_lower;
  logic [7:0][9:0] omega_upper_next;
  logic [7:0][9:0] omega_lower_next;

  assign omega_upper_next = {omega_upper[6:0], upper_value};
  assign omega_lower_next = {omega_lower[6:0], lower_value};

  always_ff @(posedge clk) begin
    if (step_end) begin
      omega_upper <= omega_upper_next[6:0];
      omega_lower <= omega_lower_next[6:0];
    end
  end

  // results, held until the next done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      lambda <= lambda_work;
      for (int i = 0; i < 8; i++) begin
        omega[i] <= omega_lower_next[i];
        omega[i + 8] <= omega_upper_next[i];
      end
      degree <= length;
      erasure_count <= erasure_count_in;
      fail_early <= too_many || ({4'd0, length, 1'b0} > 10'd16 + {1'b0, erasure_count_in});
      good <= good_in;
    end
  end

endmodule
