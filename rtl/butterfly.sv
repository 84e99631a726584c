// Radix-2 decimation-in-time butterfly of the forward transform.
//
// The operands come by bank: x[j] (the top) lies in bank 1 when swap is set,
// else in bank 0, and x[j+h] in the other bank. With the twiddle (cq, sq) of
// the butterfly:
//   t = rot(x[j+h]) = (rshr(re*cq + im*sq, W-2), rshr(im*cq - re*sq, W-2))
//   u = x[j] + t, v = x[j] - t
//   if scale: u = rshr(u, 1), v = rshr(v, 1)
//   x[j] = sat_W(u), x[j+h] = sat_W(v)
// and the results go back by bank (out0 to bank 0, out1 to bank 1).
//
// Pipeline (edges of the forward timeline): the operands and the twiddle are
// valid after edge 2; edge 3 registers the four products, edge 4 the rounded
// rotation, edge 5 the sum and difference, edge 6 the scaled and saturated
// results with their saturation flag. Latency 4 cycles, one butterfly a
// cycle. Data registers have no reset; only the valid pipeline has one.
module butterfly
  import correlator_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // operands, valid after edge 2
  input  logic                 in_valid,
  input  logic                 in_swap,      // x[j] in bank 1
  input  logic                 in_scale,     // FWD_SCALE bit of the stage
  input  logic [FFT_WIDTH-1:0] bank0_re,
  input  logic [FFT_WIDTH-1:0] bank0_im,
  input  logic [FFT_WIDTH-1:0] bank1_re,
  input  logic [FFT_WIDTH-1:0] bank1_im,
  input  logic [FFT_WIDTH-1:0] twiddle_cos,
  input  logic [FFT_WIDTH-1:0] twiddle_sin,
  // results, registered at edge 6
  output logic                 out_valid,
  output logic [FFT_WIDTH-1:0] out0_re,
  output logic [FFT_WIDTH-1:0] out0_im,
  output logic [FFT_WIDTH-1:0] out1_re,
  output logic [FFT_WIDTH-1:0] out1_im,
  output logic                 out_saturated  // any part of this butterfly
);

  localparam int W = FFT_WIDTH;
  localparam int P = 2 * W;      // a product
  localparam int T = W + 2;      // rotated value, |t| < 2**W
  localparam int U = W + 2;      // sum and difference, |u| < 2**(W+1)

  // ------------------------------------------------------ control pipeline
  logic [3:0] valid_q;
  logic [2:0] swap_q;
  logic [2:0] scale_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    swap_q  <= {swap_q[1:0], in_swap};
    scale_q <= {scale_q[1:0], in_scale};
  end

  // ------------------------------------------------ edge 3: the products
  logic signed [W-1:0] top_re, top_im, bottom_re, bottom_im;
  logic signed [W-1:0] cq, sq;
  logic signed [P-1:0] product_rc_q, product_is_q, product_ic_q, product_rs_q;
  logic signed [W-1:0] top_re_a, top_im_a;

  assign top_re    = in_swap ? bank1_re : bank0_re;
  assign top_im    = in_swap ? bank1_im : bank0_im;
  assign bottom_re = in_swap ? bank0_re : bank1_re;
  assign bottom_im = in_swap ? bank0_im : bank1_im;
  assign cq        = twiddle_cos;
  assign sq        = twiddle_sin;

  always_ff @(posedge clk) begin
    product_rc_q <= P'(bottom_re * cq);
    product_is_q <= P'(bottom_im * sq);
    product_ic_q <= P'(bottom_im * cq);
    product_rs_q <= P'(bottom_re * sq);
    top_re_a     <= top_re;
    top_im_a     <= top_im;
  end

  // --------------------------------------- edge 4: sums, rounded rotation
  localparam logic signed [P:0] ROUND = (P + 1)'(1) <<< (W - 3);

  logic signed [P:0] sum_re, sum_im;
  logic signed [T-1:0] t_re_q, t_im_q;
  logic signed [W-1:0] top_re_b, top_im_b;

  assign sum_re = (P + 1)'(product_rc_q) + (P + 1)'(product_is_q) + ROUND;
  assign sum_im = (P + 1)'(product_ic_q) - (P + 1)'(product_rs_q) + ROUND;

  always_ff @(posedge clk) begin
    t_re_q   <= T'(sum_re >>> (W - 2));
    t_im_q   <= T'(sum_im >>> (W - 2));
    top_re_b <= top_re_a;
    top_im_b <= top_im_a;
  end

  // ------------------------------------------- edge 5: add and subtract
  logic signed [U-1:0] u_re_q, u_im_q, v_re_q, v_im_q;

  always_ff @(posedge clk) begin
    u_re_q <= U'(top_re_b) + U'(t_re_q);
    u_im_q <= U'(top_im_b) + U'(t_im_q);
    v_re_q <= U'(top_re_b) - U'(t_re_q);
    v_im_q <= U'(top_im_b) - U'(t_im_q);
  end

  // ---------------------------------- edge 6: scale, round and saturate
  function automatic logic signed [U-1:0] scaled(input logic signed [U-1:0] x,
                                                 input logic halve);
    logic signed [U:0] rounded;
    rounded = (U + 1)'(x) + (U + 1)'(1);
    return halve ? U'(rounded >>> 1) : x;
  endfunction

  // x fits W bits when its top U-W+1 bits are all equal
  function automatic logic saturates(input logic [U-W:0] top_bits);
    return !((&top_bits) || !(|top_bits));
  endfunction

  function automatic logic [W-1:0] saturated(input logic signed [U-1:0] x);
    if (!saturates(x[U-1:W-1])) begin
      return x[W-1:0];
    end else if (x[U-1]) begin
      return {1'b1, {(W - 1){1'b0}}};
    end else begin
      return {1'b0, {(W - 1){1'b1}}};
    end
  endfunction

  logic signed [U-1:0] u_re, u_im, v_re, v_im;
  logic any_saturation;

  assign u_re = scaled(u_re_q, scale_q[2]);
  assign u_im = scaled(u_im_q, scale_q[2]);
  assign v_re = scaled(v_re_q, scale_q[2]);
  assign v_im = scaled(v_im_q, scale_q[2]);
  assign any_saturation = saturates(u_re[U-1:W-1]) | saturates(u_im[U-1:W-1]) |
                          saturates(v_re[U-1:W-1]) | saturates(v_im[U-1:W-1]);

  always_ff @(posedge clk) begin
    // x[j] goes back to its own bank, x[j+h] to the other
    out0_re <= swap_q[2] ? saturated(v_re) : saturated(u_re);
    out0_im <= swap_q[2] ? saturated(v_im) : saturated(u_im);
    out1_re <= swap_q[2] ? saturated(u_re) : saturated(v_re);
    out1_im <= swap_q[2] ? saturated(u_im) : saturated(v_im);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_saturated <= 1'b0;
    end else begin
      out_saturated <= valid_q[2] & any_saturation;
    end
  end

  assign out_valid = valid_q[3];

endmodule
