// ----------------------------------------------------------------------------
// est_pkg.sv
// Estimator operation codes and tags
// ----------------------------------------------------------------------------

package est_pkg;

  // Rounding shift codes of the shared multiplier
  localparam logic [2:0] SHIFT_0  = 3'd0;
  localparam logic [2:0] SHIFT_15 = 3'd1;
  localparam logic [2:0] SHIFT_16 = 3'd2;
  localparam logic [2:0] SHIFT_17 = 3'd3;
  localparam logic [2:0] SHIFT_22 = 3'd4;

  // Result tag, {destination, mode, register}
  localparam logic [1:0] DEST_ENERGY = 2'd0;
  localparam logic [1:0] DEST_FILE   = 2'd1;
  localparam logic [1:0] DEST_GAIN   = 2'd2;
  localparam logic [1:0] DEST_HORNER = 2'd3;

  localparam logic [1:0] MODE_ADD  = 2'd0;
  localparam logic [1:0] MODE_SUB  = 2'd1;
  localparam logic [1:0] MODE_LOAD = 2'd2;

  localparam int A_WIDTH       = 24;
  localparam int B_WIDTH       = 18;
  localparam int PRODUCT_WIDTH = 43;

endpackage
