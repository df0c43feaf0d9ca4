// Cell library: four record banks, record i in bank i mod 4 at address i div 4.
module ras_cell_lib
  import ras_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // LOADER WRITES
  input  logic         wr_en,
  input  logic [9:0]   wr_addr,
  input  logic [63:0]  wr_data,

  // EXPANDER READS
  input  logic         rd_en,
  input  logic [7:0]   rd_group,
  output logic         rd_valid,
  output logic [255:0] rd_data,

  // MEMORY BIST
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [63:0]  bist_din,
  output logic [255:0] bist_rdata
);

  logic read_stage1;
  logic read_stage2;

  // BANKS
  for (genvar bank = 0; bank < LIB_BANKS; bank++) begin : g_bank
    logic       write_here;
    logic       access_here;
    logic       men_q;
    logic       wen_q;
    logic       ren_q;
    logic [7:0] addr_q;
    logic [63:0] din_q;

    assign write_here = wr_en && (wr_addr[1:0] == 2'(bank));
    assign access_here = write_here || (rd_en && !wr_en);

    // Macro inputs come straight from these registers.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q <= 1'b0;
        wen_q <= 1'b0;
        ren_q <= 1'b0;
        addr_q <= '0;
        din_q <= '0;
      end else begin
        men_q <= access_here;
        wen_q <= write_here;
        ren_q <= rd_en && !wr_en;
        if (access_here) begin
          addr_q <= wr_en ? wr_addr[9:2] : rd_group;
        end
        if (write_here) begin
          din_q <= wr_data;
        end
      end
    end

    ras_sram_256x64 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (men_q),
      .wen       (wen_q),
      .ren       (ren_q),
      .addr      (addr_q),
      .din       (din_q),
      .rdata     (rd_data[64*bank +: 64]),
      .bist_en   (bist_en),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din)
    );
  end

  assign bist_rdata = rd_data;

  // READ VALID
  // Address register, macro edge, then the read register beside the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_stage1 <= rd_en && !wr_en && !bist_en;
      read_stage2 <= read_stage1;
      rd_valid <= read_stage2;
    end
  end

endmodule
