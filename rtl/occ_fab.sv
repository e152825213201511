// Fabric read-return bus, one register stage on clk_fab.
module occ_fab (
  input  logic         clk_fab,
  input  logic         rst_n,
  input  logic [135:0] fab_in,
  output logic [135:0] fab_out
);

  always_ff @(posedge clk_fab or negedge rst_n)
    if (!rst_n)
      fab_out <= '0;
    else
      fab_out <= fab_in;

endmodule
