// Gather port, one projected entry read from a projection window.
module occ_gather
  import occ_pkg::*;
#(
  parameter int REACH     = OCC_REACH,
  parameter int SLOT_BITS = $clog2(2*REACH+1)
) (
  input  logic                                          clk_core,
  input  logic                                          rst_n,

  // WINDOW
  input  logic [2*REACH:0][ROWS-1:0][MOTION_BITS-1:0]   win_vec,
  input  logic [2*REACH:0][ROWS-1:0]                    win_valid,
  input  logic [IDX_BITS-1:0]                           centre_index,

  // STAGE A2
  input  logic                                          read_valid,
  input  logic                                          read_first,
  input  logic [IDX_BITS-1:0]                           read_centre,
  input  logic [SLOT_BITS-1:0]                          read_col,
  input  logic [2:0]                                    read_row,

  // STAGE G2
  output logic [MOTION_BITS-1:0]                        entry_vec,
  output logic                                          entry_underrun
);

endmodule
