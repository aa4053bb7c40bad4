// ============================================================================
// minv_fourstate_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module minv_fourstate_tb;

  localparam realtime CLK_PERIOD     = 1.017;
  localparam realtime REG_PERIOD     = 4.069;
  localparam int      RESET_CYCLES   = 64;
  localparam int      RUN_CYCLES     = 600;
  localparam int      TIMEOUT_CYCLES = 2000;
  localparam int      TONE_BEATS     = 9;
  localparam int      GRAM_STRIDE    = 10;

  // Clocks run from the start, and every other input is X until reset
  logic         clk     = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic [127:0] gram_tdata;
  logic [5:0]   gram_tuser;
  logic         gram_tvalid;
  logic         gram_tlast;
  logic         gram_tready;
  logic [127:0] inv_tdata;
  logic [10:0]  inv_tuser;
  logic         inv_tvalid;
  logic         inv_tlast;
  logic         inv_tready;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  minv dut (.*);

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  // With +sideband=valid, inv_tlast and inv_tuser count only while
  // inv_tvalid is high, as the stream protocol asks
  bit monitor_on = 1'b0;
  bit sideband_valid_only;
  int core_checks;
  int reg_checks;
  int unknown_count [5];
  int output_beats;
  string names [5] = '{"gram_tready", "inv_tvalid", "inv_tlast", "inv_tuser", "reg_ack"};

  function automatic void note_unknown(input int index, input logic [10:0] value);
    if (unknown_count[index] == 0) begin
      $display("%t  %s is %b", $realtime, names[index], value);
    end
    unknown_count[index]++;
  endfunction

  always @(negedge clk) begin
    if (monitor_on) begin
      core_checks++;
      if ($isunknown(gram_tready)) note_unknown(0, 11'(gram_tready));
      if ($isunknown(inv_tvalid))  note_unknown(1, 11'(inv_tvalid));
      if (!sideband_valid_only || inv_tvalid !== 1'b0) begin
        if ($isunknown(inv_tlast)) note_unknown(2, 11'(inv_tlast));
        if ($isunknown(inv_tuser)) note_unknown(3, inv_tuser);
      end
      if (inv_tvalid === 1'b1)     output_beats++;
    end
  end

  always @(negedge reg_clk) begin
    if (monitor_on) begin
      reg_checks++;
      if ($isunknown(reg_ack)) note_unknown(4, 11'(reg_ack));
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic [127:0] gram_mem [0:4095];
  string        cases;
  int           waited;

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge reg_clk);
    reg_req   = 1'b1;
    reg_we    = 1'b1;
    reg_addr  = address;
    reg_wdata = data;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < TIMEOUT_CYCLES);
    if (reg_ack !== 1'b1) $error("no reg_ack for the write of 0x%02x", address);
    reg_req   = 1'b0;
    reg_we    = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
  endtask

  // Beats change at falling edges and are taken at rising edges with
  // gram_tready high
  task automatic send_tone(input int tone);
    for (int beat = 0; beat < TONE_BEATS; beat++) begin
      @(negedge clk);
      gram_tvalid = 1'b1;
      gram_tdata  = gram_mem[tone * GRAM_STRIDE + 1 + beat];
      gram_tuser  = {beat == 0, (beat == 0) ? gram_mem[tone * GRAM_STRIDE][4:0] : 5'bx};
      gram_tlast  = beat == TONE_BEATS - 1;
      waited      = 0;
      @(posedge clk);
      while (gram_tready !== 1'b1 && waited < TIMEOUT_CYCLES) begin
        @(posedge clk);
        waited++;
      end
      if (gram_tready !== 1'b1) $error("beat %0d of tone %0d not taken", beat, tone);
    end
    @(negedge clk);
    gram_tvalid = 1'b0;
    gram_tdata  = 'x;
    gram_tuser  = 'x;
    gram_tlast  = 1'bx;
  endtask

  initial begin
    string sideband;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    sideband_valid_only = $value$plusargs("sideband=%s", sideband) && sideband == "valid";
    $readmemh({cases, "/gram.hex"}, gram_mem);

    // All-X start, then both resets with the controls at rest and the data
    // left unknown
    repeat (4) @(posedge clk);
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    gram_tvalid = 1'b0;
    inv_tready  = 1'b1;
    reg_req     = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);

    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    monitor_on = 1'b1;

    // Enable, one Gram packet, then run on
    reg_write(8'h04, 32'h1);
    send_tone(0);
    repeat (RUN_CYCLES) @(negedge clk);

    foreach (names[i]) begin
      $display("%-12s unknown at %4d checks", names[i], unknown_count[i]);
    end
    $display("%0d core and %0d register checks, %0d output beats, end at %t",
             core_checks, reg_checks, output_beats, $realtime);
    if (unknown_count.sum() != 0) begin
      $display("FOURSTATE FAILED");
      $fatal(1, "a control output was unknown after reset");
    end
    $display("FOURSTATE PASSED");
    $finish;
  end

endmodule
