// Decision unit, running choice over the eight pairs (D) and the result register (F).
module occ_decide
  import occ_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_n,

  // STAGE T
  input  logic                                   test_valid,
  input  logic                                   test_first,
  input  logic                                   test_underrun,
  input  logic [3:0]                             test_thr_sep,
  input  logic [1:0][VEC_BITS-1:0]               test_cand,
  input  logic [1:0][10:0]                       test_dist_prev,
  input  logic [1:0][10:0]                       test_dist_next,
  input  logic [1:0]                             test_agree_prev,
  input  logic [1:0]                             test_agree_next,

  // RESULT KIND FROM THE SEQUENCER
  input  logic                                   fin_valid,
  input  kind_t                                  fin_kind,
  input  logic                                   fin_frame_start,

  // RESULT
  output logic                                   res_valid,
  output logic [47:0]                            res_data
);

endmodule
