// Hierarchy expander: root walk, hierarchy walker and the rectangle FIFO toward the clipper.
module ras_expander
  import ras_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // STRIPE
  input  logic               stripe_start,
  input  logic [9:0]         root_addr,
  input  logic [11:0]        frames,
  output logic               walking,

  // LIBRARY
  output logic               rd_en,
  output logic [7:0]         rd_group,
  input  logic               rd_valid,
  input  logic [255:0]       rd_data,

  // RECTANGLE FIFO HEAD
  output logic               out_valid,
  input  logic               out_ready,
  output logic               out_end,
  output logic               out_last,
  output logic signed [23:0] out_x0,
  output logic signed [23:0] out_y0,
  output logic signed [23:0] out_x1,
  output logic signed [23:0] out_y1,

  // EVENTS
  output logic               event_depth,
  output logic               event_format,
  output logic               event_slow
);

  localparam int FIFO_DEPTH = 8;                // the clipper's queue holds the lead
  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_BITS = 2 + 4 * COORD_BITS;
  localparam int INST_BITS = 1 + 1 + 10 + 10 + 3 + 2 * COORD_BITS + 1;

  // STRIPE PARAMETERS
  // The root address is held here for the whole walk.
  logic [9:0]         root_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_held <= '0;
    end else if (stripe_start) begin
      root_held <= root_addr;
    end
  end

  // ROOT WALK
  logic               root_req_valid;
  logic [7:0]         root_req_group;
  logic               root_req_grant;
  logic               root_rsp_valid;
  logic               root_inst_valid;
  logic [INST_BITS-1:0] root_inst;
  logic               root_inst_ready;
  logic               root_event_format;
  logic               root_event_slow;

  logic               root_inst_end;
  logic               root_inst_last;
  logic [9:0]         root_inst_child;
  logic [9:0]         root_inst_body_end;
  logic [2:0]         root_inst_orient;
  logic signed [23:0] root_inst_x;
  logic signed [23:0] root_inst_y;
  logic               root_inst_inside;

  ras_expander_root u_root (
    .clk           (clk),
    .rst_n         (rst_n),
    .stripe_start  (stripe_start),
    .root_addr     (root_held),
    .frames        (frames),
    .req_valid     (root_req_valid),
    .req_group     (root_req_group),
    .req_grant     (root_req_grant),
    .rsp_valid     (root_rsp_valid),
    .rsp_data      (rd_data),
    .inst_valid    (root_inst_valid),
    .inst_end      (root_inst_end),
    .inst_last     (root_inst_last),
    .inst_child    (root_inst_child),
    .inst_body_end (root_inst_body_end),
    .inst_orient   (root_inst_orient),
    .inst_x        (root_inst_x),
    .inst_y        (root_inst_y),
    .inst_inside   (root_inst_inside),
    .inst_ready    (root_inst_ready),

    .event_format  (root_event_format),
    .event_slow    (root_event_slow)
  );

  assign root_inst = {root_inst_end, root_inst_last, root_inst_child, root_inst_body_end,
                      root_inst_orient, root_inst_x, root_inst_y, root_inst_inside};

  // INSTANCE QUEUE
  // Four deep, so that the root walk can start the next frame while the
  // walker is still busy with the last instances of this one. Entry 0 is the
  // head, which the walker reads straight from its flops.
  logic [INST_BITS-1:0] queue [QUEUE_DEPTH];
  logic [2:0]         queue_count;
  logic               queue_push;
  logic               queue_pop;
  logic [2:0]         queue_slot;                   // entry that a push fills
  logic [INST_BITS-1:0] queue_head;

  assign root_inst_ready = queue_count != 3'(QUEUE_DEPTH);
  assign queue_push = root_inst_valid && root_inst_ready;
  assign queue_slot = queue_count - 3'(queue_pop);
  assign queue_head = queue[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue[entry] <= '0;
      end
    end else if (stripe_start) begin
      queue_count <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (queue_push && 3'(entry) == queue_slot) begin
          queue[entry] <= root_inst;
        end else if (queue_pop && entry < QUEUE_DEPTH - 1) begin
          queue[entry] <= queue[entry + 1];
        end
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // HIERARCHY WALK
  logic               walk_req_valid;
  logic [7:0]         walk_req_group;
  logic               walk_rsp_valid;
  logic [4:0]         fifo_count;
  logic               emit_valid;
  logic               emit_end;
  logic               emit_last;
  logic signed [23:0] emit_x0;
  logic signed [23:0] emit_y0;
  logic signed [23:0] emit_x1;
  logic signed [23:0] emit_y1;
  logic               walk_event_format;
  logic [7:0]         response_group;

  ras_expander_walk #(
    .FIFO_DEPTH    (FIFO_DEPTH)
  ) u_walk (
    .clk           (clk),
    .rst_n         (rst_n),
    .stripe_start  (stripe_start),
    .root_addr     (root_held),
    .scan_en       (scan_en),
    .inst_valid    (queue_count != 3'd0),
    .inst_end      (queue_head[INST_BITS-1]),
    .inst_last     (queue_head[INST_BITS-2]),
    .inst_child    (queue_head[INST_BITS-3 -: 10]),
    .inst_body_end (queue_head[INST_BITS-13 -: 10]),
    .inst_orient   (queue_head[INST_BITS-23 -: 3]),
    .inst_x        (queue_head[25 +: 24]),
    .inst_y        (queue_head[1 +: 24]),
    .inst_inside   (queue_head[0]),
    .inst_pop      (queue_pop),
    .coming_valid  (root_inst_valid && !root_inst_end),
    .coming_child  (root_inst_child),
    .coming_body_end (root_inst_body_end),

    .req_valid     (walk_req_valid),
    .req_group     (walk_req_group),
    .req_grant     (walk_req_valid),
    .rsp_valid     (walk_rsp_valid),
    .rsp_group     (response_group),
    .rsp_data      (rd_data),
    .fifo_count    (fifo_count),
    .emit_valid    (emit_valid),
    .emit_end      (emit_end),
    .emit_last     (emit_last),
    .emit_x0       (emit_x0),
    .emit_y0       (emit_y0),
    .emit_x1       (emit_x1),
    .emit_y1       (emit_y1),
    .event_depth   (event_depth),
    .event_format  (walk_event_format)
  );

  // LIBRARY PORT
  // The walker goes first; its misses stall the rectangles, the root walk runs ahead.
  logic [8:0]         tag [4];                      // {walker, group} of each read in flight
  logic [2:0]         tag_count;

  assign root_req_grant = root_req_valid && !walk_req_valid;
  assign rd_en = walk_req_valid || root_req_valid;
  assign rd_group = walk_req_valid ? walk_req_group : root_req_group;
  assign walk_rsp_valid = rd_valid && tag[0][8];
  assign root_rsp_valid = rd_valid && !tag[0][8];
  assign response_group = tag[0][7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= '0;
      for (int entry = 0; entry < 4; entry++) begin
        tag[entry] <= '0;
      end
    end else begin
      tag_count <= tag_count + 3'(rd_en) - 3'(rd_valid);
      for (int entry = 0; entry < 4; entry++) begin
        if (rd_valid && entry < 3) begin
          tag[entry] <= tag[entry + 1];
        end
        if (rd_en && 3'(entry) == tag_count - 3'(rd_valid)) begin
          tag[entry] <= {walk_req_valid, rd_group};
        end
      end
    end
  end

  // RECTANGLE FIFO
  logic [ENTRY_BITS-1:0] fifo [FIFO_DEPTH];
  logic [2:0]         fifo_read;
  logic [2:0]         fifo_write;
  logic [ENTRY_BITS-1:0] fifo_head;
  logic               fifo_pop;

  assign fifo_pop = out_valid && out_ready;
  assign fifo_head = fifo[fifo_read];
  assign out_valid = fifo_count != 5'd0;
  assign out_end = fifo_head[ENTRY_BITS-1];
  assign out_last = fifo_head[ENTRY_BITS-2];
  assign out_x0 = fifo_head[3*COORD_BITS +: COORD_BITS];
  assign out_y0 = fifo_head[2*COORD_BITS +: COORD_BITS];
  assign out_x1 = fifo_head[COORD_BITS +: COORD_BITS];
  assign out_y1 = fifo_head[0 +: COORD_BITS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        fifo[entry] <= '0;
      end
    end else begin
      if (emit_valid) begin
        fifo[fifo_write] <= {emit_end, emit_last, emit_x0, emit_y0, emit_x1, emit_y1};
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 5'(emit_valid) - 5'(fifo_pop);
    end
  end

  // STRIPE STATE AND EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      event_format <= 1'b0;
      event_slow <= 1'b0;
    end else begin
      if (stripe_start) begin
        walking <= 1'b1;
      end else if (emit_valid && emit_end && emit_last) begin
        walking <= 1'b0;
      end
      event_format <= root_event_format || walk_event_format;
      event_slow <= root_event_slow;
    end
  end

endmodule
