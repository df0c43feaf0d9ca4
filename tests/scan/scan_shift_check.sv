`timescale 1ns/1ps

module scan_shift_check #(
  parameter string LEVEL = "",
  parameter int CHAINS = 8
) (
  input  logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int REPORT_LIMIT = 20;
  localparam int TAIL = 128;                    // checked bits of the longest chain after the capture

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int checked [CHAINS];
  int wrong [CHAINS];
  int reports = 0;
  string phase = "shift";

  initial begin
    scan_en = 1'b1;
    scan_in = '0;
  end

  // PATTERNS
  // Shift: alternating bits, then a walking one, then a walking zero, each
  // as long as the longest chain. After the capture: a hashed bit stream.
  function automatic int walk_position(int chain);
    return (37 * chain + 5) % longest;
  endfunction

  function automatic bit shift_bit(int chain, int index);
    if (index < longest) begin
      return (index + chain) % 2;
    end else if (index < 2 * longest) begin
      return index - longest == walk_position(chain);
    end
    return index - 2 * longest != walk_position(chain);
  endfunction

  function automatic bit hashed_bit(int chain, int index);
    int unsigned mixed;
    mixed = index * 32'h9e37_79b1 + chain * 32'h85eb_ca77 + 32'h1234_5678;
    mixed ^= mixed >> 15;
    mixed *= 32'h2c1b_3c6d;
    mixed ^= mixed >> 12;
    mixed *= 32'h297a_2d39;
    mixed ^= mixed >> 15;
    return mixed[0];
  endfunction

  function automatic void compare(int chain, bit expected, int index);
    logic seen;
    seen = scan_out[chain];
    checked[chain]++;
    if (seen !== (expected ^ invert[chain])) begin
      wrong[chain]++;
      if (reports < REPORT_LIMIT) begin
        $display("SCAN %0t %s chain %0d: bit %0d is %b, %b expected", $realtime, phase, chain, index, seen,
                 expected ^ invert[chain]);
      end
      reports++;
    end
  endfunction

  function automatic void give_up(string reason);
    $display("SCAN FAIL %s: %s", LEVEL, reason);
    $error("%s", reason);
    $finish;
  endfunction

  // CHAIN LENGTHS
  // One line a chain: index, flops and inversion, as traced in the netlist.
  task automatic read_lengths();
    string path;
    int file;
    int index;
    int flops;
    int inverted;
    int lines = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      give_up("no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      give_up({"cannot read ", path});
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    while ($fscanf(file, "%d %d %d", index, flops, inverted) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1) begin
        give_up($sformatf("bad line for chain %0d in %s", index, path));
      end
      length[index] = flops;
      invert[index] = inverted != 0;
      lines++;
    end
    $fclose(file);
    if (lines != CHAINS) begin
      give_up($sformatf("%0d chains in %s, %0d expected", lines, path, CHAINS));
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        give_up($sformatf("chain %0d missing from %s", chain, path));
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
  endtask

  // SEQUENCE
  // Each step samples scan_out on the falling edge, then drives the bit that
  // the next rising edge shifts in, so bit n of a chain of L flops is seen at
  // step n + L.
  initial begin
    int bad_chains;
    $timeformat(-9, 1, " ns", 0);
    read_lengths();

    for (int step = 0; step < 3 * longest; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= length[chain]) begin
          compare(chain, shift_bit(chain, step - length[chain]), step - length[chain]);
        end
        scan_in[chain] = shift_bit(chain, step);
      end
    end

    // One capture edge, then shifting again
    @(negedge clk);
    scan_en = 1'b0;
    phase = "shift after capture";
    for (int step = 0; step < longest + TAIL; step++) begin
      @(negedge clk);
      scan_en = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= length[chain]) begin
          compare(chain, hashed_bit(chain, step - length[chain]), step - length[chain]);
        end
        scan_in[chain] = hashed_bit(chain, step);
      end
    end

    bad_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN %s chain %0d: %0d flops%s, %0d bits checked, %0d wrong", LEVEL, chain, length[chain],
               invert[chain] ? " (inverted)" : "", checked[chain], wrong[chain]);
      bad_chains += wrong[chain] != 0;
    end
    if (bad_chains > 0) begin
      give_up($sformatf("%0d of %0d chains shift wrongly", bad_chains, CHAINS));
    end
    $display("SCAN PASS %s: %0d chains, longest %0d flops, %0d shift steps", LEVEL, CHAINS, longest,
             4 * longest + TAIL + 1);
    $finish;
  end

endmodule
