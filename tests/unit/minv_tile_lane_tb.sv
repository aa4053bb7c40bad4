// ============================================================================
// minv_tile_lane_tb.sv : lane against the model's lane operation
// ============================================================================

module minv_tile_lane_tb;
  import minv_pkg::*;

  localparam int MAX_VECTORS = 100000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = !clk;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  // Each vector is five words: control {subtract, conjugate}, c, a, b and the expected z.
  logic [63:0] vectors [5 * MAX_VECTORS];
  int          count;
  string       folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors=FOLDER");
    end
    if (!$value$plusargs("count=%d", count)) begin
      $fatal(1, "no +count=N");
    end
    $readmemh({folder, "/lane.hex"}, vectors, 0, 5 * count - 1);
  end

  // ---------------------------------------------------------------------------
  // Lane
  // ---------------------------------------------------------------------------

  logic      in_valid = 1'b0;
  lane_tag_t in_tag;
  logic      in_subtract;
  logic      in_conjugate;
  value_t    in_c;
  value_t    in_a;
  value_t    in_b;
  logic      out_valid;
  lane_tag_t out_tag;
  value_t    out_value;

  minv_tile_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_tag       (in_tag),
    .in_subtract  (in_subtract),
    .in_conjugate (in_conjugate),
    .in_c         (in_c),
    .in_a         (in_a),
    .in_b         (in_b),
    .out_valid    (out_valid),
    .out_tag      (out_tag),
    .out_value    (out_value)
  );

  // ---------------------------------------------------------------------------
  // Stimulus and check
  // ---------------------------------------------------------------------------

  int sent = 0;
  int checked = 0;
  int errors = 0;
  int issue_cycle [MAX_VECTORS];
  int cycle = 0;
  int measured = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // One vector a cycle, with gaps now and then so that valid also falls
  always @(posedge clk) begin
    in_valid <= 1'b0;
    if (rst_n && sent < count && $urandom_range(0, 9) != 0) begin
      in_valid     <= 1'b1;
      in_subtract  <= vectors[5 * sent][1];
      in_conjugate <= vectors[5 * sent][0];
      in_c         <= vectors[5 * sent + 1][61:0];
      in_a         <= vectors[5 * sent + 2][61:0];
      in_b         <= vectors[5 * sent + 3][61:0];
      in_tag       <= lane_tag_t'(sent[5:0]);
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
      $error("lane: %0d of %0d results seen", checked, count);
      errors++;
    end
    $display("lane: %0d vectors, %0d errors, latency %0d cycles", count, errors, measured);
    if (errors != 0) begin
      $fatal(1, "LANE FAIL");
    end
    $display("LANE PASS");
    $finish;
  end

  always @(posedge clk) begin
    if (out_valid) begin
      if (checked == 0) begin
        measured = cycle - 1 - issue_cycle[0];
      end else if (cycle - 1 - issue_cycle[checked] != measured) begin
        $error("lane: vector %0d took %0d cycles", checked, cycle - 1 - issue_cycle[checked]);
        errors++;
      end
      if (out_value != vectors[5 * checked + 4][61:0] || out_tag != lane_tag_t'(checked[5:0])) begin
        if (errors < 10) begin
          $display("lane: vector %0d c=%h a=%h b=%h control=%0d got %h want %h", checked,
                   vectors[5 * checked + 1], vectors[5 * checked + 2], vectors[5 * checked + 3],
                   vectors[5 * checked], out_value, vectors[5 * checked + 4][61:0]);
        end
        errors++;
      end
      checked++;
    end
  end

  initial begin
    #(40 * MAX_VECTORS);
    $fatal(1, "lane: watchdog");
  end

endmodule
