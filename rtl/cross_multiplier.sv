// Conjugate multiplier of the cross-spectrum.
//
// Each steered reflected bin R' is multiplied by the conjugate of its direct
// bin D, exactly, and the product is shifted right by PROD_SHIFT with rounding
// and saturated to 32 bits. The bins are registered on arrival, the four
// partial products take one cycle, the sums with the rounding constant
// another, and the shift and saturation a third, so a bin leaves four cycles
// after it arrived.
module cross_multiplier
  import correlator_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        in_valid,
  input  logic                        in_first,
  input  logic                        in_last,
  input  logic [9:0]                  in_index,
  input  logic signed [FFT_WIDTH-1:0] in_direct_re,
  input  logic signed [FFT_WIDTH-1:0] in_direct_im,
  input  logic signed [FFT_WIDTH-1:0] in_reflected_re,
  input  logic signed [FFT_WIDTH-1:0] in_reflected_im,
  input  frame_token_t                in_token,
  input  logic [7:0]                  in_flags,

  output logic                        out_valid,
  output logic                        out_first,
  output logic                        out_last,
  output logic [9:0]                  out_index,
  output logic signed [31:0]          out_re,
  output logic signed [31:0]          out_im,
  output frame_token_t                out_token,
  output logic [7:0]                  out_flags
);

  localparam int W = FFT_WIDTH;
  localparam int LATENCY = 4;
  localparam int PRODUCT_WIDTH = 2 * W;
  // Two more bits than the largest sum, 2 * 2**(2W-2), so that a rounding
  // constant of up to 2**30 fits at every accepted W.
  localparam int SUM_WIDTH = ACCUMULATOR_WIDTH + 2;
  localparam logic signed [31:0] MAXIMUM = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] MINIMUM = 32'sh8000_0000;

  logic gated_clk;
  logic [LATENCY:1] stage_valid;
  logic [LATENCY:1] stage_first;
  logic [LATENCY:1] stage_last;

  // clock
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (in_valid | (|stage_valid)),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // control pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-1:1], in_valid};
      stage_first <= {stage_first[LATENCY-1:1], in_first};
      stage_last <= {stage_last[LATENCY-1:1], in_last};
    end
  end

  logic [9:0] index_delay [1:LATENCY];

  always_ff @(posedge gated_clk) begin
    index_delay[1] <= in_index;
    for (int stage = 2; stage <= LATENCY; stage++) begin
      index_delay[stage] <= index_delay[stage-1];
    end
  end

  // input registers
  logic signed [W-1:0] direct_re;
  logic signed [W-1:0] direct_im;
  logic signed [W-1:0] reflected_re;
  logic signed [W-1:0] reflected_im;

  always_ff @(posedge gated_clk) begin
    direct_re <= in_direct_re;
    direct_im <= in_direct_im;
    reflected_re <= in_reflected_re;
    reflected_im <= in_reflected_im;
  end

  // products
  logic signed [PRODUCT_WIDTH-1:0] re_re;
  logic signed [PRODUCT_WIDTH-1:0] im_im;
  logic signed [PRODUCT_WIDTH-1:0] im_re;
  logic signed [PRODUCT_WIDTH-1:0] re_im;

  always_ff @(posedge gated_clk) begin
    re_re <= reflected_re * direct_re;
    im_im <= reflected_im * direct_im;
    im_re <= reflected_im * direct_re;
    re_im <= reflected_re * direct_im;
  end

  // sums and rounding
  logic [4:0]                  shift;
  logic signed [SUM_WIDTH-1:0] round;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  always_ff @(posedge gated_clk) begin
    if (in_valid && in_first) begin
      shift <= in_token.prod_shift;
    end
  end

  assign round = (shift == 5'd0) ? '0 : SUM_WIDTH'(1) <<< (shift - 5'd1);

  always_ff @(posedge gated_clk) begin
    sum_re <= SUM_WIDTH'(re_re) + SUM_WIDTH'(im_im) + round;
    sum_im <= SUM_WIDTH'(im_re) - SUM_WIDTH'(re_im) + round;
  end

  // shift and saturation
  logic signed [SUM_WIDTH-1:0] shifted_re;
  logic signed [SUM_WIDTH-1:0] shifted_im;
  logic                        overflow_re;
  logic                        overflow_im;
  logic                        saturated;

  assign shifted_re = sum_re >>> shift;
  assign shifted_im = sum_im >>> shift;
  assign overflow_re = (shifted_re[SUM_WIDTH-1:31] != '0) && (shifted_re[SUM_WIDTH-1:31] != '1);
  assign overflow_im = (shifted_im[SUM_WIDTH-1:31] != '0) && (shifted_im[SUM_WIDTH-1:31] != '1);
  assign saturated = overflow_re | overflow_im;

  always_ff @(posedge gated_clk) begin
    out_re <= overflow_re ? (shifted_re[SUM_WIDTH-1] ? MINIMUM : MAXIMUM) : shifted_re[31:0];
    out_im <= overflow_im ? (shifted_im[SUM_WIDTH-1] ? MINIMUM : MAXIMUM) : shifted_im[31:0];
  end

  assign out_valid = stage_valid[LATENCY];
  assign out_first = stage_first[LATENCY];
  assign out_last = stage_last[LATENCY];
  assign out_index = index_delay[LATENCY];

  // token and flags
  // The token passes straight through. Steering holds it in a register from
  // the first bin of a frame until the first bin of the next, thousands of
  // cycles later, so it covers this unit's four cycles as well.
  logic [7:0] flags_q;
  logic       frame_saturated;
  logic       saturated_so_far;

  assign out_token = in_token;

  always_ff @(posedge gated_clk) begin
    if (in_valid && in_last) begin
      flags_q <= in_flags;
    end
  end

  assign saturated_so_far = (frame_saturated & ~stage_first[LATENCY-1]) | saturated;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_saturated <= 1'b0;
      out_flags <= '0;
    end else if (stage_valid[LATENCY-1]) begin
      frame_saturated <= saturated_so_far;
      if (stage_last[LATENCY-1]) begin
        out_flags <= flags_q | {4'd0, saturated_so_far, 3'd0};
      end
    end
  end

endmodule
