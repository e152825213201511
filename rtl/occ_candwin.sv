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

  localparam int COLUMNS = 5;

  // WINDOW STORE
  logic                                          window_clk;
  logic [COLUMNS-1:0][ROWS-1:0][VEC_BITS-1:0]    win_vec;

  occ_icg u_icg (
    .clk       (clk_core),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // Every edge of the gated clock is an advance, so the shift needs no enable.
  always_ff @(posedge window_clk) begin
    win_vec <= {stage_vec, win_vec[COLUMNS-1:1]};
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid <= '0;
    end else begin
      win_valid <= {stage_valid, win_valid[COLUMNS-1:1]};
    end
  end

  // SLOT BOUNDS OF THE CLAMPED PICTURE
  // Column c-2+d of the picture sits in slot d, so clamping the column to
  // 0..W-1 is clamping d to 2-c..W+1-c. Each slot is flagged as below or
  // above the picture by one comparator and a few equalities, which keeps a
  // three-operand sum out of the read select. The bound slots need only their
  // low three bits.
  function automatic logic [4:0] slots_below(input logic [7:0] position);
    return {3'b000, position == 8'd0, position <= 8'd1};
  endfunction

  function automatic logic [4:0] slots_above(input logic [7:0] position, input logic [7:0] size);
    logic [8:0] wide;
    logic [8:0] limit;
    logic       past;
    wide  = {1'b0, position};
    limit = {1'b0, size};
    past  = position >= size;
    return {past || wide + 9'd1 == limit || wide + 9'd2 == limit,
            past || wide + 9'd1 == limit,
            past,
            past && wide != limit,
            past && wide != limit && wide != limit + 9'd1};
  endfunction

  function automatic logic [2:0] clamp_slot(
    input logic [2:0] offset,
    input logic [4:0] below,
    input logic [4:0] above,
    input logic [2:0] low,
    input logic [2:0] high
  );
    if (below[offset]) begin
      return low;
    end else if (above[offset]) begin
      return high;
    end
    return offset;
  endfunction

  logic [4:0] col_below;
  logic [4:0] col_above;
  logic [2:0] col_low;
  logic [2:0] col_high;
  logic [4:0] row_below;
  logic [4:0] row_above;
  logic [2:0] row_low;
  logic [2:0] row_high;

  assign col_below = slots_below(iss_ctx.col);
  assign col_above = slots_above(iss_ctx.col, iss_ctx.width);
  assign col_low   = 3'd2 - iss_ctx.col[2:0];
  assign col_high  = iss_ctx.width[2:0] + 3'd1 - iss_ctx.col[2:0];
  assign row_below = slots_below(iss_ctx.row);
  assign row_above = slots_above(iss_ctx.row, iss_ctx.height);
  assign row_low   = 3'd2 - iss_ctx.row[2:0];
  assign row_high  = iss_ctx.height[2:0] + 3'd1 - iss_ctx.row[2:0];

  // CANDIDATE SLOTS OF THE PAIR
  // Pair k holds candidates 2k and 2k+1, row j = k/2 and columns m = 2(k%2) and m+1.
  logic [2:0] even_offset;
  logic [2:0] odd_offset;
  logic [2:0] row_offset;
  logic [2:0] even_col;
  logic [2:0] odd_col;
  logic [2:0] cand_row;

  assign even_offset = {1'b0, iss_pair[0], 1'b0} + {2'b00, iss_ctx.qx};
  assign odd_offset  = even_offset + 3'd1;
  assign row_offset  = {1'b0, iss_pair[2:1]} + {2'b00, iss_ctx.qy};

  assign even_col = clamp_slot(even_offset, col_below, col_above, col_low, col_high);
  assign odd_col  = clamp_slot(odd_offset, col_below, col_above, col_low, col_high);
  assign cand_row = clamp_slot(row_offset, row_below, row_above, row_low, row_high);

  // CANDIDATE READ
  logic [1:0][VEC_BITS-1:0] read_vec;
  logic [1:0]               read_valid;

  always_comb begin
    read_vec[0]   = win_vec[even_col][cand_row];
    read_vec[1]   = win_vec[odd_col][cand_row];
    read_valid[0] = win_valid[even_col][cand_row];
    read_valid[1] = win_valid[odd_col][cand_row];
  end

  // UNDERRUN CHECKS
  logic centre_miss;
  logic read_underrun;

  assign centre_miss   = (iss_pair == 3'd0) && (centre_index != iss_ctx.centre);
  assign read_underrun = iss_ctx.underrun || centre_miss || !read_valid[0] || !read_valid[1];

  // STAGE I REGISTER
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
    end else begin
      pair_valid <= iss_valid;
      pair_first <= iss_valid && (iss_pair == 3'd0);
    end
  end

  always_ff @(posedge clk_core) begin
    pair_cand <= read_vec;
    pair_ctx             <= iss_ctx;
    pair_ctx.underrun    <= read_underrun;
    pair_ctx.frame_start <= 1'b0;   // the result takes it from the sequencer
  end

endmodule
