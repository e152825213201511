// Agreement tester of both lanes against the previous and next fields (stage T).
module occ_tester
  import occ_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_n,

  // STAGE A2
  input  logic                                   read_valid,
  input  logic                                   read_first,
  input  logic                                   read_underrun,
  input  logic [3:0]                             read_thr_agree,
  input  logic [3:0]                             read_thr_sep,
  input  logic [1:0][VEC_BITS-1:0]               read_cand,

  // STAGE G2, ONE ENTRY PER LANE AND FIELD
  input  logic [1:0][MOTION_BITS-1:0]            prev_vec,
  input  logic [1:0]                             prev_underrun,
  input  logic [1:0][MOTION_BITS-1:0]            next_vec,
  input  logic [1:0]                             next_underrun,

  // STAGE T
  output logic                                   test_valid,
  output logic                                   test_first,
  output logic                                   test_underrun,
  output logic [3:0]                             test_thr_sep,
  output logic [1:0][VEC_BITS-1:0]               test_cand,
  output logic [1:0][10:0]                       test_dist_prev,
  output logic [1:0][10:0]                       test_dist_next,
  output logic [1:0]                             test_agree_prev,
  output logic [1:0]                             test_agree_next
);

endmodule
