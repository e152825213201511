// Projection window of one field, a shift register of block columns.
module occ_window
  import occ_pkg::*;
#(
  parameter int REACH = OCC_REACH
) (
  input  logic                                          clk_core,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // STAGING COLUMN
  input  logic                                          advance,
  input  logic [ROWS-1:0][MOTION_BITS-1:0]              stage_vec,
  input  logic [ROWS-1:0]                               stage_valid,

  // WINDOW, SLOT 0 AT CW-REACH
  output logic [2*REACH:0][ROWS-1:0][MOTION_BITS-1:0]   win_vec,
  output logic [2*REACH:0][ROWS-1:0]                    win_valid
);

endmodule
