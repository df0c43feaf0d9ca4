// Layout stream loader: skid buffer, library writes and checks of each stripe.
module ras_layout_in
  import ras_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // LAYOUT STREAM
  input  logic [63:0] layout_tdata,
  input  logic        layout_tvalid,
  output logic        layout_tready,
  input  logic        layout_tlast,

  // CONTROL
  input  logic        mbist_mode,
  input  logic        ctrl_enable,
  input  logic [11:0] stripe_frames,

  // LIBRARY WRITES
  output logic        wr_en,
  output logic [9:0]  wr_addr,
  output logic [63:0] wr_data,

  // HANDOVER
  output logic        stripe_start,
  output logic [9:0]  root_addr,
  output logic [11:0] frames,
  input  logic        walking,
  output logic        loading,

  // EVENTS
  output logic        event_overflow,
  output logic        event_format,
  output logic        event_slow
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE,
    DRAIN,
    CHECK,
    HANDOVER
  } state_t;

  state_t state;
  state_t state_next;

  logic [64:0] slot [2];             // {tlast, tdata}
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        accept;
  logic        pop;

  logic [10:0] record_index;         // records decoded so far in this packet
  logic        overflowed;
  logic        have_header;
  logic [9:0]  last_header;
  logic [9:0]  last_length;
  logic        last_header_wide;
  logic        nonroot_wide;
  logic        walk_seen;

  logic [63:0] record;
  logic        record_last;
  logic        is_header;
  logic        header_wide;
  logic signed [9:0] header_width;
  logic signed [9:0] header_height;
  logic [10:0] root_end;
  logic        stripe_good;

  // SKID BUFFER
  assign accept = layout_tvalid && layout_tready;
  assign pop = skid_count != 2'd0;
  assign record = slot[read_slot][63:0];
  assign record_last = slot[read_slot][64];

  always_comb begin
    skid_count_next = skid_count;
    if (accept && !pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (pop && !accept) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot[0] <= '0;
      slot[1] <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
      // The free slot takes the bus whenever the port is ready, so that tvalid
      // only moves the pointers: it arrives late, from across the die.
      if (layout_tready) begin
        slot[write_slot] <= {layout_tlast, layout_tdata};
      end
      if (accept) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
    end
  end

  // PORT STATE
  // The port closes at the beat with tlast and opens again once the stripe has
  // been dropped or the expander has finished walking it.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (accept) begin
          state_next = layout_tlast ? DRAIN : TAKE;
        end
      end
      TAKE: begin
        if (accept && layout_tlast) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (pop && record_last) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        state_next = stripe_good ? HANDOVER : IDLE;
      end
      HANDOVER: begin
        if (walk_seen && !walking) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      layout_tready <= 1'b0;
      walk_seen <= 1'b0;
      frames <= '0;
    end else begin
      state <= state_next;
      layout_tready <= !mbist_mode && skid_count_next != 2'd2
                       && ((state_next == IDLE && ctrl_enable && !walking) || state_next == TAKE);
      walk_seen <= (state == HANDOVER) && (walk_seen || walking);
      if (state == IDLE && accept) begin
        frames <= stripe_frames;
      end
    end
  end

  assign loading = (state == TAKE) || (state == DRAIN) || (state == CHECK)
                   || (state == HANDOVER && !walk_seen);

  // RECORD DECODE
  assign is_header = record[63:62] == REC_HEADER;
  assign header_width = $signed({1'b0, record[17:9]}) - $signed({1'b0, record[35:27]});
  assign header_height = $signed({1'b0, record[8:0]}) - $signed({1'b0, record[26:18]});
  assign header_wide = (header_width > 10'(FRAME_QP)) || (header_height > 10'(FRAME_QP));

  assign wr_en = pop && !overflowed && !record_index[10];
  assign wr_addr = record_index[9:0];
  assign wr_data = record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_index <= '0;
      overflowed <= 1'b0;
      have_header <= 1'b0;
      last_header <= '0;
      last_length <= '0;
      last_header_wide <= 1'b0;
      nonroot_wide <= 1'b0;
    end else if (state == CHECK) begin
      record_index <= '0;
      overflowed <= 1'b0;
      have_header <= 1'b0;
      last_header_wide <= 1'b0;
      nonroot_wide <= 1'b0;
    end else if (pop) begin
      if (!record_index[10]) begin
        record_index <= record_index + 11'd1;
      end
      if (record_index[10]) begin
        overflowed <= 1'b1;
      end
      if (is_header && !record_index[10]) begin
        have_header <= 1'b1;
        last_header <= record_index[9:0];
        last_length <= record[61:52];
        last_header_wide <= header_wide;
        nonroot_wide <= nonroot_wide || (have_header && last_header_wide);
      end
    end
  end

  // STRIPE CHECK
  // record_index holds the packet length here; the root body must end inside it.
  assign root_end = {1'b0, last_header} + {1'b0, last_length};
  assign stripe_good = !overflowed && have_header && frames != 12'd0 && root_end < record_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_start <= 1'b0;
      root_addr <= '0;
      event_overflow <= 1'b0;
      event_format <= 1'b0;
      event_slow <= 1'b0;
    end else begin
      stripe_start <= (state == CHECK) && stripe_good;
      event_overflow <= pop && !overflowed && record_index[10];
      event_format <= (state == CHECK) && !overflowed && !stripe_good;
      event_slow <= (state == CHECK) && stripe_good && nonroot_wide;
      if (state == CHECK) begin
        root_addr <= last_header;
      end
    end
  end

endmodule
