// Conjugate multiplier of the cross-spectrum.
//
// Each steered reflected bin R' is multiplied by the conjugate of its direct
// bin D, exactly, and the product is shifted right by PROD_SHIFT with rounding
// and saturated to 32 bits. The partial products are reduced in carry-save
// form and added over two cycles. The shift then rounds by the last bit that
// it drops, rshr(x, s) = (x >>> s) + x[s-1], which equals (x + 2**(s-1)) >>> s
// and keeps the rounding out of the wide sum, so a bin leaves six cycles after
// it arrived.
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

  // Pipeline, counted in edges from the one that takes the inputs (edge 1):
  // 2 partial products reduced to two rows, 3 low part of the sum, 4 high
  // part, 5 shift, 6 rounding and saturation.
  localparam int W = FFT_WIDTH;
  localparam int LATENCY = 6;
  localparam int SUM_WIDTH = 2 * W + 1;
  localparam int OPERAND_WIDTH = W + 1;
  localparam int DIGITS = (W + 1) / 2;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int LOW_WIDTH = W + 1;
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;
  localparam logic signed [31:0] MAXIMUM = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] MINIMUM = 32'sh8000_0000;

  typedef logic [SUM_WIDTH-1:0] row_t;

  logic gated_clk;
  logic token_clk;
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

  // The product shift and the flags load only with a frame's first and last bins.
  clock_gate u_token_gate (
    .clk        (gated_clk),
    .enable     (in_valid & (in_first | in_last)),
    .test_enable(scan_en),
    .gated_clk  (token_clk)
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
  // The direct bin is kept as the Booth digits of its parts, and the real
  // part of R' also negated for the imaginary product.
  logic [3*DIGITS-1:0] direct_re_digits;
  logic [3*DIGITS-1:0] direct_im_digits;
  logic signed [W-1:0] reflected_re;
  logic signed [W:0]   reflected_re_negated;
  logic signed [W-1:0] reflected_im;

  always_ff @(posedge gated_clk) begin
    direct_re_digits <= booth_digits(in_direct_re);
    direct_im_digits <= booth_digits(in_direct_im);
    reflected_re <= in_reflected_re;
    reflected_re_negated <= -(W + 1)'(in_reflected_re);
    reflected_im <= in_reflected_im;
  end

  // partial products
  // Re = R're * Dre + R'im * Dim and Im = R'im * Dre + (-R're) * Dim, one row
  // for each radix-4 Booth digit of D. The top bit of each row is inverted,
  // and the constant row makes up the difference and holds the +1 of the top
  // digits.
  localparam row_t CONSTANT_ROW = 2 * booth_constant();
  localparam int CARRY_LOW = carry_low_bit();

  row_t                         rows_re [ROWS];
  row_t                         rows_im [ROWS];
  row_t                         two_re [2];
  row_t                         two_im [2];
  logic signed [W:0]            reflected_re_operand;
  logic signed [W:0]            reflected_im_operand;
  logic [SUM_WIDTH-1:0]         sum_row_re;
  logic [SUM_WIDTH-1:0]         sum_row_im;
  logic [SUM_WIDTH-1:CARRY_LOW] carry_row_re;
  logic [SUM_WIDTH-1:CARRY_LOW] carry_row_im;

  assign reflected_re_operand = (W + 1)'(reflected_re);
  assign reflected_im_operand = (W + 1)'(reflected_im);

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows_re[2 * digit] = booth_row(reflected_re_operand, direct_re_digits, digit);
      rows_re[2 * digit + 1] = booth_row(reflected_im_operand, direct_im_digits, digit);
      rows_im[2 * digit] = booth_row(reflected_im_operand, direct_re_digits, digit);
      rows_im[2 * digit + 1] = booth_row(reflected_re_negated, direct_im_digits, digit);
    end
    rows_re[ROWS - 1] = CONSTANT_ROW | top_negations(direct_re_digits, direct_im_digits);
    rows_im[ROWS - 1] = rows_re[ROWS - 1];
    {two_re[1], two_re[0]} = carry_save(rows_re, 1'b0);
    {two_im[1], two_im[0]} = carry_save(rows_im, 1'b0);
  end

  always_ff @(posedge gated_clk) begin
    sum_row_re <= two_re[0];
    sum_row_im <= two_im[0];
    carry_row_re <= two_re[1][SUM_WIDTH-1:CARRY_LOW];
    carry_row_im <= two_im[1][SUM_WIDTH-1:CARRY_LOW];
  end

  // low part of the sum
  logic [LOW_WIDTH:CARRY_LOW]    low_sum_re;
  logic [LOW_WIDTH:CARRY_LOW]    low_sum_im;
  logic [LOW_WIDTH-1:0]          low_re;
  logic [LOW_WIDTH-1:0]          low_im;
  logic                          carry_re;
  logic                          carry_im;
  logic [HIGH_WIDTH-1:0]         high_rows_re [2];
  logic [HIGH_WIDTH-1:0]         high_rows_im [2];

  assign low_sum_re = (LOW_WIDTH - CARRY_LOW + 1)'(sum_row_re[LOW_WIDTH-1:CARRY_LOW])
                    + (LOW_WIDTH - CARRY_LOW + 1)'(carry_row_re[LOW_WIDTH-1:CARRY_LOW]);
  assign low_sum_im = (LOW_WIDTH - CARRY_LOW + 1)'(sum_row_im[LOW_WIDTH-1:CARRY_LOW])
                    + (LOW_WIDTH - CARRY_LOW + 1)'(carry_row_im[LOW_WIDTH-1:CARRY_LOW]);

  always_ff @(posedge gated_clk) begin
    low_re <= {low_sum_re[LOW_WIDTH-1:CARRY_LOW], sum_row_re[CARRY_LOW-1:0]};
    low_im <= {low_sum_im[LOW_WIDTH-1:CARRY_LOW], sum_row_im[CARRY_LOW-1:0]};
    carry_re <= low_sum_re[LOW_WIDTH];
    carry_im <= low_sum_im[LOW_WIDTH];
    high_rows_re[0] <= sum_row_re[SUM_WIDTH-1:LOW_WIDTH];
    high_rows_re[1] <= carry_row_re[SUM_WIDTH-1:LOW_WIDTH];
    high_rows_im[0] <= sum_row_im[SUM_WIDTH-1:LOW_WIDTH];
    high_rows_im[1] <= carry_row_im[SUM_WIDTH-1:LOW_WIDTH];
  end

  // high part
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  always_ff @(posedge gated_clk) begin
    sum_re <= {high_rows_re[0] + high_rows_re[1] + HIGH_WIDTH'(carry_re), low_re};
    sum_im <= {high_rows_im[0] + high_rows_im[1] + HIGH_WIDTH'(carry_im), low_im};
  end

  // shift
  // The sum is shifted with a 0 appended, so the bit that falls out last is
  // bit s-1 of the sign-extended sum, the round bit.
  logic [4:0]                  shift;
  logic signed [SUM_WIDTH:0]   shifted_sum_re;
  logic signed [SUM_WIDTH:0]   shifted_sum_im;
  logic signed [SUM_WIDTH-1:0] shifted_re;
  logic signed [SUM_WIDTH-1:0] shifted_im;
  logic                        round_re;
  logic                        round_im;

  always_ff @(posedge token_clk) begin
    if (in_first) begin
      shift <= in_token.prod_shift;
    end
  end

  assign shifted_sum_re = $signed({sum_re, 1'b0}) >>> shift;
  assign shifted_sum_im = $signed({sum_im, 1'b0}) >>> shift;

  always_ff @(posedge gated_clk) begin
    shifted_re <= shifted_sum_re[SUM_WIDTH:1];
    shifted_im <= shifted_sum_im[SUM_WIDTH:1];
    round_re <= shifted_sum_re[0];
    round_im <= shifted_sum_im[0];
  end

  // rounding and saturation
  logic signed [SUM_WIDTH:0] rounded_re;
  logic signed [SUM_WIDTH:0] rounded_im;
  logic                      overflow_re;
  logic                      overflow_im;
  logic                      saturated;

  assign rounded_re = (SUM_WIDTH + 1)'(shifted_re) + (SUM_WIDTH + 1)'(round_re);
  assign rounded_im = (SUM_WIDTH + 1)'(shifted_im) + (SUM_WIDTH + 1)'(round_im);
  assign overflow_re = (34'(rounded_re) > 34'sh0_7FFF_FFFF) || (34'(rounded_re) < -34'sh0_8000_0000);
  assign overflow_im = (34'(rounded_im) > 34'sh0_7FFF_FFFF) || (34'(rounded_im) < -34'sh0_8000_0000);
  assign saturated = overflow_re | overflow_im;

  always_ff @(posedge gated_clk) begin
    out_re <= overflow_re ? (rounded_re[SUM_WIDTH] ? MINIMUM : MAXIMUM) : 32'(rounded_re);
    out_im <= overflow_im ? (rounded_im[SUM_WIDTH] ? MINIMUM : MAXIMUM) : 32'(rounded_im);
  end

  assign out_valid = stage_valid[LATENCY];
  assign out_first = stage_first[LATENCY];
  assign out_last = stage_last[LATENCY];
  assign out_index = index_delay[LATENCY];

  // token and flags
  // The token passes straight through. Steering holds it in a register from
  // the first bin of a frame until the first bin of the next, thousands of
  // cycles later, so it covers this unit's six cycles as well.
  logic [7:0] flags_q;
  logic       frame_saturated;
  logic       saturated_so_far;

  assign out_token = in_token;

  always_ff @(posedge token_clk) begin
    if (in_last) begin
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

  // radix-4 Booth digits of a signed multiplier, -2 y[2k+1] + y[2k] + y[2k-1]
  // with y[-1] = 0, as once, twice and negative for every digit
  function automatic logic [3*DIGITS-1:0] booth_digits(input logic [W-1:0] value);
    logic [2*DIGITS:0] bits;
    logic [DIGITS-1:0] once;
    logic [DIGITS-1:0] twice;
    logic [DIGITS-1:0] negative;
    bits = {(2 * DIGITS)'($signed(value)), 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      once[digit] = bits[2 * digit] ^ bits[2 * digit + 1];
      twice[digit] = (bits[2 * digit + 2] & ~bits[2 * digit + 1] & ~bits[2 * digit])
                   | (~bits[2 * digit + 2] & bits[2 * digit + 1] & bits[2 * digit]);
      negative[digit] = bits[2 * digit + 2];
    end
    return {negative, twice, once};
  endfunction

  // Booth row of one digit: the multiplicand once or twice, inverted for a
  // negative digit, with its top bit inverted for the constant row. The +1 of
  // the digit below, if negative, sits in the two free bits under the row.
  function automatic row_t booth_row(input logic [OPERAND_WIDTH-1:0] multiplicand,
                                     input logic [3*DIGITS-1:0] digits, input int digit);
    logic                   once;
    logic                   twice;
    logic                   negative;
    logic [OPERAND_WIDTH:0] magnitude;
    logic [OPERAND_WIDTH:0] pattern;
    row_t                   row;
    once = digits[digit];
    twice = digits[DIGITS + digit];
    negative = digits[2 * DIGITS + digit];
    magnitude = ({(OPERAND_WIDTH + 1){once}} & {multiplicand[OPERAND_WIDTH-1], multiplicand})
              | ({(OPERAND_WIDTH + 1){twice}} & {multiplicand, 1'b0});
    pattern = magnitude ^ {~negative, {OPERAND_WIDTH{negative}}};
    row = row_t'(pattern) << (2 * digit);
    if (digit > 0) begin
      row[2 * digit - 2] = digits[2 * DIGITS + digit - 1];
    end
    return row;
  endfunction

  // the +1 of the top digits of both products, at the weight of the top digit
  function automatic row_t top_negations(input logic [3*DIGITS-1:0] first, input logic [3*DIGITS-1:0] second);
    return row_t'({first[3 * DIGITS - 1] & second[3 * DIGITS - 1], first[3 * DIGITS - 1] ^ second[3 * DIGITS - 1]})
           << (2 * DIGITS - 2);
  endfunction

  // the inverted top bits of one product, counted at their negative weight
  function automatic row_t booth_constant();
    row_t constant;
    constant = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      constant -= row_t'(1) << (OPERAND_WIDTH + 2 * digit);
    end
    return constant;
  endfunction

  // carry-save reduction
  // Three rows become two (sum and shifted majority) at every level, until
  // two rows are left, the sum in row 0 and the carries in row 1. With
  // occupancy set, the rows are masks of the bits that can be 1, and the
  // same steps give the masks of the result.
  function automatic logic [2*SUM_WIDTH-1:0] carry_save(input row_t products [ROWS], input logic occupancy);
    row_t heap [ROWS];
    int   count;
    int   kept;
    row_t first;
    row_t second;
    row_t third;
    heap = products;
    count = ROWS;
    for (int level = 0; level < ROWS; level++) begin
      if (count > 2) begin
        kept = 0;
        for (int row = 0; row < ROWS; row += 3) begin
          if (row + 2 < count) begin
            first = heap[row];
            second = heap[row + 1];
            third = heap[row + 2];
            heap[kept] = occupancy ? (first | second | third) : (first ^ second ^ third);
            heap[kept + 1] = ((first & second) | (first & third) | (second & third)) << 1;
            kept += 2;
          end else begin
            for (int rest = row; rest < row + 2; rest++) begin
              if (rest < count) begin
                heap[kept] = heap[rest];
                kept += 1;
              end
            end
          end
        end
        count = kept;
      end
    end
    return {heap[1], heap[0]};
  endfunction

  // Below this bit the carry row is always 0, so those columns never carry
  // into the sum and the carry row keeps no register for them.
  function automatic int carry_low_bit();
    row_t occupied [ROWS];
    row_t reduced [2];
    for (int digit = 0; digit < DIGITS; digit++) begin
      occupied[2 * digit] = ((row_t'(1) << (OPERAND_WIDTH + 1)) - row_t'(1)) << (2 * digit);
      if (digit > 0) begin
        occupied[2 * digit] = occupied[2 * digit] | (row_t'(1) << (2 * digit - 2));
      end
      occupied[2 * digit + 1] = occupied[2 * digit];
    end
    occupied[ROWS - 1] = CONSTANT_ROW | (row_t'(3) << (2 * DIGITS - 2));
    {reduced[1], reduced[0]} = carry_save(occupied, 1'b1);
    for (int position = 0; position < SUM_WIDTH; position++) begin
      if (reduced[1][position]) begin
        return position;
      end
    end
    return SUM_WIDTH - 1;
  endfunction

endmodule
