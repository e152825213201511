// Field buffer, one SRAM macro with a read port, a write port and registered read data.
module occ_fbuf (
  input  logic        clk_core,

  // READ PORT, PRIORITY
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [47:0] read_data,

  // WRITE PORT
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [47:0] write_data
);

  logic [47:0] sram_data;

  // MACRO
  // A_DLY is tied high as the datasheet asks, and the BIST port is held inactive.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
    .A_CLK       (clk_core),
    .A_MEN       (read_enable | write_enable),
    .A_WEN       (write_enable & ~read_enable),
    .A_REN       (read_enable),
    .A_ADDR      (read_enable ? read_address : write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_data),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // READ DATA REGISTER
  // The macro output arrives late in the cycle, so it goes straight into flip-flops.
  always_ff @(posedge clk_core)
    read_data <= sram_data;

endmodule
