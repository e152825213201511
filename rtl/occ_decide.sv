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

  // RUNNING CHOICE STATE
  logic                   fg_found;
  logic [11:0]            fg_sum;         // dp + dn
  logic [5:0]             fg_cost;
  logic [MOTION_BITS-1:0] fg_motion;
  logic                   bg_found;
  logic [10:0]            bg_dist;        // distance in the agreeing field
  logic [5:0]             bg_cost;
  logic [MOTION_BITS-1:0] bg_motion;
  logic                   bg_prev;        // background agrees in the previous field
  logic [5:0]             confidence;
  logic                   underrun;
  logic [3:0]             thr_sep;

  // STAGE D, CANDIDATE KEYS
  logic [1:0]        both;
  logic [1:0]        one;
  logic [1:0][17:0]  fg_key;
  logic [1:0][16:0]  bg_key;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      both[lane]   = test_agree_prev[lane] && test_agree_next[lane];
      one[lane]    = test_agree_prev[lane] != test_agree_next[lane];
      fg_key[lane] = {12'(test_dist_prev[lane]) + 12'(test_dist_next[lane]), test_cand[lane][5:0]};
      bg_key[lane] = {test_agree_prev[lane] ? test_dist_prev[lane] : test_dist_next[lane], test_cand[lane][5:0]};
    end
  end

  // STAGE D, FOLD THE PAIR INTO THE CHOICE
  // The even candidate goes first and a later one wins only on a strictly
  // smaller key. All three comparisons run in parallel to keep the stage short.
  logic        base_fg_found;
  logic        base_bg_found;
  logic [17:0] base_fg_key;
  logic [16:0] base_bg_key;
  logic        fg_take_even;
  logic        fg_take_odd;
  logic        bg_take_even;
  logic        bg_take_odd;

  assign base_fg_found = fg_found && !test_first;
  assign base_bg_found = bg_found && !test_first;
  assign base_fg_key   = {fg_sum, fg_cost};
  assign base_bg_key   = {bg_dist, bg_cost};

  assign fg_take_even = both[0] && (!base_fg_found || fg_key[0] < base_fg_key);
  assign fg_take_odd  = both[1] && (fg_take_even ? fg_key[1] < fg_key[0]
                                                 : (!base_fg_found || fg_key[1] < base_fg_key));
  assign bg_take_even = one[0] && (!base_bg_found || bg_key[0] < base_bg_key);
  assign bg_take_odd  = one[1] && (bg_take_even ? bg_key[1] < bg_key[0]
                                                : (!base_bg_found || bg_key[1] < base_bg_key));

  logic [5:0] base_confidence;
  logic       base_underrun;

  assign base_confidence = test_first ? 6'd0 : confidence;
  assign base_underrun   = underrun && !test_first;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      fg_found   <= 1'b0;
      bg_found   <= 1'b0;
      confidence <= '0;
      underrun   <= 1'b0;
    end else if (test_valid) begin
      fg_found   <= base_fg_found || (|both);
      bg_found   <= base_bg_found || (|one);
      confidence <= base_confidence + {4'd0, both[0], one[0]} + {4'd0, both[1], one[1]};
      underrun   <= base_underrun || test_underrun;
    end
  end

  always_ff @(posedge clk_core) begin
    if (test_valid) begin
      thr_sep <= test_thr_sep;
      if (fg_take_odd) begin
        {fg_sum, fg_cost} <= fg_key[1];
        fg_motion         <= test_cand[1][23:6];
      end else if (fg_take_even) begin
        {fg_sum, fg_cost} <= fg_key[0];
        fg_motion         <= test_cand[0][23:6];
      end
      if (bg_take_odd) begin
        {bg_dist, bg_cost} <= bg_key[1];
        bg_motion          <= test_cand[1][23:6];
        bg_prev            <= test_agree_prev[1];
      end else if (bg_take_even) begin
        {bg_dist, bg_cost} <= bg_key[0];
        bg_motion          <= test_cand[0][23:6];
        bg_prev            <= test_agree_prev[0];
      end
    end
  end

  // STAGE F, SEPARATION AND LABEL
  logic signed [10:0] sep_diff_x;
  logic signed [8:0]  sep_diff_y;
  logic [9:0]         sep_abs_x;
  logic [7:0]         sep_abs_y;
  logic [10:0]        separation;
  logic [1:0]         label;

  assign sep_diff_x = signed'({fg_motion[17], fg_motion[17:8]}) - signed'({bg_motion[17], bg_motion[17:8]});
  assign sep_diff_y = signed'({fg_motion[7], fg_motion[7:0]}) - signed'({bg_motion[7], bg_motion[7:0]});
  assign sep_abs_x  = sep_diff_x[10] ? 10'(-sep_diff_x) : sep_diff_x[9:0];
  assign sep_abs_y  = sep_diff_y[8] ? 8'(-sep_diff_y) : sep_diff_y[7:0];
  assign separation = {1'b0, sep_abs_x} + {3'b000, sep_abs_y};

  always_comb begin
    label = LABEL_NONE;
    if (fg_found && bg_found && separation > {5'd0, thr_sep, 2'b00}) begin
      label = bg_prev ? LABEL_COVERED : LABEL_UNCOVERED;
    end
  end

  // STAGE F, RESULT WORD
  logic [47:0] result;

  always_comb begin
    result = '0;
    if (fin_valid) begin
      case (fin_kind)
        KIND_PROCESSED: begin
          if (underrun) begin
            result = {LABEL_UNRELIABLE, 42'd0, fin_frame_start, 3'b001};
          end else begin
            result = {label, confidence,
                      fg_found ? fg_motion : 18'd0,
                      bg_found ? bg_motion : 18'd0,
                      fin_frame_start, 3'b000};
          end
        end
        KIND_EARLY:     result = {LABEL_UNRELIABLE, 42'd0, fin_frame_start, 3'b010};
        KIND_NO_POS:    result = 48'h0000_0000_0001;
        KIND_CFG_ERROR: result = 48'h0000_0000_0004;
      endcase
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data  <= '0;
    end else begin
      res_valid <= fin_valid;
      res_data  <= result;
    end
  end

endmodule
