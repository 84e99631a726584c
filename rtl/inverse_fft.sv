// Inverse transform of the idle accumulator set, in place, at 16 bits.
//
// We run ten radix-2 decimation-in-frequency stages at one butterfly every two
// cycles. Both banks are read in one cycle and written eleven cycles later, so
// the reads and writes of the single-port banks fall into alternate cycles. The
// first stage cuts the 32-bit parts to 16 bits, and every stage writes its
// results back sign-extended in the same fields, so later stages cut with a
// shift of 0. The twiddle products are reduced in carry-save form and added
// over two cycles, and because a butterfly enters only every other cycle, one
// set of this logic rotates the real part in one cycle and the imaginary part
// in the next. The last stage is not written back: its two lags leave in
// consecutive cycles, the one of power bank 0 first.
module inverse_fft
  import correlator_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 start,
  input  frame_token_t         start_token,
  input  logic [7:0]           start_flags,
  output logic                 busy,

  output logic [1:0]           inverse_enable,
  output logic [1:0]           inverse_write,
  output logic [8:0]           inverse_address0,
  output logic [8:0]           inverse_address1,
  output logic [63:0]          inverse_write_data0,
  output logic [63:0]          inverse_write_data1,
  input  logic [63:0]          inverse_read_data0,
  input  logic [63:0]          inverse_read_data1,

  output logic [9:0]           twiddle_index,
  input  logic [FFT_WIDTH-1:0] twiddle_cos,
  input  logic [FFT_WIDTH-1:0] twiddle_sin,

  output logic                 lag_valid,
  output logic                 lag_first,
  output logic                 lag_last,
  output logic [9:0]           lag_index,
  output logic [15:0]          lag_re,
  output logic [15:0]          lag_im,
  output frame_token_t         lag_token,
  output logic [7:0]           lag_flags
);

  localparam int W = FFT_WIDTH;
  localparam int ROTATION_WIDTH = 18 + W;
  localparam int ROTATED_WIDTH = 19;
  localparam int OPERAND_WIDTH = 17;
  localparam int DIGITS = (W + 1) / 2;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int LOW_WIDTH = W + 1;
  localparam int RE = 0;
  localparam int IM = 1;

  typedef logic [ROTATION_WIDTH-1:0] row_t;

  // Pipeline steps, counted from edge 0 at which the banks sample the read:
  // 1 capture at the macro, 2 shift, 3 cut and operand order, 4 sum and
  // twiddle capture, 4 and 5 rotation operands, 5 and 6 twiddle products
  // reduced to two rows, 6 and 7 low part of the rotation, 7 and 8 high part,
  // 8 and 9 scale and saturate, 10 write register. Where a step has two
  // edges, the real part takes the first and the imaginary part the second.
  // The banks sample the write at edge 11.
  localparam int PIPE_STAGES = 10;

  logic       gated_clk;
  logic [3:0] stage;
  logic [8:0] low_mask;
  logic       reading;
  logic [9:0] read_count;
  logic [8:0] write_count;
  logic [PIPE_STAGES-1:0] pipe_valid;
  logic [3:0] pipe_swap;
  logic       lag_second;
  logic [7:0] flags;
  logic [8:0] butterfly;
  logic       address_swap;
  logic [8:0] twiddle_angle;

  // clock
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (start | busy),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // schedule
  logic       first_stage;
  logic       last_stage;
  logic       read_issue;
  logic       write_issue;
  logic       lag_issue;
  logic       stage_end;
  logic       pass_end;
  logic       port_read;

  assign first_stage = stage == 4'd0;
  assign last_stage = stage == 4'd9;
  assign read_issue = reading & ~read_count[0];
  assign write_issue = pipe_valid[PIPE_STAGES-1] & ~last_stage;
  assign lag_issue = pipe_valid[PIPE_STAGES-1] & last_stage;
  assign stage_end = write_issue & (write_count == 9'd511);
  assign pass_end = lag_valid & lag_last;
  assign port_read = inverse_enable[0] & ~inverse_write[0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      stage <= '0;
      low_mask <= '0;
      reading <= 1'b0;
      read_count <= '0;
      write_count <= '0;
      pipe_valid <= '0;
      pipe_swap <= '0;
    end else begin
      if (start && !busy) begin
        busy <= 1'b1;
        stage <= '0;
        low_mask <= 9'h1FF;
        reading <= 1'b1;
        read_count <= '0;
        write_count <= '0;
      end else begin
        if (reading) begin
          read_count <= read_count + 10'd1;
          if (read_count == 10'd1023) begin
            reading <= 1'b0;
          end
        end
        if (write_issue || lag_second) begin
          write_count <= write_count + 9'd1;
        end
        if (stage_end) begin
          stage <= stage + 4'd1;
          low_mask <= low_mask >> 1;
          reading <= 1'b1;
          read_count <= '0;
        end
        if (pass_end) begin
          busy <= 1'b0;
        end
      end
      pipe_valid <= {pipe_valid[PIPE_STAGES-2:0], port_read};
      pipe_swap <= {pipe_swap[2:0], address_swap};
    end
  end

  // settings and flags of the period
  // The cut shift, its mask and the halving are registered, because they
  // steer wide logic. They change only between stages, after the last result
  // of one stage and ahead of the first read of the next.
  logic [4:0]  cut_shift;
  logic [15:0] fit_mask;
  logic [15:0] scale_schedule;
  logic        halve;
  logic        cut_saturated;
  logic        result_saturated;
  logic        settings_enable;
  logic        settings_clk;

  assign scale_schedule = {6'd0, lag_token.inv_scale};

  // The settings follow the stage and the token one edge later, so their
  // clock opens at a start and in the first read cycle of every stage.
  assign settings_enable = ~busy | (reading & (read_count == 10'd0));

  clock_gate u_settings_gate (
    .clk        (gated_clk),
    .enable     (settings_enable),
    .test_enable(scan_en),
    .gated_clk  (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    cut_shift <= first_stage ? lag_token.inv_shift : 5'd0;
    fit_mask <= 16'hFFFF << (first_stage ? lag_token.inv_shift : 5'd0);
    halve <= scale_schedule[stage];
  end

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_token <= '0;
    end else if (start && !busy) begin
      lag_token <= start_token;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (start && !busy) begin
      flags <= start_flags;
    end else begin
      if (pipe_valid[2] && cut_saturated) begin
        flags[5] <= 1'b1;
      end
      if (result_saturated) begin
        flags[6] <= 1'b1;
      end
    end
  end

  assign lag_flags = flags;

  // butterfly addresses
  // The butterfly number b gives j by a 0 inserted at bit log2(h), and the
  // twiddle angle m = (j mod h) * 2**(s-1) is b shifted left by s-1 in nine
  // bits. Rows are the low nine bits of j and j+h.
  logic [8:0] half_row;
  logic [8:0] first_row;
  logic [8:0] second_row;

  assign butterfly = write_issue ? write_count : read_count[9:1];
  assign half_row = {low_mask[7:0], 1'b1} ^ low_mask;
  assign first_row = {butterfly[7:0] & ~low_mask[7:0], 1'b0} | (butterfly & low_mask);
  assign second_row = first_row | half_row;
  assign address_swap = ^butterfly;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_enable <= '0;
      inverse_write <= '0;
    end else begin
      inverse_enable <= {2{read_issue | write_issue}};
      inverse_write <= {2{write_issue}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_issue || write_issue) begin
      inverse_address0 <= address_swap ? second_row : first_row;
      inverse_address1 <= address_swap ? first_row : second_row;
    end
    if (read_issue) begin
      twiddle_angle <= 9'(butterfly << stage);
    end
  end

  assign twiddle_index = {1'b0, twiddle_angle};

  // step 1: read capture
  // The registers sit at the macro pins and take the read data without an
  // enable, because the read leaves little of the cycle. The macros' outputs
  // change only after a read, or when the sets swap while we are idle, so the
  // capture clock opens after each read and at a start.
  logic [63:0] read_capture0;
  logic [63:0] read_capture1;
  logic        capture_clk;

  clock_gate u_capture_gate (
    .clk        (gated_clk),
    .enable     (pipe_valid[0] | ~busy),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_capture0 <= inverse_read_data0;
    read_capture1 <= inverse_read_data1;
  end

  // step 2: shift by the cut
  // rshr(x, s) is (x >>> s) plus bit s-1 of x. We shift x with a 0 appended,
  // so the bit that falls out last is the round bit, and keep the low 16 bits
  // of the shifted value, the round bit, the sign and whether the value fits
  // in 16 bits, which holds when bits 30 down to 15+s all equal the sign. The
  // parts stay in bank order until the cut is stored.
  logic [15:0] shifted [2][2];
  logic        shifted_round [2][2];
  logic        shifted_sign [2][2];
  logic        shifted_fits [2][2];
  logic        shift_clk;

  clock_gate u_shift_gate (
    .clk        (gated_clk),
    .enable     (pipe_valid[1]),
    .test_enable(scan_en),
    .gated_clk  (shift_clk)
  );

  for (genvar bank = 0; bank < 2; bank++) begin : g_shift_bank
    for (genvar part = 0; part < 2; part++) begin : g_shift_part
      logic [31:0]        operand;
      logic [16:0]        shifted_value;

      assign operand = (bank == 0) ? read_capture0[63 - 32 * part -: 32] : read_capture1[63 - 32 * part -: 32];
      assign shifted_value = 17'($signed({operand, 1'b0}) >>> cut_shift);

      always_ff @(posedge shift_clk) begin
        shifted[bank][part] <= shifted_value[16:1];
        shifted_round[bank][part] <= shifted_value[0];
        shifted_sign[bank][part] <= operand[31];
        shifted_fits[bank][part] <= ((operand[30:15] ^ {16{operand[31]}}) & fit_mask) == '0;
      end
    end
  end

  // step 3: cut to 16 bits
  // The rounded value can pass 32767 only from exactly 32767.
  logic signed [15:0]  cut [2][2];
  logic signed [15:0]  cut_value [2][2];
  logic [3:0]          cut_limit;

  for (genvar bank = 0; bank < 2; bank++) begin : g_cut_bank
    for (genvar part = 0; part < 2; part++) begin : g_cut_part
      logic [15:0] low;
      logic        round;
      logic        above;
      logic        below;

      assign low = shifted[bank][part];
      assign round = shifted_round[bank][part];
      assign above = shifted_fits[bank][part] ? (low == 16'h7FFF) && round : !shifted_sign[bank][part];
      assign below = !shifted_fits[bank][part] && shifted_sign[bank][part];
      assign cut_value[bank][part] = above ? 16'sh7FFF
                                   : below ? 16'sh8000
                                   : low + {15'd0, round};
      assign cut_limit[2 * bank + part] = above | below;
    end
  end

  assign cut_saturated = |cut_limit;

  // The cut parts are stored as x[j] and x[j+h].
  logic cut_clk;

  clock_gate u_cut_gate (
    .clk        (gated_clk),
    .enable     (pipe_valid[2]),
    .test_enable(scan_en),
    .gated_clk  (cut_clk)
  );

  always_ff @(posedge cut_clk) begin
    cut[0] <= pipe_swap[3] ? cut_value[1] : cut_value[0];
    cut[1] <= pipe_swap[3] ? cut_value[0] : cut_value[1];
  end

  // step 4: add and subtract
  // The sum takes the +1 of the stage's halving as its carry, so that step 8
  // only has to shift. The twiddle of the read at edge 0 stays on the table's
  // outputs until edge 4 and is captured here, the cosine as its Booth
  // digits.
  logic signed [16:0]  sum [2];
  logic signed [16:0]  difference [2];
  logic [3*DIGITS-1:0] cosine_digits;
  logic signed [W-1:0] sine;
  logic                sum_clk;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      difference[part] = 17'(cut[0][part]) - 17'(cut[1][part]);
    end
  end

  clock_gate u_sum_gate (
    .clk        (gated_clk),
    .enable     (pipe_valid[3]),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int part = 0; part < 2; part++) begin
      sum[part] <= 17'(cut[0][part]) + 17'(cut[1][part]) + 17'(halve);
    end
    cosine_digits <= booth_digits(twiddle_cos);
    sine <= twiddle_sin;
  end

  // step 4 and 5: operands of the rotation
  // The real part is re * cos + im * (-sin) and the imaginary part
  // im * cos + re * sin. The operands of the real part are registered at
  // edge 4 and those of the imaginary part at edge 5, while the cut still
  // holds the butterfly, so no multiplexer stands before the products.
  logic signed [16:0]  cosine_operand;
  logic signed [16:0]  sine_operand;
  logic [3*DIGITS-1:0] sine_digits;

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[3] || pipe_valid[4]) begin
      cosine_operand <= pipe_valid[4] ? difference[IM] : difference[RE];
      sine_operand <= pipe_valid[4] ? difference[RE] : difference[IM];
      sine_digits <= booth_digits(pipe_valid[4] ? sine : -twiddle_sin);
    end
  end

  // step 5 and 6: twiddle products in carry-save form
  // One row for each radix-4 Booth digit of the twiddle. The top bit of each
  // row is inverted, and the constant row makes up the difference and holds
  // the rounding constant and the +1 of the top digits. The rotation is kept
  // to 19 bits after rounding, so the rows keep bits W+16 down to the lowest
  // one that can carry.
  localparam row_t CONSTANT_ROW = 2 * booth_constant() + (row_t'(1) << (W - 3));
  localparam int CARRY_LOW = carry_low_bit();

  row_t                        rows [ROWS];
  row_t                        two [2];
  logic [W+16:CARRY_LOW]       rotation_rows [2];

  always_comb begin
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[2 * digit] = booth_row(cosine_operand, cosine_digits, digit);
      rows[2 * digit + 1] = booth_row(sine_operand, sine_digits, digit);
    end
    rows[ROWS - 1] = CONSTANT_ROW | top_negations(cosine_digits, sine_digits);
    {two[1], two[0]} = carry_save(rows, 1'b0);
  end

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[4] || pipe_valid[5]) begin
      rotation_rows[0] <= two[0][W+16:CARRY_LOW];
      rotation_rows[1] <= two[1][W+16:CARRY_LOW];
    end
  end

  // step 6 and 7: low part of the rotation
  // The rotation is rounded by W-2 bits, so the rotated value is its bits
  // W+16 down to W-2, three of which come from the low part. The sums skip
  // step 5: a butterfly enters every other cycle, so the step 4 registers
  // still hold them at edge 6.
  logic [LOW_WIDTH:CARRY_LOW]  low_sum;
  logic [2:0]                  low_rotated;
  logic                        low_carry;
  logic [W+16:LOW_WIDTH]       high_rows [2];
  logic signed [16:0]          sum_held [2];
  logic                        held_clk;

  assign low_sum = (LOW_WIDTH - CARRY_LOW + 1)'(rotation_rows[0][LOW_WIDTH-1:CARRY_LOW])
                 + (LOW_WIDTH - CARRY_LOW + 1)'(rotation_rows[1][LOW_WIDTH-1:CARRY_LOW]);

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[5] || pipe_valid[6]) begin
      low_rotated <= low_sum[LOW_WIDTH-1:W-2];
      low_carry <= low_sum[LOW_WIDTH];
      high_rows[0] <= rotation_rows[0][W+16:LOW_WIDTH];
      high_rows[1] <= rotation_rows[1][W+16:LOW_WIDTH];
    end
  end

  clock_gate u_held_gate (
    .clk        (gated_clk),
    .enable     (pipe_valid[5]),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    sum_held <= sum;
  end

  // step 7 and 8: high part of the rotation
  logic signed [ROTATED_WIDTH-1:0] rotated;

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[6] || pipe_valid[7]) begin
      rotated <= {high_rows[0] + high_rows[1] + (ROTATED_WIDTH - 3)'(low_carry), low_rotated};
    end
  end

  // step 8 and 9: scale and saturate
  // x[j] takes both parts at edge 8, x[j+h] its real part at edge 8 and its
  // imaginary part at edge 9. The sum of x[j] already holds the +1 of its
  // halving. The limits of x[j+h] are checked on the value before its
  // halving, (x + 1) >>> 1 fits 16 bits exactly when x lies in -65537 to
  // 65534, so the check runs beside the +1.
  logic signed [15:0]              result [2][2];
  logic [15:0]                     rotated_scaled;
  logic                            rotated_above;
  logic                            rotated_below;
  logic signed [15:0]              rotated_result;
  logic [1:0]                      sum_limit;
  logic                            rotated_limit;

  assign rotated_scaled = 16'(halve ? (rotated + 19'sd1) >>> 1 : rotated);
  assign rotated_above = halve ? (rotated > 19'sd65534) : (rotated > 19'sd32767);
  assign rotated_below = halve ? (rotated < -19'sd65537) : (rotated < -19'sd32768);
  assign rotated_result = rotated_above ? 16'sh7FFF : rotated_below ? 16'sh8000 : rotated_scaled;

  assign sum_limit[RE] = ~fits(halved(ROTATED_WIDTH'(sum_held[RE]), halve));
  assign sum_limit[IM] = ~fits(halved(ROTATED_WIDTH'(sum_held[IM]), halve));
  assign rotated_limit = rotated_above | rotated_below;
  assign result_saturated = (pipe_valid[7] & ((|sum_limit) | rotated_limit)) | (pipe_valid[8] & rotated_limit);

  // The results stay on the unit clock. x[j+h] loads its parts in
  // consecutive cycles, and an array written under two clocks becomes a
  // memory in synthesis.
  always_ff @(posedge gated_clk) begin
    if (pipe_valid[7]) begin
      result[0][RE] <= saturate(halved(ROTATED_WIDTH'(sum_held[RE]), halve));
      result[0][IM] <= saturate(halved(ROTATED_WIDTH'(sum_held[IM]), halve));
      result[1][RE] <= rotated_result;
    end
    if (pipe_valid[8]) begin
      result[1][IM] <= rotated_result;
    end
  end

  // step 10: write register
  // x[j] goes to bank parity(b) of its butterfly b. In the last stage the
  // register also holds the second lag of the pair, because the next
  // butterfly's results arrive before that lag leaves.
  logic [15:0] write_value [2][2];
  logic        write_swap;
  logic        write_clk;

  assign write_swap = ^write_count;

  clock_gate u_write_gate (
    .clk        (gated_clk),
    .enable     (write_issue | lag_issue),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int part = 0; part < 2; part++) begin
      write_value[0][part] <= write_swap ? result[1][part] : result[0][part];
      write_value[1][part] <= write_swap ? result[0][part] : result[1][part];
    end
  end

  assign inverse_write_data0 = {{16{write_value[0][RE][15]}}, write_value[0][RE],
                                {16{write_value[0][IM][15]}}, write_value[0][IM]};
  assign inverse_write_data1 = {{16{write_value[1][RE][15]}}, write_value[1][RE],
                                {16{write_value[1][IM][15]}}, write_value[1][IM]};

  // step 10, last stage: lags
  // Lag bitrev10(i) is in power bank parity(i). The pair (2b, 2b+1) sends
  // i = {b, parity(b)} first, which is x[j] when b has even parity.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
      lag_first <= 1'b0;
      lag_last <= 1'b0;
      lag_second <= 1'b0;
    end else begin
      lag_valid <= lag_issue | lag_second;
      lag_first <= lag_issue & (write_count == 9'd0);
      lag_last <= lag_second & (write_count == 9'd511);
      lag_second <= lag_issue;
    end
  end

  logic lag_clk;

  clock_gate u_lag_gate (
    .clk        (gated_clk),
    .enable     (lag_issue | lag_second),
    .test_enable(scan_en),
    .gated_clk  (lag_clk)
  );

  always_ff @(posedge lag_clk) begin
    if (lag_issue) begin
      lag_index <= bit_reverse({write_count, write_swap});
      lag_re <= write_swap ? result[1][RE] : result[0][RE];
      lag_im <= write_swap ? result[1][IM] : result[0][IM];
    end else begin
      lag_index <= bit_reverse({write_count, ~write_swap});
      lag_re <= write_value[1][RE];
      lag_im <= write_value[1][IM];
    end
  end

  // rshr(x, 1) when the stage halves, with its +1 already in x
  function automatic logic signed [ROTATED_WIDTH-1:0] halved(input logic signed [ROTATED_WIDTH-1:0] value,
                                                             input logic halve_value);
    return halve_value ? value >>> 1 : value;
  endfunction

  // sat_16
  function automatic logic fits(input logic signed [ROTATED_WIDTH-1:0] value);
    return (value <= 19'sd32767) && (value >= -19'sd32768);
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [ROTATED_WIDTH-1:0] value);
    if (value > 19'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -19'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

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
  function automatic logic [2*ROTATION_WIDTH-1:0] carry_save(input row_t products [ROWS], input logic occupancy);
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
    for (int position = 0; position < ROTATION_WIDTH; position++) begin
      if (reduced[1][position]) begin
        return position;
      end
    end
    return ROTATION_WIDTH - 1;
  endfunction

  // checks
  start_while_busy : assert property (
    @(posedge clk) !(start && busy)
  );

  bank_read_write_collision : assert property (
    @(posedge clk) !(read_issue && write_issue)
  );

  butterfly_spacing : assert property (
    @(posedge clk) !(pipe_valid[3] && pipe_valid[4])
  );

endmodule
