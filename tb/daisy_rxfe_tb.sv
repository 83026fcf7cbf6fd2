// daisy_rxfe testbench

module daisy_rxfe_tb;

  localparam int SEQUENCE_WORDS = 32767;
  localparam int MAXIMUM_BEATS = 1 << 18;
  localparam int MAXIMUM_PARAMETERS = 64;
  localparam int MAXIMUM_STEPS = 4096;
  localparam int ERROR_LIMIT = 20;
  localparam int TURNOVER_WITH_STEP = 4190;

  // Register addresses
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] LANE_ARM = 8'h02;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] FLAGS = 8'h04;
  localparam logic [7:0] LANE_OFFSET = 8'h05;
  localparam logic [7:0] OCCUPANCY = 8'h06;
  localparam logic [7:0] OFFSET0 = 8'h08;
  localparam logic [7:0] GAIN0 = 8'h0C;
  localparam logic [7:0] SKEW_I = 8'h10;
  localparam logic [7:0] SKEW_Q = 8'h11;
  localparam logic [7:0] ADAPT = 8'h12;
  localparam logic [7:0] STEP_COUNT = 8'h13;
  localparam logic [7:0] NCO_W = 8'h14;
  localparam logic [7:0] NCO_INVERSE_W = 8'h15;
  localparam logic [7:0] LOOP = 8'h16;
  localparam logic [7:0] CONTROL_WORD = 8'h17;

  // CONTROL fields and reset value
  localparam logic [31:0] CONTROL_RESET = 32'h0000_4401;
  localparam logic [31:0] RAW_OUTPUT = 32'h0000_0100;
  localparam logic [31:0] ADAPT_ENABLE = 32'h0000_0200;
  localparam logic [31:0] WINDOW_LOG2 = 32'h0000_F000;

  // FLAGS fields
  localparam logic [31:0] OVERFLOW = 32'h0000_000F;
  localparam logic [31:0] UNDERFLOW = 32'h0000_00F0;
  localparam logic [31:0] PRBS_ERROR = 32'h0000_0F00;
  localparam logic [31:0] MISALIGN = 32'h0000_1000;
  localparam logic [31:0] RING_ERROR = 32'h0000_2000;
  localparam logic [31:0] ALL_FLAGS = 32'h0000_3FFF;

  // STATUS fields
  localparam logic [31:0] STATUS_ALIGNED = 32'h0000_0100;
  localparam logic [31:0] STATUS_TAGGED = 32'h0000_00F0;

  // Monitor modes
  localparam int MONITOR_RULES = 0;
  localparam int MONITOR_RAW = 1;
  localparam int MONITOR_EXPECTED = 2;

  // Clocks and resets
  real  period_ns = 0.0;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] lane_rst_n = 4'b0000;

  // Lane ports
  logic       lane_clk0;
  logic       lane_clk1;
  logic       lane_clk2;
  logic       lane_clk3;
  logic [9:0] lane_data0;
  logic [9:0] lane_data1;
  logic [9:0] lane_data2;
  logic [9:0] lane_data3;

  // Output stream
  logic [63:0] out_tdata;
  logic [7:0]  out_tkeep;
  logic [1:0]  out_tuser;
  logic        out_tvalid;

  // Control ring
  logic [31:0] ctrl_in_tdata;
  logic        ctrl_in_tvalid;
  logic        ctrl_in_tlast;
  logic        ctrl_in_tready;
  logic [31:0] ctrl_out_tdata;
  logic        ctrl_out_tvalid;
  logic        ctrl_out_tlast;
  logic        ctrl_out_tready;

  // Scan, held inactive
  logic [11:0] scan_out;

  daisy_rxfe dut (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .lane_clk0       (lane_clk0),
    .lane_clk1       (lane_clk1),
    .lane_clk2       (lane_clk2),
    .lane_clk3       (lane_clk3),
    .lane_rst_n0     (lane_rst_n[0]),
    .lane_rst_n1     (lane_rst_n[1]),
    .lane_rst_n2     (lane_rst_n[2]),
    .lane_rst_n3     (lane_rst_n[3]),
    .lane_data0      (lane_data0),
    .lane_data1      (lane_data1),
    .lane_data2      (lane_data2),
    .lane_data3      (lane_data3),
    .out_tdata       (out_tdata),
    .out_tkeep       (out_tkeep),
    .out_tuser       (out_tuser),
    .out_tvalid      (out_tvalid),
    .ctrl_in_tdata   (ctrl_in_tdata),
    .ctrl_in_tvalid  (ctrl_in_tvalid),
    .ctrl_in_tlast   (ctrl_in_tlast),
    .ctrl_in_tready  (ctrl_in_tready),
    .ctrl_out_tdata  (ctrl_out_tdata),
    .ctrl_out_tvalid (ctrl_out_tvalid),
    .ctrl_out_tlast  (ctrl_out_tlast),
    .ctrl_out_tready (ctrl_out_tready),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in0        (1'b0),
    .scan_in1        (1'b0),
    .scan_in2        (1'b0),
    .scan_in3        (1'b0),
    .scan_in4        (1'b0),
    .scan_in5        (1'b0),
    .scan_in6        (1'b0),
    .scan_in7        (1'b0),
    .scan_in8        (1'b0),
    .scan_in9        (1'b0),
    .scan_in10       (1'b0),
    .scan_in11       (1'b0),
    .scan_out0       (scan_out[0]),
    .scan_out1       (scan_out[1]),
    .scan_out2       (scan_out[2]),
    .scan_out3       (scan_out[3]),
    .scan_out4       (scan_out[4]),
    .scan_out5       (scan_out[5]),
    .scan_out6       (scan_out[6]),
    .scan_out7       (scan_out[7]),
    .scan_out8       (scan_out[8]),
    .scan_out9       (scan_out[9]),
    .scan_out10      (scan_out[10]),
    .scan_out11      (scan_out[11])
  );

  // Lane transmitters
  lane_source u_lane0 (.lane_clk(lane_clk0), .lane_data(lane_data0));
  lane_source u_lane1 (.lane_clk(lane_clk1), .lane_data(lane_data1));
  lane_source u_lane2 (.lane_clk(lane_clk2), .lane_data(lane_data2));
  lane_source u_lane3 (.lane_clk(lane_clk3), .lane_data(lane_data3));

  // Ring master and downstream node
  ring_master u_ring (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .in_tdata   (ctrl_in_tdata),
    .in_tvalid  (ctrl_in_tvalid),
    .in_tlast   (ctrl_in_tlast),
    .in_tready  (ctrl_in_tready),
    .out_tdata  (ctrl_out_tdata),
    .out_tvalid (ctrl_out_tvalid),
    .out_tlast  (ctrl_out_tlast),
    .out_tready (ctrl_out_tready)
  );

  // Run state
  string test_name;
  bit    finished = 0;
  bit    traffic_on = 0;
  int    error_count = 0;
  int unsigned random_state = 32'h2545_F491;

  // Scenario from tests/cases
  string scenario;
  logic [31:0] parameter_word [MAXIMUM_PARAMETERS];
  logic [79:0] expected_beat [MAXIMUM_BEATS];
  logic [159:0] expected_step [MAXIMUM_STEPS];
  longint first_marker = 200;
  longint data_start = 64'h7FFF_FFFF_FFFF;
  int     data_count = 0;
  int     expected_count = 0;
  int     marker_position = 0;
  int     step_lines = 0;
  logic [31:0] control_value = CONTROL_RESET;

  // Output monitor state
  int      monitor_mode = MONITOR_RULES;
  bit      in_segment = 0;
  int      segments = 0;
  longint  segment_beats = 0;
  longint  raw_index = 0;
  int      expected_segment_marker [$];
  real     latency_worst = 0.0;
  real     segment_latency_low = 1.0e9;
  real     segment_latency_high = 0.0;
  int      expected_next = 0;
  int      beat_mismatches = 0;
  realtime window_start_time = 0.0;
  realtime last_centre_time = 0.0;
  realtime first_centre_time = -1.0;
  longint  window_centres = 0;
  longint  total_beats = 0;

  // Core clock
  // Edges are placed at absolute times, so that no rounding of the half period builds up.
  initial begin
    longint half_count;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    half_count = 0;
    forever begin
      half_count++;
      #(real'(half_count) * period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // Random generator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Report progress
  function automatic void note(string message);
    if (finished) begin
      return;
    end
    $display("[%0.1f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  // Report a failed check
  function automatic void error(string message);
    if (finished) begin
      return;
    end
    error_count++;
    $display("[%0.1f us] ERROR %s: %s", $realtime / 1000.0, test_name, message);
    if (error_count + u_ring.error_count > ERROR_LIMIT) begin
      $display("%s: too many errors, stopping", test_name);
      $display("BENCH FAIL");
      finished = 1;
      $finish;
    end
  endfunction

  // End the run
  task automatic finish();
    int total;
    total = error_count + u_ring.error_count;
    note($sformatf("%0d beats, %0d forwarded packets, %0d responses, %0d errors",
                   total_beats, u_ring.forwarded_packets, u_ring.response_packets, total));
    if (finished) begin
      return;
    end
    finished = 1;
    if (total == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  task automatic watchdog(input real limit_us);
    #(limit_us * 1000.0);
    if (!finished) begin
      $display("[%0.1f us] ERROR %s: watchdog expired", $realtime / 1000.0, test_name);
      $display("BENCH FAIL");
      finished = 1;
      $finish;
    end
  endtask

  // Wait a number of core cycles
  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  // Lane access by index

  function automatic logic [9:0] lane_word(int lane, longint n);
    case (lane)
      0: return u_lane0.word(n);
      1: return u_lane1.word(n);
      2: return u_lane2.word(n);
      default: return u_lane3.word(n);
    endcase
  endfunction

  function automatic realtime lane_capture_time(int lane, longint n);
    case (lane)
      0: return u_lane0.capture_time(n);
      1: return u_lane1.capture_time(n);
      2: return u_lane2.capture_time(n);
      default: return u_lane3.capture_time(n);
    endcase
  endfunction

  function automatic realtime lane_marker_time(int lane, int sequence_index);
    case (lane)
      0: return u_lane0.marker_time.exists(sequence_index) ? u_lane0.marker_time[sequence_index] : -1.0;
      1: return u_lane1.marker_time.exists(sequence_index) ? u_lane1.marker_time[sequence_index] : -1.0;
      2: return u_lane2.marker_time.exists(sequence_index) ? u_lane2.marker_time[sequence_index] : -1.0;
      default: return u_lane3.marker_time.exists(sequence_index) ? u_lane3.marker_time[sequence_index] : -1.0;
    endcase
  endfunction

  function automatic longint lane_edges(int lane);
    case (lane)
      0: return u_lane0.edge_count;
      1: return u_lane1.edge_count;
      2: return u_lane2.edge_count;
      default: return u_lane3.edge_count;
    endcase
  endfunction

  function automatic real lane_arrival(int lane);
    case (lane)
      0: return u_lane0.arrival_words();
      1: return u_lane1.arrival_words();
      2: return u_lane2.arrival_words();
      default: return u_lane3.arrival_words();
    endcase
  endfunction

  function automatic int lane_skew_bits(int lane);
    case (lane)
      0: return u_lane0.skew_bits;
      1: return u_lane1.skew_bits;
      2: return u_lane2.skew_bits;
      default: return u_lane3.skew_bits;
    endcase
  endfunction

  // Start the transmitters
  task automatic start_lanes();
    u_lane0.first_marker = first_marker;
    u_lane1.first_marker = first_marker;
    u_lane2.first_marker = first_marker;
    u_lane3.first_marker = first_marker;
    u_lane0.data_start = data_start;
    u_lane1.data_start = data_start;
    u_lane2.data_start = data_start;
    u_lane3.data_start = data_start;
    u_lane0.data_count = data_count;
    u_lane1.data_count = data_count;
    u_lane2.data_count = data_count;
    u_lane3.data_count = data_count;
    u_lane0.marker_position = marker_position;
    u_lane1.marker_position = marker_position;
    u_lane2.marker_position = marker_position;
    u_lane3.marker_position = marker_position;
    u_lane0.period_ns = period_ns;
    u_lane1.period_ns = period_ns;
    u_lane2.period_ns = period_ns;
    u_lane3.period_ns = period_ns;
    u_lane0.seed = next_random();
    u_lane1.seed = next_random();
    u_lane2.seed = next_random();
    u_lane3.seed = next_random();
    u_lane0.wander_start = 0.3;
    u_lane1.wander_start = 2.1;
    u_lane2.wander_start = 4.0;
    u_lane3.wander_start = 5.5;
    u_lane0.start = 1;
    u_lane1.start = 1;
    u_lane2.start = 1;
    u_lane3.start = 1;
  endtask

  // Scenario files

  // Load a scenario
  task automatic load_scenario(input string name);
    string folder;
    scenario = name;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < MAXIMUM_PARAMETERS; index++) begin
      parameter_word[index] = 32'hFFFF_FFFF;
    end
    $readmemh({folder, "params.hex"}, parameter_word);
    if (parameter_word[0] === 32'hFFFF_FFFF || parameter_word[4] === 32'hFFFF_FFFF) begin
      error({"cannot read ", folder, "params.hex"});
      finish();
    end
    first_marker = parameter_word[0];
    data_start = parameter_word[1];
    data_count = parameter_word[2];
    expected_count = parameter_word[3];
    marker_position = parameter_word[4];
    if (expected_count > MAXIMUM_BEATS || data_count > (1 << 18)) begin
      error($sformatf("scenario %s is larger than the bench holds", name));
      finish();
    end

    // read lane words and expected beats
    u_lane0.data_word[data_count - 1] = 10'h3FF;
    $readmemh({folder, "lane0.hex"}, u_lane0.data_word);
    $readmemh({folder, "lane1.hex"}, u_lane1.data_word);
    $readmemh({folder, "lane2.hex"}, u_lane2.data_word);
    $readmemh({folder, "lane3.hex"}, u_lane3.data_word);
    for (int index = 0; index < expected_count; index++) begin
      expected_beat[index] = {80{1'b1}};
    end
    $readmemh({folder, "expected.hex"}, expected_beat);
    if (expected_count == 0 || expected_beat[expected_count - 1] === {80{1'b1}}) begin
      error({"cannot read all expected beats from ", folder, "expected.hex"});
      finish();
    end
    note($sformatf("scenario %s: first marker %0d, data from word %0d, %0d data words, %0d beats, marker position %0d",
                   name, first_marker, data_start, data_count, expected_count, marker_position));
  endtask

  // Load expected correction registers
  task automatic load_steps();
    string file;
    file = {"tests/cases/", scenario, "/registers.hex"};
    for (int index = 0; index < MAXIMUM_STEPS; index++) begin
      expected_step[index] = {160{1'b1}};
    end
    $readmemh(file, expected_step);
    step_lines = 0;
    while (step_lines < MAXIMUM_STEPS && expected_step[step_lines] !== {160{1'b1}}) begin
      step_lines++;
    end
    if (step_lines == 0) begin
      error({"cannot read ", file});
    end
    else begin
      note($sformatf("%0d lines of expected correction registers", step_lines));
    end
  endtask

  // Apply scenario registers
  task automatic apply_scenario_registers();
    int index;
    index = 5;
    while (index + 1 < MAXIMUM_PARAMETERS && parameter_word[index] !== 32'hFFFF_FFFF) begin
      u_ring.write_register(parameter_word[index][7:0], parameter_word[index + 1]);
      if (parameter_word[index][7:0] == CONTROL) begin
        control_value = parameter_word[index + 1];
      end
      index += 2;
    end
  endtask

  // Resets

  // Core reset alone, then null packet
  task automatic core_reset(input int hold_cycles);
    #(period_ns * real'(next_random() % 100) / 100.0);
    rst_n = 1'b0;
    control_value = CONTROL_RESET;
    in_segment = 0;
    wait_cycles(hold_cycles);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    u_ring.send_null(0);
  endtask

  // Power-up
  task automatic power_up();
    rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    start_lanes();
    wait_cycles(6);
    #(period_ns * 0.37);
    lane_rst_n = 4'b1111;
    wait_cycles(4);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    u_ring.send_null(0);
    note("resets released, null packet sent");
  endtask

  // Register helpers

  task automatic write_control(input logic [31:0] value);
    control_value = value;
    u_ring.write_register(CONTROL, value);
  endtask

  task automatic read_flags(output logic [31:0] value);
    u_ring.read_register(FLAGS, value);
  endtask

  // Check buffer and alignment flags
  task automatic check_clean_flags(input string what);
    logic [31:0] value;
    read_flags(value);
    if ((value & (OVERFLOW | UNDERFLOW | MISALIGN)) !== 32'd0) begin
      error($sformatf("%s: FLAGS %h shows overflow, underflow or misalignment", what, value));
    end
  endtask

  // Poll STATUS.aligned
  task automatic wait_aligned(input real limit_us, output bit aligned);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    aligned = 0;
    while (!aligned && $realtime < deadline) begin
      wait_cycles(500);
      u_ring.read_register(STATUS, value);
      aligned = value[8];
    end
  endtask

  // Wait for a raw segment
  task automatic wait_segment(input int count, input real limit_us, output bit arrived);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (segments < count && $realtime < deadline) begin
      wait_cycles(200);
    end
    arrived = (segments >= count);
  endtask

  // Newest marker on every lane
  function automatic int common_marker(realtime limit_time);
    int found;
    bit all_lanes;
    found = -1;
    for (int sequence_index = 0; sequence_index < 16; sequence_index++) begin
      all_lanes = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_marker_time(lane, sequence_index) < 0.0 || lane_marker_time(lane, sequence_index) >= limit_time) begin
          all_lanes = 0;
        end
      end
      if (all_lanes) begin
        found = sequence_index;
      end
    end
    return found;
  endfunction

  // Output monitor

  // Check a raw beat
  function automatic void check_raw_beat();
    int sequence_index;
    logic [15:0] field;
    logic [9:0] expected;
    real latency;
    real latest;
    realtime capture;
    realtime sample_time;

    // open a segment at the first beat after alignment
    if (!in_segment) begin
      in_segment = 1;
      segments++;
      segment_beats = 0;
      segment_latency_low = 1.0e9;
      segment_latency_high = 0.0;
      sequence_index = common_marker($realtime);
      if (sequence_index < 0) begin
        error("raw output starts before every lane has sent a marker");
        raw_index = 0;
      end
      else begin
        raw_index = first_marker + longint'(sequence_index) * SEQUENCE_WORDS + 2;
      end
      if (expected_segment_marker.size() > 0) begin
        if (sequence_index != expected_segment_marker[0]) begin
          error($sformatf("alignment %0d happened on marker %0d, expected marker %0d", segments, sequence_index, expected_segment_marker[0]));
        end
        void'(expected_segment_marker.pop_front());
      end
      note($sformatf("aligned: raw output starts at word %0d, marker %0d plus two", raw_index, sequence_index));
    end

    // compare each lane's sample
    for (int lane = 0; lane < 4; lane++) begin
      field = out_tdata[16 * lane +: 16];
      expected = lane_word(lane, raw_index);
      if (field !== {{6{expected[9]}}, expected}) begin
        error($sformatf("raw beat %0d of segment %0d, lane %0d: %h, expected word %0d = %h",
                        segment_beats, segments, lane, field, raw_index, {{6{expected[9]}}, expected}));
      end
    end

    // measure the latest lane's latency from its capture edge
    sample_time = $realtime - 2.0 * period_ns;
    latest = 1.0e9;
    for (int lane = 0; lane < 4; lane++) begin
      capture = lane_capture_time(lane, raw_index);
      if (capture >= 0.0) begin
        latency = (sample_time - capture) / period_ns;
        if (latency < latest) begin
          latest = latency;
        end
      end
    end
    if (latest < 1.0e9) begin
      if (latest > latency_worst) begin
        latency_worst = latest;
      end
      if (latest > segment_latency_high) begin
        segment_latency_high = latest;
      end
      if (latest < segment_latency_low) begin
        segment_latency_low = latest;
      end
    end
    raw_index++;
    segment_beats++;
  endfunction

  // Compare an expected beat
  function automatic void check_expected_beat();
    logic [73:0] expected;
    logic [73:0] seen;
    if (expected_next >= expected_count) begin
      return;
    end
    expected = expected_beat[expected_next][73:0];
    seen = {out_tuser, out_tkeep, out_tdata};
    if (expected_next == 0) begin
      window_start_time = $realtime + real'(data_start - (first_marker + SEQUENCE_WORDS + 2) + 32) * period_ns;
      note("first output beat");
    end
    if (seen !== expected) begin
      beat_mismatches++;
      error($sformatf("beat %0d: tuser %b tkeep %h tdata %h, expected tuser %b tkeep %h tdata %h",
                      expected_next, out_tuser, out_tkeep, out_tdata, expected[73:72], expected[71:64], expected[63:0]));
    end
    else if (beat_mismatches == 0 && $realtime >= window_start_time && out_tuser != 2'b00) begin
      if (first_centre_time < 0.0) begin
        first_centre_time = $realtime;
      end
      else begin
        window_centres += out_tuser[0] + out_tuser[1];
        last_centre_time = $realtime;
      end
    end
    expected_next++;
    if (expected_next % 20000 == 0) begin
      note($sformatf("%0d of %0d beats compared", expected_next, expected_count));
    end
  endfunction

  // Output stream rules
  always @(posedge core_clk) begin
    if (!rst_n) begin
      if (out_tvalid !== 1'b0 || out_tdata !== 64'd0 || out_tkeep !== 8'd0 || out_tuser !== 2'd0) begin
        error("output stream not zero in core reset");
      end
      in_segment = 0;
    end
    else if (out_tvalid === 1'b1) begin
      total_beats++;

      // check keep and user
      if (out_tkeep !== 8'h0F && out_tkeep !== 8'hFF) begin
        error($sformatf("out_tkeep %h is neither 0F nor FF", out_tkeep));
      end
      if (out_tkeep === 8'h0F && (out_tuser[1] !== 1'b0 || out_tdata[63:32] !== 32'd0)) begin
        error($sformatf("one interpolant with tuser %b and upper half %h, both must be zero", out_tuser, out_tdata[63:32]));
      end
      if (control_value[8] && (out_tkeep !== 8'hFF || out_tuser !== 2'b00)) begin
        error($sformatf("raw beat with tkeep %h tuser %b", out_tkeep, out_tuser));
      end

      if (monitor_mode == MONITOR_RAW) begin
        check_raw_beat();
      end
      else if (monitor_mode == MONITOR_EXPECTED) begin
        check_expected_beat();
      end
    end
    else if (out_tvalid !== 1'b0) begin
      error("out_tvalid unknown");
    end
    else begin
      if (out_tdata !== 64'd0 || out_tkeep !== 8'd0 || out_tuser !== 2'd0) begin
        error($sformatf("idle output shows tdata %h tkeep %h tuser %b, all must be zero", out_tdata, out_tkeep, out_tuser));
      end
      if (in_segment && monitor_mode == MONITOR_RAW) begin
        in_segment = 0;
        note($sformatf("raw output stops after %0d beats", segment_beats));
      end
    end
  end

  // Compare correction registers with the model
  task automatic check_correction_registers(output bit compared);
    logic [31:0] commands [$];
    logic [31:0] first_half [$];
    logic [31:0] second_half [$];
    logic [159:0] seen;
    logic [159:0] expected;
    int step;
    compared = 0;

    // Bracket each packet by STEP_COUNT reads, so that a step in the middle of it is seen.
    commands.push_back({24'd0, STEP_COUNT});
    for (int index = 0; index < 4; index++) begin
      commands.push_back({24'd0, OFFSET0 + 8'(index)});
    end
    commands.push_back({24'd0, STEP_COUNT});
    u_ring.transaction(commands, first_half);
    commands.delete();
    commands.push_back({24'd0, STEP_COUNT});
    for (int index = 0; index < 4; index++) begin
      commands.push_back({24'd0, GAIN0 + 8'(index)});
    end
    commands.push_back({24'd0, SKEW_I});
    commands.push_back({24'd0, SKEW_Q});
    commands.push_back({24'd0, STEP_COUNT});
    u_ring.transaction(commands, second_half);
    if (first_half.size() != 6 || second_half.size() != 8) begin
      return;
    end
    if (first_half[0] != first_half[5] || first_half[0] != second_half[0] || second_half[0] != second_half[7]) begin
      return;
    end
    step = first_half[0][15:0];
    seen = {second_half[6][15:0], second_half[5][15:0], second_half[4][15:0], second_half[3][15:0],
            second_half[2][15:0], second_half[1][15:0], first_half[4][15:0], first_half[3][15:0],
            first_half[2][15:0], first_half[1][15:0]};
    if (step >= step_lines) begin
      error($sformatf("STEP_COUNT %0d is beyond the %0d expected lines", step, step_lines));
      return;
    end
    expected = expected_step[step];
    compared = 1;
    if (seen !== expected) begin
      error($sformatf("after step %0d: SKEW_Q..OFFSET0 %h, expected %h", step, seen, expected));
    end
    else begin
      note($sformatf("correction registers after step %0d match the model", step));
    end
  endtask

  // Wait for the expected beats
  task automatic wait_expected(input real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (expected_next < expected_count && $realtime < deadline) begin
      wait_cycles(500);
    end
    if (expected_next < expected_count) begin
      error($sformatf("only %0d of %0d expected beats arrived", expected_next, expected_count));
    end
  endtask

  // Symbol rate figure
  task automatic report_symbol_rate();
    real rate;
    if (window_centres == 0 || last_centre_time <= first_centre_time) begin
      error("no symbols delivered in order over the data window");
      return;
    end
    rate = real'(window_centres) / ((last_centre_time - first_centre_time) / 1000.0);
    $display("FIGURE symbol_rate_mbaud %0.3f", rate);
  endtask

  // Runs

  // Alignment run
  task automatic run_alignment();
    bit arrived;
    u_lane0.configure(3, 0, 1.1, 0.5, 37.0);
    u_lane1.configure(17, 4, 3.9, 0.75, 53.0);
    u_lane2.configure(40, 7, 6.2, 0.62, 71.0);
    u_lane3.configure(64, 9, 0.0, 1.0, 29.0);

    // ramp lane 3 a third of a word per sequence
    u_lane3.phase_target_ns = period_ns;
    u_lane3.phase_step_ns = period_ns / 3.0 / real'(SEQUENCE_WORDS);
    power_up();
    write_control(CONTROL_RESET | RAW_OUTPUT);
    monitor_mode = MONITOR_RAW;
    expected_segment_marker.push_back(1);
    expected_segment_marker.push_back(2);
    expected_segment_marker.push_back(3);

    for (int round = 1; round <= 3; round++) begin
      wait_segment(round, 320.0, arrived);
      if (!arrived) begin
        error($sformatf("alignment %0d did not happen", round));
        return;
      end
      note($sformatf("lane 3 phase %0.2f ns at alignment %0d", u_lane3.phase_ns, round));

      // check the aligned state
      wait_cycles(300);
      check_locked($sformatf("alignment %0d", round));
      wait_cycles(2000);
      note($sformatf("latest lane's latency %0.2f to %0.2f cycles", segment_latency_low, segment_latency_high));
      if (round < 3) begin
        core_reset(8);
        write_control(CONTROL_RESET | RAW_OUTPUT);
      end
    end
    check_clean_flags("end of run");
    $display("FIGURE lane_latency_cycles %0.2f", latency_worst);
    if (latency_worst > 12.0) begin
      error($sformatf("latest lane's latency %0.2f cycles exceeds 12", latency_worst));
    end
  endtask

  // Convergence against injected errors
  task automatic check_convergence();
    logic [31:0] commands [$];
    logic [31:0] gains [$];
    logic [31:0] others [$];
    int expected [10];
    int limit [10];
    int seen [10];
    string names [10];

    // Offsets are in Q11.5 and must lie within 3 LSB, about three times the ripple at L = 3.
    expected[0:3] = '{20 * 32, -15 * 32, 12 * 32, -18 * 32};
    limit[0:3] = '{96, 96, 96, 96};

    // Odd gains settle at the even sub-converter's gain over their own, within 0.3%.
    expected[4:7] = '{16384, 16384 * 102 / 108, 16384, 16384 * 99 / 94};
    limit[4:7] = '{1, 49, 1, 49};

    // Skews are in 2^-15 rail periods and must lie within 0.5% of a period.
    expected[8:9] = '{32768 * 6 / 100, -32768 * 5 / 100};
    limit[8:9] = '{164, 164};
    names = '{"OFFSET0", "OFFSET1", "OFFSET2", "OFFSET3", "GAIN0", "GAIN1", "GAIN2", "GAIN3", "SKEW_I", "SKEW_Q"};

    // read the ten registers
    for (int index = 0; index < 4; index++) begin
      commands.push_back({1'b0, 23'd0, OFFSET0 + 8'(index)});
    end
    for (int index = 0; index < 4; index++) begin
      commands.push_back({1'b0, 23'd0, GAIN0 + 8'(index)});
    end
    u_ring.transaction(commands, gains);
    commands.delete();
    commands.push_back({1'b0, 23'd0, SKEW_I});
    commands.push_back({1'b0, 23'd0, SKEW_Q});
    u_ring.transaction(commands, others);
    if (gains.size() != 8 || others.size() != 2) begin
      return;
    end
    for (int index = 0; index < 8; index++) begin
      seen[index] = (index >= 4) ? int'(gains[index][15:0]) : int'($signed(gains[index][15:0]));
    end
    seen[8] = int'($signed(others[0][15:0]));
    seen[9] = int'($signed(others[1][15:0]));

    // compare with the injected values
    for (int index = 0; index < 10; index++) begin
      note($sformatf("%s %0d, injected error gives %0d", names[index], seen[index], expected[index]));
      if (seen[index] < expected[index] - limit[index] || seen[index] > expected[index] + limit[index]) begin
        error($sformatf("%s %0d is not within %0d of %0d after convergence", names[index], seen[index], limit[index], expected[index]));
      end
    end
  endtask

  // Scenario run
  task automatic run_scenario(input string name, input bit with_steps);
    bit compared;
    load_scenario(name);
    if (with_steps) begin
      load_steps();
    end
    u_lane0.configure(12, 3, 0.4, 0.75, 41.0);
    u_lane1.configure(0, 0, 5.0, 1.0, 47.0);
    u_lane2.configure(33, 8, 2.5, 0.5, 59.0);
    u_lane3.configure(61, 5, 7.0, 0.88, 31.0);
    power_up();
    apply_scenario_registers();
    monitor_mode = MONITOR_EXPECTED;

    // compare registers while the beats come out
    while (expected_next == 0 && $realtime < 400.0e3) begin
      wait_cycles(10);
    end
    if (with_steps) begin
      check_correction_registers(compared);
    end
    while (expected_next < expected_count && $realtime < 2.0e6) begin
      wait_cycles(4000);
      if (with_steps) begin
        check_correction_registers(compared);
      end
    end
    wait_expected(100.0);
    check_clean_flags("end of data");
    if (name == "workload") begin
      report_symbol_rate();
    end
    if (name == "convergence") begin
      check_convergence();
    end
  endtask

  // Traffic and reset helpers

  // Wait for a lane's marker
  task automatic wait_marker(input int lane, input int sequence_index);
    while (lane_marker_time(lane, sequence_index) < 0.0) begin
      wait_cycles(100);
    end
  endtask

  // Background pass-through traffic
  task automatic background_traffic();
    while (traffic_on) begin
      u_ring.forward(8'h40 + 8'(next_random() % 128), 1 + int'(next_random() % 10));
      wait_cycles(next_random() % 40);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1;
    fork
      background_traffic();
    join_none
  endtask

  // Stop the traffic
  task automatic stop_traffic();
    traffic_on = 0;
    wait_cycles(1);
    while (u_ring.upstream_busy) begin
      @(posedge core_clk);
    end
  endtask

  // Lane reset with status checks
  task automatic lane_reset_checked(input int lane, input bit short_pulse);
    logic [31:0] value;
    longint start_edges;
    #(period_ns * real'(next_random() % 100) / 100.0);
    lane_rst_n[lane] = 1'b0;
    note($sformatf("lane %0d reset asserted", lane));
    if (short_pulse) begin

      // hold for two lane edges
      start_edges = lane_edges(lane);
      while (lane_edges(lane) < start_edges + 2) begin
        #(period_ns / 8.0);
      end
    end
    else begin
      wait_cycles(20);
      u_ring.read_register(STATUS, value);
      if (value[3:0] !== 4'(1 << lane)) begin
        error($sformatf("STATUS %h during lane %0d reset, lane_reset must be %b", value, lane, 4'(1 << lane)));
      end
      if (value[8] !== 1'b0) begin
        error($sformatf("STATUS %h shows alignment during lane %0d reset", value, lane));
      end
      u_ring.read_register(OCCUPANCY, value);
      note($sformatf("OCCUPANCY %0d %0d %0d %0d during lane %0d reset", value[7:0], value[15:8], value[23:16], value[31:24], lane));
      check_masked_occupancy(lane, value);
      wait_cycles(20);
    end

    // Release early in a core cycle, so that the access is offered on the next edge.
    @(posedge core_clk);
    #(period_ns * real'(next_random() % 40) / 100.0);
    lane_rst_n[lane] = 1'b1;
    u_ring.read_register(STATUS, value);
    note($sformatf("lane %0d reset released, STATUS %h read in the first cycle after", lane, value));
  endtask

  // Check the aligned state
  task automatic check_locked(input string what);
    logic [31:0] value;
    logic [15:0] offsets;
    u_ring.check_register(STATUS, STATUS_ALIGNED | STATUS_TAGGED, STATUS_ALIGNED | STATUS_TAGGED | 32'h0000_000F, what);
    u_ring.read_register(LANE_OFFSET, value);
    offsets = 16'd0;
    for (int lane = 0; lane < 4; lane++) begin
      offsets[4 * lane +: 4] = 4'((10 - lane_skew_bits(lane)) % 10);
    end
    if (value[15:0] !== offsets) begin
      error($sformatf("%s: LANE_OFFSET %h, expected %h", what, value[15:0], offsets));
    end
    check_occupancy(what);
    check_clean_flags(what);
  endtask

  // Check OCCUPANCY against arrival times
  task automatic check_occupancy(input string what);
    logic [31:0] value;
    real arrival [4];
    int latest;
    real expected;
    u_ring.read_register(OCCUPANCY, value);
    latest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      arrival[lane] = lane_arrival(lane);
      if (arrival[lane] > arrival[latest]) begin
        latest = lane;
      end
    end
    note($sformatf("%s: OCCUPANCY %0d %0d %0d %0d, latest lane %0d", what,
                   value[7:0], value[15:8], value[23:16], value[31:24], latest));
    if (value[8 * latest +: 8] < 2 || value[8 * latest +: 8] > 4) begin
      error($sformatf("%s: latest lane %0d holds %0d words, expected 2 to 4", what, latest, value[8 * latest +: 8]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      expected = real'(value[8 * latest +: 8]) + arrival[latest] - arrival[lane];
      if (real'(value[8 * lane +: 8]) < expected - 1.5 || real'(value[8 * lane +: 8]) > expected + 1.5) begin
        error($sformatf("%s: lane %0d holds %0d words, expected about %0.1f from its arrival", what, lane, value[8 * lane +: 8], expected));
      end
    end
  endtask

  // Expect an alignment
  task automatic expect_segment(input int count, input real limit_us);
    bit arrived;
    wait_segment(count, limit_us, arrived);
    if (!arrived) begin
      error($sformatf("alignment %0d did not happen", count));
      finish();
    end
  endtask

  // Core reset run
  task automatic run_resets_core();
    logic [31:0] value;
    bit compared;
    load_scenario("convergence");
    load_steps();

    // Send the data one sequence later, so that the alignment after the reset sees the model's stream.
    data_start += SEQUENCE_WORDS;
    u_lane0.configure(25, 1, 2.0, 0.88, 45.0);
    u_lane1.configure(3, 8, 6.6, 0.62, 33.0);
    u_lane2.configure(60, 2, 4.4, 1.0, 51.0);
    u_lane3.configure(11, 6, 0.9, 0.75, 39.0);
    power_up();

    // arm every lane three times
    for (int count = 0; count < 3; count++) begin
      u_ring.write_register(LANE_ARM, 32'h0000_000F);
    end
    apply_scenario_registers();
    expected_segment_marker.push_back(1);
    expected_segment_marker.push_back(2);
    start_traffic();
    wait_aligned(330.0, compared);
    if (!compared) begin
      error("no alignment before the core reset");
      finish();
    end
    note("aligned, estimator running on the training pattern");
    wait_cycles(6000);
    stop_traffic();

    // reset under a stalled packet
    u_ring.ready_percent = 0;
    fork
      u_ring.forward(8'h5A, 12);
    join_none
    wait_cycles(30);
    note($sformatf("core reset with %0d forwarded words stalled", u_ring.expected_word.size()));
    core_reset(6);
    note($sformatf("%0d packets truncated by core resets", u_ring.truncated_packets));
    u_ring.ready_percent = 75;
    u_ring.read_register(FLAGS, value);
    if (value !== 32'd0) begin
      error($sformatf("FLAGS %h in the first access after the core reset, expected 0", value));
    end
    u_ring.check_register(CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after core reset");
    u_ring.forward(8'h66, 5);
    u_ring.drain(200);

    // realign and compare with the model
    apply_scenario_registers();
    expected_next = 0;
    monitor_mode = MONITOR_EXPECTED;
    start_traffic();
    while (expected_next < expected_count && $realtime < 3.0e6) begin
      wait_cycles(4000);
      if (expected_next > 0) begin
        check_correction_registers(compared);
      end
    end
    stop_traffic();
    wait_expected(100.0);
    u_ring.drain(400);
    check_locked("after core reset");
  endtask

  // Lane reset run
  task automatic run_resets_lane();
    longint release_edge;
    first_marker = 600;
    marker_position = 5;
    u_lane0.configure(9, 2, 0.5, 0.62, 43.0);
    u_lane1.configure(30, 6, 6.1, 0.88, 61.0);
    // Lane 2's inverted bit arrives at raw bit position 0, where the search must find it too.
    u_lane2.configure(21, 5, 3.3, 1.0, 37.0);
    u_lane3.configure(52, 9, 1.7, 0.5, 53.0);
    power_up();
    release_edge = lane_edges(2);
    write_control(CONTROL_RESET | RAW_OUTPUT | (32'(marker_position) << 4));
    monitor_mode = MONITOR_RAW;

    // arm lane 2 three times, reset it at pointer 200
    for (int count = 0; count < 3; count++) begin
      u_ring.write_register(LANE_ARM, 32'h0000_0004);
    end
    while (lane_edges(2) < release_edge + 200) begin
      @(posedge core_clk);
    end
    lane_reset_checked(2, 0);

    // check the first alignment
    expected_segment_marker.push_back(1);
    expect_segment(1, 330.0);
    wait_cycles(300);
    check_locked("after lane 2 reset");

    // reset each lane in turn
    for (int lane = 0; lane < 4; lane++) begin
      start_traffic();
      wait_cycles(1500);
      stop_traffic();
      lane_reset_checked(lane, lane == 3);
      wait_cycles(10);
      if (in_segment) begin
        error($sformatf("raw output continues after lane %0d reset", lane));
      end
      check_clean_flags($sformatf("after lane %0d reset", lane));
    end

    // Every lane locks again on its second marker. A false marker while the candidates wait must be ignored.
    u_lane1.false_marker[first_marker + 2 * SEQUENCE_WORDS + 4000] = marker_position;
    expected_segment_marker.push_back(3);
    start_traffic();
    expect_segment(2, 600.0);
    stop_traffic();
    wait_cycles(300);
    check_locked("after four lane resets");
    u_ring.drain(400);
  endtask

  // Error run
  task automatic run_errors();
    logic [31:0] value;
    longint word_now;
    first_marker = 200;
    u_lane0.configure(2, 5, 1.5, 0.75, 47.0);
    u_lane1.configure(28, 0, 5.2, 1.0, 35.0);
    u_lane2.configure(47, 4, 3.1, 0.62, 57.0);
    u_lane3.configure(63, 7, 7.7, 0.88, 43.0);

    // false marker while a candidate waits
    u_lane0.false_marker[first_marker + 5000] = 0;
    power_up();
    write_control(CONTROL_RESET | RAW_OUTPUT);
    monitor_mode = MONITOR_RAW;
    expected_segment_marker.push_back(1);
    expect_segment(1, 330.0);
    wait_cycles(300);
    check_locked("after a false marker while a candidate waited");
    u_ring.write_register(FLAGS, ALL_FLAGS);

    // false marker while aligned
    word_now = lane_edges(2) - 47;
    u_lane2.false_marker[word_now + 500] = 3;
    wait_cycles(1000);
    u_ring.read_register(FLAGS, value);
    note($sformatf("FLAGS %h after a false marker while aligned", value));
    if (value !== 32'h0000_0400) begin
      error($sformatf("FLAGS %h after a false marker on lane 2 while aligned, expected prbs_error on lane 2 alone", value));
    end
    if (!in_segment || segments != 1) begin
      error("alignment lost after a false marker");
    end

    // missed marker while aligned
    u_lane1.missing_marker[2] = 1;
    u_ring.write_register(FLAGS, ALL_FLAGS);
    wait_marker(3, 2);
    wait_cycles(200);
    u_ring.read_register(FLAGS, value);
    note($sformatf("FLAGS %h after a missed marker on lane 1 while aligned", value));
    if (value !== MISALIGN) begin
      error($sformatf("FLAGS %h after a marker missing on lane 1 while aligned, expected misalignment alone", value));
    end
    if (!in_segment || segments != 1) begin
      error("alignment lost after a missed marker");
    end

    // missed marker after a core reset
    u_lane3.missing_marker[3] = 1;
    core_reset(5);
    write_control(CONTROL_RESET | RAW_OUTPUT);
    expected_segment_marker.push_back(4);
    start_traffic();
    expect_segment(2, 600.0);
    stop_traffic();
    wait_cycles(300);
    check_locked("after a marker missed in acquisition");

    // underflow, then overflow
    monitor_mode = MONITOR_RULES;
    u_ring.write_register(FLAGS, ALL_FLAGS);
    u_lane3.excursion_period_ns = 2.0 * period_ns;
    u_lane3.excursion_edges = 24;
    wait_cycles(200);
    u_ring.read_register(FLAGS, value);
    note($sformatf("FLAGS %h after lane 3 fell 24 words behind", value));
    if (value[7:4] !== 4'b1000) begin
      error($sformatf("FLAGS %h, expected underflow on lane 3 alone", value));
    end
    u_ring.write_register(FLAGS, ALL_FLAGS);
    u_lane0.excursion_period_ns = 0.55 * period_ns;
    u_lane0.excursion_edges = 700;
    wait_cycles(800);
    u_ring.read_register(FLAGS, value);
    note($sformatf("FLAGS %h after lane 0 ran 300 words ahead", value));
    if (value[0] !== 1'b1) begin
      error($sformatf("FLAGS %h, expected overflow on lane 0", value));
    end
    u_ring.drain(400);
  endtask

  // Wait for the core edge nearest a time
  task automatic wait_edge(input realtime target);
    while ($realtime < target - period_ns / 4.0) begin
      @(posedge core_clk);
    end
  endtask

  // Compare probe times in cycles
  function automatic bit cycles_apart(realtime later, realtime earlier, int cycles);
    real difference;
    difference = (later - earlier) / period_ns - real'(cycles);
    return difference > -0.25 && difference < 0.25;
  endfunction

  // Register map checks
  task automatic check_register_map();
    logic [31:0] value;
    logic [7:0] address;
    logic [31:0] mask;
    logic [31:0] commands [$];
    logic [31:0] data [$];

    // check identity and reset values
    u_ring.read_register(ID, value);
    note($sformatf("ID %h", value));
    if (value[31:8] !== 24'hDA15_01 || value[7:0] < 1 || value[7:0] > 3) begin
      error($sformatf("ID %h", value));
    end
    u_ring.check_register(CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL reset value");
    u_ring.check_register(LANE_ARM, 32'd0, 32'hFFFF_FFFF, "LANE_ARM reads zero");
    for (int index = 0; index < 4; index++) begin
      u_ring.check_register(OFFSET0 + 8'(index), 32'd0, 32'hFFFF_FFFF, "OFFSET reset value");
      u_ring.check_register(GAIN0 + 8'(index), 32'h0000_4000, 32'hFFFF_FFFF, "GAIN reset value");
    end
    u_ring.check_register(SKEW_I, 32'd0, 32'hFFFF_FFFF, "SKEW_I reset value");
    u_ring.check_register(SKEW_Q, 32'd0, 32'hFFFF_FFFF, "SKEW_Q reset value");
    u_ring.check_register(NCO_W, 32'h00D5_5555, 32'hFFFF_FFFF, "NCO_W reset value");
    u_ring.check_register(FLAGS, 32'd0, RING_ERROR | MISALIGN | OVERFLOW | UNDERFLOW, "FLAGS after power-up");

    // write ones and zeros to each RW register
    for (int index = 0; index < 10; index++) begin
      case (index)
        0: begin address = OFFSET0 + 8'd1; mask = 32'h0000_FFFF; end
        1: begin address = GAIN0 + 8'd2; mask = 32'h0000_FFFF; end
        2: begin address = SKEW_I; mask = 32'h0000_FFFF; end
        3: begin address = SKEW_Q; mask = 32'h0000_FFFF; end
        4: begin address = ADAPT; mask = 32'h0000_0FFF; end
        5: begin address = NCO_W; mask = 32'h00FF_FFFF; end
        6: begin address = NCO_INVERSE_W; mask = 32'h0003_FFFF; end
        7: begin address = LOOP; mask = 32'h0000_1F1F; end
        8: begin address = OFFSET0 + 8'd3; mask = 32'h0000_FFFF; end
        default: begin address = GAIN0; mask = 32'h0000_FFFF; end
      endcase
      u_ring.read_register(address, value);
      commands.delete();
      commands.push_back({1'b1, 23'd0, address});
      commands.push_back(32'hFFFF_FFFF);
      commands.push_back({1'b0, 23'd0, address});
      commands.push_back({1'b1, 23'd0, address});
      commands.push_back(32'h0000_0000);
      commands.push_back({1'b0, 23'd0, address});
      commands.push_back({1'b1, 23'd0, address});
      commands.push_back(value);
      u_ring.transaction(commands, data);
      if (data.size() == 2 && (data[0] !== mask || data[1] !== 32'd0)) begin
        error($sformatf("register %02h holds %h after all ones and %h after zeros, expected %h and 0", address, data[0], data[1], mask));
      end
    end

    // Keep marker_position at 0 here, since the lanes are searching for their first marker.
    u_ring.write_register(CONTROL, 32'hFFFF_FF0F);
    u_ring.check_register(CONTROL, 32'h0000_F701, 32'hFFFF_FFFF, "CONTROL listed bits");
    u_ring.write_register(CONTROL, CONTROL_RESET);

    // write read-only and empty addresses
    u_ring.write_register(ID, 32'h0000_0000);
    u_ring.write_register(STATUS, 32'hFFFF_FFFF);
    u_ring.write_register(LANE_OFFSET, 32'hFFFF_FFFF);
    u_ring.write_register(OCCUPANCY, 32'hFFFF_FFFF);
    u_ring.write_register(STEP_COUNT, 32'hFFFF_FFFF);
    u_ring.write_register(CONTROL_WORD, 32'hFFFF_FFFF);
    u_ring.write_register(8'h07, 32'hFFFF_FFFF);
    u_ring.write_register(8'h18, 32'hFFFF_FFFF);
    u_ring.check_register(ID, 32'hDA15_0100, 32'hFFFF_FF00, "ID after a write");
    u_ring.check_register(STEP_COUNT, 32'd0, 32'hFFFF_FFFF, "STEP_COUNT after a write");
    u_ring.check_register(STATUS, 32'd0, 32'h0000_010F, "STATUS after a write");
    u_ring.check_register(8'h07, 32'd0, 32'hFFFF_FFFF, "empty address 07");
    u_ring.check_register(8'h18, 32'd0, 32'hFFFF_FFFF, "empty address 18");
    u_ring.check_register(8'hFF, 32'd0, 32'hFFFF_FFFF, "empty address FF");
    u_ring.check_register(FLAGS, 32'd0, RING_ERROR, "no ring_error from ignored writes");
    check_register_aliases();

    // mix reads and writes in one packet
    commands.delete();
    commands.push_back({1'b0, 23'd0, SKEW_I});
    commands.push_back({1'b1, 23'd0, SKEW_I});
    commands.push_back(32'h0000_1234);
    commands.push_back({1'b0, 23'd0, SKEW_I});
    commands.push_back({1'b1, 23'd0, SKEW_I});
    commands.push_back(32'h0000_5678);
    commands.push_back({1'b1, 23'd0, SKEW_I});
    commands.push_back(32'h0000_9ABC);
    commands.push_back({1'b0, 23'd0, SKEW_I});
    u_ring.transaction(commands, data);
    if (data.size() == 3 && (data[0] !== 32'd0 || data[1] !== 32'h0000_1234 || data[2] !== 32'h0000_9ABC)) begin
      error($sformatf("reads around writes in one packet return %h %h %h, expected 0 1234 9ABC", data[0], data[1], data[2]));
    end
    u_ring.write_register(SKEW_I, 32'd0);

    // send nine reads, then clear ring_error
    commands.delete();
    for (int index = 0; index < 9; index++) begin
      commands.push_back({1'b0, 23'd0, ID});
    end
    u_ring.transaction(commands, data);
    u_ring.check_register(FLAGS, RING_ERROR, RING_ERROR, "ring_error after nine reads");
    u_ring.write_register(FLAGS, 32'd0);
    u_ring.check_register(FLAGS, RING_ERROR, RING_ERROR, "ring_error after writing 0");
    u_ring.write_register(FLAGS, RING_ERROR);
    u_ring.check_register(FLAGS, 32'd0, RING_ERROR, "ring_error after writing 1");

    // send a write without its data
    commands.delete();
    commands.push_back({1'b0, 23'd0, NCO_W});
    commands.push_back({1'b1, 23'd0, SKEW_Q});
    u_ring.request(commands, 1, data);
    if (data.size() == 1 && data[0] !== 32'h00D5_5555) begin
      error($sformatf("read before a write without data returns %h", data[0]));
    end
    u_ring.check_register(FLAGS, RING_ERROR, RING_ERROR, "ring_error after a write without data");
    u_ring.check_register(SKEW_Q, 32'd0, 32'hFFFF_FFFF, "SKEW_Q after a write without data");
    u_ring.write_register(FLAGS, RING_ERROR);

    // send a header-only packet
    commands.delete();
    u_ring.request(commands, 0, data);
    u_ring.check_register(ID, 32'hDA15_0100, 32'hFFFF_FF00, "read after a header-only packet");
    u_ring.check_register(FLAGS, 32'd0, RING_ERROR, "no ring_error from a header-only packet");
  endtask

  // Read-write register by index
  function automatic logic [7:0] read_write_address(int index);
    case (index)
      0: return CONTROL;
      1, 2, 3, 4: return OFFSET0 + 8'(index - 1);
      5, 6, 7, 8: return GAIN0 + 8'(index - 5);
      9: return SKEW_I;
      10: return SKEW_Q;
      11: return ADAPT;
      12: return NCO_W;
      13: return NCO_INVERSE_W;
      default: return LOOP;
    endcase
  endfunction

  // Read the fifteen read-write registers
  task automatic read_write_registers(output logic [31:0] values [$]);
    logic [31:0] commands [$];
    logic [31:0] data [$];
    values.delete();
    for (int first = 0; first < 15; first += 5) begin
      commands.delete();
      for (int index = first; index < first + 5; index++) begin
        commands.push_back({1'b0, 23'd0, read_write_address(index)});
      end
      u_ring.transaction(commands, data);
      foreach (data[index]) begin
        values.push_back(data[index]);
      end
    end
  endtask

  // Empty aliases of the read-write registers
  // Each alias sets one address bit that the register's own address lacks and lands on an
  // address that holds no register, so every write must be ignored.
  task automatic check_register_aliases();
    logic [31:0] saved [$];
    logic [31:0] current [$];
    logic [31:0] commands [$];
    logic [31:0] data [$];
    logic [7:0] address;
    read_write_registers(saved);
    if (saved.size() != 15) begin
      error($sformatf("read %0d of 15 read-write registers", saved.size()));
      return;
    end

    // write the inverted value to every alias
    commands.delete();
    for (int index = 0; index < 15; index++) begin
      address = read_write_address(index);
      for (int alias_bit = 3; alias_bit < 8; alias_bit++) begin
        if (!address[alias_bit] && (alias_bit >= 5 || (address | (8'd1 << alias_bit)) >= 8'h18)) begin
          commands.push_back({1'b1, 23'd0, address | (8'd1 << alias_bit)});
          commands.push_back(~saved[index]);
        end
      end
    end
    note($sformatf("%0d writes to empty aliases of the read-write registers", commands.size() / 2));
    u_ring.transaction(commands, data);

    // compare every register
    read_write_registers(current);
    for (int index = 0; index < 15 && index < current.size(); index++) begin
      if (current[index] !== saved[index]) begin
        error($sformatf("register %02h reads %h after writes to empty aliases, expected %h",
                        read_write_address(index), current[index], saved[index]));
      end
    end
    u_ring.check_register(FLAGS, 32'd0, RING_ERROR, "no ring_error from alias writes");
  endtask

  // Ring timing checks
  task automatic check_ring_timing();
    logic [31:0] commands [$];
    logic [31:0] data [$];
    int lengths [$];
    u_ring.ready_force = 1;
    u_ring.gap_percent = 0;
    wait_cycles(20);

    // forward two packets back to back
    u_ring.probe_in.delete();
    u_ring.probe_out.delete();
    u_ring.probe = 1;
    lengths.push_back(6);
    lengths.push_back(3);
    u_ring.forward_packets(8'h44, lengths);
    u_ring.drain(100);
    u_ring.probe = 0;
    if (u_ring.probe_in.size() != 9 || u_ring.probe_out.size() != 9) begin
      error($sformatf("probe saw %0d words in and %0d out, expected 9", u_ring.probe_in.size(), u_ring.probe_out.size()));
    end
    else begin
      for (int index = 0; index < 9; index++) begin
        if (!cycles_apart(u_ring.probe_out[index], u_ring.probe_in[index], 2)) begin
          error($sformatf("forwarded word %0d left %0.2f cycles after it was taken, expected 2",
                          index, (u_ring.probe_out[index] - u_ring.probe_in[index]) / period_ns));
        end
        if (index > 0 && !cycles_apart(u_ring.probe_out[index], u_ring.probe_out[index - 1], 1)) begin
          error($sformatf("gap before forwarded word %0d", index));
        end
      end
    end

    // time a response
    u_ring.probe_in.delete();
    u_ring.probe_out.delete();
    u_ring.probe = 1;
    commands.push_back({1'b0, 23'd0, ID});
    commands.push_back({1'b0, 23'd0, NCO_W});
    commands.push_back({1'b0, 23'd0, CONTROL});
    u_ring.transaction(commands, data);
    u_ring.probe = 0;
    if (u_ring.probe_in.size() != 4 || u_ring.probe_out.size() != 4) begin
      error($sformatf("probe saw %0d request words and %0d response words, expected 4 and 4", u_ring.probe_in.size(), u_ring.probe_out.size()));
    end
    else begin
      for (int index = 0; index < 4; index++) begin
        if (!cycles_apart(u_ring.probe_out[index], u_ring.probe_in[3], 4 + index)) begin
          error($sformatf("response word %0d left %0.2f cycles after the last request word, expected %0d",
                          index, (u_ring.probe_out[index] - u_ring.probe_in[3]) / period_ns, 4 + index));
        end
      end
    end

    // time back-pressure
    u_ring.probe_ready_fall.delete();
    u_ring.probe_ready_rise.delete();
    u_ring.probe_in_ready_fall.delete();
    u_ring.probe_in_ready_rise.delete();
    u_ring.probe = 1;
    fork
      u_ring.forward(8'h47, 40);
    join_none
    wait_cycles(12);
    u_ring.ready_force = 0;
    wait_cycles(7);
    u_ring.ready_force = 1;
    u_ring.drain(200);
    u_ring.probe = 0;
    if (u_ring.probe_ready_fall.size() != 1 || u_ring.probe_in_ready_fall.size() != 1
        || u_ring.probe_ready_rise.size() != 1 || u_ring.probe_in_ready_rise.size() != 1) begin
      error($sformatf("back-pressure probe saw %0d/%0d falls and %0d/%0d rises of ctrl_out_tready/ctrl_in_tready",
                      u_ring.probe_ready_fall.size(), u_ring.probe_in_ready_fall.size(),
                      u_ring.probe_ready_rise.size(), u_ring.probe_in_ready_rise.size()));
    end
    else begin
      if (!cycles_apart(u_ring.probe_in_ready_fall[0], u_ring.probe_ready_fall[0], 2)) begin
        error($sformatf("ctrl_in_tready fell %0.2f cycles after ctrl_out_tready, expected 2",
                        (u_ring.probe_in_ready_fall[0] - u_ring.probe_ready_fall[0]) / period_ns));
      end
      if (!cycles_apart(u_ring.probe_in_ready_rise[0], u_ring.probe_ready_rise[0], 2)) begin
        error($sformatf("ctrl_in_tready rose %0.2f cycles after ctrl_out_tready, expected 2",
                        (u_ring.probe_in_ready_rise[0] - u_ring.probe_ready_rise[0]) / period_ns));
      end
    end
    u_ring.ready_force = -1;
  endtask

  // Mixed ring traffic
  task automatic ring_traffic(input int count);
    logic [31:0] commands [$];
    logic [31:0] data [$];
    int choice;
    for (int index = 0; index < count; index++) begin
      choice = int'(next_random() % 10);
      if (choice == 0) begin
        u_ring.send_null(1);
      end
      else if (choice < 3) begin
        commands.delete();
        for (int read = 0; read < 1 + int'(next_random() % 8); read++) begin
          commands.push_back({1'b0, 23'd0, NCO_W});
        end

        // Send the reads without waiting, so that the next packet meets their response.
        fork
          u_ring.transaction(commands, data);
        join_none
        wait_cycles(1);
      end
      else begin
        u_ring.forward(8'h40 + 8'(next_random() % 128), 1 + int'(next_random() % 12));
      end
    end
    u_ring.drain(4000);
  endtask

  // Burst of eight reads
  task automatic read_burst(input logic [7:0] address, output bit found, output realtime update_edge);
    logic [31:0] commands [$];
    logic [31:0] data [$];
    found = 0;
    for (int index = 0; index < 8; index++) begin
      commands.push_back({1'b0, 23'd0, address});
    end
    u_ring.probe_in.delete();
    u_ring.probe = 1;
    u_ring.transaction(commands, data);
    u_ring.probe = 0;
    if (data.size() != 8 || u_ring.probe_in.size() != 9) begin
      return;
    end
    for (int index = 1; index < 8; index++) begin
      if (data[index] != data[index - 1] && !found) begin
        found = 1;

        // A read in the cycle of an update returns the old value, so the update is in read index-1's cycle.
        update_edge = u_ring.probe_in[index] + 2.0 * period_ns;
      end
    end
  endtask

  // Catch an update to the cycle
  task automatic catch_update(input logic [7:0] address, output bit found, output realtime update_edge);
    int bursts;
    found = 0;
    bursts = 0;
    while (!found && bursts < 3000) begin
      bursts++;
      read_burst(address, found, update_edge);
      wait_cycles(next_random() % 8);
    end
  endtask

  // Write a register in a chosen cycle
  task automatic write_in_cycle(input realtime change_edge, input logic [7:0] address, input logic [31:0] value,
                                input logic [7:0] other, output logic [31:0] written, output logic [31:0] other_value,
                                output int steps);
    logic [31:0] commands [$];
    logic [31:0] data [$];
    logic [31:0] step_before;

    // read STEP_COUNT before
    wait_edge(change_edge - 40.0 * period_ns);
    u_ring.read_register(STEP_COUNT, step_before);

    // Offer the write so that its data word is taken two edges before the register changes.
    wait_edge(change_edge - 5.0 * period_ns);
    u_ring.probe_in.delete();
    u_ring.probe = 1;
    u_ring.write_register(address, value);
    u_ring.probe = 0;
    if (u_ring.probe_in.size() != 3 || !cycles_apart(change_edge, u_ring.probe_in[2], 2)) begin
      error($sformatf("the write to register %02h missed its cycle", address));
    end

    // read back after the step
    wait_cycles(120);
    commands.push_back({1'b0, 23'd0, address});
    commands.push_back({1'b0, 23'd0, other});
    commands.push_back({1'b0, 23'd0, STEP_COUNT});
    u_ring.transaction(commands, data);
    written = (data.size() == 3) ? data[0] : 32'hXXXX_XXXX;
    other_value = (data.size() == 3) ? data[1] : 32'hXXXX_XXXX;
    steps = (data.size() == 3) ? int'(data[2][15:0]) - int'(step_before[15:0]) : -1;
  endtask

  // Distance of two 16-bit values
  function automatic int distance16(logic [31:0] first, logic [31:0] second);
    int difference;
    difference = int'($signed(first[15:0])) - int'($signed(second[15:0]));
    return (difference < 0) ? -difference : difference;
  endfunction

  // Update collision checks
  task automatic check_update_collision();
    logic [31:0] offset0;
    logic [31:0] offset1;
    logic [31:0] written;
    logic [31:0] other_value;
    logic [31:0] target_value;
    realtime first_edge;
    realtime update_edge;
    int steps;
    bit found;
    u_ring.ready_force = 1;
    u_ring.gap_percent = 0;

    // locate an OFFSET0 update
    catch_update(OFFSET0, found, first_edge);
    if (!found) begin
      error("no OFFSET0 update could be located to the cycle");
      u_ring.ready_force = -1;
      return;
    end

    // check the turnover
    update_edge = first_edge + real'(TURNOVER_WITH_STEP) * period_ns;
    wait_edge(update_edge - 6.0 * period_ns);
    read_burst(OFFSET0, found, update_edge);
    if (!found || !cycles_apart(update_edge, first_edge, TURNOVER_WITH_STEP)) begin
      error($sformatf("OFFSET0 did not step again %0d cycles after %0.3f us", TURNOVER_WITH_STEP, first_edge / 1000.0));
      u_ring.ready_force = -1;
      return;
    end
    note($sformatf("OFFSET0 updates at %0.3f and %0.3f us, %0d cycles apart",
                   first_edge / 1000.0, update_edge / 1000.0, TURNOVER_WITH_STEP));

    // write in the update cycle
    update_edge += real'(TURNOVER_WITH_STEP) * period_ns;
    u_ring.read_register(OFFSET0, offset0);
    target_value = {16'd0, offset0[15:0] + 16'h2000};
    write_in_cycle(update_edge, OFFSET0, target_value, OFFSET0 + 8'd1, written, other_value, steps);
    note($sformatf("OFFSET0 %h after a write of %h in its update cycle, %0d step", written, target_value, steps));
    if (written !== target_value) begin
      error($sformatf("OFFSET0 %h after a write of %h in the cycle of its update, the write must win", written, target_value));
    end
    if (steps != 1) begin
      error($sformatf("%0d steps completed around the colliding write, expected 1", steps));
    end

    // write one cycle before the update
    update_edge += real'(TURNOVER_WITH_STEP) * period_ns;
    u_ring.read_register(OFFSET0, offset0);
    target_value = {16'd0, offset0[15:0] + 16'h2000};
    write_in_cycle(update_edge - period_ns, OFFSET0, target_value, OFFSET0 + 8'd1, written, other_value, steps);
    note($sformatf("OFFSET0 %h after a write of %h one cycle before its update", written, target_value));
    if (distance16(written, target_value) >= 16'h1000) begin
      error($sformatf("OFFSET0 %h after a write of %h one cycle before its update, stepped from a stale value", written, target_value));
    end

    // write OFFSET1 in OFFSET0's update cycle
    update_edge += real'(TURNOVER_WITH_STEP) * period_ns;
    u_ring.read_register(OFFSET0 + 8'd1, offset1);
    target_value = {16'd0, offset1[15:0] + 16'h2000};
    write_in_cycle(update_edge, OFFSET0 + 8'd1, target_value, OFFSET0, written, other_value, steps);
    note($sformatf("OFFSET1 %h after a write of %h in OFFSET0's update cycle", written, target_value));
    if (distance16(written, target_value) >= 16'h1000) begin
      error($sformatf("OFFSET1 %h after a write of %h in OFFSET0's update cycle, the write was undone", written, target_value));
    end
    u_ring.ready_force = -1;
  endtask

  // Skew registers under constant lane words
  // The previous and next totals of a constant stream are equal, so from the second turnover
  // of data on every skew step is zero, also while the products are negative. Every lane sends
  // the same training words, so both rails see the same stream through the first step.
  task automatic check_skew_steady();
    logic [31:0] commands [$];
    logic [31:0] first [$];
    logic [31:0] second [$];
    int steps;
    commands.push_back({1'b0, 23'd0, SKEW_I});
    commands.push_back({1'b0, 23'd0, SKEW_Q});
    commands.push_back({1'b0, 23'd0, STEP_COUNT});
    u_ring.transaction(commands, first);
    wait_cycles(2 * TURNOVER_WITH_STEP + 200);
    u_ring.transaction(commands, second);
    if (first.size() != 3 || second.size() != 3) begin
      return;
    end
    steps = int'(second[2][15:0]) - int'(first[2][15:0]);
    note($sformatf("SKEW_I %h and SKEW_Q %h, then %h and %h after %0d steps on constant words",
                   first[0][15:0], first[1][15:0], second[0][15:0], second[1][15:0], steps));
    if (steps < 2) begin
      error($sformatf("%0d estimator steps in two turnovers, expected 2", steps));
    end
    if (second[0] !== first[0] || second[1] !== first[1]) begin
      error("a skew register moved under constant lane words, whose skew estimate is zero");
    end

    // The I and Q rails carry the same words and were never written apart, so their skews match.
    if (second[0] !== second[1]) begin
      error($sformatf("SKEW_I %h and SKEW_Q %h differ, though both rails carry the same words", second[0][15:0], second[1][15:0]));
    end
  endtask

  // Occupancy with one lane in reset
  // Every other reader reloads from its write pointer and follows two words behind.
  function automatic void check_masked_occupancy(input int lane, input logic [31:0] value);
    for (int other = 0; other < 4; other++) begin
      if (other == lane && value[8 * other +: 8] !== 8'd0) begin
        error($sformatf("lane %0d holds %0d words in reset, expected 0", other, value[8 * other +: 8]));
      end
      if (other != lane && value[8 * other +: 8] > 8'd4) begin
        error($sformatf("lane %0d holds %0d words while lane %0d is in reset, expected at most 4",
                        other, value[8 * other +: 8], lane));
      end
    end
  endfunction

  // Flags and occupancy with one lane in reset
  // Every word carries a PRBS error here, so the other lanes flag in every cycle while the lane
  // in reset must raise no flag.
  task automatic check_masked_lane(input int lane);
    logic [31:0] commands [$];
    logic [31:0] data [$];
    logic [31:0] lane_bits;
    u_ring.ready_force = 1;
    lane_rst_n[lane] = 1'b0;
    wait_cycles(12);

    // clear FLAGS, then read it and OCCUPANCY a few cycles later
    commands.push_back({1'b1, 23'd0, FLAGS});
    commands.push_back(ALL_FLAGS);
    for (int index = 0; index < 3; index++) begin
      commands.push_back({1'b1, 23'd0, 8'h07});
      commands.push_back(32'd0);
    end
    commands.push_back({1'b0, 23'd0, FLAGS});
    commands.push_back({1'b0, 23'd0, OCCUPANCY});
    u_ring.transaction(commands, data);
    wait_cycles(20);
    lane_rst_n[lane] = 1'b1;
    if (data.size() == 2) begin
      note($sformatf("lane %0d in reset: FLAGS %h, OCCUPANCY %0d %0d %0d %0d", lane, data[0],
                     data[1][7:0], data[1][15:8], data[1][23:16], data[1][31:24]));
      lane_bits = (32'h0000_0111 << lane) & (OVERFLOW | UNDERFLOW | PRBS_ERROR);
      if ((data[0] & lane_bits) !== 32'd0) begin
        error($sformatf("FLAGS %h while lane %0d is in reset, its flags must stay clear", data[0], lane));
      end
      if ((data[0] & PRBS_ERROR & ~lane_bits) !== (PRBS_ERROR & ~lane_bits)) begin
        error($sformatf("FLAGS %h, expected PRBS errors from the other lanes", data[0]));
      end

      check_masked_occupancy(lane, data[1]);
    end
    wait_cycles(300);
    u_ring.ready_force = -1;
  endtask

  // Handshake after one and two arms
  // STATUS is read every three cycles from the arm write on. A second arm during the first
  // transfer is held and sent after it. A transfer passes two synchronizers each way, so the
  // second one keeps the busy bit high for at least four more cycles.
  task automatic check_arm_busy(input int lane);
    logic [31:0] commands [$];
    logic [31:0] data [$];
    int busy_end [2];
    string pattern;
    u_ring.ready_force = 1;
    for (int arms = 1; arms <= 2; arms++) begin
      commands.delete();
      for (int index = 0; index < arms; index++) begin
        commands.push_back({1'b1, 23'd0, LANE_ARM});
        commands.push_back(32'(1 << lane));
      end
      for (int index = 0; index < 8; index++) begin
        commands.push_back({1'b0, 23'd0, STATUS});
        commands.push_back({1'b1, 23'd0, 8'h07});
        commands.push_back(32'd0);
      end
      u_ring.transaction(commands, data);
      busy_end[arms - 1] = -1;
      pattern = "";
      foreach (data[index]) begin
        pattern = {pattern, data[index][10 + lane] ? "1" : "0"};

        // Count cycles from the first arm's data word to the read's command word.
        if (data[index][10 + lane]) begin
          busy_end[arms - 1] = 2 * arms - 1 + 3 * index;
        end
        if ((data[index][13:10] & ~(4'd1 << lane)) !== 4'd0) begin
          error($sformatf("STATUS %h after an arm of lane %0d shows another lane busy", data[index], lane));
        end
      end
      note($sformatf("lane %0d busy every three cycles after %0d arm write(s): %s", lane, arms, pattern));
      if (busy_end[arms - 1] < 0) begin
        error($sformatf("lane %0d never showed busy after %0d arm write(s)", lane, arms));
      end
      wait_cycles(200);
      u_ring.check_register(STATUS, 32'd0, 32'h0000_3C00, "handshakes idle after an arm");
    end
    if (busy_end[1] < busy_end[0] + 4) begin
      error($sformatf("lane %0d busy until cycle %0d after two arms and %0d after one, the second arm was not sent",
                      lane, busy_end[1], busy_end[0]));
    end
    u_ring.ready_force = -1;
  endtask

  // Wait for a rising edge of a lane clock
  task automatic wait_lane_edge(input int lane);
    case (lane)
      0: @(posedge lane_clk0);
      1: @(posedge lane_clk1);
      2: @(posedge lane_clk2);
      default: @(posedge lane_clk3);
    endcase
  endtask

  // Time of the next rising core edge
  function automatic realtime next_core_edge();
    return ($floor($realtime / period_ns - 0.5) + 1.5) * period_ns;
  endfunction

  // Core and lane reset released together
  // The release lies between a lane edge and the next core edge, so the core's reader reloads
  // before the lane's first write reaches the pointer synchronizer. The reader then takes the
  // lane's first word from address 0, and a stale word left there before the reset would show
  // its PRBS error flag, which an unlocked lane never sets.
  task automatic check_joint_release(input int lane, input logic [31:0] expected_errors);
    logic [31:0] value;
    realtime lane_edge;
    u_ring.ready_force = 1;

    // hold both in reset
    #(period_ns * 0.3);
    rst_n = 1'b0;
    lane_rst_n[lane] = 1'b0;
    control_value = CONTROL_RESET;
    in_segment = 0;
    wait_cycles(8);

    // release both halfway from a lane edge to the next core edge
    wait_lane_edge(lane);
    lane_edge = $realtime;
    #((next_core_edge() - lane_edge) / 2.0);
    rst_n = 1'b1;
    lane_rst_n[lane] = 1'b1;
    u_ring.send_null(0);
    wait_cycles(40);

    // only the locked lanes flag their words
    read_flags(value);
    note($sformatf("FLAGS %h after the core and lane %0d left reset together", value, lane));
    if ((value & PRBS_ERROR) !== expected_errors) begin
      error($sformatf("FLAGS %h after the core and lane %0d left reset together, expected PRBS errors %h from the locked lanes alone",
                      value, lane, expected_errors));
    end
    wait_cycles(300);
    u_ring.check_register(STATUS, 32'd0, 32'h0000_3C00, "handshakes idle after a joint release");
    u_ring.ready_force = -1;
  endtask

  // Short core resets in the resend handshake
  // Each pulse falls between two core edges, a chosen number of lane edges after the resend of
  // an ordinary core reset, so in some of them the lane still holds its acknowledge when the
  // core leaves reset. A resend starts on the third edge after the release and passes two
  // synchronizers each way, so every lane stays busy for at least ten more cycles.
  task automatic check_short_core_reset(input int lane);
    logic [31:0] commands [$];
    logic [31:0] data [$];
    realtime lane_edge;
    realtime pulse;
    realtime release_edge;
    int cycle;
    string pattern;
    u_ring.ready_force = 1;
    for (int edges = 2; edges <= 6; edges++) begin

      // ordinary core reset, whose resend starts on the fifth edge after rst_n rises
      #(period_ns * 0.3);
      rst_n = 1'b0;
      control_value = CONTROL_RESET;
      wait_cycles(6);
      #(period_ns * 0.2);
      rst_n = 1'b1;
      fork
        u_ring.send_null(0);
      join_none
      wait_cycles(5);

      // pulse the reset after the chosen lane edge
      repeat (edges) wait_lane_edge(lane);
      lane_edge = $realtime;
      pulse = (next_core_edge() - lane_edge) / 3.0;
      #(pulse);
      rst_n = 1'b0;
      #(pulse);
      rst_n = 1'b1;
      release_edge = next_core_edge() + period_ns;
      u_ring.send_null(0);

      // read STATUS every three cycles
      commands.delete();
      for (int index = 0; index < 4; index++) begin
        commands.push_back({1'b0, 23'd0, STATUS});
        commands.push_back({1'b1, 23'd0, 8'h07});
        commands.push_back(32'd0);
      end
      u_ring.probe_in.delete();
      u_ring.probe = 1;
      u_ring.transaction(commands, data);
      u_ring.probe = 0;
      if (data.size() != 4 || u_ring.probe_in.size() != 13) begin
        error($sformatf("STATUS reads after a short core reset returned %0d words", data.size()));
        continue;
      end

      // check the reads whose command came within eight cycles of the release
      pattern = "";
      foreach (data[index]) begin
        cycle = int'((u_ring.probe_in[1 + 3 * index] - release_edge) / period_ns + 0.5);
        pattern = {pattern, $sformatf(" %0d:%h", cycle, data[index][13:10])};
        if (cycle <= 8 && data[index][13:10] !== 4'hF) begin
          error($sformatf("STATUS %h in cycle %0d after a short core reset %0d lane %0d edges into the resend, every lane must still be busy",
                          data[index], cycle, edges, lane));
        end
      end
      note($sformatf("core reset pulse %0d lane %0d edges into the resend, busy bits by cycle:%s", edges, lane, pattern));
      wait_cycles(300);
      u_ring.check_register(STATUS, 32'd0, 32'h0000_3C00, "handshakes idle after a short core reset");
    end
    u_ring.ready_force = -1;
  endtask

  // Ring run
  task automatic run_ring();
    logic [31:0] value;
    logic [31:0] commands [$];
    logic [31:0] data [$];
    bit aligned;

    // The first marker comes late enough for the register tests. The alternating data words
    // give checker errors in every word, so every lane raises a PRBS error in every cycle. The
    // even lanes carry +341 and the odd lanes -342, so the lag-one products are negative and
    // the previous and next totals are equal.
    first_marker = 3000;
    data_start = first_marker + SEQUENCE_WORDS + 1500;
    data_count = 200000;
    for (int index = 0; index < data_count; index++) begin
      u_lane0.data_word[index] = 10'h155;
      u_lane1.data_word[index] = 10'h2AA;
      u_lane2.data_word[index] = 10'h155;
      u_lane3.data_word[index] = 10'h2AA;
    end
    u_lane0.configure(6, 1, 0.8, 0.5, 44.0);
    u_lane1.configure(14, 5, 4.2, 0.75, 38.0);
    u_lane2.configure(36, 9, 2.6, 0.62, 52.0);
    u_lane3.configure(50, 3, 6.9, 0.88, 34.0);
    power_up();
    u_ring.ready_percent = 70;
    check_register_map();
    check_ring_timing();
    note("register map and ring timing checked");
    u_ring.ready_percent = 60;
    u_ring.gap_percent = 20;
    ring_traffic(60);
    u_ring.gap_percent = 0;
    note($sformatf("%0d packets forwarded and %0d responses in order", u_ring.forwarded_packets, u_ring.response_packets));

    // adapt with the shortest window
    u_ring.write_register(ADAPT, 32'h0000_0333);
    write_control((CONTROL_RESET & ~WINDOW_LOG2) | ADAPT_ENABLE | 32'h0000_3000);
    wait_aligned(330.0, aligned);
    if (!aligned) begin
      error("no alignment");
      return;
    end
    note("aligned, waiting for the data words");
    wait_cycles(2500);

    // clear FLAGS under continuous PRBS errors
    commands.delete();
    for (int index = 0; index < 9; index++) begin
      commands.push_back({1'b0, 23'd0, ID});
    end
    u_ring.transaction(commands, data);
    u_ring.ready_force = 1;
    commands.delete();
    commands.push_back({1'b1, 23'd0, FLAGS});
    commands.push_back(RING_ERROR | PRBS_ERROR);
    commands.push_back({1'b0, 23'd0, FLAGS});
    u_ring.transaction(commands, data);
    u_ring.ready_force = -1;
    if (data.size() == 1 && (data[0][11:8] !== 4'hF || data[0][13] !== 1'b0)) begin
      error($sformatf("FLAGS %h right after clearing prbs_error under continuous errors and ring_error, expected prbs_error kept and ring_error cleared", data[0]));
    end

    // collide writes with updates
    check_update_collision();
    check_skew_steady();

    // reset lane 1 under PRBS errors
    check_masked_lane(1);

    // Release lane 3 with the core. Lane 1 lost its lock in its own reset, so only lanes 0 and 2 flag errors.
    check_joint_release(3, 32'h0000_0500);

    // pulse the core reset, then arm every lane
    check_short_core_reset(0);
    for (int lane = 0; lane < 4; lane++) begin
      check_arm_busy(lane);
    end

    // arm lane 0 three times
    u_ring.ready_force = 1;
    u_ring.write_register(LANE_ARM, 32'h0000_0001);
    u_ring.write_register(LANE_ARM, 32'h0000_0001);
    u_ring.write_register(LANE_ARM, 32'h0000_0001);
    u_ring.read_register(STATUS, value);
    note($sformatf("STATUS %h after three arm writes to lane 0", value));
    wait_cycles(300);
    u_ring.check_register(STATUS, 32'd0, 32'h0000_3C00, "handshakes idle after arm writes");
    u_ring.ready_force = -1;
    u_ring.drain(400);
  endtask

  // Lane word of a sum of two tones
  function automatic logic [9:0] tone_word(real time_samples, real bias);
    real value;
    value = bias + 200.0 * $sin(2.0 * 3.14159265358979 * 0.05 * time_samples)
          + 120.0 * $sin(2.0 * 3.14159265358979 * 0.11 * time_samples + 1.0);
    return 10'($rtoi(value + 512.5) - 512);
  endfunction

  // Adaptation run
  task automatic run_adaptation();
    logic [31:0] commands [$];
    logic [31:0] earlier [$];
    logic [31:0] later [$];
    logic [31:0] written;
    logic [31:0] skew_after;
    logic [31:0] no_adapt;
    realtime skew_edge;
    int steps;
    bit found;

    // The odd samples of the I rail are taken a tenth of a rail period late, so every skew step
    // moves SKEW_I. The offset of 40 LSB on the I rail moves OFFSET0 in every step.
    first_marker = 200;
    data_start = first_marker + SEQUENCE_WORDS + 1000;
    data_count = 40000;
    for (int index = 0; index < data_count; index++) begin
      u_lane0.data_word[index] = tone_word(2.0 * real'(index), 40.0);
      u_lane1.data_word[index] = tone_word(2.0 * real'(index) + 1.1, 40.0);
      u_lane2.data_word[index] = tone_word(2.0 * real'(index) + 7.0, -25.0);
      u_lane3.data_word[index] = tone_word(2.0 * real'(index) + 8.0, -25.0);
    end
    u_lane0.configure(21, 4, 2.2, 0.62, 39.0);
    u_lane1.configure(5, 7, 6.4, 0.88, 47.0);
    u_lane2.configure(44, 0, 0.7, 0.5, 55.0);
    u_lane3.configure(58, 2, 4.9, 1.0, 33.0);
    power_up();

    // adapt with the shortest window and a skew shift of 2
    u_ring.write_register(ADAPT, 32'h0000_0211);
    write_control((CONTROL_RESET & ~WINDOW_LOG2) | ADAPT_ENABLE | 32'h0000_3000);
    wait_aligned(330.0, found);
    if (!found) begin
      error("no alignment");
      return;
    end
    while (lane_edges(3) < data_start + 200) begin
      wait_cycles(100);
    end
    note("aligned, data words flowing");

    // locate a SKEW_I update to the cycle
    u_ring.ready_force = 1;
    catch_update(SKEW_I, found, skew_edge);
    if (!found) begin
      error("no SKEW_I update could be located to the cycle");
      return;
    end
    note($sformatf("SKEW_I updated at %0.3f us", skew_edge / 1000.0));

    // read the registers before the next step
    commands.push_back({1'b0, 23'd0, OFFSET0});
    commands.push_back({1'b0, 23'd0, SKEW_I});
    commands.push_back({1'b0, 23'd0, SKEW_Q});
    u_ring.transaction(commands, earlier);

    // Clear adapt_enable 24 cycles before the next SKEW_I update, after the offset and GAIN1 updates.
    no_adapt = control_value & ~ADAPT_ENABLE;
    control_value = no_adapt;
    write_in_cycle(skew_edge + real'(TURNOVER_WITH_STEP - 24) * period_ns, CONTROL, no_adapt, SKEW_I, written, skew_after, steps);
    u_ring.transaction(commands, later);
    if (earlier.size() != 3 || later.size() != 3) begin
      error("register reads around the cut step failed");
      return;
    end
    note($sformatf("step cut by adapt_enable: OFFSET0 %h to %h, SKEW_I %h to %h, SKEW_Q %h to %h, %0d steps counted",
                   earlier[0][15:0], later[0][15:0], earlier[1][15:0], skew_after[15:0], earlier[2][15:0], later[2][15:0], steps));

    // the offsets stepped, the rest of the step was dropped
    if (written !== no_adapt) begin
      error($sformatf("CONTROL %h after a write of %h", written, no_adapt));
    end
    if (later[0] === earlier[0]) begin
      error("OFFSET0 did not step before adapt_enable was cleared, so the step never began");
    end
    if (skew_after !== earlier[1] || later[2] !== earlier[2]) begin
      error($sformatf("SKEW_I %h and SKEW_Q %h after adapt_enable was cleared in the step, expected %h and %h unchanged",
                      skew_after[15:0], later[2][15:0], earlier[1][15:0], earlier[2][15:0]));
    end
    if (steps != 0) begin
      error($sformatf("STEP_COUNT advanced by %0d over a step whose last update was dropped", steps));
    end

    // adapt again, and the next step moves SKEW_I
    write_control(no_adapt | ADAPT_ENABLE);
    wait_cycles(TURNOVER_WITH_STEP + 200);
    u_ring.transaction(commands, earlier);
    if (earlier.size() == 3) begin
      note($sformatf("one step after adaptation was set again: OFFSET0 %h, SKEW_I %h", earlier[0][15:0], earlier[1][15:0]));
      if (earlier[1] === skew_after) begin
        error("SKEW_I did not move in the step after adaptation was set again");
      end
    end
    u_ring.ready_force = -1;
    check_clean_flags("end of run");
  endtask

  // Entry
  initial begin
    real limit_us;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    wait (period_ns > 0.0);
    case (test_name)
      "ring": limit_us = 900.0;
      "adaptation": limit_us = 700.0;
      "alignment": limit_us = 1000.0;
      "resets_lane": limit_us = 1000.0;
      "errors": limit_us = 1300.0;
      default: limit_us = 3000.0;
    endcase
    fork
      watchdog(limit_us);
    join_none
    note($sformatf("core clock period %0.3f ns, watchdog %0.0f us", period_ns, limit_us));

    // Run every scenario from one call, because Verilator compiles a copy of a task for each call.
    case (test_name)
      "alignment": run_alignment();
      "workload", "convergence", "loop_plus200", "loop_minus200": begin
        run_scenario(test_name, test_name == "workload" || test_name == "convergence");
      end
      "resets_core": run_resets_core();
      "resets_lane": run_resets_lane();
      "errors": run_errors();
      "ring": run_ring();
      "adaptation": run_adaptation();
      default: error({"unknown test ", test_name});
    endcase
    finish();
  end

endmodule
