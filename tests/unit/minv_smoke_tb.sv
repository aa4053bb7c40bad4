// ============================================================================
// minv_smoke_tb.sv : short run of the whole top against the model
// ============================================================================

`timescale 1ns / 1ps

module minv_smoke_tb;

  localparam int TONES  = 120;
  localparam int RECORD = 28;

  logic clk     = 1'b0;
  logic reg_clk = 1'b0;

  always #0.5085 clk = ~clk;
  always #2.0345 reg_clk = ~reg_clk;

  logic         rst_n;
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
  logic         reg_rst_n;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [35:0]  scan_out;

  minv dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .gram_tdata  (gram_tdata),
    .gram_tuser  (gram_tuser),
    .gram_tvalid (gram_tvalid),
    .gram_tlast  (gram_tlast),
    .gram_tready (gram_tready),
    .inv_tdata   (inv_tdata),
    .inv_tuser   (inv_tuser),
    .inv_tvalid  (inv_tvalid),
    .inv_tlast   (inv_tlast),
    .inv_tready  (inv_tready),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  logic [127:0] cases [TONES * RECORD];
  int           errors;
  int           out_tones;
  int           out_beats;
  int           expected_pivots;
  longint       last_cycle [TONES];
  longint       cycle;

  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "build/unit/top";
    end
    $readmemh({folder, "/smoke_cases.hex"}, cases);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] value);
    @(posedge reg_clk);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    do begin
      @(posedge reg_clk);
    end while (!reg_ack);
    value = reg_rdata;
    reg_req <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic send_beat(input logic [127:0] data, input logic [5:0] user, input logic last);
    gram_tdata  <= data;
    gram_tuser  <= user;
    gram_tlast  <= last;
    gram_tvalid <= 1'b1;
    do begin
      @(posedge clk);
    end while (!gram_tready);
    gram_tvalid <= 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    errors      = 0;
    cycle       = 0;
    rst_n       = 1'b0;
    reg_rst_n   = 1'b0;
    reg_req     = 1'b0;
    reg_we      = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    gram_tvalid = 1'b0;
    gram_tdata  = '0;
    gram_tuser  = '0;
    gram_tlast  = 1'b0;
    inv_tready  = 1'b1;
    repeat (16) @(posedge clk);
    rst_n     <= 1'b1;
    reg_rst_n <= 1'b1;
    register_access(1'b0, 8'h00, 32'd0, value);
    if (value != 32'h4D49_0000 + 32'(minv_pkg::LANES)) begin
      $display("ID %h", value);
      errors++;
    end
    for (int k = 0; k < 8; k++) begin
      register_access(1'b1, 8'h20 + 8'(4 * k), cases[k][31:0], value);
    end
    register_access(1'b0, 8'h3C, 32'd0, value);
    if (value != cases[7][31:0]) begin
      $display("LAMBDA7 reads %h", value);
      errors++;
    end

    // CONTROL.ENABLE resets to 0 from release 1.1 on, so it is written
    // before any packet; on release 1.0 the write leaves its reset value.
    register_access(1'b1, 8'h04, 32'd1, value);
    repeat (100) @(posedge clk);
    for (int t = 0; t < TONES; t++) begin
      for (int i = 0; i < 9; i++) begin
        send_beat(cases[t*RECORD + 9 + i], {i == 0, cases[t*RECORD + 8][4:0]}, i == 8);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (inv_tvalid && inv_tready && out_tones < TONES) begin
      logic [127:0] expected;
      logic [9:0]   expected_user;
      expected      = cases[out_tones*RECORD + 18 + out_beats];
      expected_user = cases[out_tones*RECORD + 27][9:0];
      if (inv_tdata !== expected || inv_tuser !== {out_beats == 0, expected_user} || inv_tlast !== (out_beats == 8)) begin
        if (errors < 20) begin
          $display("tone %0d beat %0d: %h %h expected %h %h", out_tones, out_beats, inv_tdata, inv_tuser, expected, expected_user);
        end
        errors++;
      end
      if (out_beats == 8) begin
        last_cycle[out_tones] <= cycle;
        out_beats <= 0;
        out_tones <= out_tones + 1;
      end else begin
        out_beats <= out_beats + 1;
      end
    end
  end

  initial begin
    logic [31:0] value;
    out_tones       = 0;
    out_beats       = 0;
    expected_pivots = 0;
    for (int t = 0; t < TONES; t++) begin
      expected_pivots += int'(cases[t*RECORD + 27][8]);
    end
    fork
      begin
        wait (out_tones == TONES);
        repeat (200) @(posedge clk);
      end
      begin
        repeat (60000) @(posedge clk);
        $display("timeout after %0d tones", out_tones);
        errors++;
      end
    join_any
    register_access(1'b0, 8'h0C, 32'd0, value);
    if (value != 32'(expected_pivots)) begin
      $display("PIVOT_COUNT %0d expected %0d", value, expected_pivots);
      errors++;
    end
    if (out_tones == TONES) begin
      $display("first tone out at cycle %0d, interval over tones 40 to 110: %0.2f cycles at %0d lanes", last_cycle[0], real'(last_cycle[110] - last_cycle[40]) / 70.0, minv_pkg::LANES);
      if (real'(last_cycle[110] - last_cycle[40]) / 70.0 > real'(minv_pkg::FRAME_CYCLES)) begin
        $display("interval above one frame");
        errors++;
      end
    end
    $display("tones %0d errors %0d", out_tones, errors);
    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

endmodule
