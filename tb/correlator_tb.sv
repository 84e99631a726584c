// Self-checking top-level testbench of the delay-waveform correlator
`timescale 1ns/1ps

module correlator_tb;

  localparam real RING_PERIOD_NS = 33.3;
  localparam real RING_PHASE_NS = 5.37;
  localparam int DUMP_WORDS = 1025;
  localparam int MAX_PAIRS = 1 << 17;
  localparam int MAX_DUMPS = 64;
  localparam int MAX_SETUP = 1024;
  localparam int MAX_EVENT_WORDS = 4 * 1024;
  localparam int MAX_ERRORS = 20;
  localparam int FRAME_PAIRS = 1024;
  localparam int FRAME_GOAL = 6144;
  localparam int INVERSE_CYCLES = 10350;
  localparam logic [31:0] UNREAD = 32'hA5C3_5A3C;
  localparam logic [31:0] END_OF_LIST = 32'hFFFF_FFFF;
  localparam logic [7:0] NODE_ADDRESS = 8'h10;
  localparam logic [31:0] IDENTITY_VALUE = 32'h4457_4301;

  // register addresses
  localparam int CONTROL = 'h01;
  localparam int PERIOD = 'h02;
  localparam int DUMP_PERIODS = 'h03;
  localparam int APPLY = 'h0C;
  localparam int STATUS = 'h0D;
  localparam int COUNTS = 'h0E;
  localparam int FRAMES = 'h0F;
  localparam int PERF = 'h10;
  localparam int COMMITTED_CONTROL = 'h11;
  localparam int COMMITTED_PERIOD = 'h12;

  localparam int STATUS_CONFIG_ERROR = 4;
  localparam int STATUS_RUNNING = 16;
  localparam int STATUS_CORE_READY = 17;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic direct_valid = 1'b0;
  logic [7:0] direct_i = 8'h00;
  logic [7:0] direct_q = 8'h00;
  logic reflected_valid = 1'b0;
  logic [7:0] reflected_i = 8'h00;
  logic [7:0] reflected_q = 8'h00;
  logic epoch = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic wave_valid;
  logic wave_last;
  logic [31:0] wave_data;
  logic wave_ready = 1'b0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  correlator dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .direct_valid(direct_valid),
    .direct_i(direct_i),
    .direct_q(direct_q),
    .reflected_valid(reflected_valid),
    .reflected_i(reflected_i),
    .reflected_q(reflected_q),
    .epoch(epoch),
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .wave_valid(wave_valid),
    .wave_last(wave_last),
    .wave_data(wave_data),
    .wave_ready(wave_ready),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // run state
  string test_name = "";
  string case_folder = "";
  real clk_period_ns = 8.33;
  int unsigned random_state = 32'h1234_5678;
  int ready_percent = 50;
  int errors = 0;
  bit run_over = 1'b0;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  function automatic void finish_run();
    if (run_over) return;
    run_over = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  function automatic void report_error(input string message);
    if (run_over) return;
    errors++;
    $display("ERROR at %s: %s", now_text(), message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  // clocks
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) clk_period_ns = value;
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The ring clock starts at an odd phase so that its edges never line up with clk.
  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Moves a time of an asynchronous reset edge at least 0.5 ns away from any ring_clk
  // edge, so that the simulator never has to order the two within one time step.
  function automatic realtime clear_of_ring_edges(input realtime moment);
    real half = RING_PERIOD_NS / 2.0;
    real phase = moment - RING_PHASE_NS;
    phase = phase - half * $floor(phase / half);
    if (phase < 0.5 || phase > half - 0.5) return moment + 1.0;
    return moment;
  endfunction

  // edges since each reset pin rose
  int core_up_count = 0;
  int ring_up_count = 0;
  longint core_cycle = 0;
  realtime ring_reset_time = 0.0;
  bit core_reset_seen = 1'b0;
  int core_resets = 0;
  int ring_resets = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_up_count <= 0;
    else if (core_up_count < 1000) core_up_count <= core_up_count + 1;
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_up_count <= 0;
    else if (ring_up_count < 1000) ring_up_count <= ring_up_count + 1;
  end

  always @(negedge ring_rst_n) ring_reset_time = $realtime;
  always @(negedge rst_n) core_reset_seen = 1'b1;
  always @(posedge clk) core_cycle <= core_cycle + 1;

  // ---------------------------------------------------------------------------
  // Case files
  // ---------------------------------------------------------------------------

  logic [31:0] params [0:15];
  logic [31:0] stimulus [0:MAX_PAIRS-1];
  logic [31:0] setup_words [0:MAX_SETUP-1];
  logic [31:0] event_words [0:MAX_EVENT_WORDS-1];
  logic [31:0] expected [0:MAX_DUMPS*DUMP_WORDS-1];

  int pair_count = 0;
  int base_spacing = 0;
  int base_skew = 0;
  int epoch_offset = 0;
  int expected_count = 0;
  int frames_per_period = 0;
  int periods_per_dump = 0;
  logic [15:0] expected_status = 16'h0;
  int event_count = 0;

  task automatic load_case();
    for (int index = 0; index < 16; index++) params[index] = UNREAD;
    for (int index = 0; index < MAX_PAIRS; index++) stimulus[index] = UNREAD;
    for (int index = 0; index < MAX_SETUP; index++) setup_words[index] = UNREAD;
    for (int index = 0; index < MAX_EVENT_WORDS; index++) event_words[index] = UNREAD;
    for (int index = 0; index < MAX_DUMPS * DUMP_WORDS; index++) expected[index] = UNREAD;

    $readmemh({case_folder, "/params.hex"}, params);
    $readmemh({case_folder, "/setup.hex"}, setup_words);
    $readmemh({case_folder, "/events.hex"}, event_words);
    $readmemh({case_folder, "/stimulus.hex"}, stimulus);
    $readmemh({case_folder, "/expected.hex"}, expected);

    for (int index = 0; index < 8; index++) begin
      if (params[index] === UNREAD) begin
        report_error($sformatf("%s/params.hex is missing or has no word %0d", case_folder, index));
        return;
      end
    end
    pair_count = params[0];
    base_spacing = params[1];
    base_skew = $signed(params[2]);
    epoch_offset = params[3];
    expected_count = params[4];
    frames_per_period = params[5];
    periods_per_dump = params[6];
    expected_status = params[7][15:0];

    if (pair_count < 1 || pair_count > MAX_PAIRS) report_error($sformatf("pair count %0d out of range", pair_count));
    if (expected_count < 0 || expected_count > MAX_DUMPS)
      report_error($sformatf("expected dump count %0d over %0d", expected_count, MAX_DUMPS));
    if (base_spacing < 1) report_error($sformatf("sample spacing %0d", base_spacing));
    if (errors != 0) return;

    if (stimulus[pair_count - 1] === UNREAD || (pair_count < MAX_PAIRS && stimulus[pair_count] !== UNREAD))
      report_error($sformatf("stimulus.hex does not hold exactly %0d pairs", pair_count));
    for (int dump = 0; dump < expected_count; dump++) begin
      if (expected[dump * DUMP_WORDS] === UNREAD || expected[dump * DUMP_WORDS + DUMP_WORDS - 1] === UNREAD)
        report_error($sformatf("expected.hex ends inside dump %0d", dump));
    end
    if (expected_count < MAX_DUMPS && expected[expected_count * DUMP_WORDS] !== UNREAD)
      report_error($sformatf("expected.hex holds more than %0d dumps", expected_count));

    begin
      int index = 0;
      while (index < MAX_SETUP && setup_words[index] !== END_OF_LIST && setup_words[index] !== UNREAD) index += 2;
      if (index >= MAX_SETUP || setup_words[index] !== END_OF_LIST)
        report_error("setup.hex is missing or does not end with FFFFFFFF");
    end

    event_count = 0;
    while (event_count * 4 < MAX_EVENT_WORDS && event_words[event_count * 4] !== END_OF_LIST
           && event_words[event_count * 4] !== UNREAD)
      event_count++;
    if (event_count * 4 >= MAX_EVENT_WORDS || event_words[event_count * 4] !== END_OF_LIST)
      report_error("events.hex is missing or does not end with FFFFFFFF");
    if (errors != 0) return;

    $display("case %s: %0d pairs, spacing %0d, skew %0d, epoch offset %0d, %0d dumps, period %0d, %0d per dump, %0d events",
             test_name, pair_count, base_spacing, base_skew, epoch_offset, expected_count,
             frames_per_period, periods_per_dump, event_count);
  endtask

  // ---------------------------------------------------------------------------
  // Register model of the ring node
  // ---------------------------------------------------------------------------

  logic [31:0] shadow [1:9];
  logic [31:0] committed [1:9];
  bit config_error_expected = 1'b0;

  function automatic logic [31:0] field_mask(input int address);
    case (address)
      1: return 32'h1;
      2: return 32'h7F;
      3: return 32'hFF;
      4: return 32'h3FF;
      5: return 32'hFFFF;
      6: return 32'h1F;
      7: return 32'h1F;
      8: return 32'h3FF;
      9: return 32'h1F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int address);
    case (address)
      2: return 32'd2;
      3: return 32'd1;
      4: return 32'h3FF;
      8: return 32'h3FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void reset_register_model();
    for (int address = 1; address <= 9; address++) begin
      shadow[address] = reset_value(address);
      committed[address] = reset_value(address);
    end
    config_error_expected = 1'b0;
  endfunction

  // expected read value and the mask of the bits that can be predicted
  function automatic void predict_read(input int address, output logic [31:0] value, output logic [31:0] mask);
    value = 32'h0;
    mask = 32'hFFFF_FFFF;
    if (address == 0) value = IDENTITY_VALUE;
    else if (address >= 1 && address <= 9) value = shadow[address];
    else if (address == APPLY) mask = 32'hFFFF_FFFE;
    else if (address == STATUS) begin
      mask = ~32'h0003_FF3F | (32'h1 << STATUS_CONFIG_ERROR);
      value = config_error_expected ? (32'h1 << STATUS_CONFIG_ERROR) : 32'h0;
    end
    else if (core_idle_known && (address == COUNTS || address == FRAMES || address == PERF)) value = 32'h0;
    else if (perf_cleared_known && address == PERF) value = 32'h0;
    else if (address == COUNTS) mask = 32'hFF00_0000;
    else if (address == FRAMES || address == PERF) mask = 32'h0;
    else if (address >= 'h11 && address <= 'h19) value = committed[address - 'h10];
  endfunction

  // Outputs are judged only from the power-up reset on: before it, a netlist that starts from a
  // random state may show anything.
  bit powered_up = 1'b0;

  // before the first frame the core has counted and measured nothing, and a core reset
  // clears PERF until the core measures again
  bit core_idle_known = 1'b0;
  bit perf_cleared_known = 1'b0;

  function automatic void apply_write(input int address, input logic [31:0] value);
    if (address >= 1 && address <= 9) shadow[address] = value & field_mask(address);
    else if (address == APPLY && value[0]) begin
      if (shadow[PERIOD] >= 2 && shadow[PERIOD] <= 64 && shadow[DUMP_PERIODS] >= 1 && shadow[DUMP_PERIODS] <= 255) begin
        for (int index = 1; index <= 9; index++) committed[index] = shadow[index];
      end else begin
        config_error_expected = 1'b1;
      end
    end
    else if (address == STATUS && value[STATUS_CONFIG_ERROR]) config_error_expected = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Ring master and monitor
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic valid;
    logic [7:0] data;
    logic wait_up;
    logic [15:0] packet;
    logic [2:0] position;
    logic [2:0] length;
  } ring_record_t;

  ring_record_t ring_queue[$];
  int insert_at = -1;
  int next_packet = 1;
  longint ring_cycle = 0;
  realtime ring_release_at = 0.0;
  bit ring_release_armed = 1'b0;

  // what was driven in each of the last sixteen ring cycles
  ring_record_t history_record [0:15];
  bit history_accepted [0:15];
  realtime history_time [0:15];

  // results of reads, by packet number
  logic [31:0] predicted_value [0:255];
  logic [31:0] predicted_mask [0:255];
  logic [31:0] result_value [0:255];
  bit result_done [0:255];

  // master side packet state
  bit send_live = 1'b0;
  logic [7:0] send_first [0:255];
  logic [7:0] send_command [0:255];
  logic [31:0] send_data [0:255];

  // monitor side packet state
  bit watch_live = 1'b0;
  logic [7:0] watch_destination = 8'h00;
  logic [7:0] watch_command = 8'h00;
  logic [31:0] watch_value = 32'h0;

  function automatic bit node_ready();
    return ring_rst_n && ring_up_count >= 3;
  endfunction

  function automatic void queue_record(input ring_record_t record);
    if (insert_at < 0) begin
      ring_queue.push_back(record);
    end else begin
      ring_queue.insert(insert_at, record);
      insert_at++;
    end
  endfunction

  // A packet with wait_up waits for the node to be out of reset; one without is sent
  // at once, into a reset if there is one.
  function automatic int queue_packet(input logic [7:0] destination, input logic [7:0] command,
                                      input logic [31:0] value, input int length, input bit wait_up);
    int packet = next_packet;
    logic [7:0] bytes [0:5];
    next_packet = (next_packet == 65535) ? 1 : next_packet + 1;
    bytes[0] = destination;
    bytes[1] = command;
    bytes[2] = value[31:24];
    bytes[3] = value[23:16];
    bytes[4] = value[15:8];
    bytes[5] = value[7:0];
    result_done[packet % 256] = 1'b0;
    for (int position = 0; position < length; position++) begin
      ring_record_t record;
      record.valid = 1'b1;
      record.data = bytes[position];
      record.wait_up = wait_up && position == 0;
      record.packet = packet[15:0];
      record.position = position[2:0];
      record.length = length[2:0];
      queue_record(record);
    end
    queue_record('0);
    return packet;
  endfunction

  function automatic int queue_write(input int address, input logic [31:0] value, input bit wait_up = 1'b1);
    return queue_packet(NODE_ADDRESS, {2'b10, address[5:0]}, value, 6, wait_up);
  endfunction

  function automatic int queue_read(input int address, input bit wait_up = 1'b1);
    return queue_packet(NODE_ADDRESS, {2'b00, address[5:0]}, 32'h0, 6, wait_up);
  endfunction

  task automatic wait_result(input int packet, output logic [31:0] value);
    int waited = 0;
    while (!result_done[packet % 256]) begin
      @(negedge ring_clk);
      waited++;
      if (waited > 4000) begin
        report_error($sformatf("no response to ring packet %0d", packet));
        finish_run();
        wait (0);
      end
    end
    value = result_value[packet % 256];
  endtask

  task automatic ring_write(input int address, input logic [31:0] value);
    logic [31:0] ignored;
    int packet = queue_write(address, value);
    wait_result(packet, ignored);
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    int packet = queue_read(address);
    wait_result(packet, value);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() != 0) @(negedge ring_clk);
    repeat (4) @(negedge ring_clk);
  endtask

  // Ring reset: asserted in the cycle of the event, asynchronous to ring_clk.
  task automatic ring_reset_pulse(input int length);
    realtime assert_at = clear_of_ring_edges($realtime + 1.0);
    realtime release_at;
    #(assert_at - $realtime);
    ring_rst_n = 1'b0;
    ring_resets++;
    reset_register_model();
    release_at = clear_of_ring_edges(assert_at + length * RING_PERIOD_NS + 0.4);
    ring_release_at = release_at;
    ring_release_armed = 1'b1;
    #(release_at - $realtime);
    ring_rst_n = 1'b1;
  endtask

  // First ring cycle after a ring reset: a read of IDENTITY whose first byte meets the
  // first rising edge after the pin rises, so the node must drop it whole. The cycle
  // before it is kept idle, and the rest of an interrupted packet is cut there. Reads
  // of the reset values follow once the node is up.
  function automatic bit ring_release_steps();
    if (!ring_release_armed) return 1'b0;
    if (ring_release_at >= $realtime + 1.5 * RING_PERIOD_NS) return 1'b0;
    while (ring_queue.size() != 0 && ring_queue[0].valid && ring_queue[0].position != 0)
      void'(ring_queue.pop_front());
    if (ring_release_at >= $realtime + 0.5 * RING_PERIOD_NS) return 1'b1;

    ring_release_armed = 1'b0;
    insert_at = 0;
    void'(queue_read(0, 1'b0));
    void'(queue_read(0));
    void'(queue_read(COMMITTED_CONTROL));
    void'(queue_read(COMMITTED_PERIOD));
    void'(queue_read(CONTROL));
    void'(queue_read(PERIOD));
    insert_at = -1;
    return 1'b0;
  endfunction

  function automatic void check_ring_output();
    int slot = int'((ring_cycle - 2) % 16);
    ring_record_t record = history_record[slot];
    bit lost = !ring_rst_n || (ring_reset_time > history_time[slot]);
    bit expect_valid;
    bit request;
    logic [7:0] expect_data;
    bit check_data = 1'b1;

    if (record.valid) begin
      if (record.position == 0) watch_live = history_accepted[slot] && !lost;
      else watch_live = watch_live && history_accepted[slot] && !lost;
    end
    expect_valid = record.valid && watch_live;

    if (ring_out_valid !== expect_valid) begin
      report_error($sformatf("ring_out_valid %b, expected %b (packet %0d byte %0d)",
                             ring_out_valid, expect_valid, record.packet, record.position));
      return;
    end
    if (!expect_valid) return;

    if (record.position == 0) watch_destination = record.data;
    if (record.position == 1) watch_command = record.data;
    request = watch_destination == NODE_ADDRESS && !watch_command[6];
    expect_data = record.data;
    if (record.position >= 1 && request) begin
      // a request shorter than six bytes is ignored, and only its first byte is fixed
      if (record.length != 6) check_data = 1'b0;
      else if (record.position == 1) expect_data = record.data | 8'h40;
      else if (!watch_command[7]) begin
        check_data = 1'b0;
        watch_value = {watch_value[23:0], ring_out_data};
      end
    end
    if (check_data && ring_out_data !== expect_data)
      report_error($sformatf("ring_out_data %02h, expected %02h (packet %0d byte %0d)",
                             ring_out_data, expect_data, record.packet, record.position));

    if (record.position == 5 && record.length == 6) begin
      int packet = int'(record.packet) % 256;
      if (request && !watch_command[7]) begin
        logic [31:0] mask = predicted_mask[packet];
        if ((watch_value & mask) !== (predicted_value[packet] & mask))
          report_error($sformatf("read of register %02h returned %08h, expected %08h under mask %08h",
                                 watch_command[5:0], watch_value, predicted_value[packet], mask));
        result_value[packet] = watch_value;
      end else begin
        result_value[packet] = 32'h0;
      end
      result_done[packet] = 1'b1;
    end
  endfunction

  function automatic void drive_ring(input bit hold);
    ring_record_t record = '0;
    bit accepted;
    int slot = int'(ring_cycle % 16);

    if (!hold && ring_queue.size() != 0 && (!ring_queue[0].wait_up || node_ready())) record = ring_queue.pop_front();
    ring_in_valid = record.valid;
    ring_in_data = record.valid ? record.data : 8'h00;
    accepted = ring_rst_n && ring_up_count >= 2;

    // register model, as the node sees the packet
    if (record.valid) begin
      int packet = int'(record.packet) % 256;
      send_live = (record.position == 0) ? accepted : (send_live && accepted);
      if (record.position == 0) send_first[packet] = record.data;
      if (record.position == 1) send_command[packet] = record.data;
      if (record.position >= 2) send_data[packet] = {send_data[packet][23:0], record.data};
      if (send_live && record.length == 6 && send_first[packet] == NODE_ADDRESS && !send_command[packet][6]) begin
        if (record.position == 1 && !record.data[7]) begin
          logic [31:0] value;
          logic [31:0] mask;
          predict_read(int'(record.data[5:0]), value, mask);
          predicted_value[packet] = value;
          predicted_mask[packet] = mask;
        end
        if (record.position == 5 && send_command[packet][7])
          apply_write(int'(send_command[packet][5:0]), send_data[packet]);
      end
    end

    history_record[slot] = record;
    history_accepted[slot] = accepted;
    history_time[slot] = $realtime;
  endfunction

  always @(negedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (ring_cycle > 4 && powered_up) check_ring_output();
    drive_ring(ring_release_steps());
  end

  // ---------------------------------------------------------------------------
  // Waveform receiver and dump checker
  // ---------------------------------------------------------------------------

  longint stall_until = 0;
  bit hold_previous = 1'b0;
  logic [31:0] previous_data = 32'h0;
  logic previous_last = 1'b0;

  logic [31:0] dump_words [0:DUMP_WORDS-1];
  realtime dump_times [0:DUMP_WORDS-1];
  int word_position = 0;
  int expected_pointer = 0;
  int cut_dumps = 0;
  longint header_visible_cycle = 0;
  longint dump_header_cycle = 0;
  longint header_cycle [0:MAX_DUMPS-1];
  int header_index [0:MAX_DUMPS-1];
  bit header_after_reset [0:MAX_DUMPS-1];
  int header_count = 0;
  bit reset_since_header = 1'b0;

  function automatic void check_dump();
    int dump = expected_pointer;
    int base = dump * DUMP_WORDS;
    int mismatches = 0;

    if (header_count < MAX_DUMPS) begin
      header_cycle[header_count] = dump_header_cycle;
      header_index[header_count] = int'(dump_words[0][31:16]);
      header_after_reset[header_count] = reset_since_header;
      header_count++;
    end
    reset_since_header = 1'b0;
    if (dump >= expected_count) begin
      report_error($sformatf("dump with header %08h received after all %0d expected dumps", dump_words[0],
                             expected_count));
      return;
    end
    expected_pointer++;

    if (dump_words[0] !== expected[base])
      report_error($sformatf("dump %0d header %08h (index %0d, dropped %0d, flags %02h), expected %08h (index %0d, dropped %0d, flags %02h), received at %0.1f ns",
                             dump, dump_words[0], dump_words[0][31:16], dump_words[0][15:8], dump_words[0][7:0],
                             expected[base], expected[base][31:16], expected[base][15:8], expected[base][7:0],
                             dump_times[0]));
    for (int lag = 0; lag < DUMP_WORDS - 1; lag++) begin
      if (dump_words[lag + 1] !== expected[base + 1 + lag]) begin
        mismatches++;
        if (mismatches <= 4)
          $display("ERROR at %0.1f ns: dump %0d lag %0d is %08h, expected %08h", dump_times[lag + 1], dump, lag,
                   dump_words[lag + 1], expected[base + 1 + lag]);
      end
    end
    if (mismatches != 0) report_error($sformatf("dump %0d has %0d lags that differ from the model", dump, mismatches));
    else if (dump_words[0] === expected[base])
      $display("dump %0d (index %0d) matches the model (%s)", dump, dump_words[0][31:16], now_text());
  endfunction

  function automatic void take_word(input logic [31:0] data, input logic last);
    if (word_position == 0) dump_header_cycle = header_visible_cycle;
    dump_words[word_position] = data;
    dump_times[word_position] = $realtime;
    if (last != (word_position == DUMP_WORDS - 1))
      report_error($sformatf("wave_last is %b on word %0d of a dump", last, word_position));
    if (last || word_position == DUMP_WORDS - 1) begin
      if (last && word_position == DUMP_WORDS - 1) check_dump();
      word_position = 0;
    end else begin
      word_position++;
    end
  endfunction

  always @(negedge clk) begin
    if (!powered_up) begin
      wave_ready = 1'b0;
      hold_previous = 1'b0;
    end else if (!rst_n || core_reset_seen) begin
      core_reset_seen = 1'b0;
      if (wave_valid !== 1'b0 && !rst_n && core_cycle > 2)
        report_error("wave_valid is high during a core reset");
      if (word_position != 0) begin
        $display("dump cut by the core reset after %0d words, header %08h (%s)", word_position, dump_words[0],
                 now_text());
        cut_dumps++;
        word_position = 0;
      end
      hold_previous = 1'b0;
    end else if (hold_previous) begin
      if (wave_valid !== 1'b1)
        report_error("wave_valid fell before its word was taken");
      else if (wave_data !== previous_data || wave_last !== previous_last)
        report_error($sformatf("word changed while stalled: %08h last %b, was %08h last %b",
                               wave_data, wave_last, previous_data, previous_last));
    end

    // the word seen now moves at the next rising edge if ready is driven high here
    if (core_cycle < stall_until) wave_ready = 1'b0;
    else wave_ready = (next_random() % 100) < ready_percent;

    if (rst_n && powered_up) begin
      if (wave_valid === 1'b1 && !hold_previous && word_position == 0) header_visible_cycle = core_cycle;
      if (wave_valid === 1'b1 && wave_ready) take_word(wave_data, wave_last);
      hold_previous = wave_valid === 1'b1 && !wave_ready;
      previous_data = wave_data;
      previous_last = wave_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample drivers and timed events
  // ---------------------------------------------------------------------------

  // schedule, in cycles relative to direct sample 0
  int direct_at [int];
  int reflected_at [int];
  bit epoch_at [int];
  int timed_cycle [$];
  int timed_kind [$];
  int timed_first [$];
  int timed_second [$];
  longint direct_cycle [0:MAX_PAIRS-1];
  int schedule_first = 0;
  int schedule_last = 0;
  bit stimulus_done = 1'b0;
  longint stimulus_end_cycle = 0;
  int stall_cycles_total = 0;

  task automatic build_schedule();
    int order [$];
    int spacing = base_spacing;
    int skew = base_skew;
    int time_now = 0;
    int next_event = 0;

    for (int event_number = 0; event_number < event_count; event_number++) order.push_back(event_number);
    // stable sort by pair, so that events of one pair keep their file order
    for (int outer = 1; outer < order.size(); outer++) begin
      int inner = outer;
      while (inner > 0 && event_words[order[inner - 1] * 4] > event_words[order[inner] * 4]) begin
        int swap = order[inner];
        order[inner] = order[inner - 1];
        order[inner - 1] = swap;
        inner--;
      end
    end

    epoch_at[-epoch_offset] = 1'b1;
    schedule_first = -epoch_offset;
    for (int pair = 0; pair <= pair_count; pair++) begin
      bit skip_direct = 1'b0;
      bit skip_reflected = 1'b0;
      int first = next_event;

      while (next_event < order.size() && event_words[order[next_event] * 4] == pair) begin
        int word = order[next_event] * 4;
        case (event_words[word + 1])
          6: spacing = event_words[word + 2];
          7: skew = $signed(event_words[word + 2]);
          default: ;
        endcase
        next_event++;
      end
      if (spacing < 1) begin
        report_error($sformatf("sample spacing %0d at pair %0d", spacing, pair));
        spacing = 1;
      end
      if (pair > 0) time_now += spacing;

      for (int number = first; number < next_event; number++) begin
        int word = order[number] * 4;
        int kind = event_words[word + 1];
        int argument = event_words[word + 2];
        case (kind)
          1, 2, 3, 4, 9, 10: begin
            timed_cycle.push_back(time_now);
            timed_kind.push_back(kind);
            timed_first.push_back(argument);
            timed_second.push_back(event_words[word + 3]);
            if (kind == 2) stall_cycles_total += argument;
          end
          5: begin
            epoch_at[time_now - argument] = 1'b1;
            if (time_now - argument < schedule_first) schedule_first = time_now - argument;
          end
          6, 7: ;
          8: begin
            if (argument == 0) skip_direct = 1'b1;
            else skip_reflected = 1'b1;
          end
          default: report_error($sformatf("unknown event kind %0d at pair %0d", kind, pair));
        endcase
      end

      if (pair < pair_count) begin
        direct_cycle[pair] = time_now;
        if (!skip_direct) direct_at[time_now] = pair;
        if (!skip_reflected) begin
          if (reflected_at.exists(time_now + skew))
            report_error($sformatf("reflected samples of pairs %0d and %0d fall in one cycle",
                                   reflected_at[time_now + skew], pair));
          reflected_at[time_now + skew] = pair;
          if (time_now + skew < schedule_first) schedule_first = time_now + skew;
          if (time_now + skew > schedule_last) schedule_last = time_now + skew;
        end
      end
      if (time_now > schedule_last) schedule_last = time_now;
    end
    if (next_event != order.size())
      report_error($sformatf("%0d events name pairs after the last one", order.size() - next_event));
  endtask

  // Core reset: asserted 1 ns after the falling clk edge of the event's cycle, so the
  // sample of that cycle already meets it. An epoch goes with the first cycle after
  // release, and must be ignored.
  task automatic core_reset(input int length);
    #(1.0);
    rst_n = 1'b0;
    core_resets++;
    reset_since_header = 1'b1;
    repeat (length) @(negedge clk);
    #(1.0);
    rst_n = 1'b1;
    epoch = 1'b1;
    @(negedge clk);
    if (stimulus_done) epoch = 1'b0;
    #(5000.0);
    if (rst_n) begin
      logic [31:0] value;
      perf_cleared_known = 1'b1;
      ring_read(PERF, value);
      perf_cleared_known = 1'b0;
    end
  endtask

  // Timed register checks: kind 9 sets the mask of the checks that follow, and kind 10 reads a
  // register, queued like the ring write of an event, and compares it with the expected value
  // under that mask.
  logic [31:0] check_mask = 32'hFFFF_FFFF;

  task automatic check_read(input int address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] value;
    int packet = queue_read(address, 1'b0);
    wait_result(packet, value);
    if ((value & mask) !== (expected & mask))
      report_error($sformatf("read of %02h gave %08h, expected %08h under mask %08h", address, value, expected, mask));
  endtask

  task automatic fire_event(input int kind, input int first, input int second);
    case (kind)
      1: begin
        void'(queue_write(first, second, 1'b0));
        $display("event: ring write %02h = %08h (%s)", first, second, now_text());
      end
      2: begin
        stall_until = core_cycle + first;
        $display("event: wave_ready held low for %0d cycles (%s)", first, now_text());
      end
      3: begin
        $display("event: core reset for %0d cycles (%s)", first, now_text());
        fork
          core_reset(first);
        join_none
      end
      4: begin
        $display("event: ring reset for %0d ring cycles (%s)", first, now_text());
        fork
          ring_reset_pulse(first);
        join_none
      end
      9: begin
        check_mask = first;
        $display("event: mask of the register checks %08h (%s)", first, now_text());
      end
      10: begin
        $display("event: read of %02h, expected %08h under mask %08h (%s)", first, second, check_mask, now_text());
        fork
          check_read(first, second, check_mask);
        join_none
      end
      default: ;
    endcase
  endtask

  task automatic drive_samples();
    longint base = 0;
    int next_timed = 0;
    for (int relative = schedule_first; relative <= schedule_last; relative++) begin
      @(negedge clk);
      if (relative == 0) base = core_cycle;
      direct_valid = 1'b0;
      reflected_valid = 1'b0;
      epoch = 1'b0;
      while (next_timed < timed_cycle.size() && timed_cycle[next_timed] == relative) begin
        fire_event(timed_kind[next_timed], timed_first[next_timed], timed_second[next_timed]);
        next_timed++;
      end
      if (epoch_at.exists(relative)) epoch = 1'b1;
      if (direct_at.exists(relative)) begin
        logic [31:0] word = stimulus[direct_at[relative]];
        direct_valid = 1'b1;
        direct_i = word[31:24];
        direct_q = word[23:16];
      end
      if (reflected_at.exists(relative)) begin
        logic [31:0] word = stimulus[reflected_at[relative]];
        reflected_valid = 1'b1;
        reflected_i = word[15:8];
        reflected_q = word[7:0];
      end
    end
    for (int pair = 0; pair < pair_count; pair++) direct_cycle[pair] += base;
    @(negedge clk);
    direct_valid = 1'b0;
    reflected_valid = 1'b0;
    epoch = 1'b0;
    stimulus_end_cycle = core_cycle;
    stimulus_done = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic sweep_registers();
    logic [31:0] value;
    for (int address = 0; address <= 'h1B; address++) ring_read(address, value);
    ring_read('h3F, value);
  endtask

  // node protocol: other nodes, responses, short packets, read-only and reserved writes
  task automatic check_ring_protocol();
    logic [31:0] value;
    core_idle_known = 1'b1;
    void'(queue_packet(8'h22, 8'h05, 32'h1234_5678, 6, 1'b1));
    void'(queue_packet(NODE_ADDRESS, 8'hC1, 32'h0000_0001, 6, 1'b1));
    void'(queue_packet(NODE_ADDRESS, 8'h82, 32'h0000_0011, 4, 1'b1));
    void'(queue_packet(NODE_ADDRESS, 8'h03, 32'h0, 2, 1'b1));
    void'(queue_write('h00, 32'hFFFF_FFFF));
    void'(queue_write('h11, 32'h0000_0001));
    void'(queue_write('h0A, 32'h5555_5555));
    void'(queue_write('h0E, 32'hFFFF_FFFF));
    ring_read(0, value);
    sweep_registers();

    // every shadow written with ones reads back masked to its field, and a STATUS or
    // PERF write next to APPLY commits none of it
    for (int address = 1; address <= 9; address++) void'(queue_write(address, 32'hFFFF_FFFF));
    void'(queue_write(STATUS, 32'hFFFF_FFFF));
    void'(queue_write(PERF, 32'hFFFF_FFFF));
    for (int address = 1; address <= 'h19; address++) ring_read(address, value);
    core_idle_known = 1'b0;
    for (int address = 1; address <= 9; address++) void'(queue_write(address, reset_value(address)));
    for (int address = 1; address <= 'h19; address++) ring_read(address, value);
  endtask

  task automatic apply_setup();
    int index = 0;
    while (setup_words[index] !== END_OF_LIST) begin
      ring_write(int'(setup_words[index]), setup_words[index + 1]);
      index += 2;
    end
    $display("setup: %0d ring writes (%s)", index / 2, now_text());
  endtask

  task automatic wait_core_settled();
    logic [31:0] apply_value;
    logic [31:0] status_value;
    int polls = 0;
    do begin
      ring_read(APPLY, apply_value);
      ring_read(STATUS, status_value);
      polls++;
      if (polls > 200) begin
        report_error($sformatf("core did not take the settings: APPLY %08h STATUS %08h", apply_value, status_value));
        finish_run();
        wait (0);
      end
    end while (apply_value[0] || !status_value[STATUS_CORE_READY]
               || (status_value[STATUS_RUNNING] != committed[CONTROL][0]));
    $display("core holds the settings, STATUS %08h (%s)", status_value, now_text());
  endtask

  task automatic final_checks();
    logic [31:0] status_value;
    logic [31:0] counts_value;
    logic [31:0] frames_value;
    logic [31:0] perf_value;
    logic [31:0] value;

    repeat (80) @(negedge ring_clk);
    sweep_registers();
    ring_read(STATUS, status_value);
    ring_read(COUNTS, counts_value);
    ring_read(FRAMES, frames_value);
    ring_read(PERF, perf_value);
    $display("final: STATUS %08h COUNTS %08h FRAMES %08h PERF %08h", status_value, counts_value, frames_value,
             perf_value);

    if (expected_pointer != expected_count)
      report_error($sformatf("%0d of %0d expected dumps arrived", expected_pointer, expected_count));
    if (status_value[15:0] !== expected_status)
      report_error($sformatf("STATUS bits 15:0 are %04h, expected %04h", status_value[15:0], expected_status));

    if (test_name == "errors") begin
      ring_read(COMMITTED_PERIOD, value);
      if (value !== 32'd2) report_error($sformatf("committed PERIOD reads %0d after the refused applies, expected 2", value));
    end
    if (test_name == "stall" && cut_dumps == 0)
      report_error("no dump was cut short by the core reset");
    // every accepted pass takes the same inverse time, so PERF holds it or nothing
    if (perf_value[31:16] != 16'd0 && perf_value[31:16] != 16'(INVERSE_CYCLES))
      report_error($sformatf("PERF inverse time %0d, expected 0 or exactly %0d cycles", perf_value[31:16],
                             INVERSE_CYCLES));
    if (test_name == "workload") report_figures(perf_value);
  endtask

  // Throughput figures from PERF, checked against what is seen at the ports: the
  // spacing of dump headers gives the frame interval, and the time from a dump's
  // last sample to its header holds one forward transform and one inverse time.
  task automatic report_figures(input logic [31:0] perf_value);
    int frame_cycles = int'(perf_value[15:0]);
    int inverse_cycles = int'(perf_value[31:16]);
    int frames_per_dump = frames_per_period * periods_per_dump;
    longint spacing_sum = 0;
    int spacing_count = 0;
    longint latency_longest = 0;

    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE inverse_cycles %0d", inverse_cycles);
    if (frame_cycles == 0 || inverse_cycles == 0) report_error("PERF holds no measurement");
    if (frame_cycles > FRAME_GOAL) report_error($sformatf("frame interval %0d over %0d cycles", frame_cycles, FRAME_GOAL));
    if (inverse_cycles != INVERSE_CYCLES)
      report_error($sformatf("inverse time %0d, expected exactly %0d cycles", inverse_cycles, INVERSE_CYCLES));

    for (int header = 0; header < header_count; header++) begin
      int last_pair = (header_index[header] + 1) * frames_per_dump * FRAME_PAIRS - 1;
      if (header > 0 && !header_after_reset[header] && header_index[header] == header_index[header - 1] + 1) begin
        spacing_sum += header_cycle[header] - header_cycle[header - 1];
        spacing_count++;
      end
      if (last_pair < pair_count && header_cycle[header] - direct_cycle[last_pair] > latency_longest)
        latency_longest = header_cycle[header] - direct_cycle[last_pair];
    end
    if (spacing_count == 0) begin
      report_error("the workload gave no two consecutive dumps to measure the frame interval from");
    end else begin
      real port_frame = real'(spacing_sum) / real'(spacing_count * frames_per_dump);
      $display("ports: %0.1f cycles a frame over %0d header intervals, last sample to header at most %0d cycles",
               port_frame, spacing_count, latency_longest);
      if (port_frame > frame_cycles * 1.01 + 1.0 || port_frame < frame_cycles * 0.99 - 1.0)
        report_error($sformatf("PERF frame interval %0d disagrees with %0.1f cycles a frame at the ports",
                               frame_cycles, port_frame));
    end
    if (latency_longest == 0)
      report_error("no dump of the workload could be timed from its last sample");
    else if (inverse_cycles > latency_longest || latency_longest - inverse_cycles > FRAME_GOAL + 256)
      report_error($sformatf("PERF inverse time %0d does not fit %0d cycles from last sample to header",
                             inverse_cycles, latency_longest));
  endtask

  // watchdog
  initial begin
    realtime limit;
    wait (pair_count > 0);
    limit = (real'(pair_count) * base_spacing * 1.5 + stall_cycles_total + 200_000.0) * clk_period_ns;
    #(limit);
    report_error($sformatf("watchdog: the run did not end within %0.0f ns", limit));
    finish_run();
  end

  initial begin
    longint quiet_from;
    int seed_value;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR: no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed_value)) random_state = 32'h9E37_79B9 ^ seed_value;
    if (random_state == 0) random_state = 1;
    void'($value$plusargs("ready=%d", ready_percent));
    case_folder = {"tests/cases/", test_name};
    reset_register_model();
    for (int index = 0; index < 256; index++) begin
      result_done[index] = 1'b0;
      result_value[index] = 32'h0;
      predicted_value[index] = 32'h0;
      predicted_mask[index] = 32'h0;
      send_first[index] = 8'h00;
      send_command[index] = 8'h00;
      send_data[index] = 32'h0;
    end
    for (int slot = 0; slot < 16; slot++) begin
      history_record[slot] = '0;
      history_accepted[slot] = 1'b0;
      history_time[slot] = 0.0;
    end
    for (int word = 0; word < DUMP_WORDS; word++) begin
      dump_words[word] = 32'h0;
      dump_times[word] = 0.0;
    end
    load_case();
    if (errors == 0) build_schedule();
    if (errors != 0) begin
      finish_run();
      wait (0);
    end

    // Power-up: the pins stay high for four ring clocks first, so that both synchronized
    // resets have risen once and their fall reaches every register as an edge, also behind a
    // clock gate that is closed in reset. A two-state simulation starts the synchronizers at 0,
    // which would otherwise hold those registers at 0 instead of their reset values.
    #(4.0 * RING_PERIOD_NS + 0.5);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    powered_up = 1'b1;
    #(2.0 * RING_PERIOD_NS + 3.1);
    ring_rst_n = 1'b1;
    #(1.7);
    rst_n = 1'b1;
    $display("resets released (%s), clk %0.3f ns, ring_clk %0.1f ns", now_text(), clk_period_ns, RING_PERIOD_NS);
    while (!node_ready()) @(negedge ring_clk);

    check_ring_protocol();
    apply_setup();
    wait_core_settled();
    sweep_registers();

    $display("samples start (%s)", now_text());
    drive_samples();
    $display("samples end at cycle %0d (%s)", stimulus_end_cycle, now_text());

    // all expected dumps, then a quiet spell in which no other may come
    quiet_from = core_cycle;
    while (expected_pointer < expected_count || word_position != 0 || core_cycle - quiet_from < 20_000) begin
      @(negedge clk);
      if (expected_pointer < expected_count || word_position != 0) quiet_from = core_cycle;
      if (core_cycle - stimulus_end_cycle > 40_000 && core_cycle > stall_until + 20_000) break;
    end
    ring_drain();
    final_checks();
    finish_run();
  end

endmodule
