// Steering of the reflected spectrum to the specular point.
//
// Each reflected bin is rotated by the steering phase of its signed index,
// phase = ks * STEER_DELTA mod 2**16, and saturated to W bits, while the
// direct bin is delayed alongside it. We keep the phase of the current pair j
// in a register and advance it by STEER_DELTA once per pair, because the bins
// of a frame always arrive as pairs (j, j + 512) and the upper bin of a pair
// is 512 steps behind the lower one. The rotation is built as partial
// products in carry-save form and added over two more cycles, so a bin leaves
// nine cycles after it arrived.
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

  // Pipeline, counted in edges from the one that takes the inputs (edge 1):
  // 2 twiddle index, 6 twiddle capture, 7 partial products reduced to two
  // rows, 8 low part of the sum, 9 high part, rounding and saturation.
  localparam int W = FFT_WIDTH;
  localparam int LATENCY = 9;
  localparam int TWIDDLE_STAGE = 6;
  localparam int SUM_WIDTH = 2 * W + 1;
  localparam int OPERAND_WIDTH = W + 1;
  localparam int DIGITS = (W + 1) / 2;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int LOW_WIDTH = W + 1;
  localparam int HIGH_WIDTH = SUM_WIDTH - LOW_WIDTH;
  localparam logic signed [W-1:0] MAXIMUM = {1'b0, {(W - 1){1'b1}}};
  localparam logic signed [W-1:0] MINIMUM = {1'b1, {(W - 1){1'b0}}};

  typedef logic [SUM_WIDTH-1:0] row_t;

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

  // bin delay lines
  logic [9:0]          index_delay [1:LATENCY];
  logic signed [W-1:0] direct_re_delay [1:LATENCY];
  logic signed [W-1:0] direct_im_delay [1:LATENCY];
  logic signed [W-1:0] reflected_re_delay [1:TWIDDLE_STAGE];
  logic signed [W-1:0] reflected_im_delay [1:TWIDDLE_STAGE];
  logic signed [W:0]   reflected_re_negated;
  logic signed [W:0]   reflected_re_operand;
  logic signed [W:0]   reflected_im_operand;
  logic [15:0]         steer_delta;

  always_ff @(posedge gated_clk) begin
    index_delay[1] <= in_index;
    direct_re_delay[1] <= in_direct_re;
    direct_im_delay[1] <= in_direct_im;
    reflected_re_delay[1] <= in_reflected_re;
    reflected_im_delay[1] <= in_reflected_im;
    steer_delta <= in_token.steer_delta;
    for (int stage = 2; stage <= LATENCY; stage++) begin
      index_delay[stage] <= index_delay[stage-1];
      direct_re_delay[stage] <= direct_re_delay[stage-1];
      direct_im_delay[stage] <= direct_im_delay[stage-1];
    end
    for (int stage = 2; stage <= TWIDDLE_STAGE; stage++) begin
      reflected_re_delay[stage] <= reflected_re_delay[stage-1];
      reflected_im_delay[stage] <= reflected_im_delay[stage-1];
    end
    reflected_re_negated <= -(W + 1)'(reflected_re_delay[TWIDDLE_STAGE-1]);
  end

  // phase of the bin
  // Every input is registered first, and the next pair phase is chosen after
  // the sum, so the sum starts from registers alone.
  logic [15:0] pair_phase;
  logic        pair_second;
  logic [15:0] next_phase;
  logic [15:0] base_phase;
  logic [15:0] upper_offset;
  logic [15:0] bin_phase;
  logic        bin_second;

  assign next_phase = pair_phase + steer_delta;
  assign base_phase = stage_first[1] ? 16'd0 : pair_phase;
  assign upper_offset = index_delay[1][9] ? {steer_delta[6:0], 9'd0} : 16'd0;
  assign bin_phase = base_phase - upper_offset;
  assign bin_second = pair_second & ~stage_first[1];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_phase <= '0;
      pair_second <= 1'b0;
    end else if (stage_valid[1]) begin
      pair_phase <= stage_first[1] ? 16'd0 : pair_second ? next_phase : pair_phase;
      pair_second <= ~bin_second;
    end
  end

  always_ff @(posedge gated_clk) begin
    twiddle_index <= bin_phase[15:6];
  end

  assign twiddle_active = stage_valid[2];

  // twiddle capture
  // The table value for the index registered at edge 2 is valid after edge 5,
  // and is registered here at edge 6 as its Booth digits.
  logic [3*DIGITS-1:0] cos_digits;
  logic [3*DIGITS-1:0] sin_digits;

  always_ff @(posedge gated_clk) begin
    cos_digits <= booth_digits(twiddle_cos);
    sin_digits <= booth_digits(twiddle_sin);
  end

  // partial products
  // re * cos + im * sin + ROUND and im * cos + (-re) * sin + ROUND, one row
  // for each radix-4 Booth digit of the twiddle. The top bit of each row is
  // inverted, and the constant row makes up the difference and holds the
  // rounding constant and the +1 of the top digits.
  localparam row_t CONSTANT_ROW = 2 * booth_constant() + (row_t'(1) << (W - 3));
  localparam int CARRY_LOW = carry_low_bit();

  row_t                     rows_re [ROWS];
  row_t                     rows_im [ROWS];
  row_t                     two_re [2];
  row_t                     two_im [2];
  logic [SUM_WIDTH-1:CARRY_LOW] sum_rows_re [2];
  logic [SUM_WIDTH-1:CARRY_LOW] sum_rows_im [2];

  assign reflected_re_operand = (W + 1)'(reflected_re_delay[TWIDDLE_STAGE]);
  assign reflected_im_operand = (W + 1)'(reflected_im_delay[TWIDDLE_STAGE]);

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows_re[2 * digit] = booth_row(reflected_re_operand, cos_digits, digit);
      rows_re[2 * digit + 1] = booth_row(reflected_im_operand, sin_digits, digit);
      rows_im[2 * digit] = booth_row(reflected_im_operand, cos_digits, digit);
      rows_im[2 * digit + 1] = booth_row(reflected_re_negated, sin_digits, digit);
    end
    rows_re[ROWS - 1] = CONSTANT_ROW | top_negations(cos_digits, sin_digits);
    rows_im[ROWS - 1] = rows_re[ROWS - 1];
    {two_re[1], two_re[0]} = carry_save(rows_re, 1'b0);
    {two_im[1], two_im[0]} = carry_save(rows_im, 1'b0);
  end

  always_ff @(posedge gated_clk) begin
    for (int row = 0; row < 2; row++) begin
      sum_rows_re[row] <= two_re[row][SUM_WIDTH-1:CARRY_LOW];
      sum_rows_im[row] <= two_im[row][SUM_WIDTH-1:CARRY_LOW];
    end
  end

  // low part of the sum
  // Only the carry into the high part and the bits from W-2 up are kept.
  logic [LOW_WIDTH:CARRY_LOW]    low_sum_re;
  logic [LOW_WIDTH:CARRY_LOW]    low_sum_im;
  logic [2:0]                    low_re;
  logic [2:0]                    low_im;
  logic                          carry_re;
  logic                          carry_im;
  logic [HIGH_WIDTH-1:0]         high_rows_re [2];
  logic [HIGH_WIDTH-1:0]         high_rows_im [2];

  assign low_sum_re = (LOW_WIDTH - CARRY_LOW + 1)'(sum_rows_re[0][LOW_WIDTH-1:CARRY_LOW])
                    + (LOW_WIDTH - CARRY_LOW + 1)'(sum_rows_re[1][LOW_WIDTH-1:CARRY_LOW]);
  assign low_sum_im = (LOW_WIDTH - CARRY_LOW + 1)'(sum_rows_im[0][LOW_WIDTH-1:CARRY_LOW])
                    + (LOW_WIDTH - CARRY_LOW + 1)'(sum_rows_im[1][LOW_WIDTH-1:CARRY_LOW]);

  always_ff @(posedge gated_clk) begin
    low_re <= low_sum_re[LOW_WIDTH-1:W-2];
    low_im <= low_sum_im[LOW_WIDTH-1:W-2];
    carry_re <= low_sum_re[LOW_WIDTH];
    carry_im <= low_sum_im[LOW_WIDTH];
    for (int row = 0; row < 2; row++) begin
      high_rows_re[row] <= sum_rows_re[row][SUM_WIDTH-1:LOW_WIDTH];
      high_rows_im[row] <= sum_rows_im[row][SUM_WIDTH-1:LOW_WIDTH];
    end
  end

  // high part, rounding and saturation
  // The sum is rounded by W-2 bits, so the rotated value is its bits 2W down
  // to W-2, three of which came from the low part.
  logic [HIGH_WIDTH-1:0] high_re;
  logic [HIGH_WIDTH-1:0] high_im;
  logic signed [W+2:0]   rotated_re;
  logic signed [W+2:0]   rotated_im;
  logic                  overflow_re;
  logic                  overflow_im;
  logic signed [W-1:0]   steered_re;
  logic signed [W-1:0]   steered_im;
  logic                  saturated;

  assign high_re = high_rows_re[0] + high_rows_re[1] + HIGH_WIDTH'(carry_re);
  assign high_im = high_rows_im[0] + high_rows_im[1] + HIGH_WIDTH'(carry_im);
  assign rotated_re = {high_re, low_re};
  assign rotated_im = {high_im, low_im};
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
  logic       token_clk;

  clock_gate u_token_gate (
    .clk        (gated_clk),
    .enable     (in_valid & (in_first | in_last)),
    .test_enable(scan_en),
    .gated_clk  (token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (in_first) begin
      out_token <= in_token;
    end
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
        out_flags <= flags_q | {5'd0, saturated_so_far, 2'd0};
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

  // checks
  logic signed [9:0]  signed_index;
  logic signed [15:0] signed_delta;
  logic [15:0]        expected_phase;

  assign signed_index = index_delay[1];
  assign signed_delta = steer_delta;
  assign expected_phase = 16'(32'(signed_index) * 32'(signed_delta));

  steering_phase_order : assert property (
    @(posedge clk) stage_valid[1] |-> bin_phase == expected_phase
  );

endmodule
