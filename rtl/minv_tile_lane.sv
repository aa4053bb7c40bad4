// ============================================================================
// minv_tile_lane.sv : complex multiply-accumulate lane
// ============================================================================

module minv_tile_lane
  import minv_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      in_valid,
  input  lane_tag_t in_tag,
  input  logic      in_subtract,
  input  logic      in_conjugate,
  input  value_t    in_c,
  input  value_t    in_a,
  input  value_t    in_b,
  output logic      out_valid,
  output lane_tag_t out_tag,
  output value_t    out_value
);

  localparam int SUM_BITS = 50;

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic      operand_valid;
  lane_tag_t operand_tag;
  logic      operand_subtract;
  logic      operand_conjugate;
  value_t    operand_c;
  value_t    operand_a;
  value_t    operand_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_tag       <= in_tag;
    operand_subtract  <= in_subtract;
    operand_conjugate <= in_conjugate;
    operand_c         <= in_c;
    operand_a         <= in_a;
    operand_b         <= in_b;
  end

  // ---------------------------------------------------------------------------
  // Partial products and exponent compare
  // ---------------------------------------------------------------------------

  // Each product is split at bit 12 of the b operand: a * b = (a * b_high) << 12 + a * b_low.
  logic signed [11:0] b_re_high;
  logic signed [12:0] b_re_low;
  logic signed [11:0] b_im_high;
  logic signed [12:0] b_im_low;

  assign b_re_high = operand_b.re[23:12];
  assign b_re_low  = {1'b0, operand_b.re[11:0]};
  assign b_im_high = operand_b.im[23:12];
  assign b_im_low  = {1'b0, operand_b.im[11:0]};

  logic signed [35:0] re_re_high_next;
  logic signed [35:0] re_re_low_next;
  logic signed [35:0] im_im_high_next;
  logic signed [35:0] im_im_low_next;
  logic signed [35:0] re_im_high_next;
  logic signed [35:0] re_im_low_next;
  logic signed [35:0] im_re_high_next;
  logic signed [35:0] im_re_low_next;

  assign re_re_high_next = operand_a.re * b_re_high;
  assign re_re_low_next  = operand_a.re * b_re_low;
  assign im_im_high_next = operand_a.im * b_im_high;
  assign im_im_low_next  = operand_a.im * b_im_low;
  assign re_im_high_next = operand_a.re * b_im_high;
  assign re_im_low_next  = operand_a.re * b_im_low;
  assign im_re_high_next = operand_a.im * b_re_high;
  assign im_re_low_next  = operand_a.im * b_re_low;

  // Product exponent against the addend exponent, which sits 24 bits lower
  logic signed [12:0] product_exponent;
  logic signed [12:0] addend_exponent;
  logic signed [13:0] exponent_difference;
  logic               shift_product_next;
  logic signed [12:0] grid_next;
  logic        [5:0]  shift_next;

  assign product_exponent    = 13'(operand_a.exponent) + 13'(operand_b.exponent);
  assign addend_exponent     = 13'(operand_c.exponent) - 13'sd24;
  assign exponent_difference = 14'(product_exponent) - 14'(addend_exponent);
  assign shift_product_next  = exponent_difference[13];
  assign grid_next           = shift_product_next ? addend_exponent : product_exponent;

  always_comb begin
    logic signed [13:0] distance;
    distance = shift_product_next ? -exponent_difference : exponent_difference;
    if (distance > 14'sd63) begin
      shift_next = 6'd63;
    end else begin
      shift_next = distance[5:0];
    end
  end

  // Signs of the four real products: re = t1 - t2, im = t3 + t4, conj flips t2 and t3
  logic negate_re_re;
  logic negate_im_im;
  logic negate_re_im;
  logic negate_im_re;

  assign negate_re_re = operand_subtract;
  assign negate_im_im = operand_subtract ^ ~operand_conjugate;
  assign negate_re_im = operand_subtract ^ operand_conjugate;
  assign negate_im_re = operand_subtract;

  logic               product_valid;
  lane_tag_t          product_tag;
  logic signed [35:0] re_re_high;
  logic signed [35:0] re_re_low;
  logic signed [35:0] im_im_high;
  logic signed [35:0] im_im_low;
  logic signed [35:0] re_im_high;
  logic signed [35:0] re_im_low;
  logic signed [35:0] im_re_high;
  logic signed [35:0] im_re_low;
  logic [3:0]         product_negate;
  logic signed [23:0] product_c_re;
  logic signed [23:0] product_c_im;
  logic               product_shift_product;
  logic signed [12:0] product_grid;
  logic [5:0]         product_shift;
  logic               product_clamp;
  logic               product_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_tag           <= operand_tag;
    re_re_high            <= re_re_high_next;
    re_re_low             <= re_re_low_next;
    im_im_high            <= im_im_high_next;
    im_im_low             <= im_im_low_next;
    re_im_high            <= re_im_high_next;
    re_im_low             <= re_im_low_next;
    im_re_high            <= im_re_high_next;
    im_re_low             <= im_re_low_next;
    product_negate        <= {negate_im_re, negate_re_im, negate_im_im, negate_re_re};
    product_c_re          <= operand_c.re;
    product_c_im          <= operand_c.im;
    product_shift_product <= shift_product_next;
    product_grid          <= grid_next;
    product_shift         <= shift_next;
    product_clamp         <= operand_a.clamp | operand_b.clamp | operand_c.clamp;
    product_sat           <= operand_a.sat | operand_b.sat | operand_c.sat;
  end

  // ---------------------------------------------------------------------------
  // Product sums
  // ---------------------------------------------------------------------------

  // A negated term is added inverted, and its +1 goes into a small correction.
  function automatic logic signed [SUM_BITS-1:0] term(input logic signed [35:0] high,
                                                      input logic signed [35:0] low,
                                                      input logic               negate);
    logic signed [SUM_BITS-1:0] value;
    value = (SUM_BITS'(high) <<< 12) + SUM_BITS'(low);
    return negate ? ~value : value;
  endfunction

  logic signed [SUM_BITS-1:0] sum_re_next;
  logic signed [SUM_BITS-1:0] sum_im_next;

  assign sum_re_next = term(re_re_high, re_re_low, product_negate[0])
                     + term(im_im_high, im_im_low, product_negate[1])
                     + SUM_BITS'(product_negate[0]) + SUM_BITS'(product_negate[1]);
  assign sum_im_next = term(re_im_high, re_im_low, product_negate[2])
                     + term(im_re_high, im_re_low, product_negate[3])
                     + SUM_BITS'(product_negate[2]) + SUM_BITS'(product_negate[3]);

  logic                       summed_valid;
  lane_tag_t                  summed_tag;
  logic signed [SUM_BITS-1:0] summed_re;
  logic signed [SUM_BITS-1:0] summed_im;
  logic signed [23:0]         summed_c_re;
  logic signed [23:0]         summed_c_im;
  logic                       summed_shift_product;
  logic signed [12:0]         summed_grid;
  logic [5:0]                 summed_shift;
  logic                       summed_clamp;
  logic                       summed_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summed_valid <= 1'b0;
    end else begin
      summed_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    summed_tag           <= product_tag;
    summed_re            <= sum_re_next;
    summed_im            <= sum_im_next;
    summed_c_re          <= product_c_re;
    summed_c_im          <= product_c_im;
    summed_shift_product <= product_shift_product;
    summed_grid          <= product_grid;
    summed_shift         <= product_shift;
    summed_clamp         <= product_clamp;
    summed_sat           <= product_sat;
  end

  // ---------------------------------------------------------------------------
  // Alignment and addition
  // ---------------------------------------------------------------------------

  // Only the operand with the lower exponent is shifted, so one shifter serves both.
  logic signed [SUM_BITS-1:0] addend_re;
  logic signed [SUM_BITS-1:0] addend_im;
  logic signed [SUM_BITS-1:0] shifted_re;
  logic signed [SUM_BITS-1:0] shifted_im;
  logic signed [SUM_BITS-1:0] kept_re;
  logic signed [SUM_BITS-1:0] kept_im;
  logic signed [SUM_BITS-1:0] aligned_re_next;
  logic signed [SUM_BITS-1:0] aligned_im_next;

  assign addend_re       = SUM_BITS'(summed_c_re) <<< 24;
  assign addend_im       = SUM_BITS'(summed_c_im) <<< 24;
  assign shifted_re      = (summed_shift_product ? summed_re : addend_re) >>> summed_shift;
  assign shifted_im      = (summed_shift_product ? summed_im : addend_im) >>> summed_shift;
  assign kept_re         = summed_shift_product ? addend_re : summed_re;
  assign kept_im         = summed_shift_product ? addend_im : summed_im;
  assign aligned_re_next = kept_re + shifted_re;
  assign aligned_im_next = kept_im + shifted_im;

  logic                       aligned_valid;
  lane_tag_t                  aligned_tag;
  logic signed [SUM_BITS-1:0] aligned_re;
  logic signed [SUM_BITS-1:0] aligned_im;
  logic signed [12:0]         aligned_grid;
  logic                       aligned_clamp;
  logic                       aligned_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= summed_valid;
    end
  end

  always_ff @(posedge clk) begin
    aligned_tag   <= summed_tag;
    aligned_re    <= aligned_re_next;
    aligned_im    <= aligned_im_next;
    aligned_grid  <= summed_grid;
    aligned_clamp <= summed_clamp;
    aligned_sat   <= summed_sat;
  end

  // ---------------------------------------------------------------------------
  // Leading sign count and normalizing shift
  // ---------------------------------------------------------------------------

  // Bit n of sign_change is set where bit n differs from bit n-1 in either part.
  logic [SUM_BITS-1:1] sign_change;
  logic [5:0]          leading;

  assign sign_change = (aligned_re[SUM_BITS-1:1] ^ aligned_re[SUM_BITS-2:0])
                     | (aligned_im[SUM_BITS-1:1] ^ aligned_im[SUM_BITS-2:0]);

  always_comb begin
    leading = 6'(SUM_BITS - 1);
    for (int n = 1; n < SUM_BITS; n++) begin
      if (sign_change[n]) begin
        leading = 6'(SUM_BITS - 1 - n);
      end
    end
  end

  logic signed [SUM_BITS-1:0] normal_re_next;
  logic signed [SUM_BITS-1:0] normal_im_next;
  logic signed [13:0]         normal_exponent_next;
  logic                       normal_zero_next;

  assign normal_re_next       = aligned_re <<< leading;
  assign normal_im_next       = aligned_im <<< leading;
  assign normal_exponent_next = 14'(aligned_grid) + 14'sd26 - 14'(leading);
  assign normal_zero_next     = (aligned_re == '0) && (aligned_im == '0);

  logic                       normal_valid;
  lane_tag_t                  normal_tag;
  logic signed [SUM_BITS-1:0] normal_re;
  logic signed [SUM_BITS-1:0] normal_im;
  logic signed [13:0]         normal_exponent;
  logic                       normal_zero;
  logic                       normal_clamp;
  logic                       normal_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      normal_valid <= 1'b0;
    end else begin
      normal_valid <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal_tag      <= aligned_tag;
    normal_re       <= normal_re_next;
    normal_im       <= normal_im_next;
    normal_exponent <= normal_exponent_next;
    normal_zero     <= normal_zero_next;
    normal_clamp    <= aligned_clamp;
    normal_sat      <= aligned_sat;
  end

  // ---------------------------------------------------------------------------
  // Rounding, saturation and flush
  // ---------------------------------------------------------------------------

  // Round to nearest with ties away from zero: a negative part rounds up only above the half.
  function automatic logic signed [23:0] round_part(input logic signed [SUM_BITS-1:0] part);
    logic        increment;
    logic [24:0] rounded;
    increment = part[25] & (~part[SUM_BITS-1] | (|part[24:0]));
    rounded   = {part[SUM_BITS-1], part[SUM_BITS-1:26]} + {24'd0, increment};
    if (rounded[24:23] == 2'b01) begin
      return 24'sd8388607;
    end
    return rounded[23:0];
  endfunction

  value_t result_next;

  always_comb begin
    result_next.sat      = normal_sat;
    result_next.clamp    = normal_clamp;
    result_next.re       = round_part(normal_re);
    result_next.im       = round_part(normal_im);
    result_next.exponent = normal_exponent[11:0];
    if (normal_zero || normal_exponent < -14'sd2048) begin
      result_next.re       = '0;
      result_next.im       = '0;
      result_next.exponent = EXP_ZERO;
    end else if (normal_exponent > 14'sd2047) begin
      result_next.exponent = 12'sd2047;
      result_next.sat      = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= normal_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag   <= normal_tag;
    out_value <= result_next;
  end

endmodule
