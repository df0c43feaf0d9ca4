// AXI4-Lite register slave on clk_cfg.
module ras_regs
  import ras_pkg::*;
(
  input  logic                 clk_cfg,
  input  logic                 rst_cfg_n,

  // AXI4-LITE
  input  logic [11:0]          cfg_awaddr,
  input  logic                 cfg_awvalid,
  output logic                 cfg_awready,
  input  logic [31:0]          cfg_wdata,
  input  logic [3:0]           cfg_wstrb,
  input  logic                 cfg_wvalid,
  output logic                 cfg_wready,
  output logic [1:0]           cfg_bresp,
  output logic                 cfg_bvalid,
  input  logic                 cfg_bready,
  input  logic [11:0]          cfg_araddr,
  input  logic                 cfg_arvalid,
  output logic                 cfg_arready,
  output logic [31:0]          cfg_rdata,
  output logic [1:0]           cfg_rresp,
  output logic                 cfg_rvalid,
  input  logic                 cfg_rready,

  // CONFIGURATION AND COMMANDS
  output logic                 ctrl_enable,
  output logic                 ctrl_bist_invert,
  output logic [11:0]          stripe_frames,
  output logic                 clear_toggle,
  output logic [ERR_FLAGS-1:0] clear_mask,

  // CORE STATE
  input  logic                 core_in_reset,
  input  logic [ERR_FLAGS-1:0] error_flags,
  input  logic [31:0]          stripes_done,
  input  logic [31:0]          frames_done,
  input  logic                 busy,
  input  logic                 mbist_mode,
  input  logic                 bist_done,
  input  logic                 bist_fail
);

  // Every register is reset synchronously, so that nothing that clk_core
  // samples changes between clock edges.

  localparam logic [31:0] ID_VALUE = 32'h5445_5201;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STRIPE = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_ERROR = 10'h004;
  localparam logic [9:0] ADDR_STRIPES = 10'h005;
  localparam logic [9:0] ADDR_FRAMES = 10'h006;
  localparam logic [9:0] ADDR_BIST = 10'h007;

  // WRITE CHANNELS
  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_free;
  logic        w_free;
  logic        b_pending;
  logic [1:0]  b_resp;
  logic        write_now;
  logic [1:0]  write_resp;
  logic        write_ctrl;
  logic        write_stripe;
  logic        write_error;

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      aw_held <= 1'b0;
      aw_word <= '0;
      aw_free <= 1'b0;
    end else begin
      if (cfg_awvalid && cfg_awready) begin
        aw_held <= 1'b1;
        aw_word <= cfg_awaddr[11:2];
        aw_free <= 1'b0;
      end else if (write_now) begin
        aw_held <= 1'b0;
        aw_free <= 1'b1;
      end else begin
        aw_free <= !aw_held;
      end
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      w_held <= 1'b0;
      w_data <= '0;
      w_strb <= '0;
      w_free <= 1'b0;
    end else begin
      if (cfg_wvalid && cfg_wready) begin
        w_held <= 1'b1;
        w_data <= cfg_wdata;
        w_strb <= cfg_wstrb;
        w_free <= 1'b0;
      end else if (write_now) begin
        w_held <= 1'b0;
        w_free <= 1'b1;
      end else begin
        w_free <= !w_held;
      end
    end
  end

  // The write acts once both halves are held and the last response is gone.
  assign write_now = aw_held && w_held && !b_pending;

  always_comb begin
    write_ctrl = 1'b0;
    write_stripe = 1'b0;
    write_error = 1'b0;
    write_resp = SLVERR;
    case (aw_word)
      ADDR_CTRL: begin
        write_ctrl = 1'b1;
        write_resp = OKAY;
      end
      ADDR_STRIPE: begin
        write_stripe = 1'b1;
        write_resp = OKAY;
      end
      ADDR_ERROR: begin
        write_error = !core_in_reset;
        write_resp = core_in_reset ? SLVERR : OKAY;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      b_pending <= 1'b0;
      b_resp <= OKAY;
    end else if (write_now) begin
      b_pending <= 1'b1;
      b_resp <= write_resp;
    end else if (cfg_bready) begin
      b_pending <= 1'b0;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      ctrl_enable <= 1'b0;
      ctrl_bist_invert <= 1'b0;
      stripe_frames <= '0;
      clear_toggle <= 1'b0;
      clear_mask <= '0;
    end else if (write_now) begin
      if (write_ctrl && w_strb[0]) begin
        ctrl_enable <= w_data[0];
        ctrl_bist_invert <= w_data[1];
      end
      if (write_stripe && w_strb[0]) begin
        stripe_frames[7:0] <= w_data[7:0];
      end
      if (write_stripe && w_strb[1]) begin
        stripe_frames[11:8] <= w_data[11:8];
      end
      if (write_error) begin
        clear_toggle <= !clear_toggle;
        clear_mask <= w_strb[0] ? w_data[ERR_FLAGS-1:0] : '0;
      end
    end
  end

  // READ CHANNEL
  logic        ar_free;
  logic        r_pending;
  logic [31:0] r_data;
  logic [1:0]  r_resp;
  logic [9:0]  ar_word;
  logic [31:0] read_data;
  logic [1:0]  read_resp;

  assign ar_word = cfg_araddr[11:2];

  always_comb begin
    read_data = '0;
    read_resp = OKAY;
    case (ar_word)
      ADDR_ID: read_data = ID_VALUE;
      ADDR_CTRL: read_data = {30'b0, ctrl_bist_invert, ctrl_enable};
      ADDR_STRIPE: read_data = {20'b0, stripe_frames};
      ADDR_STATUS: read_data = {29'b0, mbist_mode, busy, core_in_reset};
      ADDR_ERROR: read_data = 32'(error_flags);
      ADDR_STRIPES: read_data = stripes_done;
      ADDR_FRAMES: read_data = frames_done;
      ADDR_BIST: read_data = {30'b0, bist_fail, bist_done};
      default: read_resp = SLVERR;
    endcase
    if (core_in_reset && ar_word >= ADDR_ERROR && ar_word <= ADDR_BIST) begin
      read_resp = SLVERR;
    end
    if (read_resp != OKAY) begin
      read_data = '0;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      ar_free <= 1'b0;
      r_pending <= 1'b0;
      r_data <= '0;
      r_resp <= OKAY;
    end else if (cfg_arvalid && cfg_arready) begin
      ar_free <= 1'b0;
      r_pending <= 1'b1;
      r_data <= read_data;
      r_resp <= read_resp;
    end else if (r_pending && cfg_rready) begin
      ar_free <= 1'b1;
      r_pending <= 1'b0;
    end else begin
      ar_free <= !r_pending;
    end
  end

  // OUTPUTS
  // Ready and valid drop at once with the reset, ahead of the first clock.
  assign cfg_awready = aw_free && rst_cfg_n;
  assign cfg_wready = w_free && rst_cfg_n;
  assign cfg_bvalid = b_pending && rst_cfg_n;
  assign cfg_bresp = b_resp;
  assign cfg_arready = ar_free && rst_cfg_n;
  assign cfg_rvalid = r_pending && rst_cfg_n;
  assign cfg_rdata = r_data;
  assign cfg_rresp = r_resp;

endmodule
