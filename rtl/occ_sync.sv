// Two-flop synchronizer for a level signal.
module occ_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic level_in,
  output logic level_out
);

  logic stage_first;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_first <= 1'b0;
      level_out   <= 1'b0;
    end else begin
      stage_first <= level_in;
      level_out   <= stage_first;
    end

endmodule
