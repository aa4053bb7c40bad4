// ============================================================================
// minv_tile_east.sv : factorization and forward substitution sequencer
// ============================================================================

module minv_tile_east
  import minv_pkg::*;
#(
  parameter int QUEUE_DEPTH = 9
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] tile_index,
  input  logic       issue_enable,

  // Chain entries in stream order
  input  logic       in_valid,
  input  value_t     in_value,

  // Pivot to the reciprocal square root, and its result
  output logic       pivot_valid,
  output value_t     pivot_value,
  input  logic       root_valid,
  input  value_t     root_value,

  // Lane operation
  output logic       lane_valid,
  output lane_tag_t  lane_tag,
  output logic       lane_subtract,
  output logic       lane_conjugate,
  output value_t     lane_c,
  output value_t     lane_a,
  output value_t     lane_b,

  // Lane results kept in the column
  input  logic       result_valid,
  input  lane_tag_t  result_tag,
  input  value_t     result_value,

  // Finished column to the store
  input  logic       store_full,
  output logic       store_write,
  output value_t     store_column [8]
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  typedef enum logic [2:0] {
    PHASE_PIVOT,
    PHASE_SCALE,
    PHASE_TRAIL,
    PHASE_YSCALE,
    PHASE_FORWARD,
    PHASE_DONE
  } phase_t;

  // ---------------------------------------------------------------------------
  // Entry queue
  // ---------------------------------------------------------------------------

  // Entries wait here while the pivot's root and the column are formed.
  value_t                  queue [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   queue_count;
  logic                    pop;
  value_t                  head;
  logic                    head_valid;

  assign head       = queue[read_pointer];
  assign head_valid = queue_count != '0;

  // The pivot of a tone that finds the queue empty goes straight to the root, one cycle early.
  logic push;
  logic bypass;

  assign push = in_valid && !bypass;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= in_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      queue_count <= queue_count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Column under construction
  // ---------------------------------------------------------------------------

  // Slot j holds y_kj below the pivot, r at the pivot and u_kj above it.
  value_t     column [8];
  logic [7:0] column_valid;
  logic [2:0] k;

  assign k = tile_index;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (root_valid && k == 3'(slot)) begin
        column[slot] <= root_value;
      end else if (result_valid && result_tag.keep && result_tag.index == 3'(slot)) begin
        column[slot] <= result_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= '0;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if (store_write) begin
          column_valid[slot] <= 1'b0;
        end else if (root_valid && k == 3'(slot)) begin
          column_valid[slot] <= 1'b1;
        end else if (result_valid && result_tag.keep && result_tag.index == 3'(slot)) begin
          column_valid[slot] <= 1'b1;
        end
      end
    end
  end

  assign store_column = column;

  // ---------------------------------------------------------------------------
  // Operation program
  // ---------------------------------------------------------------------------

  phase_t     phase;
  logic [2:0] row;
  logic [2:0] col;
  phase_t     phase_next;
  logic [2:0] row_next;
  logic [2:0] col_next;
  logic       ready;
  logic       own;

  assign own = (phase == PHASE_FORWARD) && (col == k);

  always_comb begin
    case (phase)
      PHASE_SCALE:   ready = head_valid && column_valid[k];
      PHASE_TRAIL:   ready = head_valid && column_valid[row] && column_valid[col];
      PHASE_YSCALE:  ready = head_valid && column_valid[k];
      PHASE_FORWARD: ready = (own || head_valid) && column_valid[row] && column_valid[col];
      default:       ready = 1'b0;
    endcase
  end

  assign lane_valid  = issue_enable && ready;
  assign bypass      = (phase == PHASE_PIVOT) && !head_valid && in_valid;
  assign pivot_valid = (phase == PHASE_PIVOT) && (head_valid || in_valid);
  assign pivot_value = head_valid ? head : in_value;
  assign store_write = (phase == PHASE_DONE) && (&column_valid) && !store_full;
  assign pop         = (pivot_valid && head_valid) || (lane_valid && !own);

  // Next step of the program: row and column run over the stream order of this tile.
  always_comb begin
    phase_next = phase;
    row_next   = row;
    col_next   = col;
    case (phase)
      PHASE_PIVOT: begin
        if (pivot_valid) begin
          phase_next = (k == 3'd7) ? PHASE_YSCALE : PHASE_SCALE;
          row_next   = k + 3'd1;
          col_next   = '0;
        end
      end
      PHASE_SCALE: begin
        if (lane_valid) begin
          if (row == 3'd7) begin
            phase_next = PHASE_TRAIL;
            row_next   = k + 3'd1;
            col_next   = k + 3'd1;
          end else begin
            row_next = row + 3'd1;
          end
        end
      end
      PHASE_TRAIL: begin
        if (lane_valid) begin
          if (col == 3'd7) begin
            if (row == 3'd7) begin
              phase_next = (k == 3'd0) ? PHASE_FORWARD : PHASE_YSCALE;
              row_next   = k + 3'd1;
              col_next   = '0;
            end else begin
              row_next = row + 3'd1;
              col_next = row + 3'd1;
            end
          end else begin
            col_next = col + 3'd1;
          end
        end
      end
      PHASE_YSCALE: begin
        if (lane_valid) begin
          if (col == k - 3'd1) begin
            phase_next = (k == 3'd7) ? PHASE_DONE : PHASE_FORWARD;
            col_next   = '0;
          end else begin
            col_next = col + 3'd1;
          end
        end
      end
      PHASE_FORWARD: begin
        if (lane_valid) begin
          if (own) begin
            if (row == 3'd7) begin
              phase_next = PHASE_DONE;
            end else begin
              row_next = row + 3'd1;
              col_next = '0;
            end
          end else begin
            col_next = col + 3'd1;
          end
        end
      end
      default: begin
        if (store_write) begin
          phase_next = PHASE_PIVOT;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_PIVOT;
      row   <= '0;
      col   <= '0;
    end else begin
      phase <= phase_next;
      row   <= row_next;
      col   <= col_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------

  // Scaling takes its entry as a and r as b; updates take the entry as c.
  logic scaling;

  assign scaling = (phase == PHASE_SCALE) || (phase == PHASE_YSCALE);

  assign lane_tag.west    = 1'b0;
  assign lane_tag.keep    = scaling;
  assign lane_tag.forward = phase == PHASE_FORWARD;
  assign lane_tag.index   = (phase == PHASE_SCALE) ? row : col;
  assign lane_subtract    = !scaling;
  assign lane_conjugate   = !scaling;
  assign lane_c           = (scaling || own) ? VALUE_ZERO : head;
  assign lane_a           = scaling ? head : column[col];
  assign lane_b           = column[scaling ? k : row];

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
      assert (!(push && !pop && queue_count == (POINTER_BITS+1)'(QUEUE_DEPTH)))
        else $error("entry queue overflow");
      assert (!(phase == PHASE_DONE && (&column_valid) && store_full))
        else $error("column store full");
    end
  end

endmodule
