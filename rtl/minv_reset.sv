// ============================================================================
// minv_reset.sv : reset synchronizers and registered reset tree
// ============================================================================

module minv_reset (
  input  logic       clk,
  input  logic       reg_clk,
  input  logic       rst_n,
  input  logic       reg_rst_n,
  output logic       core_port_rst_n,
  output logic       core_unit_rst_n,
  output logic [7:0] tile_rst_n,
  output logic       core_cross_rst_n,
  output logic       reg_port_rst_n,
  output logic       reg_unit_rst_n,
  output logic       reg_cross_rst_n
);

  logic core_sync_n;
  logic reg_sync_n;
  logic core_seen_n;
  logic reg_seen_n;
  logic core_root_n;

  // Pin synchronizers
  minv_sync u_core_pin (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_sync_n)
  );

  minv_sync u_reg_pin (
    .clk      (reg_clk),
    .data_in  (reg_rst_n),
    .data_out (reg_sync_n)
  );

  // Each domain's reset state seen by the other
  minv_sync u_core_in_reg (
    .clk      (reg_clk),
    .data_in  (core_sync_n),
    .data_out (core_seen_n)
  );

  minv_sync u_reg_in_core (
    .clk      (clk),
    .data_in  (reg_sync_n),
    .data_out (reg_seen_n)
  );

  // Port gates close before the units enter reset
  assign core_port_rst_n = core_sync_n;
  assign reg_port_rst_n  = reg_sync_n;

  // Core tree
  always_ff @(posedge clk) begin
    core_root_n      <= core_sync_n;
    core_unit_rst_n  <= core_root_n;
    tile_rst_n       <= {8{core_root_n}};
    core_cross_rst_n <= core_sync_n & reg_seen_n;
  end

  // Register tree
  always_ff @(posedge reg_clk) begin
    reg_unit_rst_n  <= reg_sync_n;
    reg_cross_rst_n <= reg_sync_n & core_seen_n;
  end

endmodule
