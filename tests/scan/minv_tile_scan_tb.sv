// ============================================================================
// minv_tile_scan_tb.sv : scan shift through the routed tile netlist
// ============================================================================

`timescale 1ns/10ps

module minv_tile_scan_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic       done;
  logic       passed;

  always #5 clk = ~clk;

  minv_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tile_index     (3'd0),
    .feed_valid     (1'b0),
    .feed_data      (64'd0),
    .west_in_valid  (1'b0),
    .west_in_data   (64'd0),
    .east_in_valid  (1'b0),
    .east_in_data   (64'd0),
    .west_out_valid (),
    .west_out_data  (),
    .east_out_valid (),
    .east_out_data  (),
    .result_valid   (),
    .result_data    ()
  );

  scan_shifter #(.CHAINS(4)) u_shifter (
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
