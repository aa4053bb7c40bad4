// ============================================================================
// minv_collector.sv : result staging, output rounding and output ring writes
// ============================================================================

module minv_collector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Result beats of the eight tiles
  input  logic [255:0] result_data,
  input  logic [7:0]   result_valid,

  // Output ring
  output logic         tone_collected,
  output logic         pivot_event,

  // Output banks (collector has priority)
  output logic         bank_request,
  output logic         bank_write,
  output logic [7:0]   bank_address,
  output logic [255:0] bank_write_data,
  input  logic [255:0] bank_read_data
);

  localparam int SLOTS = 56;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic int entry_of(input int row, input int column);
    return row * 8 - row * (row - 1) / 2 + (column - row);
  endfunction

  function automatic int row_of(input int entry);
    int row;
    row = 0;
    for (int k = 1; k < 8; k++) begin
      if (entry >= entry_of(k, k)) begin
        row = k;
      end
    end
    return row;
  endfunction

  // Signed maximum of two exponents, ignoring a side without a nonzero result
  function automatic logic [12:0] max_exponent(input logic [12:0] a, input logic [12:0] b);
    logic [12:0] result;
    if (!a[12]) begin
      result = b;
    end else if (!b[12]) begin
      result = a;
    end else if ($signed(a[11:0]) > $signed(b[11:0])) begin
      result = a;
    end else begin
      result = b;
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Result input registers
  // ---------------------------------------------------------------------------

  logic [31:0] beat_data [8];
  logic [7:0]  beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 8'd0;
    end else begin
      beat_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      beat_data[k] <= result_data[32*k +: 32];
    end
  end

  // ---------------------------------------------------------------------------
  // Beat counting per tile; two tone buffers used in turn
  // ---------------------------------------------------------------------------

  logic [3:0]  count [8];
  logic [7:0]  parity;
  logic [7:0]  zero_low;
  logic [1:0]  clear_buffer;
  logic [7:0]  done [2];
  logic [7:0]  seen [2];
  logic [11:0] largest [2][8];
  logic [7:0]  clamp_flag [2];
  logic [7:0]  saturation_flag [2];

  for (genvar k = 0; k < 8; k++) begin : g_tile
    localparam logic [3:0] LAST_BEAT = 4'(2 * (8 - k) - 1);

    logic        high;
    logic        nonzero;
    logic        tracked;
    logic        tracked_parity;
    logic [11:0] tracked_exponent;

    assign high    = beat_valid[k] & count[k][0];
    assign nonzero = ~(zero_low[k] & (beat_data[k][15:0] == 16'd0));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[k]  <= 4'd0;
        parity[k] <= 1'b0;
      end else if (beat_valid[k]) begin
        if (count[k] == LAST_BEAT) begin
          count[k]  <= 4'd0;
          parity[k] <= ~parity[k];
        end else begin
          count[k] <= count[k] + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (beat_valid[k] && !count[k][0]) begin
        zero_low[k] <= beat_data[k] == 32'd0;
      end
    end

    // The largest exponent is tracked a cycle after the beat, still ahead of
    // the write-out, which reads it two cycles after the tile's last beat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tracked <= 1'b0;
      end else begin
        tracked <= high & nonzero;
      end
    end

    always_ff @(posedge clk) begin
      tracked_parity   <= parity[k];
      tracked_exponent <= beat_data[k][27:16];
    end

    for (genvar p = 0; p < 2; p++) begin : g_buffer
      logic mine;
      logic larger;

      assign mine   = high & (parity[k] == p);
      assign larger = tracked & (tracked_parity == p);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          done[p][k]            <= 1'b0;
          seen[p][k]            <= 1'b0;
          clamp_flag[p][k]      <= 1'b0;
          saturation_flag[p][k] <= 1'b0;
        end else if (clear_buffer[p]) begin
          done[p][k]            <= 1'b0;
          seen[p][k]            <= 1'b0;
          clamp_flag[p][k]      <= 1'b0;
          saturation_flag[p][k] <= 1'b0;
        end else begin
          if (mine && count[k] == LAST_BEAT) begin
            done[p][k] <= 1'b1;
          end
          if (larger) begin
            seen[p][k] <= 1'b1;
          end
          if (mine) begin
            clamp_flag[p][k]      <= clamp_flag[p][k] | beat_data[k][28];
            saturation_flag[p][k] <= saturation_flag[p][k] | beat_data[k][29];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (larger && (!seen[p][k] || $signed(tracked_exponent) > $signed(largest[p][k]))) begin
          largest[p][k] <= tracked_exponent;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Staging: 36 results per buffer, loaded through clock gates
  // ---------------------------------------------------------------------------

  // Entry layout: bits 59:36 real, 35:12 imaginary, 11:0 exponent
  logic [59:0] staged [2][36];

  for (genvar p = 0; p < 2; p++) begin : g_stage_buffer
    for (genvar n = 0; n < 36; n++) begin : g_entry
      localparam int ROW    = row_of(n);
      localparam int COLUMN = n - entry_of(ROW, ROW) + ROW;
      localparam int LOW    = 2 * (COLUMN - ROW);

      logic low_enable;
      logic high_enable;
      logic low_clock;
      logic high_clock;

      assign low_enable  = beat_valid[ROW] & (parity[ROW] == p) & (count[ROW] == 4'(LOW));
      assign high_enable = beat_valid[ROW] & (parity[ROW] == p) & (count[ROW] == 4'(LOW + 1));

      minv_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_enable),
        .test_enable (test_mode),
        .gated_clk   (low_clock)
      );

      minv_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (high_enable),
        .test_enable (test_mode),
        .gated_clk   (high_clock)
      );

      logic [23:0] real_part;
      logic [7:0]  imaginary_low;
      logic [15:0] imaginary_high;
      logic [11:0] exponent;

      always_ff @(posedge low_clock) begin
        real_part <= beat_data[ROW][23:0];
      end

      always_ff @(posedge high_clock) begin
        exponent <= beat_data[ROW][27:16];
      end

      // Diagonal results are real
      if (ROW == COLUMN) begin : g_diagonal
        assign imaginary_low  = 8'd0;
        assign imaginary_high = 16'd0;
      end else begin : g_off_diagonal
        always_ff @(posedge low_clock) begin
          imaginary_low <= beat_data[ROW][31:24];
        end
        always_ff @(posedge high_clock) begin
          imaginary_high <= beat_data[ROW][15:0];
        end
      end

      assign staged[p][n] = {real_part, imaginary_high, imaginary_low, exponent};
    end
  end

  // ---------------------------------------------------------------------------
  // Output exponent of the buffer being written
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    EXPONENT,
    LIMIT,
    ROUND
  } phase_t;

  phase_t      phase;
  logic        read_buffer;
  logic [12:0] tile_largest [8];
  logic [12:0] level1 [4];
  logic [12:0] level2 [2];
  logic [12:0] pair_largest [2];
  logic [12:0] tone_largest;
  logic [13:0] top;
  logic [7:0]  out_exponent;
  logic        out_pivot;
  logic        out_saturation;
  logic        pair_pivot;
  logic        pair_saturation;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      tile_largest[k] = {seen[read_buffer][k], largest[read_buffer][k]};
    end
    for (int i = 0; i < 4; i++) begin
      level1[i] = max_exponent(tile_largest[2*i], tile_largest[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      level2[i] = max_exponent(level1[2*i], level1[2*i+1]);
    end
  end

  assign tone_largest = max_exponent(pair_largest[0], pair_largest[1]);
  assign top          = tone_largest[12] ? {{2{tone_largest[11]}}, tone_largest[11:0]} + 14'd8 : -14'sd128;

  always_ff @(posedge clk) begin
    if (phase == EXPONENT) begin
      pair_largest[0] <= level2[0];
      pair_largest[1] <= level2[1];
      pair_pivot      <= |clamp_flag[read_buffer];
      pair_saturation <= |saturation_flag[read_buffer];
    end
    if (phase == LIMIT) begin
      out_pivot <= pair_pivot;
      if ($signed(top) > 14'sd127) begin
        out_exponent   <= 8'd127;
        out_saturation <= 1'b1;
      end else if ($signed(top) < -14'sd128) begin
        out_exponent   <= 8'h80;
        out_saturation <= pair_saturation;
      end else begin
        out_exponent   <= top[7:0];
        out_saturation <= pair_saturation;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Rounding: two entries per cycle, position by position
  // ---------------------------------------------------------------------------

  logic [4:0]  step;
  logic        select_go;
  logic [59:0] candidate [2];
  logic        candidate_diagonal [2];

  assign select_go = (phase == ROUND) & (step != 5'd18);

  // Positions are taken from 8 down to 0, and fields 2 and 3 before 0 and 1,
  // so tile 7's result is read first: tile 7 starts the next tone but one into
  // this buffer a few cycles after tile 0 ends this one.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      candidate[l]          = staged[read_buffer][l];
      candidate_diagonal[l] = 1'b0;
      for (int i = 0; i < 18; i++) begin
        if (step == 5'(i)) begin
          candidate[l] = staged[read_buffer][4 * (8 - i / 2) + 2 * (1 - i % 2) + l];
          case (4 * (8 - i / 2) + 2 * (1 - i % 2) + l)
            0, 8, 15, 21, 26, 30, 33, 35: candidate_diagonal[l] = 1'b1;
            default:                      candidate_diagonal[l] = 1'b0;
          endcase
        end
      end
    end
  end

  // Stage 1: shift amounts
  logic        select_valid;
  logic [4:0]  select_step;
  logic [23:0] select_mantissa [2][2];
  logic [4:0]  select_shift [2];
  logic [25:0] select_half [2];
  logic [4:0]  capped_shift [2];
  logic        select_negative [2];
  logic        select_diagonal [2];
  logic [13:0] raw_shift [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      raw_shift[l]    = {{6{out_exponent[7]}}, out_exponent} - {{2{candidate[l][11]}}, candidate[l][11:0]};
      capped_shift[l] = ($signed(raw_shift[l]) > 14'sd25) ? 5'd25 : raw_shift[l][4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= select_go;
    end
  end

  always_ff @(posedge clk) begin
    if (select_go) begin
      select_step <= step;
      for (int l = 0; l < 2; l++) begin
        select_mantissa[l][0] <= candidate[l][59:36];
        select_mantissa[l][1] <= candidate[l][35:12];
        select_negative[l]    <= raw_shift[l][13];
        select_shift[l]       <= capped_shift[l];
        select_half[l]        <= (capped_shift[l] == 5'd0) ? 26'd0 : 26'd1 << (capped_shift[l] - 5'd1);
        select_diagonal[l]    <= candidate_diagonal[l];
      end
    end
  end

  // Stage 2: rounding bias
  logic        bias_valid;
  logic [4:0]  bias_step;
  logic [26:0] bias_sum [2][2];
  logic [4:0]  bias_shift [2];
  logic [1:0]  bias_special [2][2];
  logic        bias_diagonal [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bias_valid <= 1'b0;
    end else begin
      bias_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      bias_step <= select_step;
      for (int l = 0; l < 2; l++) begin
        bias_shift[l]    <= select_shift[l];
        bias_diagonal[l] <= select_diagonal[l];
        for (int h = 0; h < 2; h++) begin
          bias_sum[l][h] <= {{3{select_mantissa[l][h][23]}}, select_mantissa[l][h]} + {1'b0, select_half[l]}
                          - {26'd0, select_mantissa[l][h][23] & (select_shift[l] != 5'd0)};
          if (select_mantissa[l][h] == 24'd0) begin
            bias_special[l][h] <= 2'd1;
          end else if (select_negative[l]) begin
            bias_special[l][h] <= select_mantissa[l][h][23] ? 2'd2 : 2'd3;
          end else begin
            bias_special[l][h] <= 2'd0;
          end
        end
      end
    end
  end

  // Stage 3: shift
  logic        shift_valid;
  logic [4:0]  shift_step;
  logic [26:0] shift_value [2][2];
  logic [1:0]  shift_special [2][2];
  logic        shift_diagonal [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= bias_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bias_valid) begin
      shift_step <= bias_step;
      for (int l = 0; l < 2; l++) begin
        shift_diagonal[l] <= bias_diagonal[l];
        for (int h = 0; h < 2; h++) begin
          shift_value[l][h]   <= $signed(bias_sum[l][h]) >>> bias_shift[l];
          shift_special[l][h] <= bias_special[l][h];
        end
      end
    end
  end

  // Stage 4: clamp; the diagonal's imaginary half carries the tone's tuser
  logic        part_valid;
  logic [4:0]  part_step;
  logic [31:0] part_entry [2];
  logic [15:0] part_value [2][2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int h = 0; h < 2; h++) begin
        if (shift_special[l][h] == 2'd1) begin
          part_value[l][h] = 16'd0;
        end else if (shift_special[l][h] == 2'd2) begin
          part_value[l][h] = 16'h8000;
        end else if (shift_special[l][h] == 2'd3) begin
          part_value[l][h] = 16'h7FFF;
        end else if ($signed(shift_value[l][h]) > 27'sd32767) begin
          part_value[l][h] = 16'h7FFF;
        end else if ($signed(shift_value[l][h]) < -27'sd32768) begin
          part_value[l][h] = 16'h8000;
        end else begin
          part_value[l][h] = shift_value[l][h][15:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (shift_valid) begin
      part_step <= shift_step;
      for (int l = 0; l < 2; l++) begin
        if (shift_diagonal[l]) begin
          part_entry[l] <= {6'd0, out_saturation, out_pivot, out_exponent, part_value[l][0]};
        end else begin
          part_entry[l] <= {part_value[l][1], part_value[l][0]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Position assembly and bank requests
  // ---------------------------------------------------------------------------

  // Even slots hold positions (2w, 2w + 1) in word w and end in the shared
  // word; odd slots start in it and hold (2w - 1, 2w) in word w.
  logic [8:0]   half_word;
  logic         odd_slot;
  logic [7:0]   base_word;
  logic [63:0]  first_pair;
  logic [127:0] position_value;
  logic [3:0]   position;
  logic         position_done;
  logic [127:0] high_position;
  logic [127:0] shared;
  logic [2:0]   shared_read;

  assign odd_slot       = half_word[0];
  assign base_word      = half_word[8:1];
  assign position       = 4'd8 - part_step[4:1];
  assign position_done  = part_valid & part_step[0];
  assign position_value = {first_pair, part_entry[1], part_entry[0]};

  always_ff @(posedge clk) begin
    if (part_valid && !part_step[0]) begin
      first_pair <= {part_entry[1], part_entry[0]};
    end
    if (position_done) begin
      high_position <= position_value;
    end
    if (shared_read[2]) begin
      for (int b = 0; b < 4; b++) begin
        shared[32*b +: 32] <= odd_slot ? bank_read_data[64*b +: 32] : bank_read_data[64*b+32 +: 32];
      end
    end
  end

  always_comb begin
    bank_request    = 1'b0;
    bank_write      = 1'b0;
    bank_address    = base_word + {5'd0, position[3:1]} + {7'd0, odd_slot & position[0]};
    bank_write_data = '0;
    for (int b = 0; b < 4; b++) begin
      bank_write_data[64*b +: 64] = {high_position[32*b +: 32], position_value[32*b +: 32]};
    end
    if (phase == EXPONENT) begin
      // Read the word shared with the neighbouring slot
      bank_request = 1'b1;
      bank_address = odd_slot ? base_word : base_word + 8'd4;
    end else if (position_done) begin
      if (!odd_slot) begin
        if (position == 4'd8) begin
          bank_request = 1'b1;
          bank_write   = 1'b1;
          for (int b = 0; b < 4; b++) begin
            bank_write_data[64*b +: 64] = {shared[32*b +: 32], position_value[32*b +: 32]};
          end
        end else if (!position[0]) begin
          bank_request = 1'b1;
          bank_write   = 1'b1;
        end
      end else begin
        if (position == 4'd0) begin
          bank_request = 1'b1;
          bank_write   = 1'b1;
          for (int b = 0; b < 4; b++) begin
            bank_write_data[64*b +: 64] = {position_value[32*b +: 32], shared[32*b +: 32]};
          end
        end else if (position[0]) begin
          bank_request = 1'b1;
          bank_write   = 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write-out sequence
  // ---------------------------------------------------------------------------

  logic tone_end;

  assign tone_end = position_done & (position == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase          <= IDLE;
      read_buffer    <= 1'b0;
      step           <= 5'd0;
      half_word      <= 9'd0;
      shared_read    <= 3'd0;
      clear_buffer   <= 2'b00;
      tone_collected <= 1'b0;
      pivot_event    <= 1'b0;
    end else begin
      shared_read    <= {shared_read[1:0], phase == EXPONENT};
      clear_buffer   <= 2'b00;
      if (phase == EXPONENT) begin
        clear_buffer[read_buffer] <= 1'b1;
      end
      tone_collected <= tone_end;
      pivot_event    <= tone_end & out_pivot;
      case (phase)
        IDLE: begin
          if (done[read_buffer] == 8'hFF) begin
            phase <= EXPONENT;
          end
        end
        EXPONENT: begin
          phase <= LIMIT;
        end
        LIMIT: begin
          phase <= ROUND;
          step  <= 5'd0;
        end
        default: begin
          if (step != 5'd18) begin
            step <= step + 5'd1;
          end
          if (tone_end) begin
            phase                     <= IDLE;
            read_buffer <= ~read_buffer;
            half_word   <= (half_word == 9'(9 * (SLOTS - 1))) ? 9'd0 : half_word + 9'd9;
          end
        end
      endcase
    end
  end

endmodule
