// ============================================================================
// minv_sram_256x64.sv : registered wrapper of one 256 x 64 SRAM
// ============================================================================

module minv_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_pending;
  logic [63:0] macro_data;

  // Request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= request;
    end
  end

  always_ff @(posedge clk) begin
    write_q      <= write;
    address_q    <= address;
    write_data_q <= write_data;
  end

  fakeram_256x64 u_macro (
    .rd_out  (macro_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (clk),
    .ce_in   (enable_q)
  );

  // Read data held until the next read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_data;
    end
  end

endmodule
