// ============================================================================
// minv_tile_west.sv : back substitution sequencer and west stream
// ============================================================================

module minv_tile_west
  import minv_pkg::*;
#(
  parameter int RESULT_DEPTH = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  tile_index,
  input  logic        issue_enable,

  // Back-substitution entries from the east neighbour
  input  logic        in_valid,
  input  value_t      in_value,

  // Oldest column in the store
  input  logic        store_empty,
  output logic        store_release,
  output logic [2:0]  read_index_b,
  output logic [2:0]  read_index_c,
  input  value_t      read_b,
  input  value_t      read_c,

  // Lane operation
  output logic        lane_valid,
  output lane_tag_t   lane_tag,
  output logic        lane_subtract,
  output logic        lane_conjugate,
  output value_t      lane_c,
  output value_t      lane_a,
  output value_t      lane_b,

  // Lane results of this side
  input  logic        result_valid,
  input  lane_tag_t   result_tag,
  input  value_t      result_value,

  // West stream and results
  output logic        west_out_valid,
  output logic [63:0] west_out_data,
  output logic        row_valid,
  output logic [31:0] row_data
);

  // A result enters the delay line at the stage that an entry issued in the same slot has reached.
  localparam int RESULT_STAGE = LANE_LATENCY * LANES / 2;
  localparam int RESULT_BITS  = $clog2(RESULT_DEPTH);

  logic [2:0] k;

  assign k = tile_index;

  // ---------------------------------------------------------------------------
  // Entry hold
  // ---------------------------------------------------------------------------

  // With one lane an entry can arrive between two slots, and waits one cycle.
  logic waiting;
  logic present;

  assign present = in_valid || waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= present && !issue_enable;
    end
  end

  // ---------------------------------------------------------------------------
  // Program
  // ---------------------------------------------------------------------------

  logic       scaling;
  logic [2:0] m;
  logic [2:0] j;
  logic       update;
  logic       scale;

  // Tile 7 gets no entries and scales its forward results once its column is stored.
  assign update        = issue_enable && !scaling && present;
  assign scale         = issue_enable && (scaling || (k == 3'd7 && !store_empty));
  assign lane_valid    = update || scale;
  assign store_release = scale && j == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaling <= 1'b0;
      m       <= 3'd7;
      j       <= '0;
    end else begin
      if (update) begin
        j <= j + 3'd1;
        if (j == 3'd7) begin
          if (m == k + 3'd1) begin
            scaling <= 1'b1;
          end else begin
            m <= m - 3'd1;
          end
        end
      end
      if (scale) begin
        j <= j + 3'd1;
        scaling <= j != 3'd7;
        if (j == 3'd7) begin
          m <= 3'd7;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------

  value_t accumulator [8];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (result_valid && result_tag.keep && result_tag.index == 3'(slot)) begin
        accumulator[slot] <= result_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  // acc_j starts from y_kj for j <= k, and from zero above the pivot.
  value_t start;

  assign read_index_b = (update) ? m : k;
  assign read_index_c = j;
  assign start        = (j <= k) ? read_c : VALUE_ZERO;

  assign lane_tag.west    = 1'b1;
  assign lane_tag.keep    = update;
  assign lane_tag.forward = 1'b0;
  assign lane_tag.index   = j;
  assign lane_subtract    = update;
  assign lane_conjugate   = 1'b0;
  assign lane_c           = !update ? VALUE_ZERO : (m == 3'd7) ? start : accumulator[j];
  assign lane_a           = update ? in_value : (k == 3'd7) ? read_c : accumulator[j];
  assign lane_b           = read_b;

  // ---------------------------------------------------------------------------
  // Delay line and west stream
  // ---------------------------------------------------------------------------

  logic   back_valid;
  value_t delay_value [RESULT_STAGE];
  logic   delay_valid [RESULT_STAGE];

  assign back_valid = result_valid && !result_tag.keep;

  always_ff @(posedge clk) begin
    if (issue_enable) begin
      delay_value[0] <= in_value;
      for (int stage = 1; stage < RESULT_STAGE; stage++) begin
        delay_value[stage] <= delay_value[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < RESULT_STAGE; stage++) begin
        delay_valid[stage] <= 1'b0;
      end
    end else if (issue_enable) begin
      delay_valid[0] <= update;
      for (int stage = 1; stage < RESULT_STAGE; stage++) begin
        delay_valid[stage] <= delay_valid[stage-1];
      end
    end
  end

  value_t west_value;

  always_ff @(posedge clk) begin
    if (issue_enable) begin
      west_value <= back_valid ? result_value : delay_value[RESULT_STAGE-1];
    end
  end

  assign west_out_data = {KIND_BACK, west_value};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_out_valid <= 1'b0;
    end else begin
      west_out_valid <= issue_enable && (back_valid || delay_valid[RESULT_STAGE-1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Result beats
  // ---------------------------------------------------------------------------

  // Results x_kj for j >= k leave as two 32-bit beats, low half first.
  value_t                 row_queue [RESULT_DEPTH];
  logic [RESULT_BITS-1:0] row_write;
  logic [RESULT_BITS-1:0] row_read;
  logic [RESULT_BITS:0]   row_count;
  logic                   row_push;
  logic                   row_pop;
  logic                   row_high;
  logic [63:0]            row_word;

  assign row_push = back_valid && result_tag.index >= k;
  assign row_pop  = row_count != '0 && row_high;
  assign row_word = {KIND_BACK, row_queue[row_read]};

  always_ff @(posedge clk) begin
    if (row_push) begin
      row_queue[row_write] <= result_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write <= '0;
      row_read  <= '0;
      row_count <= '0;
      row_high  <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      if (row_push) begin
        row_write <= (row_write == RESULT_BITS'(RESULT_DEPTH - 1)) ? '0 : row_write + 1'b1;
      end
      if (row_pop) begin
        row_read <= (row_read == RESULT_BITS'(RESULT_DEPTH - 1)) ? '0 : row_read + 1'b1;
      end
      row_count <= row_count + (RESULT_BITS+1)'(row_push) - (RESULT_BITS+1)'(row_pop);
      row_high  <= (row_count != '0) && !row_high;
      row_valid <= row_count != '0;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= row_high ? row_word[63:32] : row_word[31:0];
  end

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
      assert (!(present && issue_enable && scaling))
        else $error("back-substitution entry during the scaling slots");
      assert (!(update && store_empty))
        else $error("back-substitution entry without a stored column");
      assert (!(present && k == 3'd7))
        else $error("back-substitution entry at the last tile");
      assert (!(back_valid && (!issue_enable || delay_valid[RESULT_STAGE-1])))
        else $error("result off its slot in the west stream");
      assert (!(row_push && !row_pop && row_count == (RESULT_BITS+1)'(RESULT_DEPTH)))
        else $error("result queue overflow");
    end
  end

endmodule
