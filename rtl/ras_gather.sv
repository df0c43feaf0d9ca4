// Output gather: joins the tiles' beats, buffers four frames a pair and streams them out.
module ras_gather
  import ras_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_mode,

  // TILE BEATS
  input  logic         px_valid0,
  input  logic         px_valid1,
  input  logic         px_valid2,
  input  logic         px_valid3,
  input  logic [19:0]  px_data0,
  input  logic [19:0]  px_data1,
  input  logic [19:0]  px_data2,
  input  logic [19:0]  px_data3,
  output logic         px_hold,

  // FRAMES FROM THE CLIPPER
  input  logic         frame_sent,
  input  logic         frame_last,

  // PIXEL STREAM
  output logic [79:0]  pix_data,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_last,

  output logic         event_frame_out,
  output logic         event_stripe_out,
  output logic         busy,

  // BIST
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din,
  output logic [255:0] bist_rdata
);

  // Bits that hold the values 0 to value
  function automatic int width_of(input int value);
    int bits;
    bits = 1;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int BEAT_BITS = TILES * 4 * PIXEL_BITS;
  localparam int FRAME_BEATS = BEATS_PER_FRAME;
  localparam int PAIR_BEATS = PAIR_FRAMES * FRAME_BEATS;
  localparam int ADDR_BITS = 8;
  localparam int COUNT_BITS = width_of(PAIR_BEATS);
  localparam int BEAT_INDEX_BITS = width_of(FRAME_BEATS - 1);

  // Edges from a tile's read to the last beat of that read at px_data, at most
  localparam int READ_TO_BEAT = 8;
  // Beats still arriving once px_hold rises: the read-to-beat delay, the two
  // hold registers (here and in the tile) and this unit's input register
  localparam int SKID_DEPTH = READ_TO_BEAT + 3;
  localparam int SKID_BITS = width_of(SKID_DEPTH - 1);
  localparam int SKID_COUNT_BITS = width_of(SKID_DEPTH);
  // Output register and its skid entries. Reads are issued against all five,
  // from registers alone, which keeps one read a cycle with three in flight.
  localparam int OUT_DEPTH = 5;
  localparam int TOKEN_BITS = width_of(OUT_DEPTH);
  localparam int QUEUE_DEPTH = 4;
  localparam int FLIGHT_BITS = 5;

  // INPUT REGISTERS
  logic [3:0]           tile_valid;
  logic [BEAT_BITS-1:0] tile_data;
  logic                 beat_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= '0;
      tile_data <= '0;
    end else begin
      tile_valid <= {px_valid3, px_valid2, px_valid1, px_valid0};
      tile_data <= {px_data3, px_data2, px_data1, px_data0};
    end
  end

  assign beat_valid = &tile_valid;

  // FRAME-LAST QUEUE
  // One bit for each frame broadcast and not yet written.
  logic [QUEUE_DEPTH-1:0] queue_last;
  logic [2:0]             queue_count;
  logic                   queue_pop;
  logic                   queue_head;

  assign queue_head = queue_last[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_last <= '0;
      queue_count <= '0;
    end else begin
      case ({frame_sent, queue_pop})
        2'b10: begin
          queue_last[queue_count[1:0]] <= frame_last;
          queue_count <= queue_count + 1'b1;
        end
        2'b01: begin
          queue_last <= {1'b0, queue_last[QUEUE_DEPTH-1:1]};
          queue_count <= queue_count - 1'b1;
        end
        2'b11: begin
          queue_last <= {1'b0, queue_last[QUEUE_DEPTH-1:1]};
          queue_last[queue_count[1:0] - 1'b1] <= frame_last;
        end
        default: ;
      endcase
    end
  end

  // PAIR STATE
  // fill_pair takes the beats; the other pair drains. A released pair
  // (fill_full) waits until the other has issued all its reads, and the swap
  // happens in the same cycle as the first write or read of the new roles.
  logic                       fill_pair;
  logic                       fill_full;
  logic [COUNT_BITS-1:0]      full_count;
  logic                       full_stripe_end;
  logic [ADDR_BITS-1:0]       write_addr;
  logic [BEAT_INDEX_BITS-1:0] write_beat;
  logic [1:0]                 write_frame;
  logic [COUNT_BITS-1:0]      drain_left;
  logic [ADDR_BITS-1:0]       read_addr;
  logic [BEAT_INDEX_BITS-1:0] read_beat;
  logic                       drain_stripe_end;
  logic                       drain_busy;
  logic                       swap;
  logic                       target_pair;
  logic                       drain_pair;
  logic                       writable;

  assign swap = fill_full && !drain_busy;
  assign target_pair = fill_pair ^ swap;
  assign drain_pair = !target_pair;
  assign writable = (!fill_full || swap) && !mbist_mode;

  // SKID BUFFER
  logic [BEAT_BITS-1:0]       skid_data [SKID_DEPTH];
  logic [SKID_BITS-1:0]       skid_write_index;
  logic [SKID_BITS-1:0]       skid_read_index;
  logic [SKID_COUNT_BITS-1:0] skid_count;
  logic                       skid_has;
  logic                       skid_push;
  logic                       skid_pop;
  logic [SKID_COUNT_BITS-1:0] skid_count_next;

  assign skid_has = skid_count != '0;
  assign skid_push = beat_valid && (skid_has || !writable);
  assign skid_pop = skid_has && writable;
  assign skid_count_next = skid_count + SKID_COUNT_BITS'(skid_push) - SKID_COUNT_BITS'(skid_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write_index <= '0;
      skid_read_index <= '0;
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_index <= skid_write_index == SKID_BITS'(SKID_DEPTH - 1) ? '0 : skid_write_index + 1'b1;
      end
      if (skid_pop) begin
        skid_read_index <= skid_read_index == SKID_BITS'(SKID_DEPTH - 1) ? '0 : skid_read_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        skid_data[i] <= '0;
      end
    end else if (beat_valid) begin
      // Written on every beat; the index moves on only when the beat is kept.
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (skid_write_index == SKID_BITS'(i)) begin
          skid_data[i] <= tile_data;
        end
      end
    end
  end

  // WRITE SIDE
  logic                 write_en;
  logic [BEAT_BITS-1:0] write_data;
  logic                 frame_done;
  logic                 release_pair;

  logic [BEAT_BITS-1:0] skid_head;

  // Read by a multiplexer that is defined for every index, as SKID_DEPTH
  // is not a power of two.
  always_comb begin
    skid_head = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (skid_read_index == SKID_BITS'(i)) begin
        skid_head = skid_data[i];
      end
    end
  end

  assign write_en = writable && (skid_has || beat_valid);
  assign write_data = skid_has ? skid_head : tile_data;
  assign frame_done = write_en && write_beat == BEAT_INDEX_BITS'(FRAME_BEATS - 1);
  assign queue_pop = frame_done;
  assign release_pair = frame_done && (queue_head || write_frame == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pair <= 1'b0;
      fill_full <= 1'b0;
      full_count <= '0;
      full_stripe_end <= 1'b0;
      write_addr <= '0;
      write_beat <= '0;
      write_frame <= '0;
    end else begin
      if (swap) begin
        fill_pair <= !fill_pair;
        fill_full <= 1'b0;
      end
      if (write_en) begin
        write_addr <= release_pair ? '0 : write_addr + 1'b1;
        write_beat <= frame_done ? '0 : write_beat + 1'b1;
        if (release_pair) begin
          write_frame <= '0;
        end else if (frame_done) begin
          write_frame <= write_frame + 1'b1;
        end
      end
      if (release_pair) begin
        fill_full <= 1'b1;
        full_count <= COUNT_BITS'(write_addr) + 1'b1;
        full_stripe_end <= queue_head;
      end
    end
  end

  // READ SIDE
  // Tokens count reads in flight and beats in the output buffer, so that a
  // read is issued only when its beat is sure of a place.
  logic [ADDR_BITS-1:0]       addr_now;
  logic [BEAT_INDEX_BITS-1:0] beat_now;
  logic                       stripe_end_now;
  logic                       read_issue;
  logic [COUNT_BITS-1:0]      drain_left_next;
  logic                       drain_busy_next;
  logic [TOKEN_BITS-1:0]      tokens;
  logic                       out_pop;

  // A released pair holds at least one beat, so after a swap there is
  // always a read to issue. Both counts are decremented ahead of the swap.
  // drain_busy is drain_left != 0.
  logic [COUNT_BITS-1:0] full_count_less;
  logic [COUNT_BITS-1:0] drain_left_less;
  logic                  left_one;

  assign full_count_less = full_count - 1'b1;
  assign drain_left_less = drain_left - 1'b1;
  assign left_one = swap ? full_count == COUNT_BITS'(1) : drain_left == COUNT_BITS'(1);
  assign addr_now = swap ? '0 : read_addr;
  assign beat_now = swap ? '0 : read_beat;
  assign stripe_end_now = swap ? full_stripe_end : drain_stripe_end;
  assign read_issue = (swap || drain_busy) && tokens < TOKEN_BITS'(OUT_DEPTH) && !mbist_mode;
  assign drain_busy_next = read_issue ? !left_one : drain_busy || swap;

  always_comb begin
    case ({swap, read_issue})
      2'b11:   drain_left_next = full_count_less;
      2'b10:   drain_left_next = full_count;
      2'b01:   drain_left_next = drain_left_less;
      default: drain_left_next = drain_left;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_left <= '0;
      drain_busy <= 1'b0;
      read_addr <= '0;
      read_beat <= '0;
      drain_stripe_end <= 1'b0;
    end else begin
      drain_left <= drain_left_next;
      drain_busy <= drain_busy_next;
      drain_stripe_end <= stripe_end_now;
      if (read_issue) begin
        read_addr <= addr_now + 1'b1;
        read_beat <= beat_now == BEAT_INDEX_BITS'(FRAME_BEATS - 1) ? '0 : beat_now + 1'b1;
      end else begin
        read_addr <= addr_now;
        read_beat <= beat_now;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tokens <= '0;
    end else begin
      if (out_pop) begin
        tokens <= tokens + TOKEN_BITS'(read_issue) - 1'b1;
      end else begin
        tokens <= tokens + TOKEN_BITS'(read_issue);
      end
    end
  end

  // MACRO REGISTERS
  logic [1:0]           pair_men;
  logic [1:0]           pair_wen;
  logic [1:0]           pair_ren;
  logic [ADDR_BITS-1:0] pair_addr [2];
  logic [BEAT_BITS-1:0] pair_din;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_men <= '0;
      pair_wen <= '0;
      pair_ren <= '0;
      pair_addr[0] <= '0;
      pair_addr[1] <= '0;
      pair_din <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        pair_men[p] <= (write_en && target_pair == p[0]) || (read_issue && drain_pair == p[0]);
        pair_wen[p] <= write_en && target_pair == p[0];
        pair_ren[p] <= read_issue && drain_pair == p[0];
        if (write_en && target_pair == p[0]) begin
          pair_addr[p] <= write_addr;
        end else if (read_issue && drain_pair == p[0]) begin
          pair_addr[p] <= addr_now;
        end
      end
      // The macros take it only with their write enable.
      pair_din <= write_data;
    end
  end

  // OUTPUT BUFFERS
  // Buffers 0 and 1 are pair 0, 2 and 3 pair 1; even ones hold bits 63:0.
  logic [63:0] buffer_rdata [4];

  ras_sram_256x64 u_buffer0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (pair_men[0]),
    .wen       (pair_wen[0]),
    .ren       (pair_ren[0]),
    .addr      (pair_addr[0]),
    .din       (pair_din[63:0]),
    .rdata     (buffer_rdata[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  ras_sram_256x64 u_buffer1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (pair_men[0]),
    .wen       (pair_wen[0]),
    .ren       (pair_ren[0]),
    .addr      (pair_addr[0]),
    .din       ({48'b0, pair_din[79:64]}),
    .rdata     (buffer_rdata[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  ras_sram_256x64 u_buffer2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (pair_men[1]),
    .wen       (pair_wen[1]),
    .ren       (pair_ren[1]),
    .addr      (pair_addr[1]),
    .din       (pair_din[63:0]),
    .rdata     (buffer_rdata[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  ras_sram_256x64 u_buffer3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (pair_men[1]),
    .wen       (pair_wen[1]),
    .ren       (pair_ren[1]),
    .addr      (pair_addr[1]),
    .din       ({48'b0, pair_din[79:64]}),
    .rdata     (buffer_rdata[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  assign bist_rdata = {buffer_rdata[3], buffer_rdata[2], buffer_rdata[1], buffer_rdata[0]};

  // READ PIPELINE
  // Read issued at edge a: the macro reads at a+1 and its read register
  // holds the word after a+2, when stage 3 of this pipeline is valid.
  logic [2:0] stage_valid;
  logic [2:0] stage_pair;
  logic [2:0] stage_last;
  logic [2:0] stage_stripe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_pair <= '0;
      stage_last <= '0;
      stage_stripe <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], read_issue};
      stage_pair <= {stage_pair[1:0], drain_pair};
      stage_last <= {stage_last[1:0], beat_now == BEAT_INDEX_BITS'(FRAME_BEATS - 1)};
      stage_stripe <= {stage_stripe[1:0], stripe_end_now && left_one};
    end
  end

  // OUTPUT REGISTER AND SKID
  // The output register drives the pixel port; beats wait in the skid
  // entries while pix_ready is low. Every beat is written at the skid's tail,
  // which moves on only when the beat does not go straight to the output.
  localparam int SKID_OUT = OUT_DEPTH - 1;
  localparam int SKID_OUT_BITS = width_of(SKID_OUT - 1);

  logic [BEAT_BITS-1:0]       out_data;
  logic                       out_valid;
  logic                       out_last;
  logic                       out_stripe;
  logic [BEAT_BITS+1:0]       wait_entry [SKID_OUT];
  logic [SKID_OUT_BITS-1:0]   wait_head;
  logic [SKID_OUT_BITS-1:0]   wait_tail;
  logic [SKID_OUT_BITS:0]     wait_count;
  logic                       out_push;
  logic                       out_load;
  logic [BEAT_BITS-1:0]       read_word;
  logic [BEAT_BITS+1:0]       push_entry;
  logic                       wait_any;
  logic [SKID_OUT_BITS:0]     wait_count_load;
  logic [SKID_OUT_BITS:0]     wait_count_keep;
  logic [SKID_OUT_BITS-1:0]   wait_head_next;
  logic [SKID_OUT_BITS-1:0]   wait_tail_next;

  assign out_push = stage_valid[2];
  assign read_word = stage_pair[2] ? {buffer_rdata[3][15:0], buffer_rdata[2]} : {buffer_rdata[1][15:0], buffer_rdata[0]};
  assign push_entry = {stage_stripe[2], stage_last[2], read_word};
  assign out_pop = out_valid && pix_ready;
  assign out_load = !out_valid || pix_ready;
  assign wait_any = wait_count != '0;

  // Both next states are formed ahead of pix_ready, which only selects.
  assign wait_count_load = wait_any ? wait_count - (SKID_OUT_BITS+1)'(!out_push) : '0;
  assign wait_count_keep = wait_count + (SKID_OUT_BITS+1)'(out_push);
  assign wait_head_next = wait_head == SKID_OUT_BITS'(SKID_OUT - 1) ? '0 : wait_head + 1'b1;
  assign wait_tail_next = wait_tail == SKID_OUT_BITS'(SKID_OUT - 1) ? '0 : wait_tail + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_last <= 1'b0;
      out_stripe <= 1'b0;
    end else if (out_load) begin
      if (wait_any) begin
        out_valid <= 1'b1;
        {out_stripe, out_last, out_data} <= wait_entry[wait_head];
      end else begin
        out_valid <= out_push;
        {out_stripe, out_last, out_data} <= push_entry;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_head <= '0;
      wait_tail <= '0;
      wait_count <= '0;
      for (int i = 0; i < SKID_OUT; i++) begin
        wait_entry[i] <= '0;
      end
    end else begin
      if (out_push) begin
        wait_entry[wait_tail] <= push_entry;
      end
      if (out_load) begin
        wait_count <= wait_count_load;
        if (wait_any) begin
          wait_head <= wait_head_next;
        end
        if (out_push && wait_any) begin
          wait_tail <= wait_tail_next;
        end
      end else begin
        wait_count <= wait_count_keep;
        if (out_push) begin
          wait_tail <= wait_tail_next;
        end
      end
    end
  end

  assign pix_data = out_data;
  assign pix_valid = out_valid;
  assign pix_last = out_last;

  // EVENTS AND FRAMES IN FLIGHT
  logic [FLIGHT_BITS-1:0] frames_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_frame_out <= 1'b0;
      event_stripe_out <= 1'b0;
      frames_in_flight <= '0;
    end else begin
      event_frame_out <= out_pop && out_last;
      event_stripe_out <= out_pop && out_stripe;
      frames_in_flight <= frames_in_flight + FLIGHT_BITS'(frame_sent) - FLIGHT_BITS'(event_frame_out);
    end
  end

  assign busy = frames_in_flight != '0;

  // HOLD
  // Raised when the next beat would find the filling pair released and the
  // other still reading, and kept until the skid buffer has emptied.
  logic fill_full_next;

  assign fill_full_next = release_pair || (fill_full && !swap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_hold <= 1'b0;
    end else begin
      px_hold <= (fill_full_next && drain_busy_next) || skid_count_next != '0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n)) begin
      assert (!(skid_push && !skid_pop && skid_count == SKID_COUNT_BITS'(SKID_DEPTH)))
        else $error("gather skid buffer overflow");
      assert (!(frame_sent && !queue_pop && queue_count == 3'(QUEUE_DEPTH)))
        else $error("frame-last queue overflow");
      assert (!(queue_pop && queue_count == '0))
        else $error("frame written with no frame broadcast");
      assert (tile_valid == '0 || tile_valid == '1)
        else $error("tiles out of step");
      assert (!(out_push && !out_load && wait_count == (SKID_OUT_BITS+1)'(SKID_OUT)))
        else $error("output skid overflow");
    end
  end

endmodule
