// Vector ingest, which parses the stream and writes each row into its field's buffers.
module occ_ingest (
  input  logic                    clk_core,
  input  logic                    rst_n,

  // STREAM
  input  logic [47:0]             ingest_data,
  input  logic                    ingest_valid,
  output logic                    ingest_ready,

  // SEQUENCER
  input  logic                    release_valid,
  input  logic [1:0]              release_frame,
  input  logic                    raster_error,
  output logic                    started,
  output logic                    cfg_error,

  // CONFIGURATION BANKS AND FRAME SIZES
  output logic [1:0]              bank_valid,
  output logic [1:0][1:0]         bank_frame,
  output logic [1:0][7:0]         bank_alpha,
  output logic [1:0][3:0]         bank_thr_agree,
  output logic [1:0][3:0]         bank_thr_sep,
  output logic [3:0][7:0]         size_width,
  output logic [3:0][7:0]         size_height,

  // ROW SLOTS, ONE TABLE PER FIELD
  output logic [2:0][5:0]         slot_busy,
  output logic [2:0][5:0]         slot_complete,
  output logic [2:0][5:0][1:0]    slot_frame,
  output logic [2:0][5:0][7:0]    slot_row,
  input  logic [2:0][5:0]         slot_release,

  // FIELD BUFFER WRITES, PER FIELD AND MACRO
  input  logic [2:0][2:0]         read_enable,
  input  logic [2:0][2:0]         read_enable_next,
  output logic [2:0][2:0]         write_enable,
  output logic [7:0]              write_address,
  output logic [47:0]             write_data
);

  localparam int SLOTS = 6;

  // STREAM POSITION
  logic       expect_word;            // the next beat is a configuration word
  logic [1:0] frame;                  // frame of the stream, modulo 4
  logic [1:0] field;
  logic [7:0] row;
  logic [6:0] beat;
  logic [2:0] row_slot;

  logic [7:0] width;
  logic [7:0] height;
  logic       beat_end;
  logic       field_end;
  logic       frame_end;

  assign width     = size_width[frame];
  assign height    = size_height[frame];
  assign beat_end  = beat == 7'(width[7:1] - 8'd1);
  assign field_end = beat_end && field == 2'd2;
  assign frame_end = field_end && row == height - 8'd1;

  // CONFIGURATION WORD
  logic [7:0] word_width;
  logic [7:0] word_height;
  logic [7:0] word_next_width;
  logic [7:0] word_next_height;
  logic       word_bad;

  function automatic logic legal_size(logic [7:0] blocks_wide, logic [7:0] blocks_high);
    return !blocks_wide[0] && blocks_wide >= 8'd16 && blocks_wide <= 8'd240 &&
           blocks_high >= 8'd4 && blocks_high <= 8'd135;
  endfunction

  assign word_width       = ingest_data[31:24];
  assign word_height      = ingest_data[23:16];
  assign word_next_width  = ingest_data[15:8];
  assign word_next_height = ingest_data[7:0];
  assign word_bad = !legal_size(word_width, word_height) ||
                    !legal_size(word_next_width, word_next_height) ||
                    (started && (word_width != width || word_height != height));

  // BEAT TAKEN
  logic busy;                         // holds ingest_ready low
  logic taken;
  logic take_word;
  logic take_row;

  assign ingest_ready = rst_n && !busy;
  assign taken        = ingest_valid && ingest_ready && !cfg_error;
  assign take_word    = taken && expect_word;
  assign take_row     = taken && !expect_word;

  // FREE SLOT OF EACH FIELD
  logic [2:0][2:0] free_slot;

  always_comb
    for (int f = 0; f < 3; f++) begin
      free_slot[f] = '0;
      for (int s = SLOTS - 1; s >= 0; s--)
        if (!slot_busy[f][s])
          free_slot[f] = 3'(s);
    end

  logic [2:0] beat_slot;
  assign beat_slot = beat == 7'd0 ? free_slot[field] : row_slot;

  // PARSER
  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      cfg_error   <= 1'b0;
      started     <= 1'b0;
      expect_word <= 1'b1;
      frame       <= '0;
      field       <= '0;
      row         <= '0;
      beat        <= '0;
      row_slot    <= '0;
    end else begin
      if (raster_error || (take_word && word_bad))
        cfg_error <= 1'b1;
      if (take_word && !word_bad) begin
        started     <= 1'b1;
        expect_word <= 1'b0;
        field       <= '0;
        row         <= '0;
        beat        <= '0;
      end
      if (take_row) begin
        row_slot <= beat_slot;
        beat     <= beat_end ? 7'd0 : beat + 7'd1;
        if (beat_end)
          field <= field_end ? 2'd0 : field + 2'd1;
        if (field_end)
          row <= row + 8'd1;
        if (frame_end) begin
          expect_word <= 1'b1;
          frame       <= frame + 2'd1;
        end
      end
    end

  // CONFIGURATION BANKS AND FRAME SIZES
  // Bank b holds the frame with bit 0 equal to b until that frame's last result
  // leaves. Size entry k+1 comes from the next size of word k.
  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      bank_valid     <= '0;
      bank_frame     <= '0;
      bank_alpha     <= '0;
      bank_thr_agree <= '0;
      bank_thr_sep   <= '0;
      size_width     <= '0;
      size_height    <= '0;
    end else begin
      if (release_valid && bank_frame[release_frame[0]] == release_frame)
        bank_valid[release_frame[0]] <= 1'b0;
      if (take_word && !word_bad) begin
        bank_valid[frame[0]]         <= 1'b1;
        bank_frame[frame[0]]         <= frame;
        bank_alpha[frame[0]]         <= ingest_data[47:40];
        bank_thr_agree[frame[0]]     <= ingest_data[39:36];
        bank_thr_sep[frame[0]]       <= ingest_data[35:32];
        size_width[frame]            <= word_width;
        size_height[frame]           <= word_height;
        size_width[frame + 2'd1]     <= word_next_width;
        size_height[frame + 2'd1]    <= word_next_height;
      end
    end

  // HOLDING REGISTER
  // A taken row beat waits here for a cycle in which its macro is not read.
  logic        hold_valid;
  logic [1:0]  hold_field;
  logic [1:0]  hold_macro;
  logic [2:0]  hold_slot;
  logic        hold_last;
  logic        write_go;

  assign write_go = hold_valid && !read_enable[hold_field][hold_macro];

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_field <= '0;
      hold_macro <= '0;
      hold_slot  <= '0;
      hold_last  <= 1'b0;
    end else if (take_row) begin
      hold_valid <= 1'b1;
      hold_field <= field;
      hold_macro <= beat_slot[2:1];
      hold_slot  <= beat_slot;
      hold_last  <= beat_end;
    end else if (write_go)
      hold_valid <= 1'b0;

  always_ff @(posedge clk_core)
    if (take_row) begin
      write_data    <= ingest_data;
      write_address <= {beat_slot[0], beat};
    end

  always_comb begin
    write_enable = '0;
    write_enable[hold_field][hold_macro] = write_go;
  end

  // ROW SLOT TABLES
  // A slot is taken by the first beat of a row and marked complete when the
  // row's last word is written, so that a lookup never reads ahead of the data.
  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      slot_busy     <= '0;
      slot_complete <= '0;
      slot_frame    <= '0;
      slot_row      <= '0;
    end else begin
      for (int f = 0; f < 3; f++)
        for (int s = 0; s < SLOTS; s++)
          if (slot_release[f][s])
            slot_busy[f][s] <= 1'b0;
      if (take_row && beat == 7'd0) begin
        slot_busy[field][beat_slot]     <= 1'b1;
        slot_complete[field][beat_slot] <= 1'b0;
        slot_frame[field][beat_slot]    <= frame;
        slot_row[field][beat_slot]      <= row;
      end
      if (write_go && hold_last)
        slot_complete[hold_field][hold_slot] <= 1'b1;
    end

  // READY
  // ingest_ready is registered, so the state after this edge is predicted here:
  // the holding register must be free or written in the next cycle, a row's
  // first beat needs a free slot, and a configuration word needs its bank.
  logic        next_expect_word;
  logic        next_bank;
  logic [1:0]  next_field;
  logic        next_first_beat;
  logic        next_hold_valid;
  logic [1:0]  next_hold_field;
  logic [1:0]  next_hold_macro;
  logic        hold_blocked;
  logic        slot_blocked;
  logic        bank_blocked;
  logic        next_error;
  logic [1:0]  bank_released;

  always_comb begin
    next_expect_word = expect_word;
    next_bank        = frame[0];
    next_field       = field;
    next_first_beat  = beat == 7'd0;
    if (take_word)
      next_expect_word = word_bad;
    if (take_row) begin
      next_expect_word = frame_end;
      next_bank        = frame[0] ^ frame_end;
      next_field       = !beat_end ? field : field_end ? 2'd0 : field + 2'd1;
      next_first_beat  = beat_end;
    end
  end

  assign next_hold_valid = take_row || (hold_valid && !write_go);
  assign next_hold_field = take_row ? field : hold_field;
  assign next_hold_macro = take_row ? beat_slot[2:1] : hold_macro;

  always_comb
    for (int b = 0; b < 2; b++)
      bank_released[b] = release_valid && release_frame[0] == 1'(b) && bank_frame[b] == release_frame;

  assign hold_blocked = next_hold_valid && read_enable_next[next_hold_field][next_hold_macro];
  assign slot_blocked = next_first_beat && (slot_busy[next_field] & ~slot_release[next_field]) == '1;
  assign bank_blocked = bank_valid[next_bank] && !bank_released[next_bank];
  assign next_error   = cfg_error || raster_error || (take_word && word_bad);

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      busy <= 1'b0;
    else if (next_error)
      busy <= 1'b0;
    else if (next_expect_word)
      busy <= bank_blocked;
    else
      busy <= hold_blocked || slot_blocked;

endmodule
