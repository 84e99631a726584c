// Wrapper of the single-port 512 x 32 SRAM macro RM_IHPSG13_1P_512x32_c2_bm_bist
module sram_1p_512x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  // The memory enable is forced off during scan shift, so shifting never
  // disturbs the contents.
  logic memory_enable;
  logic read_enable;

  assign memory_enable = enable & ~test_enable;
  assign read_enable = enable & ~write;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (write),
    .A_REN      (read_enable),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0)
  );

endmodule
