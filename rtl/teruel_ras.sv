// Teruel-RAS top level: layout decoder, four rasterizer tiles and their center network.
module teruel_ras
  import ras_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_cfg,
  input  logic        rst_core_n,
  input  logic        rst_cfg_n,

  // LAYOUT STREAM
  input  logic [63:0] layout_tdata,
  input  logic        layout_tvalid,
  output logic        layout_tready,
  input  logic        layout_tlast,

  // AXI4-LITE
  input  logic [11:0] cfg_awaddr,
  input  logic        cfg_awvalid,
  output logic        cfg_awready,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_wstrb,
  input  logic        cfg_wvalid,
  output logic        cfg_wready,
  output logic [1:0]  cfg_bresp,
  output logic        cfg_bvalid,
  input  logic        cfg_bready,
  input  logic [11:0] cfg_araddr,
  input  logic        cfg_arvalid,
  output logic        cfg_arready,
  output logic [31:0] cfg_rdata,
  output logic [1:0]  cfg_rresp,
  output logic        cfg_rvalid,
  input  logic        cfg_rready,

  // PIXEL STREAM
  output logic [79:0] pix_data,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic        pix_last,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [39:0] scan_in,
  output logic [39:0] scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  localparam int TOT_BITS = 8 * FRAME_COLS;

  // RESETS
  // Each reset is synchronized in its own domain and seen by the other
  // domain through a two-flop synchronizer.
  logic rst_core_sync_n;
  logic rst_cfg_sync_n;
  logic core_seen_by_cfg;
  logic cfg_seen_by_core;
  logic core_in_reset;
  logic cfg_in_reset;

  ras_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_sync_n)
  );

  ras_reset_sync u_cfg_reset_sync (
    .clk        (clk_cfg),
    .rst_n      (rst_cfg_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_cfg_sync_n)
  );

  ras_sync u_core_reset_seen (
    .clk      (clk_cfg),
    .rst_n    (rst_cfg_sync_n),
    .data_in  (rst_core_sync_n),
    .data_out (core_seen_by_cfg)
  );

  ras_sync u_cfg_reset_seen (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .data_in  (rst_cfg_sync_n),
    .data_out (cfg_seen_by_core)
  );

  assign core_in_reset = !core_seen_by_cfg;
  assign cfg_in_reset = !cfg_seen_by_core;

  // MEMORY BIST
  logic         mbist_mode;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_din;
  logic [255:0] lib_bist_rdata;
  logic [255:0] out_bist_rdata;
  logic         ctrl_bist_invert;

  ras_mbist u_mbist (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .mbist_en    (mbist_en),
    .bist_invert (ctrl_bist_invert),
    .mbist_mode  (mbist_mode),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .lib_rdata   (lib_bist_rdata),
    .out_rdata   (out_bist_rdata),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // LAYOUT INPUT AND CELL LIBRARY
  logic        ctrl_enable;
  logic [11:0] stripe_frames;
  logic        lib_wr_en;
  logic [9:0]  lib_wr_addr;
  logic [63:0] lib_wr_data;
  logic        stripe_start;
  logic [9:0]  root_addr;
  logic [11:0] frames;
  logic        walking;
  logic        loading;
  logic        load_overflow;
  logic        load_format;
  logic        load_slow;

  ras_layout_in u_layout_in (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .layout_tdata   (layout_tdata),
    .layout_tvalid  (layout_tvalid),
    .layout_tready  (layout_tready),
    .layout_tlast   (layout_tlast),
    .mbist_mode     (mbist_mode),
    .ctrl_enable    (ctrl_enable),
    .stripe_frames  (stripe_frames),
    .wr_en          (lib_wr_en),
    .wr_addr        (lib_wr_addr),
    .wr_data        (lib_wr_data),
    .stripe_start   (stripe_start),
    .root_addr      (root_addr),
    .frames         (frames),
    .walking        (walking),
    .loading        (loading),
    .event_overflow (load_overflow),
    .event_format   (load_format),
    .event_slow     (load_slow)
  );

  logic         lib_rd_en;
  logic [7:0]   lib_rd_group;
  logic         lib_rd_valid;
  logic [255:0] lib_rd_data;

  ras_cell_lib u_cell_lib (
    .clk        (clk_core),
    .rst_n      (rst_core_sync_n),
    .wr_en      (lib_wr_en),
    .wr_addr    (lib_wr_addr),
    .wr_data    (lib_wr_data),
    .rd_en      (lib_rd_en),
    .rd_group   (lib_rd_group),
    .rd_valid   (lib_rd_valid),
    .rd_data    (lib_rd_data),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_rdata (lib_bist_rdata)
  );

  // HIERARCHY EXPANDER
  logic               rect_valid;
  logic               rect_ready;
  logic               rect_end;
  logic               rect_last;
  logic signed [23:0] rect_x0;
  logic signed [23:0] rect_y0;
  logic signed [23:0] rect_x1;
  logic signed [23:0] rect_y1;
  logic               walk_depth;
  logic               walk_format;
  logic               walk_slow;

  ras_expander u_expander (
    .clk          (clk_core),
    .rst_n        (rst_core_sync_n),
    .scan_en      (scan_en),
    .stripe_start (stripe_start),
    .root_addr    (root_addr),
    .frames       (frames),
    .walking      (walking),
    .rd_en        (lib_rd_en),
    .rd_group     (lib_rd_group),
    .rd_valid     (lib_rd_valid),
    .rd_data      (lib_rd_data),
    .out_valid    (rect_valid),
    .out_ready    (rect_ready),
    .out_end      (rect_end),
    .out_last     (rect_last),
    .out_x0       (rect_x0),
    .out_y0       (rect_y0),
    .out_x1       (rect_x1),
    .out_y1       (rect_y1),
    .event_depth  (walk_depth),
    .event_format (walk_format),
    .event_slow   (walk_slow)
  );

  // CLIPPER AND BROADCAST
  logic [1:0]  bc_valid;
  logic [1:0]  bc_sign;
  logic [15:0] bc_x;
  logic [13:0] bc_y;
  logic        bc_boundary;
  logic        bc_last;
  logic        px_hold;

  ras_clipper u_clipper (
    .clk         (clk_core),
    .rst_n       (rst_core_sync_n),
    .in_valid    (rect_valid),
    .in_ready    (rect_ready),
    .in_end      (rect_end),
    .in_last     (rect_last),
    .in_x0       (rect_x0),
    .in_y0       (rect_y0),
    .in_x1       (rect_x1),
    .in_y1       (rect_y1),
    .bc_valid    (bc_valid),
    .bc_sign     (bc_sign),
    .bc_x        (bc_x),
    .bc_y        (bc_y),
    .bc_boundary (bc_boundary),
    .bc_last     (bc_last),
    .hold        (px_hold),
    .scan_en     (scan_en)
  );

  // TILES
  logic [TOT_BITS-1:0] tot_data [TILES];
  logic [TOT_BITS-1:0] cin_data [TILES];
  logic [TILES-1:0]    px_valid;
  logic [19:0]         px_data [TILES];

  assign cin_data[0] = '0;

  ras_tile u_tile0 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:0]),
    .scan_out    (scan_out[7:0]),
    .band_id     (2'd0),
    .bc_valid    (bc_valid),
    .bc_sign     (bc_sign),
    .bc_x        (bc_x),
    .bc_y        (bc_y),
    .bc_boundary (bc_boundary),
    .tot_data    (tot_data[0]),
    .cin_data    (cin_data[0]),
    .px_hold     (px_hold),
    .px_valid    (px_valid[0]),
    .px_data     (px_data[0])
  );

  ras_tile u_tile1 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .band_id     (2'd1),
    .bc_valid    (bc_valid),
    .bc_sign     (bc_sign),
    .bc_x        (bc_x),
    .bc_y        (bc_y),
    .bc_boundary (bc_boundary),
    .tot_data    (tot_data[1]),
    .cin_data    (cin_data[1]),
    .px_hold     (px_hold),
    .px_valid    (px_valid[1]),
    .px_data     (px_data[1])
  );

  ras_tile u_tile2 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .band_id     (2'd2),
    .bc_valid    (bc_valid),
    .bc_sign     (bc_sign),
    .bc_x        (bc_x),
    .bc_y        (bc_y),
    .bc_boundary (bc_boundary),
    .tot_data    (tot_data[2]),
    .cin_data    (cin_data[2]),
    .px_hold     (px_hold),
    .px_valid    (px_valid[2]),
    .px_data     (px_data[2])
  );

  ras_tile u_tile3 (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_sync_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .band_id     (2'd3),
    .bc_valid    (bc_valid),
    .bc_sign     (bc_sign),
    .bc_x        (bc_x),
    .bc_y        (bc_y),
    .bc_boundary (bc_boundary),
    .tot_data    (tot_data[3]),
    .cin_data    (cin_data[3]),
    .px_hold     (px_hold),
    .px_valid    (px_valid[3]),
    .px_data     (px_data[3])
  );

  // Top chains stand here until they are stitched after placement.
  assign scan_out[39:32] = '0;

  // CENTER NETWORK
  ras_carry u_carry (
    .clk   (clk_core),
    .rst_n (rst_core_sync_n),
    .tot0  (tot_data[0]),
    .tot1  (tot_data[1]),
    .tot2  (tot_data[2]),
    .cin1  (cin_data[1]),
    .cin2  (cin_data[2]),
    .cin3  (cin_data[3])
  );

  logic event_frame_out;
  logic event_stripe_out;
  logic gather_busy;

  ras_gather u_gather (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .mbist_mode       (mbist_mode),
    .px_valid0        (px_valid[0]),
    .px_valid1        (px_valid[1]),
    .px_valid2        (px_valid[2]),
    .px_valid3        (px_valid[3]),
    .px_data0         (px_data[0]),
    .px_data1         (px_data[1]),
    .px_data2         (px_data[2]),
    .px_data3         (px_data[3]),
    .px_hold          (px_hold),
    .frame_sent       (bc_boundary),
    .frame_last       (bc_last),
    .pix_data         (pix_data),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_last         (pix_last),
    .event_frame_out  (event_frame_out),
    .event_stripe_out (event_stripe_out),
    .busy             (gather_busy),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_rdata       (out_bist_rdata)
  );

  // BUSY
  // Frame ends taken by the clipper and not yet broadcast; the gather counts
  // them from the broadcast on. busy feeds ras_regs, so its register is
  // reset synchronously.
  logic [2:0] clipper_frames;
  logic       clipper_takes_end;
  logic       busy;

  assign clipper_takes_end = rect_valid && rect_ready && rect_end;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      clipper_frames <= '0;
    end else begin
      clipper_frames <= clipper_frames + 3'(clipper_takes_end) - 3'(bc_boundary);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      busy <= 1'b0;
    end else begin
      busy <= loading || stripe_start || walking || rect_valid || clipper_frames != '0 || gather_busy;
    end
  end

  // STATUS AND REGISTERS
  logic                 clear_toggle;
  logic [ERR_FLAGS-1:0] clear_mask;
  logic [ERR_FLAGS-1:0] error_flags;
  logic [31:0]          stripes_done;
  logic [31:0]          frames_done;

  ras_status u_status (
    .clk              (clk_core),
    .rst_n            (rst_core_sync_n),
    .event_overflow   (load_overflow),
    .event_depth      (walk_depth),
    .event_format     (load_format || walk_format),
    .event_slow       (load_slow || walk_slow),
    .event_frame_out  (event_frame_out),
    .event_stripe_out (event_stripe_out),
    .clear_toggle     (clear_toggle),
    .clear_mask       (clear_mask),
    .cfg_in_reset     (cfg_in_reset),
    .error_flags      (error_flags),
    .stripes_done     (stripes_done),
    .frames_done      (frames_done)
  );

  ras_regs u_regs (
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (rst_cfg_sync_n),
    .cfg_awaddr       (cfg_awaddr),
    .cfg_awvalid      (cfg_awvalid),
    .cfg_awready      (cfg_awready),
    .cfg_wdata        (cfg_wdata),
    .cfg_wstrb        (cfg_wstrb),
    .cfg_wvalid       (cfg_wvalid),
    .cfg_wready       (cfg_wready),
    .cfg_bresp        (cfg_bresp),
    .cfg_bvalid       (cfg_bvalid),
    .cfg_bready       (cfg_bready),
    .cfg_araddr       (cfg_araddr),
    .cfg_arvalid      (cfg_arvalid),
    .cfg_arready      (cfg_arready),
    .cfg_rdata        (cfg_rdata),
    .cfg_rresp        (cfg_rresp),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rready       (cfg_rready),
    .ctrl_enable      (ctrl_enable),
    .ctrl_bist_invert (ctrl_bist_invert),
    .stripe_frames    (stripe_frames),
    .clear_toggle     (clear_toggle),
    .clear_mask       (clear_mask),
    .core_in_reset    (core_in_reset),
    .error_flags      (error_flags),
    .stripes_done     (stripes_done),
    .frames_done      (frames_done),
    .busy             (busy),
    .mbist_mode       (mbist_mode),
    .bist_done        (mbist_done),
    .bist_fail        (mbist_fail)
  );

endmodule
