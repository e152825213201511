// Resets the netlist in functional mode with idle inputs and looks for X or Z on the control outputs.
`timescale 1ns/10ps
module xcheck_tb;

  localparam real CORE_HALF = 3.759;        // 133 MHz
  localparam real FAB_HALF = 3.125;         // 160 MHz
  localparam int  RESET_CYCLES = 8;
  localparam int  RUN_CYCLES = 400;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic [135:0] fab_in = {17{8'ha5}};
  wire          ingest_ready;
  wire          res_valid;
  wire  [47:0]  res_data;
  wire  [135:0] fab_out;
  wire  [8:0]   scan_out;

  occ dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .ingest_data  (48'h3c5a_0f96_c3a5),
    .ingest_valid (1'b0),
    .ingest_ready (ingest_ready),
    .req_strobe   (1'b0),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .clk_fab      (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .fab_in       (fab_in),
    .fab_out      (fab_out),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FAB_HALF) clk_fab = ~clk_fab;

  // RESETS
  // Both resets are low from time 0 and rise between clock edges, the fabric one later.
  initial begin
    #(2 * CORE_HALF * RESET_CYCLES + 1.3);
    rst_core_n = 1'b1;
    #(5 * FAB_HALF + 0.7);
    rst_fab_n = 1'b1;
  end

  // The feedthrough input shifts, so that fab_out must follow a changing known value.
  always @(negedge clk_fab)
    fab_in <= {fab_in[134:0], fab_in[135] ^ fab_in[100]};

  // CORE OUTPUTS
  // Every rising edge is checked, reset included, because the outputs are defined
  // as 0 from the first edge of a reset. A sample is taken before the edge's own
  // updates reach the pins.
  int core_edge = 0;                        // since the reset rose, 0 in reset
  int core_checked = 0;
  int core_bad = 0;
  int ready_bad = 0;
  int valid_bad = 0;
  int data_bad = 0;
  logic ready_seen = 1'b0;

  always @(posedge clk_core) begin
    core_edge = rst_core_n ? core_edge + 1 : 0;
    core_checked++;
    ready_bad += $isunknown(ingest_ready);
    valid_bad += $isunknown(res_valid);
    data_bad += $isunknown(res_data);
    if ($isunknown({ingest_ready, res_valid, res_data})) begin
      if (core_bad == 0)
        $display("first X at clk_core edge %0d after the reset rose: ingest_ready %b res_valid %b res_data %h",
                 core_edge, ingest_ready, res_valid, res_data);
      core_bad++;
    end
    ready_seen |= ingest_ready === 1'b1;
  end

  // FEEDTHROUGH OUTPUTS
  int fab_edge = 0;
  int fab_checked = 0;
  int fab_bad = 0;

  always @(posedge clk_fab) begin
    fab_edge = rst_fab_n ? fab_edge + 1 : 0;
    fab_checked++;
    if ($isunknown(fab_out)) begin
      if (fab_bad == 0)
        $display("first X at clk_fab edge %0d after the reset rose: fab_out %h", fab_edge, fab_out);
      fab_bad++;
    end
  end

  // SPARE FLOPS
  // Every spare flop with an open output, a free one held by its tied reset,
  // must read 0 at each clk_core edge. The list comes from the netlist.
  int spare_checked = 0;
  int spare_bad = 0;
  `include "xcheck_spares.svh"

  // REPORT
  initial begin
    #(2 * CORE_HALF * (RESET_CYCLES + RUN_CYCLES));
    $display("output        clock     samples  unknown");
    $display("ingest_ready  clk_core  %7d  %7d", core_checked, ready_bad);
    $display("res_valid     clk_core  %7d  %7d", core_checked, valid_bad);
    $display("res_data      clk_core  %7d  %7d", core_checked, data_bad);
    $display("fab_out       clk_fab   %7d  %7d", fab_checked, fab_bad);
    $display("last values: ingest_ready %b res_valid %b res_data %h scan_out %b",
             ingest_ready, res_valid, res_data, scan_out);
    $display("ingest_ready high at some sampled edge: %0d", ready_seen);
    $display("spare flops held at 0: %0d flops, %0d samples, %0d not 0", SPARE_FLOPS, spare_checked, spare_bad);
    $display("xcheck done: %0d core and %0d fabric edges after the resets rose",
             core_edge, fab_edge);
    $finish;
  end

endmodule
