// ============================================================================
// minv_tile_rsqrt_tb.sv : reciprocal square root against the model
// ============================================================================

module minv_tile_rsqrt_tb;
  import minv_pkg::*;

  localparam int MAX_VECTORS = 100000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  // Each vector is the pivot and its expected root.
  logic [63:0] vectors [2 * MAX_VECTORS];
  int          count;
  string       folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count=N");
    end
    $readmemh({folder, "/rsqrt.hex"}, vectors, 0, 2 * count - 1);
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
  // Stimulus and check
  // ---------------------------------------------------------------------------

  int sent = 0;
  int checked = 0;
  int errors = 0;
  int cycle = 0;
  int measured = 0;
  int issue_cycle [MAX_VECTORS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // One vector a cycle, with gaps now and then so that valid also falls
  always @(posedge clk) begin
    in_valid <= 1'b0;
    if (rst_n && sent < count && $urandom_range(0, 7) != 0) begin
      in_valid     <= 1'b1;
      in_value     <= vectors[2 * sent][61:0];
      issue_cycle[sent] = cycle;
      sent <= sent + 1;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (sent == count);
    repeat (20) @(posedge clk);
    if (checked != count) begin
      $error("rsqrt: %0d of %0d results seen", checked, count);
      errors++;
    end
    $display("rsqrt: %0d vectors, %0d errors, latency %0d cycles", count, errors, measured);
    if (errors != 0) begin
      $fatal(1, "RSQRT FAIL");
    end
    $display("RSQRT PASS");
    $finish;
  end

  // The root leaves unregistered, so it is sampled in its valid cycle.
  always @(posedge clk) begin
    if (out_valid) begin
      if (checked == 0) begin
        measured = cycle - 1 - issue_cycle[0];
      end else if (cycle - 1 - issue_cycle[checked] != measured) begin
        $error("rsqrt: vector %0d took %0d cycles", checked, cycle - 1 - issue_cycle[checked]);
        errors++;
      end
      if (out_value != vectors[2 * checked + 1][61:0]) begin
        if (errors < 10) begin
          $display("rsqrt: vector %0d d=%h got %h want %h", checked, vectors[2 * checked], out_value,
                   vectors[2 * checked + 1][61:0]);
        end
        errors++;
      end
      checked++;
    end
  end

  initial begin
    #(40 * MAX_VECTORS);
    $fatal(1, "rsqrt: watchdog");
  end

endmodule
