// Steering of the reflected spectrum to the specular point.
//
// Each reflected bin is rotated by the steering phase of its signed index,
// phase = ks * STEER_DELTA mod 2**16, and saturated to W bits, while the
// direct bin is delayed alongside it. We keep the phase of the current pair j
// in a register and advance it by STEER_DELTA once per pair, because the bins
// of a frame always arrive as pairs (j, j + 512) and the upper bin of a pair
// is 512 steps behind the lower one. The angle index goes to the steering
// port of the twiddle table, and the rotated bin leaves seven cycles after
// it arrived.
module steering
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

  output logic                        twiddle_active,
  output logic [9:0]                  twiddle_index,
  input  logic signed [FFT_WIDTH-1:0] twiddle_cos,
  input  logic signed [FFT_WIDTH-1:0] twiddle_sin,

  output logic                        out_valid,
  output logic                        out_first,
  output logic                        out_last,
  output logic [9:0]                  out_index,
  output logic signed [FFT_WIDTH-1:0] out_direct_re,
  output logic signed [FFT_WIDTH-1:0] out_direct_im,
  output logic signed [FFT_WIDTH-1:0] out_reflected_re,
  output logic signed [FFT_WIDTH-1:0] out_reflected_im,
  output frame_token_t                out_token,
  output logic [7:0]                  out_flags
);

  localparam int W = FFT_WIDTH;
  localparam int LATENCY = 7;
  localparam int TWIDDLE_STAGE = 5;
  localparam int PRODUCT_WIDTH = 2 * W;
  localparam int SUM_WIDTH = 2 * W + 1;
  localparam logic signed [SUM_WIDTH-1:0] ROUND = SUM_WIDTH'(1) <<< (W - 3);
  localparam logic signed [W-1:0] MAXIMUM = {1'b0, {(W - 1){1'b1}}};
  localparam logic signed [W-1:0] MINIMUM = {1'b1, {(W - 1){1'b0}}};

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

  // phase of the bin
  logic [15:0] pair_phase;
  logic        pair_second;
  logic [15:0] base_phase;
  logic [15:0] upper_offset;
  logic [15:0] bin_phase;
  logic        bin_second;

  assign base_phase = in_first ? 16'd0 : pair_phase;
  assign upper_offset = in_index[9] ? {in_token.steer_delta[6:0], 9'd0} : 16'd0;
  assign bin_phase = base_phase - upper_offset;
  assign bin_second = pair_second & ~in_first;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_phase <= '0;
      pair_second <= 1'b0;
    end else if (in_valid) begin
      pair_phase <= bin_second ? base_phase + in_token.steer_delta : base_phase;
      pair_second <= ~bin_second;
    end
  end

  always_ff @(posedge gated_clk) begin
    twiddle_index <= bin_phase[15:6];
  end

  assign twiddle_active = stage_valid[1];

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

  // bin delay lines
  logic [9:0]           index_delay [1:LATENCY];
  logic signed [W-1:0]  direct_re_delay [1:LATENCY];
  logic signed [W-1:0]  direct_im_delay [1:LATENCY];
  logic signed [W-1:0]  reflected_re_delay [1:TWIDDLE_STAGE];
  logic signed [W-1:0]  reflected_im_delay [1:TWIDDLE_STAGE];

  always_ff @(posedge gated_clk) begin
    index_delay[1] <= in_index;
    direct_re_delay[1] <= in_direct_re;
    direct_im_delay[1] <= in_direct_im;
    reflected_re_delay[1] <= in_reflected_re;
    reflected_im_delay[1] <= in_reflected_im;
    for (int stage = 2; stage <= LATENCY; stage++) begin
      index_delay[stage] <= index_delay[stage-1];
      direct_re_delay[stage] <= direct_re_delay[stage-1];
      direct_im_delay[stage] <= direct_im_delay[stage-1];
    end
    for (int stage = 2; stage <= TWIDDLE_STAGE; stage++) begin
      reflected_re_delay[stage] <= reflected_re_delay[stage-1];
      reflected_im_delay[stage] <= reflected_im_delay[stage-1];
    end
  end

  // twiddle capture
  // The table value for the index registered at edge 1 is valid after edge 4,
  // and is registered here at edge 5 before it reaches the multipliers.
  logic signed [W-1:0] cos_q;
  logic signed [W-1:0] sin_q;

  always_ff @(posedge gated_clk) begin
    cos_q <= twiddle_cos;
    sin_q <= twiddle_sin;
  end

  // products
  logic signed [PRODUCT_WIDTH-1:0] re_cos;
  logic signed [PRODUCT_WIDTH-1:0] im_sin;
  logic signed [PRODUCT_WIDTH-1:0] im_cos;
  logic signed [PRODUCT_WIDTH-1:0] re_sin;

  always_ff @(posedge gated_clk) begin
    re_cos <= reflected_re_delay[TWIDDLE_STAGE] * cos_q;
    im_sin <= reflected_im_delay[TWIDDLE_STAGE] * sin_q;
    im_cos <= reflected_im_delay[TWIDDLE_STAGE] * cos_q;
    re_sin <= reflected_re_delay[TWIDDLE_STAGE] * sin_q;
  end

  // rounding and saturation
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic signed [W+2:0]         rotated_re;
  logic signed [W+2:0]         rotated_im;
  logic                        overflow_re;
  logic                        overflow_im;
  logic signed [W-1:0]         steered_re;
  logic signed [W-1:0]         steered_im;
  logic                        saturated;

  assign sum_re = SUM_WIDTH'(re_cos) + SUM_WIDTH'(im_sin) + ROUND;
  assign sum_im = SUM_WIDTH'(im_cos) - SUM_WIDTH'(re_sin) + ROUND;
  assign rotated_re = (W + 3)'(sum_re >>> (W - 2));
  assign rotated_im = (W + 3)'(sum_im >>> (W - 2));
  assign overflow_re = (rotated_re[W+2:W-1] != '0) && (rotated_re[W+2:W-1] != '1);
  assign overflow_im = (rotated_im[W+2:W-1] != '0) && (rotated_im[W+2:W-1] != '1);
  assign steered_re = overflow_re ? (rotated_re[W+2] ? MINIMUM : MAXIMUM) : rotated_re[W-1:0];
  assign steered_im = overflow_im ? (rotated_im[W+2] ? MINIMUM : MAXIMUM) : rotated_im[W-1:0];
  assign saturated = overflow_re | overflow_im;

  always_ff @(posedge gated_clk) begin
    out_reflected_re <= steered_re;
    out_reflected_im <= steered_im;
  end

  assign out_valid = stage_valid[LATENCY];
  assign out_first = stage_first[LATENCY];
  assign out_last = stage_last[LATENCY];
  assign out_index = index_delay[LATENCY];
  assign out_direct_re = direct_re_delay[LATENCY];
  assign out_direct_im = direct_im_delay[LATENCY];

  // token and flags
  // Frames are thousands of cycles apart, so one register holds the token
  // from the first bin of a frame until the first bin of the next.
  logic [7:0] flags_q;
  logic       frame_saturated;
  logic       saturated_so_far;

  always_ff @(posedge gated_clk) begin
    if (in_valid && in_first) begin
      out_token <= in_token;
    end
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
        out_flags <= flags_q | {5'd0, saturated_so_far, 2'd0};
      end
    end
  end

  // checks
  logic signed [9:0]  signed_index;
  logic signed [15:0] steer_delta;
  logic [15:0]        expected_phase;

  assign signed_index = in_index;
  assign steer_delta = in_token.steer_delta;
  assign expected_phase = 16'(32'(signed_index) * 32'(steer_delta));

  steering_phase_order : assert property (
    @(posedge clk) in_valid |-> bin_phase == expected_phase
  );

endmodule
