// ============================================================================
// minv_streamer.sv : output ring reads onto the inverse stream
// ============================================================================

module minv_streamer (
  input  logic         clk,
  input  logic         rst_n,

  // Output ring
  input  logic         tone_collected,
  output logic         tone_streamed,

  // Output banks (collector has priority)
  output logic         bank_request,
  output logic [7:0]   bank_address,
  input  logic         bank_grant,
  input  logic [255:0] bank_read_data,

  // Inverse stream
  output logic [127:0] inv_tdata,
  output logic [10:0]  inv_tuser,
  output logic         inv_tlast,
  output logic         out_valid,
  input  logic         inv_tready
);

  localparam int SLOTS = 56;

  // ---------------------------------------------------------------------------
  // Position reads
  // ---------------------------------------------------------------------------

  logic [5:0] stored_tones;
  logic       active;
  logic [3:0] read_position;
  logic [8:0] half_word;
  logic [8:0] read_half_word;
  logic [2:0] flight;
  logic [1:0] flight_count;
  logic [1:0] queue_count;
  logic [3:0] flight_position [3];
  logic [2:0] flight_half;
  logic       issue;
  logic       start;

  assign read_half_word = half_word + {5'd0, read_position};
  assign bank_address   = read_half_word[8:1];
  assign flight_count   = {1'b0, flight[0]} + {1'b0, flight[1]} + {1'b0, flight[2]};
  assign bank_request   = active & ({1'b0, queue_count} + {1'b0, flight_count} < 3'd2);
  assign issue          = bank_request & bank_grant;
  assign start          = ~active & (stored_tones != 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_tones  <= 6'd0;
      active        <= 1'b0;
      read_position <= 4'd0;
      half_word     <= 9'd0;
      flight        <= 3'd0;
    end else begin
      stored_tones <= stored_tones + {5'd0, tone_collected} - {5'd0, start};
      if (start) begin
        active        <= 1'b1;
        read_position <= 4'd0;
      end else if (issue) begin
        read_position <= read_position + 4'd1;
        if (read_position == 4'd8) begin
          active    <= 1'b0;
          half_word <= (half_word == 9'(9 * (SLOTS - 1))) ? 9'd0 : half_word + 9'd9;
        end
      end
      flight <= {flight[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    flight_position[0] <= read_position;
    flight_position[1] <= flight_position[0];
    flight_position[2] <= flight_position[1];
    flight_half        <= {flight_half[1:0], read_half_word[0]};
  end

  // ---------------------------------------------------------------------------
  // Returned beats; diagonal imaginary halves carry the tone's tuser
  // ---------------------------------------------------------------------------

  logic [127:0] returned;
  logic [127:0] beat;
  logic [9:0]   tone_user;
  logic [9:0]   beat_user;
  logic [3:0]   returned_position;

  assign returned_position = flight_position[2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      returned[32*b +: 32] = flight_half[2] ? bank_read_data[64*b+32 +: 32] : bank_read_data[64*b +: 32];
    end
    beat = returned;
    case (returned_position)
      4'd0:    beat[0*32+16 +: 16] = 16'd0;
      4'd2:    beat[0*32+16 +: 16] = 16'd0;
      4'd3:    beat[3*32+16 +: 16] = 16'd0;
      4'd5:    beat[1*32+16 +: 16] = 16'd0;
      4'd6:    beat[2*32+16 +: 16] = 16'd0;
      4'd7:    beat[2*32+16 +: 16] = 16'd0;
      4'd8: begin
        beat[1*32+16 +: 16] = 16'd0;
        beat[3*32+16 +: 16] = 16'd0;
      end
      default: beat = returned;
    endcase
  end

  assign beat_user = (returned_position == 4'd0) ? returned[25:16] : tone_user;

  always_ff @(posedge clk) begin
    if (flight[2] && returned_position == 4'd0) begin
      tone_user <= returned[25:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Two-beat queue and output register
  // ---------------------------------------------------------------------------

  logic [139:0] queue [2];
  logic         write_pointer;
  logic         read_pointer;
  logic         load;
  logic         pop;

  assign load = ~out_valid | inv_tready;
  assign pop  = load & (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      queue_count   <= 2'd0;
      out_valid     <= 1'b0;
      tone_streamed <= 1'b0;
    end else begin
      if (flight[2]) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (flight[2] && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !flight[2]) begin
        queue_count <= queue_count - 2'd1;
      end
      if (load) begin
        out_valid <= queue_count != 2'd0;
      end
      tone_streamed <= out_valid & inv_tready & inv_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (flight[2]) begin
      queue[write_pointer] <= {returned_position == 4'd8, returned_position == 4'd0, beat_user, beat};
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      inv_tdata <= queue[read_pointer][127:0];
    end
  end

  // The sideband is reset, since a receiver may read it as control even
  // while inv_tvalid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_tuser <= 11'd0;
      inv_tlast <= 1'b0;
    end else if (pop) begin
      inv_tuser <= queue[read_pointer][138:128];
      inv_tlast <= queue[read_pointer][139];
    end
  end

endmodule
