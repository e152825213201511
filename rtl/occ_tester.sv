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

  // ALIGN WITH G1 AND G2
  logic [1:0]                    align_valid;
  logic [1:0]                    align_first;
  logic [1:0]                    align_underrun;
  logic [1:0][3:0]               align_thr_agree;
  logic [1:0][3:0]               align_thr_sep;
  logic [1:0][1:0][VEC_BITS-1:0] align_cand;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= '0;
      align_first <= '0;
    end else begin
      align_valid <= {align_valid[0], read_valid};
      align_first <= {align_first[0], read_first};
    end
  end

  always_ff @(posedge clk_core) begin
    align_underrun  <= {align_underrun[0], read_underrun};
    align_thr_agree <= {align_thr_agree[0], read_thr_agree};
    align_thr_sep   <= {align_thr_sep[0], read_thr_sep};
    align_cand      <= {align_cand[0], read_cand};
  end

  // STAGE T, DISTANCES AND AGREEMENT
  function automatic logic [10:0] distance(
    input logic [MOTION_BITS-1:0] motion,
    input logic [MOTION_BITS-1:0] entry
  );
    logic signed [10:0] diff_x;
    logic signed [8:0]  diff_y;
    logic [9:0]         abs_x;
    logic [7:0]         abs_y;
    diff_x = signed'({motion[17], motion[17:8]}) - signed'({entry[17], entry[17:8]});
    diff_y = signed'({motion[7], motion[7:0]}) - signed'({entry[7], entry[7:0]});
    abs_x  = diff_x[10] ? 10'(-diff_x) : diff_x[9:0];
    abs_y  = diff_y[8] ? 8'(-diff_y) : diff_y[7:0];
    return {1'b0, abs_x} + {3'b000, abs_y};
  endfunction

  logic [1:0][10:0] dist_prev;
  logic [1:0][10:0] dist_next;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      dist_prev[lane] = distance(align_cand[1][lane][23:6], prev_vec[lane]);
      dist_next[lane] = distance(align_cand[1][lane][23:6], next_vec[lane]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
      test_first <= 1'b0;
    end else begin
      test_valid <= align_valid[1];
      test_first <= align_first[1];
    end
  end

  always_ff @(posedge clk_core) begin
    test_underrun  <= align_underrun[1] || (|prev_underrun) || (|next_underrun);
    test_thr_sep   <= align_thr_sep[1];
    test_cand      <= align_cand[1];
    test_dist_prev <= dist_prev;
    test_dist_next <= dist_next;
    for (int lane = 0; lane < 2; lane++) begin
      test_agree_prev[lane] <= dist_prev[lane] <= 11'(align_thr_agree[1]);
      test_agree_next[lane] <= dist_next[lane] <= 11'(align_thr_agree[1]);
    end
  end

endmodule
