// Port register of one sample stream, sign-extended to the transform width
module sample_input
  import correlator_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 valid_in,
  input  logic [7:0]           i_in,
  input  logic [7:0]           q_in,

  output logic                 valid,
  output logic [FFT_WIDTH-1:0] re,
  output logic [FFT_WIDTH-1:0] im
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= valid_in;
    end
  end

  // sample data, clocked only with a sample
  logic sample_clk;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    re <= {{(FFT_WIDTH - 8){i_in[7]}}, i_in};
    im <= {{(FFT_WIDTH - 8){q_in[7]}}, q_in};
  end

endmodule
