// Occlusion classifier of the frame-rate converter, top level.
module occ #(
  parameter int REACH = 12
) (
  // CORE CLOCK AND RESET
  input  logic         clk_core,
  input  logic         rst_core_n,

  // VECTOR INGEST
  input  logic [47:0]  ingest_data,
  input  logic         ingest_valid,
  output logic         ingest_ready,

  // INTERPOLATOR
  input  logic         req_strobe,
  output logic         res_valid,
  output logic [47:0]  res_data,

  // FABRIC FEEDTHROUGH
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic [135:0] fab_in,
  output logic [135:0] fab_out,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

endmodule
