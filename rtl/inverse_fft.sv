// Inverse transform of the idle accumulator set, in place, at 16 bits.
//
// We run ten radix-2 decimation-in-frequency stages at one butterfly every two
// cycles. Both banks are read in one cycle and written nine cycles later, so
// the reads and writes of the single-port banks fall into alternate cycles. The
// first stage cuts the 32-bit parts to 16 bits, and every stage writes its
// results back sign-extended in the same fields, so later stages cut with a
// shift of 0. The last stage is not written back: its two lags leave in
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
  localparam int PRODUCT_WIDTH = 17 + W;
  localparam int ROTATED_WIDTH = 19;
  localparam int RE = 0;
  localparam int IM = 1;

  // Pipeline steps, counted from edge 0 at which the banks sample the read:
  // 1 capture at the macro, 2 operand order, 3 cut, 4 add and subtract,
  // 5 twiddle products, 6 rotation sum, 7 scale and saturate, 8 write
  // register. The banks sample the write at edge 9.
  logic       gated_clk;
  logic [3:0] stage;
  logic [8:0] low_mask;
  logic       reading;
  logic [9:0] read_count;
  logic [8:0] write_count;
  logic [7:0] pipe_valid;
  logic [2:0] pipe_swap;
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
  assign write_issue = pipe_valid[7] & ~last_stage;
  assign lag_issue = pipe_valid[7] & last_stage;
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
      pipe_valid <= {pipe_valid[6:0], port_read};
      pipe_swap <= {pipe_swap[1:0], address_swap};
    end
  end

  // settings and flags of the period
  logic [4:0]  cut_shift;
  logic [15:0] scale_schedule;
  logic        halve;
  logic        cut_saturated;
  logic        result_saturated;

  assign cut_shift = first_stage ? lag_token.inv_shift : 5'd0;
  assign scale_schedule = {6'd0, lag_token.inv_scale};
  assign halve = scale_schedule[stage];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_token <= '0;
      flags <= '0;
    end else if (start && !busy) begin
      lag_token <= start_token;
      flags <= start_flags;
    end else begin
      if (pipe_valid[2] && cut_saturated) begin
        flags[5] <= 1'b1;
      end
      if (pipe_valid[6] && result_saturated) begin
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
  // The registers sit at the macro pins and take the read data on every edge,
  // because the read leaves little of the cycle. The data hold until the next
  // read of the bank.
  logic [63:0] read_capture0;
  logic [63:0] read_capture1;

  always_ff @(posedge gated_clk) begin
    read_capture0 <= inverse_read_data0;
    read_capture1 <= inverse_read_data1;
  end

  // step 2: operands x[j] and x[j+h]
  logic [31:0] operand [2][2];

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[1]) begin
      operand[0][RE] <= pipe_swap[2] ? read_capture1[63:32] : read_capture0[63:32];
      operand[0][IM] <= pipe_swap[2] ? read_capture1[31:0] : read_capture0[31:0];
      operand[1][RE] <= pipe_swap[2] ? read_capture0[63:32] : read_capture1[63:32];
      operand[1][IM] <= pipe_swap[2] ? read_capture0[31:0] : read_capture1[31:0];
    end
  end

  // step 3: cut to 16 bits
  logic signed [15:0] cut [2][2];
  logic signed [15:0] cut_value [2][2];
  logic [3:0]         cut_limit;
  logic signed [W-1:0] cosine;
  logic signed [W-1:0] sine;

  for (genvar operand_number = 0; operand_number < 2; operand_number++) begin : g_cut_operand
    for (genvar part = 0; part < 2; part++) begin : g_cut_part
      logic signed [31:0] shifted;
      logic               round;
      logic               above;
      logic               below;

      // rshr(x, s) is (x >>> s) plus bit s-1 of x, and the sum can pass
      // 32767 only from exactly 32767.
      assign shifted = $signed(operand[operand_number][part]) >>> cut_shift;
      assign round = (cut_shift != 5'd0) & operand[operand_number][part][cut_shift - 5'd1];
      assign above = (shifted > 32'sd32767) || ((shifted == 32'sd32767) && round);
      assign below = shifted < -32'sd32768;
      assign cut_value[operand_number][part] = above ? 16'sh7FFF
                                             : below ? 16'sh8000
                                             : shifted[15:0] + {15'd0, round};
      assign cut_limit[2 * operand_number + part] = above | below;
    end
  end

  assign cut_saturated = |cut_limit;

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[2]) begin
      cut <= cut_value;
      cosine <= twiddle_cos;
      sine <= twiddle_sin;
    end
  end

  // step 4: add and subtract
  logic signed [16:0] sum [2];
  logic signed [16:0] difference [2];

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[3]) begin
      for (int part = 0; part < 2; part++) begin
        sum[part] <= 17'(cut[0][part]) + 17'(cut[1][part]);
        difference[part] <= 17'(cut[0][part]) - 17'(cut[1][part]);
      end
    end
  end

  // step 5: twiddle products
  logic signed [PRODUCT_WIDTH-1:0] real_cosine;
  logic signed [PRODUCT_WIDTH-1:0] imaginary_sine;
  logic signed [PRODUCT_WIDTH-1:0] imaginary_cosine;
  logic signed [PRODUCT_WIDTH-1:0] real_sine;

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[4]) begin
      real_cosine <= difference[RE] * cosine;
      imaginary_sine <= difference[IM] * sine;
      imaginary_cosine <= difference[IM] * cosine;
      real_sine <= difference[RE] * sine;
    end
  end

  // step 6: rotation sum, rounded by W-2 bits
  // The sums skip step 5: a butterfly enters every other cycle, so the step 4
  // registers still hold them at edge 6.
  logic signed [PRODUCT_WIDTH:0]   rotation_re;
  logic signed [PRODUCT_WIDTH:0]   rotation_im;
  logic signed [ROTATED_WIDTH-1:0] rotated [2];
  logic signed [16:0]              sum_held [2];

  localparam logic signed [PRODUCT_WIDTH:0] ROTATION_ROUND = (PRODUCT_WIDTH + 1)'(1) <<< (W - 3);

  assign rotation_re = (PRODUCT_WIDTH + 1)'(real_cosine) - (PRODUCT_WIDTH + 1)'(imaginary_sine) + ROTATION_ROUND;
  assign rotation_im = (PRODUCT_WIDTH + 1)'(imaginary_cosine) + (PRODUCT_WIDTH + 1)'(real_sine) + ROTATION_ROUND;

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[5]) begin
      rotated[RE] <= ROTATED_WIDTH'(rotation_re >>> (W - 2));
      rotated[IM] <= ROTATED_WIDTH'(rotation_im >>> (W - 2));
      sum_held <= sum;
    end
  end

  // step 7: scale and saturate
  logic signed [15:0] result [2][2];
  logic signed [15:0] result_value [2][2];
  logic [3:0]         result_limit;

  for (genvar part = 0; part < 2; part++) begin : g_result_part
    logic signed [ROTATED_WIDTH-1:0] first;
    logic signed [ROTATED_WIDTH-1:0] second;
    logic signed [ROTATED_WIDTH-1:0] first_scaled;
    logic signed [ROTATED_WIDTH-1:0] second_scaled;

    assign first = ROTATED_WIDTH'(sum_held[part]);
    assign second = rotated[part];
    assign first_scaled = halve ? (first + 19'sd1) >>> 1 : first;
    assign second_scaled = halve ? (second + 19'sd1) >>> 1 : second;
    assign result_value[0][part] = saturate(first_scaled);
    assign result_value[1][part] = saturate(second_scaled);
    assign result_limit[part] = ~fits(first_scaled);
    assign result_limit[2 + part] = ~fits(second_scaled);
  end

  assign result_saturated = |result_limit;

  always_ff @(posedge gated_clk) begin
    if (pipe_valid[6]) begin
      result <= result_value;
    end
  end

  // step 8: write register
  logic [15:0] write_value [2][2];

  always_ff @(posedge gated_clk) begin
    if (write_issue) begin
      for (int part = 0; part < 2; part++) begin
        write_value[0][part] <= address_swap ? result[1][part] : result[0][part];
        write_value[1][part] <= address_swap ? result[0][part] : result[1][part];
      end
    end
  end

  assign inverse_write_data0 = {{16{write_value[0][RE][15]}}, write_value[0][RE],
                                {16{write_value[0][IM][15]}}, write_value[0][IM]};
  assign inverse_write_data1 = {{16{write_value[1][RE][15]}}, write_value[1][RE],
                                {16{write_value[1][IM][15]}}, write_value[1][IM]};

  // step 8, last stage: lags
  // Lag bitrev10(i) is in power bank parity(i). The pair (2b, 2b+1) sends
  // i = {b, parity(b)} first, which is x[j] when b has even parity.
  logic lag_parity;

  assign lag_parity = ^write_count;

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

  always_ff @(posedge gated_clk) begin
    if (lag_issue) begin
      lag_index <= bit_reverse({write_count, lag_parity});
      lag_re <= lag_parity ? result[1][RE] : result[0][RE];
      lag_im <= lag_parity ? result[1][IM] : result[0][IM];
    end else if (lag_second) begin
      lag_index <= bit_reverse({write_count, ~lag_parity});
      lag_re <= lag_parity ? result[0][RE] : result[1][RE];
      lag_im <= lag_parity ? result[0][IM] : result[1][IM];
    end
  end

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
