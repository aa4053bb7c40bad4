// ============================================================================
// minv_top_checks.sv : bound checks of the top's schedule
// ============================================================================

// ----------------------------------------------------------------------------
// Tile index and column store occupancy
// ----------------------------------------------------------------------------

module minv_top_tile_check
  import minv_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] tile_index,
  input logic [2:0] index,
  input logic [2:0] store_count
);

  // Columns a store holds at most, by tile. The holding time falls from tile
  // 0 to tile 7, so only tile 0 needs the full depth, and the mutant
  // arguments rest on tile 4 at two lanes and tile 6 at one.
  localparam int PEAK_ONE [8] = '{3, 3, 2, 2, 2, 1, 1, 1};
  localparam int PEAK_TWO [8] = '{4, 4, 3, 3, 2, 2, 1, 1};

  int edges = 0;
  int reset_cycles = 0;

  always @(posedge clk) begin
    int peak;

    // The index register loads the tied index in every cycle, so it holds it
    // from the first edge on, reset or not
    if (edges > 0) begin
      minv_bench_pkg::check("tile index from the first edge", index == tile_index,
                            $sformatf("tile %0d: index register %0d", tile_index, index));
    end
    edges++;

    if (!rst_n) begin
      reset_cycles++;
    end else if (reset_cycles < 4) begin
      reset_cycles = 0;
    end

    peak = (LANES == 2) ? PEAK_TWO[tile_index] : PEAK_ONE[tile_index];
    if (rst_n && reset_cycles >= 4) begin
      minv_bench_pkg::check("column store occupancy", int'(store_count) <= peak,
                            $sformatf("tile %0d holds %0d columns, at most %0d with %0d lanes",
                                      tile_index, store_count, peak, LANES));
    end
  end

endmodule

bind minv_tile minv_top_tile_check u_top_tile_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .tile_index  (tile_index),
  .index       (index),
  .store_count (u_store.count)
);

// ----------------------------------------------------------------------------
// Collector: exponents and flags of each tone
// ----------------------------------------------------------------------------

module minv_top_collector_check (
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] beat_data [8],
  input logic [7:0]  beat_valid,
  input logic [3:0]  count [8],
  input logic [7:0]  parity,
  input logic [7:0]  zero_low,
  input logic [2:0]  phase,
  input logic        read_buffer,
  input logic        pair_saturation,
  input logic        pair_pivot,
  input logic [13:0] top
);

  localparam logic [2:0] EXPONENT = 3'd1;
  localparam logic [2:0] LIMIT    = 3'd2;

  // Largest exponent of the nonzero diagonal and off-diagonal results, per
  // tone buffer; -4096 where none was seen
  int diagonal_largest [2]     = '{default: -4096};
  int off_diagonal_largest [2] = '{default: -4096};
  int off_diagonal_tile [2];
  int off_diagonal_column [2];
  int tones = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 2; p++) begin
        diagonal_largest[p]     = -4096;
        off_diagonal_largest[p] = -4096;
      end
    end else begin

      // High beats: bits 27:16 hold the exponent
      for (int k = 0; k < 8; k++) begin
        if (beat_valid[k] && count[k][0] && !(zero_low[k] && beat_data[k][15:0] == 16'd0)) begin
          int exponent;
          int p;
          exponent = int'($signed(beat_data[k][27:16]));
          p        = int'(parity[k]);
          if (count[k] == 4'd1) begin
            if (exponent > diagonal_largest[p]) diagonal_largest[p] = exponent;
          end else if (exponent > off_diagonal_largest[p]) begin
            off_diagonal_largest[p] = exponent;
            off_diagonal_tile[p]    = k;
            off_diagonal_column[p]  = k + int'(count[k]) / 2;
          end
        end
      end

      // A diagonal result holds the tone's largest exponent, so a result
      // counted as zero by mistake off the diagonal cannot lower it
      if (phase == EXPONENT) begin
        int p;
        p = int'(read_buffer);
        minv_bench_pkg::check("largest exponent on the diagonal",
                              off_diagonal_largest[p] <= diagonal_largest[p],
                              $sformatf("tone %0d: result (%0d, %0d) at exponent %0d, diagonal at most %0d",
                                        tones, off_diagonal_tile[p], off_diagonal_column[p],
                                        off_diagonal_largest[p], diagonal_largest[p]));
        diagonal_largest[p]     = -4096;
        off_diagonal_largest[p] = -4096;
        tones++;
      end

      // A chain value saturates only in a tone with a clamped pivot, whose
      // output exponent is above 127, so the flag does not rest on the
      // results' saturation flags alone
      if (phase == LIMIT) begin
        minv_bench_pkg::check("saturation only with a clamped pivot above exponent 127",
                              !pair_saturation || (pair_pivot && $signed(top) > 14'sd127),
                              $sformatf("saturation flag with pivot flag %0d and exponent %0d",
                                        pair_pivot, $signed(top)));
      end
    end
  end

endmodule

bind minv_collector minv_top_collector_check u_top_collector_check (
  .clk             (clk),
  .rst_n           (rst_n),
  .beat_data       (beat_data),
  .beat_valid      (beat_valid),
  .count           (count),
  .parity          (parity),
  .zero_low        (zero_low),
  .phase           (phase),
  .read_buffer     (read_buffer),
  .pair_saturation (pair_saturation),
  .pair_pivot      (pair_pivot),
  .top             (top)
);

// ----------------------------------------------------------------------------
// Collector: entry (1, 6) against tile 1's resting result port (one lane)
// ----------------------------------------------------------------------------

module minv_top_rest_check
  import minv_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] beat_data [8],
  input logic        select_go,
  input logic [4:0]  step,
  input logic        read_buffer,
  input logic [59:0] staged [2][36]
);

  // Entry (1, 6) is read at step 11. With one lane tile 1's result port
  // rests on the low beat of x16 from before the read until the next tone,
  // so a low gate of that entry held open would load the same value.
  localparam int ENTRY = 13;

  logic [31:0] last_beat;
  bit          primed = 1'b0;

  always @(posedge clk) begin
    if (LANES == 1 && rst_n && primed && select_go && step == 5'd11) begin
      minv_bench_pkg::check("entry (1, 6) equal to tile 1's resting port",
                            last_beat[23:0] == staged[read_buffer][ENTRY][59:36] &&
                            last_beat[31:24] == staged[read_buffer][ENTRY][19:12],
                            $sformatf("buffer %0d: port %h, entry %h", read_buffer, last_beat,
                                      staged[read_buffer][ENTRY]));
    end
    last_beat = beat_data[1];
    primed    = 1'b1;
  end

endmodule

bind minv_collector minv_top_rest_check u_top_rest_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .beat_data   (beat_data),
  .select_go   (select_go),
  .step        (step),
  .read_buffer (read_buffer),
  .staged      (staged)
);
