// Proof that an issue at block row 0 reads only window columns with rows 1 and 2 alike (mutant 25).
module prove_issue
  import occ_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic [47:0]      ingest_data,
  input  logic             ingest_valid,
  input  logic             req_strobe,
  input  logic             window_lead_complete,
  input  logic [2:0][47:0] read_data,

  // OTHER LOADERS
  // Free at every edge, as in bounds.sv.
  input  logic [2:0][5:0]  other_release,
  input  logic [2:0][2:0]  other_read_next
);

  // INGEST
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
  logic [2:0][5:0]       slot_release;
  logic [2:0][2:0]       read_enable;
  logic [2:0][2:0]       read_enable_next;
  logic [2:0][2:0]       write_enable;
  logic [7:0]            write_address;
  logic [47:0]           write_data;

  logic [2:0][2:0]       other_read;
  logic [5:0]            cur_release;
  logic [2:0]            cur_read;
  logic [2:0]            cur_read_next;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      other_read <= '0;
    else
      other_read <= other_read_next;

  always_comb begin
    slot_release        = other_release;
    slot_release[1]     = cur_release;
    read_enable         = other_read;
    read_enable[1]      = cur_read;
    read_enable_next    = other_read_next;
    read_enable_next[1] = cur_read_next;
  end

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

  // LOADER
  // u_loader_cur of occ, on slot table 1 of the ingest.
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
    .slot_busy (slot_busy[1]), .slot_complete (slot_complete[1]), .slot_frame (slot_frame[1]),
    .slot_row (slot_row[1]), .slot_release (cur_release),
    .read_enable (cur_read), .read_enable_next (cur_read_next), .read_address, .read_data,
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

  // LAG
  // Both bounds are proved by lag.sby on the sequencer and the loader with
  // every other input free.
  logic [IDX_BITS-1:0] lag;
  logic signed [9:0]   behind;          // positions from the loader's centre to the raster

  assign lag    = u_seq.centre - u_loader.centre;
  assign behind = signed'({5'd0, lag[4:0]});

`ifndef PROPERTY_ONLY
  always_comb
    if (rst_n && !first_cycle) begin
      assume (lag <= 16'd12);
      assume (u_seq.centre - cand_target <= 16'd5);
    end
`endif

  // RASTER
  logic [1:0] raster;
  logic [8:0] raster_line;              // 2r + qy
  logic [7:0] raster_width;
  logic [7:0] raster_height;
  logic [8:0] raster_last;
  logic [7:0] before_width;
  logic [7:0] before_height;

  assign raster        = u_seq.frame;
  assign raster_line   = {u_seq.row, u_seq.quad_y};
  assign raster_width  = size_width[raster];
  assign raster_height = size_height[raster];
  assign raster_last   = {raster_height, 1'b0} - 9'd1;
  assign before_width  = size_width[raster - 2'd1];
  assign before_height = size_height[raster - 2'd1];

  // The position offset places after the raster's lies at the frame, line and
  // column given, on the raster's line or on the line before or after it.
  function automatic logic near(
    input logic [1:0]        frame,
    input logic [8:0]        line,
    input logic [7:0]        column,
    input logic signed [9:0] offset,
    input logic [1:0]        r_frame,
    input logic [8:0]        r_line,
    input logic [7:0]        r_col,
    input logic [7:0]        r_width,
    input logic [8:0]        r_last,
    input logic [7:0]        b_width,
    input logic [7:0]        b_height
  );
    logic signed [9:0] at;
    logic signed [9:0] wide;
    logic signed [9:0] col;
    at   = signed'({2'b00, r_col}) + offset;
    wide = signed'({2'b00, r_width});
    col  = signed'({2'b00, column});
    return (at >= 0 && at < wide && frame == r_frame && line == r_line && col == at) ||
           (at >= wide && col == at - wide &&
            (frame == r_frame && line == r_line + 9'd1 && r_line != r_last ||
             frame == r_frame + 2'd1 && line == 9'd0 && r_line == r_last && column <= 8'd4)) ||
           (at < 0 &&
            (frame == r_frame && line + 9'd1 == r_line && col == at + wide ||
             frame + 2'd1 == r_frame && r_line == 9'd0 && line == {b_height, 1'b0} - 9'd1 &&
             col == at + signed'({2'b00, b_width})));
  endfunction

  // Rows 1 and 2 are one picture row, or row 2 is the 255 of a zero height.
  function automatic logic alike(input logic [ROWS-1:0][7:0] rows);
    return rows[1] == rows[2] || rows[2] == 8'd255;
  endfunction

  // GHOST STATE
  // stage_line is the line of the staging column. Each window column keeps the
  // frame and line it was staged at and whether its rows were alike. A reload
  // leaves the old columns behind the frame start, where no read of the frame
  // reaches them.
  logic            lost;                // the raster entered a frame without its word
  logic [8:0]      stage_line;
  logic [4:0][1:0] column_frame;
  logic [4:0][8:0] column_line;
  logic [4:0]      column_known;        // staged since the reset
  logic [4:0]      column_alike;
  logic [4:0]      column_behind;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      lost          <= 1'b0;
      stage_line    <= '0;
      column_frame  <= '0;
      column_line   <= '0;
      column_known  <= '0;
      column_alike  <= '1;
      column_behind <= '0;
    end else begin
      if (raster_error)
        lost <= 1'b1;
      if (u_loader.reload) begin
        stage_line    <= '0;
        column_behind <= '1;
      end else if (advance) begin
        stage_line    <= u_loader.next_row;
        column_frame  <= {u_loader.stage_frame, column_frame[4:1]};
        column_line   <= {stage_line, column_line[4:1]};
        column_known  <= {1'b1, column_known[4:1]};
        column_alike  <= {alike(u_loader.stage_rows), column_alike[4:1]};
        column_behind <= {1'b0, column_behind[4:1]};
      end
    end

  logic ok;
  assign ok = u_seq.started_seen && !u_seq.cfg_error_seen && !raster_error && !lost;

  // LOADER POSITIONS
  // The sync task proves that the next and staging positions lie where the
  // raster counts them. The other tasks take that as given.
  always_comb
    if (rst_n && !first_cycle && ok) begin
`ifdef SYNC
      sync_next: assert (near(u_loader.next_frame, u_loader.next_row, u_loader.next_col, 10'sd4 - behind,
                              raster, raster_line, u_seq.col, raster_width, raster_last, before_width, before_height));
      sync_stage: assert (near(u_loader.stage_frame, stage_line, u_loader.stage_col, 10'sd3 - behind,
                               raster, raster_line, u_seq.col, raster_width, raster_last, before_width, before_height));
`else
`ifndef PROPERTY_ONLY
      assume (near(u_loader.next_frame, u_loader.next_row, u_loader.next_col, 10'sd4 - behind,
                   raster, raster_line, u_seq.col, raster_width, raster_last, before_width, before_height));
      assume (near(u_loader.stage_frame, stage_line, u_loader.stage_col, 10'sd3 - behind,
                   raster, raster_line, u_seq.col, raster_width, raster_last, before_width, before_height));
`endif
`endif
    end

  logic take;
  logic match;
  logic held;

  assign take  = u_seq.take_processed;
  assign match = take && u_loader.centre == iss_ctx.centre;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      held <= 1'b0;
    else if (match)
      held <= 1'b1;
    else if (iss_valid && iss_pair == 3'd6)
      held <= 1'b0;

`ifndef SYNC
  // PROPERTY
  // At pair 0 of a sub-block of block row 0 that finds the window at its
  // centre, every window column on the sub-block's line was staged with rows 1
  // and 2 alike or with row 2 at 255.
  for (genvar k = 0; k < 5; k++) begin : g_column
    always_comb
      if (rst_n && match && !iss_ctx.underrun && iss_ctx.row == 8'd0 &&
          {1'b0, iss_ctx.col} + 9'(k) >= 9'd2 && {1'b0, iss_ctx.col} + 9'(k) <= {1'b0, iss_ctx.width} + 9'd1)
        issue_rows_1_2: assert (column_alike[k]);
  end

  // The context that read.sby takes as given.
  always_comb
    if (rst_n && take && !iss_ctx.underrun)
      issue_ctx_legal: assert (iss_ctx.width >= 8'd16 && iss_ctx.height >= 8'd4 && iss_ctx.col < iss_ctx.width &&
                               iss_ctx.row < iss_ctx.height);

  // The window stays as pair 0 found it until pair 7 has read it.
  always_comb
    if (rst_n && (match || held))
      issue_window_held: assert (!advance);

  // No slot of the current field holds row 255, so a lookup of that row finds nothing.
  for (genvar s = 0; s < 6; s++) begin : g_slot
    always_comb
      if (rst_n && slot_busy[1][s])
        issue_no_row_255: assert (slot_row[1][s] != 8'd255);
  end
`endif

`ifndef PROPERTY_ONLY
  // INVARIANTS
  always_comb
    if (rst_n && !first_cycle) begin
      // issue
      if (take && !iss_ctx.underrun)
        inv_take_ok: assert (ok);
      if (lost)
        inv_lost: assert (u_ingest.cfg_error);
      if (!u_seq.issue_busy)
        inv_ctx: assert (iss_ctx.col == u_seq.col && iss_ctx.row == u_seq.row && iss_ctx.qy == u_seq.quad_y &&
                         iss_ctx.qx == u_seq.quad_x && iss_ctx.centre == u_seq.centre);
      if (!u_seq.issue_busy)
        inv_target_idle: assert (cand_target == u_seq.centre && cand_idle);
      if (u_seq.issue_busy && u_seq.issue_count != 3'd7)
        inv_target_held: assert (cand_target == iss_ctx.centre && !cand_idle);
      if (held)
        inv_held: assert (u_seq.issue_busy && u_seq.issue_count != 3'd7 && u_seq.issue_count != 3'd0);
      // a reload at pair 0 fills no column before pair 7
      if (held && u_loader.centre != iss_ctx.centre)
        inv_held_reload: assert (u_loader.centre == iss_ctx.centre - 16'd3 && !u_loader.stage_full &&
                                 (u_seq.issue_count == 3'd1 ? !u_loader.desc_valid && !u_loader.loading :
                                  !u_loader.loading ? u_seq.issue_count == 3'd2 && u_loader.desc_valid :
                                  u_loader.reading && u_loader.read_row == u_seq.issue_count - 3'd2));
      // loader centre and fill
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
      if (u_loader.reading)
        inv_reading: assert (u_loader.loading && u_loader.read_row >= 3'd1 && u_loader.read_row <= 3'd4 &&
                             u_loader.return_valid[0] && u_loader.return_row[0] == u_loader.read_row - 3'd1);
      if (u_loader.loading && !u_loader.reading)
        inv_draining: assert (u_loader.return_valid[0] && u_loader.return_row[0] == 3'd4 ||
                              u_loader.return_valid[1] && u_loader.return_row[1] == 3'd4 ||
                              u_loader.return_valid[2] && u_loader.return_row[2] == 3'd4);
      for (int i = 0; i < 2; i++) begin
        if (u_loader.return_valid[i+1] && u_loader.return_valid[i])
          assert (u_loader.return_row[i] == u_loader.return_row[i+1] + 3'd1);
        if (u_loader.return_valid[i+1] && !u_loader.return_valid[i])
          assert (u_loader.return_row[i+1] == 3'd4);
        if (u_loader.return_valid[i] && !u_loader.return_valid[i+1])
          assert (u_loader.return_row[i] == 3'd0);
      end
      for (int i = 0; i < 3; i++)
        if (u_loader.return_valid[i])
          assert (u_loader.return_row[i] <= 3'd4 && u_loader.loading);
      // staged rows
      inv_first: assert (u_loader.stage_first == (stage_line == 9'd0 && u_loader.stage_col == 8'd3));
      inv_block: assert (u_loader.stage_block == stage_line[8:1]);
      if (u_loader.next_row[8:1] == 8'd0)
        inv_next_rows: assert (alike(u_loader.next_rows));
      if (stage_line[8:1] == 8'd0)
        inv_stage_rows: assert (alike(u_loader.stage_rows));
      // before the first position
      if (!u_seq.started_seen)
        inv_unmoved: assert (u_loader.centre == 16'd0 && u_loader.next_frame == 2'd0 && u_loader.next_row == 9'd0 &&
                             u_loader.next_col == 8'd4 && u_loader.stage_frame == 2'd0 && stage_line == 9'd0 &&
                             u_loader.stage_col == 8'd3 && column_known == '0 && column_behind == '0 &&
                             u_seq.centre == 16'd0 && u_seq.col == 8'd0 && u_seq.row == 8'd0 && !u_seq.quad_y &&
                             !u_seq.quad_x && raster == 2'd0);
      if (ok) begin
        // next position and raster
        if (u_loader.next_col != 8'd0)
          inv_next_follows: assert (u_loader.next_col == u_loader.stage_col + 8'd1 &&
                                    u_loader.next_frame == u_loader.stage_frame && u_loader.next_row == stage_line);
        else
          inv_next_wraps: assert (u_loader.next_frame == u_loader.stage_frame && u_loader.next_row == stage_line + 9'd1 ||
                                  u_loader.next_frame == u_loader.stage_frame + 2'd1 && u_loader.next_row == 9'd0);
        if (u_loader.next_col == 8'd0)
          inv_wrap_col: assert (u_loader.stage_col >= 8'd15);
        inv_raster_col: assert (u_seq.col < raster_width && u_seq.row < raster_height);
        inv_raster_size: assert (!raster_width[0] && raster_width >= 8'd16 && raster_width <= 8'd240 &&
                                 raster_height >= 8'd4 && raster_height <= 8'd135);
        if (u_seq.quad_x)
          inv_col_end: assert (u_seq.col_end == (u_seq.col == raster_width - 8'd1) && u_seq.col_plus == u_seq.col + 8'd1 &&
                               u_seq.centre_plus == u_seq.centre + 16'd1);
      end
    end

`ifndef SYNC
  // window columns, each on the staging column's line or the line before
  always_comb
    if (rst_n && !first_cycle) begin
      for (int k = 0; k < 4; k++)
        if (column_known[k])
          assert (column_known[k+1]);
      for (int k = 0; k < 5; k++)
        if (!column_known[k] || column_line[k][8:1] == 8'd0)
          assert (column_alike[k]);
      if (ok)
        for (int k = 0; k < 5; k++) begin
          if (column_known[k] && !column_behind[k] && {1'b0, u_loader.stage_col} >= 9'(5 - k))
            assert (column_frame[k] == u_loader.stage_frame && column_line[k] == stage_line);
          if (column_known[k] && !column_behind[k] && {1'b0, u_loader.stage_col} < 9'(5 - k) && stage_line != 9'd0)
            assert (column_frame[k] == u_loader.stage_frame && column_line[k] + 9'd1 == stage_line);
          if (column_behind[k])
            assert (raster_line == 9'd0 && signed'({2'b00, u_seq.col}) + 10'(k - 2) - behind < 0);
        end
    end

  always_comb
    if (rst_n && u_ingest.started && !u_ingest.cfg_error && !u_ingest.expect_word)
      inv_ingest_row: assert (u_ingest.row < u_ingest.height && u_ingest.height <= 8'd135);
`endif

  // INGEST AND SEQUENCER
  // The invariants of bounds.sv, with the size table and the copies of the
  // banks in the sequencer's port register.
  logic [1:0] taken;
  logic [1:0] ahead;
  logic       ingest_ok;
  logic [9:0] progress;

  assign taken     = u_ingest.expect_word ? u_ingest.frame - 2'd1 : u_ingest.frame;
  assign ahead     = taken - raster;
  assign ingest_ok = u_ingest.started && !u_ingest.cfg_error && !raster_error;
  assign progress  = {u_seq.row, u_seq.quad_y, u_seq.quad_x};

  function automatic logic legal_size(input logic [7:0] width, input logic [7:0] height);
    return !width[0] && width >= 8'd16 && width <= 8'd240 && height >= 8'd4 && height <= 8'd135;
  endfunction

  always_comb
    if (rst_n) begin
      inv_gap_idle: assert (u_seq.issue_busy == !u_seq.gap[3]);
      if (u_seq.issue_busy)
        inv_gap_busy: assert (u_seq.gap == {1'b0, u_seq.issue_count} && u_seq.issue_count != 3'd0);
      else
        inv_gap_count: assert (u_seq.issue_count == 3'd0 && u_seq.gap == 4'd8);
      inv_started_seen: assert (!u_seq.started_seen || u_ingest.started);
      inv_error_seen: assert (!u_seq.cfg_error_seen || u_ingest.cfg_error);
      if (!u_ingest.started)
        inv_before_start: assert (raster == 2'd0 && u_seq.row == 8'd0 && u_seq.col == 8'd0 &&
                                  !u_seq.quad_x && !u_seq.quad_y && u_ingest.frame == 2'd0 &&
                                  u_ingest.expect_word && u_ingest.bank_valid == 2'b00 &&
                                  !u_ingest.cfg_error && !raster_error && u_ingest.slot_busy == '0 &&
                                  size_width == '0 && size_height == '0);
      if (!u_ingest.started)
        for (int i = 0; i < 14; i++)
          assert (!u_seq.result[i].frame_last);
      for (int b = 0; b < 2; b++)
        if (u_ingest.bank_valid[b])
          assert (u_ingest.bank_frame[b][0] == 1'(b));
      for (int b = 0; b < 2; b++)
        if (u_ingest.bank_valid[b])
          assert (u_ingest.bank_frame[b] == taken || u_ingest.bank_frame[b] == taken - 2'd1);
      if (!u_ingest.cfg_error && u_ingest.expect_word && !u_ingest.busy)
        inv_word_bank_free: assert (!u_ingest.bank_valid[u_ingest.frame[0]]);
      if (raster_error)
        inv_raster_error_entry: assert (u_seq.row == 8'd0 && !u_seq.quad_x && !u_seq.quad_y);
    end

  always_comb
    if (rst_n && ingest_ok) begin
      inv_ahead: assert (ahead != 2'd2);
      if (ahead == 2'd0 || ahead == 2'd1)
        inv_bank_raster: assert (u_ingest.bank_valid[raster[0]] && u_ingest.bank_frame[raster[0]] == raster);
      else
        inv_bank_raster_none: assert (!(u_ingest.bank_valid[raster[0]] && u_ingest.bank_frame[raster[0]] == raster));
      if (ahead == 2'd1 || ahead == 2'd0 && u_ingest.expect_word)
        inv_configured: assert (u_seq.configured);
      if (ahead == 2'd1)
        inv_bank_next: assert (u_ingest.bank_valid[!raster[0]] && u_ingest.bank_frame[!raster[0]] == raster + 2'd1);
      inv_size_raster: assert (legal_size(size_width[raster], size_height[raster]));
      if (ahead == 2'd0 || ahead == 2'd1)
        inv_size_next: assert (legal_size(size_width[raster + 2'd1], size_height[raster + 2'd1]));
      if (ahead == 2'd1)
        inv_size_after: assert (legal_size(size_width[raster + 2'd2], size_height[raster + 2'd2]));
      for (int f = 0; f < 4; f++)
        assert (legal_size(size_width[f], size_height[f]) || size_width[f] == 8'd0 && size_height[f] == 8'd0);
      inv_row: assert (u_seq.row < size_height[raster]);
      if (u_seq.quad_x)
        inv_row_end: assert (u_seq.row_end == (u_seq.row == size_height[raster] - 8'd1) &&
                             u_seq.row_plus == u_seq.row + 8'd1);
      for (int i = 0; i < 14; i++)
        if (u_seq.result[i].valid && u_seq.result[i].frame_last)
          assert (raster == u_seq.result[i].frame + 2'd1 && progress <= 10'(i));
    end
`endif

  // REACHABILITY
  always_comb
    if (rst_n && match && !iss_ctx.underrun && iss_ctx.row == 8'd0)
      cover_issue: cover (column_known[2]);

endmodule
