module descriptor_queue #(
  parameter int WIDTH = 15,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reset_seen,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   fill;
  logic [DEPTH-1:0]         entry_load;
  logic [DEPTH-1:0]         entry_clock;
  logic [WIDTH-1:0]         entries [DEPTH];

  assign empty = (fill == '0);
  assign head_data = entries[read_pointer];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fill <= fill + (POINTER_WIDTH + 1)'(push) - (POINTER_WIDTH + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!push || !(fill == (POINTER_WIDTH + 1)'(DEPTH)) || pop)
        else $error("descriptor_queue: push into a full queue");
      assert (!pop || !empty)
        else $error("descriptor_queue: pop from an empty queue");
    end
  end

  // entry storage
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    assign entry_load[index] = push && (write_pointer == POINTER_WIDTH'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[index])
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clock[index]) begin
      entry_q <= push_data;
    end

    assign entries[index] = entry_q;
  end

endmodule
