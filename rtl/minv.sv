// ============================================================================
// minv.sv : Lethem-MINV top level
// ============================================================================

module minv
  import minv_pkg::*;
(
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Gram input stream
  input  logic [127:0] gram_tdata,
  input  logic [5:0]   gram_tuser,
  input  logic         gram_tvalid,
  input  logic         gram_tlast,
  output logic         gram_tready,

  // Inverse output stream
  output logic [127:0] inv_tdata,
  output logic [10:0]  inv_tuser,
  output logic         inv_tvalid,
  output logic         inv_tlast,
  input  logic         inv_tready,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic       core_port_rst_n;
  logic       core_rst_n;
  logic [7:0] tile_rst_n;
  logic       core_cross_rst_n;
  logic       reg_port_rst_n;
  logic       reg_unit_rst_n;
  logic       reg_cross_rst_n;

  minv_reset u_reset (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .core_port_rst_n  (core_port_rst_n),
    .core_unit_rst_n  (core_rst_n),
    .tile_rst_n       (tile_rst_n),
    .core_cross_rst_n (core_cross_rst_n),
    .reg_port_rst_n   (reg_port_rst_n),
    .reg_unit_rst_n   (reg_unit_rst_n),
    .reg_cross_rst_n  (reg_cross_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Register block and crossings
  // ---------------------------------------------------------------------------

  logic         register_ack;
  logic         register_enable;
  logic [167:0] register_lambdas;
  logic         register_changed;
  logic         status_update;
  logic [7:0]   pivot_increment;
  logic [7:0]   drop_increment;
  logic [168:0] core_image;
  logic         image_valid;
  logic         image_pending;
  logic         take_ok;
  logic         pivot_event;
  logic [1:0]   drop_events;

  minv_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_unit_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (register_ack),
    .reg_rdata       (reg_rdata),
    .enable          (register_enable),
    .lambdas         (register_lambdas),
    .image_changed   (register_changed),
    .status_update   (status_update),
    .pivot_increment (pivot_increment),
    .drop_increment  (drop_increment)
  );

  minv_image_crossing #(
    .WIDTH (169)
  ) u_image_crossing (
    .reg_clk            (reg_clk),
    .reg_cross_rst_n    (reg_cross_rst_n),
    .reg_image          ({register_lambdas, register_enable}),
    .reg_changed        (register_changed),
    .clk                (clk),
    .core_cross_rst_n   (core_cross_rst_n),
    .core_take_ok       (take_ok),
    .core_image         (core_image),
    .core_image_valid   (image_valid),
    .core_image_pending (image_pending)
  );

  minv_status_crossing u_status_crossing (
    .clk                 (clk),
    .core_cross_rst_n    (core_cross_rst_n),
    .core_pivot_event    (pivot_event),
    .core_drop_events    (drop_events),
    .reg_clk             (reg_clk),
    .reg_cross_rst_n     (reg_cross_rst_n),
    .reg_update          (status_update),
    .reg_pivot_increment (pivot_increment),
    .reg_drop_increment  (drop_increment)
  );

  // The synchronized pin closes each port two cycles before the logic behind
  // it enters reset, and the raw pin reaches nothing but its synchronizer.
  assign reg_ack = register_ack & reg_port_rst_n;

  // ---------------------------------------------------------------------------
  // Feeder, launcher and input banks
  // ---------------------------------------------------------------------------

  logic         feeder_ready;
  logic         slot_free;
  logic         tone_written;
  logic         tone_streamed;
  logic         feeder_request;
  logic         feeder_write;
  logic [7:0]   feeder_address;
  logic [255:0] feeder_write_data;
  logic         launcher_request;
  logic [7:0]   launcher_address;
  logic [255:0] input_read_data;
  logic [63:0]  feed_data;
  logic         feed_valid;

  minv_feeder u_feeder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .gram_tdata      (gram_tdata),
    .gram_tuser      (gram_tuser),
    .gram_tvalid     (gram_tvalid),
    .gram_tlast      (gram_tlast),
    .gram_ready      (feeder_ready),
    .image_valid     (image_valid),
    .image_pending   (image_pending),
    .enable          (core_image[0]),
    .lambdas         (core_image[168:1]),
    .take_ok         (take_ok),
    .slot_free       (slot_free),
    .tone_written    (tone_written),
    .drop_events     (drop_events),
    .bank_request    (feeder_request),
    .bank_write      (feeder_write),
    .bank_address    (feeder_address),
    .bank_write_data (feeder_write_data),
    .bank_read_data  (input_read_data)
  );

  assign gram_tready = feeder_ready & core_port_rst_n;

  minv_launcher u_launcher (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tone_written   (tone_written),
    .slot_free      (slot_free),
    .tone_streamed  (tone_streamed),
    .bank_request   (launcher_request),
    .bank_address   (launcher_address),
    .bank_grant     (~feeder_request),
    .bank_read_data (input_read_data),
    .feed_data      (feed_data),
    .feed_valid     (feed_valid)
  );

  // The feeder's writes and shared-word reads come first; the launcher reads
  // each position early enough to wait out the feeder.
  for (genvar b = 0; b < 4; b++) begin : g_input_bank
    minv_sram_256x64 u_bank (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .request    (feeder_request | launcher_request),
      .write      (feeder_request & feeder_write),
      .address    (feeder_request ? feeder_address : launcher_address),
      .write_data (feeder_write_data[64*b +: 64]),
      .read_data  (input_read_data[64*b +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Tile chain
  // ---------------------------------------------------------------------------

  logic [63:0]  east_data [8];
  logic [7:0]   east_valid;
  logic [63:0]  west_data [8];
  logic [7:0]   west_valid;
  logic [255:0] result_data;
  logic [7:0]   result_valid;

  for (genvar k = 0; k < 8; k++) begin : g_tile
    minv_tile u_tile (
      .clk            (clk),
      .rst_n          (tile_rst_n[k]),
      .tile_index     (3'(k)),
      .feed_data      ((k == 0) ? feed_data : 64'd0),
      .feed_valid     ((k == 0) ? feed_valid : 1'b0),
      .west_in_data   ((k == 0) ? 64'd0 : east_data[(k+7)%8]),
      .west_in_valid  ((k == 0) ? 1'b0 : east_valid[(k+7)%8]),
      .west_out_data  (west_data[k]),
      .west_out_valid (west_valid[k]),
      .east_out_data  (east_data[k]),
      .east_out_valid (east_valid[k]),
      .east_in_data   ((k == 7) ? 64'd0 : west_data[(k+1)%8]),
      .east_in_valid  ((k == 7) ? 1'b0 : west_valid[(k+1)%8]),
      .result_data    (result_data[32*k +: 32]),
      .result_valid   (result_valid[k]),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (scan_in[4*k +: 4]),
      .scan_out       (scan_out[4*k +: 4])
    );
  end

  // The top's own chains are stitched after synthesis
  assign scan_out[35:32] = 4'd0;

  // ---------------------------------------------------------------------------
  // Collector, streamer and output banks
  // ---------------------------------------------------------------------------

  logic         tone_collected;
  logic         collector_request;
  logic         collector_write;
  logic [7:0]   collector_address;
  logic [255:0] collector_write_data;
  logic         streamer_request;
  logic [7:0]   streamer_address;
  logic [255:0] output_read_data;
  logic         out_valid;

  minv_collector u_collector (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .result_data     (result_data),
    .result_valid    (result_valid),
    .tone_collected  (tone_collected),
    .pivot_event     (pivot_event),
    .bank_request    (collector_request),
    .bank_write      (collector_write),
    .bank_address    (collector_address),
    .bank_write_data (collector_write_data),
    .bank_read_data  (output_read_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_output_bank
    minv_sram_256x64 u_bank (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .request    (collector_request | streamer_request),
      .write      (collector_request & collector_write),
      .address    (collector_request ? collector_address : streamer_address),
      .write_data (collector_write_data[64*b +: 64]),
      .read_data  (output_read_data[64*b +: 64])
    );
  end

  minv_streamer u_streamer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tone_collected (tone_collected),
    .tone_streamed  (tone_streamed),
    .bank_request   (streamer_request),
    .bank_address   (streamer_address),
    .bank_grant     (~collector_request),
    .bank_read_data (output_read_data),
    .inv_tdata      (inv_tdata),
    .inv_tuser      (inv_tuser),
    .inv_tlast      (inv_tlast),
    .out_valid      (out_valid),
    .inv_tready     (inv_tready)
  );

  assign inv_tvalid = out_valid & core_port_rst_n;

endmodule
