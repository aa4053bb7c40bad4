// ============================================================================
// minv_pkg.sv : shared parameters and chain formats
// ============================================================================

package minv_pkg;

  // ---------------------------------------------------------------------------
  // Lanes and frame
  // ---------------------------------------------------------------------------

  localparam int LANES        = 1;
  localparam int FRAME_CYCLES = 128 / LANES;

  // ---------------------------------------------------------------------------
  // Chain value
  // ---------------------------------------------------------------------------

  localparam int MANT_BITS = 24;
  localparam int EXP_BITS  = 12;

  localparam logic signed [EXP_BITS-1:0] EXP_ZERO = -12'sd2048;

  localparam logic [1:0] KIND_MATRIX  = 2'd0;
  localparam logic [1:0] KIND_FORWARD = 2'd1;
  localparam logic [1:0] KIND_BACK    = 2'd2;

  typedef struct packed {
    logic [1:0]                  kind;
    logic                        sat;
    logic                        clamp;
    logic signed [EXP_BITS-1:0]  exponent;
    logic signed [MANT_BITS-1:0] im;
    logic signed [MANT_BITS-1:0] re;
  } chain_value_t;

  // ---------------------------------------------------------------------------
  // Tile values and lane tags
  // ---------------------------------------------------------------------------

  // A chain value without its kind, as the tile keeps it
  typedef struct packed {
    logic                        sat;
    logic                        clamp;
    logic signed [EXP_BITS-1:0]  exponent;
    logic signed [MANT_BITS-1:0] im;
    logic signed [MANT_BITS-1:0] re;
  } value_t;

  localparam value_t VALUE_ZERO = '{sat: 1'b0, clamp: 1'b0, exponent: EXP_ZERO, im: '0, re: '0};

  // Lane result routing: east or west side, kept in the tile or sent on
  typedef struct packed {
    logic       west;
    logic       keep;
    logic       forward;
    logic [2:0] index;
  } lane_tag_t;

  // Cycles from a lane operation's issue to its result
  localparam int LANE_LATENCY = 6;

endpackage
