// ============================================================================
// minv_tile_rsqrt_sweep_tb.sv : reciprocal square root on every pivot
// ============================================================================

module minv_tile_rsqrt_sweep_tb;
  import minv_pkg::*;

  localparam int COUNT = 1 << 23;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // ---------------------------------------------------------------------------
  // Expected results
  // ---------------------------------------------------------------------------

  logic [61:0] expected [COUNT];
  string       file;

  initial begin
    if (!$value$plusargs("expected=%s", file)) begin
      $fatal(1, "no +expected=FILE");
    end
    // No result has a nonzero imaginary part, so all ones marks a short file.
    expected[COUNT - 1] = '1;
    $readmemh(file, expected);
    if (expected[COUNT - 1] == '1) begin
      $fatal(1, "rsqrt sweep: %s holds fewer than %0d results", file, COUNT);
    end
  end

  // ---------------------------------------------------------------------------
  // Unit
  // ---------------------------------------------------------------------------

  logic   in_valid = 1'b0;
  value_t in_value;
  logic   out_valid;
  value_t out_value;

  minv_tile_rsqrt dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_value  (in_value),
    .out_valid (out_valid),
    .out_value (out_value)
  );

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Input n: q parity n[22], mantissa {1, n[21:0]}, exponent {n[10:0], parity},
  // clamp n[11], sat n[12], as model/accuracy.py numbers them.
  function automatic value_t sweep_input(int n);
    value_t value;
    value.re       = {2'b01, 22'(n)};
    value.im       = '0;
    value.exponent = {11'(n), 1'(n >> 22)};
    value.clamp    = n[11];
    value.sat      = n[12];
    return value;
  endfunction

  int sent = 0;
  int checked = 0;
  int errors = 0;
  longint cycle = 0;
  longint measured = -1;
  longint taken;
  longint issue_cycle [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A gap every so often, so that valid also falls
  always @(posedge clk) begin
    in_valid <= 1'b0;
    if (rst_n && sent < COUNT && $urandom_range(0, 15) != 0) begin
      in_valid <= 1'b1;
      in_value <= sweep_input(sent);
      issue_cycle.push_back(cycle);
      sent <= sent + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Check
  // ---------------------------------------------------------------------------

  // The root leaves unregistered, so it is sampled in its valid cycle.
  always @(posedge clk) begin
    if (out_valid) begin
      taken = cycle - 1 - issue_cycle.pop_front();
      if (measured < 0) begin
        measured = taken;
      end else if (taken != measured) begin
        if (errors < 10) begin
          $display("rsqrt sweep: input %0d took %0d cycles, not %0d", checked, taken, measured);
        end
        errors++;
      end
      if (out_value != expected[checked]) begin
        if (errors < 10) begin
          $display("rsqrt sweep: input %0d d=%h got %h want %h", checked, sweep_input(checked), out_value,
                   expected[checked]);
        end
        errors++;
      end
      checked++;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (sent == COUNT);
    repeat (20) @(posedge clk);
    if (checked != COUNT) begin
      $display("rsqrt sweep: %0d of %0d results seen", checked, COUNT);
      errors++;
    end
    $display("rsqrt sweep: %0d inputs, %0d mismatches, latency %0d cycles", checked, errors, measured);
    if (errors != 0) begin
      $fatal(1, "RSQRT SWEEP FAIL");
    end
    $display("RSQRT SWEEP PASS");
    $finish;
  end

endmodule
