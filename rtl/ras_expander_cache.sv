// Record cache of the walker: fully associative groups of four records.
module ras_expander_cache #(
  parameter int WAYS = 14,
  parameter int CUR_CANDIDATES = 4,
  parameter int NEXT_CANDIDATES = 5,
  parameter int PROBES = 5,
  parameter int HELD = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         scan_en,

  // DATA PORTS
  // Tags are compared for every candidate group; the walk picks one, late.
  input  logic [7:0]   cur_candidate [CUR_CANDIDATES],
  input  logic [CUR_CANDIDATES-1:0] cur_pick,
  output logic         cur_hit,
  output logic [255:0] cur_data,
  input  logic [7:0]   next_candidate [NEXT_CANDIDATES],
  input  logic [NEXT_CANDIDATES-1:0] next_pick,
  output logic         next_hit,
  output logic [255:0] next_data,

  // TAG PROBES
  input  logic [7:0]   probe_group [PROBES],
  output logic [PROBES-1:0] probe_hit,

  // GROUPS HELD BY THE WALK
  input  logic [7:0]   held_group [HELD],
  input  logic [HELD-1:0] held_valid,

  // FILL FROM THE LIBRARY
  input  logic         fill_valid,
  input  logic [7:0]   fill_group,
  input  logic [255:0] fill_data
);

  logic [255:0]    way_data [WAYS];
  logic [7:0]      way_group [WAYS];
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_recent;
  logic [WAYS-1:0] way_held;

  logic [WAYS-1:0] cur_match [CUR_CANDIDATES];
  logic [WAYS-1:0] next_match [NEXT_CANDIDATES];
  logic [CUR_CANDIDATES-1:0] cur_bypass;
  logic [NEXT_CANDIDATES-1:0] next_bypass;
  logic [WAYS-1:0] cur_way;
  logic [WAYS-1:0] next_way;
  logic            cur_from_fill;
  logic            next_from_fill;
  logic [WAYS-1:0] match_fill;
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] recent_set;
  logic            write_fill;

  // TAG COMPARES
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      for (int cand = 0; cand < CUR_CANDIDATES; cand++) begin
        cur_match[cand][way] = way_valid[way] && way_group[way] == cur_candidate[cand];
      end
      for (int cand = 0; cand < NEXT_CANDIDATES; cand++) begin
        next_match[cand][way] = way_valid[way] && way_group[way] == next_candidate[cand];
      end
      match_fill[way] = way_valid[way] && way_group[way] == fill_group;
    end
    for (int cand = 0; cand < CUR_CANDIDATES; cand++) begin
      cur_bypass[cand] = fill_valid && fill_group == cur_candidate[cand];
    end
    for (int cand = 0; cand < NEXT_CANDIDATES; cand++) begin
      next_bypass[cand] = fill_valid && fill_group == next_candidate[cand];
    end
    for (int probe = 0; probe < PROBES; probe++) begin
      probe_hit[probe] = fill_valid && fill_group == probe_group[probe];
      for (int way = 0; way < WAYS; way++) begin
        if (way_valid[way] && way_group[way] == probe_group[probe]) begin
          probe_hit[probe] = 1'b1;
        end
      end
    end
  end

  // PICK
  // A group on the fill bus in this cycle is taken from the bus.
  always_comb begin
    cur_way = '0;
    next_way = '0;
    cur_from_fill = 1'b0;
    next_from_fill = 1'b0;
    for (int cand = 0; cand < CUR_CANDIDATES; cand++) begin
      if (cur_pick[cand]) begin
        cur_way = cur_way | (cur_bypass[cand] ? '0 : cur_match[cand]);
        cur_from_fill = cur_from_fill || cur_bypass[cand];
      end
    end
    for (int cand = 0; cand < NEXT_CANDIDATES; cand++) begin
      if (next_pick[cand]) begin
        next_way = next_way | (next_bypass[cand] ? '0 : next_match[cand]);
        next_from_fill = next_from_fill || next_bypass[cand];
      end
    end
  end

  assign cur_hit = cur_from_fill || (|cur_way);
  assign next_hit = next_from_fill || (|next_way);

  always_comb begin
    cur_data = cur_from_fill ? fill_data : '0;
    next_data = next_from_fill ? fill_data : '0;
    for (int way = 0; way < WAYS; way++) begin
      if (cur_way[way]) begin
        cur_data = cur_data | way_data[way];
      end
      if (next_way[way]) begin
        next_data = next_data | way_data[way];
      end
    end
  end

  // HELD GROUPS
  // A group that the window or a stack level holds is never the victim. The
  // marks are a cycle old, which costs at most a read again, never a record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_held <= '0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        way_held[way] <= 1'b0;
        for (int entry = 0; entry < HELD; entry++) begin
          if (held_valid[entry] && way_group[way] == held_group[entry]) begin
            way_held[way] <= 1'b1;
          end
        end
      end
    end
  end

  // REPLACEMENT
  // An empty way first, then one neither held nor recently used, then any
  // that is not held. When every way is held the fill is not kept: the
  // window that asked for it takes it from the bus all the same.
  always_comb begin
    victim = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!way_held[way]) begin
        victim = '0;
        victim[way] = 1'b1;
      end
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!way_held[way] && !way_recent[way]) begin
        victim = '0;
        victim[way] = 1'b1;
      end
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!way_valid[way]) begin
        victim = '0;
        victim[way] = 1'b1;
      end
    end
  end

  assign write_fill = fill_valid && !(|match_fill) && (|victim);

  assign recent_set = cur_way | next_way;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      way_valid <= '0;
      way_recent <= '0;
    end else if (flush) begin
      way_valid <= '0;
      way_recent <= '0;
    end else begin
      if (&(way_recent | recent_set)) begin
        way_recent <= recent_set;
      end else begin
        way_recent <= way_recent | recent_set;
      end
      for (int way = 0; way < WAYS; way++) begin
        if (write_fill && victim[way]) begin
          way_valid[way] <= 1'b1;
        end
      end
    end
  end

  // WAY STORAGE
  // Each way's group and records are clocked only when a fill writes them.
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic way_clock;

    ras_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_fill && victim[way]),
      .scan_en   (scan_en),
      .gated_clk (way_clock)
    );

    logic [7:0]   group_q;
    logic [255:0] data_q;

    always_ff @(posedge way_clock or negedge rst_n) begin
      if (!rst_n) begin
        group_q <= '0;
        data_q <= '0;
      end else begin
        group_q <= fill_group;
        data_q <= fill_data;
      end
    end

    assign way_group[way] = group_q;
    assign way_data[way] = data_q;
  end

endmodule
