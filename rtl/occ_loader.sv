// Window loader of one field, which moves the window centre and stages its next column.
module occ_loader
  import occ_pkg::*;
#(
  parameter int LEAD = OCC_REACH + 1,     // staging position ahead of the centre
  parameter int BITS = MOTION_BITS        // upper bits of each vector kept in the window
) (
  input  logic                           clk_core,
  input  logic                           rst_n,

  // WINDOW TARGET
  input  logic [IDX_BITS-1:0]            target,
  input  logic                           idle,

  // FRAME SIZES
  input  logic [3:0][7:0]                size_width,
  input  logic [3:0][7:0]                size_height,

  // ROW SLOTS OF THE FIELD
  input  logic [5:0]                     slot_busy,
  input  logic [5:0]                     slot_complete,
  input  logic [5:0][1:0]                slot_frame,
  input  logic [5:0][7:0]                slot_row,
  output logic [5:0]                     slot_release,

  // FIELD BUFFERS
  output logic [2:0]                     read_enable,
  output logic [2:0]                     read_enable_next,
  output logic [7:0]                     read_address,
  input  logic [2:0][47:0]               read_data,

  // WINDOW, POSITIONS CW TO CW+LEAD-1
  input  logic [LEAD-1:0][ROWS-1:0]      window_valid,
  output logic                           advance,
  output logic [ROWS-1:0][BITS-1:0]      stage_vec,
  output logic [ROWS-1:0]                stage_valid,
  output logic [IDX_BITS-1:0]            centre_index
);

  localparam int SLOTS = 6;

  // CENTRE AND STAGING POSITION
  // The position after the staging column and the clamped rows of both are
  // kept in registers, so the row lookup starts from flip-flops.
  logic [IDX_BITS-1:0]  centre;
  logic [IDX_BITS-1:0]  centre_far;        // centre + 2*LEAD
  logic [1:0]           stage_frame;
  logic [7:0]           stage_block;       // block row of the staging column
  logic [7:0]           stage_col;
  logic                 stage_first;       // staging column is the frame's first position
  logic [ROWS-1:0][7:0] stage_rows;
  logic [1:0]           next_frame;
  logic [8:0]           next_row;
  logic [7:0]           next_col;
  logic [ROWS-1:0][7:0] next_rows;
  logic                 stage_full;
  logic                 loading;

  function automatic logic [ROWS-1:0][7:0] clamped_rows(logic [7:0] block_row, logic [7:0] height);
    for (int i = 0; i < ROWS; i++) begin
      logic signed [9:0] offset_row;
      offset_row = $signed({2'b00, block_row}) + 10'(i - 2);
      if (offset_row < 0)
        clamped_rows[i] = '0;
      else if (offset_row >= $signed({2'b00, height}))
        clamped_rows[i] = height - 8'd1;
      else
        clamped_rows[i] = offset_row[7:0];
    end
  endfunction

  // FRAME FIRST ROWS
  // Rows 0, 1 and 2 stand for block row 0 of every legal height.
  localparam logic [ROWS-1:0][7:0] FIRST_ROWS = {8'd2, 8'd1, 8'd0, 8'd0, 8'd0};

  // POSITION AFTER NEXT
  // The ends compare the incremented position with the frame size, and the
  // row sets of this and the following block row are clamped side by side, so
  // the size lookup only feeds comparators and a final select.
  logic [7:0]           next_width;
  logic [7:0]           next_height;
  logic                 col_end;
  logic                 row_end;
  logic                 block_down;
  logic                 frame_wrap;
  logic [1:0]           after_frame;
  logic [8:0]           after_row;
  logic [7:0]           after_col;

  assign next_width  = size_width[next_frame];
  assign next_height = size_height[next_frame];
  assign col_end     = next_col + 8'd1 == next_width;
  assign row_end     = next_row[0] && next_row[8:1] + 8'd1 == next_height;
  assign block_down  = col_end && next_row[0] && !row_end;
  assign frame_wrap  = col_end && row_end;

  always_comb begin
    after_frame = next_frame;
    after_row   = next_row;
    after_col   = next_col + 8'd1;
    if (col_end) begin
      after_col = '0;
      after_row = row_end ? 9'd0 : next_row + 9'd1;
      if (row_end)
        after_frame = next_frame + 2'd1;
    end
  end

  logic [ROWS-1:0][7:0] rows_same;
  logic [ROWS-1:0][7:0] rows_down;
  logic [ROWS-1:0][7:0] rows_first;
  logic [ROWS-1:0][7:0] after_rows;

  assign rows_same  = clamped_rows(next_row[8:1], next_height);
  assign rows_down  = clamped_rows(next_row[8:1] + 8'd1, next_height);
  assign rows_first = clamped_rows(8'd0, next_height);
  assign after_rows = frame_wrap ? rows_first : block_down ? rows_down : rows_same;

  // DISTANCE TO TARGET
  // Both limits are tested by the sign of a difference from a registered end.
  // The far sign is used only once the distance is known to be positive, where
  // it cannot wrap, so the result matches a signed 16-bit compare.
  logic [IDX_BITS-1:0] distance;
  logic [IDX_BITS-1:0] distance_far;
  logic                at_target;
  logic                behind;
  logic                far_behind;
  logic                beyond_far;
  logic                skip;

  assign distance     = target - centre;
  assign distance_far = target - centre_far;
  assign at_target    = target == centre;
  assign behind       = !distance[IDX_BITS-1] && !at_target;
  assign far_behind   = !distance[IDX_BITS-1] && !distance_far[IDX_BITS-1];
  assign beyond_far   = far_behind && target != centre_far;

  // A column that would leave the window before any sub-block reads it is
  // staged as invalid without reads, one position a cycle.
  assign skip    = !stage_full && !loading && far_behind;
  assign advance = (stage_full && behind) || skip;

  // ROW LOOKUP
  // The lookup serves the next fill: the staging position when the staging is
  // empty and idle, else the position after it.
  logic                  look_next;
  logic [1:0]            look_frame;
  logic [7:0]            look_col;
  logic [ROWS-1:0][7:0]  wanted_row;
  logic [ROWS-1:0]       look_found;
  logic [ROWS-1:0][2:0]  look_slot;

  assign look_next  = stage_full || loading;
  assign look_frame = look_next ? next_frame : stage_frame;
  assign look_col   = look_next ? next_col : stage_col;
  assign wanted_row = look_next ? next_rows : stage_rows;

  always_comb
    for (int i = 0; i < ROWS; i++) begin
      look_found[i] = 1'b0;
      look_slot[i]  = '0;
      for (int s = SLOTS - 1; s >= 0; s--)
        if (slot_busy[s] && slot_complete[s] && slot_frame[s] == look_frame && slot_row[s] == wanted_row[i]) begin
          look_found[i] = 1'b1;
          look_slot[i]  = 3'(s);
        end
    end

  // FILL DESCRIPTOR
  logic                 desc_valid;
  logic [ROWS-1:0]      desc_found;
  logic [ROWS-1:0][2:0] desc_slot;
  logic [7:0]           desc_col;
  logic                 reading;
  logic [2:0]           read_row;          // next row to read while reading
  logic                 read_last;
  logic                 fill_start;
  logic                 reload;

  assign read_last  = reading && read_row == 3'(ROWS - 1);
  assign fill_start = desc_valid && !reading && (stage_full ? behind && !beyond_far : !loading && !far_behind);

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      desc_valid <= 1'b0;
    else if (reload || skip || read_last)
      desc_valid <= 1'b0;
    else if (!desc_valid)
      desc_valid <= 1'b1;

  always_ff @(posedge clk_core)
    if (!desc_valid) begin
      desc_found <= look_found;
      desc_slot  <= look_slot;
      desc_col   <= look_col;
    end

  // READ ISSUE
  // A fill starts only while no read is running, so the row and its slot are
  // chosen by reading alone and fill_start gates just the enables.
  logic [2:0] issue_row;
  logic       issue;
  logic       issue_found;
  logic [2:0] issue_slot;

  assign issue_row   = reading ? read_row : 3'd0;
  assign issue       = fill_start || reading;
  assign issue_found = desc_found[issue_row];
  assign issue_slot  = desc_slot[issue_row];

  always_comb begin
    read_enable_next = '0;
    if (issue && issue_found)
      read_enable_next[issue_slot[2:1]] = 1'b1;
  end

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      reading      <= 1'b0;
      read_row     <= '0;
      read_enable  <= '0;
      read_address <= '0;
    end else begin
      if (fill_start)
        reading <= 1'b1;
      else if (read_last)
        reading <= 1'b0;
      read_row    <= issue ? issue_row + 3'd1 : 3'd0;
      read_enable <= read_enable_next;
      if (issue && issue_found)
        read_address <= {issue_slot[0], desc_col[7:1]};
    end

  // READ RETURN
  // Data comes back two edges after the read register: the macro samples the
  // address, then occ_fbuf registers its output.
  logic [2:0]           return_valid;
  logic [2:0][2:0]      return_row;
  logic [2:0]           return_found;
  logic [2:0][1:0]      return_macro;
  logic [2:0]           return_half;
  logic                 return_last;
  logic [47:0]          return_word;
  logic [BITS-1:0]      return_entry;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      return_valid <= '0;
      return_row   <= '0;
      return_found <= '0;
      return_macro <= '0;
      return_half  <= '0;
    end else begin
      return_valid[0] <= issue;
      return_row[0]   <= issue_row;
      return_found[0] <= issue_found;
      return_macro[0] <= issue_slot[2:1];
      return_half[0]  <= desc_col[0];
      for (int i = 1; i < 3; i++) begin
        return_valid[i] <= return_valid[i-1];
        return_row[i]   <= return_row[i-1];
        return_found[i] <= return_found[i-1];
        return_macro[i] <= return_macro[i-1];
        return_half[i]  <= return_half[i-1];
      end
    end

  assign return_last  = return_valid[2] && return_row[2] == 3'(ROWS - 1);
  assign return_word  = read_data[return_macro[2]];
  assign return_entry = return_half[2] ? return_word[47 -: BITS] : return_word[VEC_BITS-1 -: BITS];

  // RELOAD AT A FRAME START
  // A window that waited at a frame's first position holds columns read before
  // the frame's first rows were complete. Once rows 0 to 2 are complete it steps
  // back by LEAD and loads those columns again, once per frame start.
  logic       frame_first;
  logic [2:0] first_rows;
  logic       window_complete;
  logic       reload_done;

  assign frame_first = stage_first;

  always_comb
    for (int i = 0; i < 3; i++) begin
      first_rows[i] = 1'b0;
      for (int s = 0; s < SLOTS; s++)
        if (slot_busy[s] && slot_complete[s] && slot_frame[s] == stage_frame && slot_row[s] == 8'(i))
          first_rows[i] = 1'b1;
    end

  assign window_complete = &window_valid && &stage_valid;
  assign reload = stage_full && frame_first && !reload_done && idle && at_target &&
                  &first_rows && !window_complete;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      reload_done <= 1'b0;
    else if (reload)
      reload_done <= 1'b1;
    else if (advance && frame_first)
      reload_done <= 1'b0;

  // CENTRE AND STAGING STATE
  // A reload needs a full staging register, so the centre did not move at the
  // edge before it, and the rewound centres are taken from registers loaded
  // every cycle. This keeps reload, which comes late, out of the adders.
  logic [IDX_BITS-1:0] centre_back;
  logic [IDX_BITS-1:0] centre_far_back;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      centre_back     <= -IDX_BITS'(LEAD);
      centre_far_back <= IDX_BITS'(LEAD);
    end else begin
      centre_back     <= centre - IDX_BITS'(LEAD);
      centre_far_back <= centre_far - IDX_BITS'(LEAD);
    end

  always_ff @(posedge clk_core)
    assert (!reload || (centre_back == centre - IDX_BITS'(LEAD) &&
                        centre_far_back == centre_far - IDX_BITS'(LEAD)));

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      centre      <= '0;
      centre_far  <= IDX_BITS'(2 * LEAD);
      stage_frame <= '0;
      stage_block <= '0;
      stage_col   <= 8'(LEAD);
      stage_first <= 1'b1;
      stage_rows  <= FIRST_ROWS;
      next_frame  <= '0;
      next_row    <= '0;
      next_col    <= 8'(LEAD + 1);
      next_rows   <= FIRST_ROWS;
      stage_full  <= 1'b0;
      loading     <= 1'b0;
      stage_valid <= '0;
    end else if (reload) begin
      centre      <= centre_back;
      centre_far  <= centre_far_back;
      stage_col   <= '0;
      stage_first <= 1'b0;
      next_frame  <= stage_frame;
      next_row    <= '0;
      next_col    <= 8'd1;
      next_rows   <= FIRST_ROWS;
      stage_full  <= 1'b0;
      stage_valid <= '0;
    end else if (advance) begin
      centre      <= centre + IDX_BITS'(1);
      centre_far  <= centre_far + IDX_BITS'(1);
      stage_frame <= next_frame;
      stage_block <= next_row[8:1];
      stage_col   <= next_col;
      stage_first <= next_row == 9'd0 && next_col == 8'(LEAD);
      stage_rows  <= next_rows;
      next_frame  <= after_frame;
      next_row    <= after_row;
      next_col    <= after_col;
      next_rows   <= after_rows;
      stage_full  <= 1'b0;
      loading     <= fill_start;
      stage_valid <= '0;
    end else begin
      if (fill_start)
        loading <= 1'b1;
      else if (return_last)
        loading <= 1'b0;
      if (return_last)
        stage_full <= 1'b1;
      if (return_valid[2])
        stage_valid[return_row[2]] <= return_found[2];
    end

  always_ff @(posedge clk_core)
    if (return_valid[2])
      stage_vec[return_row[2]] <= return_entry;

  assign centre_index = centre;

  // SLOT RELEASE
  // A complete slot is released once the staging position is in a later frame,
  // or more than two block rows below it. Tags two frames apart count as later.
  always_comb
    for (int s = 0; s < SLOTS; s++) begin
      logic [1:0] age;
      age = stage_frame - slot_frame[s];
      slot_release[s] = slot_busy[s] && slot_complete[s] &&
                        (age == 2'd1 || (age == 2'd0 && {1'b0, slot_row[s]} + 9'd2 < {1'b0, stage_block}));
    end

endmodule
