// First array index at or after a start whose offset passes a threshold, by halving steps.
module ras_expander_search (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic [11:0]        first_index,
  input  logic signed [23:0] first_offset,
  input  logic [15:0]        pitch,
  input  logic [11:0]        last_index,
  input  logic signed [23:0] threshold,       // find offset > threshold
  output logic               busy,
  output logic               found,
  output logic [11:0]        index,
  output logic signed [23:0] offset
);

  // Invariant while busy: offset_acc <= threshold and index_acc <= last_index.
  logic [12:0]        index_acc;
  logic signed [31:0] offset_acc;
  logic [12:0]        index_step;
  logic signed [31:0] offset_step;
  logic signed [31:0] bound;
  logic [11:0]        last;
  logic [15:0]        pitch_q;
  logic               finishing;

  logic [12:0]        index_try;
  logic signed [31:0] offset_try;

  assign index_try = index_acc + index_step;
  assign offset_try = offset_acc + offset_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      found <= 1'b0;
      index <= '0;
      offset <= '0;
      index_acc <= '0;
      offset_acc <= '0;
      index_step <= '0;
      offset_step <= '0;
      bound <= '0;
      last <= '0;
      pitch_q <= '0;
      finishing <= 1'b0;
    end else if (start) begin
      index <= first_index;
      offset <= first_offset;
      index_acc <= {1'b0, first_index};
      offset_acc <= 32'(first_offset);
      index_step <= 13'd2048;
      offset_step <= 32'({pitch, 11'd0});
      bound <= 32'(threshold);
      last <= last_index;
      pitch_q <= pitch;
      finishing <= 1'b0;
      if (first_index > last_index) begin
        busy <= 1'b0;
        found <= 1'b0;
      end else if (first_offset > threshold) begin
        busy <= 1'b0;
        found <= 1'b1;
      end else begin
        busy <= 1'b1;
        found <= 1'b0;
      end
    end else if (busy && finishing) begin
      busy <= 1'b0;
      found <= index_acc + 13'd1 <= {1'b0, last};
      index <= 12'(index_acc + 13'd1);
      offset <= 24'(offset_acc + 32'(pitch_q));
    end else if (busy) begin
      if (index_try <= {1'b0, last} && offset_try <= bound) begin
        index_acc <= index_try;
        offset_acc <= offset_try;
      end
      index_step <= index_step >> 1;
      offset_step <= offset_step >>> 1;
      finishing <= index_step == 13'd1;
    end
  end

endmodule
