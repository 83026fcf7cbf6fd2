// Lane side and deskew unit check

module lanes_tb;

  // Clocks and training pattern
  localparam real PERIOD_NS = 8.333;
  localparam real START_NS = 40.0;
  localparam real DATA_DELAY_NS = 2.0;
  localparam int PERIOD_WORDS = 32767;
  localparam int LEAD_WORDS = 200;
  localparam int MAX_EDGES = 101000;
  localparam int SECOND_MARKER = LEAD_WORDS + PERIOD_WORDS;
  localparam int THIRD_MARKER = LEAD_WORDS + 2 * PERIOD_WORDS;
  localparam int FOURTH_MARKER = LEAD_WORDS + 3 * PERIOD_WORDS;

  // First three words after the seed state, from model/lanes.py
  localparam logic [9:0] MODEL_WORD0 = 10'h000;
  localparam logic [9:0] MODEL_WORD1 = 10'h020;
  localparam logic [9:0] MODEL_WORD2 = 10'h003;

  // Test settings
  string test_name;
  int    tx_marker_position;
  int    delay_bits [4];
  real   phase_words [4];
  real   phase_shift = 0.0;
  real   latency_limit = 12.0;
  real   wander_words [4];
  int    wander_period [4];
  int    wander_start;
  bit    wander_either_way = 1'b0;
  int    latest_lane = -1;
  int    data_first = -1;
  int    data_last = -1;
  int    error_lane = -1;
  int    error_index = -1;
  int    error_bit = 0;
  int    suppress_lane = -1;
  int    suppress_index = -1;
  int    next_alignment;
  int    errors = 0;

  // Take the acceptance window from the deskew under test, so that a copy with another window
  // is held to its own
  int    window_last;

  // Pins and unit wiring
  logic             core_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       lane_clk = 4'd0;
  logic [3:0]       lane_rst_pin_n = 4'd0;
  logic [3:0][9:0]  lane_data = '0;
  logic             core_rst_n;
  logic [3:0]       lane_rst_n;
  logic [3:0]       lane_core_rst_n;
  logic [3:0]       lane_reset_async;
  logic [3:0]       lane_reset;
  logic [3:0]       arm = 4'd0;
  logic [3:0]       marker_position_field = 4'd0;
  logic             check_enable_field = 1'b1;
  logic [3:0]       request;
  logic [3:0]       request_arm;
  logic [3:0][3:0]  request_marker_position;
  logic [3:0]       request_check_enable;
  logic [3:0]       acknowledge;
  logic [3:0]       busy;
  logic [3:0]       buffer_write;
  logic [3:0][7:0]  buffer_address;
  logic [3:0][15:0] buffer_data;
  logic [3:0][8:0]  write_pointer_gray;
  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_address;
  logic [3:0][9:0]  read_word;
  logic [3:0][5:0]  read_status;
  logic             aligned;
  logic             sample_valid;
  logic [3:0][9:0]  sample;
  logic [3:0]       lane_tagged;
  logic [3:0][3:0]  lane_offset;
  logic [3:0][7:0]  occupancy;
  logic [3:0]       overflow_event;
  logic [3:0]       underflow_event;
  logic [3:0]       prbs_error_event;
  logic             misalign_event;

  // Units under test
  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    reset_sync u_lane_reset (
      .clk        (lane_clk[lane]),
      .rst_n      (lane_rst_pin_n[lane]),
      .test_mode  (1'b0),
      .rst_sync_n (lane_rst_n[lane])
    );

    reset_sync u_lane_reset_core (
      .clk        (core_clk),
      .rst_n      (lane_rst_pin_n[lane]),
      .test_mode  (1'b0),
      .rst_sync_n (lane_core_rst_n[lane])
    );

    assign lane_reset_async[lane] = ~lane_core_rst_n[lane];

    lane_frontend u_lane_frontend (
      .clk                     (lane_clk[lane]),
      .rst_n                   (lane_rst_n[lane]),
      .scan_en                 (1'b0),
      .lane_data               (lane_data[lane]),
      .control_request         (request[lane]),
      .control_arm             (request_arm[lane]),
      .control_marker_position (request_marker_position[lane]),
      .control_check_enable    (request_check_enable[lane]),
      .control_acknowledge     (acknowledge[lane]),
      .buffer_write            (buffer_write[lane]),
      .buffer_address          (buffer_address[lane]),
      .buffer_data             (buffer_data[lane]),
      .write_pointer_gray      (write_pointer_gray[lane])
    );

    lane_buffer u_lane_buffer (
      .write_clk     (lane_clk[lane]),
      .write_enable  (buffer_write[lane]),
      .write_address (buffer_address[lane]),
      .write_data    (buffer_data[lane]),
      .read_clk      (core_clk),
      .read_enable   (read_enable[lane]),
      .read_address  (read_address[lane]),
      .read_word     (read_word[lane]),
      .read_status   (read_status[lane])
    );

    lane_control u_lane_control (
      .clk                     (core_clk),
      .rst_n                   (core_rst_n),
      .lane_reset              (lane_reset[lane]),
      .arm                     (arm[lane]),
      .marker_position         (marker_position_field),
      .check_enable            (check_enable_field),
      .request                 (request[lane]),
      .request_arm             (request_arm[lane]),
      .request_marker_position (request_marker_position[lane]),
      .request_check_enable    (request_check_enable[lane]),
      .acknowledge             (acknowledge[lane]),
      .busy                    (busy[lane])
    );
  end

  deskew u_deskew (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (1'b0),
    .write_pointer_gray (write_pointer_gray),
    .lane_reset_async   (lane_reset_async),
    .lane_reset         (lane_reset),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_word          (read_word),
    .read_status        (read_status),
    .aligned            (aligned),
    .sample_valid       (sample_valid),
    .sample             (sample),
    .lane_tagged        (lane_tagged),
    .lane_offset        (lane_offset),
    .occupancy          (occupancy),
    .overflow_event     (overflow_event),
    .underflow_event    (underflow_event),
    .prbs_error_event   (prbs_error_event),
    .misalign_event     (misalign_event)
  );

  // Report a failed check, printing only the first few
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%t  FAIL %s", $realtime, message);
    end
  endtask

  // One period of the pattern, marker word first
  logic [9:0] period_word [PERIOD_WORDS];

  initial begin
    logic [14:0] state;
    logic        next_bit;
    state = 15'h7FFF;
    for (int word = 0; word < PERIOD_WORDS; word++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        next_bit = state[13] ^ state[14];
        period_word[word] = {period_word[word][8:0], next_bit};
        state = {state[13:0], next_bit};
      end
    end
  end

  // Transmitted word, with the data window, marker and injected error
  function automatic logic [9:0] tx_word(input int lane, input int index);
    int         position;
    logic [9:0] word;
    logic [1:0] lane_code;
    if (index < 0) begin
      return 10'd0;
    end
    if (index >= data_first && index < data_last) begin
      lane_code = 2'(lane);
      return {lane_code, index[7:0]};
    end
    position = (index + PERIOD_WORDS - LEAD_WORDS) % PERIOD_WORDS;
    word = period_word[position];
    if (position == 0 && !(lane == suppress_lane && index == suppress_index)) begin
      word[tx_marker_position] = ~word[tx_marker_position];
    end
    if (lane == error_lane && index == error_index) begin
      word[error_bit] = ~word[error_bit];
    end
    return word;
  endfunction

  // Raw word n of a lane whose stream arrives delay_bits late
  function automatic logic [9:0] raw_word(input int lane, input int edge_index);
    int          first_bit;
    int          index;
    int          remainder;
    logic [19:0] pair;
    first_bit = 10 * edge_index - delay_bits[lane];
    index = first_bit >= 0 ? first_bit / 10 : -((9 - first_bit) / 10);
    remainder = first_bit - 10 * index;
    pair = {tx_word(lane, index), tx_word(lane, index + 1)};
    return pair[19 - remainder -: 10];
  endfunction

  // Raw word whose capture completes transmitted word index on a lane
  function automatic int completing_raw_word(input int lane, input int index);
    return (10 * index + 9 + delay_bits[lane]) / 10;
  endfunction

  // Clocks with phase offsets and slow wander
  real   edge_time [4][MAX_EDGES];
  int    edge_count [4] = '{0, 0, 0, 0};
  int    rising_edge_index [4] = '{0, 0, 0, 0};
  real   last_core_edge = 0.0;
  longint cycle = 0;

  // The latest lane may swing a full word either side of its phase instead. It then passes its
  // phase moving earlier at the wander start, a quarter period after its latest point, so that
  // its reader carries a word of lag into the restart and the lane drifts another word earlier.
  function automatic real wander_ns(input int lane, input int edge_index);
    real angle;
    real swing;
    angle = 6.283185307 * real'(edge_index - wander_start) / real'(wander_period[lane]);
    if (wander_either_way && lane == latest_lane) begin
      swing = wander_words[lane] < 0.0 ? -wander_words[lane] : wander_words[lane];
      return -swing * PERIOD_NS * $sin(angle);
    end
    return wander_words[lane] * PERIOD_NS * (1.0 - $cos(angle)) / 2.0;
  endfunction

  task automatic run_lane_clock(input int lane);
    real next_edge;
    forever begin
      next_edge = START_NS + (phase_shift + phase_words[lane] + real'(edge_count[lane])) * PERIOD_NS + wander_ns(lane, edge_count[lane]);
      #(next_edge - $realtime);
      lane_clk[lane] = 1'b1;
      rising_edge_index[lane] = edge_count[lane];
      edge_time[lane][edge_count[lane]] = $realtime;
      #(DATA_DELAY_NS);
      lane_data[lane] = raw_word(lane, edge_count[lane]);
      #(PERIOD_NS / 2.0 - DATA_DELAY_NS);
      lane_clk[lane] = 1'b0;
      edge_count[lane]++;
      if (edge_count[lane] == MAX_EDGES) begin
        fail("lane clock ran past the edge table");
        $finish;
      end
    end
  endtask

  // Derive every core edge from time zero, so that no rounding drift builds up
  task automatic run_core_clock();
    longint edge_index;
    edge_index = 1;
    forever begin
      #(real'(edge_index) * PERIOD_NS / 2.0 - $realtime);
      core_clk = ~core_clk;
      if (core_clk) begin
        last_core_edge = $realtime;
        cycle++;
      end
      edge_index++;
    end
  endtask

  // Monitor state
  int  sample_index = 0;
  int  alignment_count = 0;
  bit  was_aligned = 1'b0;
  real latency_max = 0.0;
  real latency_min = 1.0e9;
  int  overflow_count [4] = '{0, 0, 0, 0};
  int  underflow_count [4] = '{0, 0, 0, 0};
  int  prbs_error_count [4] = '{0, 0, 0, 0};
  int  misalign_count = 0;
  int  occupancy_max [4] = '{0, 0, 0, 0};
  int  occupancy_min [4] = '{255, 255, 255, 255};
  int  occupancy_aligned_max [4] = '{0, 0, 0, 0};
  longint last_tag_cycle [4] = '{0, 0, 0, 0};
  logic [3:0] read_issued_previous = 4'd0;
  logic [3:0] read_issued_earlier = 4'd0;
  int  window_gap = -1;

  // Latest marker whose word two after it has been captured on every lane
  function automatic int captured_marker();
    int marker;
    bit captured;
    marker = -1;
    for (int candidate = LEAD_WORDS; candidate < MAX_EDGES; candidate += PERIOD_WORDS) begin
      captured = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (completing_raw_word(lane, candidate + 2) + 1 >= edge_count[lane]) begin
          captured = 1'b0;
        end
      end
      if (captured) begin
        marker = candidate;
      end
    end
    return marker;
  endfunction

  // Cycles between the first and the last lane's tag read before alignment, and the last lane
  function automatic int tag_spread(output int last_lane);
    int spread;
    spread = 0;
    last_lane = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (last_tag_cycle[lane] > last_tag_cycle[last_lane]) begin
        last_lane = lane;
      end
      for (int other = 0; other < 4; other++) begin
        if (int'(last_tag_cycle[lane] - last_tag_cycle[other]) > spread) begin
          spread = int'(last_tag_cycle[lane] - last_tag_cycle[other]);
        end
      end
    end
    return spread;
  endfunction

  // Check aligned samples, latency and flags once per core cycle
  task automatic monitor_core();
    real    latest_capture;
    real    latency;
    int     raw_index;
    int     marker;
    int     last_lane;
    forever begin
      @(negedge core_clk);
      if (sample_valid !== aligned) begin
        fail("sample_valid differs from aligned");
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (read_issued_earlier[lane] && read_status[lane][0] && !aligned) begin
          last_tag_cycle[lane] = cycle;
        end
      end
      read_issued_earlier = read_issued_previous;
      read_issued_previous = read_enable;
      if (aligned && !was_aligned) begin
        alignment_count++;
        sample_index = next_alignment + 2;
        window_gap = tag_spread(last_lane);
        marker = captured_marker();
        $display("%t  aligned at cycle %0d on marker %0d, first sample index %0d, markers seen over %0d cycles",
                 $realtime, cycle, marker, sample_index, window_gap);
        if (window_gap > window_last) begin
          fail($sformatf("markers spread over %0d cycles", window_gap));
        end

        // Samples of the training pattern repeat every sequence, so find a late alignment by time
        if (marker != next_alignment) begin
          fail($sformatf("aligned on marker %0d, expected %0d", marker, next_alignment));
        end
      end
      if (aligned) begin
        latest_capture = 0.0;
        for (int lane = 0; lane < 4; lane++) begin
          if (sample[lane] !== tx_word(lane, sample_index)) begin
            fail($sformatf("lane %0d sample %03h, expected %03h for index %0d",
                           lane, sample[lane], tx_word(lane, sample_index), sample_index));
          end
          raw_index = completing_raw_word(lane, sample_index);
          if (edge_time[lane][raw_index + 1] > latest_capture) begin
            latest_capture = edge_time[lane][raw_index + 1];
          end
        end
        latency = (last_core_edge - latest_capture) / PERIOD_NS;
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency < latency_min) begin
          latency_min = latency;
        end
        sample_index++;
      end
      was_aligned = aligned;
      for (int lane = 0; lane < 4; lane++) begin
        overflow_count[lane] += int'(overflow_event[lane]);
        underflow_count[lane] += int'(underflow_event[lane]);
        prbs_error_count[lane] += int'(prbs_error_event[lane]);
        if (occupancy[lane] > occupancy_max[lane]) begin
          occupancy_max[lane] = occupancy[lane];
        end
        if (aligned && occupancy[lane] < occupancy_min[lane]) begin
          occupancy_min[lane] = occupancy[lane];
        end
        if (aligned && occupancy[lane] > occupancy_aligned_max[lane]) begin
          occupancy_aligned_max[lane] = occupancy[lane];
        end
      end
      misalign_count += int'(misalign_event);
    end
  endtask

  // Lane tags, checked against the transmitted marker words
  int lane_tags [4][$];

  task automatic monitor_lane(input int lane);
    int aligned_raw;
    int index;
    forever begin
      @(negedge lane_clk[lane]);
      if (buffer_write[lane] && buffer_data[lane][10]) begin
        aligned_raw = rising_edge_index[lane] - 2;
        index = (10 * aligned_raw - delay_bits[lane]) / 10 - 2;
        while (completing_raw_word(lane, index) < aligned_raw) begin
          index++;
        end
        if ((index + PERIOD_WORDS - LEAD_WORDS) % PERIOD_WORDS != 0) begin
          fail($sformatf("lane %0d tagged word index %0d, which is no marker", lane, index));
        end
        if (buffer_data[lane][9:0] !== tx_word(lane, index)) begin
          fail($sformatf("lane %0d tagged word %03h, expected %03h", lane, buffer_data[lane][9:0], tx_word(lane, index)));
        end
        if (int'(buffer_data[lane][15:12]) != (10 - delay_bits[lane] % 10) % 10) begin
          fail($sformatf("lane %0d slip %0d with %0d bits of delay", lane, buffer_data[lane][15:12], delay_bits[lane]));
        end
        lane_tags[lane].push_back(index);
        $display("%t  lane %0d tags marker word %0d, slip %0d", $realtime, lane, index, buffer_data[lane][15:12]);
      end
    end
  endtask

  // Fields each lane control sent last
  logic [3:0] request_previous = 4'd0;
  int         sent_marker_position [4] = '{-1, -1, -1, -1};
  int         sent_check_enable [4] = '{-1, -1, -1, -1};
  int         sent_arm [4] = '{-1, -1, -1, -1};
  int         request_count [4] = '{0, 0, 0, 0};

  task automatic monitor_control();
    forever begin
      @(negedge core_clk);
      for (int lane = 0; lane < 4; lane++) begin
        if (request[lane] && !request_previous[lane]) begin
          sent_marker_position[lane] = int'(request_marker_position[lane]);
          sent_check_enable[lane] = int'(request_check_enable[lane]);
          sent_arm[lane] = int'(request_arm[lane]);
          request_count[lane]++;
        end
      end
      request_previous = request;
    end
  endtask

  // Wait for core cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // End the run with its verdict
  task automatic finish_run();
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  endtask

  // Wait until aligned, or fail after the given transmitted word index
  task automatic wait_aligned(input int limit_index);
    int spread;
    int last_lane;
    int missing_lane;
    while (!aligned && cycle < longint'(limit_index)) begin
      @(negedge core_clk);
    end
    if (aligned) begin
      return;
    end

    // Name a window that closed before the last lane's marker was read
    spread = tag_spread(last_lane);
    missing_lane = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (last_tag_cycle[lane] == 0) begin
        missing_lane = lane;
      end
    end
    if (missing_lane >= 0) begin
      fail($sformatf("no alignment by cycle %0d, no marker read on lane %0d", limit_index, missing_lane));
    end else if (spread > window_last) begin
      fail($sformatf("no alignment by cycle %0d, window of %0d cycles closed before the marker of lane %0d, read %0d cycles after the first",
                     limit_index, window_last, last_lane, spread));
    end else begin
      fail($sformatf("no alignment by cycle %0d, markers read over %0d cycles", limit_index, spread));
    end

    // Wait one sequence for the marker it aligns on, then stop, because every later check of
    // the test assumes the expected marker
    while (!aligned && cycle < longint'(limit_index + PERIOD_WORDS)) begin
      @(negedge core_clk);
    end
    wait_cycles(1);
    if (!aligned) begin
      spread = tag_spread(last_lane);
      fail($sformatf("no alignment by cycle %0d either, markers read over %0d cycles", limit_index + PERIOD_WORDS, spread));
    end
    finish_run();
  endtask

  // Reset, start the clocks and arm every lane once
  task automatic start_up();
    for (int word = 0; word < 3; word++) begin
      if (period_word[word] !== (word == 0 ? MODEL_WORD0 : word == 1 ? MODEL_WORD1 : MODEL_WORD2)) begin
        fail($sformatf("pattern word %0d is %03h, the model gives another", word, period_word[word]));
      end
    end
    marker_position_field = 4'(tx_marker_position);
    if (wander_either_way) begin
      if (latest_lane < 0) begin
        fail($sformatf("test %s names no latest lane to swing either way", test_name));
      end else begin
        $display("lane %0d swings %.2f words either side of its phase, moving earlier at lane edge %0d",
                 latest_lane, wander_words[latest_lane] < 0.0 ? -wander_words[latest_lane] : wander_words[latest_lane],
                 wander_start);
      end
    end
    fork
      run_core_clock();
      run_lane_clock(0);
      run_lane_clock(1);
      run_lane_clock(2);
      run_lane_clock(3);
      monitor_core();
      monitor_control();
      monitor_lane(0);
      monitor_lane(1);
      monitor_lane(2);
      monitor_lane(3);
    join_none
    #(97.3);
    lane_rst_pin_n = 4'b1111;
    #(11.1);
    rst_n = 1'b1;
    wait_cycles(20);
    arm = 4'b1111;
    wait_cycles(1);
    arm = 4'b0000;
    $display("%t  reset released, lanes armed with marker position %0d", $realtime, tx_marker_position);
  endtask

  // Check a count on every lane
  task automatic expect_counts(input string name, input int counts [4], input int expected [4]);
    for (int lane = 0; lane < 4; lane++) begin
      if (counts[lane] != expected[lane]) begin
        fail($sformatf("lane %0d had %0d %s events, expected %0d", lane, counts[lane], name, expected[lane]));
      end
    end
  endtask

  // Check the state every run ends in
  task automatic expect_final(input int alignments);
    if (alignment_count != alignments) begin
      fail($sformatf("%0d alignments, expected %0d", alignment_count, alignments));
    end
    if (!aligned) begin
      fail("not aligned at the end");
    end
    if (lane_tagged !== 4'b1111) begin
      fail($sformatf("lane_tagged %b", lane_tagged));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (int'(lane_offset[lane]) != (10 - delay_bits[lane] % 10) % 10) begin
        fail($sformatf("lane %0d offset %0d", lane, lane_offset[lane]));
      end
    end
    if (latency_max > latency_limit) begin
      fail($sformatf("latency %.4f cycles over the limit of %.4f", latency_max, latency_limit));
    end
    $display("latency from the latest lane's pins: %.4f to %.4f core cycles (limit %.4f)",
             latency_min, latency_max, latency_limit);
    $display("occupancy while aligned: lane 0 %0d-%0d, lane 1 %0d-%0d, lane 2 %0d-%0d, lane 3 %0d-%0d",
             occupancy_min[0], occupancy_aligned_max[0], occupancy_min[1], occupancy_aligned_max[1],
             occupancy_min[2], occupancy_aligned_max[2], occupancy_min[3], occupancy_aligned_max[3]);
    $display("largest occupancy: lane 0 %0d, lane 1 %0d, lane 2 %0d, lane 3 %0d",
             occupancy_max[0], occupancy_max[1], occupancy_max[2], occupancy_max[3]);
    $display("flag events by lane: overflow %0d %0d %0d %0d, underflow %0d %0d %0d %0d, PRBS error %0d %0d %0d %0d, misalignment %0d",
             overflow_count[0], overflow_count[1], overflow_count[2], overflow_count[3],
             underflow_count[0], underflow_count[1], underflow_count[2], underflow_count[3],
             prbs_error_count[0], prbs_error_count[1], prbs_error_count[2], prbs_error_count[3],
             misalign_count);
  endtask

  // Lock, alignment under the largest skew, data mode, error flag, misalignment
  task automatic test_align();
    int data_start;
    delay_bits = '{23, 0, 649, 175};
    phase_words = '{0.45, 0.02, 0.0, 0.7};
    wander_words = '{0.6, -0.4, -1.0, 0.8};
    wander_period = '{9000, 7000, 8000, 11000};
    wander_start = SECOND_MARKER + 70;
    latest_lane = 2;
    tx_marker_position = 5;
    next_alignment = SECOND_MARKER;
    start_up();
    wait_aligned(SECOND_MARKER + 200);

    // Data mode with lane-coded words
    wait_cycles(200);
    check_enable_field = 1'b0;
    data_start = sample_index;
    data_first = data_start + 300;
    data_last = data_start + 700;
    $display("%t  checking off, data words at indices %0d to %0d", $realtime, data_first, data_last - 1);
    while (sample_index < data_last + 10) begin
      wait_cycles(1);
    end
    check_enable_field = 1'b1;

    // One bit error on lane 1, no marker on lane 3 at the third marker
    error_lane = 1;
    error_index = sample_index + 300;
    error_bit = 3;
    suppress_lane = 3;
    suppress_index = THIRD_MARKER;
    $display("%t  checking on, bit error on lane 1 at index %0d, lane 3 misses marker %0d", $realtime, error_index, THIRD_MARKER);
    while (sample_index < THIRD_MARKER + 40) begin
      wait_cycles(1);
    end

    if (prbs_error_count[1] == 0) begin
      fail("no PRBS error flag on lane 1");
    end
    if (prbs_error_count[0] + prbs_error_count[2] + prbs_error_count[3] != 0) begin
      fail("PRBS error flag on a lane without errors");
    end
    if (misalign_count != 1) begin
      fail($sformatf("%0d misalignment events, expected 1", misalign_count));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_tags[lane].size() != (lane == 3 ? 1 : 2)) begin
        fail($sformatf("lane %0d tagged %0d markers", lane, lane_tags[lane].size()));
      end
    end
    expect_counts("overflow", overflow_count, '{0, 0, 0, 0});
    expect_counts("underflow", underflow_count, '{0, 0, 0, 0});
    $display("PRBS error events on lane 1: %0d, misalignment events: %0d", prbs_error_count[1], misalign_count);
    expect_final(1);
  endtask

  // Lane 2 reset alone at write pointer 200 while aligned
  task automatic test_lane_reset();
    logic [8:0] pointer;
    longint     reset_cycle;
    delay_bits = '{0, 37, 649, 412};
    phase_words = '{0.3, 0.6, 0.25, 0.1};
    wander_words = '{0.3, -0.3, -0.5, 0.2};
    wander_period = '{9000, 7000, 8000, 11000};
    wander_start = SECOND_MARKER + 70;
    tx_marker_position = 5;
    next_alignment = SECOND_MARKER;
    start_up();
    wait_aligned(SECOND_MARKER + 200);
    wait_cycles(300);

    // Wait for write pointer 200 on lane 2
    do begin
      @(posedge lane_clk[2]);
      #(1.0);
      pointer = 9'd0;
      for (int bit_index = 8; bit_index >= 0; bit_index--) begin
        pointer[bit_index] = ^(write_pointer_gray[2] >> bit_index);
      end
    end while (pointer != 9'd200);
    #(3.7);
    lane_rst_pin_n[2] = 1'b0;
    reset_cycle = cycle;
    next_alignment = FOURTH_MARKER;
    $display("%t  lane 2 reset at write pointer 200", $realtime);
    wait_cycles(5);
    if (aligned) begin
      fail("still aligned five cycles after the lane reset");
    end
    if (lane_reset !== 4'b0100) begin
      fail($sformatf("lane_reset %b", lane_reset));
    end
    #(40 * PERIOD_NS + 1.3);
    lane_rst_pin_n[2] = 1'b1;
    $display("%t  lane 2 reset released", $realtime);
    while (lane_reset[2]) begin
      wait_cycles(1);
    end
    wait_cycles(40);
    if (request_count[2] != 3 || sent_marker_position[2] != 5 || sent_check_enable[2] != 1 || sent_arm[2] != 0) begin
      fail($sformatf("lane 2 fields after its reset: %0d requests, position %0d, check %0d, arm %0d",
                     request_count[2], sent_marker_position[2], sent_check_enable[2], sent_arm[2]));
    end
    if (request_count[0] != 2 || request_count[1] != 2 || request_count[3] != 2) begin
      fail("a lane reset sent fields to another lane");
    end
    wait_aligned(FOURTH_MARKER + 200);
    $display("%t  realigned %0d cycles after the lane reset", $realtime, cycle - reset_cycle);
    wait_cycles(200);
    if (lane_tags[2].size() != 2 || lane_tags[2][1] != FOURTH_MARKER) begin
      fail("lane 2 did not relock at the second marker after its reset");
    end
    expect_counts("overflow", overflow_count, '{0, 0, 0, 0});
    expect_counts("underflow", underflow_count, '{0, 0, 0, 0});
    expect_counts("PRBS error", prbs_error_count, '{0, 0, 0, 0});
    if (misalign_count != 0) begin
      fail("misalignment event");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (occupancy_max[lane] > 80) begin
        fail($sformatf("lane %0d occupancy reached %0d", lane, occupancy_max[lane]));
      end
    end
    expect_final(2);
  endtask

  // Core reset alone while aligned, with a field change in the first cycle after it
  task automatic test_core_reset();
    delay_bits = '{310, 5, 0, 97};
    phase_words = '{0.8, 0.35, 0.55, 0.05};
    wander_words = '{0.3, -0.3, 0.4, -0.6};
    wander_period = '{9000, 7000, 8000, 11000};
    wander_start = SECOND_MARKER + 40;
    tx_marker_position = 0;
    next_alignment = SECOND_MARKER;
    start_up();
    wait_aligned(SECOND_MARKER + 200);
    wait_cycles(500);

    // Reset the core alone in mid-traffic
    #(3.1);
    rst_n = 1'b0;
    next_alignment = THIRD_MARKER;
    $display("%t  core reset", $realtime);
    wait_cycles(1);
    if (aligned || request !== 4'b0000) begin
      fail("aligned or a request while the core is in reset");
    end
    wait_cycles(9);
    rst_n = 1'b1;
    while (!core_rst_n) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    if (aligned || overflow_event !== 4'd0 || underflow_event !== 4'd0 || occupancy !== '0 || lane_tagged !== 4'd0) begin
      fail("outputs not idle in the first cycle after the core reset");
    end
    marker_position_field = 4'd7;
    $display("%t  core reset released, marker position field set to 7", $realtime);
    wait_cycles(40);
    for (int lane = 0; lane < 4; lane++) begin
      if (sent_marker_position[lane] != 7 || sent_arm[lane] != 0) begin
        fail($sformatf("lane %0d fields after the core reset: position %0d, arm %0d",
                       lane, sent_marker_position[lane], sent_arm[lane]));
      end
    end
    if (busy !== 4'd0) begin
      fail($sformatf("lane control busy %b", busy));
    end
    wait_aligned(THIRD_MARKER + 200);
    wait_cycles(200);
    expect_counts("overflow", overflow_count, '{0, 0, 0, 0});
    expect_counts("underflow", underflow_count, '{0, 0, 0, 0});
    expect_counts("PRBS error", prbs_error_count, '{0, 0, 0, 0});
    if (misalign_count != 0) begin
      fail("misalignment event");
    end
    expect_final(2);
  endtask

  // Latest lane drifts a word later after alignment
  task automatic test_wander_late();
    delay_bits = '{0, 60, 645, 300};
    phase_words = '{0.15, 0.5, 0.5, 0.9};
    wander_words = '{0.2, -0.3, 1.0, 0.3};
    wander_period = '{9000, 7000, 8000, 11000};
    wander_start = SECOND_MARKER + 70;
    latest_lane = 2;
    tx_marker_position = 9;
    next_alignment = SECOND_MARKER;
    start_up();
    wait_aligned(SECOND_MARKER + 200);
    while (sample_index < SECOND_MARKER + 4600) begin
      wait_cycles(1);
    end
    expect_counts("overflow", overflow_count, '{0, 0, 0, 0});
    expect_counts("underflow", underflow_count, '{0, 0, 0, 0});
    expect_counts("PRBS error", prbs_error_count, '{0, 0, 0, 0});
    if (occupancy_min[2] < 1) begin
      fail("lane 2 reader caught up with its writer");
    end
    expect_final(1);
  endtask

  // Run one test, with a watchdog
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "align";
    end
    if ($value$plusargs("phase_shift=%f", phase_shift)) begin
      $display("lane clocks shifted by %.2f words against the core clock", phase_shift);
    end

    // Take the latency limit of the run, the specification's by default
    if ($value$plusargs("latency_limit=%f", latency_limit)) begin
      $display("latency limit set to %.4f core cycles", latency_limit);
    end
    wander_either_way = $test$plusargs("wander_either_way");
    window_last = int'(u_deskew.WINDOW_LAST);
    $timeformat(-9, 1, " ns", 12);
    $display("lanes_tb: test %s, acceptance window %0d cycles", test_name, window_last);
    fork
      begin
        #(real'(FOURTH_MARKER + 2000) * PERIOD_NS);
        fail("watchdog");
        finish_run();
      end
    join_none
    case (test_name)
      "align":       test_align();
      "lane_reset":  test_lane_reset();
      "core_reset":  test_core_reset();
      "wander_late": test_wander_late();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
