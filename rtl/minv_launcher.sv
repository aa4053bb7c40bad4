// ============================================================================
// minv_launcher.sv : input ring reads and feed into tile 0
// ============================================================================

module minv_launcher
  import minv_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Ring and credit
  input  logic         tone_written,
  output logic         slot_free,
  input  logic         tone_streamed,

  // Input banks (feeder has priority)
  output logic         bank_request,
  output logic [7:0]   bank_address,
  input  logic         bank_grant,
  input  logic [255:0] bank_read_data,

  // Feed into tile 0
  output logic [63:0]  feed_data,
  output logic         feed_valid
);

  localparam int SLOTS      = 56;
  localparam int STEP       = 2 / LANES;
  localparam int FEED_START = 8;
  localparam int TONE_END   = FEED_START + 36 * STEP + 4;

  function automatic logic [3:0] bit_length15(input logic [14:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (value[i]) begin
        length = 4'(i + 1);
      end
    end
    return length;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame, tone count and output credit
  // ---------------------------------------------------------------------------

  logic [6:0] frame;
  logic [5:0] waiting_tones;
  logic [5:0] credit;
  logic       launch;
  logic       active;
  logic [7:0] tone_cycle;

  assign launch = (frame == 7'd0) & (waiting_tones != 6'd0) & (credit != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame         <= 7'd0;
      waiting_tones <= 6'd0;
      credit        <= 6'(SLOTS);
    end else begin
      frame         <= (frame == 7'(FRAME_CYCLES - 1)) ? 7'd0 : frame + 7'd1;
      waiting_tones <= waiting_tones + {5'd0, tone_written} - {5'd0, launch};
      credit        <= credit + {5'd0, tone_streamed} - {5'd0, launch};
    end
  end

  // ---------------------------------------------------------------------------
  // Position reads: position q is requested at cycle 4 q STEP of the tone
  // ---------------------------------------------------------------------------

  logic [8:0]   half_word;
  logic [3:0]   read_position;
  logic [8:0]   read_half_word;
  logic [2:0]   read_flight;
  logic [2:0]   read_parity;
  logic [2:0]   read_half;
  logic [2:0]   read_last;
  logic [2:0]   read_first;
  logic         issue;
  logic [127:0] position_buffer [2];
  logic [6:0]   tone_exponent;
  logic [127:0] returned;

  assign read_half_word = half_word + {5'd0, read_position};
  assign bank_address   = read_half_word[8:1];
  assign issue          = bank_request & bank_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active        <= 1'b0;
      tone_cycle    <= 8'd0;
      bank_request  <= 1'b0;
      read_position <= 4'd0;
      read_flight   <= 3'd0;
      half_word     <= 9'd0;
      slot_free     <= 1'b0;
    end else begin
      if (launch) begin
        active     <= 1'b1;
        tone_cycle <= 8'd0;
      end else if (active) begin
        tone_cycle <= tone_cycle + 8'd1;
        if (tone_cycle == 8'(TONE_END)) begin
          active <= 1'b0;
        end
      end

      if (launch) begin
        bank_request  <= 1'b1;
        read_position <= 4'd0;
      end else if (issue) begin
        bank_request  <= 1'b0;
        read_position <= read_position + 4'd1;
      end else if (active && read_position <= 4'd8 && tone_cycle + 8'd1 >= 8'(4 * STEP) * {4'd0, read_position}) begin
        bank_request <= 1'b1;
      end

      read_flight <= {read_flight[1:0], issue};
      slot_free   <= read_flight[2] & read_last[2];
      if (read_flight[2] && read_last[2]) begin
        half_word <= (half_word == 9'(9 * (SLOTS - 1))) ? 9'd0 : half_word + 9'd9;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_parity <= {read_parity[1:0], read_position[0]};
    read_half   <= {read_half[1:0], read_half_word[0]};
    read_last   <= {read_last[1:0], read_position == 4'd8};
    read_first  <= {read_first[1:0], read_position == 4'd0};
  end

  // Capture the returned position; bank b holds entry 4q + b
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      returned[32*b +: 32] = read_half[2] ? bank_read_data[64*b+32 +: 32] : bank_read_data[64*b +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (read_flight[2]) begin
      position_buffer[read_parity[2]] <= returned;
    end
    if (read_flight[2] && read_first[2]) begin
      tone_exponent <= returned[22:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Entry selection and conversion to chain values
  // ---------------------------------------------------------------------------

  logic [5:0]  entry;
  logic        entry_go;
  logic        diagonal;
  logic [31:0] selected;
  logic        select_valid;
  logic [15:0] select_re;
  logic [15:0] select_im;
  logic [3:0]  select_length;
  logic        select_zero;
  logic [14:0] magnitude;

  assign entry_go = active & (tone_cycle >= 8'(FEED_START)) & (entry != 6'd36) & ((STEP == 1) | ~tone_cycle[0]);
  assign selected = position_buffer[entry[2]][32*entry[1:0] +: 32];

  always_comb begin
    case (entry)
      6'd0, 6'd8, 6'd15, 6'd21, 6'd26, 6'd30, 6'd33, 6'd35: diagonal = 1'b1;
      default:                                              diagonal = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry        <= 6'd0;
      select_valid <= 1'b0;
    end else begin
      if (launch) begin
        entry <= 6'd0;
      end else if (entry_go) begin
        entry <= entry + 6'd1;
      end
      select_valid <= entry_go;
    end
  end

  assign magnitude = (selected[14:0] ^ {15{selected[15]}}) | (diagonal ? 15'd0 : (selected[30:16] ^ {15{selected[31]}}));

  always_ff @(posedge clk) begin
    if (entry_go) begin
      select_re     <= selected[15:0];
      select_im     <= diagonal ? 16'd0 : selected[31:16];
      select_length <= bit_length15(magnitude);
      select_zero   <= (selected[15:0] == 16'd0) & (diagonal | (selected[31:16] == 16'd0));
    end
  end

  // Zero is the value with both parts 0 at the smallest exponent
  logic [4:0]  left;
  logic [23:0] value_re;
  logic [23:0] value_im;
  logic [11:0] value_exponent;

  assign left           = 5'd23 - {1'b0, select_length};
  assign value_re       = {{8{select_re[15]}}, select_re} << left;
  assign value_im       = {{8{select_im[15]}}, select_im} << left;
  assign value_exponent = {5'd0, tone_exponent} + {8'd0, select_length} - 12'd23;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      if (select_zero) begin
        feed_data <= {KIND_MATRIX, 1'b0, 1'b0, EXP_ZERO, 24'd0, 24'd0};
      end else begin
        feed_data <= {KIND_MATRIX, 1'b0, 1'b0, value_exponent, value_im, value_re};
      end
    end
  end

endmodule
