// ============================================================================
// minv_fourstate_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns/1ps

module minv_fourstate_tb;

  localparam realtime CLK_PERIOD     = 1.017;
  localparam realtime REG_PERIOD     = 4.069;
  localparam int      RUN_CYCLES     = 700;
  localparam int      TIMEOUT_CYCLES = 2000;
  localparam int      TONE_BEATS     = 9;
  localparam int      GRAM_STRIDE    = 10;

  // Each reset is held for its minimum length (Lethem-MINV Specification,
  // section 7.4): rst_n across 6 rising edges of clk, reg_rst_n across 5 of
  // reg_clk, with 0.1 ns to spare so that no edge meets a pin change
  localparam realtime CORE_RESET = 6 * CLK_PERIOD + 0.1;
  localparam realtime REG_RESET  = 5 * REG_PERIOD + 0.1;
  localparam realtime FIRST_FALL = 3.0;

  // Clocks run from the start, the controls rest from the start, and the
  // reset pins and data are X until they are driven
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
      if (inv_tvalid === 1'b1 && inv_tlast === 1'b1) $display("%t  output packet ends", $realtime);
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
  int           beats_refused;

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
      if (gram_tready !== 1'b1) begin
        $error("beat %0d of tone %0d not taken", beat, tone);
        beats_refused++;
        break;
      end
    end
    @(negedge clk);
    gram_tvalid = 1'b0;
    gram_tdata  = 'x;
    gram_tuser  = 'x;
    gram_tlast  = 1'bx;
  endtask

  // Both resets at power-up, each at its minimum length. +power_up= sets
  // their order: together (both fall at once), core_first (reg_rst_n falls
  // three clk cycles after rst_n), reg_first (rst_n falls 0.3 ns before
  // reg_rst_n rises, the latest that the specification allows) or apart
  // (reg_rst_n falls 3 ns after rst_n has risen). Each pin is X until it
  // falls.
  task automatic power_up(input string order);
    realtime core_fall;
    realtime reg_fall;
    case (order)
      "together":   begin core_fall = FIRST_FALL; reg_fall = FIRST_FALL; end
      "core_first": begin core_fall = FIRST_FALL; reg_fall = FIRST_FALL + 3 * CLK_PERIOD; end
      "reg_first":  begin reg_fall = FIRST_FALL; core_fall = FIRST_FALL + REG_RESET - 0.3; end
      "apart":      begin core_fall = FIRST_FALL; reg_fall = FIRST_FALL + CORE_RESET + 3.0; end
      default:      $fatal(1, "unknown +power_up=%s", order);
    endcase
    $display("power-up %s: rst_n low from %t for %t, reg_rst_n low from %t for %t",
             order, core_fall, CORE_RESET, reg_fall, REG_RESET);
    fork
      begin
        #(core_fall) rst_n = 1'b0;
        #(CORE_RESET) rst_n = 1'b1;
      end
      begin
        #(reg_fall) reg_rst_n = 1'b0;
        #(REG_RESET) reg_rst_n = 1'b1;
      end
    join
  endtask

  // One reset alone, at its minimum length, from a falling clock edge
  task automatic core_reset_alone();
    @(negedge clk);
    #0.1 rst_n = 1'b0;
    $display("%t  rst_n alone low for %t", $realtime, CORE_RESET);
    #(CORE_RESET) rst_n = 1'b1;
  endtask

  task automatic reg_reset_alone();
    @(negedge reg_clk);
    #0.1 reg_rst_n = 1'b0;
    $display("%t  reg_rst_n alone low for %t", $realtime, REG_RESET);
    #(REG_RESET) reg_rst_n = 1'b1;
  endtask

  initial begin
    gram_tvalid = 1'b0;
    inv_tready  = 1'b1;
    reg_req     = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
  end

  initial begin
    string sideband;
    string order;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    if (!$value$plusargs("power_up=%s", order)) order = "together";
    sideband_valid_only = $value$plusargs("sideband=%s", sideband) && sideband == "valid";
    $readmemh({cases, "/gram.hex"}, gram_mem);

    // From the all-X start, both resets with the controls at rest and the
    // data left unknown; the outputs are judged from the end of the later
    power_up(order);
    monitor_on = 1'b1;

    // Enable, one Gram packet, then each reset alone with a packet after it
    reg_write(8'h04, 32'h1);
    send_tone(0);
    repeat (RUN_CYCLES) @(negedge clk);
    core_reset_alone();
    send_tone(1);
    repeat (RUN_CYCLES) @(negedge clk);
    reg_reset_alone();
    reg_write(8'h04, 32'h1);
    send_tone(2);
    repeat (RUN_CYCLES) @(negedge clk);

    foreach (names[i]) begin
      $display("%-12s unknown at %4d checks", names[i], unknown_count[i]);
    end
    $display("%0d core and %0d register checks, %0d output beats, %0d beats not taken, end at %t",
             core_checks, reg_checks, output_beats, beats_refused, $realtime);
    if (unknown_count.sum() != 0 || beats_refused != 0) begin
      $display("FOURSTATE FAILED");
      $fatal(1, "a control output was unknown after reset, or a packet was not taken");
    end
    $display("FOURSTATE PASSED");
    $finish;
  end

endmodule
