// ============================================================================
// minv_feeder.sv : Gram packet checks, regularization and input ring writes
// ============================================================================

module minv_feeder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Gram stream
  input  logic [127:0] gram_tdata,
  input  logic [5:0]   gram_tuser,
  input  logic         gram_tvalid,
  input  logic         gram_tlast,
  output logic         gram_ready,

  // Configuration image
  input  logic         image_valid,
  input  logic         image_pending,
  input  logic         enable,
  input  logic [167:0] lambdas,
  output logic         take_ok,

  // Input ring
  input  logic         slot_free,
  output logic         tone_written,
  output logic [1:0]   drop_events,

  // Input banks (feeder has priority)
  output logic         bank_request,
  output logic         bank_write,
  output logic [7:0]   bank_address,
  output logic [255:0] bank_write_data,
  input  logic [255:0] bank_read_data
);

  localparam int SLOTS = 56;

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------

  // L * 2^(X - E), rounded when the shift is negative
  function automatic logic [47:0] lambda_term(input logic [20:0] lambda, input logic [4:0] exponent);
    logic signed [6:0] shift;
    logic [5:0]        right;
    logic [47:0]       term;
    shift = $signed({2'b00, lambda[20:16]}) - $signed({2'b00, exponent});
    right = 6'(-shift);
    if (shift >= 0) begin
      term = {32'd0, lambda[15:0]} << shift[4:0];
    end else if (right > 6'd16) begin
      term = 48'd0;
    end else begin
      term = ({32'd0, lambda[15:0]} + (48'd1 << (right - 6'd1))) >> right;
    end
    return term;
  endfunction

  // Round a 16-bit part right by shift, ties away from zero
  function automatic logic [15:0] round16(input logic [15:0] value, input logic [5:0] shift);
    logic signed [17:0] sum;
    logic signed [17:0] shifted;
    logic [15:0]        result;
    sum = $signed({{2{value[15]}}, value}) + $signed(18'(18'd1 << (shift - 6'd1))) - $signed({17'd0, value[15]});
    shifted = sum >>> shift;
    if (shift == 6'd0) begin
      result = value;
    end else if (shift > 6'd16) begin
      result = 16'd0;
    end else begin
      result = shifted[15:0];
    end
    return result;
  endfunction

  // Rounding bias of a diagonal sum
  function automatic logic [49:0] diagonal_bias(input logic [48:0] value, input logic [5:0] shift);
    logic [49:0] bias;
    if (shift == 6'd0) begin
      bias = 50'd0;
    end else begin
      bias = (50'd1 << (shift - 6'd1)) - {49'd0, value[48]};
    end
    return bias;
  endfunction

  // Shift a diagonal sum to 16 bits. Every diagonal is at most 16 + shift bits
  // wide, so the rounded value lies in [-2^15, 2^15] and only 2^15 clamps.
  function automatic logic [15:0] diagonal_clamp(input logic [49:0] sum, input logic [5:0] shift);
    logic [49:0] shifted;
    logic [15:0] result;
    shifted = $signed(sum) >>> shift;
    if (shifted[16:15] == 2'b01) begin
      result = 16'h7FFF;
    end else begin
      result = shifted[15:0];
    end
    return result;
  endfunction

  // Bit length of a magnitude
  function automatic logic [5:0] bit_length(input logic [47:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int i = 0; i < 48; i++) begin
      if (value[i]) begin
        length = 6'(i + 1);
      end
    end
    return length;
  endfunction

  // ---------------------------------------------------------------------------
  // Packet framing at the port
  // ---------------------------------------------------------------------------

  logic       in_packet;
  logic       hunting;
  logic       stray;
  logic       hunting_next;
  logic [3:0] count;
  logic [5:0] reserved;
  logic [1:0] full;
  logic       write_select;
  logic       accept;
  logic       start_new;
  logic       continuing;
  logic       ninth;
  logic       complete;
  logic       drop_current;
  logic       drop_new;
  logic       in_packet_next;
  logic [1:0] full_next;
  logic       write_select_next;
  logic       release_buffer;
  logic       read_select;
  logic       next_read;
  logic       start_write;
  logic       new_ok;

  assign accept       = gram_tvalid & gram_ready;
  assign start_new    = accept & gram_tuser[5];
  assign continuing   = accept & ~gram_tuser[5] & in_packet;
  assign ninth        = continuing & (count == 4'd8);
  assign complete     = ninth & gram_tlast;
  assign drop_current = (start_new & in_packet) | (continuing & (count != 4'd8) & gram_tlast) | (ninth & ~gram_tlast);
  assign drop_new     = start_new & gram_tlast;

  // A beat without the start bit outside a packet is dropped and counted once,
  // and the beats after it are discarded until the next start bit. A reset
  // starts the same hunt but counts nothing.
  assign stray        = accept & ~gram_tuser[5] & ~in_packet & ~hunting;

  always_comb begin
    hunting_next = hunting;
    if (start_new) begin
      hunting_next = drop_new;
    end else if (drop_current | stray) begin
      hunting_next = 1'b1;
    end
  end

  always_comb begin
    in_packet_next = in_packet;
    if (start_new) begin
      in_packet_next = ~gram_tlast;
    end else if (continuing) begin
      in_packet_next = ~gram_tlast & (count != 4'd8);
    end
  end

  // Reserved slots: a packet in reception, staged tones and tones in the ring.
  // The count takes each step a cycle late, and the room for the next beat
  // adds the step at the port, to keep the port paths short.
  logic [5:0] reserved_now;
  logic       room_two;
  logic       room_one;
  logic       room_none;
  logic       slot_ok;
  logic       buffer_ok;
  logic [3:0] step;
  logic [3:0] step_q;

  assign step = {start_new, drop_current, drop_new, slot_free};

  always_comb begin
    case (step_q)
      4'b1000:                            reserved_now = reserved + 6'd1;
      4'b0001, 4'b0010, 4'b0100,
      4'b1011, 4'b1101, 4'b1110:          reserved_now = reserved - 6'd1;
      4'b0011, 4'b0101, 4'b0110, 4'b1111: reserved_now = reserved - 6'd2;
      4'b0111:                            reserved_now = reserved - 6'd3;
      default:                            reserved_now = reserved;
    endcase
  end

  assign room_two  = reserved_now <= 6'(SLOTS - 2);
  assign room_one  = reserved_now == 6'(SLOTS - 1);
  assign room_none = reserved_now == 6'(SLOTS);
  assign slot_ok   = room_two | (room_one & (step != 4'b1000)) | (room_none & (step[2:0] != 3'b000) & (step != 4'b1001) & (step != 4'b1010) & (step != 4'b1100));

  assign full_next         = (full | ({1'b0, complete} << write_select)) & ~({1'b0, start_write} << next_read);
  assign write_select_next = write_select ^ complete;
  assign buffer_ok         = complete ? ~(full[~write_select] & ~(start_write & (next_read == ~write_select))) : ~(full[write_select] & ~(start_write & (next_read == write_select)));
  assign new_ok            = enable & image_valid & ~image_pending & slot_ok & buffer_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet    <= 1'b0;
      hunting      <= 1'b1;
      count        <= 4'd0;
      reserved     <= 6'd0;
      step_q       <= 4'd0;
      full         <= 2'b00;
      write_select <= 1'b0;
      gram_ready   <= 1'b0;
      drop_events  <= 2'd0;
    end else begin
      in_packet    <= in_packet_next;
      hunting      <= hunting_next;
      if (start_new) begin
        count <= 4'd1;
      end else if (continuing) begin
        count <= count + 4'd1;
      end
      reserved     <= reserved_now;
      step_q       <= step;
      full         <= full_next;
      write_select <= write_select_next;
      gram_ready   <= in_packet_next | new_ok;
      drop_events  <= {1'b0, drop_current} + {1'b0, drop_new} + {1'b0, stray};
    end
  end

  // ---------------------------------------------------------------------------
  // Beat pipeline: lambda terms, diagonal sums, common shift
  // ---------------------------------------------------------------------------

  logic         beat1_valid;
  logic         beat1_first;
  logic         beat1_complete;
  logic [3:0]   beat1_index;
  logic         beat1_buffer;
  logic [4:0]   beat1_exponent;
  logic [127:0] beat1_data;
  logic [20:0]  lambda_a;
  logic [15:0]  diagonal_a;
  logic         has_a;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat1_valid <= 1'b0;
    end else begin
      beat1_valid <= start_new | continuing;
    end
  end

  // Loaded every cycle and qualified by beat1_valid, to keep the port's
  // acceptance off a wide enable
  always_ff @(posedge clk) begin
    beat1_first    <= start_new;
    beat1_complete <= complete;
    beat1_index    <= next_index;
    beat1_buffer   <= write_select;
    beat1_data     <= gram_tdata;
    if (start_new) begin
      beat1_exponent <= gram_tuser[4:0];
    end
  end

  // A new image is taken only while no beat can be accepted, since the lambda
  // of a beat is chosen as it is accepted
  assign take_ok = ~in_packet & ~beat1_valid & ~gram_ready;

  // Diagonal A of each beat; beat 8 also holds diagonal 7 in field 3. The
  // lambda is chosen from the beat count as the beat is accepted.
  logic [3:0]  next_index;
  logic [20:0] count_lambda;
  logic [1:0]  count_field;
  logic        count_has_a;
  logic [1:0]  beat1_field;

  assign next_index = start_new ? 4'd0 : count;

  always_comb begin
    count_has_a  = 1'b1;
    count_lambda = lambdas[0*21 +: 21];
    count_field  = 2'd0;
    case (count)
      4'd2: begin
        count_lambda = lambdas[1*21 +: 21];
        count_field  = 2'd0;
      end
      4'd3: begin
        count_lambda = lambdas[2*21 +: 21];
        count_field  = 2'd3;
      end
      4'd5: begin
        count_lambda = lambdas[3*21 +: 21];
        count_field  = 2'd1;
      end
      4'd6: begin
        count_lambda = lambdas[4*21 +: 21];
        count_field  = 2'd2;
      end
      4'd7: begin
        count_lambda = lambdas[5*21 +: 21];
        count_field  = 2'd2;
      end
      4'd8: begin
        count_lambda = lambdas[6*21 +: 21];
        count_field  = 2'd1;
      end
      default: count_has_a = 1'b0;
    endcase
  end

  logic [20:0] beat1_lambda;
  logic        beat1_has_a;

  always_ff @(posedge clk) begin
    beat1_lambda <= count_lambda;
    beat1_field  <= count_field;
    beat1_has_a  <= count_has_a;
  end

  // The first beat of a packet always holds diagonal 0
  assign lambda_a   = beat1_first ? lambdas[0*21 +: 21] : beat1_lambda;
  assign has_a      = beat1_first | beat1_has_a;
  assign diagonal_a = beat1_first ? beat1_data[15:0] : beat1_data[32*beat1_field +: 16];

  logic         beat2_valid;
  logic         beat2_first;
  logic         beat2_complete;
  logic         beat2_last;
  logic [1:0]   beat2_chunk;
  logic         beat2_has_a;
  logic         beat2_buffer;
  logic [4:0]   beat2_exponent;
  logic [127:0] beat2_data;
  logic [47:0]  term_a;
  logic [47:0]  term_b;
  logic [15:0]  beat2_diagonal_a;
  logic [15:0]  beat2_diagonal_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat2_valid <= 1'b0;
    end else begin
      beat2_valid <= beat1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat1_valid) begin
      beat2_first      <= beat1_first;
      beat2_complete   <= beat1_complete;
      beat2_last       <= beat1_index == 4'd8;
      beat2_chunk      <= (beat1_index < 4'd3) ? 2'd0 : (beat1_index < 4'd6) ? 2'd1 : 2'd2;
      beat2_has_a      <= has_a;
      beat2_buffer     <= beat1_buffer;
      beat2_exponent   <= beat1_exponent;
      beat2_data       <= beat1_data;
      term_a           <= lambda_term(lambda_a, beat1_exponent);
      term_b           <= lambda_term(lambdas[7*21 +: 21], beat1_exponent);
      beat2_diagonal_a <= diagonal_a;
      beat2_diagonal_b <= beat1_data[3*32 +: 16];
    end
  end

  // Regularized diagonals and the OR of their magnitudes
  logic [48:0] sum_a;
  logic [48:0] sum_b;
  logic [47:0] magnitude;
  logic [47:0] magnitude_next;

  assign sum_a = {{33{beat2_diagonal_a[15]}}, beat2_diagonal_a} + {1'b0, term_a};
  assign sum_b = {{33{beat2_diagonal_b[15]}}, beat2_diagonal_b} + {1'b0, term_b};

  // Magnitudes are ORed a stage later, off the adders' path
  logic        beat3_valid;
  logic        beat3_first;
  logic [47:0] magnitude_a;
  logic [47:0] magnitude_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat3_valid <= 1'b0;
    end else begin
      beat3_valid <= beat2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat2_valid) begin
      beat3_first <= beat2_first;
      magnitude_a <= beat2_has_a ? sum_a[47:0] ^ {48{sum_a[48]}} : 48'd0;
      magnitude_b <= beat2_last ? sum_b[47:0] ^ {48{sum_b[48]}} : 48'd0;
    end
  end

  assign magnitude_next = (beat3_first ? 48'd0 : magnitude) | magnitude_a | magnitude_b;

  always_ff @(posedge clk) begin
    if (beat3_valid) begin
      magnitude <= magnitude_next;
    end
  end

  // Common shift and tone exponent of a complete tone
  logic       beat3_complete;
  logic       beat3_buffer;
  logic [4:0] beat3_exponent;
  logic       beat4_complete;
  logic       beat4_buffer;
  logic [4:0] beat4_exponent;
  logic [5:0] length;
  logic [5:0] common;
  logic [1:0] shift_valid;
  logic [5:0] buffer_shift [2];
  logic [6:0] buffer_exponent [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat3_complete <= 1'b0;
      beat4_complete <= 1'b0;
    end else begin
      beat3_complete <= beat2_valid & beat2_complete;
      beat4_complete <= beat3_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (beat2_valid) begin
      beat3_buffer   <= beat2_buffer;
      beat3_exponent <= beat2_exponent;
    end
    beat4_buffer   <= beat3_buffer;
    beat4_exponent <= beat3_exponent;
  end

  assign length = bit_length(magnitude);
  assign common = (length > 6'd15) ? length - 6'd15 : 6'd0;

  always_ff @(posedge clk) begin
    if (beat4_complete) begin
      buffer_shift[beat4_buffer]    <= common;
      buffer_exponent[beat4_buffer] <= {2'b00, beat4_exponent} + {1'b0, common};
    end
  end

  // ---------------------------------------------------------------------------
  // Staging: two buffers of three shift chains, three beats each
  // ---------------------------------------------------------------------------

  // A buffer takes the next packet once its write-out has begun: each chain is
  // emptied before the new packet's beats reach it.
  logic         write_active;
  logic [3:0]   write_position;
  logic [1:0]   write_chunk;
  logic [176:0] chunk_head [2][3];
  logic [48:0]  diagonal_b [2];

  assign write_chunk = (write_position < 4'd3) ? 2'd0 : (write_position < 4'd6) ? 2'd1 : 2'd2;

  for (genvar b = 0; b < 2; b++) begin : g_staging
    for (genvar c = 0; c < 3; c++) begin : g_chunk
      logic         shift_enable;
      logic         chunk_clock;
      logic [176:0] stage [3];

      assign shift_enable = (beat2_valid & (beat2_buffer == 1'(b)) & (beat2_chunk == 2'(c))) | (write_active & (read_select == 1'(b)) & (write_chunk == 2'(c)));

      minv_clock_gate u_gate (
        .clk         (clk),
        .enable      (shift_enable),
        .test_enable (test_mode),
        .gated_clk   (chunk_clock)
      );

      always_ff @(posedge chunk_clock) begin
        stage[0] <= stage[1];
        stage[1] <= stage[2];
        stage[2] <= {sum_a, beat2_data};
      end

      assign chunk_head[b][c] = stage[0];
    end

    logic [48:0] last_diagonal;

    always_ff @(posedge clk) begin
      if (beat2_valid && beat2_last && beat2_buffer == 1'(b)) begin
        last_diagonal <= sum_b;
      end
    end

    assign diagonal_b[b] = last_diagonal;
  end

  // ---------------------------------------------------------------------------
  // Write-out: one position per cycle, rounded in two stages
  // ---------------------------------------------------------------------------

  logic [176:0] head;

  assign release_buffer = write_active & (write_position == 4'd8);
  assign next_read      = read_select ^ release_buffer;
  assign start_write    = full[next_read] & shift_valid[next_read] & (~write_active | release_buffer);
  assign head           = chunk_head[read_select][write_chunk];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active   <= 1'b0;
      write_position <= 4'd0;
      read_select    <= 1'b0;
      shift_valid    <= 2'b00;
    end else begin
      if (start_write) begin
        write_active   <= 1'b1;
        write_position <= 4'd0;
      end else if (release_buffer) begin
        write_active <= 1'b0;
      end else if (write_active) begin
        write_position <= write_position + 4'd1;
      end
      if (release_buffer) begin
        read_select <= ~read_select;
      end
      for (int b = 0; b < 2; b++) begin
        if (beat4_complete && beat4_buffer == 1'(b)) begin
          shift_valid[b] <= 1'b1;
        end else if (start_write && next_read == 1'(b)) begin
          shift_valid[b] <= 1'b0;
        end
      end
    end
  end

  // Stage 1: off-diagonal rounding and diagonal bias
  logic         round1_valid;
  logic [3:0]   round1_position;
  logic [5:0]   round1_shift;
  logic [6:0]   round1_exponent;
  logic [127:0] round1_data;
  logic [49:0]  round1_sum_a;
  logic [49:0]  round1_sum_b;
  logic [5:0]   head_shift;
  logic [127:0] head_rounded;

  logic [6:0]   head_exponent;

  always_ff @(posedge clk) begin
    if (start_write) begin
      head_shift    <= buffer_shift[next_read];
      head_exponent <= buffer_exponent[next_read];
    end
  end

  for (genvar f = 0; f < 8; f++) begin : g_round
    assign head_rounded[16*f +: 16] = round16(head[16*f +: 16], head_shift);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round1_valid <= 1'b0;
    end else begin
      round1_valid <= write_active;
    end
  end

  always_ff @(posedge clk) begin
    if (write_active) begin
      round1_position <= write_position;
      round1_shift    <= head_shift;
      round1_exponent <= head_exponent;
      round1_data     <= head_rounded;
      round1_sum_a    <= {head[176], head[176:128]} + diagonal_bias(head[176:128], head_shift);
      round1_sum_b    <= {diagonal_b[read_select][48], diagonal_b[read_select]} + diagonal_bias(diagonal_b[read_select], head_shift);
    end
  end

  // Stage 2: diagonal shift and clamp; the diagonal's imaginary half holds the tone exponent
  logic         round2_valid;
  logic [3:0]   round2_position;
  logic [127:0] round2_data;
  logic [127:0] position_value;
  logic [31:0]  diagonal_a_entry;
  logic [31:0]  diagonal_b_entry;

  assign diagonal_a_entry = {9'd0, round1_exponent, diagonal_clamp(round1_sum_a, round1_shift)};
  assign diagonal_b_entry = {9'd0, round1_exponent, diagonal_clamp(round1_sum_b, round1_shift)};

  always_comb begin
    position_value = round1_data;
    case (round1_position)
      4'd0:    position_value[0*32 +: 32] = diagonal_a_entry;
      4'd2:    position_value[0*32 +: 32] = diagonal_a_entry;
      4'd3:    position_value[3*32 +: 32] = diagonal_a_entry;
      4'd5:    position_value[1*32 +: 32] = diagonal_a_entry;
      4'd6:    position_value[2*32 +: 32] = diagonal_a_entry;
      4'd7:    position_value[2*32 +: 32] = diagonal_a_entry;
      4'd8: begin
        position_value[1*32 +: 32] = diagonal_a_entry;
        position_value[3*32 +: 32] = diagonal_b_entry;
      end
      default: position_value = round1_data;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round2_valid <= 1'b0;
    end else begin
      round2_valid <= round1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (round1_valid) begin
      round2_position <= round1_position;
      round2_data     <= position_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Word assembly and bank requests
  // ---------------------------------------------------------------------------

  // Slot s starts at half-word 9s; even slots end and odd slots start in a shared word
  logic [8:0]   half_word;
  logic         odd_slot;
  logic [7:0]   base_word;
  logic [127:0] low_position;
  logic [127:0] last_position;
  logic [127:0] shared_high;
  logic [2:0]   shared_read;
  logic         position_odd;

  assign odd_slot     = half_word[0];
  assign base_word    = half_word[8:1];
  assign position_odd = round2_position[0];

  always_comb begin
    bank_request    = 1'b0;
    bank_write      = 1'b0;
    bank_address    = base_word + {5'd0, round2_position[3:1]};
    bank_write_data = '0;
    for (int b = 0; b < 4; b++) begin
      bank_write_data[64*b +: 64] = {round2_data[32*b +: 32], low_position[32*b +: 32]};
    end
    if (round2_valid) begin
      if (!odd_slot) begin
        if (round2_position == 4'd0) begin
          bank_request = 1'b1;
          bank_address = base_word + 8'd4;
        end else if (round2_position == 4'd8) begin
          bank_request = 1'b1;
          bank_write   = 1'b1;
          for (int b = 0; b < 4; b++) begin
            bank_write_data[64*b +: 64] = {shared_high[32*b +: 32], round2_data[32*b +: 32]};
          end
        end else if (position_odd) begin
          bank_request = 1'b1;
          bank_write   = 1'b1;
        end
      end else begin
        if (round2_position == 4'd0) begin
          bank_request = 1'b1;
          bank_write   = 1'b1;
          for (int b = 0; b < 4; b++) begin
            bank_write_data[64*b +: 64] = {round2_data[32*b +: 32], last_position[32*b +: 32]};
          end
        end else if (!position_odd) begin
          bank_request = 1'b1;
          bank_write   = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_word    <= 9'd0;
      shared_read  <= 3'd0;
      tone_written <= 1'b0;
    end else begin
      shared_read  <= {shared_read[1:0], round2_valid & ~odd_slot & (round2_position == 4'd0)};
      tone_written <= round2_valid & (round2_position == 4'd8);
      if (round2_valid && round2_position == 4'd8) begin
        half_word <= (half_word == 9'(9 * (SLOTS - 1))) ? 9'd0 : half_word + 9'd9;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (round2_valid) begin
      low_position <= round2_data;
    end
    if (round2_valid && round2_position == 4'd8) begin
      last_position <= round2_data;
    end
    if (shared_read[2]) begin
      for (int b = 0; b < 4; b++) begin
        shared_high[32*b +: 32] <= bank_read_data[64*b+32 +: 32];
      end
    end
  end

endmodule
