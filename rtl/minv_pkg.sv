// ============================================================================
// minv_pkg.sv : shared parameters and chain formats
// ============================================================================

package minv_pkg;

  // ---------------------------------------------------------------------------
  // Lanes and frame
  // ---------------------------------------------------------------------------

  localparam int LANES        = 2;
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

endpackage
