// ============================================================================
// minv_status_crossing.sv : counter increments from core to registers
// ============================================================================

module minv_status_crossing (
  // Core side
  input  logic       clk,
  input  logic       core_cross_rst_n,
  input  logic       core_pivot_event,
  input  logic [1:0] core_drop_events,

  // Register side
  input  logic       reg_clk,
  input  logic       reg_cross_rst_n,
  output logic       reg_update,
  output logic [7:0] reg_pivot_increment,
  output logic [7:0] reg_drop_increment
);

  logic [7:0] pivot_pending;
  logic [7:0] drop_pending;
  logic [8:0] pivot_sum;
  logic [8:0] drop_sum;
  logic [7:0] pivot_next;
  logic [7:0] drop_next;
  logic       request;
  logic       request_seen;
  logic       acknowledge;
  logic       acknowledge_seen;
  logic [7:0] held_pivot;
  logic [7:0] held_drop;
  logic       start;
  logic [2:0] event_delay [5];

  // Events wait five cycles, so those seen while a reset pin is still being
  // synchronized are cleared by the crossing reset before they are counted.
  always_ff @(posedge clk) begin
    if (!core_cross_rst_n) begin
      for (int i = 0; i < 5; i++) begin
        event_delay[i] <= 3'd0;
      end
    end else begin
      event_delay[0] <= {core_pivot_event, core_drop_events};
      for (int i = 1; i < 5; i++) begin
        event_delay[i] <= event_delay[i-1];
      end
    end
  end

  // Saturating accumulators
  assign start      = (pivot_pending != 8'd0 || drop_pending != 8'd0) & ~request & ~acknowledge_seen;
  assign pivot_sum  = (start ? 9'd0 : {1'b0, pivot_pending}) + {8'd0, event_delay[4][2]};
  assign drop_sum   = (start ? 9'd0 : {1'b0, drop_pending}) + {7'd0, event_delay[4][1:0]};
  assign pivot_next = pivot_sum[8] ? 8'hFF : pivot_sum[7:0];
  assign drop_next  = drop_sum[8] ? 8'hFF : drop_sum[7:0];

  always_ff @(posedge clk) begin
    if (!core_cross_rst_n) begin
      pivot_pending <= 8'd0;
      drop_pending  <= 8'd0;
      request       <= 1'b0;
    end else begin
      pivot_pending <= pivot_next;
      drop_pending  <= drop_next;
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  // Held data changes only while the handshake is idle
  always_ff @(posedge clk) begin
    if (start) begin
      held_pivot <= pivot_pending;
      held_drop  <= drop_pending;
    end
  end

  minv_sync u_request_sync (
    .clk      (reg_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Receiver
  assign reg_update          = request_seen & ~acknowledge;
  assign reg_pivot_increment = held_pivot;
  assign reg_drop_increment  = held_drop;

  always_ff @(posedge reg_clk) begin
    if (!reg_cross_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  minv_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

endmodule
