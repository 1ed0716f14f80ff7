module rs_forney
  import gf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       phase,
  input  logic             checks_allowed,
  input  logic             start,
  input  logic             cand_valid,
  input  logic             cand_first,
  input  logic             cand_last,
  input  logic [7:0]       cand_position,
  input  logic             is_root,
  input  logic [9:0]       omega_value,
  input  logic [9:0]       lambda_odd_value,
  input  logic [4:0]       degree,
  input  logic [8:0]       erasure_count,
  input  logic             fail_early,
  input  logic             good_in,
  output logic             done,
  output logic [15:0][17:0] list,
  output logic [4:0]       list_count,
  output logic             failed,
  output logic             good,
  output logic             stat_valid,
  output logic [4:0]       stat_corrected,
  output logic [4:0]       stat_erasures,
  output logic             stat_failed
);

  // assertions armed within the unit's own reset, at an edge where checks_allowed (assertions only)
  // shows the partition's rst_sym_n held as a real reset, because a random start state can break them
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    checks_armed <= checks_armed || (checks_allowed && rst_n === 1'b0);
  end

  localparam int DATA_SYMBOLS = 240;

  // key equation results of this pass
  logic [4:0] degree_q;
  logic [8:0] erasure_count_q;
  logic       fail_early_q;
  logic       good_q;

  always_ff @(posedge clk) begin
    if (start) begin
      degree_q <= degree;
      erasure_count_q <= erasure_count;
      fail_early_q <= fail_early;
      good_q <= good_in;
    end
  end

  // root count, with position 255 decided in the cycle that presents it
  logic [4:0] root_count;
  logic [4:0] root_base;
  logic       count_matches;

  assign root_base = cand_first ? 5'd0 : root_count;
  assign count_matches = is_root ? ({1'b0, root_base} + 6'd1 == {1'b0, degree_q}) : (root_base == degree_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_count <= '0;
    end else if (cand_valid && is_root && root_base != 5'd31) begin
      root_count <= root_base + 5'd1;
    end else if (cand_valid) begin
      root_count <= root_base;
    end
  end

  // candidate register
  logic       stage_root;
  logic       stage_entry;
  logic       stage_first;
  logic       stage_last;
  logic [7:0] stage_position;
  logic [9:0] stage_omega;
  logic [9:0] stage_lambda_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_root <= 1'b0;
      stage_entry <= 1'b0;
      stage_first <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      stage_root <= cand_valid && is_root;
      // check symbols are never corrected, so only data positions enter the list. the values of the
      // last positions could not be ready by done, but their roots still count.
      stage_entry <= cand_valid && is_root && (cand_position < 8'(DATA_SYMBOLS));
      stage_first <= cand_valid && cand_first;
      stage_last <= cand_valid && cand_last;
    end
  end

  always_ff @(posedge clk) begin
    stage_position <= cand_position;
    stage_omega <= omega_value;
    stage_lambda_odd <= lambda_odd_value;
  end

  // nonzero error values over all 256 positions
  logic       corrected_event;
  logic [4:0] corrected_count;
  logic [4:0] corrected_base;
  logic [4:0] corrected_next;

  assign corrected_event = stage_root && (stage_omega != '0) && (stage_lambda_odd != '0);
  assign corrected_base = stage_first ? 5'd0 : corrected_count;
  assign corrected_next = (corrected_event && corrected_base != 5'd31) ? corrected_base + 5'd1 : corrected_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count <= '0;
    end else begin
      corrected_count <= corrected_next;
    end
  end

  // error value omega / lambda_odd
  localparam int INVERSE_STAGES = 4;

  logic [9:0]                           inverse;
  logic [INVERSE_STAGES-1:0]            delay_entry;
  logic [INVERSE_STAGES-1:0][7:0]       delay_position;
  logic [INVERSE_STAGES-1:0][9:0]       delay_omega;

  gf_inverse u_inverse (
    .clk(clk),
    .operand(stage_lambda_odd),
    .inverse(inverse)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_entry <= '0;
    end else begin
      delay_entry <= {delay_entry[INVERSE_STAGES-2:0], stage_entry};
    end
  end

  always_ff @(posedge clk) begin
    delay_position <= {delay_position[INVERSE_STAGES-2:0], stage_position};
    delay_omega <= {delay_omega[INVERSE_STAGES-2:0], stage_omega};
  end

  logic [9:0] error_value;
  logic       entry_valid;
  logic [7:0] entry_position;
  logic [9:0] entry_value;

  gf_multiplier u_value (
    .a(delay_omega[INVERSE_STAGES-1]),
    .b(inverse),
    .product(error_value)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= delay_entry[INVERSE_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    entry_position <= delay_position[INVERSE_STAGES-1];
    entry_value <= error_value;
  end

  // working list in increasing position
  logic [15:0][17:0] list_work;
  logic [4:0]        write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (done) begin
      write_count <= '0;
    end else if (entry_valid && !write_count[4]) begin
      write_count <= write_count + 5'd1;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (entry_valid && write_count == 5'(i)) begin
        list_work[i] <= {entry_position, entry_value};
      end
    end
  end

  // results, held until the next done, with value 0 in unused entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= cand_valid && cand_last;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid && cand_last) begin
      for (int i = 0; i < 16; i++) begin
        list[i][17:10] <= list_work[i][17:10];
        list[i][9:0] <= (5'(i) < write_count) ? list_work[i][9:0] : 10'h000;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
      failed <= 1'b0;
      good <= 1'b0;
    end else if (cand_valid && cand_last) begin
      list_count <= write_count;
      failed <= fail_early_q || !count_matches;
      good <= good_q;
    end
  end

  // status report
  logic       report_pending;
  logic [4:0] report_corrected;
  logic [4:0] report_erasures;
  logic       report_failed;
  logic       report_load;

  assign report_load = !phase[0];

  always_ff @(posedge clk) begin
    if (stage_last) begin
      report_corrected <= failed ? 5'd0 : corrected_next;
      report_erasures <= (erasure_count_q > 9'd31) ? 5'd31 : erasure_count_q[4:0];
      report_failed <= failed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_pending <= 1'b0;
    end else if (stage_last) begin
      report_pending <= good;
    end else if (report_load) begin
      report_pending <= 1'b0;
    end
  end

  // loads only at edges that begin phase 1 or 3, so each report is held for one clk_half cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_valid <= 1'b0;
      stat_corrected <= '0;
      stat_erasures <= '0;
      stat_failed <= 1'b0;
    end else if (report_load) begin
      stat_valid <= report_pending;
      if (report_pending) begin
        stat_corrected <= report_corrected;
        stat_erasures <= report_erasures;
        stat_failed <= report_failed;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stat_valid != $past(stat_valid)) begin
      assert (!checks_armed || phase[0])
        else $error("rs_forney: stat_valid changed at an edge that begins phase %0d", phase);
    end
  end

endmodule
