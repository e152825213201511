// Projection window of one field, a shift register of block columns.
module occ_window
  import occ_pkg::*;
#(
  parameter int REACH = OCC_REACH
) (
  input  logic                                          clk_core,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // STAGING COLUMN
  input  logic                                          advance,
  input  logic [ROWS-1:0][MOTION_BITS-1:0]              stage_vec,
  input  logic [ROWS-1:0]                               stage_valid,

  // WINDOW, SLOT 0 AT CW-REACH
  output logic [2*REACH:0][ROWS-1:0][MOTION_BITS-1:0]   win_vec,
  output logic [2*REACH:0][ROWS-1:0]                    win_valid
);

  localparam int TOP = 2*REACH;

  // ONE GATED CLOCK PER ROW SLOT
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic                                row_clk;
    logic [TOP:0][MOTION_BITS-1:0]       column_vec;
    logic [TOP:0]                        column_valid;

    occ_icg u_icg (
      .clk       (clk_core),
      .enable    (advance),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    // Every edge of the gated clock is an advance, so the shift needs no enable.
    always_ff @(posedge row_clk) begin
      column_vec <= {stage_vec[row], column_vec[TOP:1]};
    end

    always_ff @(posedge row_clk or negedge rst_n) begin
      if (!rst_n) begin
        column_valid <= '0;
      end else begin
        column_valid <= {stage_valid[row], column_valid[TOP:1]};
      end
    end

    for (genvar slot = 0; slot <= TOP; slot++) begin : g_slot
      assign win_vec[slot][row]   = column_vec[slot];
      assign win_valid[slot][row] = column_valid[slot];
    end
  end

endmodule
