// Accumulation of the cross-spectrum in two sets of two single-port banks.
//
// The active set takes one bin a cycle: the bin's bank is read at edge c, the
// read data are registered at the macro at c + 1, the selected word at c + 2,
// the sum at c + 3 and its saturated value at c + 4, which is written at
// c + 5. Bins alternate between the banks,
// so the odd read-to-write latency puts every write of a bank into a cycle in
// which that bank is not read. The first good frame of a period writes
// without reading and bad frames are not written. After the last write of a
// period's last frame the sets swap, and the idle set is connected to the
// inverse ports without a register in between. The flags of each
// accumulated frame come with its frame_written, and those of each finished
// period with its period_done.
module accumulator
  import correlator_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [9:0]          in_index,
  input  logic signed [31:0]  in_re,
  input  logic signed [31:0]  in_im,
  input  frame_token_t        in_token,
  input  logic [7:0]          in_flags,

  input  logic [1:0]          inverse_enable,
  input  logic [1:0]          inverse_write,
  input  logic [8:0]          inverse_address0,
  input  logic [8:0]          inverse_address1,
  input  logic [63:0]         inverse_write_data0,
  input  logic [63:0]         inverse_write_data1,
  output logic [63:0]         inverse_read_data0,
  output logic [63:0]         inverse_read_data1,
  input  logic                inverse_busy,

  output logic                period_done,
  output frame_token_t        period_token,
  output logic [7:0]          period_flags,
  output logic                frame_written,
  output logic [4:0]          written_flags
);

  localparam logic signed [31:0] MAXIMUM = 32'sh7FFF_FFFF;
  localparam logic signed [31:0] MINIMUM = 32'sh8000_0000;

  logic gated_clk;
  logic active_set;

  // pipeline registers, stage n loaded at edge c + n - 1
  logic       stage_valid [1:5];
  logic       stage_first [1:5];
  logic       stage_last [1:5];
  logic       stage_good [1:5];
  logic       stage_add [1:5];
  logic       stage_bank [1:5];
  logic [8:0] stage_row [1:5];
  logic signed [31:0] addend_re [1:3];
  logic signed [31:0] addend_im [1:3];

  // clocks
  // The macros have a gate of their own, open for every access of the pipe
  // or the inverse ports, so that an inverse pass does not clock the pipe.
  logic memory_clk;
  logic memory_access;

  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (in_valid | stage_valid[1] | stage_valid[2] | stage_valid[3] | stage_valid[4] | stage_valid[5]
               | period_done | frame_written),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  clock_gate u_memory_clock_gate (
    .clk        (clk),
    .enable     (memory_access),
    .test_enable(scan_en),
    .gated_clk  (memory_clk)
  );

  // read request
  logic       in_bank;
  logic       in_good;
  logic       in_add;
  logic [1:0] read_bank;
  logic [1:0] write_bank;

  assign in_bank = bank_of(in_index);
  assign in_good = ~in_token.bad;
  assign in_add = ~in_token.overwrite;
  assign read_bank[0] = in_valid & in_good & in_add & ~in_bank;
  assign read_bank[1] = in_valid & in_good & in_add & in_bank;

  // control pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        stage_valid[stage] <= 1'b0;
        stage_first[stage] <= 1'b0;
        stage_last[stage] <= 1'b0;
        stage_good[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= in_valid;
      stage_first[1] <= in_first;
      stage_last[1] <= in_last;
      stage_good[1] <= in_good;
      for (int stage = 2; stage <= 5; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
        stage_first[stage] <= stage_first[stage-1];
        stage_last[stage] <= stage_last[stage-1];
        stage_good[stage] <= stage_good[stage-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_add[1] <= in_add;
    stage_bank[1] <= in_bank;
    stage_row[1] <= in_index[8:0];
    for (int stage = 2; stage <= 5; stage++) begin
      stage_add[stage] <= stage_add[stage-1];
      stage_bank[stage] <= stage_bank[stage-1];
      stage_row[stage] <= stage_row[stage-1];
    end
    addend_re[1] <= in_re;
    addend_im[1] <= in_im;
    for (int stage = 2; stage <= 3; stage++) begin
      addend_re[stage] <= addend_re[stage-1];
      addend_im[stage] <= addend_im[stage-1];
    end
  end

  // memories, [set][bank]
  logic        memory_enable [2][2];
  logic        memory_write [2][2];
  logic [8:0]  memory_address [2][2];
  logic [63:0] memory_write_data [2][2];
  logic [63:0] memory_read_data [2][2];
  logic [63:0] sum;

  always_comb begin
    for (int set = 0; set < 2; set++) begin
      if (active_set == set[0]) begin
        for (int bank = 0; bank < 2; bank++) begin
          memory_enable[set][bank] = read_bank[bank] | write_bank[bank];
          memory_write[set][bank] = write_bank[bank];
          memory_address[set][bank] = write_bank[bank] ? stage_row[5] : in_index[8:0];
          memory_write_data[set][bank] = sum;
        end
      end else begin
        memory_enable[set][0] = inverse_enable[0];
        memory_enable[set][1] = inverse_enable[1];
        memory_write[set][0] = inverse_write[0];
        memory_write[set][1] = inverse_write[1];
        memory_address[set][0] = inverse_address0;
        memory_address[set][1] = inverse_address1;
        memory_write_data[set][0] = inverse_write_data0;
        memory_write_data[set][1] = inverse_write_data1;
      end
    end
  end

  assign memory_access = memory_enable[0][0] | memory_enable[0][1] | memory_enable[1][0] | memory_enable[1][1];

  assign inverse_read_data0 = active_set ? memory_read_data[0][0] : memory_read_data[1][0];
  assign inverse_read_data1 = active_set ? memory_read_data[0][1] : memory_read_data[1][1];

  sram_1p_512x64 u_set0_bank0 (
    .clk        (memory_clk),
    .test_enable(scan_en),
    .enable     (memory_enable[0][0]),
    .write      (memory_write[0][0]),
    .address    (memory_address[0][0]),
    .write_data (memory_write_data[0][0]),
    .read_data  (memory_read_data[0][0])
  );

  sram_1p_512x64 u_set0_bank1 (
    .clk        (memory_clk),
    .test_enable(scan_en),
    .enable     (memory_enable[0][1]),
    .write      (memory_write[0][1]),
    .address    (memory_address[0][1]),
    .write_data (memory_write_data[0][1]),
    .read_data  (memory_read_data[0][1])
  );

  sram_1p_512x64 u_set1_bank0 (
    .clk        (memory_clk),
    .test_enable(scan_en),
    .enable     (memory_enable[1][0]),
    .write      (memory_write[1][0]),
    .address    (memory_address[1][0]),
    .write_data (memory_write_data[1][0]),
    .read_data  (memory_read_data[1][0])
  );

  sram_1p_512x64 u_set1_bank1 (
    .clk        (memory_clk),
    .test_enable(scan_en),
    .enable     (memory_enable[1][1]),
    .write      (memory_write[1][1]),
    .address    (memory_address[1][1]),
    .write_data (memory_write_data[1][1]),
    .read_data  (memory_read_data[1][1])
  );

  // read capture
  // Each macro has its own capture register, placed at its pins, because the
  // read leaves little of the cycle. The register takes the macro's output on
  // every edge, which holds the data of the last read.
  logic [63:0] read_capture [2][2];

  always_ff @(posedge gated_clk) begin
    for (int set = 0; set < 2; set++) begin
      for (int bank = 0; bank < 2; bank++) begin
        read_capture[set][bank] <= memory_read_data[set][bank];
      end
    end
  end

  // add and saturate
  // The capture register to add is chosen by one-hot selects registered a
  // cycle early, all low for an overwrite, and the chosen word is registered
  // again, because the four capture registers sit at macros far apart. The
  // sum and its saturation then get a cycle each.
  logic               stored_select [2][2];
  logic [63:0]        stored;
  logic [63:0]        stored_q;
  logic signed [31:0] stored_re;
  logic signed [31:0] stored_im;
  logic signed [32:0] total_re;
  logic signed [32:0] total_im;
  logic               overflow_re;
  logic               overflow_im;
  logic               saturated;

  always_ff @(posedge gated_clk) begin
    for (int set = 0; set < 2; set++) begin
      for (int bank = 0; bank < 2; bank++) begin
        stored_select[set][bank] <= stage_add[1] && (active_set == set[0]) && (stage_bank[1] == bank[0]);
      end
    end
  end

  always_comb begin
    stored = '0;
    for (int set = 0; set < 2; set++) begin
      for (int bank = 0; bank < 2; bank++) begin
        stored = stored | (read_capture[set][bank] & {64{stored_select[set][bank]}});
      end
    end
  end

  assign stored_re = stored_q[63:32];
  assign stored_im = stored_q[31:0];

  always_ff @(posedge gated_clk) begin
    stored_q <= stored;
    total_re <= 33'(stored_re) + 33'(addend_re[3]);
    total_im <= 33'(stored_im) + 33'(addend_im[3]);
  end

  assign overflow_re = total_re[32] != total_re[31];
  assign overflow_im = total_im[32] != total_im[31];

  always_ff @(posedge gated_clk) begin
    sum[63:32] <= overflow_re ? (total_re[32] ? MINIMUM : MAXIMUM) : total_re[31:0];
    sum[31:0] <= overflow_im ? (total_im[32] ? MINIMUM : MAXIMUM) : total_im[31:0];
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= stage_valid[4] & (overflow_re | overflow_im);
    end
  end

  // write request
  logic write_stage;

  assign write_stage = stage_valid[5] & stage_good[5];
  assign write_bank[0] = write_stage & ~stage_bank[5];
  assign write_bank[1] = write_stage & stage_bank[5];

  // frame and period ends
  // The token and the upstream flags are taken with the last bin and held,
  // so period_token stays valid long after period_done.
  logic [7:0] upstream_flags;
  logic       frame_saturated;
  logic       saturated_so_far;
  logic [7:0] frame_flags;
  logic [7:0] good_flags;
  logic [7:0] period_so_far;
  logic       frame_end;
  logic       swap;

  logic token_clk;

  clock_gate u_token_gate (
    .clk        (gated_clk),
    .enable     (in_valid & in_last),
    .test_enable(scan_en),
    .gated_clk  (token_clk)
  );

  always_ff @(posedge token_clk) begin
    period_token <= in_token;
    upstream_flags <= in_flags;
  end

  assign saturated_so_far = (frame_saturated & ~stage_first[5]) | saturated;
  assign frame_flags = upstream_flags | {3'd0, saturated_so_far, 4'd0};
  assign period_so_far = (stage_add[5] ? good_flags : 8'd0) | frame_flags;
  assign frame_end = stage_valid[5] & stage_last[5];
  assign swap = frame_end & period_token.period_last;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      frame_saturated <= 1'b0;
      good_flags <= '0;
      period_flags <= '0;
      period_done <= 1'b0;
      frame_written <= 1'b0;
      written_flags <= '0;
    end else begin
      if (stage_valid[5]) begin
        frame_saturated <= saturated_so_far;
      end
      // The first good frame of a period restarts the flags, which drops
      // those of a period that was abandoned.
      if (frame_end && stage_good[5]) begin
        good_flags <= period_so_far;
      end
      if (swap) begin
        active_set <= ~active_set;
        good_flags <= '0;
        period_flags <= stage_good[5] ? period_so_far : good_flags;
      end
      period_done <= swap;
      frame_written <= frame_end & stage_good[5];
      // each accumulated frame's own flags, with its frame_written, for STATUS
      if (frame_end && stage_good[5]) begin
        written_flags <= frame_flags[4:0];
      end
    end
  end

  // checks
  bank_read_write_collision : assert property (
    @(posedge clk) !(read_bank[0] && write_bank[0]) && !(read_bank[1] && write_bank[1])
  );

  swap_while_inverse_busy : assert property (
    @(posedge clk) !(swap && inverse_busy)
  );

endmodule
