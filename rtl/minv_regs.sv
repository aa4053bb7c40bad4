// ============================================================================
// minv_regs.sv : register block in the register clock domain
// ============================================================================

module minv_regs
  import minv_pkg::*;
(
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Configuration image
  output logic         enable,
  output logic [167:0] lambdas,
  output logic         image_changed,

  // Counter increments from the core
  input  logic         status_update,
  input  logic [7:0]   pivot_increment,
  input  logic [7:0]   drop_increment
);

  localparam logic [31:0] ID_VALUE = 32'h4D49_0000 + LANES;

  logic [5:0]  word;
  logic        access;
  logic        waiting;
  logic        write_control;
  logic        write_clear;
  logic        write_lambda;
  logic [20:0] lambda [8];
  logic [15:0] pivot_count;
  logic [15:0] drop_count;
  logic [16:0] pivot_sum;
  logic [16:0] drop_sum;
  logic [31:0] read_value;

  // Access decode
  assign word          = reg_addr[7:2];
  assign access        = reg_req & ~waiting & ~reg_ack;
  assign write_control = access & reg_we & (word == 6'h01);
  assign write_clear   = access & reg_we & (word == 6'h02);
  assign write_lambda  = access & reg_we & (word[5:3] == 3'b001);

  // Acknowledge, then wait for the request to fall
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_ack <= 1'b0;
      waiting <= 1'b0;
    end else begin
      reg_ack <= access;
      if (access) begin
        waiting <= 1'b1;
      end else if (!reg_req) begin
        waiting <= 1'b0;
      end
    end
  end

  // Read data
  always_comb begin
    read_value = 32'd0;
    case (word)
      6'h00:   read_value = ID_VALUE;
      6'h01:   read_value = {31'd0, enable};
      6'h03:   read_value = {16'd0, pivot_count};
      6'h04:   read_value = {16'd0, drop_count};
      default: begin
        if (word[5:3] == 3'b001) begin
          read_value = {11'd0, lambda[word[2:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (access) begin
      reg_rdata <= reg_we ? 32'd0 : read_value;
    end
  end

  // Configuration
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      enable <= 1'b1;
    end else if (write_control) begin
      enable <= reg_wdata[0];
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_lambda
    always_ff @(posedge reg_clk) begin
      if (!reg_rst_n) begin
        lambda[k] <= 21'd0;
      end else if (write_lambda && word[2:0] == k) begin
        lambda[k] <= reg_wdata[20:0];
      end
    end
    assign lambdas[21*k +: 21] = lambda[k];
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      image_changed <= 1'b0;
    end else begin
      image_changed <= write_control | write_lambda;
    end
  end

  // Saturating counters; a clear and an increment in one cycle leave the increment
  assign pivot_sum = {1'b0, write_clear && reg_wdata[0] ? 16'd0 : pivot_count} + {9'd0, status_update ? pivot_increment : 8'd0};
  assign drop_sum  = {1'b0, write_clear && reg_wdata[1] ? 16'd0 : drop_count} + {9'd0, status_update ? drop_increment : 8'd0};

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      pivot_count <= 16'd0;
      drop_count  <= 16'd0;
    end else begin
      pivot_count <= pivot_sum[16] ? 16'hFFFF : pivot_sum[15:0];
      drop_count  <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

endmodule
