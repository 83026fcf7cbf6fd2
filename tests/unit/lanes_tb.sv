// Lane side and deskew unit check

module lanes_tb;

  // Clock period of the speed grade, 8.333 ns unless +period_ns gives another
  function automatic real period_from_plusargs();
    real period = 8.333;
    void'($value$plusargs("period_ns=%f", period));
    return period;
  endfunction

  // Clocks and training pattern
  real period_ns = period_from_plusargs();

  // Every fixed delay of the bench is given at 8.333 ns and scales with the period, so that lane
  // and core edges keep their phases and each constructed case its pointers at any period
  real time_scale = period_ns / 8.333;
  real start_ns = 40.0 * time_scale;
  real data_delay_ns = 2.0 * time_scale;
  localparam int PERIOD_WORDS = 32767;
  localparam int LEAD_WORDS = 200;
  localparam int MAX_EDGES = 101000;
  localparam int SECOND_MARKER = LEAD_WORDS + PERIOD_WORDS;
  localparam int THIRD_MARKER = LEAD_WORDS + 2 * PERIOD_WORDS;
  localparam int FOURTH_MARKER = LEAD_WORDS + 3 * PERIOD_WORDS;

  // Readers move back this many words after a core reset whose reload missed markers
  localparam int REWIND_WORDS = 128;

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

  // More bit errors, keyed by transmitted word index times four plus lane, giving the bit
  int    bit_errors [int];

  // Release the lanes and the core in the same instant
  bit    release_together = 1'b0;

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
    if (bit_errors.exists(4 * index + lane)) begin
      word[bit_errors[4 * index + lane]] = ~word[bit_errors[4 * index + lane]];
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
      return -swing * period_ns * $sin(angle);
    end
    return wander_words[lane] * period_ns * (1.0 - $cos(angle)) / 2.0;
  endfunction

  task automatic run_lane_clock(input int lane);
    real next_edge;
    forever begin
      next_edge = start_ns + (phase_shift + phase_words[lane] + real'(edge_count[lane])) * period_ns + wander_ns(lane, edge_count[lane]);
      #(next_edge - $realtime);
      lane_clk[lane] = 1'b1;
      rising_edge_index[lane] = edge_count[lane];
      edge_time[lane][edge_count[lane]] = $realtime;
      #(data_delay_ns);
      lane_data[lane] = raw_word(lane, edge_count[lane]);
      #(period_ns / 2.0 - data_delay_ns);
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
      #(real'(edge_index) * period_ns / 2.0 - $realtime);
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

        // After a restart with the readers moved back, the first set is 128 words later
        sample_index = next_alignment + 2 + (restart_back ? REWIND_WORDS : 0);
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
        latency = (last_core_edge - latest_capture) / period_ns;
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

  // Buffer contents: the word index at each address, the addresses written since the lane's
  // reset, and the words written with their PRBS error flag
  int  word_at_address [4][256];
  bit  written [4][256];
  int  last_written [4] = '{-1, -1, -1, -1};
  int  flagged_words [4][$];

  // Core cycle of each lane's latest reset, as seen on its own clock
  longint lane_reset_cycle [4] = '{0, 0, 0, 0};
  bit     lane_running [4] = '{0, 0, 0, 0};

  // Words written since the lane's reset, modulo 512, and that count for the word at each address
  int  write_count [4] = '{0, 0, 0, 0};
  int  count_at_address [4][256];

  task automatic monitor_lane(input int lane);
    int aligned_raw;
    int index;
    forever begin
      @(negedge lane_clk[lane]);

      // Forget the words written before a lane reset
      if (!lane_rst_n[lane]) begin
        if (lane_running[lane]) begin
          lane_reset_cycle[lane] = cycle;
        end
        lane_running[lane] = 1'b0;
        write_count[lane] = 0;
        for (int address = 0; address < 256; address++) begin
          written[lane][address] = 1'b0;
        end
      end else begin
        lane_running[lane] = 1'b1;
      end

      // Find the transmitted index of every word written
      if (buffer_write[lane]) begin
        aligned_raw = rising_edge_index[lane] - 2;
        index = (10 * aligned_raw - delay_bits[lane]) / 10 - 2;
        while (completing_raw_word(lane, index) < aligned_raw) begin
          index++;
        end
        word_at_address[lane][buffer_address[lane]] = index;
        written[lane][buffer_address[lane]] = 1'b1;

        // Count the word against the write pointer
        if (int'(buffer_address[lane]) != write_count[lane] % 256) begin
          fail($sformatf("lane %0d writes address %0d as its word %0d since its reset", lane, buffer_address[lane],
                         write_count[lane]));
        end
        count_at_address[lane][buffer_address[lane]] = write_count[lane];
        write_count[lane] = (write_count[lane] + 1) % 512;
        last_written[lane] = index;
        if (buffer_data[lane][11]) begin
          flagged_words[lane].push_back(index);
          $display("%t  lane %0d writes word %0d with its PRBS error flag", $realtime, lane, index);
        end
      end
      if (buffer_write[lane] && buffer_data[lane][10]) begin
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
        tag_write_cycle[lane] = cycle;
        $display("%t  lane %0d tags marker word %0d, slip %0d, address %0d", $realtime, lane, index, buffer_data[lane][15:12],
                 buffer_address[lane]);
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

  // Acquisition as the bench sees it: reader reloads, reads of words written since the lane's
  // reset, tags read, the acceptance window and the readers moving back and forward
  int         reload_word [4] = '{-1, -1, -1, -1};
  bit         reload_pending [4] = '{1, 1, 1, 1};
  longint     window_start = -1;
  int         window_lane = -1;
  logic [3:0] window_tags = 4'd0;
  bit         window_complete = 1'b0;
  int         windows_closed = 0;
  int         closes_since_reset = 0;
  int         restarts_since_reset = 0;
  int         close_pointer [4] = '{-1, -1, -1, -1};
  int         first_close_pointer [4] = '{-1, -1, -1, -1};
  int         close_write_pointer [4] = '{-1, -1, -1, -1};
  int         first_close_write_pointer [4] = '{-1, -1, -1, -1};
  bit         first_close_tags [4] = '{0, 0, 0, 0};
  int         read_pointer_model [4] = '{-1, -1, -1, -1};
  int         last_issued_word [4] = '{-1, -1, -1, -1};
  int         back_reach [4] = '{-1, -1, -1, -1};
  bit         tag_read [4] = '{0, 0, 0, 0};
  int         status_word [4] = '{-1, -1, -1, -1};
  int         error_events [4][int];
  bit         readers_back = 1'b0;
  bit         restart_back = 1'b0;
  int         rewind_count = 0;
  int         return_count = 0;
  longint     rewind_due = -1;
  longint     return_due = -1;
  int         prbs_error_aligned_count [4] = '{0, 0, 0, 0};
  int         follow_flag_reads [4] = '{0, 0, 0, 0};
  int         stale_reads = 0;
  int         false_tags = 0;
  int         restart_count = 0;
  int         last_cycle_restarts = 0;
  int         last_cycle_pointers [4] = '{-1, -1, -1, -1};

  // Synchronized write pointer of a reader, in binary
  function automatic int synchronized_pointer(input int lane);
    logic [8:0] gray;
    logic [8:0] binary;
    case (lane)
      0:       gray = u_deskew.u_reader0.u_pointer_sync.q;
      1:       gray = u_deskew.u_reader1.u_pointer_sync.q;
      2:       gray = u_deskew.u_reader2.u_pointer_sync.q;
      default: gray = u_deskew.u_reader3.u_pointer_sync.q;
    endcase
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      binary[bit_index] = ^(gray >> bit_index);
    end
    return int'(binary);
  endfunction

  // Read pointer of a reader, the next word it reads
  function automatic int reader_pointer(input int lane);
    case (lane)
      0:       return int'(u_deskew.u_reader0.read_pointer);
      1:       return int'(u_deskew.u_reader1.read_pointer);
      2:       return int'(u_deskew.u_reader2.read_pointer);
      default: return int'(u_deskew.u_reader3.read_pointer);
    endcase
  endfunction

  // The first window since the last reset or alignment that closed without a restart, and how
  // long after its opening each lane missing from it was first read, for the diagnosis of a
  // missed alignment
  longint     missed_window_start = -1;
  logic [3:0] missed_window_tags = 4'd0;
  int         missed_lane_gap [4] = '{-1, -1, -1, -1};

  task automatic monitor_acquisition();
    bit         issued_previous [4];
    bit         issued_earlier [4];
    int         word_previous [4];
    int         word_earlier [4];
    bit         fresh_previous [4];
    bit         fresh_earlier [4];
    int         occupancy_previous [4];
    bit         tag_now;
    bit         tag_read_now [4];
    bit         checked;
    bit         all_up;
    bit         all_down;
    bit         rewind_rule;
    string      reason;
    forever begin
      @(negedge core_clk);

      // A core reset clears the readers, the window and the rewind
      if (!core_rst_n) begin
        for (int lane = 0; lane < 4; lane++) begin
          issued_previous[lane] = 1'b0;
          issued_earlier[lane] = 1'b0;
          occupancy_previous[lane] = 0;
          reload_pending[lane] = 1'b1;
          last_issued_word[lane] = -1;
        end
        window_start = -1;
        window_tags = 4'd0;
        window_complete = 1'b0;
        closes_since_reset = 0;
        restarts_since_reset = 0;
        missed_window_start = -1;

        // The reload after the reset ends a rewind as well
        if (readers_back) begin
          return_count++;
          $display("%t  core reset with the readers moved back", $realtime);
        end
        readers_back = 1'b0;
        rewind_due = -1;
        return_due = -1;
        tag_read = '{0, 0, 0, 0};
        status_word = '{-1, -1, -1, -1};
        continue;
      end

      for (int lane = 0; lane < 4; lane++) begin
        checked = cycle >= lane_reset_cycle[lane] + 6;

        // Count each PRBS error event against the word whose status came in the cycle before
        if (prbs_error_event[lane]) begin
          if (status_word[lane] < 0) begin
            fail($sformatf("lane %0d PRBS error event without a word read", lane));
          end else if (error_events[lane].exists(status_word[lane])) begin
            error_events[lane][status_word[lane]]++;
          end else begin
            error_events[lane][status_word[lane]] = 1;
          end
        end

        // Status of the read issued two cycles ago
        tag_now = issued_earlier[lane] && read_status[lane][0] && !lane_reset[lane];
        tag_read_now[lane] = tag_now;
        status_word[lane] = issued_earlier[lane] ? word_earlier[lane] : -1;
        if (tag_now && checked && (!fresh_earlier[lane] || (word_earlier[lane] + PERIOD_WORDS - LEAD_WORDS) % PERIOD_WORDS != 0)) begin
          false_tags++;
          fail($sformatf("lane %0d tag read from word %0d%s, which is no marker", lane, word_earlier[lane],
                         fresh_earlier[lane] ? "" : " written before the lane's reset"));
        end
        if (issued_earlier[lane] && read_status[lane][1] && !lane_reset[lane] && !aligned && window_tags[lane]) begin
          follow_flag_reads[lane]++;
        end

        // Note when a lane missing from the closed window is read
        if (tag_now && !aligned && missed_window_start >= 0 && !missed_window_tags[lane] && missed_lane_gap[lane] < 0) begin
          missed_lane_gap[lane] = int'(cycle - missed_window_start);
        end

        // Tags before alignment open and fill the acceptance window
        if (lane_reset[lane]) begin
          window_tags[lane] = 1'b0;
        end else if (tag_now && !aligned && !window_complete) begin
          if (window_start < 0) begin
            window_start = cycle;
            window_lane = lane;
            $display("%t  acceptance window opens at cycle %0d on lane %0d, word %0d", $realtime, cycle, lane, word_earlier[lane]);
          end
          window_tags[lane] = 1'b1;
        end

        // Follow the reads issued
        issued_earlier[lane] = issued_previous[lane];
        word_earlier[lane] = word_previous[lane];
        fresh_earlier[lane] = fresh_previous[lane];
        issued_previous[lane] = read_enable[lane];
        if (read_enable[lane]) begin
          word_previous[lane] = word_at_address[lane][read_address[lane]];
          fresh_previous[lane] = written[lane][read_address[lane]];
          read_pointer_model[lane] = (count_at_address[lane][read_address[lane]] + 1) % 512;

          // Show the readers moving back 128 words and forward, and how far the first move back
          // reaches. A restart moves back by at most the window.
          if (!reload_pending[lane] && last_issued_word[lane] >= 0) begin
            if (word_previous[lane] < last_issued_word[lane] - 100) begin
              if (back_reach[lane] < 0) begin
                back_reach[lane] = word_previous[lane];
              end
              $display("%t  lane %0d reader moves back from word %0d to word %0d", $realtime, lane, last_issued_word[lane],
                       word_previous[lane]);
            end else if (word_previous[lane] > last_issued_word[lane] + 64) begin
              $display("%t  lane %0d reader moves forward from word %0d to word %0d", $realtime, lane, last_issued_word[lane],
                       word_previous[lane]);
            end
          end
          last_issued_word[lane] = word_previous[lane];
          if (checked && !written[lane][read_address[lane]]) begin
            stale_reads++;
            fail($sformatf("lane %0d reads address %0d, not written since the lane's reset", lane, read_address[lane]));
          end
          if (reload_pending[lane]) begin
            reload_pending[lane] = 1'b0;
            reload_word[lane] = word_previous[lane];
            $display("%t  lane %0d reader reloads at word %0d", $realtime, lane, reload_word[lane]);
          end
        end
        if (lane_reset[lane]) begin
          reload_pending[lane] = 1'b1;
          last_issued_word[lane] = -1;
        end

        if (prbs_error_event[lane] && aligned) begin
          prbs_error_aligned_count[lane]++;
        end
      end

      // Close the window, or complete it with the fourth lane
      if (aligned) begin
        window_start = -1;
        window_tags = 4'd0;
        window_complete = 1'b0;
        missed_window_start = -1;
      end else if (|lane_reset) begin
        window_complete = 1'b0;
        missed_window_start = -1;
      end
      if (window_start >= 0 && window_tags == 4'b1111) begin
        restarts_since_reset++;
        restart_count++;

        // Note a restart in the window's last accepted cycle, which wins over a rewind
        if (cycle == window_start + window_last) begin
          last_cycle_restarts++;
          for (int lane = 0; lane < 4; lane++) begin
            last_cycle_pointers[lane] = read_pointer_model[lane];
          end
          $display("%t  fourth tag read in the window's last accepted cycle, %0d after the first, read pointers %0d %0d %0d %0d, %0d windows closed since the core reset",
                   $realtime, window_last, last_cycle_pointers[0], last_cycle_pointers[1], last_cycle_pointers[2],
                   last_cycle_pointers[3], closes_since_reset);
        end
        window_complete = 1'b1;
        window_start = -1;
        window_tags = 4'd0;
        restart_back = readers_back;
        if (readers_back) begin
          return_due = cycle + 4;
        end
        if (readers_back) begin
          $display("%t  fourth tag read at cycle %0d, with the readers moved back", $realtime, cycle);
        end else begin
          $display("%t  fourth tag read at cycle %0d", $realtime, cycle);
        end
      end else if (window_start >= 0 && cycle == window_start + window_last) begin
        windows_closed++;
        closes_since_reset++;
        rewind_rule = closes_since_reset == 1 && restarts_since_reset == 0 && !readers_back;
        reason = "";
        if (missed_window_start < 0) begin
          missed_window_start = window_start;
          missed_window_tags = window_tags;
          missed_lane_gap = '{-1, -1, -1, -1};
        end

        // Rewind only with every reader ready, by its read pointer as the bench counts the words
        // read, or by a tag
        for (int lane = 0; lane < 4; lane++) begin
          close_pointer[lane] = read_pointer_model[lane];
          close_write_pointer[lane] = synchronized_pointer(lane);
          if (closes_since_reset == 1) begin
            first_close_pointer[lane] = close_pointer[lane];
            first_close_write_pointer[lane] = close_write_pointer[lane];
            first_close_tags[lane] = tag_read[lane];
          end
          if (lane_reset[lane] || reload_pending[lane]) begin
            rewind_rule = 1'b0;
            reason = {reason, $sformatf(", lane %0d not live", lane)};
          end else begin
            if (reader_pointer(lane) != close_pointer[lane]) begin
              fail($sformatf("lane %0d read pointer %0d at the window's close, the words read give %0d", lane,
                             reader_pointer(lane), close_pointer[lane]));
            end
            if (lane_tagged[lane] !== tag_read[lane]) begin
              fail($sformatf("lane %0d lane_tagged %b at the window's close, the tags read give %b", lane,
                             lane_tagged[lane], tag_read[lane]));
            end

            // A lane that tagged since its reset has written every word of its buffer since then
            if (close_pointer[lane] < REWIND_WORDS && !tag_read[lane]) begin
              rewind_rule = 1'b0;
              reason = {reason, $sformatf(", lane %0d read pointer below %0d and no tag", lane, REWIND_WORDS)};
            end
          end
        end
        if (closes_since_reset > 1 || restarts_since_reset > 0) begin
          reason = {reason, ", not the first window after the core reset"};
        end
        if (readers_back) begin
          reason = {"readers go forward", reason};
        end else if (rewind_rule) begin
          reason = {"readers go back", reason};
        end else begin
          reason = {"no rewind", reason};
        end
        $display("%t  acceptance window closes at cycle %0d with tags from lanes %b, read pointers %0d %0d %0d %0d, synchronized write pointers %0d %0d %0d %0d, %s",
                 $realtime, cycle, window_tags, close_pointer[0], close_pointer[1], close_pointer[2], close_pointer[3],
                 close_write_pointer[0], close_write_pointer[1], close_write_pointer[2], close_write_pointer[3], reason);
        if (readers_back) begin
          return_due = cycle + 4;
        end else if (rewind_rule) begin
          rewind_due = cycle + 4;
        end
        window_start = -1;
        window_tags = 4'd0;
      end
      if (readers_back && |lane_reset && return_due < 0) begin
        return_due = cycle + 4;
      end

      // Tags read since each lane's reset, as the readers will see them in the next cycle
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_reset[lane]) begin
          tag_read[lane] = 1'b0;
        end else if (tag_read_now[lane]) begin
          tag_read[lane] = 1'b1;
        end
      end

      // Every reader moves 128 words back or forward at once, seen in its occupancy
      all_up = 1'b1;
      all_down = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        if (int'(occupancy[lane]) < occupancy_previous[lane] + 100) begin
          all_up = 1'b0;
        end
        if (int'(occupancy[lane]) >= 100) begin
          all_down = 1'b0;
        end
      end
      if (!readers_back && all_up) begin
        readers_back = 1'b1;
        rewind_count++;
        $display("%t  readers move back, occupancy %0d %0d %0d %0d", $realtime, occupancy[0], occupancy[1], occupancy[2], occupancy[3]);
        if (rewind_due < 0) begin
          fail("readers moved back without a first window closing after the core reset");
        end
        rewind_due = -1;
      end else if (readers_back && all_down) begin
        readers_back = 1'b0;
        return_count++;
        $display("%t  readers move forward, occupancy %0d %0d %0d %0d", $realtime, occupancy[0], occupancy[1], occupancy[2], occupancy[3]);
        if (return_due < 0) begin
          fail("readers moved forward without a restart, a closing window or a lane reset");
        end
        return_due = -1;
      end
      if (rewind_due >= 0 && cycle > rewind_due) begin
        fail($sformatf("readers did not move back after the first window closed at cycle %0d", rewind_due - 4));
        rewind_due = -1;
      end
      if (return_due >= 0 && cycle > return_due) begin
        fail($sformatf("readers did not move forward by cycle %0d", return_due));
        return_due = -1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        occupancy_previous[lane] = int'(occupancy[lane]);
      end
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
    int late_lane;
    int missing_count;
    string missing_lanes;
    while (!aligned && cycle < longint'(limit_index)) begin
      @(negedge core_clk);
    end
    if (aligned) begin
      return;
    end

    // Name the lane that the first window closed without, read late or not at all. A rewind reads
    // the other lanes' markers again, so the latest tag reads alone do not show it.
    spread = tag_spread(last_lane);
    missing_lane = -1;
    missing_count = 0;
    missing_lanes = "";
    late_lane = -1;
    if (missed_window_start >= 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!missed_window_tags[lane] && missed_lane_gap[lane] < 0) begin
          missing_lane = lane;
          missing_count++;
          missing_lanes = missing_count == 1 ? $sformatf("%0d", lane) : $sformatf("%s, %0d", missing_lanes, lane);
        end else if (!missed_window_tags[lane] && (late_lane < 0 || missed_lane_gap[lane] > missed_lane_gap[late_lane])) begin
          late_lane = lane;
        end
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (last_tag_cycle[lane] == 0) begin
          missing_lane = lane;
        end
      end
    end
    if (missing_lane >= 0 && missed_window_start >= 0) begin
      if (missing_count > 1) begin
        missing_lanes = {"markers of lanes ", missing_lanes};
      end else begin
        missing_lanes = {"marker of lane ", missing_lanes};
      end
      fail($sformatf("no alignment by cycle %0d, window of %0d cycles closed without the %s", limit_index, window_last,
                     missing_lanes));
    end else if (missing_lane >= 0) begin
      fail($sformatf("no alignment by cycle %0d, no marker read on lane %0d", limit_index, missing_lane));
    end else if (late_lane >= 0) begin
      fail($sformatf("no alignment by cycle %0d, window of %0d cycles closed before the marker of lane %0d, read %0d cycles after the first",
                     limit_index, window_last, late_lane, missed_lane_gap[late_lane]));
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
      monitor_acquisition();
      monitor_control();
      monitor_lane(0);
      monitor_lane(1);
      monitor_lane(2);
      monitor_lane(3);
    join_none
    #(97.3 * time_scale);

    lane_rst_pin_n = 4'b1111;
    if (!release_together) begin
      #(11.1 * time_scale);
    end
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
    $display("acquisition: %0d windows closed without a restart, readers moved back %0d and forward %0d times, %0d stale reads, %0d false tags",
             windows_closed, rewind_count, return_count, stale_reads, false_tags);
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

  // Wait for a lane's write pointer, read just after its clock edge
  task automatic wait_write_pointer(input int lane, input int value);
    logic [8:0] pointer;
    do begin
      @(posedge lane_clk[lane]);
      #(1.0 * time_scale);
      pointer = 9'd0;
      for (int bit_index = 8; bit_index >= 0; bit_index--) begin
        pointer[bit_index] = ^(write_pointer_gray[lane] >> bit_index);
      end
    end while (pointer != 9'(value));
  endtask

  // Lane 2 reset alone at write pointer 200 while aligned
  task automatic test_lane_reset();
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
    wait_write_pointer(2, 200);
    #(3.7 * time_scale);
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
    #(40 * period_ns + 1.3 * time_scale);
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
    #(3.1 * time_scale);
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

  // Check that every word written with its PRBS error flag gives exactly one event, read aligned
  task automatic expect_error_events(input int lane, input int first_index, input int last_index);
    int flagged;
    flagged = 0;
    foreach (flagged_words[lane][position]) begin
      if (flagged_words[lane][position] >= first_index && flagged_words[lane][position] <= last_index) begin
        flagged++;
      end
    end
    if (flagged == 0) begin
      fail($sformatf("lane %0d wrote no word with its PRBS error flag in words %0d to %0d", lane, first_index, last_index));
    end
    $display("lane %0d: %0d flagged words in words %0d to %0d, %0d PRBS error events, %0d while aligned, %0d flagged words read after its tag before the restart",
             lane, flagged, first_index, last_index, prbs_error_count[lane], prbs_error_aligned_count[lane], follow_flag_reads[lane]);
  endtask

  // Bit errors in the words that the earlier lanes read after their markers, before the restart
  task automatic test_lp7_follow_error();
    int error_words [3][3];
    int lanes [3];
    delay_bits = '{23, 0, 649, 175};
    phase_words = '{0.45, 0.02, 0.0, 0.7};
    wander_words = '{0.6, -0.4, -1.0, 0.8};
    wander_period = '{9000, 7000, 8000, 11000};
    wander_start = SECOND_MARKER + 70;
    latest_lane = 2;
    tx_marker_position = 5;
    next_alignment = SECOND_MARKER;

    // Lane 1 reads its marker first and lane 2 last, 65 cycles later
    lanes = '{1, 0, 3};
    error_words = '{'{12, 31, 50}, '{20, 40, 52}, '{8, 25, 40}};
    for (int entry = 0; entry < 3; entry++) begin
      for (int word = 0; word < 3; word++) begin
        bit_errors[4 * (SECOND_MARKER + error_words[entry][word]) + lanes[entry]] = (entry + 3 * word) % 10;
      end
    end
    $display("bit errors on lanes 1, 0 and 3 in words %0d to %0d after marker %0d", 8, 52, SECOND_MARKER);
    start_up();
    wait_aligned(SECOND_MARKER + 200);
    while (sample_index < SECOND_MARKER + 400) begin
      wait_cycles(1);
    end

    // Each flagged word once, when read aligned
    for (int entry = 0; entry < 3; entry++) begin
      expect_error_events(lanes[entry], SECOND_MARKER + 1, SECOND_MARKER + 60);
      if (follow_flag_reads[lanes[entry]] != flagged_words[lanes[entry]].size()) begin
        fail($sformatf("lane %0d read %0d of its %0d flagged words after its tag before the restart",
                       lanes[entry], follow_flag_reads[lanes[entry]], flagged_words[lanes[entry]].size()));
      end
      if (prbs_error_count[lanes[entry]] != flagged_words[lanes[entry]].size()) begin
        fail($sformatf("lane %0d gave %0d PRBS error events for %0d flagged words",
                       lanes[entry], prbs_error_count[lanes[entry]], flagged_words[lanes[entry]].size()));
      end
      if (prbs_error_aligned_count[lanes[entry]] != prbs_error_count[lanes[entry]]) begin
        fail($sformatf("lane %0d gave %0d PRBS error events before alignment",
                       lanes[entry], prbs_error_count[lanes[entry]] - prbs_error_aligned_count[lanes[entry]]));
      end
    end
    if (prbs_error_count[2] != 0 || flagged_words[2].size() != 0) begin
      fail("PRBS error flag on lane 2");
    end
    expect_counts("overflow", overflow_count, '{0, 0, 0, 0});
    expect_counts("underflow", underflow_count, '{0, 0, 0, 0});
    if (misalign_count != 0) begin
      fail("misalignment event");
    end
    expect_final(1);
  endtask

  // Core cycle at which each lane wrote its latest tagged word, and the first window's opening
  longint tag_write_cycle [4] = '{0, 0, 0, 0};
  longint first_window_cycle = -1;

  // Reset the core alone once a lane has written a given word
  task automatic core_reset_at(input int lane, input int index, input int length);
    while (last_written[lane] < index) begin
      @(negedge core_clk);
    end
    #(2.3 * time_scale);
    rst_n = 1'b0;
    $display("%t  core reset at cycle %0d, lane %0d has written word %0d", $realtime, cycle, lane, last_written[lane]);
    wait_cycles(length);
    rst_n = 1'b1;
    while (!core_rst_n) begin
      @(negedge core_clk);
    end
    $display("%t  core reset released", $realtime);
    first_window_cycle = -1;
    while (first_window_cycle < 0 && window_start < 0 && !aligned && cycle < longint'(index + 2000)) begin
      @(negedge core_clk);
    end
    first_window_cycle = window_start;
  endtask

  // Name the lanes whose markers the reload after a core reset missed, and how early they were
  // written against the first tag read, and return whether the reload fell inside the span
  function automatic bit reload_in_span(input int marker);
    int missed;
    int read;
    missed = 0;
    read = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (reload_word[lane] > marker) begin
        missed++;
        $display("lane %0d reloads at word %0d, %0d after its marker, written %0d cycles before the first tag read",
                 lane, reload_word[lane], reload_word[lane] - marker, first_window_cycle - tag_write_cycle[lane]);
      end else begin
        read++;
        $display("lane %0d reloads at word %0d, %0d before its marker", lane, reload_word[lane], marker - reload_word[lane]);
      end
    end
    return missed > 0 && read > 0;
  endfunction

  // Lanes spread over 41 words for the reset within the marker span
  task automatic span_lanes();
    delay_bits = '{0, 118, 251, 396};
    phase_words = '{0.1, 0.55, 0.3, 0.8};
    wander_words = '{0.3, -0.3, 0.4, -0.4};
    wander_period = '{9000, 7000, 8000, 11000};
    wander_start = SECOND_MARKER + 40;
    tx_marker_position = 3;
  endtask

  // Core reset whose reload falls within the third marker's span, so that the readers go back
  task automatic test_lp11_core_reset_span();
    int span_offset;
    if (!$value$plusargs("span_offset=%d", span_offset)) begin
      span_offset = 20;
    end
    span_lanes();
    next_alignment = SECOND_MARKER;
    start_up();
    wait_aligned(SECOND_MARKER + 200);

    // Reset once lane 0 has written the given word after its marker
    next_alignment = THIRD_MARKER;
    core_reset_at(0, THIRD_MARKER + span_offset, 4);
    wait_aligned(THIRD_MARKER + 600);
    if (!reload_in_span(THIRD_MARKER)) begin
      fail($sformatf("the reload after the core reset fell outside the span of marker %0d", THIRD_MARKER));
    end
    while (sample_index < THIRD_MARKER + 700) begin
      wait_cycles(1);
    end
    expect_counts("overflow", overflow_count, '{0, 0, 0, 0});
    expect_counts("underflow", underflow_count, '{0, 0, 0, 0});
    expect_counts("PRBS error", prbs_error_count, '{0, 0, 0, 0});
    if (misalign_count != 0) begin
      fail("misalignment event");
    end
    if (rewind_count != 1 || return_count != 1) begin
      fail($sformatf("readers moved back %0d and forward %0d times, expected once each", rewind_count, return_count));
    end
    expect_final(2);
  endtask

  // Bit errors after a marker in a window that closes without a restart are never flagged
  task automatic test_sp4_window_error();
    int         window_flagged;
    int         shown_flagged;
    delay_bits = '{0, 37, 649, 412};
    phase_words = '{0.3, 0.6, 0.25, 0.1};
    wander_words = '{0.3, -0.3, -0.5, 0.2};
    wander_period = '{9000, 7000, 8000, 11000};
    wander_start = SECOND_MARKER + 70;
    tx_marker_position = 5;
    next_alignment = SECOND_MARKER;

    // Errors on lane 0 before its third marker, within the window after it, and once aligned
    bit_errors[4 * (THIRD_MARKER - 40) + 0] = 2;
    bit_errors[4 * (THIRD_MARKER + 10) + 0] = 4;
    bit_errors[4 * (THIRD_MARKER + 30) + 0] = 6;
    bit_errors[4 * (THIRD_MARKER + 50) + 0] = 8;
    bit_errors[4 * (FOURTH_MARKER + 300) + 0] = 1;
    start_up();
    wait_aligned(SECOND_MARKER + 200);
    wait_cycles(300);

    // Reset lane 2 alone, so that the window of the third marker closes without it
    wait_write_pointer(2, 200);
    #(3.7 * time_scale);
    lane_rst_pin_n[2] = 1'b0;
    next_alignment = FOURTH_MARKER;
    $display("%t  lane 2 reset at write pointer 200", $realtime);
    #(40 * period_ns + 1.3 * time_scale);
    lane_rst_pin_n[2] = 1'b1;
    $display("%t  lane 2 reset released", $realtime);
    wait_aligned(FOURTH_MARKER + 200);
    while (sample_index < FOURTH_MARKER + 400) begin
      wait_cycles(1);
    end

    // Only the words outside the window are flagged, each once
    window_flagged = 0;
    shown_flagged = 0;
    foreach (flagged_words[0][position]) begin
      if (flagged_words[0][position] > THIRD_MARKER && flagged_words[0][position] <= THIRD_MARKER + 70) begin
        window_flagged++;
      end else begin
        shown_flagged++;
      end
    end
    $display("lane 0: %0d flagged words after marker %0d within the window, %0d outside it, %0d PRBS error events, %0d flagged words read after its tag",
             window_flagged, THIRD_MARKER, shown_flagged, prbs_error_count[0], follow_flag_reads[0]);
    if (window_flagged == 0 || follow_flag_reads[0] < window_flagged) begin
      fail("the flagged words after the marker were not read within the window");
    end
    if (windows_closed != 1) begin
      fail($sformatf("%0d windows closed without a restart, expected 1", windows_closed));
    end
    if (prbs_error_count[0] != shown_flagged) begin
      fail($sformatf("lane 0 gave %0d PRBS error events for %0d flagged words outside the window",
                     prbs_error_count[0], shown_flagged));
    end
    expect_counts("overflow", overflow_count, '{0, 0, 0, 0});
    expect_counts("underflow", underflow_count, '{0, 0, 0, 0});
    if (prbs_error_count[1] + prbs_error_count[2] + prbs_error_count[3] != 0) begin
      fail("PRBS error flag on a lane without errors");
    end
    if (misalign_count != 0) begin
      fail("misalignment event");
    end
    if (rewind_count != 0) begin
      fail("readers moved back after a window that followed a restart");
    end
    expect_final(2);
  endtask

  // Whether every reader allowed a rewind at the first window's close after the core reset, by
  // its read pointer or by a tag read in that window
  function automatic bit first_close_ready();
    for (int lane = 0; lane < 4; lane++) begin
      if (first_close_pointer[lane] < REWIND_WORDS && !first_close_tags[lane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Check the end of a run that aligns at the expected marker after resets
  task automatic expect_clean(input int rewinds, input int alignments);
    expect_counts("overflow", overflow_count, '{0, 0, 0, 0});
    expect_counts("underflow", underflow_count, '{0, 0, 0, 0});
    expect_counts("PRBS error", prbs_error_count, '{0, 0, 0, 0});
    if (misalign_count != 0) begin
      fail($sformatf("%0d misalignment events", misalign_count));
    end
    if (rewind_count != rewinds || return_count != rewinds) begin
      fail($sformatf("readers moved back %0d and forward %0d times, expected %0d each", rewind_count, return_count, rewinds));
    end
    expect_final(alignments);
  endtask

  // All resets released in the same instant, with lane 3's second marker left out
  task automatic test_power_up();
    span_lanes();
    release_together = 1'b1;
    suppress_lane = 3;
    suppress_index = SECOND_MARKER;
    next_alignment = FOURTH_MARKER;
    start_up();
    wait_aligned(FOURTH_MARKER + 600);
    while (sample_index < FOURTH_MARKER + 400) begin
      wait_cycles(1);
    end
    if (windows_closed != 3) begin
      fail($sformatf("%0d windows closed without a restart, expected 3", windows_closed));
    end
    expect_clean(1, 1);
  endtask

  // Core reset 50 cycles after lane 2's release, shortly before the third marker
  task automatic test_sp2_lane_release();
    logic [8:0] pointer;
    int         release_before;
    int         reset_length;
    int         expected_rewinds;
    int         case_pointer;
    if (!$value$plusargs("release_before=%d", release_before)) begin
      release_before = 40;
    end
    if (!$value$plusargs("core_reset_cycles=%d", reset_length)) begin
      reset_length = 4;
    end
    span_lanes();
    next_alignment = SECOND_MARKER;
    start_up();
    wait_aligned(SECOND_MARKER + 200);
    wait_cycles(300);

    // Lane 2 held in reset until lane 0 has written the given word before its marker
    #(2.9 * time_scale);
    lane_rst_pin_n[2] = 1'b0;
    next_alignment = FOURTH_MARKER;
    $display("%t  lane 2 reset", $realtime);
    while (last_written[0] < THIRD_MARKER - release_before) begin
      @(negedge core_clk);
    end
    #(1.3 * time_scale);
    lane_rst_pin_n[2] = 1'b1;
    $display("%t  lane 2 reset released at cycle %0d, lane 0 has written word %0d", $realtime, cycle, last_written[0]);
    wait_cycles(50);
    core_reset_at(0, 0, reset_length);
    wait_aligned(FOURTH_MARKER + 600);
    while (sample_index < FOURTH_MARKER + 400) begin
      wait_cycles(1);
    end
    expected_rewinds = first_close_ready() ? 1 : 0;
    $display("lane 2 at the first window's close: read pointer %0d, synchronized write pointer %0d, %0d rewind expected",
             first_close_pointer[2], first_close_write_pointer[2], expected_rewinds);

    // Hold a run at the edge to the read pointer that its case names
    if ($value$plusargs("lane2_read_pointer=%d", case_pointer) && first_close_pointer[2] != case_pointer) begin
      fail($sformatf("lane 2 read pointer %0d at the first window's close, the case needs %0d", first_close_pointer[2],
                     case_pointer));
    end
    expect_clean(expected_rewinds, 2);
  endtask

  // Core reset 50 cycles after lane 2's release, with lane 2's marker from before its reset left
  // at address 255 and lanes 0, 1 and 3 within ten words of each other. Released 46 words before
  // lane 0's third marker, lane 2's synchronized write pointer is 128 when the first window closes
  // and its read pointer two words less, so the readers must not move back. A guard on the write
  // pointer would move them back to lane 2's stale marker.
  task automatic test_sp2_stale_tag();
    int release_before;
    if (!$value$plusargs("release_before=%d", release_before)) begin
      release_before = 46;
    end
    delay_bits = '{0, 60, 630, 100};
    phase_words = '{0.1, 0.55, 0.3, 0.8};
    wander_words = '{0.3, -0.3, 0.4, -0.4};
    wander_period = '{9000, 7000, 8000, 11000};
    wander_start = SECOND_MARKER + 40;
    tx_marker_position = 3;
    next_alignment = SECOND_MARKER;
    start_up();
    wait_aligned(SECOND_MARKER + 200);

    // Reset lane 2 100 words after its marker, so that the marker stays in its buffer
    while (last_written[2] < SECOND_MARKER + 100) begin
      @(negedge core_clk);
    end
    #(2.9 * time_scale);
    lane_rst_pin_n[2] = 1'b0;
    next_alignment = FOURTH_MARKER;
    $display("%t  lane 2 reset after writing word %0d", $realtime, last_written[2]);
    while (last_written[0] < THIRD_MARKER - release_before) begin
      @(negedge core_clk);
    end
    #(1.3 * time_scale);
    lane_rst_pin_n[2] = 1'b1;
    $display("%t  lane 2 reset released at cycle %0d, lane 0 has written word %0d", $realtime, cycle, last_written[0]);
    wait_cycles(50);
    core_reset_at(0, 0, 3);
    wait_aligned(FOURTH_MARKER + 600);
    while (sample_index < FOURTH_MARKER + 400) begin
      wait_cycles(1);
    end
    $display("lane 2 at the first window's close: read pointer %0d, synchronized write pointer %0d",
             first_close_pointer[2], first_close_write_pointer[2]);
    if (first_close_write_pointer[2] < REWIND_WORDS || first_close_pointer[2] >= REWIND_WORDS) begin
      fail($sformatf("lane 2's pointers at the first window's close do not straddle %0d", REWIND_WORDS));
    end
    expect_clean(0, 2);
  endtask

  // Check that the run reached the read pointers that its case names at the first window's close
  // after the core reset. A low bound above the high one wraps through 511.
  task automatic expect_close_pointers(input int low, input int high);
    bit inside_range;
    $display("read pointers at the first window's close %0d %0d %0d %0d, tags read %0d %0d %0d %0d, case %0d to %0d",
             first_close_pointer[0], first_close_pointer[1], first_close_pointer[2], first_close_pointer[3],
             first_close_tags[0], first_close_tags[1], first_close_tags[2], first_close_tags[3], low, high);
    for (int lane = 0; lane < 4; lane++) begin
      if (low <= high) begin
        inside_range = first_close_pointer[lane] >= low && first_close_pointer[lane] <= high;
      end else begin
        inside_range = first_close_pointer[lane] >= low || first_close_pointer[lane] <= high;
      end
      if (!inside_range) begin
        fail($sformatf("lane %0d read pointer %0d at the first window's close, outside the case's %0d to %0d",
                       lane, first_close_pointer[lane], low, high));
      end
    end
  endtask

  // Core reset within the second marker's span before the first alignment, with every lane's
  // stream delayed by the same number of words, so that the read pointers at the first window's
  // close lie near 128 or the 512 wrap. The readers move back only if every lane whose marker was
  // missed has its read pointer at 128 or above, and otherwise align one sequence later, as
  // without the fix. The lanes read in the window are ready by their tags.
  task automatic test_lp11_pointer_edge();
    int span_offset;
    int delay_words;
    int expect_rewind;
    int low;
    int high;
    if (!$value$plusargs("delay_words=%d", delay_words) || !$value$plusargs("expect_rewind=%d", expect_rewind)
        || !$value$plusargs("close_low=%d", low) || !$value$plusargs("close_high=%d", high)) begin
      fail("lp11_pointer_edge needs +delay_words, +expect_rewind, +close_low and +close_high");
      finish_run();
    end
    if (!$value$plusargs("span_offset=%d", span_offset)) begin
      span_offset = 20;
    end

    // Lane 3's pointer trails the others' by one. With its marker first instead of last, lane 3
    // is among the lanes whose markers the reload missed.
    span_lanes();
    if ($test$plusargs("lane3_first")) begin
      delay_bits = '{118, 251, 396, 0};
    end
    for (int lane = 0; lane < 4; lane++) begin
      delay_bits[lane] += 10 * delay_words;
    end
    if (expect_rewind) begin
      $display("every lane delayed by %0d more words, a rewind expected", delay_words);
    end else begin
      $display("every lane delayed by %0d more words, no rewind expected", delay_words);
    end
    next_alignment = expect_rewind ? SECOND_MARKER : THIRD_MARKER;
    start_up();
    core_reset_at(0, SECOND_MARKER + span_offset, 4);
    if (!reload_in_span(SECOND_MARKER)) begin
      fail($sformatf("the reload after the core reset fell outside the span of marker %0d", SECOND_MARKER));
    end
    wait_aligned(next_alignment + delay_words + 600);
    while (sample_index < next_alignment + 400) begin
      wait_cycles(1);
    end
    expect_close_pointers(low, high);
    if (first_close_ready() != expect_rewind) begin
      fail("the read pointers at the first window's close do not give the case's outcome");
    end
    expect_clean(expect_rewind, 1);
  endtask

  // Lane 0's marker more than 55 words ahead of the other three, with a core reset just after it.
  // The readers move back, do not reach lane 0's marker, move forward when the second window
  // closes and align one sequence later.
  task automatic test_lp11_far_marker();
    int gap_bits;
    int marker_lead;
    int marker_gap;
    int first_lane;
    if (!$value$plusargs("gap_bits=%d", gap_bits)) begin
      gap_bits = 625;
    end
    delay_bits = '{0, gap_bits, gap_bits + 10, gap_bits + 20};
    phase_words = '{0.1, 0.55, 0.3, 0.8};
    wander_words = '{0.3, -0.3, 0.4, -0.4};
    wander_period = '{9000, 7000, 8000, 11000};
    wander_start = SECOND_MARKER + 40;
    tx_marker_position = 3;
    next_alignment = THIRD_MARKER;
    start_up();
    core_reset_at(0, SECOND_MARKER + 3, 4);
    if (!reload_in_span(SECOND_MARKER)) begin
      fail($sformatf("the reload after the core reset fell outside the span of marker %0d", SECOND_MARKER));
    end
    marker_lead = int'(first_window_cycle - tag_write_cycle[0]);
    first_lane = window_lane;
    marker_gap = int'(tag_write_cycle[first_lane] - tag_write_cycle[0]);
    wait_aligned(THIRD_MARKER + 600);
    $display("lane 0's marker written %0d cycles before the first tag read and %0d before lane %0d's marker read first, the rewind reaches word %0d on lane 0",
             marker_lead, marker_gap, first_lane, back_reach[0]);
    if (back_reach[0] < 0 || back_reach[0] <= SECOND_MARKER) begin
      fail($sformatf("the rewind reached word %0d on lane 0, not past its marker %0d", back_reach[0], SECOND_MARKER));
    end
    while (sample_index < THIRD_MARKER + 400) begin
      wait_cycles(1);
    end
    if (windows_closed != 2) begin
      fail($sformatf("%0d windows closed without a restart, expected 2", windows_closed));
    end
    expect_clean(1, 1);
  endtask

  // Lane 2 reset while the readers are moved back after a core reset within the second marker's
  // span. The readers move forward at once, and the lanes align once lane 2 has locked again.
  task automatic test_lp11_lane_reset_rewound();
    longint back_cycle;
    span_lanes();
    next_alignment = FOURTH_MARKER;
    start_up();
    core_reset_at(0, SECOND_MARKER + 20, 4);
    while (!readers_back && cycle < longint'(SECOND_MARKER + 1000)) begin
      @(negedge core_clk);
    end
    if (!readers_back) begin
      fail("the readers did not move back");
      finish_run();
    end
    back_cycle = cycle;
    #(2.9 * time_scale);
    lane_rst_pin_n[2] = 1'b0;
    $display("%t  lane 2 reset with the readers moved back", $realtime);
    while (readers_back && cycle < back_cycle + 20) begin
      @(negedge core_clk);
    end
    if (readers_back) begin
      fail("the readers did not move forward after lane 2's reset");
    end
    if (restart_count != 0) begin
      fail("the readers restarted before lane 2's reset");
    end
    $display("%t  readers forward %0d cycles after they moved back", $realtime, cycle - back_cycle);
    #(40 * period_ns + 1.3 * time_scale);
    lane_rst_pin_n[2] = 1'b1;
    $display("%t  lane 2 reset released", $realtime);
    wait_aligned(FOURTH_MARKER + 600);
    while (sample_index < FOURTH_MARKER + 400) begin
      wait_cycles(1);
    end
    if (lane_tags[2].size() != 2 || lane_tags[2][1] != FOURTH_MARKER) begin
      fail("lane 2 did not lock again at the second marker after its reset");
    end
    expect_clean(1, 1);
  endtask

  // Core reset in the first cycle after a restart, at power-up or after a rewind. The readers
  // reload past every marker of that sequence and align at the next one, without moving back.
  task automatic test_core_reset_after_restart();
    int after_restart;
    bit after_rewind;
    int alignments;
    if (!$value$plusargs("after_restart=%d", after_restart)) begin
      after_restart = 1;
    end
    after_rewind = $test$plusargs("after_rewind");
    span_lanes();
    next_alignment = SECOND_MARKER;
    start_up();
    if (after_rewind) begin
      core_reset_at(0, SECOND_MARKER + 20, 4);
    end
    while (restart_count == 0 && cycle < longint'(SECOND_MARKER + 1000)) begin
      @(negedge core_clk);
    end
    wait_cycles(after_restart);
    alignments = alignment_count + 1;
    #(2.3 * time_scale);
    rst_n = 1'b0;
    next_alignment = THIRD_MARKER;
    $display("%t  core reset %0d cycles after the restart, rewind before it %0d", $realtime, after_restart, after_rewind);
    wait_cycles(4);
    rst_n = 1'b1;
    wait_aligned(THIRD_MARKER + 600);
    while (sample_index < THIRD_MARKER + 400) begin
      wait_cycles(1);
    end
    if (windows_closed != (after_rewind ? 1 : 0)) begin
      fail($sformatf("%0d windows closed without a restart", windows_closed));
    end
    expect_clean(after_rewind ? 1 : 0, alignments);
  endtask

  // The fourth tag read in the window's last accepted cycle of the first window after power-up,
  // with every read pointer at 128 or above, so that the restart must win over the rewind.
  // BENCH ONLY: the bench reaches a spread of 70 cycles only with lane 2 behind lane 1 by more
  // than the specification's 64 words and 9 bits of skew.
  task automatic test_window_last_cycle();
    int lane2_bits;
    if (!$value$plusargs("bench_only_lane2_bits=%d", lane2_bits)) begin
      lane2_bits = 699;
    end
    delay_bits = '{23, 0, lane2_bits, 175};
    phase_words = '{0.45, 0.02, 0.0, 0.7};
    wander_words = '{0.6, -0.4, -1.0, 0.8};
    wander_period = '{9000, 7000, 8000, 11000};
    wander_start = SECOND_MARKER + 70;
    latest_lane = 2;
    tx_marker_position = 5;
    next_alignment = SECOND_MARKER;
    $display("BENCH ONLY: lane 2 %0d bits behind lane 1, beyond the specification's 649 bits of skew", lane2_bits);
    start_up();
    wait_aligned(SECOND_MARKER + 200);
    while (sample_index < SECOND_MARKER + 400) begin
      wait_cycles(1);
    end
    if (last_cycle_restarts != 1) begin
      fail($sformatf("lane 2's tag read %0d cycles after the first, not in the window's last accepted cycle", window_gap));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (last_cycle_pointers[lane] < REWIND_WORDS) begin
        fail($sformatf("lane %0d read pointer %0d at the restart, which alone forbids a rewind", lane, last_cycle_pointers[lane]));
      end
    end
    expect_clean(0, 1);
  endtask

  // PRBS errors around the markers with a rewind after a core reset within the third marker's
  // span. Lanes 0 to 2 reload after their markers and lane 3 before its own. Each bit error
  // flags two or three words, and each of those words must give the same number of events.
  task automatic test_lp11_rewind_error();
    int error_lane [8];
    int error_word [8];
    int expected [8];
    int shown;
    int events;
    error_lane = '{3, 3, 0, 0, 0, 0, 1, 2};
    error_word = '{-8, 20, 12, 30, 80, 150, 5, 300};
    expected = '{2, 0, 1, 2, 1, 1, 1, 1};
    span_lanes();
    for (int entry = 0; entry < 8; entry++) begin
      bit_errors[4 * (THIRD_MARKER + error_word[entry]) + error_lane[entry]] = entry % 10;
    end
    next_alignment = SECOND_MARKER;
    start_up();
    wait_aligned(SECOND_MARKER + 200);
    next_alignment = THIRD_MARKER;
    core_reset_at(0, THIRD_MARKER + 20, 4);
    wait_aligned(THIRD_MARKER + 600);
    while (sample_index < THIRD_MARKER + 400) begin
      wait_cycles(1);
    end

    // Times each bit error was shown, from the events of the words it flagged
    for (int entry = 0; entry < 8; entry++) begin
      shown = -1;
      foreach (flagged_words[error_lane[entry]][position]) begin
        if (flagged_words[error_lane[entry]][position] >= THIRD_MARKER + error_word[entry]
            && flagged_words[error_lane[entry]][position] <= THIRD_MARKER + error_word[entry] + 2) begin
          events = 0;
          if (error_events[error_lane[entry]].exists(flagged_words[error_lane[entry]][position])) begin
            events = error_events[error_lane[entry]][flagged_words[error_lane[entry]][position]];
          end
          if (shown >= 0 && events != shown) begin
            fail($sformatf("lane %0d: the words flagged by the error in word %0d after the marker gave different counts",
                           error_lane[entry], error_word[entry]));
          end
          shown = events;
        end
      end
      $display("lane %0d error in word %0d after the marker (reload at %0d after it): shown %0d times, %0d expected",
               error_lane[entry], error_word[entry], reload_word[error_lane[entry]] - THIRD_MARKER, shown, expected[entry]);
      if (shown != expected[entry]) begin
        fail($sformatf("lane %0d error in word %0d after the marker shown %0d times, expected %0d", error_lane[entry],
                       error_word[entry], shown, expected[entry]));
      end
    end
    expect_counts("overflow", overflow_count, '{0, 0, 0, 0});
    expect_counts("underflow", underflow_count, '{0, 0, 0, 0});
    if (misalign_count != 0) begin
      fail($sformatf("%0d misalignment events", misalign_count));
    end
    if (rewind_count != 1 || return_count != 1) begin
      fail($sformatf("readers moved back %0d and forward %0d times, expected once each", rewind_count, return_count));
    end
    expect_final(2);
  endtask

  // Occupancy range of every lane over the cycles of a check
  int range_high [4];
  int range_low [4];

  task automatic clear_range();
    range_high = '{0, 0, 0, 0};
    range_low = '{255, 255, 255, 255};
  endtask

  task automatic note_range();
    for (int lane = 0; lane < 4; lane++) begin
      if (int'(occupancy[lane]) > range_high[lane]) begin
        range_high[lane] = int'(occupancy[lane]);
      end
      if (int'(occupancy[lane]) < range_low[lane]) begin
        range_low[lane] = int'(occupancy[lane]);
      end
    end
  endtask

  // Reset a lane other than the latest so that deskew sees the reset in the cycle in which the
  // latest lane's tag completes the four and the readers would restart. +reset_shift moves the
  // reset by whole cycles and +reset_lane picks the lane.
  task automatic test_restart_drop();
    int         shift;
    int         reset_lane;
    int         late_lane;
    int         tagged_lanes;
    int         known_index;
    int         known_address;
    int         marker_address;
    int         trigger_address;
    int         hold_cycles;
    longint     trigger_cycle;
    longint     pin_cycle;
    longint     tag_cycle;
    longint     reset_seen;
    logic [3:0] restart_terms;
    bit         reset_at_tag;
    if (!$value$plusargs("reset_shift=%d", shift)) begin
      shift = 0;
    end
    if (!$value$plusargs("reset_lane=%d", reset_lane)) begin
      reset_lane = 1;
    end
    hold_cycles = 400;

    // Hold the realignment to this test's own alignment latency, half a cycle up, unless the run
    // sets a limit. These phases align at 8.91 cycles with the reset a cycle early or late, and a
    // reader left a word behind adds a whole cycle.
    if (!$test$plusargs("latency_limit=")) begin
      latency_limit = 9.4;
    end
    span_lanes();
    next_alignment = FOURTH_MARKER;
    $display("lane %0d reset %0d cycles from the cycle of the fourth tag read, held for %0d cycles", reset_lane, shift,
             hold_cycles);
    start_up();

    // The lane still without a tag once three have tagged is the latest
    tagged_lanes = 0;
    while (tagged_lanes < 3 && cycle < longint'(SECOND_MARKER + 200)) begin
      wait_cycles(1);
      tagged_lanes = 0;
      for (int lane = 0; lane < 4; lane++) begin
        tagged_lanes += lane_tags[lane].size() > 0 ? 1 : 0;
      end
    end
    late_lane = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_tags[lane].size() == 0) begin
        late_lane = lane;
      end
    end
    if (tagged_lanes != 3 || late_lane < 0 || late_lane == reset_lane) begin
      fail($sformatf("%0d lanes tagged before the latest, latest lane %0d, lane %0d to reset", tagged_lanes, late_lane,
                     reset_lane));
      finish_run();
    end

    // Marker address of the latest lane, counted on from the word it wrote last
    known_index = last_written[late_lane];
    known_address = -1;
    for (int address = 0; address < 256; address++) begin
      if (written[late_lane][address] && word_at_address[late_lane][address] == known_index) begin
        known_address = address;
      end
    end
    marker_address = ((known_address + SECOND_MARKER - known_index) % 256 + 256) % 256;
    trigger_address = ((marker_address + (shift < 0 ? shift : 0)) % 256 + 256) % 256;
    $display("%t  lane %0d is the latest, its marker word %0d goes to address %0d, lane %0d has written word %0d",
             $realtime, late_lane, SECOND_MARKER, marker_address, late_lane, known_index);

    // Reset when the latest lane's reader issues the read of its marker, whose tag it reads two
    // cycles later, so that the reset passes the two synchronizer flops in the same two cycles
    trigger_cycle = cycle + 200;
    while (!(read_enable[late_lane] && int'(read_address[late_lane]) == trigger_address) && cycle < trigger_cycle) begin
      @(negedge core_clk);
    end
    if (cycle >= trigger_cycle) begin
      fail($sformatf("lane %0d reader did not read address %0d", late_lane, trigger_address));
      finish_run();
    end
    if (shift > 0) begin
      wait_cycles(shift);
    end
    #(2.9 * time_scale);
    lane_rst_pin_n[reset_lane] = 1'b0;
    pin_cycle = cycle;
    $display("%t  lane %0d reset in cycle %0d, lane %0d reader has issued address %0d", $realtime, reset_lane, pin_cycle,
             late_lane, trigger_address);

    // Find the cycle of the latest tag read and the cycle in which deskew sees the reset
    tag_cycle = -1;
    reset_seen = -1;
    reset_at_tag = 1'b0;
    restart_terms = 4'd0;
    while ((tag_cycle < 0 || reset_seen < 0) && cycle < pin_cycle + 10) begin
      @(negedge core_clk);
      if (reset_seen < 0 && lane_reset[reset_lane]) begin
        reset_seen = cycle;
      end
      if (tag_cycle < 0 && u_deskew.tag[late_lane]) begin
        tag_cycle = cycle;
        reset_at_tag = lane_reset[reset_lane];
        restart_terms = u_deskew.marked | u_deskew.tag;
      end
    end
    wait_cycles(1);
    $display("%t  lane %0d tag read in cycle %0d, lane_reset[%0d] high from cycle %0d, marked or tag %b in that cycle",
             $realtime, late_lane, tag_cycle, reset_lane, reset_seen, restart_terms);
    if (tag_cycle < 0 || reset_seen < 0) begin
      fail("no tag read on the latest lane or no lane reset seen within ten cycles of the reset");
      finish_run();
    end
    if (last_tag_cycle[late_lane] != tag_cycle) begin
      fail($sformatf("the bench saw lane %0d's tag in cycle %0d, deskew in cycle %0d", late_lane, last_tag_cycle[late_lane],
                     tag_cycle));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != late_lane && (last_tag_cycle[lane] == 0 || last_tag_cycle[lane] >= tag_cycle
          || tag_cycle - last_tag_cycle[lane] > longint'(window_last))) begin
        fail($sformatf("lane %0d tag read in cycle %0d, not within the window before the latest in cycle %0d", lane,
                       last_tag_cycle[lane], tag_cycle));
      end
    end
    if (reset_seen - tag_cycle != longint'(shift)) begin
      fail($sformatf("lane_reset[%0d] rose %0d cycles from the fourth tag read, the case needs %0d", reset_lane,
                     reset_seen - tag_cycle, shift));
    end
    if (shift == 0 && (!reset_at_tag || restart_terms !== 4'b1111)) begin
      fail($sformatf("in the cycle of the fourth tag read lane_reset[%0d] was %b and marked or tag %b", reset_lane,
                     reset_at_tag, restart_terms));
    end

    // Every reader follows its own writer while the lane is in reset. The occupancy settles from
    // the fourth cycle after lane_reset rises, one edge to drop and reload and two to the output.
    clear_range();
    while (cycle < pin_cycle + hold_cycles) begin
      @(negedge core_clk);
      if (cycle >= reset_seen + 4) begin
        note_range();
      end
    end
    #(1.3 * time_scale);
    lane_rst_pin_n[reset_lane] = 1'b1;
    $display("%t  lane %0d reset released", $realtime, reset_lane);
    while (lane_reset[reset_lane]) begin
      @(negedge core_clk);
      note_range();
    end
    $display("%t  occupancy while lane %0d was in reset: lane 0 %0d-%0d, lane 1 %0d-%0d, lane 2 %0d-%0d, lane 3 %0d-%0d",
             $realtime, reset_lane, range_low[0], range_high[0], range_low[1], range_high[1], range_low[2], range_high[2],
             range_low[3], range_high[3]);
    for (int lane = 0; lane < 4; lane++) begin
      if (range_high[lane] > 4) begin
        fail($sformatf("lane %0d occupancy reached %0d while lane %0d was in reset", lane, range_high[lane], reset_lane));
      end
    end

    // The latest lane's occupancy in the first cycles of the alignment
    wait_aligned(FOURTH_MARKER + 600);
    clear_range();
    repeat (16) begin
      note_range();
      @(negedge core_clk);
    end
    $display("%t  occupancy after the alignment: lane 0 %0d-%0d, lane 1 %0d-%0d, lane 2 %0d-%0d, lane 3 %0d-%0d",
             $realtime, range_low[0], range_high[0], range_low[1], range_high[1], range_low[2], range_high[2],
             range_low[3], range_high[3]);
    if (range_low[late_lane] != 3 || range_high[late_lane] != 3) begin
      fail($sformatf("latest lane %0d occupancy %0d-%0d after the alignment, expected 3", late_lane,
                     range_low[late_lane], range_high[late_lane]));
    end
    while (sample_index < FOURTH_MARKER + 400) begin
      wait_cycles(1);
    end
    if (lane_tags[reset_lane].size() != 2 || lane_tags[reset_lane][1] != FOURTH_MARKER) begin
      fail($sformatf("lane %0d did not lock again at the second marker after its reset", reset_lane));
    end
    expect_clean(0, 1);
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
    $display("lanes_tb: test %s, period %.3f ns, acceptance window %0d cycles", test_name, period_ns, window_last);
    fork
      begin
        #(real'(FOURTH_MARKER + 2000) * period_ns);
        fail("watchdog");
        finish_run();
      end
    join_none
    case (test_name)
      "align":       test_align();
      "lane_reset":  test_lane_reset();
      "core_reset":  test_core_reset();
      "wander_late": test_wander_late();
      "lp7_follow_error": test_lp7_follow_error();
      "lp11_core_reset_span": test_lp11_core_reset_span();
      "sp4_window_error": test_sp4_window_error();
      "power_up": test_power_up();
      "sp2_lane_release": test_sp2_lane_release();
      "sp2_stale_tag": test_sp2_stale_tag();
      "lp11_pointer_edge": test_lp11_pointer_edge();
      "lp11_far_marker": test_lp11_far_marker();
      "lp11_lane_reset_rewound": test_lp11_lane_reset_rewound();
      "core_reset_after_restart": test_core_reset_after_restart();
      "window_last_cycle": test_window_last_cycle();
      "lp11_rewind_error": test_lp11_rewind_error();
      "restart_drop": test_restart_drop();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
