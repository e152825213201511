// Proof that the candidate loader stays close behind the raster.
module prove_lag
  import occ_pkg::*;
(
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              req_strobe,
  input  logic              started,
  input  logic              cfg_error,
  input  logic [1:0]        bank_valid,
  input  logic [1:0][1:0]   bank_frame,
  input  logic [1:0][7:0]   bank_alpha,
  input  logic [1:0][3:0]   bank_thr_agree,
  input  logic [1:0][3:0]   bank_thr_sep,
  input  logic [3:0][7:0]   size_width,
  input  logic [3:0][7:0]   size_height,
  input  logic [5:0]        slot_busy,
  input  logic [5:0]        slot_complete,
  input  logic [5:0][1:0]   slot_frame,
  input  logic [5:0][7:0]   slot_row,
  input  logic              window_lead_complete,
  input  logic [2:0][47:0]  read_data
);

  // SEQUENCER
  // Every input from the ingest is free, so the bounds hold whatever the stream does.
  logic                release_valid;
  logic [1:0]          release_frame;
  logic                raster_error;
  logic                iss_valid;
  logic [2:0]          iss_pair;
  ctx_t                iss_ctx;
  bounds_t             iss_bounds;
  logic                fin_valid;
  kind_t               fin_kind;
  logic                fin_frame_start;
  logic [IDX_BITS-1:0] cand_target;
  logic                cand_idle;
  logic [IDX_BITS-1:0] proj_target;
  logic                proj_idle;

  occ_seq u_seq (
    .clk_core, .rst_n, .req_strobe,
    .started, .cfg_error, .bank_valid, .bank_frame, .bank_alpha, .bank_thr_agree, .bank_thr_sep,
    .size_width, .size_height, .release_valid, .release_frame, .raster_error,
    .iss_valid, .iss_pair, .iss_ctx, .iss_bounds,
    .fin_valid, .fin_kind, .fin_frame_start,
    .cand_target, .cand_idle, .proj_target, .proj_idle
  );

  // LOADER
  logic [5:0]                    slot_release;
  logic [2:0]                    read_enable;
  logic [2:0]                    read_enable_next;
  logic [7:0]                    read_address;
  logic                          advance;
  logic [ROWS-1:0][VEC_BITS-1:0] stage_vec;
  logic [ROWS-1:0]               stage_valid;
  logic [IDX_BITS-1:0]           centre_index;

  occ_loader #(
    .LEAD (CAND_LEAD),
    .BITS (VEC_BITS)
  ) u_loader (
    .clk_core, .rst_n, .target (cand_target), .idle (cand_idle), .size_width, .size_height,
    .slot_busy, .slot_complete, .slot_frame, .slot_row, .slot_release,
    .read_enable, .read_enable_next, .read_address, .read_data,
    .window_lead_complete, .advance, .stage_vec, .stage_valid, .centre_index
  );

  // RESET
  // Low in the first cycle and free after it.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk_core)
    first_cycle <= 1'b0;

  always_comb
    if (first_cycle)
      assume (!rst_n);

  // PROPERTY
  // The loader's centre is at most 12 positions behind the raster, and its
  // target at most 5. issue.sv takes both bounds as assumptions.
  logic [IDX_BITS-1:0] lag;
  logic [IDX_BITS-1:0] target_lag;

  assign lag        = u_seq.centre - u_loader.centre;
  assign target_lag = u_seq.centre - cand_target;

  always_comb
    if (rst_n && !first_cycle) begin
      lag_centre: assert (lag <= 16'd12);
      lag_target: assert (target_lag <= 16'd5);
    end

`ifndef PROPERTY_ONLY
  // INVARIANTS
  always_comb
    if (rst_n && !first_cycle) begin
      // loader
      inv_target: assert (cand_target - u_loader.centre <= 16'd12);
      inv_far: assert (u_loader.centre_far == u_loader.centre + 16'd6);
      if (u_loader.stage_full)
        inv_back: assert (u_loader.centre_back == u_loader.centre - 16'd3 &&
                          u_loader.centre_far_back == u_loader.centre_far - 16'd3);
      if (!u_loader.stage_full && !u_loader.loading)
        inv_stage_empty: assert (u_loader.return_valid == '0 && !u_loader.reading);
      if (u_loader.stage_full)
        inv_full_quiet: assert (u_loader.return_valid == '0 && !u_loader.reading && !u_loader.loading);
      if (u_loader.loading)
        inv_loading: assert (u_loader.reading || u_loader.return_valid != '0);
      // sequencer
      inv_gap_idle: assert (u_seq.issue_busy == !u_seq.gap[3]);
      if (u_seq.issue_busy)
        inv_gap_busy: assert (u_seq.gap == {1'b0, u_seq.issue_count} && u_seq.issue_count != 3'd0);
      else
        inv_gap_count: assert (u_seq.issue_count == 3'd0 && u_seq.gap == 4'd8);
      if (u_seq.quad_x)
        inv_centre_plus: assert (u_seq.centre_plus == u_seq.centre + 16'd1);
    end
`endif

  // REACHABILITY
  always_comb
    if (rst_n && !first_cycle)
      cover_lag: cover (lag == 16'd12);

endmodule
