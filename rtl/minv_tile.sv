// ============================================================================
// minv_tile.sv : one tile of the factorization chain
// ============================================================================

module minv_tile
  import minv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_index,

  input  logic [63:0] feed_data,
  input  logic        feed_valid,
  input  logic [63:0] west_in_data,
  input  logic        west_in_valid,
  output logic [63:0] west_out_data,
  output logic        west_out_valid,
  output logic [63:0] east_out_data,
  output logic        east_out_valid,
  input  logic [63:0] east_in_data,
  input  logic        east_in_valid,
  output logic [31:0] result_data,
  output logic        result_valid,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Depths follow from the frame schedule, and assertions guard them.
  localparam int STORE_DEPTH  = (LANES == 2) ? 4 : 3;
  localparam int QUEUE_DEPTH  = (LANES == 2) ? 9 : 6;
  localparam int RESULT_DEPTH = (LANES == 2) ? 5 : 2;

  // ---------------------------------------------------------------------------
  // Reset stage
  // ---------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Tile index
  // ---------------------------------------------------------------------------

  // The index is tied at the top. It is registered so that no path starts at its port.
  logic [2:0] index;

  always_ff @(posedge clk) begin
    index <= tile_index;
  end

  // ---------------------------------------------------------------------------
  // Chain inputs
  // ---------------------------------------------------------------------------

  // Tile 0 takes its matrix from the feed, the others from the west neighbour.
  logic   forward_valid;
  value_t forward_value;
  logic   back_valid;
  value_t back_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_valid <= 1'b0;
      back_valid    <= 1'b0;
    end else begin
      forward_valid <= (index == 3'd0) ? feed_valid : west_in_valid;
      back_valid    <= east_in_valid;
    end
  end

  // The data registers load in every cycle, so that no valid input fans out to them.
  // With one lane a back-substitution entry may be used a cycle after its valid,
  // which is safe because the neighbour holds each beat for a whole slot.
  always_ff @(posedge clk) begin
    forward_value <= (index == 3'd0) ? feed_data[61:0] : west_in_data[61:0];
    back_value    <= east_in_data[61:0];
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  // With one lane, east operations issue on even cycles and west operations on odd ones.
  logic east_slot;
  logic west_slot;

  if (LANES == 2) begin : g_slots_two
    assign east_slot = 1'b1;
    assign west_slot = 1'b1;
  end else begin : g_slots_one
    logic odd_cycle;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        odd_cycle <= 1'b0;
      end else begin
        odd_cycle <= !odd_cycle;
      end
    end

    assign east_slot = !odd_cycle;
    assign west_slot = odd_cycle;
  end

  // ---------------------------------------------------------------------------
  // Sequencers
  // ---------------------------------------------------------------------------

  logic      pivot_valid;
  value_t    pivot_value;
  logic      root_valid;
  value_t    root_value;

  logic      east_request_valid;
  lane_tag_t east_request_tag;
  logic      east_request_subtract;
  logic      east_request_conjugate;
  value_t    east_request_c;
  value_t    east_request_a;
  value_t    east_request_b;

  logic      west_request_valid;
  lane_tag_t west_request_tag;
  logic      west_request_subtract;
  logic      west_request_conjugate;
  value_t    west_request_c;
  value_t    west_request_a;
  value_t    west_request_b;

  logic      east_result_valid;
  lane_tag_t east_result_tag;
  value_t    east_result_value;
  logic      west_result_valid;
  lane_tag_t west_result_tag;
  value_t    west_result_value;

  logic       store_write;
  value_t     store_column [8];
  logic       store_full;
  logic       store_empty;
  logic       store_release;
  logic [2:0] store_index_b;
  logic [2:0] store_index_c;
  value_t     store_b;
  value_t     store_c;

  minv_tile_east #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_east (
    .clk            (clk),
    .rst_n          (reset_n),
    .tile_index     (index),
    .issue_enable   (east_slot),
    .in_valid       (forward_valid),
    .in_value       (forward_value),
    .pivot_valid    (pivot_valid),
    .pivot_value    (pivot_value),
    .root_valid     (root_valid),
    .root_value     (root_value),
    .lane_valid     (east_request_valid),
    .lane_tag       (east_request_tag),
    .lane_subtract  (east_request_subtract),
    .lane_conjugate (east_request_conjugate),
    .lane_c         (east_request_c),
    .lane_a         (east_request_a),
    .lane_b         (east_request_b),
    .result_valid   (east_result_valid),
    .result_tag     (east_result_tag),
    .result_value   (east_result_value),
    .store_full     (store_full),
    .store_write    (store_write),
    .store_column   (store_column)
  );

  minv_tile_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (reset_n),
    .in_valid  (pivot_valid),
    .in_value  (pivot_value),
    .out_valid (root_valid),
    .out_value (root_value)
  );

  minv_tile_store #(
    .DEPTH (STORE_DEPTH)
  ) u_store (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .write          (store_write),
    .write_column   (store_column),
    .release_oldest (store_release),
    .full           (store_full),
    .empty          (store_empty),
    .read_index_b   (store_index_b),
    .read_index_c   (store_index_c),
    .read_b         (store_b),
    .read_c         (store_c)
  );

  minv_tile_west #(
    .RESULT_DEPTH (RESULT_DEPTH)
  ) u_west (
    .clk            (clk),
    .rst_n          (reset_n),
    .tile_index     (index),
    .issue_enable   (west_slot),
    .in_valid       (back_valid),
    .in_value       (back_value),
    .store_empty    (store_empty),
    .store_release  (store_release),
    .read_index_b   (store_index_b),
    .read_index_c   (store_index_c),
    .read_b         (store_b),
    .read_c         (store_c),
    .lane_valid     (west_request_valid),
    .lane_tag       (west_request_tag),
    .lane_subtract  (west_request_subtract),
    .lane_conjugate (west_request_conjugate),
    .lane_c         (west_request_c),
    .lane_a         (west_request_a),
    .lane_b         (west_request_b),
    .result_valid   (west_result_valid),
    .result_tag     (west_result_tag),
    .result_value   (west_result_value),
    .west_out_valid (west_out_valid),
    .west_out_data  (west_out_data),
    .row_valid      (result_valid),
    .row_data       (result_data)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  if (LANES == 2) begin : g_lanes_two
    minv_tile_lane u_lane_east (
      .clk          (clk),
      .rst_n        (reset_n),
      .in_valid     (east_request_valid),
      .in_tag       (east_request_tag),
      .in_subtract  (east_request_subtract),
      .in_conjugate (east_request_conjugate),
      .in_c         (east_request_c),
      .in_a         (east_request_a),
      .in_b         (east_request_b),
      .out_valid    (east_result_valid),
      .out_tag      (east_result_tag),
      .out_value    (east_result_value)
    );

    minv_tile_lane u_lane_west (
      .clk          (clk),
      .rst_n        (reset_n),
      .in_valid     (west_request_valid),
      .in_tag       (west_request_tag),
      .in_subtract  (west_request_subtract),
      .in_conjugate (west_request_conjugate),
      .in_c         (west_request_c),
      .in_a         (west_request_a),
      .in_b         (west_request_b),
      .out_valid    (west_result_valid),
      .out_tag      (west_result_tag),
      .out_value    (west_result_value)
    );
  end else begin : g_lanes_one
    logic      shared_valid;
    lane_tag_t shared_tag;
    value_t    shared_value;

    minv_tile_lane u_lane (
      .clk          (clk),
      .rst_n        (reset_n),
      .in_valid     (west_slot ? west_request_valid : east_request_valid),
      .in_tag       (west_slot ? west_request_tag : east_request_tag),
      .in_subtract  (west_slot ? west_request_subtract : east_request_subtract),
      .in_conjugate (west_slot ? west_request_conjugate : east_request_conjugate),
      .in_c         (west_slot ? west_request_c : east_request_c),
      .in_a         (west_slot ? west_request_a : east_request_a),
      .in_b         (west_slot ? west_request_b : east_request_b),
      .out_valid    (shared_valid),
      .out_tag      (shared_tag),
      .out_value    (shared_value)
    );

    assign east_result_valid = shared_valid && !shared_tag.west;
    assign east_result_tag   = shared_tag;
    assign east_result_value = shared_value;
    assign west_result_valid = shared_valid && shared_tag.west;
    assign west_result_tag   = shared_tag;
    assign west_result_value = shared_value;
  end

  // ---------------------------------------------------------------------------
  // East stream
  // ---------------------------------------------------------------------------

  logic   east_send;
  logic   east_forward;
  value_t east_value;

  assign east_send = east_result_valid && !east_result_tag.keep;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_out_valid <= 1'b0;
    end else begin
      east_out_valid <= east_send;
    end
  end

  always_ff @(posedge clk) begin
    if (east_send) begin
      east_forward <= east_result_tag.forward;
      east_value   <= east_result_value;
    end
  end

  assign east_out_data = {1'b0, east_forward, east_value};

  // ---------------------------------------------------------------------------
  // Test
  // ---------------------------------------------------------------------------

  // The scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
