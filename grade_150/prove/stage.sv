// Proof that a staged column of block row 0 has rows 1 and 2 alike (mutant 25).
module prove_stage
  import occ_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic [IDX_BITS-1:0]        target,
  input  logic                       idle,
  input  logic [3:0][7:0]            size_width,
  input  logic [3:0][7:0]            size_height,
  input  logic [5:0]                 slot_busy,
  input  logic [5:0]                 slot_complete,
  input  logic [5:0][1:0]            slot_frame,
  input  logic [5:0][7:0]            slot_row,
  input  logic                       window_lead_complete,
  input  logic [2:0][47:0]           sram_data        // macro outputs after this cycle's opening edge
);

  // LOADER
  // It has the parameters of u_loader_cur, and every input but read_data is free.

  logic [5:0]                    slot_release;
  logic [2:0]                    read_enable;
  logic [2:0]                    read_enable_next;
  logic [7:0]                    read_address;
  logic [2:0][47:0]              read_data;
  logic                          advance;
  logic [ROWS-1:0][VEC_BITS-1:0] stage_vec;
  logic [ROWS-1:0]               stage_valid;
  logic [IDX_BITS-1:0]           centre_index;

  occ_loader #(
    .LEAD (CAND_LEAD),
    .BITS (VEC_BITS)
  ) u_loader (
    .clk_core, .rst_n, .target, .idle, .size_width, .size_height,
    .slot_busy, .slot_complete, .slot_frame, .slot_row, .slot_release,
    .read_enable, .read_enable_next, .read_address, .read_data,
    .window_lead_complete, .advance, .stage_vec, .stage_valid, .centre_index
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
  end

  // two consecutive reads of one address
  always_comb
    if (!first_cycle && !second_cycle)
      for (int m = 0; m < 3; m++)
        if (sampled_enable[m] && sampled_enable_before[m] && sampled_address == sampled_address_before)
          assume (sram_data[m] == sram_data_before[m]);

  // PROPERTY
  // Rows 1 and 2 of a column are one picture row at block row 0.
  logic rows_same;

  assign rows_same = u_loader.stage_rows[1] == u_loader.stage_rows[2];

  always_comb
    if (rst_n && advance && rows_same)
      stage_rows_1_2: assert (stage_valid[1] == stage_valid[2] && (!stage_valid[1] || stage_vec[1] == stage_vec[2]));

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
      if (u_loader.stage_full && rows_same)
        inv_full_same: assert (stage_valid[1] == stage_valid[2] && (!stage_valid[1] || stage_vec[1] == stage_vec[2]));
    end
`endif

  // REACHABILITY
  always_comb
    if (rst_n && advance && rows_same)
      cover_valid: cover (stage_valid[1] && stage_valid[2] && u_loader.stage_full);

endmodule
