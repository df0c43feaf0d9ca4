// March C- memory BIST over the eight SRAM macros at once.
module ras_mbist
  import ras_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_en,
  input  logic         bist_invert,
  output logic         mbist_mode,

  // BIST PORTS OF ALL MACROS
  output logic         bist_en,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [7:0]   bist_addr,
  output logic [63:0]  bist_din,

  input  logic [255:0] lib_rdata,
  input  logic [255:0] out_rdata,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int ELEMENTS = 6;
  localparam int SETTLE_CYCLES = 4;
  localparam int PIPE_CYCLES = 5;

  // MODE
  // mbist_en is static and changes only in core reset, so its synchronizer
  // is not reset: it already holds the mode when the reset ends, and the
  // functional ports never open for the cycles a cleared synchronizer would
  // need. Having no asynchronous reset, it also suits ras_regs, which reads
  // mbist_mode on clk_cfg edges.
  ras_sync u_mode_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (mbist_en),
    .data_out (mbist_mode)
  );

  // SEQUENCE
  // IDLE waits for the mode and lets functional accesses end; ENABLE raises
  // A_BIST_EN with every enable low around it; MARCH runs the elements;
  // FLUSH waits for the last compare.
  typedef enum logic [2:0] {
    IDLE,
    ENABLE,
    MARCH,
    FLUSH,
    DONE
  } state_t;

  state_t     state;
  logic [2:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second_op;
  logic       invert;

  // Element 0 writes 0s up; 1 to 4 read then write (0/1 up, 1/0 up, 0/1 down,
  // 1/0 down); 5 reads 0s up.
  logic       element_down;
  logic       op_read;
  logic       op_write;
  logic       read_value;
  logic       write_value;
  logic       address_last;
  logic       element_last_op;

  assign element_down = element == 3'd3 || element == 3'd4;
  assign op_read = element != 3'd0 && !second_op;
  assign op_write = element == 3'd0 || (element != 3'd5 && second_op);
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign address_last = element_down ? address == 8'd0 : address == 8'd255;
  assign element_last_op = address_last && (element == 3'd0 || element == 3'd5 || second_op);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      invert <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (mbist_mode) begin
            wait_count <= wait_count + 1'b1;
            if (wait_count == 3'(SETTLE_CYCLES - 1)) begin
              bist_en <= 1'b1;
              wait_count <= '0;
              state <= ENABLE;
            end
          end
        end
        ENABLE: begin
          // The first operation is registered two edges after A_BIST_EN.
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3'd0) begin
            invert <= bist_invert;
            element <= '0;
            address <= '0;
            second_op <= 1'b0;
            state <= MARCH;
          end
        end
        MARCH: begin
          if (element == 3'd1 || element == 3'd2 || element == 3'd3 || element == 3'd4) begin
            second_op <= !second_op;
          end
          if (element_last_op) begin
            second_op <= 1'b0;
            if (element == 3'(ELEMENTS - 1)) begin
              wait_count <= '0;
              state <= FLUSH;
            end else begin
              element <= element + 1'b1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end
          end else if (element == 3'd0 || element == 3'd5 || second_op) begin
            address <= element_down ? address - 1'b1 : address + 1'b1;
          end
        end
        FLUSH: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3'(PIPE_CYCLES - 1)) begin
            state <= DONE;
          end
        end
        default: ;
      endcase
    end
  end

  // OPERATION REGISTERS
  logic din_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      din_bit <= 1'b0;
    end else begin
      bist_men <= state == MARCH;
      bist_wen <= state == MARCH && op_write;
      bist_ren <= state == MARCH && op_read;
      if (state == MARCH) begin
        bist_addr <= address;
        din_bit <= write_value;
      end
    end
  end

  assign bist_din = {64{din_bit}};

  // COMPARE
  // A read registered at edge a is in the macros' read registers after a+2.
  logic [2:0] check;
  logic [2:0] expect_bit;
  logic [7:0] mismatch;
  logic       mismatch_valid;
  logic       fail_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      expect_bit <= '0;
    end else begin
      check <= {check[1:0], state == MARCH && op_read};
      expect_bit <= {expect_bit[1:0], read_value ^ invert};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
      mismatch_valid <= 1'b0;
      fail_seen <= 1'b0;
    end else begin
      mismatch_valid <= check[2];
      for (int b = 0; b < 4; b++) begin
        mismatch[b] <= lib_rdata[64*b +: 64] != {64{expect_bit[2]}};
        mismatch[4+b] <= out_rdata[64*b +: 64] != {64{expect_bit[2]}};
      end
      if (mismatch_valid && mismatch != '0) begin
        fail_seen <= 1'b1;
      end
    end
  end

  // RESULT
  // Read by ras_regs: reset synchronously.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else if (state == DONE && !mbist_done) begin
      mbist_done <= 1'b1;
      mbist_fail <= fail_seen;
    end
  end

endmodule
