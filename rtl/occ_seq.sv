// Request sequencer, from the request stage to the result kind, with the window targets.
module occ_seq
  import occ_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  rst_n,

  // INTERPOLATOR
  input  logic                  req_strobe,

  // CONFIGURATION
  input  logic                  started,
  input  logic                  cfg_error,
  input  logic [1:0]            bank_valid,
  input  logic [1:0][1:0]       bank_frame,
  input  logic [1:0][7:0]       bank_alpha,
  input  logic [1:0][3:0]       bank_thr_agree,
  input  logic [1:0][3:0]       bank_thr_sep,
  input  logic [3:0][7:0]       size_width,
  input  logic [3:0][7:0]       size_height,
  output logic                  release_valid,
  output logic [1:0]            release_frame,
  output logic                  raster_error,

  // ISSUE
  output logic                  iss_valid,
  output logic [2:0]            iss_pair,
  output ctx_t                  iss_ctx,

  // RESULT KIND
  output logic                  fin_valid,
  output kind_t                 fin_kind,
  output logic                  fin_frame_start,

  // WINDOW TARGETS
  output logic [IDX_BITS-1:0]   cand_target,
  output logic                  cand_idle,
  output logic [IDX_BITS-1:0]   proj_target,
  output logic                  proj_idle
);

  localparam int TAIL = WINDOW_READ_OFFSET - 1;

  typedef struct packed {
    logic       valid;
    kind_t      kind;
    logic       frame_start;
    logic       frame_last;
    logic [1:0] frame;
  } result_t;

  // RASTER POSITION
  logic [1:0]          frame;
  logic [7:0]          col;
  logic                quad_x;
  logic [7:0]          row;
  logic                quad_y;
  logic [IDX_BITS-1:0] centre;          // centre index of the next position

  logic [7:0] width;
  logic [7:0] height;
  logic       frame_first;
  logic       frame_last;
  logic       configured;

  assign width       = size_width[frame];
  assign height      = size_height[frame];
  assign frame_first = !quad_x && !quad_y && col == 8'd0 && row == 8'd0;
  assign configured  = bank_valid[frame[0]] && bank_frame[frame[0]] == frame;

  // NEXT POSITION
  // Column, row and centre change at most every second request, so their
  // increments and end flags are prepared a cycle ahead and req_strobe only
  // selects them.
  logic [7:0]          col_plus;
  logic [7:0]          row_plus;
  logic [IDX_BITS-1:0] centre_plus;
  logic                col_end;
  logic                row_end;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      col_plus    <= '0;
      row_plus    <= '0;
      centre_plus <= '0;
      col_end     <= 1'b0;
      row_end     <= 1'b0;
    end else begin
      col_plus    <= col + 8'd1;
      row_plus    <= row + 8'd1;
      centre_plus <= centre + IDX_BITS'(1);
      col_end     <= col == width - 8'd1;
      row_end     <= row == height - 8'd1;
    end

  assign frame_last = quad_x && quad_y && col_end && row_end;

  // REQUEST KIND AT Q
  logic [3:0] gap;                      // cycles since the last processed request, up to 8
  kind_t      kind;
  logic       take_position;
  logic       take_processed;

  always_comb
    if (cfg_error)
      kind = KIND_CFG_ERROR;
    else if (!started)
      kind = KIND_NO_POS;
    else if (!gap[3])
      kind = KIND_EARLY;
    else
      kind = KIND_PROCESSED;

  assign take_position  = req_strobe && started;
  assign take_processed = req_strobe && kind == KIND_PROCESSED;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      gap <= 4'd8;
    else if (take_processed)
      gap <= 4'd1;
    else if (!gap[3])
      gap <= gap + 4'd1;

  // RASTER ADVANCE
  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      frame  <= '0;
      col    <= '0;
      quad_x <= 1'b0;
      row    <= '0;
      quad_y <= 1'b0;
      centre <= '0;
    end else if (take_position) begin
      quad_x <= !quad_x;
      if (quad_x) begin
        centre <= centre_plus;
        col    <= col_end ? 8'd0 : col_plus;
        if (col_end) begin
          quad_y <= !quad_y;
          if (quad_y) begin
            row <= row_end ? 8'd0 : row_plus;
            if (row_end)
              frame <= frame + 2'd1;
          end
        end
      end
    end

  // A raster that leaves a frame without its configuration has no size for the next one.
  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      raster_error <= 1'b0;
    else
      raster_error <= take_position && frame_last && !configured;

  // PAIR ISSUE
  ctx_t request_ctx;

  always_comb begin
    request_ctx.col         = col;
    request_ctx.row         = row;
    request_ctx.qx          = quad_x;
    request_ctx.qy          = quad_y;
    request_ctx.width       = width;
    request_ctx.height      = height;
    request_ctx.alpha       = bank_alpha[frame[0]];
    request_ctx.thr_agree   = bank_thr_agree[frame[0]];
    request_ctx.thr_sep     = bank_thr_sep[frame[0]];
    request_ctx.centre      = centre;
    request_ctx.frame_start = frame_first;
    request_ctx.underrun    = !configured;
  end

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      iss_valid <= 1'b0;
      iss_pair  <= '0;
    end else if (take_processed) begin
      iss_valid <= 1'b1;
      iss_pair  <= '0;
    end else if (iss_valid) begin
      iss_valid <= iss_pair != 3'd7;
      iss_pair  <= iss_pair + 3'd1;
    end

  // The request_ctx is loaded whenever no sub-block is issuing, to keep req_strobe off its enable.
  always_ff @(posedge clk_core)
    if (cand_idle)
      iss_ctx <= request_ctx;

  // WINDOW TARGETS
  // The targets are registered, so the loaders compare flip-flops. Their next
  // values are prepared for both levels of req_strobe, which comes late from
  // its pin and only selects one of them.
  // A sub-block stays pending for the projection windows until its window read
  // of pair 7, which follows its last issue by WINDOW_READ_OFFSET cycles.
  logic                           iss_last;
  logic [IDX_BITS-1:0]            iss_centre_next;
  logic [TAIL-1:0]                tail_valid;
  logic [TAIL-1:0][IDX_BITS-1:0] tail_centre;
  logic [TAIL-1:0]                tail_valid_next;
  logic [TAIL-1:0][IDX_BITS-1:0] tail_centre_next;

  assign iss_last        = iss_valid && iss_pair == 3'd7;
  assign iss_centre_next = cand_idle ? centre : iss_ctx.centre;

  always_comb begin
    tail_valid_next[0]  = iss_last;
    tail_centre_next[0] = iss_ctx.centre;
    for (int i = 1; i < TAIL; i++) begin
      tail_valid_next[i]  = tail_valid[i-1];
      tail_centre_next[i] = tail_centre[i-1];
    end
  end

  logic [1:0]                cand_idle_after;
  logic [1:0][IDX_BITS-1:0] cand_target_after;
  logic [1:0]                proj_idle_after;
  logic [1:0][IDX_BITS-1:0] proj_target_after;

  always_comb
    for (int strobe = 0; strobe < 2; strobe++) begin
      logic                processed;
      logic                issuing;
      logic [2:0]          pair;
      logic [IDX_BITS-1:0] raster_centre;

      processed     = strobe == 1 && kind == KIND_PROCESSED;
      issuing       = processed || (iss_valid && !iss_last);
      pair          = processed ? 3'd0 : iss_pair + 3'd1;
      raster_centre = strobe == 1 && started && quad_x ? centre_plus : centre;

      cand_idle_after[strobe]   = !issuing || pair == 3'd7;
      cand_target_after[strobe] = cand_idle_after[strobe] ? raster_centre : iss_centre_next;
      proj_idle_after[strobe]   = !issuing && tail_valid_next == '0;
      proj_target_after[strobe] = issuing ? iss_centre_next : raster_centre;
      for (int i = 0; i < TAIL; i++)
        if (tail_valid_next[i])
          proj_target_after[strobe] = tail_centre_next[i];
    end

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      tail_valid  <= '0;
      tail_centre <= '0;
      cand_idle   <= 1'b1;
      cand_target <= '0;
      proj_idle   <= 1'b1;
      proj_target <= '0;
    end else begin
      tail_valid  <= tail_valid_next;
      tail_centre <= tail_centre_next;
      cand_idle   <= cand_idle_after[req_strobe];
      cand_target <= cand_target_after[req_strobe];
      proj_idle   <= proj_idle_after[req_strobe];
      proj_target <= proj_target_after[req_strobe];
    end

  // RESULT PIPE
  result_t                   taken;
  result_t [RESULT_EDGE-1:0] result;

  always_comb begin
    taken.valid       = req_strobe;
    taken.kind        = kind;
    taken.frame_start = started && frame_first;
    taken.frame_last  = started && frame_last;
    taken.frame       = frame;
  end

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      result <= '0;
    else begin
      result[0] <= taken;
      for (int i = 1; i < RESULT_EDGE; i++)
        result[i] <= result[i-1];
    end

  assign fin_valid       = result[RESULT_EDGE-1].valid;
  assign fin_kind        = result[RESULT_EDGE-1].kind;
  assign fin_frame_start = result[RESULT_EDGE-1].frame_start;

  // CONFIGURATION BANK RELEASE
  assign release_valid = fin_valid && result[RESULT_EDGE-1].frame_last;
  assign release_frame = result[RESULT_EDGE-1].frame;

endmodule
