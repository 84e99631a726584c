// Wrapper of the two-port 512 x 32 SRAM macro RM_IHPSG13_2P_512x32_c2_bm_bist.
// Port A only reads, port B only writes. Read data appear after the clock
// edge that samples the address and hold until the next read. Both memory
// enables are forced off while test_enable (scan_en) is high. The read and
// write enables follow their port's select, because the macro draws current
// at a deselected edge while either is high. The BIST inputs are tied to 0,
// the bit masks to all ones, A_DLY and B_DLY to 1.
module sram_2p_512x32 (
  input  logic        clk,
  input  logic        test_enable,
  // port A: read
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  // port B: write
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data
);

  logic read_memory_enable;
  logic write_memory_enable;
  logic [31:0] unused_port_b_data;

  assign read_memory_enable  = read_enable & ~test_enable;
  assign write_memory_enable = write_enable & ~test_enable;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (read_memory_enable),
    .A_WEN      (1'b0),
    .A_REN      (read_memory_enable),
    .A_ADDR     (read_address),
    .A_DIN      (32'd0),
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
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (write_memory_enable),
    .B_WEN      (write_memory_enable),
    .B_REN      (1'b0),
    .B_ADDR     (write_address),
    .B_DIN      (write_data),
    .B_DLY      (1'b1),
    .B_DOUT     (unused_port_b_data),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );

endmodule
