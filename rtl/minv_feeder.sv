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

  // Shift a diagonal sum and clamp it to 16 bits
  function automatic logic [15:0] diagonal_clamp(input logic [49:0] sum, input logic [5:0] shift);
    logic signed [49:0] shifted;
    logic [15:0]        result;
    shifted = $signed(sum) >>> shift;
    if (shifted > 50'sd32767) begin
      result = 16'h7FFF;
    end else if (shifted < -50'sd32768) begin
      result = 16'h8000;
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
  logic [6:0] reserved_next;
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

  always_comb begin
    in_packet_next = in_packet;
    if (start_new) begin
      in_packet_next = ~gram_tlast;
    end else if (continuing) begin
      in_packet_next = ~gram_tlast & (count != 4'd8);
    end
  end

  // Reserved slots: a packet in reception, staged tones and tones in the ring
  assign reserved_next = {1'b0, reserved} + {6'd0, start_new} - {6'd0, drop_current} - {6'd0, drop_new} - {6'd0, slot_free};

  assign full_next         = (full | ({1'b0, complete} << write_select)) & ~({1'b0, start_write} << next_read);
  assign write_select_next = write_select ^ complete;
  assign new_ok            = enable & image_valid & ~image_pending & (reserved_next < 7'(SLOTS)) & ~full_next[write_select_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet    <= 1'b0;
      count        <= 4'd0;
      reserved     <= 6'd0;
      full         <= 2'b00;
      write_select <= 1'b0;
      gram_ready   <= 1'b0;
      drop_events  <= 2'd0;
    end else begin
      in_packet    <= in_packet_next;
      if (start_new) begin
        count <= 4'd1;
      end else if (continuing) begin
        count <= count + 4'd1;
      end
      reserved     <= reserved_next[5:0];
      full         <= full_next;
      write_select <= write_select_next;
      gram_ready   <= in_packet_next | new_ok;
      drop_events  <= {1'b0, drop_current} + {1'b0, drop_new};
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

  always_ff @(posedge clk) begin
    if (accept) begin
      beat1_first    <= start_new;
      beat1_complete <= complete;
      beat1_index    <= start_new ? 4'd0 : count;
      beat1_buffer   <= write_select;
      beat1_data     <= gram_tdata;
    end
    if (start_new) begin
      beat1_exponent <= gram_tuser[4:0];
    end
  end

  assign take_ok = ~in_packet & ~beat1_valid;

  // Diagonal A of each beat; beat 8 also holds diagonal 7 in field 3
  always_comb begin
    has_a      = 1'b1;
    lambda_a   = lambdas[20:0];
    diagonal_a = beat1_data[15:0];
    case (beat1_index)
      4'd0: begin
        lambda_a   = lambdas[0*21 +: 21];
        diagonal_a = beat1_data[0*32 +: 16];
      end
      4'd2: begin
        lambda_a   = lambdas[1*21 +: 21];
        diagonal_a = beat1_data[0*32 +: 16];
      end
      4'd3: begin
        lambda_a   = lambdas[2*21 +: 21];
        diagonal_a = beat1_data[3*32 +: 16];
      end
      4'd5: begin
        lambda_a   = lambdas[3*21 +: 21];
        diagonal_a = beat1_data[1*32 +: 16];
      end
      4'd6: begin
        lambda_a   = lambdas[4*21 +: 21];
        diagonal_a = beat1_data[2*32 +: 16];
      end
      4'd7: begin
        lambda_a   = lambdas[5*21 +: 21];
        diagonal_a = beat1_data[2*32 +: 16];
      end
      4'd8: begin
        lambda_a   = lambdas[6*21 +: 21];
        diagonal_a = beat1_data[1*32 +: 16];
      end
      default: has_a = 1'b0;
    endcase
  end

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

  always_comb begin
    magnitude_next = beat2_first ? 48'd0 : magnitude;
    if (beat2_has_a) begin
      magnitude_next = magnitude_next | (sum_a[47:0] ^ {48{sum_a[48]}});
    end
    if (beat2_last) begin
      magnitude_next = magnitude_next | (sum_b[47:0] ^ {48{sum_b[48]}});
    end
  end

  always_ff @(posedge clk) begin
    if (beat2_valid) begin
      magnitude <= magnitude_next;
    end
  end

  // Common shift and tone exponent of a complete tone
  logic       beat3_complete;
  logic       beat3_buffer;
  logic [4:0] beat3_exponent;
  logic [5:0] length;
  logic [5:0] common;
  logic [1:0] shift_valid;
  logic [5:0] buffer_shift [2];
  logic [6:0] buffer_exponent [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat3_complete <= 1'b0;
    end else begin
      beat3_complete <= beat2_valid & beat2_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (beat2_valid) begin
      beat3_buffer   <= beat2_buffer;
      beat3_exponent <= beat2_exponent;
    end
  end

  assign length = bit_length(magnitude);
  assign common = (length > 6'd15) ? length - 6'd15 : 6'd0;

  always_ff @(posedge clk) begin
    if (beat3_complete) begin
      buffer_shift[beat3_buffer]    <= common;
      buffer_exponent[beat3_buffer] <= {2'b00, beat3_exponent} + {1'b0, common};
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
        if (beat3_complete && beat3_buffer == 1'(b)) begin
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

  assign head_shift = buffer_shift[read_select];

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
      round1_exponent <= buffer_exponent[read_select];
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
