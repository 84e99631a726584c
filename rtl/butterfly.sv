// Radix-2 decimation-in-time butterfly of the forward transform.
//
// The engine hands us the operands by role, x[j] as top and x[j+h] as
// bottom, and the twiddle (cq, sq) a cycle ahead. We compute
// t = (rshr(re*cq + im*sq, W-2), rshr(im*cq - re*sq, W-2)) of the bottom
// operand in two cycles: the first sums the radix-4 partial products of each
// part, with the rounding constant, to a carry-save pair, and the second adds
// the pair. Then u = x[j] + t and v = x[j] - t are halved with rounding when
// the stage scales, saturated to W bits, and sent back by bank.
module butterfly
  import correlator_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // operands, valid after edge 2
  input  logic                 in_valid,
  input  logic                 in_swap,      // x[j] came from bank 1
  input  logic                 in_scale,     // FWD_SCALE bit of the stage
  input  logic [FFT_WIDTH-1:0] top_re,       // x[j]
  input  logic [FFT_WIDTH-1:0] top_im,
  input  logic [FFT_WIDTH-1:0] bottom_re,    // x[j+h]
  input  logic [FFT_WIDTH-1:0] bottom_im,
  // twiddle, valid after edge 1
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
  localparam int T = W + 2;      // rotated value, |t| < 2**W
  localparam int U = W + 2;      // sum and difference, |u| < 2**(W+1)

  // carry-save rotation
  localparam int N = 2 * W;             // sums are kept modulo 2**N
  localparam int DIGITS = (W + 1) / 2;  // radix-4 digits of a twiddle part
  localparam int ROWS = 2 * DIGITS + 1; // partial products and the offset

  typedef logic [N-1:0] rows_t [ROWS];

  // rows left after some levels of 3:2 compression
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // Wallace reduction to rows 0 and 1, in place: each full adder writes rows
  // 2g and 2g+1, which no later group reads, and the rows left over move
  // down. With occupancy set it maps which bits can be 1 at all.
  function automatic rows_t reduce(input rows_t rows, input logic occupancy);
    logic [N-1:0] a, b, c;
    int groups;
    for (int level = 0; level < LEVELS; level++) begin
      groups = rows_after(level) / 3;
      for (int g = 0; g < groups; g++) begin
        a = rows[3 * g];
        b = rows[3 * g + 1];
        c = rows[3 * g + 2];
        rows[2 * g]     = occupancy ? (a | b | c) : (a ^ b ^ c);
        rows[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 3 * groups; r < rows_after(level); r++) begin
        rows[r - groups] = rows[r];
      end
    end
    return rows;
  endfunction

  // Rounding constant of rshr(., W-2), less 2**(W+2k) for every partial
  // product row k of the two products, which pays for the inverted sign bits.
  function automatic logic [N-1:0] row_offset();
    logic [N-1:0] offset;
    offset = N'(1) << (W - 3);
    for (int k = 0; k < DIGITS; k++) begin
      offset = offset - (N'(2) << (W + 2 * k));
    end
    return offset;
  endfunction

  localparam logic [N-1:0] OFFSET = row_offset();

  // Below this column the carry row is always 0, so the columns there never
  // carry into the rotation, and neither row keeps them.
  function automatic int carry_low_bit();
    rows_t occupied;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < DIGITS; k++) begin
        occupied[p * DIGITS + k] = ((N'(1) << (W + 1)) - N'(1)) << (2 * k);
        if (k > 0) begin
          occupied[p * DIGITS + k] = occupied[p * DIGITS + k] | (N'(1) << (2 * k - 2));
        end
      end
    end
    occupied[ROWS - 1] = OFFSET | (N'(3) << (2 * DIGITS - 2));
    occupied = reduce(occupied, 1'b1);
    for (int i = 0; i < N; i++) begin
      if (occupied[1][i]) begin
        return i;
      end
    end
    return N - 1;
  endfunction

  localparam int CARRY_LOW = carry_low_bit();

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

  // clocks of edges 3 to 6, each enabled by the valid of its butterfly
  logic product_clk;
  logic rotation_clk;
  logic sum_clk;
  logic result_clk;

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  clock_gate u_rotation_gate (
    .clk        (clk),
    .enable     (valid_q[0]),
    .test_enable(scan_en),
    .gated_clk  (rotation_clk)
  );

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (valid_q[1]),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  clock_gate u_result_gate (
    .clk        (clk),
    .enable     (valid_q[2]),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  // ------------------------------ edge 2: twiddle digits, radix 4
  // Twiddle part q is cos (0) or sin (1). Digit k is
  // -2 y[2k+1] + y[2k] + y[2k-1] with y[-1] = 0.
  logic [1:0][2*DIGITS:0] recoded;
  logic [1:0][DIGITS-1:0] recoded_one, recoded_two;
  logic [1:0][DIGITS-1:0] digit_one, digit_two, digit_negative;

  assign recoded[0] = {(2 * DIGITS)'($signed(twiddle_cos)), 1'b0};
  assign recoded[1] = {(2 * DIGITS)'($signed(twiddle_sin)), 1'b0};

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int k = 0; k < DIGITS; k++) begin
        recoded_one[q][k] = recoded[q][2*k+1] ^ recoded[q][2*k];
        recoded_two[q][k] = (recoded[q][2*k+2 -: 3] == 3'b100) || (recoded[q][2*k+2 -: 3] == 3'b011);
      end
    end
  end

  always_ff @(posedge clk) begin
    digit_one <= recoded_one;
    digit_two <= recoded_two;
    for (int q = 0; q < 2; q++) begin
      for (int k = 0; k < DIGITS; k++) begin
        digit_negative[q][k] <= recoded[q][2*k+2];
      end
    end
  end

  // ------------------------------- edge 3: carry-save rotation
  // Part 0 is re*cq + im*sq and part 1 is im*cq - re*sq, both of the bottom
  // operand. Product p of a part uses twiddle part p.
  logic [N-1:CARRY_LOW] rotation_sum_q [2];
  logic [N-1:CARRY_LOW] rotation_carry_q [2];
  logic signed [W-1:0] top_re_a, top_im_a;

  for (genvar part = 0; part < 2; part++) begin : g_part
    rows_t partial;
    rows_t rows;
    logic [1:0] last_negative;

    // partial products
    for (genvar p = 0; p < 2; p++) begin : g_product
      logic [W-1:0] multiplicand;
      logic [DIGITS-1:0] negative;

      assign multiplicand = (part == p) ? bottom_re : bottom_im;

      for (genvar k = 0; k < DIGITS; k++) begin : g_row
        logic [W:0] magnitude;
        logic [W:0] row;
        logic [N-1:0] placed;

        // the subtracted product of part 1 negates its digits
        assign negative[k] = digit_negative[p][k] ^ (part == 1 && p == 1);
        // one and two are never set together
        assign magnitude   = ({(W + 1){digit_one[p][k]}} & {multiplicand[W-1], multiplicand})
                           | ({(W + 1){digit_two[p][k]}} & {multiplicand, 1'b0});
        assign row         = magnitude ^ {(W + 1){negative[k]}};
        assign placed      = N'({~row[W], row[W-1:0]}) << (2 * k);

        // The +1 of a negated row rides in the empty low columns of the next
        // row of the same product.
        if (k == 0) begin : g_first
          assign partial[p * DIGITS + k] = placed;
        end else begin : g_next
          assign partial[p * DIGITS + k] = placed | (N'(negative[k - 1]) << (2 * k - 2));
        end
      end

      assign last_negative[p] = negative[DIGITS - 1];
    end

    // The +1 of both last rows lands in one column, so their sum goes into
    // two bits of the offset row, which are zero there.
    assign partial[ROWS - 1] = OFFSET
                             | (N'(last_negative[0] ^ last_negative[1]) << (2 * DIGITS - 2))
                             | (N'(last_negative[0] & last_negative[1]) << (2 * DIGITS - 1));

    assign rows = reduce(partial, 1'b0);

    always_ff @(posedge product_clk) begin
      rotation_sum_q[part]   <= rows[0][N-1:CARRY_LOW];
      rotation_carry_q[part] <= rows[1][N-1:CARRY_LOW];
    end
  end

  always_ff @(posedge product_clk) begin
    top_re_a <= top_re;
    top_im_a <= top_im;
  end

  // ----------------------------------- edge 4: the rounded rotation
  logic [N-1:CARRY_LOW] rotation_re, rotation_im;
  logic signed [T-1:0] t_re_q, t_im_q;
  logic signed [W-1:0] top_re_b, top_im_b;

  assign rotation_re = rotation_sum_q[0] + rotation_carry_q[0];
  assign rotation_im = rotation_sum_q[1] + rotation_carry_q[1];

  always_ff @(posedge rotation_clk) begin
    t_re_q   <= T'(rotation_re >> (W - 2 - CARRY_LOW));
    t_im_q   <= T'(rotation_im >> (W - 2 - CARRY_LOW));
    top_re_b <= top_re_a;
    top_im_b <= top_im_a;
  end

  // ------------------------------------------- edge 5: add and subtract
  logic signed [U-1:0] u_re_q, u_im_q, v_re_q, v_im_q;

  always_ff @(posedge sum_clk) begin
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

  always_ff @(posedge result_clk) begin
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
