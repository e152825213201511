// Compares the kit's ihp_dff_r table with its edge-triggered form under random single-input changes.
`timescale 1ns/10ps
module picture_dff_tb;

  logic clk = 1'b0;
  logic d   = 1'b0;
  logic r   = 1'b0;
  wire  table_q;
  wire  block_q;

  ihp_dff_r       u_table (table_q, 1'b0, clk, d, r, 1'b0);
  ihp_dff_r_block u_block (block_q, 1'b0, clk, d, r, 1'b0);

  int steps;
  int edges      = 0;
  int resets     = 0;
  int mismatches = 0;

  initial begin
    if (!$value$plusargs("steps=%d", steps)) steps = 20000;
    #1 r = 1'b1;
    #1 r = 1'b0;

    // One input changes at a time, the reset seldom.
    for (int step = 0; step < steps; step++) begin
      #1;
      case ($urandom_range(0, 9))
        0:       begin r = !r; resets += r; end
        1, 2, 3: d = !d;
        default: begin clk = !clk; edges += clk; end
      endcase
      #1;
      if (table_q !== block_q) begin
        mismatches++;
        if (mismatches <= 5)
          $display("step %0d: clk %b d %b r %b, table %b, block %b", step, clk, d, r, table_q, block_q);
      end
    end
    $display("dff table check: %0d steps, %0d rising clock edges, %0d resets, %0d mismatches", steps, edges, resets,
             mismatches);
    $finish;
  end

endmodule
