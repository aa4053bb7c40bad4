// ============================================================================
// minv_tile_checks.sv : bound checks of the tile's schedule and values
// ============================================================================

// ----------------------------------------------------------------------------
// Reset qualifier
// ----------------------------------------------------------------------------

// Armed after a reset of four cycles or more, as the tile's own assertions
// are, because the state is arbitrary before it and the reset tree may glitch
// at power-up.
module minv_tile_check_arm (
  input  logic clk,
  input  logic rst_n,
  output logic seen,
  output logic armed
);

  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else if (rst_n && reset_cycles < 3'd4) begin
      reset_cycles <= 3'd0;
    end
  end

  assign seen  = reset_cycles >= 3'd4;
  assign armed = rst_n && seen;

endmodule

// ----------------------------------------------------------------------------
// Reciprocal square root
// ----------------------------------------------------------------------------

// Mutant 9 (release 1.1: 11) changes the normalizing count only for a refined
// root below 2^13, so the root is held to its range from the model's sweep.
module minv_tile_rsqrt_check
  import minv_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        in_valid,
  input value_t      in_value,
  input logic        limited_valid,
  input logic [22:0] limited
);

  logic armed;

  minv_tile_check_arm u_arm (.clk(clk), .rst_n(rst_n), .seen(), .armed(armed));

  always_ff @(posedge clk) begin
    if (armed && in_valid) begin
      minv_bench_pkg::check("tile pivot normalized or clamped",
                            in_value.re[23] || in_value.re == '0 || in_value.re[22],
                            $sformatf("%m: pivot %06x", in_value.re));
    end
    if (armed && limited_valid) begin
      minv_bench_pkg::check("tile refined root at least 2^21", limited[22:21] != 2'b00,
                            $sformatf("%m: refined root %06x", limited));
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Lane
// ----------------------------------------------------------------------------

// Mutants 16 (two lanes) and 14 (one lane) change the leading-sign count only
// where both parts of the aligned sum lie in [-2, 1] at the grid. A zero sum
// is flushed whatever the count.
module minv_tile_lane_check (
  input logic               clk,
  input logic               rst_n,
  input logic               aligned_valid,
  input logic signed [49:0] aligned_re,
  input logic signed [49:0] aligned_im
);

  logic armed;
  logic tiny_re;
  logic tiny_im;
  logic zero;

  minv_tile_check_arm u_arm (.clk(clk), .rst_n(rst_n), .seen(), .armed(armed));

  assign tiny_re = aligned_re >= -50'sd2 && aligned_re <= 50'sd1;
  assign tiny_im = aligned_im >= -50'sd2 && aligned_im <= 50'sd1;
  assign zero    = aligned_re == '0 && aligned_im == '0;

  always_ff @(posedge clk) begin
    if (armed && aligned_valid) begin
      minv_bench_pkg::check("lane sum zero or outside [-2, 1] at the grid", zero || !(tiny_re && tiny_im),
                            $sformatf("%m: sum %0d, %0d (re, im)", aligned_re, aligned_im));
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Column store
// ----------------------------------------------------------------------------

// Mutant 29 (release 1.1: 26) changes the target entry only on a write in the
// cycle of a release.
module minv_tile_store_check (
  input logic clk,
  input logic rst_n,
  input logic write,
  input logic release_oldest
);

  logic armed;

  minv_tile_check_arm u_arm (.clk(clk), .rst_n(rst_n), .seen(), .armed(armed));

  always_ff @(posedge clk) begin
    if (armed && (write || release_oldest)) begin
      minv_bench_pkg::check("store write and release in separate cycles", !(write && release_oldest),
                            $sformatf("%m: write and release together at %0d lane(s)", minv_pkg::LANES));
    end
  end

endmodule

// Mutant 99 (both releases) leaves entry 0 stale only while the store is
// empty, so every read of the store must find a column in it.
module minv_tile_west_check (
  input logic clk,
  input logic rst_n,
  input logic lane_valid,
  input logic update,
  input logic store_empty
);

  logic armed;

  minv_tile_check_arm u_arm (.clk(clk), .rst_n(rst_n), .seen(), .armed(armed));

  always_ff @(posedge clk) begin
    if (armed && lane_valid) begin
      minv_bench_pkg::check("store read only while it holds a column", !store_empty,
                            $sformatf("%m: %s read an empty store", update ? "update" : "scaling"));
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Tile ports and resets
// ----------------------------------------------------------------------------

// The tile registers rst_n once (reset_n), and its valid outputs must be low
// in the cycle after each edge that reset_n is low for. Mutant 90 (release
// 1.1: 91) leaves east_out_valid high there after the first such edge, which
// the east neighbour ignores only while its own reset_n is low, so each reset
// at a tile must also last two cycles or more, once a full reset has been
// seen. Only ports are named, so the check also binds to a tile read as a
// netlist.
module minv_tile_port_check (
  input logic clk,
  input logic rst_n,
  input logic east_out_valid,
  input logic west_out_valid,
  input logic result_valid
);

  logic seen;
  logic reset_stage_n  = 1'b1;
  logic reset_taken_n  = 1'b1;
  logic reset_before_n = 1'b1;

  minv_tile_check_arm u_arm (.clk(clk), .rst_n(rst_n), .seen(seen), .armed());

  always_ff @(posedge clk) begin
    reset_stage_n  <= rst_n;
    reset_taken_n  <= reset_stage_n;
    reset_before_n <= reset_taken_n;
  end

  always_ff @(posedge clk) begin
    if (reset_taken_n === 1'b0) begin
      minv_bench_pkg::check("tile valid outputs low after a reset edge",
                            !east_out_valid && !west_out_valid && !result_valid,
                            $sformatf("%m: east %b, west %b, result %b", east_out_valid, west_out_valid,
                                      result_valid));
    end
    if (seen && reset_before_n === 1'b1 && reset_taken_n === 1'b0) begin
      minv_bench_pkg::check("tile reset two cycles or longer", reset_stage_n === 1'b0,
                            $sformatf("%m: reset stage low for one cycle"));
    end
  end

endmodule

// Every tile takes its reset from one register, so the east neighbour is in
// reset whenever the tile is.
module minv_tile_reset_check (
  input logic       clk,
  input logic [7:0] tile_rst_n
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (started && tile_rst_n != 8'hFF) begin
      minv_bench_pkg::check("tile resets equal", tile_rst_n == 8'h00,
                            $sformatf("%m: tile resets %08b", tile_rst_n));
    end
  end

endmodule

// ----------------------------------------------------------------------------
// Bindings
// ----------------------------------------------------------------------------

bind minv_tile_rsqrt minv_tile_rsqrt_check u_tile_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .in_valid      (in_valid),
  .in_value      (in_value),
  .limited_valid (limited_valid),
  .limited       (limited)
);

bind minv_tile_lane minv_tile_lane_check u_tile_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .aligned_valid (aligned_valid),
  .aligned_re    (aligned_re),
  .aligned_im    (aligned_im)
);

bind minv_tile_store minv_tile_store_check u_tile_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .write          (write),
  .release_oldest (release_oldest)
);

bind minv_tile_west minv_tile_west_check u_tile_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .lane_valid  (lane_valid),
  .update      (update),
  .store_empty (store_empty)
);

bind minv_tile minv_tile_port_check u_tile_check (
  .clk            (clk),
  .rst_n          (rst_n),
  .east_out_valid (east_out_valid),
  .west_out_valid (west_out_valid),
  .result_valid   (result_valid)
);

bind minv_reset minv_tile_reset_check u_tile_check (
  .clk        (clk),
  .tile_rst_n (tile_rst_n)
);
