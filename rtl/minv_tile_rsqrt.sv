// ============================================================================
// minv_tile_rsqrt.sv : reciprocal square root of the pivot
// ============================================================================

module minv_tile_rsqrt
  import minv_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  input  logic   in_valid,
  input  value_t in_value,
  output logic   out_valid,
  output value_t out_value
);

  // ---------------------------------------------------------------------------
  // Seed table
  // ---------------------------------------------------------------------------

  // Entry {q odd, m[21:15]} holds round(2^11 / sqrt(F)) at the middle of its interval of F.
  localparam logic [11:0] RSQRT_SEED [256] = '{
    12'd2044, 12'd2036, 12'd2028, 12'd2021, 12'd2013, 12'd2005, 12'd1998, 12'd1991,
    12'd1983, 12'd1976, 12'd1969, 12'd1962, 12'd1955, 12'd1948, 12'd1941, 12'd1934,
    12'd1928, 12'd1921, 12'd1914, 12'd1908, 12'd1901, 12'd1895, 12'd1889, 12'd1882,
    12'd1876, 12'd1870, 12'd1864, 12'd1858, 12'd1852, 12'd1846, 12'd1840, 12'd1835,
    12'd1829, 12'd1823, 12'd1818, 12'd1812, 12'd1807, 12'd1801, 12'd1796, 12'd1790,
    12'd1785, 12'd1780, 12'd1774, 12'd1769, 12'd1764, 12'd1759, 12'd1754, 12'd1749,
    12'd1744, 12'd1739, 12'd1734, 12'd1729, 12'd1725, 12'd1720, 12'd1715, 12'd1710,
    12'd1706, 12'd1701, 12'd1697, 12'd1692, 12'd1688, 12'd1683, 12'd1679, 12'd1674,
    12'd1670, 12'd1666, 12'd1661, 12'd1657, 12'd1653, 12'd1649, 12'd1645, 12'd1640,
    12'd1636, 12'd1632, 12'd1628, 12'd1624, 12'd1620, 12'd1616, 12'd1612, 12'd1609,
    12'd1605, 12'd1601, 12'd1597, 12'd1593, 12'd1589, 12'd1586, 12'd1582, 12'd1578,
    12'd1575, 12'd1571, 12'd1568, 12'd1564, 12'd1560, 12'd1557, 12'd1553, 12'd1550,
    12'd1546, 12'd1543, 12'd1540, 12'd1536, 12'd1533, 12'd1529, 12'd1526, 12'd1523,
    12'd1520, 12'd1516, 12'd1513, 12'd1510, 12'd1507, 12'd1503, 12'd1500, 12'd1497,
    12'd1494, 12'd1491, 12'd1488, 12'd1485, 12'd1482, 12'd1479, 12'd1476, 12'd1473,
    12'd1470, 12'd1467, 12'd1464, 12'd1461, 12'd1458, 12'd1455, 12'd1452, 12'd1450,
    12'd1445, 12'd1440, 12'd1434, 12'd1429, 12'd1423, 12'd1418, 12'd1413, 12'd1408,
    12'd1402, 12'd1397, 12'd1392, 12'd1387, 12'd1382, 12'd1377, 12'd1373, 12'd1368,
    12'd1363, 12'd1358, 12'd1354, 12'd1349, 12'd1344, 12'd1340, 12'd1336, 12'd1331,
    12'd1327, 12'd1322, 12'd1318, 12'd1314, 12'd1310, 12'd1306, 12'd1301, 12'd1297,
    12'd1293, 12'd1289, 12'd1285, 12'd1281, 12'd1277, 12'd1274, 12'd1270, 12'd1266,
    12'd1262, 12'd1258, 12'd1255, 12'd1251, 12'd1247, 12'd1244, 12'd1240, 12'd1237,
    12'd1233, 12'd1230, 12'd1226, 12'd1223, 12'd1219, 12'd1216, 12'd1213, 12'd1209,
    12'd1206, 12'd1203, 12'd1200, 12'd1197, 12'd1193, 12'd1190, 12'd1187, 12'd1184,
    12'd1181, 12'd1178, 12'd1175, 12'd1172, 12'd1169, 12'd1166, 12'd1163, 12'd1160,
    12'd1157, 12'd1154, 12'd1151, 12'd1149, 12'd1146, 12'd1143, 12'd1140, 12'd1137,
    12'd1135, 12'd1132, 12'd1129, 12'd1127, 12'd1124, 12'd1121, 12'd1119, 12'd1116,
    12'd1114, 12'd1111, 12'd1108, 12'd1106, 12'd1103, 12'd1101, 12'd1098, 12'd1096,
    12'd1093, 12'd1091, 12'd1089, 12'd1086, 12'd1084, 12'd1082, 12'd1079, 12'd1077,
    12'd1075, 12'd1072, 12'd1070, 12'd1068, 12'd1065, 12'd1063, 12'd1061, 12'd1059,
    12'd1056, 12'd1054, 12'd1052, 12'd1050, 12'd1048, 12'd1046, 12'd1044, 12'd1041,
    12'd1039, 12'd1037, 12'd1035, 12'd1033, 12'd1031, 12'd1029, 12'd1027, 12'd1025
  };

  // ---------------------------------------------------------------------------
  // Pivot clamp and seed lookup
  // ---------------------------------------------------------------------------

  logic               nonpositive;
  logic [22:0]        mantissa;
  logic signed [11:0] exponent;
  logic signed [12:0] scale;
  logic [7:0]         index;

  assign nonpositive = in_value.re[23] | (in_value.re == '0);
  assign mantissa    = nonpositive ? 23'h400000 : in_value.re[22:0];
  assign exponent    = nonpositive ? EXP_ZERO : in_value.exponent;
  assign scale       = 13'(exponent) + 13'sd22;
  assign index       = {scale[0], mantissa[21:15]};

  logic               seed_valid;
  logic [11:0]        seed;
  logic [23:0]        seed_mantissa;
  logic signed [11:0] seed_half_scale;
  logic               seed_clamp;
  logic               seed_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= in_valid;
    end
  end

  // An odd scale doubles the mantissa, so half the scale rounds down to an integer.
  always_ff @(posedge clk) begin
    seed            <= RSQRT_SEED[index];
    seed_mantissa   <= scale[0] ? {mantissa, 1'b0} : {1'b0, mantissa};
    seed_half_scale <= scale[12:1];
    seed_clamp      <= in_value.clamp | nonpositive;
    seed_sat        <= in_value.sat;
  end

  // ---------------------------------------------------------------------------
  // Seed squared
  // ---------------------------------------------------------------------------

  logic               square_valid;
  logic [11:0]        square_seed;
  logic [23:0]        square;
  logic [23:0]        square_mantissa;
  logic signed [11:0] square_half_scale;
  logic               square_clamp;
  logic               square_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    square_seed       <= seed;
    square            <= seed * seed;
    square_mantissa   <= seed_mantissa;
    square_half_scale <= seed_half_scale;
    square_clamp      <= seed_clamp;
    square_sat        <= seed_sat;
  end

  // ---------------------------------------------------------------------------
  // Mantissa times seed squared, in three parts
  // ---------------------------------------------------------------------------

  logic               scaled_valid;
  logic [11:0]        scaled_seed;
  logic [31:0]        scaled_high;
  logic [31:0]        scaled_middle;
  logic [31:0]        scaled_low;
  logic signed [11:0] scaled_half_scale;
  logic               scaled_clamp;
  logic               scaled_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    scaled_seed       <= square_seed;
    scaled_high       <= square_mantissa * square[23:16];
    scaled_middle     <= square_mantissa * square[15:8];
    scaled_low        <= square_mantissa * square[7:0];
    scaled_half_scale <= square_half_scale;
    scaled_clamp      <= square_clamp;
    scaled_sat        <= square_sat;
  end

  // ---------------------------------------------------------------------------
  // Newton-Raphson correction term
  // ---------------------------------------------------------------------------

  // W = 3 * 2^24 - rnd(X, 20) equals (3 * 2^44 + 2^19 - 1 - X) >> 20, which needs one adder.
  // W stays positive and below 2^26 for every normalized pivot.
  localparam logic [46:0] CORRECTION_BASE = 47'h3000_0007_FFFF;

  logic [46:0] correction_sum;
  logic [25:0] correction_next;

  assign correction_sum  = CORRECTION_BASE - ({15'd0, scaled_high} << 16) - ({15'd0, scaled_middle} << 8)
                         - {15'd0, scaled_low};
  assign correction_next = correction_sum[45:20];

  logic               correction_valid;
  logic [11:0]        correction_seed;
  logic [25:0]        correction;
  logic signed [11:0] correction_half_scale;
  logic               correction_clamp;
  logic               correction_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
    end else begin
      correction_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk) begin
    correction_seed       <= scaled_seed;
    correction            <= correction_next;
    correction_half_scale <= scaled_half_scale;
    correction_clamp      <= scaled_clamp;
    correction_sat        <= scaled_sat;
  end

  // ---------------------------------------------------------------------------
  // Seed times correction, in two halves
  // ---------------------------------------------------------------------------

  logic               refined_valid;
  logic [24:0]        refined_high;
  logic [24:0]        refined_low;
  logic signed [11:0] refined_half_scale;
  logic               refined_clamp;
  logic               refined_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refined_valid <= 1'b0;
    end else begin
      refined_valid <= correction_valid;
    end
  end

  always_ff @(posedge clk) begin
    refined_high       <= correction_seed * correction[25:13];
    refined_low        <= correction_seed * correction[12:0];
    refined_half_scale <= correction_half_scale;
    refined_clamp      <= correction_clamp;
    refined_sat        <= correction_sat;
  end

  // ---------------------------------------------------------------------------
  // Rounding and limit
  // ---------------------------------------------------------------------------

  // Y1 = rnd(Z, 13) with Z = high * 2^13 + low, so the high half adds in unshifted.
  logic [25:0] rounded;

  assign rounded = {1'b0, refined_high} + (({1'b0, refined_low} + 26'h1000) >> 13);

  logic               limited_valid;
  logic [22:0]        limited;
  logic signed [11:0] limited_half_scale;
  logic               limited_clamp;
  logic               limited_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limited_valid <= 1'b0;
    end else begin
      limited_valid <= refined_valid;
    end
  end

  always_ff @(posedge clk) begin
    limited            <= (rounded > 26'h7FFFFF) ? 23'h7FFFFF : rounded[22:0];
    limited_half_scale <= refined_half_scale;
    limited_clamp      <= refined_clamp;
    limited_sat        <= refined_sat;
  end

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------

  // The result leaves unregistered, because the tile's column register takes it.
  logic [4:0]         leading;
  logic signed [11:0] result_exponent;

  always_comb begin
    leading = 5'd23;
    for (int n = 0; n < 23; n++) begin
      if (limited[n]) begin
        leading = 5'(22 - n);
      end
    end
  end

  assign result_exponent = -12'sd23 - limited_half_scale - 12'(leading);

  assign out_valid          = limited_valid;
  assign out_value.re       = 24'(limited << leading);
  assign out_value.im       = '0;
  assign out_value.exponent = result_exponent;
  assign out_value.clamp    = limited_clamp;
  assign out_value.sat      = limited_sat;

endmodule
