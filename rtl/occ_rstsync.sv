// Reset synchronizer, asserted at once and released after two clock edges.
module occ_rstsync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk or negedge rst_async_n)
    if (!rst_async_n) begin
      stage_first  <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first  <= 1'b1;
      stage_second <= stage_first;
    end

  // TEST BYPASS
  assign rst_n = test_mode ? rst_async_n : stage_second;

endmodule
