// ============================================================================
// minv_scan_tb.sv : scan shift through the routed top and tile netlists
// ============================================================================

`timescale 1ns/10ps

module minv_scan_tb;

  logic        clk     = 1'b0;
  logic        reg_clk = 1'b0;
  logic [35:0] scan_in;
  logic [35:0] scan_out;
  logic        done;
  logic        passed;

  // Both clocks in phase, so the lockup latch on chain 35 is exercised at
  // the crossing from clk to reg_clk
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  minv dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .gram_tdata  (128'd0),
    .gram_tuser  (6'd0),
    .gram_tvalid (1'b0),
    .gram_tlast  (1'b0),
    .gram_tready (),
    .inv_tdata   (),
    .inv_tuser   (),
    .inv_tvalid  (),
    .inv_tlast   (),
    .inv_tready  (1'b1),
    .reg_clk     (reg_clk),
    .reg_rst_n   (1'b1),
    .reg_req     (1'b0),
    .reg_we      (1'b0),
    .reg_addr    (8'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (),
    .reg_rdata   (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  scan_shifter #(.CHAINS(36)) u_shifter (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done),
    .passed   (passed)
  );

  initial begin
    wait (done);
    if (passed) begin
      $display("SCAN PASSED");
      $finish;
    end
    $display("SCAN FAILED");
    $fatal(1, "a scan chain lost or changed bits");
  end

endmodule
