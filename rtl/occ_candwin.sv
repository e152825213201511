// Candidate window of the current field and the candidate pair read (stage I).
module occ_candwin
  import occ_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // STAGING COLUMN AND CENTRE
  input  logic                                   advance,
  input  logic [ROWS-1:0][VEC_BITS-1:0]          stage_vec,
  input  logic [ROWS-1:0]                        stage_valid,
  input  logic [IDX_BITS-1:0]                    centre_index,
  output logic [4:0][ROWS-1:0]                   win_valid,

  // ISSUE
  input  logic                                   iss_valid,
  input  logic [2:0]                             iss_pair,
  input  ctx_t                                   iss_ctx,

  // STAGE I
  output logic                                   pair_valid,
  output logic                                   pair_first,   // pair 0 of a sub-block
  output ctx_t                                   pair_ctx,     // underrun includes the candidate checks
  output logic [1:0][VEC_BITS-1:0]               pair_cand     // even candidate in lane 0
);

endmodule
