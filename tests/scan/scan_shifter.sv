// ============================================================================
// scan_shifter.sv : shifts a pattern through scan chains and checks it
// ============================================================================

`timescale 1ns/10ps

module scan_shifter #(
  parameter int CHAINS     = 4,
  parameter int EXTRA      = 256,
  parameter int MAX_CYCLES = 4096
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output logic              passed
);

  int unsigned lengths [CHAINS];
  bit          sent    [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr    [CHAINS];
  int          checked [CHAINS];
  int          wrong   [CHAINS];
  int          unknown [CHAINS];
  int          cycles;
  string       table_file;

  initial begin
    done    = 1'b0;
    passed  = 1'b0;
    scan_in = '0;

    // Chain lengths
    if (!$value$plusargs("lengths=%s", table_file)) begin
      $fatal(1, "no +lengths=FILE given");
    end
    $readmemh(table_file, lengths);
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] == 0) $fatal(1, "chain %0d has no length in %s", c, table_file);
      if (lengths[c] + EXTRA > cycles) cycles = lengths[c] + EXTRA;
      lfsr[c]    = 32'h1234_5678 ^ (c * 32'h9e37_79b9);
      checked[c] = 0;
      wrong[c]   = 0;
      unknown[c] = 0;
    end
    if (cycles > MAX_CYCLES) $fatal(1, "%0d cycles exceed MAX_CYCLES", cycles);

    // Shift: sample each output, then drive the next bit, on the falling edge.
    // A bit driven before rising edge k leaves a chain of length L at the
    // falling edge k + L, inverted once for each cell because the scan flops
    // have only QN.
    for (int j = 0; j < cycles; j++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (j >= lengths[c]) begin
          checked[c]++;
          if ($isunknown(scan_out[c])) begin
            unknown[c]++;
          end else if (scan_out[c] !== (sent[c][j - lengths[c]] ^ lengths[c][0])) begin
            wrong[c]++;
          end
        end
        sent[c][j] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
        lfsr[c]    = {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);
      end
    end

    // Results
    passed = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %2d  length %5d  checked %4d  wrong %4d  unknown %4d  %s",
               c, lengths[c], checked[c], wrong[c], unknown[c],
               (wrong[c] == 0 && unknown[c] == 0) ? "pass" : "FAIL");
      if (wrong[c] != 0 || unknown[c] != 0) passed = 1'b0;
    end
    $display("%0d cycles at %0t", cycles, $time);
    done = 1'b1;
  end

endmodule
