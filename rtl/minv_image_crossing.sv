// ============================================================================
// minv_image_crossing.sv : configuration image from registers to core
// ============================================================================

module minv_image_crossing #(
  parameter int WIDTH = 169
) (
  // Register side
  input  logic             reg_clk,
  input  logic             reg_cross_rst_n,
  input  logic [WIDTH-1:0] reg_image,
  input  logic             reg_changed,

  // Core side
  input  logic             clk,
  input  logic             core_cross_rst_n,
  input  logic             core_take_ok,
  output logic [WIDTH-1:0] core_image,
  output logic             core_image_valid,
  output logic             core_image_pending
);

  logic             dirty;
  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held_image;
  logic             start;
  logic             take;

  // Sender
  assign start = dirty & ~request & ~acknowledge_seen;

  // A crossing reset marks the image dirty, so the whole image is sent again
  always_ff @(posedge reg_clk) begin
    if (!reg_cross_rst_n) begin
      dirty   <= 1'b1;
      request <= 1'b0;
    end else begin
      if (start) begin
        dirty <= reg_changed;
      end else if (reg_changed) begin
        dirty <= 1'b1;
      end
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

  // Held data changes only while the handshake is idle
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_image <= reg_image;
    end
  end

  minv_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Receiver
  assign take = request_seen & ~acknowledge & core_take_ok;

  always_ff @(posedge clk) begin
    if (!core_cross_rst_n) begin
      acknowledge      <= 1'b0;
      core_image_valid <= 1'b0;
    end else begin
      if (take) begin
        acknowledge      <= 1'b1;
        core_image_valid <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      core_image <= held_image;
    end
  end

  assign core_image_pending = request_seen & ~acknowledge;

  minv_sync u_acknowledge_sync (
    .clk      (reg_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

endmodule
