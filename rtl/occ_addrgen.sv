// Address generator of both lanes, phase products (A1) and window slots (A2).
module occ_addrgen
  import occ_pkg::*;
#(
  parameter int REACH     = OCC_REACH,
  parameter int SLOT_BITS = $clog2(2*REACH+1)
) (
  input  logic                                   clk_core,
  input  logic                                   rst_n,

  // STAGE I
  input  logic                                   pair_valid,
  input  logic                                   pair_first,
  input  ctx_t                                   pair_ctx,
  input  logic [1:0][VEC_BITS-1:0]               pair_cand,

  // STAGE A2, WINDOW READ
  output logic                                   read_valid,
  output logic                                   read_first,
  output logic                                   read_underrun,
  output logic [IDX_BITS-1:0]                    read_centre,
  output logic [3:0]                             read_thr_agree,
  output logic [3:0]                             read_thr_sep,
  output logic [1:0][VEC_BITS-1:0]               read_cand,
  output logic [1:0][SLOT_BITS-1:0]              read_col_prev,
  output logic [1:0][2:0]                        read_row_prev,
  output logic [1:0][SLOT_BITS-1:0]              read_col_next,
  output logic [1:0][2:0]                        read_row_next
);

endmodule
