// Proof that the mutant's candidate read at block row 0 equals the RTL's or finds slot 2 invalid (mutant 25).
module prove_read
  import occ_pkg::*;
(
  input  logic                          rst_n,
  input  logic                          advance_next,
  input  logic [ROWS-1:0][VEC_BITS-1:0] stage_vec_next,
  input  logic [ROWS-1:0]               stage_valid_next,
  input  logic [IDX_BITS-1:0]           centre_next,
  input  logic                          request_next,
  input  ctx_t                          request_ctx
);

  // CLOCK
  // The proof is multiclock for the gated window clock, so clk_core rises every
  // second step and the window's inputs are registers of it.
  logic                          clk_core;
  logic                          advance;
  logic [ROWS-1:0][VEC_BITS-1:0] stage_vec;
  logic [ROWS-1:0]               stage_valid;
  logic [IDX_BITS-1:0]           centre_index;
  logic                          request;

  formal_clock u_clock (.clk (clk_core));

  always_ff @(posedge clk_core) begin
    advance      <= advance_next;
    stage_vec    <= stage_vec_next;
    stage_valid  <= stage_valid_next;
    centre_index <= centre_next;
    request      <= request_next;
  end

  // ISSUE
  // As in occ_seq: pair 0 comes with a request, pairs 1 to 7 follow in the next
  // cycles, and the context and its slot bounds are held from pair 0 to pair 6.
  logic       iss_valid;
  logic [2:0] iss_pair;
  ctx_t       iss_ctx;
  bounds_t    iss_bounds;
  bounds_t    mutant_bounds;
  logic       busy;
  logic [2:0] count;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      busy  <= 1'b0;
      count <= '0;
    end else if (request && !busy) begin
      busy  <= 1'b1;
      count <= 3'd1;
    end else if (busy) begin
      busy  <= count != 3'd7;
      count <= count + 3'd1;
    end

  assign iss_valid = request && !busy || busy;
  assign iss_pair  = busy ? count : 3'd0;

  always_ff @(posedge clk_core)
    if (!(iss_valid && iss_pair != 3'd7))
      iss_ctx <= request_ctx;

  always_comb begin
    iss_bounds                 = slot_bounds(iss_ctx);
    mutant_bounds              = iss_bounds;
    mutant_bounds.row_below[1] = 1'b0;
  end

  // CANDIDATE WINDOWS
  // u_rtl and u_mutant read the same pair, u_partner reads pair 0 or 1 for
  // pairs 2 and 3 and the other way round. All three hold the same window.
  logic [2:0]               partner_pair;
  logic [2:0]               lead_complete;
  logic [2:0]               pair_valid;
  logic [2:0]               pair_first;
  ctx_t [2:0]               pair_ctx;
  logic [2:0][1:0][VEC_BITS-1:0] pair_cand;

  assign partner_pair = iss_pair ^ 3'b010;

  occ_candwin u_rtl (
    .clk_core, .rst_n, .scan_en (1'b0), .advance, .stage_vec, .stage_valid, .centre_index,
    .lead_complete (lead_complete[0]), .iss_valid, .iss_pair, .iss_ctx, .iss_bounds,
    .pair_valid (pair_valid[0]), .pair_first (pair_first[0]), .pair_ctx (pair_ctx[0]), .pair_cand (pair_cand[0])
  );

  occ_candwin u_mutant (
    .clk_core, .rst_n, .scan_en (1'b0), .advance, .stage_vec, .stage_valid, .centre_index,
    .lead_complete (lead_complete[1]), .iss_valid, .iss_pair, .iss_ctx, .iss_bounds (mutant_bounds),
    .pair_valid (pair_valid[1]), .pair_first (pair_first[1]), .pair_ctx (pair_ctx[1]), .pair_cand (pair_cand[1])
  );

  occ_candwin u_partner (
    .clk_core, .rst_n, .scan_en (1'b0), .advance, .stage_vec, .stage_valid, .centre_index,
    .lead_complete (lead_complete[2]), .iss_valid, .iss_pair (partner_pair), .iss_ctx, .iss_bounds,
    .pair_valid (pair_valid[2]), .pair_first (pair_first[2]), .pair_ctx (pair_ctx[2]), .pair_cand (pair_cand[2])
  );

  // RESET
  logic first_cycle = 1'b1;

  always_ff @(posedge clk_core)
    first_cycle <= 1'b0;

  always_comb
    if (first_cycle)
      assume (!rst_n);

  // FACTS OF THE OTHER PROOFS
  // From pair 0 that finds the window at its centre to pair 7 the window does
  // not move (issue.sby), and at block row 0 every column on the sub-block's
  // line has slots 1 and 2 alike or slot 2 invalid (issue.sby with window.sby
  // and outside.sby). The frame size is legal (issue.sby).
  logic match;
  logic seen;

  assign match = iss_valid && iss_pair == 3'd0 && centre_index == iss_ctx.centre;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      seen <= 1'b0;
    else if (match)
      seen <= 1'b1;
    else if (iss_valid && iss_pair == 3'd7)
      seen <= 1'b0;

  function automatic logic alike(input logic [ROWS-1:0] valid, input logic [ROWS-1:0][VEC_BITS-1:0] vec);
    return valid[1] == valid[2] && (!valid[1] || vec[1] == vec[2]) || !valid[2];
  endfunction

  always_comb begin
    assume (iss_ctx.width >= 8'd16 && iss_ctx.height >= 8'd4 && iss_ctx.col < iss_ctx.width &&
            iss_ctx.row < iss_ctx.height);
    if (rst_n && (match || seen && iss_pair != 3'd7))
      assume (!advance);
    if (rst_n && (match || seen) && !iss_ctx.underrun && iss_ctx.row == 8'd0)
      for (int k = 0; k < 5; k++)
        if ({1'b0, iss_ctx.col} + 9'(k) >= 9'd2 && {1'b0, iss_ctx.col} + 9'(k) <= {1'b0, iss_ctx.width} + 9'd1)
          assume (alike(u_rtl.win_valid[k], u_rtl.win_vec[k]));
  end

  // PROPERTY
  // The mutant reads other slots only at row offset 1 of block row 0, and then
  // slot 1 of the columns that the RTL reads at slot 2. Such a read equals the
  // RTL's, or the RTL's is invalid and so is the partner's read of slot 2 of
  // the same column, which the mutant makes too.
  logic affected;

  assign affected = iss_valid && iss_ctx.row == 8'd0 && u_rtl.row_offset == 3'd1;

  always_comb
    if (rst_n && !first_cycle && iss_valid) begin
      read_columns: assert (u_mutant.even_col == u_rtl.even_col && u_mutant.odd_col == u_rtl.odd_col);
      read_rows: assert (affected ? u_rtl.cand_row == 3'd2 && u_mutant.cand_row == 3'd1 : u_mutant.cand_row == u_rtl.cand_row);
      if (affected)
        read_partner: assert (u_partner.even_col == u_rtl.even_col && u_partner.odd_col == u_rtl.odd_col &&
                              u_partner.cand_row == 3'd2 && u_partner.row_offset != 3'd1);
    end

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_comb
      if (rst_n && !first_cycle && affected && (match || seen) && !iss_ctx.underrun)
        read_slot_1_2: assert (u_rtl.read_valid[lane] == u_mutant.read_valid[lane] &&
                               (!u_rtl.read_valid[lane] || u_rtl.read_vec[lane] == u_mutant.read_vec[lane]) ||
                               !u_rtl.read_valid[lane] && !u_partner.read_valid[lane]);
  end

`ifndef PROPERTY_ONLY
  // INVARIANTS
  always_comb
    if (rst_n && !first_cycle) begin
      inv_valid: assert (u_rtl.win_valid == u_mutant.win_valid && u_rtl.win_valid == u_partner.win_valid);
      for (int k = 0; k < 5; k++)
        for (int r = 0; r < ROWS; r++)
          if (u_rtl.win_valid[k][r])
            assert (u_rtl.win_vec[k][r] == u_mutant.win_vec[k][r] && u_rtl.win_vec[k][r] == u_partner.win_vec[k][r]);
    end
`endif

  // REACHABILITY
  always_comb
    if (rst_n && affected && (match || seen) && !iss_ctx.underrun)
      cover_invalid: cover (!u_rtl.read_valid[0] && u_mutant.read_valid[0]);

endmodule
