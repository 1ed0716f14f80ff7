module packet_delineator (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cb_valid,
  input  logic       cb_data,
  input  logic [9:0] cb_symbol,
  input  logic       cb_failed,

  output logic [7:0] dn_data,
  output logic       dn_valid,
  output logic       dn_first,
  output logic       dn_last,
  output logic       dn_error
);

  localparam logic [1:0] TYPE_IDLE = 2'd0;
  localparam logic [1:0] TYPE_FIRST = 2'd1;
  localparam logic [1:0] TYPE_LAST = 2'd3;
  localparam int MAX_PACKET = 1024;

  // input register

  logic       in_valid_q;
  logic       in_data_q;
  logic [1:0] in_type_q;
  logic [7:0] in_byte_q;
  logic       in_failed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_data_q <= 1'b0;
      in_type_q <= TYPE_IDLE;
      in_byte_q <= '0;
      in_failed_q <= 1'b0;
    end else begin
      in_valid_q <= cb_valid;
      in_data_q <= cb_data;
      in_type_q <= cb_symbol[9:8];
      in_byte_q <= cb_symbol[7:0];
      in_failed_q <= cb_failed;
    end
  end

  // packet state

  logic        open_q;
  logic [10:0] count_q;
  logic        byte_slot;
  logic        stream_broken;
  logic        packet_full;

  assign byte_slot = in_valid_q && in_data_q;
  assign stream_broken = !in_valid_q;
  assign packet_full = count_q == 11'(MAX_PACKET);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      count_q <= '0;
      dn_valid <= 1'b0;
      dn_data <= '0;
      dn_first <= 1'b0;
      dn_last <= 1'b0;
      dn_error <= 1'b0;
    end else begin
      dn_valid <= 1'b0;
      dn_data <= 8'd0;
      dn_first <= 1'b0;
      dn_last <= 1'b0;
      dn_error <= 1'b0;

      if (open_q && stream_broken) begin
        open_q <= 1'b0;
        dn_last <= 1'b1;
        dn_error <= 1'b1;
      end else if (byte_slot && in_type_q == TYPE_FIRST) begin
        open_q <= 1'b1;
        count_q <= 11'd1;
        dn_valid <= 1'b1;
        dn_data <= in_byte_q;
        dn_first <= 1'b1;
        dn_error <= in_failed_q;
      end else if (byte_slot && open_q && (in_type_q == TYPE_IDLE || packet_full)) begin
        open_q <= 1'b0;
        dn_last <= 1'b1;
        dn_error <= 1'b1;
      end else if (byte_slot && open_q) begin
        count_q <= count_q + 11'd1;
        dn_valid <= 1'b1;
        dn_data <= in_byte_q;
        dn_last <= in_type_q == TYPE_LAST;
        dn_error <= in_failed_q;
        if (in_type_q == TYPE_LAST) begin
          open_q <= 1'b0;
        end
      end
    end
  end

endmodule
