// Proof that a window column staged with row 2 outside the picture holds slot 2 invalid (mutant 25).
module prove_outside
  import occ_pkg::*;
(
  input  logic                       rst_n,
  input  logic [IDX_BITS-1:0]        target,
  input  logic                       idle,
  input  logic [3:0][7:0]            size_width,
  input  logic [3:0][7:0]            size_height,
  input  logic [5:0]                 slot_busy,
  input  logic [5:0]                 slot_complete,
  input  logic [5:0][1:0]            slot_frame,
  input  logic [5:0][7:0]            slot_row,
  input  logic [2:0][47:0]           sram_data,       // macro outputs after this cycle's opening edge
  input  logic                       scan_en,
  input  logic                       iss_valid,
  input  logic [2:0]                 iss_pair,
  input  ctx_t                       iss_ctx,
  input  bounds_t                    iss_bounds
);

  // CLOCK
  // The proof is multiclock for the gated window clock, so clk_core rises every second step.
  logic clk_core;

  formal_clock u_clock (.clk (clk_core));

  // LOADER
  // It has the parameters of u_loader_cur, and its inputs from the sequencer
  // and the ingest are free, as are the issue inputs of occ_candwin.
  logic [5:0]                    slot_release;
  logic [2:0]                    read_enable;
  logic [2:0]                    read_enable_next;
  logic [7:0]                    read_address;
  logic [2:0][47:0]              read_data;
  logic                          advance;
  logic [ROWS-1:0][VEC_BITS-1:0] stage_vec;
  logic [ROWS-1:0]               stage_valid;
  logic [IDX_BITS-1:0]           centre_index;
  logic                          window_lead_complete;

  occ_loader #(
    .LEAD (CAND_LEAD),
    .BITS (VEC_BITS)
  ) u_loader (
    .clk_core, .rst_n, .target, .idle, .size_width, .size_height,
    .slot_busy, .slot_complete, .slot_frame, .slot_row, .slot_release,
    .read_enable, .read_enable_next, .read_address, .read_data,
    .window_lead_complete, .advance, .stage_vec, .stage_valid, .centre_index
  );

  // CANDIDATE WINDOW
  logic                     lead_complete;
  logic                     pair_valid;
  logic                     pair_first;
  ctx_t                     pair_ctx;
  logic [1:0][VEC_BITS-1:0] pair_cand;

  assign window_lead_complete = lead_complete;

  occ_candwin u_candwin (
    .clk_core, .rst_n, .scan_en, .advance, .stage_vec, .stage_valid, .centre_index,
    .lead_complete, .iss_valid, .iss_pair, .iss_ctx, .iss_bounds,
    .pair_valid, .pair_first, .pair_ctx, .pair_cand
  );

  // FIELD BUFFERS
  // The macro outputs are free, except that two consecutive read edges at one
  // address give one word. occ_fbuf writes nothing at a read edge, so no write
  // can come between them.
  logic [2:0]       sampled_enable;      // read at this cycle's opening edge
  logic [7:0]       sampled_address;
  logic [2:0]       sampled_enable_before;
  logic [7:0]       sampled_address_before;
  logic [2:0][47:0] sram_data_before;

  always_ff @(posedge clk_core) begin
    read_data              <= sram_data;
    sampled_enable         <= read_enable;
    sampled_address        <= read_address;
    sampled_enable_before  <= sampled_enable;
    sampled_address_before <= sampled_address;
    sram_data_before       <= sram_data;
  end

  // RESET
  // Low in the first cycle and free after it.
  logic first_cycle = 1'b1;
  logic second_cycle = 1'b0;

  always_ff @(posedge clk_core) begin
    first_cycle  <= 1'b0;
    second_cycle <= first_cycle;
  end

  always_comb begin
    if (first_cycle)
      assume (!rst_n);
    assume (!scan_en);
  end

  // two consecutive reads of one address
  always_comb
    if (!first_cycle && !second_cycle)
      for (int m = 0; m < 3; m++)
        if (sampled_enable[m] && sampled_enable_before[m] && sampled_address == sampled_address_before)
          assume (sram_data[m] == sram_data_before[m]);

  // ROW SLOTS
  // No slot holds row 255, as issue.sby proves for the current field.
  always_comb
    for (int s = 0; s < 6; s++)
      if (slot_busy[s])
        assume (slot_row[s] != 8'd255);

  // PROPERTY
  // column_outside marks the window columns that were staged with row 2 at
  // 255, the row that a zero height gives.
  logic       rows_same;
  logic       outside;
  logic [4:0] column_outside;

  assign rows_same = u_loader.stage_rows[1] == u_loader.stage_rows[2];
  assign outside   = u_loader.stage_rows[2] == 8'd255;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      column_outside <= '0;
    else if (advance)
      column_outside <= {outside, column_outside[4:1]};

  for (genvar k = 0; k < 5; k++) begin : g_column
    always_comb
      if (rst_n && column_outside[k])
        window_row_2_outside: assert (!u_candwin.win_valid[k][2]);
  end

  // A column not staged since the reset holds no valid slot.
  logic [4:0] column_staged;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      column_staged <= '0;
    else if (advance)
      column_staged <= {1'b1, column_staged[4:1]};

  for (genvar k = 0; k < 5; k++) begin : g_unstaged
    always_comb
      if (rst_n && !column_staged[k])
        window_unstaged: assert (u_candwin.win_valid[k] == '0);
  end

`ifndef PROPERTY_ONLY
  // INVARIANTS
  logic [ROWS-1:0][7:0] desc_rows;

  always_ff @(posedge clk_core)
    if (!u_loader.desc_valid)
      desc_rows <= u_loader.wanted_row;

  always_comb
    if (rst_n && !first_cycle) begin
      // descriptor
      if (desc_rows[1] == desc_rows[2])
        inv_desc_same: assert (u_loader.desc_found[1] == u_loader.desc_found[2] &&
                               u_loader.desc_slot[1] == u_loader.desc_slot[2]);
      for (int i = 0; i < ROWS; i++)
        assert (u_loader.desc_slot[i] < 3'd6);
      for (int i = 0; i < 3; i++)
        assert (u_loader.return_macro[i] < 2'd3);
      if (u_loader.desc_valid)
        inv_desc_rows: assert (desc_rows == (u_loader.reading || !u_loader.look_next ? u_loader.stage_rows : u_loader.next_rows));
      // staging register
      if (!u_loader.stage_full && !u_loader.loading)
        inv_stage_empty: assert (stage_valid == '0 && u_loader.return_valid == '0 && !u_loader.reading);
      if (u_loader.stage_full)
        inv_full_quiet: assert (u_loader.return_valid == '0 && !u_loader.reading && !u_loader.loading);
      if (advance && rows_same)
        stage_rows_1_2: assert (stage_valid[1] == stage_valid[2] && (!stage_valid[1] || stage_vec[1] == stage_vec[2]));
      // row 255
      if (u_loader.desc_valid && desc_rows[2] == 8'd255)
        inv_desc_outside: assert (!u_loader.desc_found[2]);
      if (outside && (u_loader.stage_full || u_loader.loading))
        inv_stage_outside: assert (!stage_valid[2]);
      for (int i = 0; i < 3; i++)
        if (u_loader.return_valid[i] && u_loader.return_row[i] == 3'd2 && outside)
          assert (!u_loader.return_found[i]);
      if (u_loader.stage_full && rows_same)
        inv_full_same: assert (stage_valid[1] == stage_valid[2] && (!stage_valid[1] || stage_vec[1] == stage_vec[2]));
    end
`endif

  // REACHABILITY
  always_comb
    if (rst_n)
      cover_outside: cover (column_outside[2] && u_candwin.win_valid[2][1]);

endmodule
