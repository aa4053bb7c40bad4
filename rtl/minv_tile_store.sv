// ============================================================================
// minv_tile_store.sv : column store between factorization and back pass
// ============================================================================

module minv_tile_store
  import minv_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,

  // Column of a factored matrix, oldest first
  input  logic       write,
  input  value_t     write_column [8],
  input  logic       release_oldest,
  output logic       full,
  output logic       empty,

  // Reads from the oldest column
  input  logic [2:0] read_index_b,
  input  logic [2:0] read_index_c,
  output value_t     read_b,
  output value_t     read_c
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Occupancy
  // ---------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(release_oldest);
    end
  end

  assign full   = count == COUNT_BITS'(DEPTH);
  assign empty  = count == '0;
  assign target = release_oldest ? count - 1'b1 : count;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Entry 0 is the oldest column. A release moves every entry down by one, and
  // each entry runs on its own gated clock because it loads about once a frame.
  value_t entry [DEPTH][8];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic   load;
    logic   take_new;
    logic   entry_clk;
    value_t entry_next [8];
    value_t stored [8];

    assign take_new = write && target == COUNT_BITS'(e);
    assign load     = take_new || (release_oldest && COUNT_BITS'(e) < count);

    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      if (e == DEPTH - 1) begin : g_top
        assign entry_next[slot] = write_column[slot];
      end else begin : g_below
        assign entry_next[slot] = take_new ? write_column[slot] : entry[e+1][slot];
      end
    end

    minv_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= entry_next;
    end

    assign entry[e] = stored;
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------

  assign read_b = entry[0][read_index_b];
  assign read_c = entry[0][read_index_c];

  // ---------------------------------------------------------------------------
  // Assumptions of the schedule
  // ---------------------------------------------------------------------------

  // The checks wait for a reset of four cycles or more, since the state is
  // arbitrary before it and the neighbours' resets may glitch at power-up.
  // Only the assertions read this count, so synthesis drops it.
  logic [2:0] reset_cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else if (rst_n && reset_cycles < 3'd4) begin
      reset_cycles <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_cycles >= 3'd4) begin
      assert (!(write && full && !release_oldest))
        else $error("column store overflow");
      assert (!(release_oldest && empty))
        else $error("column store released while empty");
    end
  end

endmodule
