// Single-port 256x64 SRAM with its read register and BIST port.
module ras_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,        // registered, valid the cycle after the read edge

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic [63:0] macro_dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ REGISTER
  // A_DOUT goes straight into this register: the macro's clock-to-output
  // leaves no time for logic in front of it, not even a load enable. The
  // macro changes A_DOUT only on a read edge and holds it otherwise, so
  // loading on every edge gives the same contents.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

  // BIST ENABLE QUIET CYCLES
  // The macro's datasheet wants both enables low in the cycle before and
  // after A_BIST_EN changes.
  logic bist_en_last;
  logic enables_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_last <= 1'b0;
      enables_last <= 1'b0;
    end else begin
      bist_en_last <= bist_en;
      enables_last <= men | bist_men;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n) && bist_en != bist_en_last) begin
      assert (!enables_last && !men && !bist_men)
        else $error("memory enable active around an A_BIST_EN change");
    end
  end

endmodule
