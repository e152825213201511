// Shared sizes, pipeline offsets and the sub-block context of the occlusion classifier.
package occ_pkg;

  // SIZES
  localparam int OCC_REACH   = 8;      // window reach in block columns, each side
  localparam int VEC_BITS    = 24;     // vx, vy, cost
  localparam int MOTION_BITS = 18;     // vx, vy
  localparam int IDX_BITS    = 16;     // centre index, modulo 65,536
  localparam int ROWS        = 5;      // window rows, r-2 to r+2
  localparam int CAND_LEAD   = 3;      // candidate staging position ahead of the centre

  // PIPELINE OFFSETS
  // cycles from a pair's candidate read (stage I) to its projection window read (A2 to G1)
  localparam int WINDOW_READ_OFFSET = 3;
  // edges from the request edge R to the result register edge
  localparam int RESULT_EDGE = 15;

  // SUB-BLOCK CONTEXT, issued with every pair
  typedef struct packed {
    logic [7:0]          col;         // block column c
    logic [7:0]          row;         // block row r
    logic                qx;
    logic                qy;
    logic [7:0]          width;       // W in blocks
    logic [7:0]          height;      // H in blocks
    logic [7:0]          alpha;
    logic [3:0]          thr_agree;
    logic [3:0]          thr_sep;
    logic [IDX_BITS-1:0] centre;      // centre index of the sub-block
    logic                frame_start;
    logic                underrun;    // no configuration for the frame at Q
  } ctx_t;

  // RESULT KINDS, chosen at Q
  typedef enum logic [1:0] {
    KIND_PROCESSED = 2'd0,
    KIND_EARLY     = 2'd1,
    KIND_NO_POS    = 2'd2,
    KIND_CFG_ERROR = 2'd3
  } kind_t;

  // RESULT LABELS
  localparam logic [1:0] LABEL_NONE       = 2'b00;
  localparam logic [1:0] LABEL_COVERED    = 2'b01;
  localparam logic [1:0] LABEL_UNCOVERED  = 2'b10;
  localparam logic [1:0] LABEL_UNRELIABLE = 2'b11;

endpackage
