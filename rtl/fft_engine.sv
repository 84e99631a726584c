// Forward transform engine of one channel: in-place radix-2
// decimation-in-time transform of 1,024 points on two sets of two
// two-port banks, address generation, fill writes and the bin stream.
//
// Memories: set s, bank b is u_sram[s][b]. An index lies in the bank given by
// the parity of its ten bits, at the row given by its low nine bits. A word
// holds re in 31:16 and im in 15:0, each sign-extended from W. Port A only
// reads (the transform), port B only writes (the transform's write-back and
// the fill).
//
// Fill: a fill write (fill_valid, fill_index = sample number n) goes to index
// bitrev10(n) of the fill set, which is captured with the write; the word is
// registered at the macro and written on the next edge. start comes in the
// cycle after the last fill write of a frame, while busy is low: the engine
// transforms its fill set, and later fill writes go to the other set.
//
// Transform: stages 1 to 9 run one butterfly a cycle, each butterfly reading
// both banks of the transform set on port A and writing both on port B eight
// cycles later; a stage takes 512 + 10 = 522 cycles, so that it starts after
// the last write of the previous one. Stage 10 runs one butterfly every two
// cycles and is not written back: the pair (j, j + 512) leaves as two bins in
// consecutive cycles, the one in bank 0 first, so bins leave one a cycle for
// 1,024 cycles.
//
// Pipeline of a butterfly (edges counted from the read):
//   edge -1  read address and control registered; the twiddle table
//            samples the twiddle angle
//   edge 0   the SRAM samples the read address (both banks)
//   edge 1   read data captured in a register at each macro; operand
//            selects registered
//   edge 2   transport to the butterfly, set and operand swap chosen;
//            twiddle digits registered in the butterfly
//   edge 3-6 butterfly: carry-save rotation, rounded rotation,
//            add/subtract, scale/saturate
//   edge 7   write register at each macro (stages 1 to 9) or the bin
//            register (stage 10)
//   edge 8   the SRAM samples the write (both banks)
//
// Timing from start (the cycle in which start is high, S): the first read
// address is on the macros in cycle S + 2, stage s reads from cycle
// S + 2 + 522 * (s - 1), the first bin leaves in cycle S + 4,708 and the last
// in cycle S + 5,731; busy is high from cycle S + 1 to S + 5,731.
module fft_engine
  import correlator_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  // fill writes
  input  logic                 fill_valid,
  input  logic [9:0]           fill_index,
  input  logic [FFT_WIDTH-1:0] fill_re,
  input  logic [FFT_WIDTH-1:0] fill_im,
  // frame start
  input  logic                 start,
  input  frame_token_t         start_token,
  output logic                 busy,
  // forward port of the twiddle table: index sampled at edge -1, value
  // valid after edge 1
  output logic [9:0]           twiddle_index,
  input  logic [FFT_WIDTH-1:0] twiddle_cos,
  input  logic [FFT_WIDTH-1:0] twiddle_sin,
  // bins
  output logic                 bin_valid,
  output logic                 bin_first,
  output logic                 bin_last,
  output logic [9:0]           bin_index,
  output logic [FFT_WIDTH-1:0] bin_re,
  output logic [FFT_WIDTH-1:0] bin_im,
  output frame_token_t         bin_token,
  output logic                 bin_saturated
);

  localparam int W = FFT_WIDTH;
  localparam int STAGE_CYCLES = 522;  // 512 butterflies + 10

  // ------------------------------------------------------------- clock
  logic gated_clk;
  logic [1:0][1:0] write_enable_q;  // [set][bank]

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (start | fill_valid | busy | (|write_enable_q)),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // ----------------------------------------------------- frame control
  logic fill_set;        // set that the fill writes go to
  logic transform_set;   // set being transformed
  logic last_stage;      // stage 10
  logic [9:0] half;      // h = 2**(s-1), one-hot
  logic [8:0] low_mask;  // h - 1 (bits below the inserted zero)
  logic [9:0] twiddle_step;  // 2**(10-s)
  logic [8:0] twiddle_angle; // (j mod h) * 2**(10-s)
  logic [10:0] count;    // cycle of the stage (butterfly count in stage 10)
  logic issue;           // a butterfly reads in the next cycle
  logic [8:0] butterfly;
  logic [9:0] output_count;
  logic second_pending;
  logic stage_end;

  assign issue = busy & (last_stage ? (~count[10] & ~count[0]) : (count < 11'd512));
  assign butterfly = last_stage ? count[9:1] : count[8:0];
  assign stage_end = ~last_stage & (count == 11'(STAGE_CYCLES - 1));

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy          <= 1'b0;
      fill_set      <= 1'b0;
      transform_set <= 1'b0;
      last_stage    <= 1'b0;
      half          <= '0;
      low_mask      <= '0;
      twiddle_step  <= '0;
      twiddle_angle <= '0;
      count         <= '0;
    end else if (start) begin
      busy          <= 1'b1;
      fill_set      <= ~fill_set;
      transform_set <= fill_set;
      last_stage    <= 1'b0;
      half          <= 10'd1;
      low_mask      <= '0;
      twiddle_step  <= 10'd512;
      twiddle_angle <= '0;
      count         <= '0;
    end else if (busy) begin
      if (stage_end) begin
        count         <= '0;
        half          <= half << 1;
        low_mask      <= {low_mask[7:0], 1'b1};
        twiddle_step  <= twiddle_step >> 1;
        twiddle_angle <= '0;
        last_stage    <= half[8];
      end else begin
        if (!count[10]) begin
          count <= count + 11'd1;
        end
        if (issue) begin
          twiddle_angle <= twiddle_angle + twiddle_step[8:0];
        end
      end
      if (bin_valid && bin_last) begin
        busy <= 1'b0;
      end
    end
  end

  // frame_control starts an engine only while busy is low
  start_while_busy : assert property (
    @(posedge clk) disable iff (!rst_n) !(start && busy)
  );

  // token and scale of the frame
  frame_token_t token_q;
  logic scale;
  logic token_clk;

  clock_gate u_token_gate (
    .clk        (gated_clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_q <= start_token;
  end

  assign bin_token = token_q;
  assign scale = |(token_q.fwd_scale & half);

  // --------------------------------------------------- read addressing
  // j has a zero inserted at bit s-1 of the butterfly count; its partner
  // is j + h. Inserting a zero keeps the parity, so the bank of j is the
  // parity of the count. top_row gives the row (bits 8:0) of j.
  function automatic logic [8:0] top_row(input logic [8:0] value,
                                         input logic [8:0] mask);
    return {value[7:0] & ~mask[7:0], 1'b0} | (value & mask);
  endfunction

  logic [8:0] read_top;
  logic [8:0] read_partner;
  logic read_parity;
  logic read_enable_q;
  logic [8:0] read_row_q [2];
  logic [3:0] valid_pipe;  // edges -1, 0, 1, 2
  logic [3:0] swap_pipe;

  assign read_top     = top_row(butterfly, low_mask);
  assign read_partner = read_top | half[8:0];
  assign read_parity  = ^butterfly;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], issue};
    end
  end

  assign read_enable_q = valid_pipe[0];

  always_ff @(posedge gated_clk) begin
    read_row_q[0]   <= read_parity ? read_partner : read_top;
    read_row_q[1]   <= read_parity ? read_top : read_partner;
    swap_pipe       <= {swap_pipe[2:0], read_parity};
  end

  // The table samples the angle at edge -1, so the twiddle is on its outputs
  // a cycle ahead of the operands. The butterfly registers it close by at
  // edge 2, which gives the long wires from the table a cycle of their own.
  assign twiddle_index = {1'b0, twiddle_angle};

  // ---------------------------------------------------------- memories
  logic [31:0] read_data [2][2];
  logic [2*W-1:0] capture_q [2][2];   // {re, im} at the macro, edge 1
  logic [8:0] write_row_q [2][2];
  logic [2*W-1:0] write_word_q [2][2];
  logic capture_clk;

  // One gate for the captures of all four macros, open in the cycle after a
  // read. A gate per set would give the array's memory words two clocks,
  // which the memory mapping of the mutant proofs cannot build. The idle
  // set's read data hold, so its captures load the same words again.
  clock_gate u_capture_gate (
    .clk        (gated_clk),
    .enable     (valid_pipe[1]),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar b = 0; b < 2; b++) begin : g_bank
      sram_2p_512x32 u_sram (
        .clk          (gated_clk),
        .test_enable  (scan_en),
        .read_enable  (read_enable_q & (transform_set == 1'(s))),
        .read_address (read_row_q[b]),
        .read_data    (read_data[s][b]),
        .write_enable (write_enable_q[s][b]),
        .write_address(write_row_q[s][b]),
        .write_data   ({16'($signed(write_word_q[s][b][2*W-1:W])),
                        16'($signed(write_word_q[s][b][W-1:0]))})
      );

      always_ff @(posedge capture_clk) begin
        capture_q[s][b] <= {read_data[s][b][16+W-1:16], read_data[s][b][W-1:0]};
      end
    end
  end

  // ------------------------------------------------ transport, edge 2
  // The set and the operand swap are chosen here, so that the multiply in
  // the butterfly starts straight from a register. Each operand word has its
  // own one-hot select, registered at edge 1, to keep the select's fan-out
  // within one word.
  logic [1:0][1:0] operand_select_q [2];  // [operand][set][bank]
  logic [2*W-1:0] operand [2];            // x[j], x[j+h]
  logic [2*W-1:0] transport_q [2];
  logic transport_clk;

  // x[j] lies in bank 1 when the parity is set, x[j+h] in the other
  always_ff @(posedge gated_clk) begin
    for (int x = 0; x < 2; x++) begin
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 2; b++) begin
          operand_select_q[x][s][b] <= (transform_set == 1'(s)) && (swap_pipe[1] == 1'(b ^ x));
        end
      end
    end
  end

  always_comb begin
    for (int x = 0; x < 2; x++) begin
      operand[x] = '0;
      for (int s = 0; s < 2; s++) begin
        for (int b = 0; b < 2; b++) begin
          operand[x] = operand[x] | ({(2 * W){operand_select_q[x][s][b]}} & capture_q[s][b]);
        end
      end
    end
  end

  clock_gate u_transport_gate (
    .clk        (gated_clk),
    .enable     (valid_pipe[2]),
    .test_enable(scan_en),
    .gated_clk  (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport_q <= operand;
  end

  // ---------------------------------------------------------- butterfly
  logic result_valid;
  logic [W-1:0] result_re [2];
  logic [W-1:0] result_im [2];
  logic result_saturated;

  butterfly u_butterfly (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (valid_pipe[3]),
    .in_swap      (swap_pipe[3]),
    .in_scale     (scale),
    .top_re       (transport_q[0][2*W-1:W]),
    .top_im       (transport_q[0][W-1:0]),
    .bottom_re    (transport_q[1][2*W-1:W]),
    .bottom_im    (transport_q[1][W-1:0]),
    .twiddle_cos  (twiddle_cos),
    .twiddle_sin  (twiddle_sin),
    .out_valid    (result_valid),
    .out0_re      (result_re[0]),
    .out0_im      (result_im[0]),
    .out1_re      (result_re[1]),
    .out1_im      (result_im[1]),
    .out_saturated(result_saturated)
  );

  // -------------------------------------------- write-back, edge 7
  logic write_back;
  logic [8:0] write_count;  // butterfly of the stage being written
  logic [8:0] write_top;
  logic [8:0] write_partner;
  logic write_parity;
  logic [8:0] write_row [2];
  logic fill_target;
  logic fill_bank;
  logic [8:0] fill_row;

  assign write_back    = result_valid & ~last_stage;
  assign write_top     = top_row(write_count, low_mask);
  assign write_partner = write_top | half[8:0];
  assign write_parity  = ^write_count;
  assign write_row[0]  = write_parity ? write_partner : write_top;
  assign write_row[1]  = write_parity ? write_top : write_partner;

  // a fill write in the cycle of start belongs to the next frame
  assign fill_target = fill_set ^ start;
  assign fill_bank   = ^fill_index;            // bit reversal keeps the parity
  // bits 8:0 of bitrev10(n)
  for (genvar i = 0; i < 9; i++) begin : g_fill_row
    assign fill_row[i] = fill_index[9 - i];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (start) begin
      write_count <= '0;
    end else if (write_back) begin
      write_count <= write_count + 9'd1;  // wraps at the end of each stage
    end
  end

  // write registers, one gate for all four macros as for the captures
  logic write_clk;

  clock_gate u_write_gate (
    .clk        (gated_clk),
    .enable     (write_back | fill_valid),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  for (genvar s = 0; s < 2; s++) begin : g_write_set
    for (genvar b = 0; b < 2; b++) begin : g_write_bank
      logic owned;  // the set is being transformed
      assign owned = busy & (transform_set == 1'(s));

      always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
          write_enable_q[s][b] <= 1'b0;
        end else begin
          write_enable_q[s][b] <= owned ? write_back
                                        : fill_valid & (fill_target == 1'(s)) & (fill_bank == 1'(b));
        end
      end

      always_ff @(posedge write_clk) begin
        write_row_q[s][b]  <= owned ? write_row[b] : fill_row;
        write_word_q[s][b] <= owned ? {result_re[b], result_im[b]} : {fill_re, fill_im};
      end
    end
  end

  // ---------------------------------------------- bins, edges 7 and 8
  logic [2*W-1:0] second_q;  // the bank 1 bin of the pair
  logic saturated_q;
  logic bin_load;
  logic bin_clk;

  assign bin_load = (result_valid & last_stage) | second_pending;

  clock_gate u_bin_gate (
    .clk        (gated_clk),
    .enable     (bin_load),
    .test_enable(scan_en),
    .gated_clk  (bin_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid      <= 1'b0;
      bin_first      <= 1'b0;
      bin_last       <= 1'b0;
      second_pending <= 1'b0;
      output_count   <= '0;
      saturated_q    <= 1'b0;
    end else if (start) begin
      bin_valid      <= 1'b0;
      second_pending <= 1'b0;
      output_count   <= '0;
      saturated_q    <= 1'b0;
    end else begin
      saturated_q <= saturated_q | result_saturated;
      if (bin_load) begin
        bin_valid      <= 1'b1;
        bin_first      <= output_count == 10'd0;
        bin_last       <= output_count == 10'd1023;
        second_pending <= ~second_pending;
        output_count   <= output_count + 10'd1;
      end else begin
        bin_valid <= 1'b0;
        bin_first <= 1'b0;
        bin_last  <= 1'b0;
      end
    end
  end

  always_ff @(posedge bin_clk) begin
    if (result_valid && last_stage) begin
      // pair (c, c + 512): the bank 0 bin first
      bin_index <= {^output_count[9:1], output_count[9:1]};
      bin_re    <= result_re[0];
      bin_im    <= result_im[0];
      second_q  <= {result_re[1], result_im[1]};
    end else begin
      bin_index <= {~^output_count[9:1], output_count[9:1]};
      {bin_re, bin_im} <= second_q;
    end
  end

  assign bin_saturated = saturated_q;

endmodule
