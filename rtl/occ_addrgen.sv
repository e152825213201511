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
  // frame_start of the context reaches the result through the sequencer
  /* verilator lint_off UNUSEDSIGNAL */
  input  ctx_t                                   pair_ctx,
  /* verilator lint_on UNUSEDSIGNAL */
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

  localparam int BOUND_BITS = SLOT_BITS + 1;   // signed column offset from the centre

  // STAGE A1, PHASE PRODUCTS
  logic [1:0][17:0]                   prod_x;
  logic [1:0][15:0]                   prod_y;
  logic [1:0][VEC_BITS-1:0]           phase_cand;
  logic                               phase_valid;
  logic                               phase_first;
  logic                               phase_underrun;
  logic                               phase_qx;
  logic                               phase_qy;
  logic [IDX_BITS-1:0]                phase_centre;
  logic [3:0]                         phase_thr_agree;
  logic [3:0]                         phase_thr_sep;
  logic signed [BOUND_BITS-1:0]       col_low;
  logic signed [BOUND_BITS-1:0]       col_high;
  logic signed [3:0]                  row_low;
  logic signed [3:0]                  row_high;

  // Bounds of the offset from the centre, so that the projected column stays
  // within the reach and the picture.
  logic signed [9:0] col_below;
  logic signed [9:0] col_above;
  logic signed [9:0] row_below;
  logic signed [9:0] row_above;

  assign col_below = -signed'({2'b00, pair_ctx.col});
  assign col_above = signed'({2'b00, pair_ctx.width}) - 10'sd1 - signed'({2'b00, pair_ctx.col});
  assign row_below = -signed'({2'b00, pair_ctx.row});
  assign row_above = signed'({2'b00, pair_ctx.height}) - 10'sd1 - signed'({2'b00, pair_ctx.row});

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_first <= 1'b0;
    end else begin
      phase_valid <= pair_valid;
      phase_first <= pair_first;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int lane = 0; lane < 2; lane++) begin
      prod_x[lane] <= signed'({10'd0, pair_ctx.alpha}) * signed'(pair_cand[lane][23:14]);
      prod_y[lane] <= signed'({8'd0, pair_ctx.alpha}) * signed'(pair_cand[lane][13:6]);
    end
    phase_cand      <= pair_cand;
    phase_underrun  <= pair_ctx.underrun;
    phase_qx        <= pair_ctx.qx;
    phase_qy        <= pair_ctx.qy;
    phase_centre    <= pair_ctx.centre;
    phase_thr_agree <= pair_ctx.thr_agree;
    phase_thr_sep   <= pair_ctx.thr_sep;
    col_low         <= (col_below < -10'(REACH)) ? -BOUND_BITS'(REACH) : BOUND_BITS'(col_below);
    col_high        <= (col_above > 10'(REACH))  ? BOUND_BITS'(REACH)  : BOUND_BITS'(col_above);
    row_low         <= (row_below < -10'sd2)     ? -4'sd2              : 4'(row_below);
    row_high        <= (row_above > 10'sd2)      ? 4'sd2               : 4'(row_above);
  end

  // STAGE A2, OFFSETS AND SLOTS
  function automatic logic signed [BOUND_BITS-1:0] clamp_offset(
    input logic signed [BOUND_BITS-1:0] offset,
    input logic signed [BOUND_BITS-1:0] low,
    input logic signed [BOUND_BITS-1:0] high
  );
    if (offset < low) begin
      return low;
    end else if (offset > high) begin
      return high;
    end else begin
      return offset;
    end
  endfunction

  logic signed [19:0] base_x;
  logic signed [19:0] base_y;

  assign base_x = 20'sd2048 + (phase_qx ? 20'sd4096 : 20'sd0);
  assign base_y = 20'sd2048 + (phase_qy ? 20'sd4096 : 20'sd0);

  logic [1:0][SLOT_BITS-1:0] col_prev;
  logic [1:0][2:0]           row_prev;
  logic [1:0][SLOT_BITS-1:0] col_next;
  logic [1:0][2:0]           row_next;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic signed [19:0]           sum_xp;
      logic signed [19:0]           sum_yp;
      logic signed [19:0]           sum_xn;
      logic signed [19:0]           sum_yn;
      logic signed [BOUND_BITS-1:0] dxp;
      logic signed [BOUND_BITS-1:0] dxn;
      logic signed [3:0]            dyp;
      logic signed [3:0]            dyn;

      sum_xp = base_x - 20'(signed'(prod_x[lane]));
      sum_yp = base_y - 20'(signed'(prod_y[lane]));
      sum_xn = base_x + (20'(signed'(phase_cand[lane][23:14])) <<< 8) - 20'(signed'(prod_x[lane]));
      sum_yn = base_y + (20'(signed'(phase_cand[lane][13:6])) <<< 8) - 20'(signed'(prod_y[lane]));

      dxp = BOUND_BITS'(sum_xp >>> 13);
      dxn = BOUND_BITS'(sum_xn >>> 13);
      dyp = 4'(sum_yp >>> 13);
      dyn = 4'(sum_yn >>> 13);

      col_prev[lane] = SLOT_BITS'(clamp_offset(dxp, col_low, col_high) + BOUND_BITS'(REACH));
      col_next[lane] = SLOT_BITS'(clamp_offset(dxn, col_low, col_high) + BOUND_BITS'(REACH));
      row_prev[lane] = 3'(clamp_offset(BOUND_BITS'(dyp), BOUND_BITS'(row_low), BOUND_BITS'(row_high)) + BOUND_BITS'(2));
      row_next[lane] = 3'(clamp_offset(BOUND_BITS'(dyn), BOUND_BITS'(row_low), BOUND_BITS'(row_high)) + BOUND_BITS'(2));
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
    end else begin
      read_valid <= phase_valid;
      read_first <= phase_first;
    end
  end

  always_ff @(posedge clk_core) begin
    read_underrun  <= phase_underrun;
    read_centre    <= phase_centre;
    read_thr_agree <= phase_thr_agree;
    read_thr_sep   <= phase_thr_sep;
    read_cand      <= phase_cand;
    read_col_prev  <= col_prev;
    read_row_prev  <= row_prev;
    read_col_next  <= col_next;
    read_row_next  <= row_next;
  end

endmodule
