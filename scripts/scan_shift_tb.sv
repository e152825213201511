// Shifts a pattern through every scan chain of the netlist and compares scan_out with scan_in.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real HALF_PERIOD = 20.0;       // 40 ns shift clock on both domains
  localparam int MARKERS = 64;              // walking 1 and walking 0 ahead of the random bits

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;
  wire          ingest_ready;
  wire          res_valid;
  wire  [47:0]  res_data;
  wire  [135:0] fab_out;

  occ dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .ingest_data  (48'd0),
    .ingest_valid (1'b0),
    .ingest_ready (ingest_ready),
    .req_strobe   (1'b0),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .clk_fab      (clk_fab),
    .rst_fab_n    (rst_fab_n),
    .fab_in       (136'd0),
    .fab_out      (fab_out),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_fab = ~clk_fab;

  // Both resets follow their pins under test_mode and are released before the first edge.
  initial begin
    #(HALF_PERIOD / 4);
    rst_core_n = 1'b1;
    rst_fab_n = 1'b1;
  end

  // PATTERN
  function automatic logic random_bit(input int chain, input int index);
    logic [31:0] mix;
    mix = index * 32'h9e3779b1 + chain * 32'h7f4a7c15 + 32'h2545f491;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    return mix[13];
  endfunction

  function automatic logic stream_bit(input int chain, input int index);
    if (index < MARKERS / 2)
      return index == 8;
    if (index < MARKERS)
      return index != MARKERS / 2 + 8;
    return random_bit(chain, index);
  endfunction

  // SHIFT AND COMPARE
  int   length [CHAINS];
  logic invert [CHAINS];
  int   compared [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  int   longest;
  int   pattern_bits;
  int   edges;
  int   value;
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL testbench: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value))
        value = 0;
      invert[chain] = value[0];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      if (length[chain] > longest)
        longest = length[chain];
    end
    pattern_bits = longest + 128;
    edges = pattern_bits + longest;

    // Step n starts at a falling edge, after n rising edges.
    for (int step = 0; step <= edges; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && step >= length[chain] && step - length[chain] < pattern_bits) begin
          expected = stream_bit(chain, step - length[chain]) ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = step - length[chain];
          end
        end
        scan_in[chain] = step < pattern_bits ? stream_bit(chain, step) : 1'b0;
      end
      #(2 * HALF_PERIOD);
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %0d length %0d compared %0d mismatches %0d first %0d",
               chain, length[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    $display("shift done after %0d edges, pattern of %0d bits", edges, pattern_bits);
    $finish;
  end

endmodule
