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
  logic accept;
  logic taken;
  logic take_word;
  logic take_row;

  assign ingest_ready = rst_n && !busy;
  assign accept       = !busy && !cfg_error;
  assign taken        = ingest_valid && accept;
  assign take_word    = taken && expect_word;
  assign take_row     = taken && !expect_word;

  // FREE SLOT OF EACH FIELD
  logic [2:0]      slot_free;
  logic [2:0][2:0] free_slot;

  always_comb
    for (int f = 0; f < 3; f++) begin
      slot_free[f] = 1'b0;
      free_slot[f] = '0;
      for (int s = SLOTS - 1; s >= 0; s--)
        if (!slot_busy[f][s]) begin
          slot_free[f] = 1'b1;
          free_slot[f] = 3'(s);
        end
    end

  logic       first_beat;
  logic [2:0] beat_slot;

  assign first_beat = !expect_word && beat == 7'd0;
  assign beat_slot  = first_beat ? free_slot[field] : row_slot;

  // PARSER
  // Registers that only carry data follow the stream without waiting for a
  // taken beat, which keeps ingest_valid off their enables. A bad word is
  // written like a good one, because the error state then fixes every result.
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
      if (first_beat)
        row_slot <= free_slot[field];
      if (take_word) begin
        started     <= 1'b1;
        expect_word <= 1'b0;
        field       <= '0;
        row         <= '0;
        beat        <= '0;
      end
      if (take_row) begin
        beat <= beat_end ? 7'd0 : beat + 7'd1;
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
  // leaves, and its fields follow the stream while it is free. Size entry k+1
  // comes from the next size of word k.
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
      if (expect_word && !bank_valid[frame[0]]) begin
        bank_frame[frame[0]]     <= frame;
        bank_alpha[frame[0]]     <= ingest_data[47:40];
        bank_thr_agree[frame[0]] <= ingest_data[39:36];
        bank_thr_sep[frame[0]]   <= ingest_data[35:32];
      end
      if (take_word) begin
        bank_valid[frame[0]]     <= 1'b1;
        size_width[frame + 2'd1]  <= word_next_width;
        size_height[frame + 2'd1] <= word_next_height;
      end
      if (take_word && !started) begin
        size_width[0]  <= word_width;
        size_height[0] <= word_height;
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
  logic        hold_open;

  assign write_go  = hold_valid && !read_enable[hold_field][hold_macro];
  assign hold_open = !hold_valid || write_go;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      hold_valid <= 1'b0;
    else if (take_row)
      hold_valid <= 1'b1;
    else if (write_go)
      hold_valid <= 1'b0;

  always_ff @(posedge clk_core)
    if (hold_open) begin
      hold_field    <= field;
      hold_macro    <= beat_slot[2:1];
      hold_slot     <= beat_slot;
      hold_last     <= beat_end;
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
          if (slot_release[f][s]) begin
            slot_busy[f][s]     <= 1'b0;
            slot_complete[f][s] <= 1'b0;
          end
      if (first_beat && slot_free[field]) begin
        slot_frame[field][free_slot[field]] <= frame;
        slot_row[field][free_slot[field]]   <= row;
      end
      if (take_row && first_beat)
        slot_busy[field][free_slot[field]] <= 1'b1;
      if (write_go && hold_last)
        slot_complete[hold_field][hold_slot] <= 1'b1;
    end

  // READY
  // ingest_ready is registered, so the state after this edge is predicted here
  // for both outcomes of ingest_valid: the holding register must be free or
  // written in the next cycle, a row's first beat needs a free slot, and a
  // configuration word needs its bank.
  logic       stay_hold_blocked;
  logic       stay_slot_blocked;
  logic       stay_bank_blocked;
  logic       stay_busy;
  logic       move_bank;
  logic [1:0] move_field;
  logic       move_first_beat;
  logic       move_hold_blocked;
  logic       move_slot_blocked;
  logic       move_bank_blocked;
  logic       move_busy;
  logic [1:0] bank_released;
  logic [1:0] bank_taken;
  logic [2:0] slot_open;

  always_comb
    for (int b = 0; b < 2; b++) begin
      bank_released[b] = release_valid && release_frame[0] == 1'(b) && bank_frame[b] == release_frame;
      bank_taken[b]    = bank_valid[b] && !bank_released[b];
    end

  always_comb
    for (int f = 0; f < 3; f++)
      slot_open[f] = (slot_busy[f] & ~slot_release[f]) != '1;

  // no beat taken at this edge
  assign stay_hold_blocked = hold_valid && !write_go && read_enable_next[hold_field][hold_macro];
  assign stay_slot_blocked = first_beat && !slot_open[field];
  assign stay_bank_blocked = expect_word && bank_taken[frame[0]];
  assign stay_busy         = expect_word ? stay_bank_blocked : stay_hold_blocked || stay_slot_blocked;

  // a beat taken at this edge
  assign move_bank         = frame[0] ^ (!expect_word && frame_end);
  assign move_field        = !beat_end ? field : field_end ? 2'd0 : field + 2'd1;
  assign move_first_beat   = beat_end || expect_word;
  assign move_hold_blocked = read_enable_next[field][beat_slot[2:1]];
  assign move_slot_blocked = move_first_beat && !slot_open[move_field];
  assign move_bank_blocked = bank_taken[move_bank];

  always_comb
    if (expect_word)
      move_busy = stay_hold_blocked || move_slot_blocked;
    else if (frame_end)
      move_busy = move_bank_blocked;
    else
      move_busy = move_hold_blocked || move_slot_blocked;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      busy <= 1'b0;
    else if (cfg_error || raster_error)
      busy <= 1'b0;
    else if (ingest_valid && accept)
      busy <= move_busy && !(expect_word && word_bad);
    else
      busy <= stay_busy;

  // A row beat is only taken when the holding register can pass on its old beat.
  always_ff @(posedge clk_core)
    assert (!take_row || hold_open);

endmodule
