// Lane fixes on the routed netlist

module lanes_fix_tb;

  localparam longint SEQUENCE_WORDS = 32767;
  localparam real PERIOD_NS = 8.333;

  // Marker sequences
  // The lanes lock at their second marker, so the first one comes soon after the lanes leave
  // reset. It also keeps every read pointer at 128 or above when the first window after the core
  // reset of lp11 closes, so that the pointers alone allow the rewind.
  localparam longint FIRST_MARKER = 100;
  localparam longint LOCK_MARKER = FIRST_MARKER + SEQUENCE_WORDS;
  localparam longint RESET_MARKER = LOCK_MARKER + SEQUENCE_WORDS;
  localparam longint LATER_MARKER = RESET_MARKER + SEQUENCE_WORDS;

  // Bit error of lp7 on lane 0, the earliest lane
  localparam longint ERROR_WORD = LOCK_MARKER + 20;
  localparam int ERROR_BIT = 9;

  // Reader reload of lp11, in lane 0's words after the marker
  // Lanes 0 and 1 write their markers some words before it, lanes 2 and 3 some words after it.
  localparam longint RELOAD_WORD = 36;
  localparam int RELOAD_EDGES = 5;
  localparam int RESET_HOLD_CYCLES = 8;

  // Acquisition figures
  localparam int WINDOW_CYCLES = 70;
  localparam int REWIND_WORDS = 128;
  localparam int RESTART_CYCLES = 4;

  // Registers
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] STATUS = 8'h03;
  localparam logic [7:0] FLAGS = 8'h04;
  localparam logic [31:0] CONTROL_RAW = 32'h0000_4501;
  localparam logic [31:0] STATUS_ALIGNED = 32'h0000_0100;
  localparam logic [31:0] FLAGS_POINTER = 32'h0000_10FF;
  localparam logic [31:0] FLAGS_PRBS = 32'h0000_0F00;

  // Raw words compared after each alignment
  localparam int RAW_COMPARED = 256;

  // Clock and resets
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] lane_rst_n = 4'b0000;

  // Ports
  logic       lane_clk0;
  logic       lane_clk1;
  logic       lane_clk2;
  logic       lane_clk3;
  logic [9:0] lane_data0;
  logic [9:0] lane_data1;
  logic [9:0] lane_data2;
  logic [9:0] lane_data3;
  logic [63:0] out_tdata;
  logic [7:0]  out_tkeep;
  logic [1:0]  out_tuser;
  logic        out_tvalid;
  logic [31:0] ctrl_in_tdata;
  logic        ctrl_in_tvalid;
  logic        ctrl_in_tlast;
  logic        ctrl_in_tready;
  logic [31:0] ctrl_out_tdata;
  logic        ctrl_out_tvalid;
  logic        ctrl_out_tlast;
  logic        ctrl_out_tready;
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

  lane_source u_lane0 (.lane_clk(lane_clk0), .lane_data(lane_data0));
  lane_source u_lane1 (.lane_clk(lane_clk1), .lane_data(lane_data1));
  lane_source u_lane2 (.lane_clk(lane_clk2), .lane_data(lane_data2));
  lane_source u_lane3 (.lane_clk(lane_clk3), .lane_data(lane_data3));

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

  // Flop outputs in the netlist
  // The driver writes the include from the netlist: prbs_error_event and tag_seen of each reader.
  wire [3:0] prbs_event;
  wire [3:0] tag_seen;

  `include "gate_probes.svh"

  // Run state
  string  test_name;
  longint cycle = 0;
  bit     finished = 0;
  string  missed [$];
  int     passed_checks = 0;

  // Core clock at absolute edge times
  initial begin
    longint half_count;
    half_count = 0;
    forever begin
      half_count++;
      #(real'(half_count) * PERIOD_NS / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle++;
  end

  // Report progress
  function automatic void note(string message);
    $display("[%0.1f us] %s: %s", $realtime / 1000.0, test_name, message);
    $fflush();
  endfunction

  // Record a check
  function automatic void check(string name, bit passed, string detail);
    if (passed) begin
      passed_checks++;
      $display("[%0.1f us] %s: CHECK %s pass: %s", $realtime / 1000.0, test_name, name, detail);
    end
    else begin
      missed.push_back(name);
      $display("[%0.1f us] %s: CHECK %s MISS: %s", $realtime / 1000.0, test_name, name, detail);
    end
    $fflush();
  endfunction

  // End the run with the checks missed
  task automatic finish();
    string names;
    if (finished) begin
      return;
    end
    finished = 1;
    check("ring", u_ring.error_count == 0, $sformatf("%0d ring errors", u_ring.error_count));
    names = "";
    foreach (missed[index]) begin
      names = {names, (index == 0) ? "" : " ", missed[index]};
    end
    note($sformatf("%0d cycles, %0d checks passed, %0d missed", cycle, passed_checks, missed.size()));
    if (missed.size() == 0) begin
      $display("TEST %s PASS", test_name);
    end
    else begin
      $display("TEST %s FAIL missed %s", test_name, names);
    end
    $finish;
  endtask

  // Stop a run that hangs
  task automatic watchdog(input longint limit_cycles);
    while (cycle < limit_cycles) begin
      @(posedge core_clk);
    end
    check("watchdog", 0, $sformatf("run still going at cycle %0d", cycle));
    finish();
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

  // Words flagged for one inverted bit: its own word and those of the errors 14 and 15 bits later
  function automatic int error_words(int bit_position);
    int first;
    first = 9 - bit_position;
    return 1 + int'((first + 14) / 10 != first / 10) + int'((first + 15) / 10 != (first + 14) / 10);
  endfunction

  // Netlist monitors
  // Sampled at the falling edge, half a cycle clear of the flops' own edge.
  int     event_count [4];
  int     follow_count [4];
  longint tag_cycle [4];
  bit     monitor_on = 0;
  bit     raw_on = 0;
  longint aligned_cycle = -1;
  int     raw_beats = 0;
  logic [63:0] raw_word [RAW_COMPARED];

  always @(negedge core_clk) begin
    if (monitor_on) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (prbs_event[lane] === 1'b1) begin
          event_count[lane]++;
          if (aligned_cycle < 0) begin
            follow_count[lane]++;
          end
        end
        if (tag_seen[lane] === 1'b1 && tag_cycle[lane] < 0) begin
          tag_cycle[lane] = cycle;
        end
      end
    end

    // record the raw words, the first of which leaves one cycle after aligned rises
    if (raw_on && out_tvalid === 1'b1) begin
      if (aligned_cycle < 0) begin
        aligned_cycle = cycle - 1;
      end
      if (raw_beats < RAW_COMPARED) begin
        raw_word[raw_beats] = out_tdata;
      end
      raw_beats++;
    end
  end

  // Clear the monitors
  function automatic void clear_monitors();
    for (int lane = 0; lane < 4; lane++) begin
      event_count[lane] = 0;
      follow_count[lane] = 0;
      tag_cycle[lane] = -1;
    end
    aligned_cycle = -1;
    raw_beats = 0;
  endfunction

  // Lanes and resets

  task automatic start_lanes();
    u_lane0.configure(0, 0, 1.1, 0.0, 40.0);
    u_lane1.configure(20, 3, 3.9, 0.0, 40.0);
    u_lane2.configure(40, 6, 6.2, 0.0, 40.0);
    u_lane3.configure(60, 9, 0.5, 0.0, 40.0);
    u_lane0.first_marker = FIRST_MARKER;
    u_lane1.first_marker = FIRST_MARKER;
    u_lane2.first_marker = FIRST_MARKER;
    u_lane3.first_marker = FIRST_MARKER;
    u_lane0.period_ns = PERIOD_NS;
    u_lane1.period_ns = PERIOD_NS;
    u_lane2.period_ns = PERIOD_NS;
    u_lane3.period_ns = PERIOD_NS;
    u_lane0.seed = 11;
    u_lane1.seed = 23;
    u_lane2.seed = 37;
    u_lane3.seed = 41;
    u_lane0.start = 1;
    u_lane1.start = 1;
    u_lane2.start = 1;
    u_lane3.start = 1;
  endtask

  // Release the lanes, then the core, and send the null packet
  task automatic power_up();
    rst_n = 1'b0;
    lane_rst_n = 4'b0000;
    start_lanes();
    repeat (6) @(posedge core_clk);
    #(PERIOD_NS * 0.37);
    lane_rst_n = 4'b1111;
    repeat (4) @(posedge core_clk);
    #(PERIOD_NS * 0.2);
    rst_n = 1'b1;
    monitor_on = 1;
    u_ring.send_null(0);
    u_ring.write_register(CONTROL, CONTROL_RAW);
    note("resets released, raw output selected");
  endtask

  // Wait for the raw output to start, up to a cycle
  task automatic wait_aligned(input longint limit_cycle);
    while (aligned_cycle < 0 && cycle < limit_cycle) begin
      @(posedge core_clk);
    end
    while (aligned_cycle >= 0 && raw_beats < RAW_COMPARED && cycle < limit_cycle + RAW_COMPARED) begin
      @(posedge core_clk);
    end
  endtask

  // Index of the transmitted words that make up a raw word, or -1
  function automatic longint raw_index(logic [63:0] word, longint low, longint high);
    bit found;
    logic [9:0] sent;
    for (longint n = low; n <= high; n++) begin
      found = 1;
      for (int lane = 0; lane < 4; lane++) begin
        sent = lane_word(lane, n);
        if (word[16 * lane +: 16] !== {{6{sent[9]}}, sent}) begin
          found = 0;
        end
      end
      if (found) begin
        return n;
      end
    end
    return -1;
  endfunction

  // Compare the recorded raw words with the lanes' words from a first index
  task automatic check_raw_words(input string name, input longint first_index);
    int mismatches;
    longint found;
    mismatches = 0;
    for (int beat = 0; beat < RAW_COMPARED && beat < raw_beats; beat++) begin
      if (raw_index(raw_word[beat], first_index + beat, first_index + beat) < 0) begin
        mismatches++;
      end
    end
    if (raw_beats >= RAW_COMPARED && mismatches == 0) begin
      check(name, 1, $sformatf("%0d raw words from word %0d on every lane", RAW_COMPARED, first_index));
      return;
    end
    found = (raw_beats > 0) ? raw_index(raw_word[0], first_index - 400, first_index + 400) : -1;
    check(name, 0, $sformatf("%0d of %0d raw words differ from the lanes' words from %0d, first raw word is word %0d",
                             mismatches, raw_beats, first_index, found));
  endtask

  // Read FLAGS and check the pointer and alignment bits
  task automatic check_pointer_flags(input string name);
    logic [31:0] value;
    u_ring.read_register(FLAGS, value);
    check(name, (value & FLAGS_POINTER) === 32'd0,
          $sformatf("FLAGS %h, overflow %b, underflow %b, misalignment %b", value, value[3:0], value[7:4], value[12]));
  endtask

  // Tests

  // An error in lane 0's follow span is flagged once, when the word is read aligned
  task automatic run_lp7();
    logic [31:0] value;
    int expected_words;
    longint restart_cycle;
    bit first_lane;

    // invert one bit after the marker that the lanes lock on
    u_lane0.false_marker[ERROR_WORD] = ERROR_BIT;
    expected_words = error_words(ERROR_BIT);
    clear_monitors();
    power_up();
    u_ring.read_register(FLAGS, value);
    check("flags_before", value === 32'd0, $sformatf("FLAGS %h before the markers", value));

    // align on the second marker
    raw_on = 1;
    wait_aligned(LOCK_MARKER + 1000);
    check("aligned", aligned_cycle >= 0, $sformatf("raw output from cycle %0d", aligned_cycle));
    if (aligned_cycle < 0) begin
      return;
    end
    check_raw_words("raw_words", LOCK_MARKER + 2);

    // the error words lie between lane 0's tag and the restart
    restart_cycle = aligned_cycle - 2;
    first_lane = tag_cycle[0] >= 0;
    for (int lane = 1; lane < 4; lane++) begin
      first_lane &= tag_cycle[lane] > tag_cycle[0];
    end
    check("error_in_follow_span", first_lane && tag_cycle[0] + (ERROR_WORD + expected_words - LOCK_MARKER) + 2 < restart_cycle,
          $sformatf("lane tags at cycles %0d %0d %0d %0d, restart at %0d, error words %0d to %0d after lane 0's marker",
                    tag_cycle[0], tag_cycle[1], tag_cycle[2], tag_cycle[3], restart_cycle,
                    ERROR_WORD - LOCK_MARKER, ERROR_WORD - LOCK_MARKER + expected_words - 1));

    // the flag and the events
    repeat (300) @(posedge core_clk);
    u_ring.read_register(FLAGS, value);
    check("prbs_flag", (value & FLAGS_PRBS) === 32'h0000_0100, $sformatf("FLAGS %h, PRBS error bits %b", value, value[11:8]));
    check("prbs_event_count", event_count[0] == expected_words && event_count[1] + event_count[2] + event_count[3] == 0,
          $sformatf("%0d PRBS error events on lane 0 for %0d erroneous words (%0d in follow mode, %0d aligned), %0d on the other lanes",
                    event_count[0], expected_words, follow_count[0], event_count[0] - follow_count[0],
                    event_count[1] + event_count[2] + event_count[3]));
    check_pointer_flags("clean_flags");
  endtask

  // A core reset whose reload falls inside a marker sequence, realigned on that sequence
  task automatic run_lp11();
    logic [31:0] value;
    longint release_cycle;
    longint first_tag;
    longint late;
    int first_lane;
    bit in_span;

    // align after power-up
    clear_monitors();
    power_up();
    raw_on = 1;
    wait_aligned(LOCK_MARKER + 1000);
    check("aligned_before_reset", aligned_cycle >= 0, $sformatf("raw output from cycle %0d", aligned_cycle));
    if (aligned_cycle < 0) begin
      return;
    end
    check_raw_words("raw_words_before_reset", LOCK_MARKER + 2);
    check_pointer_flags("clean_flags_before_reset");

    // reset the core alone, so that the readers reload inside the next marker sequence
    while (u_lane0.edge_count < RESET_MARKER + RELOAD_WORD - RELOAD_EDGES - RESET_HOLD_CYCLES) begin
      @(posedge core_clk);
    end
    #(PERIOD_NS * 0.43);
    rst_n = 1'b0;
    raw_on = 0;
    monitor_on = 0;
    clear_monitors();
    repeat (RESET_HOLD_CYCLES) @(posedge core_clk);
    #(PERIOD_NS * 0.2);
    rst_n = 1'b1;
    release_cycle = cycle;
    monitor_on = 1;
    raw_on = 1;
    note($sformatf("core reset released at cycle %0d, lane 0 at word %0d, reload due at its word %0d",
                   release_cycle, u_lane0.edge_count, u_lane0.edge_count + RELOAD_EDGES));
    u_ring.send_null(0);
    u_ring.write_register(CONTROL, CONTROL_RAW);
    u_ring.read_register(STATUS, value);
    check("status_after_reset", (value & STATUS_ALIGNED) === 32'd0, $sformatf("STATUS %h after the reset", value));

    // wait for the realignment, at most one sequence and a window after the marker
    wait_aligned(release_cycle + SEQUENCE_WORDS + 1000);
    first_lane = -1;
    first_tag = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (tag_cycle[lane] >= 0 && (first_tag < 0 || tag_cycle[lane] < first_tag)) begin
        first_tag = tag_cycle[lane];
        first_lane = lane;
      end
    end

    // lanes 2 and 3 tag in the first window, lanes 0 and 1 later
    in_span = first_lane == 2 && tag_cycle[3] >= 0 && tag_cycle[3] <= first_tag + WINDOW_CYCLES;
    for (int lane = 0; lane < 2; lane++) begin
      in_span &= tag_cycle[lane] < 0 || tag_cycle[lane] > first_tag + WINDOW_CYCLES;
    end
    check("reload_in_span", in_span, $sformatf("first lane tag after the release on lane %0d, lane tags at cycles %0d %0d %0d %0d",
                                               first_lane, tag_cycle[0], tag_cycle[1], tag_cycle[2], tag_cycle[3]));

    // aligned on the same sequence, about a window and the rewind after the first tag
    late = (aligned_cycle >= 0 && first_tag >= 0) ? aligned_cycle - first_tag : -1;
    if (aligned_cycle < 0) begin
      check("realign_same_sequence", 0, "no alignment after the core reset");
      check("realign_by_next_sequence", 0, "no alignment after the core reset");
      return;
    end
    if (late >= REWIND_WORDS && late <= REWIND_WORDS + WINDOW_CYCLES + RESTART_CYCLES) begin
      check("realign_same_sequence", 1, $sformatf("aligned at cycle %0d, %0d cycles after the first tag", aligned_cycle, late));
      check("realign_by_next_sequence", 1, "aligned on the sequence of the reset");
      check_raw_words("raw_words", RESET_MARKER + REWIND_WORDS + 2);
    end
    else if (late >= SEQUENCE_WORDS - WINDOW_CYCLES - RESTART_CYCLES && late <= SEQUENCE_WORDS + WINDOW_CYCLES + RESTART_CYCLES) begin
      check("realign_same_sequence", 0, $sformatf("aligned at cycle %0d, %0d cycles after the first tag, one sequence later",
                                                  aligned_cycle, late));
      check("realign_by_next_sequence", 1, "aligned on the next sequence");
      check_raw_words("raw_words", LATER_MARKER + 2);
    end
    else begin
      check("realign_same_sequence", 0, $sformatf("aligned at cycle %0d, %0d cycles after the first tag", aligned_cycle, late));
      check("realign_by_next_sequence", 0, $sformatf("aligned %0d cycles after the first tag, on neither sequence", late));
    end

    // status and flags
    u_ring.read_register(STATUS, value);
    check("status_aligned", (value & STATUS_ALIGNED) !== 32'd0, $sformatf("STATUS %h", value));
    repeat (300) @(posedge core_clk);
    check_pointer_flags("clean_flags");
  endtask

  // Entry
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    fork
      watchdog((test_name == "lp11") ? LATER_MARKER + 4000 : LOCK_MARKER + 4000);
    join_none
    note($sformatf("gate-level run, core clock period %0.3f ns", PERIOD_NS));
    case (test_name)
      "lp7": run_lp7();
      "lp11": run_lp11();
      default: check("test", 0, {"unknown test ", test_name});
    endcase
    finish();
  end

endmodule
