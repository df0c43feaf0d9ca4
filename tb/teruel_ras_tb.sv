module teruel_ras_tb;
  import ras_pkg::*;

  // SIZES
  localparam int W = FRAME_COLS;
  localparam int FRAME_BEATS = 2 * W;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_PIXEL_BEATS = 16384;
  localparam int MAX_CASE_FRAMES = MAX_PIXEL_BEATS / FRAME_BEATS;
  localparam int MAX_STRIPES = 256;
  localparam int SPARE_BEAT = MAX_BEATS - 1;     // beats the bench makes itself
  localparam longint WAIT_LIMIT = 40000;            // cycles for any single wait
  localparam longint WATCHDOG_CYCLES = 400000;
  localparam longint MARCH_CYCLES = 10 * 256;       // March C- is 10N on 256 words

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STRIPE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_STRIPES = 12'h014;
  localparam logic [11:0] ADDR_FRAMES = 12'h018;
  localparam logic [11:0] ADDR_BIST = 12'h01C;
  localparam logic [31:0] ID_VALUE = 32'h5445_5201;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_BIST_INVERT = 32'h2;
  localparam int STATUS_CORE_RESET = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_MBIST = 2;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // PIX_READY PATTERNS
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;

  // PORTS
  logic clk_core, clk_cfg, rst_core_n, rst_cfg_n;
  logic [63:0] layout_tdata;
  logic layout_tvalid, layout_tready, layout_tlast;
  logic [11:0] cfg_awaddr;
  logic cfg_awvalid, cfg_awready;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_wstrb;
  logic cfg_wvalid, cfg_wready;
  logic [1:0] cfg_bresp;
  logic cfg_bvalid, cfg_bready;
  logic [11:0] cfg_araddr;
  logic cfg_arvalid, cfg_arready;
  logic [31:0] cfg_rdata;
  logic [1:0] cfg_rresp;
  logic cfg_rvalid, cfg_rready;
  logic [79:0] pix_data;
  logic pix_valid, pix_ready, pix_last;
  logic test_mode, scan_en;
  logic [SCAN_CHAINS-1:0] scan_in, scan_out;
  logic mbist_en, mbist_done, mbist_fail;

  teruel_ras dut (
    .clk_core, .clk_cfg, .rst_core_n, .rst_cfg_n,
    .layout_tdata, .layout_tvalid, .layout_tready, .layout_tlast,
    .cfg_awaddr, .cfg_awvalid, .cfg_awready,
    .cfg_wdata, .cfg_wstrb, .cfg_wvalid, .cfg_wready,
    .cfg_bresp, .cfg_bvalid, .cfg_bready,
    .cfg_araddr, .cfg_arvalid, .cfg_arready,
    .cfg_rdata, .cfg_rresp, .cfg_rvalid, .cfg_rready,
    .pix_data, .pix_valid, .pix_ready, .pix_last,
    .test_mode, .scan_en, .scan_in, .scan_out,
    .mbist_en, .mbist_done, .mbist_fail
  );

  // CLOCKS
  // clk_cfg toggles on every clk_core rising edge, so it rises on every other one.
  real period_ns;

  initial begin
    period_ns = 6.45;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    clk_cfg = 0;
    forever begin
      #(period_ns / 2) begin
        clk_core = 1;
        clk_cfg = !clk_cfg;
      end
      #(period_ns / 2) clk_core = 0;
    end
  end

  // BENCH STATE
  string test_name;
  longint cycle;
  logic [31:0] rng;

  // case files
  string case_name;
  logic [64:0] stream_mem [MAX_BEATS];
  logic [79:0] pixel_mem [MAX_PIXEL_BEATS];
  logic [31:0] rect_mem [MAX_CASE_FRAMES + 1];
  logic [31:0] stripe_mem [MAX_STRIPES + 1];
  logic [31:0] count_mem [3];
  int n_beats, n_stripes, n_frames, n_pixels;
  int stripe_first [MAX_STRIPES];
  int stripe_end [MAX_STRIPES];
  int stripe_frame0 [MAX_STRIPES];
  int stripe_frames [MAX_STRIPES];
  logic [11:0] stripe_f [MAX_STRIPES];
  logic [3:0] stripe_flags [MAX_STRIPES];

  // core side
  bit monitor_on;           // the first reset has acted
  bit core_quiet;           // core reset or BIST: no ready, no valid
  bit bist_mode;            // mbist_done may rise
  int lay_pos;              // next stream beat to offer
  int lay_end;              // beats offered up to here
  bit lay_fire;             // the offered beat goes at the next edge
  bit lay_hold;             // layout_tvalid forced low
  bit lay_block;            // a beat taken now is an error
  int lay_gap_percent;
  int lay_align;            // 0 free, 1 or 2: first beat of a stripe on or off a clk_cfg edge
  int lay_align_pos;
  bit tready_seen;
  longint lay_last_cycle;   // cycle of the last beat taken
  bit tlast_taken;          // the last beat of a stripe with frames goes at the next edge
  int pix_mode;
  int pix_ready_percent;
  int pix_count;            // beats taken in this case
  int pix_total;            // beats this case may put out
  bit pix_stall;
  logic [79:0] pix_stall_data;
  logic pix_stall_last;
  int burst_left;
  longint frame_start [MAX_CASE_FRAMES];
  longint first_valid;      // first cycle of the case with pix_valid high

  // configuration side
  bit cfg_quiet;            // configuration reset has acted
  bit write_busy, read_busy;
  logic [11:0] axi_awaddr, axi_araddr;   // master requests, put on the ports by the drive process
  logic axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  localparam int AXI_LIMIT = 2000;

  // counters the core must show
  int frames_expected;
  int stripes_low, stripes_high;   // a dropped stripe may or may not count as finished

  // status reads while stripes run
  bit poll_on, poll_running;
  int poll_frames_base, poll_stripes_authorized;

  // PROCEDURES
  // Static methods keep the simulator from copying every task into each place that calls it.
  class Bench;

    // RESULT
    static task fail(input string reason);
      $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
      $error("%s", reason);
      $finish;
    endtask

    static function string resp_name(input logic [1:0] resp);
      case (resp)
        OKAY: return "OKAY";
        SLVERR: return "SLVERR";
        default: return $sformatf("resp %b", resp);
      endcase
    endfunction

    // RANDOM NUMBERS
    static function logic [31:0] random_word();
      rng = rng ^ (rng << 13);
      rng = rng ^ (rng >> 17);
      rng = rng ^ (rng << 5);
      return rng;
    endfunction

    static function int random_range(input int low, input int high);
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    static function void seed_random(input int seed);
      rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
      if (rng == 0) rng = 1;
    endfunction

    static function bit chance(input int percent);
      return int'(random_word() % 100) < percent;
    endfunction

    // CASE FILES
    static task need_file(input string path);
      int fd;
      fd = $fopen(path, "r");
      if (fd == 0) fail($sformatf("cannot open %s", path));
      $fclose(fd);
    endtask

    static task load_case(input string name);
      string dir;
      int packets, next_first, frame_sum;
      dir = {"tests/cases/", name, "/"};
      need_file({dir, "counts.hex"});
      need_file({dir, "stream.hex"});
      need_file({dir, "stripes.hex"});
      need_file({dir, "pixels.hex"});
      need_file({dir, "rects.hex"});

      // sentinels show short files
      for (int i = 0; i < MAX_BEATS; i++) stream_mem[i] = '0;
      for (int i = 0; i < MAX_PIXEL_BEATS; i++) pixel_mem[i] = '1;
      for (int i = 0; i <= MAX_CASE_FRAMES; i++) rect_mem[i] = '1;
      for (int i = 0; i <= MAX_STRIPES; i++) stripe_mem[i] = '1;
      for (int i = 0; i < 3; i++) count_mem[i] = '1;
      $readmemh({dir, "counts.hex"}, count_mem);
      n_beats = int'(count_mem[0]);
      n_stripes = int'(count_mem[1]);
      n_frames = int'(count_mem[2]);
      if (count_mem[2] == '1 || n_beats < 1 || n_beats >= SPARE_BEAT || n_stripes < 1 || n_stripes > MAX_STRIPES
          || n_frames < 0 || n_frames > MAX_CASE_FRAMES)
        fail($sformatf("case %s: counts.hex gives %0d beats, %0d stripes, %0d frames, outside the bench's sizes",
                       name, n_beats, n_stripes, n_frames));
      n_pixels = n_frames * FRAME_BEATS;
      $readmemh({dir, "stream.hex"}, stream_mem);
      $readmemh({dir, "stripes.hex"}, stripe_mem);
      $readmemh({dir, "pixels.hex"}, pixel_mem);
      $readmemh({dir, "rects.hex"}, rect_mem);

      // stripes from layout_tlast
      packets = 0;
      next_first = 0;
      for (int i = 0; i < n_beats; i++) begin
        if (stream_mem[i][64]) begin
          if (packets >= n_stripes) fail($sformatf("case %s: stream.hex holds more packets than stripes", name));
          stripe_first[packets] = next_first;
          stripe_end[packets] = i + 1;
          next_first = i + 1;
          packets++;
        end
      end
      if (packets != n_stripes || next_first != n_beats)
        fail($sformatf("case %s: stream.hex has %0d packets ending at beat %0d, counts.hex says %0d stripes of %0d beats",
                       name, packets, next_first, n_stripes, n_beats));

      frame_sum = 0;
      for (int s = 0; s < n_stripes; s++) begin
        if (stripe_mem[s] == '1) fail($sformatf("case %s: stripes.hex ends at line %0d", name, s));
        stripe_f[s] = stripe_mem[s][11:0];
        stripe_flags[s] = stripe_mem[s][19:16];
        stripe_frames[s] = int'(stripe_mem[s][31:20]);
        stripe_frame0[s] = frame_sum;
        frame_sum += stripe_frames[s];
      end
      if (stripe_mem[n_stripes] != '1) fail($sformatf("case %s: stripes.hex has more than %0d lines", name, n_stripes));
      if (frame_sum != n_frames)
        fail($sformatf("case %s: stripes.hex adds up to %0d frames, counts.hex says %0d", name, frame_sum, n_frames));
      if (n_frames > 0 && rect_mem[n_frames - 1] == '1) fail($sformatf("case %s: rects.hex is short", name));
      if (rect_mem[n_frames] != '1) fail($sformatf("case %s: rects.hex is long", name));
      if (n_pixels > 0 && pixel_mem[n_pixels - 1] == '1) fail($sformatf("case %s: pixels.hex is short", name));
      if (n_pixels < MAX_PIXEL_BEATS && pixel_mem[n_pixels] != '1) fail($sformatf("case %s: pixels.hex is long", name));
      for (int n = 0; n < n_pixels; n++)
        for (int p = 0; p < 16; p++)
          if (pixel_mem[n][5*p +: 5] > 5'd16)
            fail($sformatf("case %s: pixels.hex beat %0d holds a pixel above 16", name, n));

      case_name = name;
      $display("case %s: %0d beats, %0d stripes, %0d frames", name, n_beats, n_stripes, n_frames);
    endtask

    // PIXEL CHECK
    static function int stripe_of_frame(input int frame);
      int found = 0;
      for (int s = 0; s < n_stripes; s++)
        if (stripe_frames[s] > 0 && frame >= stripe_frame0[s]) found = s;
      return found;
    endfunction

    static function string beat_mismatch(input int n, input logic [79:0] got, input logic got_last);
      int frame, beat, stripe, half;
      logic [79:0] expected;
      logic expected_last;
      string where;
      frame = n / FRAME_BEATS;
      beat = n % FRAME_BEATS;
      half = beat % 2;
      stripe = stripe_of_frame(frame);
      expected = pixel_mem[n];
      expected_last = beat == FRAME_BEATS - 1;
      where = $sformatf("case %s stripe %0d frame %0d (output frame %0d) beat %0d column %0d", case_name, stripe,
                        frame - stripe_frame0[stripe], frame, beat, beat / 2);
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < 4; i++)
          if (got[20*k + 5*i +: 5] !== expected[20*k + 5*i +: 5])
            return $sformatf("%s: pixel row %0d is %0d, expected %0d (pix_data %h, expected %h)", where,
                             8*k + 4*half + i, got[20*k + 5*i +: 5], expected[20*k + 5*i +: 5], got, expected);
      return $sformatf("%s: pix_last is %0b, expected %0b", where, got_last, expected_last);
    endfunction

    static function int frames_of_beat(input int n);
      for (int s = 0; s < n_stripes; s++)
        if (n >= stripe_first[s] && n < stripe_end[s]) return stripe_frames[s];
      return 0;
    endfunction

    static task take_beat();
      int n;
      n = pix_count;
      if (n >= pix_total)
        fail($sformatf("case %s: pixel beat %0d offered and taken, but only %0d beats are expected", case_name, n,
                       pix_total));
      if (pix_data !== pixel_mem[n] || pix_last !== (n % FRAME_BEATS == FRAME_BEATS - 1))
        fail(beat_mismatch(n, pix_data, pix_last));
      if (n % FRAME_BEATS == 0) frame_start[n / FRAME_BEATS] = cycle;
      pix_count = n + 1;
    endtask

    // WAITS
    static task wait_cycles(input int count);
      repeat (count) @(negedge clk_core);
    endtask

    static task wait_layout(input int position, input string what);
      longint start;
      start = cycle;
      while (lay_pos < position) begin
        @(negedge clk_core);
        if (cycle - start > WAIT_LIMIT)
          fail($sformatf("case %s: layout stream stuck at beat %0d waiting for %s", case_name, lay_pos, what));
      end
    endtask

    static task wait_pixels(input int count, input string what);
      longint start;
      int last;
      start = cycle;
      last = pix_count;
      while (pix_count < count) begin
        @(negedge clk_core);
        if (pix_count != last) begin
          last = pix_count;
          start = cycle;
        end
        if (cycle - start > WAIT_LIMIT)
          fail($sformatf("case %s: pixel output stuck at beat %0d (frame %0d beat %0d) waiting for %s", case_name,
                         pix_count, pix_count / FRAME_BEATS, pix_count % FRAME_BEATS, what));
      end
    endtask

    static task wait_tready(input string what);
      longint start;
      start = cycle;
      while (!tready_seen) begin
        @(negedge clk_core);
        if (cycle - start > WAIT_LIMIT) fail($sformatf("layout_tready stayed low waiting for %s", what));
      end
    endtask

    // AXI4-LITE MASTER
    // Every access starts on the clk_core falling edge after a clk_cfg rising edge and samples just
    // before the next clk_cfg rising edge. An access that starts now must be called on such an edge.
    // The tasks set the axi_* requests and the drive process puts them on the ports, because the
    // simulator does not re-evaluate logic behind a port that only class methods write.
    static task cfg_align();
      do @(negedge clk_core); while (!clk_cfg);
    endtask

    static task axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] resp, input int aw_delay = 0, input int w_delay = 0,
                             input int b_delay = 0, input bit now = 0);
      bit aw_done, w_done, b_done, b_seen;
      logic [1:0] b_held;
      logic [31:0] noise;
      int step, b_wait;
      aw_done = 0;
      w_done = 0;
      b_done = 0;
      b_seen = 0;
      b_held = 0;
      step = 0;
      b_wait = 0;
      resp = 2'bxx;
      while (write_busy) @(negedge clk_core);
      write_busy = 1;
      if (!now) cfg_align();
      while (!b_done) begin
        noise = random_word();
        axi_awvalid = !aw_done && step >= aw_delay;
        axi_awaddr = axi_awvalid ? address : noise[11:0];
        axi_wvalid = !w_done && step >= w_delay;
        axi_wdata = axi_wvalid ? data : ~noise;
        axi_wstrb = axi_wvalid ? strobe : noise[19:16];
        axi_bready = aw_done && w_done && b_wait >= b_delay;
        @(negedge clk_core);
        #(period_ns / 4);
        if (cfg_bvalid && !(aw_done && w_done))
          fail($sformatf("write to 0x%03h: cfg_bvalid before address and data were both taken", address));
        if (b_seen && (!cfg_bvalid || cfg_bresp !== b_held))
          fail($sformatf("write to 0x%03h: cfg_bvalid or cfg_bresp changed while cfg_bready was low", address));
        if (cfg_awvalid && cfg_awready) aw_done = 1;
        if (cfg_wvalid && cfg_wready) w_done = 1;
        if (cfg_bvalid && cfg_bready) begin
          b_done = 1;
          resp = cfg_bresp;
        end else if (cfg_bvalid) begin
          b_seen = 1;
          b_held = cfg_bresp;
        end
        if (aw_done && w_done) b_wait++;
        step++;
        if (step > AXI_LIMIT) fail($sformatf("write to 0x%03h got no response", address));
        cfg_align();
      end
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_bready = 0;
      write_busy = 0;
    endtask

    static task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp,
                            input int r_delay = 0, input bit now = 0);
      bit ar_done, r_done, r_seen;
      logic [31:0] noise;
      logic [31:0] r_held_data;
      logic [1:0] r_held_resp;
      int step, r_wait;
      ar_done = 0;
      r_done = 0;
      r_seen = 0;
      r_held_data = 0;
      r_held_resp = 0;
      step = 0;
      r_wait = 0;
      data = 'x;
      resp = 2'bxx;
      while (read_busy) @(negedge clk_core);
      read_busy = 1;
      if (!now) cfg_align();
      while (!r_done) begin
        noise = random_word();
        axi_arvalid = !ar_done;
        axi_araddr = axi_arvalid ? address : noise[11:0];
        axi_rready = ar_done && r_wait >= r_delay;
        @(negedge clk_core);
        #(period_ns / 4);
        if (cfg_rvalid && !ar_done) fail($sformatf("read of 0x%03h: cfg_rvalid before the address was taken", address));
        if (r_seen && (!cfg_rvalid || cfg_rdata !== r_held_data || cfg_rresp !== r_held_resp))
          fail($sformatf("read of 0x%03h: cfg_rvalid, cfg_rdata or cfg_rresp changed while cfg_rready was low", address));
        if (cfg_arvalid && cfg_arready) ar_done = 1;
        if (cfg_rvalid && cfg_rready) begin
          r_done = 1;
          data = cfg_rdata;
          resp = cfg_rresp;
        end else if (cfg_rvalid) begin
          r_seen = 1;
          r_held_data = cfg_rdata;
          r_held_resp = cfg_rresp;
        end
        if (ar_done) r_wait++;
        step++;
        if (step > AXI_LIMIT) fail($sformatf("read of 0x%03h got no response", address));
        cfg_align();
      end
      axi_arvalid = 0;
      axi_rready = 0;
      read_busy = 0;
    endtask

    static task expect_read(input logic [11:0] address, input logic [31:0] expected,
                               input logic [1:0] expected_resp = OKAY, input string what = "");
      logic [31:0] data;
      logic [1:0] resp;
      axi_read(address, data, resp);
      if (resp !== expected_resp || data !== expected)
        fail($sformatf("read of 0x%03h %s gave %s 0x%08h, expected %s 0x%08h", address, what, resp_name(resp), data,
                       resp_name(expected_resp), expected));
    endtask

    static task expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                input logic [1:0] expected_resp = OKAY, input string what = "");
      logic [1:0] resp;
      axi_write(address, data, strobe, resp);
      if (resp !== expected_resp)
        fail($sformatf("write of 0x%08h (wstrb %b) to 0x%03h %s gave %s, expected %s", data, strobe, address, what,
                       resp_name(resp), resp_name(expected_resp)));
    endtask

    static task read_okay(input logic [11:0] address, output logic [31:0] data, input string what = "");
      logic [1:0] resp;
      axi_read(address, data, resp);
      if (resp !== OKAY) fail($sformatf("read of 0x%03h %s gave %s", address, what, resp_name(resp)));
    endtask

    static task wait_status(input int field, input bit value, input string what);
      logic [31:0] data;
      longint start;
      start = cycle;
      forever begin
        read_okay(ADDR_STATUS, data, "(STATUS)");
        if (data[field] == value) break;
        if (cycle - start > WAIT_LIMIT) fail($sformatf("STATUS bit %0d stayed %0b waiting for %s", field, !value, what));
      end
    endtask

    // Reads ERROR until it shows the expected flags, because a clear reaches the core a few cycles
    // after its write response.
    static task expect_flags(input logic [3:0] flags, input string what);
      logic [31:0] data;
      for (int i = 0; i < 8; i++) begin
        read_okay(ADDR_ERROR, data, "(ERROR)");
        if (data == {28'd0, flags}) break;
      end
      if (data != {28'd0, flags}) fail($sformatf("ERROR is 0x%08h, expected 0x%08h %s", data, {28'd0, flags}, what));
      wait_cycles(8);
      expect_read(ADDR_ERROR, {28'd0, flags}, OKAY, {"(ERROR, settled) ", what});
    endtask

    // COUNTERS
    static task reset_counters();
      frames_expected = 0;
      stripes_low = 0;
      stripes_high = 0;
    endtask

    static task check_counters(input string what);
      logic [31:0] data;
      read_okay(ADDR_FRAMES, data, "(FRAMES)");
      if (data != 32'(frames_expected))
        fail($sformatf("FRAMES is %0d after %s, expected %0d", data, what, frames_expected));
      read_okay(ADDR_STRIPES, data, "(STRIPES)");
      if (data < 32'(stripes_low) || data > 32'(stripes_high))
        fail($sformatf("STRIPES is %0d after %s, expected %0d to %0d", data, what, stripes_low, stripes_high));
      stripes_low = int'(data);
      stripes_high = int'(data);
    endtask

    // STRIPES
    static task begin_case();
      pix_count = 0;
      pix_total = n_pixels;
      pix_stall = 0;
      first_valid = -1;
      lay_pos = 0;
      lay_end = 0;
      for (int f = 0; f < MAX_CASE_FRAMES; f++) frame_start[f] = 0;
    endtask

    static task start_stripe(input int s, input int upto = -1);
      expect_write(ADDR_STRIPE, {20'd0, stripe_f[s]}, 4'hF, OKAY, "(STRIPE)");
      lay_align_pos = stripe_first[s];
      lay_end = upto < 0 ? stripe_end[s] : upto;
    endtask

    static task finish_stripe(input int s, input bit walk_ends = 1);
      string what;
      what = $sformatf("stripe %0d of case %s", s, case_name);
      wait_layout(stripe_end[s], what);
      wait_pixels((stripe_frame0[s] + stripe_frames[s]) * FRAME_BEATS, what);
      if (walk_ends) wait_tready(what);
      wait_status(STATUS_BUSY, 0, what);
      frames_expected += stripe_frames[s];
      stripes_high++;
      if (stripe_frames[s] > 0) stripes_low++;
      check_counters(what);
    endtask

    // BUSY must read 1 if the stripe was still loading or its last frame had not left when the read
    // completed.
    static task check_busy(input int s);
      logic [31:0] data;
      wait_layout(stripe_first[s] + 1, $sformatf("the first record of stripe %0d", s));
      read_okay(ADDR_STATUS, data, "(STATUS)");
      if (!data[STATUS_BUSY]
          && (lay_pos < stripe_end[s] || pix_count < (stripe_frame0[s] + stripe_frames[s]) * FRAME_BEATS))
        fail($sformatf("STATUS.BUSY is 0 while stripe %0d of case %s is at beat %0d of %0d and pixel beat %0d of %0d", s,
                       case_name, lay_pos - stripe_first[s], stripe_end[s] - stripe_first[s], pix_count,
                       (stripe_frame0[s] + stripe_frames[s]) * FRAME_BEATS));
    endtask

    static task clear_flags(input logic [3:0] flags, input bit thorough, input string what);
      logic [3:0] left;
      if (thorough) begin
        expect_write(ADDR_ERROR, {28'hFFFFFFF, ~flags}, 4'hF, OKAY, "(ERROR, ones beside the flags)");
        expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'b1110, OKAY, "(ERROR, byte 0 not strobed)");
        expect_flags(flags, {"after writes that clear nothing, ", what});
        left = flags;
        for (int b = 0; b < ERR_FLAGS; b++) begin
          if (flags[b]) begin
            expect_write(ADDR_ERROR, 32'(1) << b, 4'b0001, OKAY, "(ERROR, one flag)");
            left[b] = 0;
            expect_flags(left, $sformatf("after clearing bit %0d, %s", b, what));
          end
        end
      end else begin
        expect_write(ADDR_ERROR, {28'd0, flags}, 4'hF, OKAY, "(ERROR)");
        expect_flags(0, {"after clearing, ", what});
      end
    endtask

    // Every stripe is sent once the previous one has left the pixel port, and its ERROR flags are
    // read and cleared on their own.
    static task run_serial(input bit thorough);
      begin_case();
      for (int s = 0; s < n_stripes; s++) begin
        start_stripe(s);
        check_busy(s);
        finish_stripe(s);
        expect_flags(stripe_flags[s], $sformatf("after stripe %0d of case %s", s, case_name));
        if (stripe_flags[s] != 0) clear_flags(stripe_flags[s], thorough, $sformatf("stripe %0d of case %s", s, case_name));
      end
    endtask

    // Stripes follow each other as fast as the core takes them. STRIPE is written for the next
    // stripe once the current one has started, because the core copies it at the first record.
    static task run_pipelined();
      logic [3:0] flags;
      int dropped;
      begin_case();
      flags = 0;
      dropped = 0;
      lay_align = 0;
      expect_write(ADDR_STRIPE, {20'd0, stripe_f[0]}, 4'hF, OKAY, "(STRIPE)");
      for (int s = 0; s < n_stripes; s++) begin
        lay_end = stripe_end[s];
        if (s + 1 < n_stripes) begin
          wait_layout(stripe_first[s] + 1, $sformatf("the first record of stripe %0d", s));
          expect_write(ADDR_STRIPE, {20'd0, stripe_f[s + 1]}, 4'hF, OKAY, "(STRIPE)");
        end
        wait_layout(stripe_end[s], $sformatf("stripe %0d", s));
        flags |= stripe_flags[s];
        if (stripe_frames[s] == 0) dropped++;
      end
      wait_pixels(n_pixels, $sformatf("the end of case %s", case_name));
      wait_tready($sformatf("the end of case %s", case_name));
      wait_status(STATUS_BUSY, 0, $sformatf("the end of case %s", case_name));
      frames_expected += n_frames;
      stripes_low += n_stripes - dropped;
      stripes_high += n_stripes;
      check_counters($sformatf("case %s", case_name));
      expect_flags(flags, $sformatf("after case %s", case_name));
      if (flags != 0) clear_flags(flags, 0, $sformatf("case %s", case_name));
    endtask

    // THROUGHPUT
    // Frames 4 and b open the second and the last pair of a stripe; their first beats lie apart by
    // the frame times of frames 8 to b+3, cut at the stripe's last frame.
    static task measure_rate(output longint work, output longint taken, input int s = 0);
      int frames, first, a, b, last;
      frames = stripe_frames[s];
      first = stripe_frame0[s];
      a = PAIR_FRAMES;
      b = ((frames - 1) / PAIR_FRAMES) * PAIR_FRAMES;
      if (b <= a) fail($sformatf("case %s: stripe %0d has %0d frames, too few to measure the rate", case_name, s, frames));
      last = b + PAIR_FRAMES - 1;
      if (last > frames - 1) last = frames - 1;
      work = 0;
      for (int f = a + PAIR_FRAMES; f <= last; f++)
        work += (2 * rect_mem[first + f] > 2 * W) ? 2 * rect_mem[first + f] : 2 * W;
      taken = frame_start[first + b] - frame_start[first + a];
      if (n_stripes == 1) $display("rate: stream loaded at cycle %0d, first beat at cycle %0d", lay_last_cycle, frame_start[0]);
      $display("rate: frames %0d to %0d need %0d cycles, first beats of frames %0d and %0d lie %0d cycles apart",
               a + PAIR_FRAMES, last, work, a, b, taken);
      if (taken <= 0) fail("frame start cycles are not in order");
    endtask

    static function string percent(input longint work, input longint taken);
      longint hundredths;
      hundredths = (10000 * work) / taken;
      return $sformatf("%0d.%02d", hundredths / 100, hundredths % 100);
    endfunction

    // Every stripe of a case measured on its own; the lowest is returned with its stripe.
    static task measure_stripes(output longint low_work, output longint low_taken, output int low_stripe);
      longint work, taken;
      low_work = 1;
      low_taken = 0;
      low_stripe = -1;
      for (int s = 0; s < n_stripes; s++) begin
        measure_rate(work, taken, s);
        $display("rate: case %s stripe %0d reads %s%%", case_name, s, percent(work, taken));
        if (low_stripe < 0 || work * low_taken < low_work * taken) begin
          low_work = work;
          low_taken = taken;
          low_stripe = s;
        end
      end
    endtask

    // RESET AND START
    static task drive_idle();
      rst_core_n = 0;
      rst_cfg_n = 0;
      layout_tvalid = 0;
      layout_tdata = 0;
      layout_tlast = 0;
      axi_awaddr = 0;
      axi_awvalid = 0;
      axi_wdata = 0;
      axi_wstrb = 0;
      axi_wvalid = 0;
      axi_bready = 0;
      axi_araddr = 0;
      axi_arvalid = 0;
      axi_rready = 0;
      pix_ready = 0;
      test_mode = 0;
      scan_en = 0;
      scan_in = 0;
      mbist_en = 0;
    endtask

    static task power_up(input logic [31:0] ctrl = CTRL_ENABLE, input bit bist = 0);
      wait_cycles(10);
      rst_cfg_n = 1;
      wait_cycles(4);
      if (bist) begin
        expect_write(ADDR_CTRL, ctrl, 4'hF, OKAY, "(CTRL, in core reset)");
        mbist_en = 1;
        bist_mode = 1;
        core_quiet = 1;
        monitor_on = 1;
        wait_cycles(6);
      end
      rst_core_n = 1;
      monitor_on = 1;
      $display("core reset released at cycle %0d", cycle);
      if (!bist) begin
        wait_status(STATUS_CORE_RESET, 0, "the end of the first core reset");
        expect_read(ADDR_ID, ID_VALUE, OKAY, "(ID)");
        expect_read(ADDR_STATUS, 0, OKAY, "(STATUS after reset)");
        expect_read(ADDR_CTRL, 0, OKAY, "(CTRL after reset)");
        expect_read(ADDR_STRIPE, 0, OKAY, "(STRIPE after reset)");
        expect_read(ADDR_ERROR, 0, OKAY, "(ERROR after reset)");
        expect_read(ADDR_FRAMES, 0, OKAY, "(FRAMES after reset)");
        expect_read(ADDR_STRIPES, 0, OKAY, "(STRIPES after reset)");
        expect_read(ADDR_BIST, 0, OKAY, "(BIST after reset)");
        expect_write(ADDR_CTRL, ctrl, 4'hF, OKAY, "(CTRL)");
        expect_read(ADDR_CTRL, ctrl, OKAY, "(CTRL)");
      end
    endtask

    // TESTS
    static task test_rate(input bit throttled);
      longint work, taken;
      int lowest;
      string p;
      load_case(throttled ? "throttled" : "workload");
      pix_mode = READY_HIGH;
      run_pipelined();
      measure_rate(work, taken);
      p = percent(work, taken);
      if (throttled) begin
        $display("FIGURE throttled_rate_pct %s", p);
        if (!(work < taken)) fail($sformatf("throttled case reads %s%%, it must read below 100", p));

        // conforming stripes served from the record cache, at the full rate
        load_case("reuse");
        run_pipelined();
        measure_stripes(work, taken, lowest);
        if (work < taken)
          fail($sformatf("case reuse stripe %0d reads %s%%, a conforming stripe must read 100", lowest,
                         percent(work, taken)));
      end else begin
        $display("FIGURE rate_pct %s", p);
      end
    endtask

    // Random conforming stripes of leaf-heavy cells, each of which must read 100 on its own.
    static task test_conforming();
      longint work, taken;
      int lowest;
      string p;
      load_case("conforming");

      // A stripe that ends in a part pair would be timed over a whole pair's streaming and credited with
      // the work of a part pair, so each stripe must hold whole pairs.
      for (int s = 0; s < n_stripes; s++) begin
        if (stripe_flags[s] != 0) fail($sformatf("case conforming: stripe %0d is not conforming", s));
        if (stripe_frames[s] % PAIR_FRAMES != 0)
          fail($sformatf("case conforming: stripe %0d has %0d frames, not whole pairs of %0d", s, stripe_frames[s],
                         PAIR_FRAMES));
      end
      pix_mode = READY_HIGH;
      run_pipelined();
      measure_stripes(work, taken, lowest);
      p = percent(work, taken);
      $display("FIGURE conforming_rate_pct %s", p);
      if (work < taken)
        fail($sformatf("case conforming stripe %0d reads %s%%, a conforming stripe must read 100", lowest, p));
    endtask

    static task test_stripes();
      int sizes [4] = '{1, 2, 5, 9};
      load_case("stripes");
      if (n_stripes != 4) fail("case stripes must hold four stripes");
      for (int s = 0; s < 4; s++)
        if (stripe_frames[s] != sizes[s] || stripe_f[s] != 12'(sizes[s]))
          fail($sformatf("case stripes: stripe %0d has %0d frames, expected %0d", s, stripe_frames[s], sizes[s]));
      pix_mode = READY_HIGH;
      run_pipelined();
      $display("stripes: back to back, pix_ready high, passed");
      pix_mode = READY_RANDOM;
      pix_ready_percent = 60;
      lay_gap_percent = 30;
      run_serial(0);
      lay_gap_percent = 0;
      $display("stripes: one at a time, random pix_ready, passed");

      // ENABLE cleared while a stripe loads: that stripe still completes
      begin_case();
      pix_mode = READY_HIGH;
      for (int s = 0; s < 3; s++) begin
        start_stripe(s);
        finish_stripe(s);
      end
      start_stripe(3, stripe_first[3] + (stripe_end[3] - stripe_first[3]) / 2);
      wait_layout(lay_end, "half of stripe 3");
      expect_write(ADDR_CTRL, 0, 4'hF, OKAY, "(CTRL, ENABLE cleared in a stripe)");
      lay_end = stripe_end[3];
      finish_stripe(3, 0);
      expect_flags(0, "after stripe 3");
      if (tready_seen) fail("layout_tready is high after a stripe with CTRL.ENABLE at 0");
      expect_write(ADDR_CTRL, CTRL_ENABLE, 4'hF, OKAY, "(CTRL)");
      wait_tready("CTRL.ENABLE set again");
      $display("stripes: ENABLE cleared inside stripe 3, passed");
    endtask

    static task test_backpressure();
      load_case("workload");
      pix_mode = READY_LOW;

      // Hold pix_ready low until both pairs are full. The first pair is offered after four frames,
      // so the second is full once four more frames have taken as long again.
      fork
        begin
          longint loaded, fill;
          wait_layout(n_beats, "the whole workload stripe");
          loaded = cycle;
          while (first_valid < 0) begin
            @(negedge clk_core);
            if (cycle - loaded > WAIT_LIMIT) fail("no pixel beat was offered while pix_ready was low");
          end
          fill = first_valid - loaded;
          wait_cycles(int'(2 * fill) + 1000);
          $display("backpressure: stream loaded at cycle %0d, first beat offered at cycle %0d, pix_ready released at cycle %0d",
                   loaded, first_valid, cycle);
          if (pix_count != 0) fail("a beat left while pix_ready was low");
          if (!pix_valid) fail("pix_valid fell while pix_ready was low");

          // long and short bursts
          burst_left = 0;
          pix_mode = READY_BURSTS;
        end
      join_none
      run_pipelined();
      pix_mode = READY_HIGH;
    endtask

    static task test_reset_core();
      logic [31:0] data;
      logic [1:0] resp;
      int target, mid;
      bit was_valid;

      // FORMAT flag from a stripe with F = 0: one empty HEADER
      load_case("stripes");
      begin_case();
      stream_mem[SPARE_BEAT] = {1'b1, 64'd0};
      expect_write(ADDR_STRIPE, 0, 4'hF, OKAY, "(STRIPE = 0)");
      lay_pos = SPARE_BEAT;
      lay_end = SPARE_BEAT + 1;
      wait_layout(SPARE_BEAT + 1, "the stripe with F = 0");
      wait_tready("the stripe with F = 0");
      wait_status(STATUS_BUSY, 0, "the stripe with F = 0");
      expect_flags(4'b0100, "after a stripe with F = 0");
      if (pix_count != 0) fail("a stripe with F = 0 put out pixels");

      // traffic: stripes 0 and 1 loaded, stripe 2 half loaded, pixels held back
      begin_case();
      pix_mode = READY_LOW;
      start_stripe(0);
      wait_layout(stripe_end[0], "stripe 0");
      start_stripe(1);
      wait_layout(stripe_end[1], "stripe 1");
      mid = stripe_first[2] + (stripe_end[2] - stripe_first[2]) / 2;
      if (mid == stripe_first[2]) mid++;
      start_stripe(2, mid);
      wait_layout(mid, "half of stripe 2");
      wait_cycles(20);
      target = FRAME_BEATS + W + 1;
      pix_mode = READY_HIGH;
      wait_pixels(target, "the middle of frame 1");

      // core reset in the middle of a frame and of a packet
      was_valid = pix_valid;
      rst_core_n = 0;
      core_quiet = 1;
      lay_hold = 1;
      $display("reset_core: rst_core_n asserted after %0d of %0d beats of stripe 2 and %0d pixel beats, pix_valid %b",
               mid - stripe_first[2], stripe_end[2] - stripe_first[2], pix_count, was_valid);
      wait_status(STATUS_CORE_RESET, 1, "the core reset");
      expect_read(ADDR_ERROR, 0, SLVERR, "(ERROR in core reset)");
      expect_read(ADDR_STRIPES, 0, SLVERR, "(STRIPES in core reset)");
      expect_read(ADDR_FRAMES, 0, SLVERR, "(FRAMES in core reset)");
      expect_read(ADDR_BIST, 0, SLVERR, "(BIST in core reset)");
      expect_write(ADDR_ERROR, 32'hF, 4'hF, SLVERR, "(ERROR in core reset)");
      expect_write(ADDR_FRAMES, 32'h1234, 4'hF, SLVERR, "(FRAMES in core reset)");
      expect_read(ADDR_ID, ID_VALUE, OKAY, "(ID in core reset)");
      expect_read(ADDR_CTRL, CTRL_ENABLE, OKAY, "(CTRL kept in core reset)");
      expect_read(ADDR_STRIPE, {20'd0, stripe_f[2]}, OKAY, "(STRIPE kept in core reset)");
      read_okay(ADDR_STATUS, data, "(STATUS in core reset)");
      if (data[STATUS_CORE_RESET] != 1 || data[STATUS_MBIST] != 0)
        fail($sformatf("STATUS is 0x%08h in core reset", data));
      expect_write(ADDR_STRIPE, {20'd0, stripe_f[0]}, 4'hF, OKAY, "(STRIPE in core reset)");
      begin_case();
      reset_counters();
      pix_mode = READY_HIGH;
      wait_cycles(30);

      // release, then a layout beat and an access in the first cycle
      cfg_align();
      rst_core_n = 1;
      core_quiet = 0;
      lay_hold = 0;
      lay_end = stripe_end[0];
      axi_read(ADDR_ERROR, data, resp, 0, 1);
      if (!((resp === SLVERR || resp === OKAY) && data === 0))
        fail($sformatf("ERROR read in the first cycle after core reset gave %s 0x%08h", resp_name(resp), data));
      wait_status(STATUS_CORE_RESET, 0, "the end of the core reset");
      if (pix_count == 0) begin
        expect_read(ADDR_FRAMES, 0, OKAY, "(FRAMES after core reset)");
        expect_read(ADDR_STRIPES, 0, OKAY, "(STRIPES after core reset)");
      end
      expect_read(ADDR_ERROR, 0, OKAY, "(ERROR after core reset)");

      // the whole case after the reset
      wait_layout(stripe_first[0] + 1, "the first record after core reset");
      expect_write(ADDR_STRIPE, {20'd0, stripe_f[1]}, 4'hF, OKAY, "(STRIPE)");
      wait_layout(stripe_end[0], "stripe 0 after core reset");
      for (int s = 1; s < n_stripes; s++) begin
        lay_end = stripe_end[s];
        if (s + 1 < n_stripes) begin
          wait_layout(stripe_first[s] + 1, "the first record of a stripe");
          expect_write(ADDR_STRIPE, {20'd0, stripe_f[s + 1]}, 4'hF, OKAY, "(STRIPE)");
        end
        wait_layout(stripe_end[s], "a stripe after core reset");
      end
      wait_pixels(n_pixels, "the end of case stripes after core reset");
      wait_status(STATUS_BUSY, 0, "the end of case stripes after core reset");
      frames_expected = n_frames;
      stripes_low = n_stripes;
      stripes_high = n_stripes;
      check_counters("case stripes after core reset");
      expect_flags(0, "after case stripes");

      // core reset while the tiles deposit and drain frames of a long stripe
      load_case("workload");
      begin_case();
      pix_mode = READY_HIGH;
      start_stripe(0);
      target = 10 * FRAME_BEATS + 5;
      wait_pixels(target, "frame 10 of the workload");
      rst_core_n = 0;
      core_quiet = 1;
      lay_hold = 1;
      $display("reset_core: rst_core_n asserted at pixel beat %0d of the workload", pix_count);
      wait_cycles(12);
      load_case("random_3");
      begin_case();
      reset_counters();
      cfg_align();
      rst_core_n = 1;
      core_quiet = 0;
      lay_hold = 0;
      wait_status(STATUS_CORE_RESET, 0, "the end of the core reset in the workload");
      expect_read(ADDR_FRAMES, 0, OKAY, "(FRAMES after a core reset in the workload)");
      run_serial(0);
      $display("reset_core: case random_3 after a core reset in the workload passed");

      // both resets in scan mode, where they bypass their synchronizers
      rst_core_n = 0;
      core_quiet = 1;
      lay_hold = 1;
      cfg_align();
      rst_cfg_n = 0;
      @(posedge clk_cfg);
      @(negedge clk_core);
      cfg_quiet = 1;
      test_mode = 1;
      wait_cycles(20);
      test_mode = 0;
      wait_cycles(6);
      cfg_align();
      rst_cfg_n = 1;
      cfg_quiet = 0;
      expect_read(ADDR_CTRL, 0, OKAY, "(CTRL after a scan-mode reset)");
      read_okay(ADDR_STATUS, data, "(STATUS in a scan-mode core reset)");
      if (!data[STATUS_CORE_RESET]) fail($sformatf("STATUS is 0x%08h while the core is held in reset", data));
      expect_write(ADDR_CTRL, CTRL_ENABLE, 4'hF, OKAY, "(CTRL)");
      load_case("random_1");
      begin_case();
      reset_counters();
      cfg_align();
      rst_core_n = 1;
      core_quiet = 0;
      lay_hold = 0;
      wait_status(STATUS_CORE_RESET, 0, "the end of the scan-mode reset");
      expect_read(ADDR_ERROR, 0, OKAY, "(ERROR after a scan-mode reset)");
      run_serial(0);
      $display("reset_core: case random_1 after both resets in scan mode passed");
    endtask

    static task test_reset_cfg();
      logic [31:0] data;
      logic [1:0] resp;
      int s, first_flagged, second_flagged, victim, mid;
      logic [3:0] kept;

      load_case("errors");
      begin_case();
      pix_mode = READY_HIGH;
      first_flagged = -1;
      second_flagged = -1;
      victim = -1;
      for (int i = 0; i < n_stripes; i++) begin
        if (stripe_flags[i] != 0 && first_flagged < 0) first_flagged = i;
        else if (stripe_flags[i] != 0 && second_flagged < 0) second_flagged = i;
        else if (second_flagged >= 0 && victim < 0 && stripe_frames[i] > 0) victim = i;
      end
      if (victim < 0) fail("case errors has no good stripe after two flagged ones");

      // one clear command, then a flag left set
      kept = 0;
      for (s = 0; s < victim; s++) begin
        start_stripe(s);
        finish_stripe(s);
        if (s <= first_flagged) begin
          expect_flags(stripe_flags[s], $sformatf("after stripe %0d", s));
          if (s == first_flagged) begin
            expect_write(ADDR_ERROR, 32'hF, 4'hF, OKAY, "(ERROR, the one clear command)");
            expect_flags(0, "after the clear command");
          end
        end else begin
          kept |= stripe_flags[s];
          expect_flags(kept, $sformatf("after stripe %0d", s));
        end
      end

      // configuration reset while the stripe loads
      mid = stripe_first[victim] + (stripe_end[victim] - stripe_first[victim]) / 2;
      if (mid == stripe_first[victim]) mid++;
      start_stripe(victim, mid);
      wait_layout(mid, "half of the stripe");
      rst_cfg_n = 0;
      $display("reset_cfg: rst_cfg_n asserted after %0d of %0d beats of stripe %0d", mid - stripe_first[victim],
               stripe_end[victim] - stripe_first[victim], victim);
      @(posedge clk_cfg);
      @(negedge clk_core);
      cfg_quiet = 1;
      lay_end = stripe_end[victim];
      wait_cycles(40);

      // release, and an access in the first clk_cfg cycle
      cfg_align();
      rst_cfg_n = 1;
      cfg_quiet = 0;
      axi_read(ADDR_CTRL, data, resp, 0, 1);
      if (resp !== OKAY || data !== 0)
        fail($sformatf("CTRL read in the first cycle after configuration reset gave %s 0x%08h", resp_name(resp), data));
      expect_read(ADDR_STRIPE, 0, OKAY, "(STRIPE after configuration reset)");
      expect_read(ADDR_ID, ID_VALUE, OKAY, "(ID after configuration reset)");

      // the stripe in progress completes with its own F
      finish_stripe(victim, 0);
      expect_flags(kept | stripe_flags[victim], $sformatf("after stripe %0d, across the configuration reset", victim));

      // the next stripe waits for ENABLE
      if (victim + 1 < n_stripes) begin
        lay_block = 1;
        lay_align_pos = stripe_first[victim + 1];
        lay_end = stripe_end[victim + 1];
        wait_cycles(200);
        if (lay_pos != stripe_first[victim + 1]) fail("a stripe loaded with CTRL.ENABLE at 0");
        expect_write(ADDR_STRIPE, {20'd0, stripe_f[victim + 1]}, 4'hF, OKAY, "(STRIPE)");
        wait_cycles(20);
        lay_block = 0;
        expect_write(ADDR_CTRL, CTRL_ENABLE, 4'hF, OKAY, "(CTRL)");
        finish_stripe(victim + 1);
        expect_flags(kept | stripe_flags[victim] | stripe_flags[victim + 1],
                     $sformatf("after stripe %0d", victim + 1));
        clear_flags(kept | stripe_flags[victim] | stripe_flags[victim + 1], 0, "after the configuration reset");
        for (s = victim + 2; s < n_stripes; s++) begin
          start_stripe(s);
          finish_stripe(s);
          expect_flags(stripe_flags[s], $sformatf("after stripe %0d", s));
          if (stripe_flags[s] != 0) clear_flags(stripe_flags[s], 0, $sformatf("stripe %0d", s));
        end
      end
    endtask

    static task test_axi_table();
      logic [31:0] data, previous;
      logic [1:0] resp, resp2;
      logic [11:0] unmapped [8] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h404, 12'h808, 12'h810, 12'hFFC};
      logic [11:0] read_only [4] = '{ADDR_STATUS, ADDR_STRIPES, ADDR_FRAMES, ADDR_BIST};

      // identity and address bits 1:0
      expect_read(ADDR_ID, ID_VALUE, OKAY, "(ID)");
      expect_read(12'h003, ID_VALUE, OKAY, "(ID, address bits 1:0 set)");
      expect_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, SLVERR, "(ID)");
      expect_read(ADDR_ID, ID_VALUE, OKAY, "(ID after a write)");

      // CTRL and STRIPE fields and strobes
      expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, OKAY, "(CTRL)");
      expect_read(ADDR_CTRL, 32'h3, OKAY, "(CTRL)");
      expect_write(ADDR_CTRL, 32'h0000_0002, 4'b0001, OKAY, "(CTRL)");
      expect_read(ADDR_CTRL, 32'h2, OKAY, "(CTRL)");
      expect_write(ADDR_CTRL, CTRL_ENABLE, 4'hF, OKAY, "(CTRL)");
      expect_write(ADDR_STRIPE, 32'hFFFF_FFFF, 4'hF, OKAY, "(STRIPE)");
      expect_read(ADDR_STRIPE, 32'hFFF, OKAY, "(STRIPE)");
      expect_write(ADDR_STRIPE, 32'h0000_0ABC, 4'b0001, OKAY, "(STRIPE, byte 0)");
      expect_read(ADDR_STRIPE, 32'hFBC, OKAY, "(STRIPE after a byte 0 write)");
      expect_write(ADDR_STRIPE, 32'h0000_0500, 4'b0010, OKAY, "(STRIPE, byte 1)");
      expect_read(ADDR_STRIPE, 32'h5BC, OKAY, "(STRIPE after a byte 1 write)");
      expect_write(ADDR_STRIPE, 32'h0000_0000, 4'b1100, OKAY, "(STRIPE, bytes 2 and 3)");
      expect_write(ADDR_STRIPE, 32'h0000_0000, 4'b0000, OKAY, "(STRIPE, no strobe)");
      expect_read(ADDR_STRIPE, 32'h5BC, OKAY, "(STRIPE after writes without its bytes)");
      expect_write(12'h00B, 32'h0000_0123, 4'hF, OKAY, "(STRIPE, address bits 1:0 set)");
      expect_read(ADDR_STRIPE, 32'h123, OKAY, "(STRIPE)");

      // read-only registers
      foreach (read_only[i]) begin
        read_okay(read_only[i], previous);
        expect_write(read_only[i], ~previous, 4'hF, SLVERR, "(read-only)");
        expect_read(read_only[i], previous, OKAY, "(read-only, after a write)");
      end

      // unmapped addresses
      foreach (unmapped[i]) begin
        expect_read(unmapped[i], 0, SLVERR, "(unmapped)");
        expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, "(unmapped)");
      end
      expect_read(ADDR_CTRL, CTRL_ENABLE, OKAY, "(CTRL after unmapped writes)");
      expect_read(ADDR_STRIPE, 32'h123, OKAY, "(STRIPE after unmapped writes)");
      expect_read(ADDR_ERROR, 0, OKAY, "(ERROR after unmapped writes)");

      // ERROR with nothing set
      expect_write(ADDR_ERROR, 32'hFFFF_FFFF, 4'hF, OKAY, "(ERROR)");
      expect_flags(0, "after clearing nothing");

      // write address and data in either order, slow response ready
      axi_write(ADDR_STRIPE, 32'h011, 4'hF, resp, 0, 3, 0);
      if (resp !== OKAY) fail("write with data after address was not OKAY");
      expect_read(ADDR_STRIPE, 32'h011, OKAY, "(STRIPE, data after address)");
      axi_write(ADDR_STRIPE, 32'h022, 4'hF, resp, 3, 0, 0);
      if (resp !== OKAY) fail("write with address after data was not OKAY");
      expect_read(ADDR_STRIPE, 32'h022, OKAY, "(STRIPE, address after data)");
      axi_write(ADDR_STRIPE, 32'h033, 4'hF, resp, 1, 1, 5);
      if (resp !== OKAY) fail("write with a slow cfg_bready was not OKAY");
      axi_write(ADDR_ID, 32'h0, 4'hF, resp, 0, 0, 4);
      if (resp !== SLVERR) fail("write to ID with a slow cfg_bready was not SLVERR");
      axi_read(ADDR_STRIPE, data, resp, 6);
      if (resp !== OKAY || data !== 32'h033) fail($sformatf("slow read of STRIPE gave %s 0x%08h", resp_name(resp), data));
      axi_read(12'h040, data, resp, 3);
      if (resp !== SLVERR || data !== 0) fail($sformatf("slow unmapped read gave %s 0x%08h", resp_name(resp), data));

      // a read and a write in flight together
      fork
        axi_write(ADDR_STRIPE, 32'h044, 4'hF, resp2);
        axi_read(ADDR_STRIPE, data, resp);
      join
      if (resp2 !== OKAY || resp !== OKAY || !(data === 32'h033 || data === 32'h044))
        fail($sformatf("STRIPE read during its write gave %s 0x%08h, write %s", resp_name(resp), data, resp_name(resp2)));
      fork
        axi_write(ADDR_CTRL, CTRL_ENABLE, 4'hF, resp2, 2, 0, 1);
        axi_read(ADDR_ID, data, resp, 1);
      join
      if (resp2 !== OKAY || resp !== OKAY || data !== ID_VALUE) fail("ID read during a CTRL write failed");
      expect_read(ADDR_STRIPE, 32'h044, OKAY, "(STRIPE)");
      expect_read(ADDR_STATUS, 0, OKAY, "(STATUS while idle)");
    endtask

    static task test_errors();
      test_axi_table();
      $display("errors: register responses passed");
      load_case("errors");
      pix_mode = READY_HIGH;
      lay_align = 1;
      run_serial(1);
      $display("errors: events aligned to clk_cfg edges passed");
      lay_align = 2;
      run_serial(1);
      $display("errors: events between clk_cfg edges passed");
      lay_align = 0;
      make_malformed();
      run_serial(0);
      $display("errors: malformed stripes of the bench passed");
      load_case("format");
      run_serial(1);
      $display("errors: records skipped inside visible walks passed");
    endtask

    // Stripes made here: no HEADER, a root LENGTH past the packet's end and F = 0 are dropped
    // with FORMAT; an empty root rasterizes F frames of zeros.
    static task make_malformed();
      logic [63:0] records [5] = '{64'h4000_0000_0000_0804, 64'h0030_0000_0000_0000, 64'h0, 64'h0, 64'h0};
      logic [11:0] frames [5] = '{12'd1, 12'd1, 12'd0, 12'd2, 12'd1};
      logic [3:0] flags [5] = '{4'b0100, 4'b0100, 4'b0100, 4'b0000, 4'b0000};
      int out [5] = '{0, 0, 0, 2, 1};
      n_beats = 5;
      n_stripes = 5;
      n_frames = 0;
      for (int s = 0; s < 5; s++) begin
        stream_mem[s] = {1'b1, records[s]};
        stripe_first[s] = s;
        stripe_end[s] = s + 1;
        stripe_f[s] = frames[s];
        stripe_flags[s] = flags[s];
        stripe_frames[s] = out[s];
        stripe_frame0[s] = n_frames;
        n_frames += out[s];
      end
      n_pixels = n_frames * FRAME_BEATS;
      for (int n = 0; n < n_pixels; n++) pixel_mem[n] = 0;
      for (int f = 0; f < n_frames; f++) rect_mem[f] = 0;
      case_name = "malformed (made by the bench)";
    endtask

    static task test_corners();
      string names [7] = '{"wrap", "stale_totals", "cursor", "unsorted", "nonconforming", "visits", "pinned"};
      pix_mode = READY_HIGH;
      foreach (names[i]) begin
        load_case(names[i]);
        run_serial(0);
        $display("corners: case %s passed", names[i]);
      end
    endtask

    static task test_bist(input bit invert);
      logic [31:0] data;
      longint released, done_at;

      // March with the functional ports offered traffic
      load_case("random_0");
      begin_case();
      pix_mode = READY_HIGH;
      lay_block = 1;
      lay_end = stripe_end[0];
      power_up(invert ? (CTRL_ENABLE | CTRL_BIST_INVERT) : CTRL_ENABLE, 1);
      released = cycle;
      wait_status(STATUS_CORE_RESET, 0, "the end of core reset in BIST");
      read_okay(ADDR_STATUS, data, "(STATUS in BIST)");
      if (data[STATUS_MBIST] != 1 || data[STATUS_CORE_RESET] != 0) fail($sformatf("STATUS is 0x%08h in BIST", data));
      read_okay(ADDR_BIST, data, "(BIST during the March)");
      if (data[0] != 0 && cycle - released < MARCH_CYCLES) fail("BIST.DONE is set before the March can have ended");
      while (!mbist_done) begin
        @(negedge clk_core);
        if (cycle - released > 8 * MARCH_CYCLES) fail("mbist_done did not rise");
      end
      done_at = cycle;
      $display("bist: mbist_done rose %0d cycles after the core reset, mbist_fail %b", done_at - released, mbist_fail);
      if (done_at - released < MARCH_CYCLES)
        fail($sformatf("mbist_done rose after %0d cycles, a March C- on 256 words needs %0d", done_at - released,
                       MARCH_CYCLES));
      if (mbist_fail != invert) fail($sformatf("mbist_fail is %b with mbist_done, expected %b", mbist_fail, invert));

      // results hold
      for (int i = 0; i < 200; i++) begin
        @(negedge clk_core);
        if (!mbist_done || mbist_fail != invert) fail("mbist_done or mbist_fail changed after the March");
      end
      expect_read(ADDR_BIST, {30'd0, invert, 1'b1}, OKAY, "(BIST after the March)");
      read_okay(ADDR_STATUS, data, "(STATUS after the March)");
      if (data[STATUS_MBIST] != 1) fail("STATUS.MBIST is low in BIST");
      if (lay_pos != 0) fail("a layout beat was taken in BIST");

      // leave through a core reset
      rst_core_n = 0;
      lay_hold = 1;
      wait_cycles(2);
      if (mbist_done) fail("mbist_done stays high in core reset");
      bist_mode = 0;
      wait_cycles(4);
      mbist_en = 0;
      wait_cycles(6);
      expect_write(ADDR_CTRL, CTRL_ENABLE, 4'hF, OKAY, "(CTRL)");
      begin_case();
      reset_counters();
      lay_block = 0;
      lay_hold = 0;
      rst_core_n = 1;
      core_quiet = 0;
      wait_status(STATUS_CORE_RESET, 0, "the end of the core reset after BIST");
      expect_read(ADDR_STATUS, 0, OKAY, "(STATUS after BIST)");
      expect_read(ADDR_BIST, 0, OKAY, "(BIST after leaving BIST)");
      run_serial(0);
    endtask

    static task poller();
      logic [31:0] data, last_frames, last_stripes;
      last_frames = 0;
      last_stripes = 0;
      poll_running = 1;
      while (poll_on) begin
        wait_cycles(random_range(2, 40));
        if (!poll_on) break;
        case (random_word() % 5)
          0: expect_read(ADDR_ID, ID_VALUE, OKAY, "(ID, polled)");
          1: begin
            read_okay(ADDR_STATUS, data, "(STATUS, polled)");
            if (data[STATUS_CORE_RESET] || data[STATUS_MBIST] || data[31:3] != 0)
              fail($sformatf("polled STATUS is 0x%08h", data));
          end
          2: expect_read(ADDR_ERROR, 0, OKAY, "(ERROR, polled in a conforming case)");
          3: begin
            read_okay(ADDR_FRAMES, data, "(FRAMES, polled)");
            if (data < last_frames || data > 32'(poll_frames_base + pix_count / FRAME_BEATS))
              fail($sformatf("polled FRAMES is %0d: before %0d, frames out %0d", data, last_frames,
                             poll_frames_base + pix_count / FRAME_BEATS));
            last_frames = data;
          end
          default: begin
            read_okay(ADDR_STRIPES, data, "(STRIPES, polled)");
            if (data < last_stripes || data > 32'(poll_stripes_authorized))
              fail($sformatf("polled STRIPES is %0d: before %0d, stripes sent %0d", data, last_stripes,
                             poll_stripes_authorized));
            last_stripes = data;
          end
        endcase
      end
      poll_running = 0;
    endtask

    static task test_random(input int seed);
      int order;
      string name;
      for (int k = 0; k < 4; k++) begin
        order = (seed + k) % 4;
        name = $sformatf("random_%0d", order);
        load_case(name);
        for (int s = 0; s < n_stripes; s++)
          if (stripe_flags[s] != 0) fail($sformatf("case %s is not conforming", name));
        if (chance(50)) begin
          pix_mode = READY_RANDOM;
          pix_ready_percent = random_range(20, 95);
        end else begin
          pix_mode = READY_BURSTS;
          burst_left = 0;
        end
        lay_gap_percent = random_range(0, 60);
        poll_frames_base = frames_expected;
        poll_stripes_authorized = stripes_high + n_stripes;
        poll_on = 1;
        fork
          poller();
        join_none
        if (chance(50)) run_serial(0);
        else run_pipelined();
        poll_on = 0;
        while (poll_running) @(negedge clk_core);
        $display("random: case %s passed (pix_ready mode %0d, %0d%% ready, %0d%% layout gaps)", name, pix_mode,
                 pix_ready_percent, lay_gap_percent);
      end
      lay_gap_percent = 0;
    endtask

  endclass

  // WATCHDOG
  always begin
    @(negedge clk_core);
    if (cycle > WATCHDOG_CYCLES) Bench::fail("watchdog: the run took too many cycles");
  end

  // CORE DRIVE AND SAMPLE
  // Inputs change an eighth of a period after the falling edge and outputs are sampled a quarter
  // period after it, so both stay clear of the rising edge that takes them.
  always begin
    bit taken, offer;
    logic [31:0] noise;
    @(negedge clk_core);
    #(period_ns / 8);
    cycle++;

    // layout stream
    taken = lay_fire;
    lay_fire = 0;
    if (taken) lay_pos++;
    if (lay_hold || lay_pos >= lay_end) begin
      layout_tvalid = 0;
    end else if (!layout_tvalid || taken) begin
      offer = !(lay_gap_percent > 0 && Bench::chance(lay_gap_percent));
      if (lay_align != 0 && lay_pos == lay_align_pos && ((clk_cfg == 0) != (lay_align == 1))) offer = 0;
      layout_tvalid = offer;
    end
    if (layout_tvalid) begin
      {layout_tlast, layout_tdata} = stream_mem[lay_pos];
    end else begin
      noise = Bench::random_word();
      layout_tdata = {noise, Bench::random_word()};
      layout_tlast = noise[7];
    end

    // pixel ready
    case (pix_mode)
      READY_HIGH: pix_ready = 1;
      READY_LOW: pix_ready = 0;
      READY_RANDOM: pix_ready = Bench::chance(pix_ready_percent);
      default: begin
        if (burst_left <= 0) begin
          if (pix_ready) begin
            pix_ready = 0;
            burst_left = Bench::chance(30) ? Bench::random_range(20, 400) : Bench::random_range(1, 3);
          end else begin
            pix_ready = 1;
            burst_left = Bench::random_range(1, 64);
          end
        end
        burst_left--;
      end
    endcase

    // configuration interface
    cfg_awaddr = axi_awaddr;
    cfg_awvalid = axi_awvalid;
    cfg_wdata = axi_wdata;
    cfg_wstrb = axi_wstrb;
    cfg_wvalid = axi_wvalid;
    cfg_bready = axi_bready;
    cfg_araddr = axi_araddr;
    cfg_arvalid = axi_arvalid;
    cfg_rready = axi_rready;

    #(period_ns / 8);

    // layout sample
    if (layout_tvalid && layout_tready) begin
      if (lay_block) Bench::fail($sformatf("case %s: layout beat %0d was taken while the core must not accept", case_name,
                                    lay_pos));
      lay_fire = 1;
      lay_last_cycle = cycle;

      // clk_cfg low here means that the coming clk_core edge is also a clk_cfg edge
      if (lay_align != 0 && lay_pos == lay_align_pos && ((clk_cfg == 0) != (lay_align == 1)))
        Bench::fail($sformatf("case %s: the first beat of a stripe was taken %s a clk_cfg edge, against the plan", case_name,
                              lay_align == 1 ? "off" : "on"));
    end
    if (tlast_taken && layout_tready)
      Bench::fail($sformatf("case %s: layout_tready is high in the cycle after the layout_tlast of a stripe with frames",
                            case_name));
    tlast_taken = lay_fire && layout_tlast && lay_pos < n_beats && Bench::frames_of_beat(lay_pos) > 0;
    tready_seen = layout_tready;

    // pixel sample
    if (monitor_on && core_quiet) begin
      if (layout_tready) Bench::fail("layout_tready is high in core reset or BIST");
      if (pix_valid) Bench::fail("pix_valid is high in core reset or BIST");
      pix_stall = 0;
    end else if (monitor_on) begin
      if (pix_stall) begin
        if (!pix_valid) Bench::fail($sformatf("case %s: pix_valid fell before beat %0d was taken", case_name, pix_count));
        if (pix_data !== pix_stall_data || pix_last !== pix_stall_last)
          Bench::fail($sformatf("case %s: pix_data or pix_last changed while beat %0d waited for pix_ready", case_name,
                         pix_count));
      end
      if (pix_valid && pix_ready) Bench::take_beat();
      pix_stall = pix_valid && !pix_ready;
      pix_stall_data = pix_data;
      pix_stall_last = pix_last;
      if (pix_valid && first_valid < 0) first_valid = cycle;
    end

    // BIST outputs outside BIST
    if (monitor_on && !bist_mode && mbist_done) Bench::fail("mbist_done is high outside BIST");

    // configuration interface, sampled before each clk_cfg rising edge
    if (clk_cfg == 0) begin
      if (cfg_quiet && (cfg_awready || cfg_wready || cfg_bvalid || cfg_arready || cfg_rvalid))
        Bench::fail($sformatf("AXI4-Lite output active in configuration reset: awready %b wready %b bvalid %b arready %b rvalid %b",
                       cfg_awready, cfg_wready, cfg_bvalid, cfg_arready, cfg_rvalid));
      if (monitor_on && rst_cfg_n && !write_busy && cfg_bvalid) Bench::fail("cfg_bvalid with no write in flight");
      if (monitor_on && rst_cfg_n && !read_busy && cfg_rvalid) Bench::fail("cfg_rvalid with no read in flight");
    end
  end


  // SEQUENCE
  initial begin
    int seed, passes;
    Bench::drive_idle();
    cycle = 0;
    monitor_on = 0;
    core_quiet = 0;
    bist_mode = 0;
    cfg_quiet = 0;
    write_busy = 0;
    read_busy = 0;
    lay_pos = 0;
    lay_end = 0;
    lay_fire = 0;
    lay_hold = 0;
    lay_block = 0;
    lay_gap_percent = 0;
    lay_align = 0;
    lay_align_pos = 0;
    tready_seen = 0;
    lay_last_cycle = 0;
    tlast_taken = 0;
    pix_mode = READY_HIGH;
    pix_ready_percent = 100;
    pix_count = 0;
    pix_total = 0;
    pix_stall = 0;
    pix_stall_data = 0;
    pix_stall_last = 0;
    first_valid = -1;
    burst_left = 0;
    poll_on = 0;
    poll_running = 0;
    poll_frames_base = 0;
    poll_stripes_authorized = 0;
    n_beats = 0;
    n_stripes = 0;
    n_frames = 0;
    n_pixels = 0;
    case_name = "none";
    Bench::reset_counters();
    seed = 0;
    void'($value$plusargs("seed=%d", seed));
    Bench::seed_random(seed);
    passes = 1;
    void'($value$plusargs("passes=%d", passes));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    if (test_name == "bist_pass") Bench::test_bist(0);
    else if (test_name == "bist_fail") Bench::test_bist(1);
    else begin
      Bench::power_up();
      case (test_name)
        "workload": Bench::test_rate(0);
        "throttled": Bench::test_rate(1);
        "conforming": Bench::test_conforming();
        "stripes": Bench::test_stripes();
        "backpressure": Bench::test_backpressure();
        "reset_core": Bench::test_reset_core();
        "reset_cfg": Bench::test_reset_cfg();
        "errors": Bench::test_errors();
        "corners": Bench::test_corners();
        // one pass a seed from the given one up, with the draws of that seed
        "random": begin
          for (int pass = 0; pass < passes; pass++) begin
            if (pass > 0) Bench::seed_random(seed + pass);
            Bench::test_random(seed + pass);
          end
        end
        default: Bench::fail($sformatf("unknown test %s", test_name));
      endcase
    end

    // nothing left over
    Bench::wait_cycles(100);
    if (pix_count != pix_total) Bench::fail($sformatf("%0d of %0d pixel beats came out", pix_count, pix_total));
    if (pix_valid) Bench::fail("pix_valid is high with no beat left to send");
    $display("cycles: %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
