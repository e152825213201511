// Gather port, one projected entry read from a projection window.
module occ_gather
  import occ_pkg::*;
#(
  parameter int REACH     = OCC_REACH,
  parameter int SLOT_BITS = $clog2(2*REACH+1)
) (
  input  logic                                          clk_core,
  input  logic                                          rst_n,

  // WINDOW
  input  logic [2*REACH:0][ROWS-1:0][MOTION_BITS-1:0]   win_vec,
  input  logic [2*REACH:0][ROWS-1:0]                    win_valid,
  input  logic [IDX_BITS-1:0]                           centre_index,

  // STAGE A2
  input  logic                                          read_valid,
  input  logic                                          read_first,
  input  logic [IDX_BITS-1:0]                           read_centre,
  input  logic [SLOT_BITS-1:0]                          read_col,
  input  logic [2:0]                                    read_row,

  // STAGE G2
  output logic [MOTION_BITS-1:0]                        entry_vec,
  output logic                                          entry_underrun
);

  // STAGE G1, COLUMN SELECT IN EVERY ROW
  // An AND-OR select keeps the 25-way choice to one level of decode and a
  // shallow OR tree, and gives zero for a slot beyond the window.
  logic [ROWS-1:0][MOTION_BITS-1:0] column_vec;
  logic [ROWS-1:0]                  column_valid;

  always_comb begin
    column_vec   = '0;
    column_valid = '0;
    for (int col = 0; col <= 2*REACH; col++) begin
      for (int row = 0; row < ROWS; row++) begin
        column_vec[row]   |= {MOTION_BITS{read_col == SLOT_BITS'(col)}} & win_vec[col][row];
        column_valid[row] |= (read_col == SLOT_BITS'(col)) && win_valid[col][row];
      end
    end
  end

  logic [ROWS-1:0][MOTION_BITS-1:0] row_vec;
  logic [ROWS-1:0]                  row_valid;
  logic [2:0]                       row_slot;
  logic                             centre_miss;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      row_valid   <= '0;
      centre_miss <= 1'b0;
    end else begin
      row_valid   <= column_valid;
      centre_miss <= read_valid && read_first && (centre_index != read_centre);
    end
  end

  always_ff @(posedge clk_core) begin
    row_vec  <= column_vec;
    row_slot <= read_row;
  end

  // STAGE G2, ROW SELECT
  logic [MOTION_BITS-1:0] select_vec;
  logic                   select_valid;

  always_comb begin
    select_vec   = '0;
    select_valid = 1'b0;
    for (int row = 0; row < ROWS; row++) begin
      select_vec   |= {MOTION_BITS{row_slot == 3'(row)}} & row_vec[row];
      select_valid |= (row_slot == 3'(row)) && row_valid[row];
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      entry_underrun <= 1'b0;
    end else begin
      entry_underrun <= !select_valid || centre_miss;
    end
  end

  always_ff @(posedge clk_core) begin
    entry_vec <= select_vec;
  end

endmodule
