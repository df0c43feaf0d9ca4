`timescale 1ns/1ps

module teruel_ras_scan_tb;

  localparam int CHAINS = 40;

  // PORTS
  // Shift mode: test_mode high, both resets held inactive, mbist_en and the
  // functional inputs at 0, and both clocks at 25 MHz, in phase.
  logic        clk_core = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic        layout_tready;
  logic        cfg_awready;
  logic        cfg_wready;
  logic [1:0]  cfg_bresp;
  logic        cfg_bvalid;
  logic        cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0]  cfg_rresp;
  logic        cfg_rvalid;
  logic [79:0] pix_data;
  logic        pix_valid;
  logic        pix_last;
  logic        mbist_done;
  logic        mbist_fail;

  teruel_ras dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .layout_tdata  (64'd0),
    .layout_tvalid (1'b0),
    .layout_tready (layout_tready),
    .layout_tlast  (1'b0),
    .cfg_awaddr    (12'd0),
    .cfg_awvalid   (1'b0),
    .cfg_awready   (cfg_awready),
    .cfg_wdata     (32'd0),
    .cfg_wstrb     (4'd0),
    .cfg_wvalid    (1'b0),
    .cfg_wready    (cfg_wready),
    .cfg_bresp     (cfg_bresp),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (1'b0),
    .cfg_araddr    (12'd0),
    .cfg_arvalid   (1'b0),
    .cfg_arready   (cfg_arready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (1'b0),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_ready     (1'b0),
    .pix_last      (pix_last),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_en      (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  always begin
    #20;
    clk_core = !clk_core;
    clk_cfg = !clk_cfg;
  end

  scan_shift_check #(.LEVEL("teruel_ras"), .CHAINS(CHAINS)) u_check (
    .clk      (clk_core),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
