// Leaf table of the walker: the rectangle of each single-rectangle cell opened in this stripe.
module ras_expander_leaf #(
  parameter int ENTRIES = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  // LOOKUP
  // Every record of the walker's window is tested at once, so that the walk
  // only picks a bit; the rectangle is read for the REF in hand.
  input  logic [9:0]   slot_child [8],              // CHILD field of each window record
  output logic [7:0]   slot_hit,
  input  logic [9:0]   lookup_child,
  output logic [35:0]  lookup_rect,

  // LEARN
  input  logic         learn_valid,
  input  logic [9:0]   learn_child,
  input  logic [35:0]  learn_rect
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  logic [ENTRIES-1:0]  entry_valid;
  logic [9:0]          entry_child [ENTRIES];
  logic [35:0]         entry_rect [ENTRIES];
  logic [POINTER_BITS-1:0] replace;
  logic                known;

  // MATCH
  always_comb begin
    slot_hit = '0;
    lookup_rect = '0;
    known = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (entry_valid[entry] && entry_child[entry] == slot_child[slot]) begin
          slot_hit[slot] = 1'b1;
        end
      end
      if (entry_valid[entry] && entry_child[entry] == lookup_child) begin
        lookup_rect = lookup_rect | entry_rect[entry];
      end
      if (entry_valid[entry] && entry_child[entry] == learn_child) begin
        known = 1'b1;
      end
    end
  end

  // LEARN
  // Entries are replaced in turn; a leaf already held is not written again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      replace <= '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        entry_child[entry] <= '0;
        entry_rect[entry] <= '0;
      end
    end else if (flush) begin
      entry_valid <= '0;
      replace <= '0;
    end else if (learn_valid && !known) begin
      entry_valid[replace] <= 1'b1;
      entry_child[replace] <= learn_child;
      entry_rect[replace] <= learn_rect;
      replace <= (replace == POINTER_BITS'(ENTRIES - 1)) ? '0 : replace + POINTER_BITS'(1);
    end
  end

endmodule
