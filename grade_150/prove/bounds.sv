// Proof that an issued candidate read never has row_above[0] set (mutant 11).
module prove_bounds
  import occ_pkg::*;
(
  input  logic            clk_core,
  input  logic            rst_n,
  input  logic [47:0]     ingest_data,
  input  logic            ingest_valid,
  input  logic            req_strobe,

  // LOADER OUTPUTS
  // Free at every edge, so they cover every sequence the three loaders can drive.
  input  logic [2:0][5:0] slot_release,
  input  logic [2:0][2:0] read_enable_next
);

  logic                  ingest_ready;
  logic                  started;
  logic                  cfg_error;
  logic                  release_valid;
  logic [1:0]            release_frame;
  logic                  raster_error;
  logic [1:0]            bank_valid;
  logic [1:0][1:0]       bank_frame;
  logic [1:0][7:0]       bank_alpha;
  logic [1:0][3:0]       bank_thr_agree;
  logic [1:0][3:0]       bank_thr_sep;
  logic [3:0][7:0]       size_width;
  logic [3:0][7:0]       size_height;
  logic [2:0][5:0]       slot_busy;
  logic [2:0][5:0]       slot_complete;
  logic [2:0][5:0][1:0]  slot_frame;
  logic [2:0][5:0][7:0]  slot_row;
  logic [2:0][2:0]       read_enable;
  logic [2:0][2:0]       write_enable;
  logic [7:0]            write_address;
  logic [47:0]           write_data;

  // INGEST
  // read_enable is the loaders' register of read_enable_next.
  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      read_enable <= '0;
    else
      read_enable <= read_enable_next;

  occ_ingest u_ingest (
    .clk_core, .rst_n, .ingest_data, .ingest_valid, .ingest_ready,
    .release_valid, .release_frame, .raster_error, .started, .cfg_error,
    .bank_valid, .bank_frame, .bank_alpha, .bank_thr_agree, .bank_thr_sep,
    .size_width, .size_height,
    .slot_busy, .slot_complete, .slot_frame, .slot_row, .slot_release,
    .read_enable, .read_enable_next, .write_enable, .write_address, .write_data
  );

  // SEQUENCER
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

  // RESET
  // Low in the first cycle and free after it.
  logic first_cycle = 1'b1;

  always_ff @(posedge clk_core)
    first_cycle <= 1'b0;

  always_comb
    if (first_cycle)
      assume (!rst_n);

  // PROPERTY
  always_comb
    if (rst_n && iss_valid)
      bounds_row_above_0: assert (!iss_bounds.row_above[0]);

  always_comb
    if (rst_n && !first_cycle && !u_ingest.cfg_error)
      bounds_row_above_0_no_error: assert (!iss_bounds.row_above[0]);

`ifndef PROPERTY_ONLY
  // INVARIANTS
  // raster is the raster's frame R, taken the frame of the last configuration
  // word taken, and ok the state after the first word without an error.
  logic [1:0] raster;
  logic [1:0] taken;
  logic [1:0] ahead;
  logic       ok;
  logic [9:0] progress;

  assign raster   = u_seq.frame;
  assign taken    = u_ingest.expect_word ? u_ingest.frame - 2'd1 : u_ingest.frame;
  assign ahead    = taken - raster;
  assign ok       = u_ingest.started && !u_ingest.cfg_error && !raster_error;
  assign progress = {u_seq.row, u_seq.quad_y, u_seq.quad_x};

  function automatic logic legal_height(logic [7:0] height);
    return height >= 8'd4;
  endfunction

  always_comb
    if (rst_n && !first_cycle) begin
      inv_bounds_of_ctx: assert (iss_bounds == slot_bounds(iss_ctx));
      if (iss_valid)
        inv_issue_row: assert ({1'b0, iss_ctx.row} < {1'b0, iss_ctx.height} + 9'd2);
    end

  always_comb
    if (rst_n) begin
      // issue counter and request gap
      inv_gap_idle: assert (u_seq.issue_busy == !u_seq.gap[3]);
      if (u_seq.issue_busy)
        inv_gap_busy: assert (u_seq.gap == {1'b0, u_seq.issue_count} && u_seq.issue_count != 3'd0);
      else
        inv_gap_count: assert (u_seq.issue_count == 3'd0 && u_seq.gap == 4'd8);
      // port register copies of sticky flags
      inv_started_seen: assert (!u_seq.started_seen || u_ingest.started);
      inv_error_seen: assert (!u_seq.cfg_error_seen || u_ingest.cfg_error);
      // nothing moves before the first word
      if (!u_ingest.started)
        inv_before_start: assert (raster == 2'd0 && u_seq.row == 8'd0 && u_seq.col == 8'd0 &&
                                  !u_seq.quad_x && !u_seq.quad_y && u_ingest.frame == 2'd0 &&
                                  u_ingest.expect_word && u_ingest.bank_valid == 2'b00 &&
                                  !u_ingest.cfg_error && !raster_error);
      if (!u_ingest.started)
        for (int i = 0; i < 14; i++)
          assert (!u_seq.result[i].frame_last);
      // banks
      for (int b = 0; b < 2; b++)
        if (u_ingest.bank_valid[b])
          assert (u_ingest.bank_frame[b][0] == 1'(b));
      for (int b = 0; b < 2; b++)
        if (u_ingest.bank_valid[b])
          assert (u_ingest.bank_frame[b] == taken || u_ingest.bank_frame[b] == taken - 2'd1);
      if (!u_ingest.cfg_error && u_ingest.expect_word && !u_ingest.busy)
        inv_word_bank_free: assert (!u_ingest.bank_valid[u_ingest.frame[0]]);
      // a raster error follows the step into a new frame
      if (raster_error)
        inv_raster_error_entry: assert (u_seq.row == 8'd0 && !u_seq.quad_x && !u_seq.quad_y);
      // next position
      if (!u_ingest.cfg_error)
        inv_next_row: assert ({1'b0, u_seq.row_next} < {1'b0, u_seq.request_ctx.height} + 9'd2);
    end

  always_comb
    if (rst_n && ok) begin
      // words taken for frames R - 1, R or R + 1
      inv_ahead: assert (ahead != 2'd2);
      // banks of frames R and R + 1
      if (ahead == 2'd0 || ahead == 2'd1)
        inv_bank_raster: assert (u_ingest.bank_valid[raster[0]] && u_ingest.bank_frame[raster[0]] == raster);
      else
        inv_bank_raster_none: assert (!(u_ingest.bank_valid[raster[0]] && u_ingest.bank_frame[raster[0]] == raster));
      if (ahead == 2'd1)
        inv_bank_next: assert (u_ingest.bank_valid[!raster[0]] && u_ingest.bank_frame[!raster[0]] == raster + 2'd1);
      // legal heights
      inv_size_raster: assert (legal_height(size_height[raster]));
      if (ahead == 2'd0 || ahead == 2'd1)
        inv_size_next: assert (legal_height(size_height[raster + 2'd1]));
      if (ahead == 2'd1)
        inv_size_after: assert (legal_height(size_height[raster + 2'd2]));
      // raster row and row end flag
      inv_row: assert (u_seq.row < size_height[raster]);
      if (u_seq.quad_x)
        inv_row_end: assert (u_seq.row_end == (u_seq.row == size_height[raster] - 8'd1) &&
                             u_seq.row_plus == u_seq.row + 8'd1);
      // A frame's last result in the result pipe belongs to frame R - 1, and the
      // raster has moved at most one position per stage since, so no release
      // can free the bank of frame R.
      for (int i = 0; i < 14; i++)
        if (u_seq.result[i].valid && u_seq.result[i].frame_last)
          assert (raster == u_seq.result[i].frame + 2'd1 && progress <= 10'(i));
    end
`endif

  // REACHABILITY
  always_comb
    if (rst_n && iss_valid && iss_pair == 3'd7)
      cover_issue: cover (!iss_ctx.underrun);

endmodule
