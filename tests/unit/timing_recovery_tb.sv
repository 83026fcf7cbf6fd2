// Timing recovery unit testbench

module timing_recovery_tb;

  localparam int MAX_CYCLES = 8192;
  localparam int CASES = 4;
  localparam int REPORT_LIMIT = 8;
  localparam string CASE_DIRECTORY = "tests/cases/timing_recovery";

  // Loop latency steps, taken on the locked +200 ppm case
  // kp_shift drops from its reset value 9 to 5, so that the control word moves mu at once. At 0
  // the control word jumps so far that a third of the steps move a strobe a cycle early.
  localparam logic [23:0] STEP = 24'h100000;
  localparam logic [4:0] STEPPED_KP_SHIFT = 5'd5;
  localparam int STEP_TRIALS = 16;
  localparam int STEP_FIRST = 1500;
  localparam int STEP_SPACING = 61;
  localparam int ANSWER_WINDOW = 40;

  logic             clk;
  logic             rst_n = 1'b0;
  logic             aligned = 1'b0;
  logic             in_valid = 1'b0;
  logic [3:0][15:0] in_sample = '0;
  logic             loop_enable = 1'b1;
  logic [23:0]      nco_w = 24'hD55555;
  logic [17:0]      nco_inverse_w = 18'h04CCD;
  logic [4:0]       kp_shift = 5'd0;
  logic [4:0]       ki_shift = 5'd0;

  logic [1:0]       out_valid [3];
  logic [1:0][15:0] out_i [3];
  logic [1:0][15:0] out_q [3];
  logic [1:0]       out_centre [3];
  logic [23:0]      control_word [3];

  logic [127:0]     stimulus [MAX_CYCLES];
  logic [95:0]      expected_order1 [MAX_CYCLES];
  logic [95:0]      expected_order2 [MAX_CYCLES];
  logic [95:0]      expected_order3 [MAX_CYCLES];

  string            case_name [CASES] = '{"lock_plus_200ppm", "lock_minus_200ppm", "full_scale", "registers"};
  int               mismatches [3];
  int               interpolants [3];
  int               reported;
  int               failures;
  int               loop_limit = 18;

  logic [23:0]      step_offset = '0;
  logic             gain_step = 1'b0;
  logic [1:0]       stepped_valid [3];
  logic [1:0][15:0] stepped_i [3];
  logic [1:0][15:0] stepped_q [3];
  logic [1:0]       stepped_centre [3];
  logic [23:0]      stepped_control_word [3];

  // One instance of each Farrow order
  for (genvar order = 1; order <= 3; order++) begin : order_dut
    timing_recovery #(
      .FARROW_ORDER (order)
    ) dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .aligned       (aligned),
      .in_valid      (in_valid),
      .in_sample     (in_sample),
      .loop_enable   (loop_enable),
      .nco_w         (nco_w),
      .nco_inverse_w (nco_inverse_w),
      .kp_shift      (kp_shift),
      .ki_shift      (ki_shift),
      .out_valid     (out_valid[order - 1]),
      .out_i         (out_i[order - 1]),
      .out_q         (out_q[order - 1]),
      .out_centre    (out_centre[order - 1]),
      .control_word  (control_word[order - 1])
    );
  end

  // A second instance of each order, whose nco_w or kp_shift alone takes a step
  for (genvar order = 1; order <= 3; order++) begin : order_stepped
    timing_recovery #(
      .FARROW_ORDER (order)
    ) dut (
      .clk           (clk),
      .rst_n         (rst_n),
      .aligned       (aligned),
      .in_valid      (in_valid),
      .in_sample     (in_sample),
      .loop_enable   (loop_enable),
      .nco_w         (nco_w + step_offset),
      .nco_inverse_w (nco_inverse_w),
      .kp_shift      (gain_step ? STEPPED_KP_SHIFT : kp_shift),
      .ki_shift      (ki_shift),
      .out_valid     (stepped_valid[order - 1]),
      .out_i         (stepped_i[order - 1]),
      .out_q         (stepped_q[order - 1]),
      .out_centre    (stepped_centre[order - 1]),
      .control_word  (stepped_control_word[order - 1])
    );
  end

  // Core clock of the speed grade, 8.333 ns unless +period_ns gives another
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    $display("timing_recovery_tb: clock period %.3f ns", period_ns);
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    #2ms;
    $display("FAIL: watchdog expired");
    $fatal(1);
  end

  // Drive one cycle of stimulus
  task automatic drive(input logic [127:0] word);
    aligned = word[126];
    in_valid = word[125];
    loop_enable = word[124];
    kp_shift = word[123:119];
    ki_shift = word[118:114];
    nco_w = word[113:90];
    nco_inverse_w = word[89:72];
    in_sample = word[63:0];
  endtask

  // Compare one order with its expected word
  task automatic check(input int order, input int cycle, input logic [95:0] expected);
    logic [95:0] actual;
    actual = {out_valid[order], out_centre[order], control_word[order], 4'd0,
              out_q[order][1], out_i[order][1], out_q[order][0], out_i[order][0]};
    interpolants[order] += int'(out_valid[order][0]) + int'(out_valid[order][1]);
    if (actual !== expected) begin
      mismatches[order]++;
      if (reported < REPORT_LIMIT) begin
        reported++;
        $display("  mismatch order %0d cycle %0d: valid %b/%b centre %b/%b control word %h/%h i0 %h/%h q0 %h/%h i1 %h/%h q1 %h/%h (actual/expected)",
                 order + 1, cycle, actual[95:94], expected[95:94], actual[93:92], expected[93:92],
                 actual[91:68], expected[91:68], actual[15:0], expected[15:0], actual[31:16], expected[31:16],
                 actual[47:32], expected[47:32], actual[63:48], expected[63:48]);
      end
    end
  endtask

  // Load one case's stimulus
  task automatic load_stimulus(input string name);
    for (int entry = 0; entry < MAX_CYCLES; entry++) begin
      stimulus[entry] = '0;
    end
    $readmemh($sformatf("%s/%s.stimulus.hex", CASE_DIRECTORY, name), stimulus);
  endtask

  // Reset the core with the block unaligned
  task automatic reset_core();
    drive('0);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // Run one case until a step in the second instances, and note when their ports change
  //
  // Kind 0 steps nco_w by STEP, kind 1 sets kp_shift to STEPPED_KP_SHIFT. The figures count the
  // cycles from the step to the first cycle in which the second instance presents other
  // interpolants or another control word, -1 when none comes within the answer window.
  task automatic run_step(input int kind, input int step_cycle,
                          output int interpolants_after [3], output int word_after [3]);
    bit interpolants_differ;
    bit words_differ;

    step_offset = '0;
    gain_step = 1'b0;
    reported = 0;
    reset_core();
    for (int order = 0; order < 3; order++) begin
      interpolants_after[order] = -1;
      word_after[order] = -1;
    end

    for (int cycle = 0; cycle < step_cycle + ANSWER_WINDOW; cycle++) begin
      if (stimulus[cycle][127]) begin
        $display("  case lock_plus_200ppm ends at cycle %0d, before the answer window", cycle);
        failures++;
        break;
      end
      drive(stimulus[cycle]);
      if (cycle >= step_cycle) begin
        step_offset = kind == 0 ? STEP : 24'd0;
        gain_step = kind == 1;
      end
      @(posedge clk);
      #1;

      // compare the two instances of each order after the edge
      for (int order = 0; order < 3; order++) begin
        interpolants_differ = {out_valid[order], out_centre[order], out_i[order], out_q[order]} !==
                              {stepped_valid[order], stepped_centre[order], stepped_i[order], stepped_q[order]};
        words_differ = control_word[order] !== stepped_control_word[order];
        if (cycle < step_cycle) begin
          if (interpolants_differ || words_differ) begin
            failures++;
            if (reported < REPORT_LIMIT) begin
              reported++;
              $display("  order %0d: the two instances differ at cycle %0d, before the step", order + 1, cycle);
            end
          end
        end else begin
          if (interpolants_differ && interpolants_after[order] < 0) begin
            interpolants_after[order] = cycle + 1 - step_cycle;
          end
          if (words_differ && word_after[order] < 0) begin
            word_after[order] = cycle + 1 - step_cycle;
          end
        end
      end
    end
    step_offset = '0;
    gain_step = 1'b0;
  endtask

  // Most frequent figure of one order, the larger one on a tie, -1 for none
  function automatic int most_common(input int figures [3][STEP_TRIALS], input int order, input int count);
    int seen [ANSWER_WINDOW + 1];
    int best;
    best = -1;
    for (int value = 0; value <= ANSWER_WINDOW; value++) begin
      seen[value] = 0;
    end
    for (int index = 0; index < count; index++) begin
      seen[figures[order][index]]++;
    end
    for (int value = 0; value <= ANSWER_WINDOW; value++) begin
      if (seen[value] > 0 && (best < 0 || seen[value] >= seen[best])) begin
        best = value;
      end
    end
    return best;
  endfunction

  // Loop latency, NCO step back to the NCO
  //
  // The loop is measured in two legs at the ports. A step on nco_w changes the interpolants and
  // then the control word, which gives the leg from the interpolants to the control word. A step
  // of kp_shift changes the control word first and then the interpolants, which gives the leg
  // from the control word through the NCO to the interpolants. A step can answer a cycle early,
  // when the new W moves the slot 1 strobe at once, or late, when the first change reaches only
  // a mid-point or is too small for the detector, so each leg takes its most frequent figure.
  task automatic measure_loop();
    int interpolants_after [3];
    int word_after [3];
    int step_cycle;
    int back_legs [3][STEP_TRIALS];
    int forward_legs [3][STEP_TRIALS];
    int nco_w_legs [3][STEP_TRIALS];
    int nco_w_answers [3][STEP_TRIALS];
    int nco_w_steps [3];
    int gain_steps [3];
    int back_leg;
    int forward_leg;
    int nco_w_leg;
    int loop_cycles;

    $display("loop latency, %0d steps each of nco_w by %h and of kp_shift to %0d on case lock_plus_200ppm",
             STEP_TRIALS, STEP, STEPPED_KP_SHIFT);
    load_stimulus("lock_plus_200ppm");
    nco_w_steps = '{0, 0, 0};
    gain_steps = '{0, 0, 0};

    // interpolants to control word, from steps of nco_w
    for (int trial = 0; trial < STEP_TRIALS; trial++) begin
      step_cycle = STEP_FIRST + trial * STEP_SPACING;
      run_step(0, step_cycle, interpolants_after, word_after);
      $display("  nco_w step at cycle %0d: interpolants change after %0d, %0d, %0d cycles, control word after %0d, %0d, %0d (orders 1, 2, 3)",
               step_cycle, interpolants_after[0], interpolants_after[1], interpolants_after[2],
               word_after[0], word_after[1], word_after[2]);
      for (int order = 0; order < 3; order++) begin
        if (interpolants_after[order] > 0 && word_after[order] > interpolants_after[order]) begin
          back_legs[order][nco_w_steps[order]] = word_after[order] - interpolants_after[order];
          nco_w_legs[order][nco_w_steps[order]] = interpolants_after[order];
          nco_w_answers[order][nco_w_steps[order]] = word_after[order];
          nco_w_steps[order]++;
        end
      end
    end

    // control word to interpolants, from steps of kp_shift
    for (int trial = 0; trial < STEP_TRIALS; trial++) begin
      step_cycle = STEP_FIRST + trial * STEP_SPACING;
      run_step(1, step_cycle, interpolants_after, word_after);
      $display("  kp_shift step at cycle %0d: control word changes after %0d, %0d, %0d cycles, interpolants after %0d, %0d, %0d (orders 1, 2, 3)",
               step_cycle, word_after[0], word_after[1], word_after[2],
               interpolants_after[0], interpolants_after[1], interpolants_after[2]);
      for (int order = 0; order < 3; order++) begin
        if (word_after[order] > 0 && interpolants_after[order] > word_after[order]) begin
          forward_legs[order][gain_steps[order]] = interpolants_after[order] - word_after[order];
          gain_steps[order]++;
        end
      end
    end

    // hold each order to the limit
    for (int order = 0; order < 3; order++) begin
      if (nco_w_steps[order] < STEP_TRIALS / 2 || gain_steps[order] < STEP_TRIALS / 2) begin
        $display("  order %0d: no loop latency, only %0d nco_w and %0d kp_shift steps answered in order within %0d cycles",
                 order + 1, nco_w_steps[order], gain_steps[order], ANSWER_WINDOW);
        failures++;
        continue;
      end
      back_leg = most_common(back_legs, order, nco_w_steps[order]);
      forward_leg = most_common(forward_legs, order, gain_steps[order]);
      nco_w_leg = most_common(nco_w_legs, order, nco_w_steps[order]);
      loop_cycles = forward_leg + back_leg;
      $display("LOOP LATENCY order %0d: %0d cycles (limit %0d), control word to interpolants %0d, interpolants to control word %0d, nco_w to control word %0d",
               order + 1, loop_cycles, loop_limit, forward_leg, back_leg, most_common(nco_w_answers, order, nco_w_steps[order]));
      if (forward_leg != nco_w_leg) begin
        $display("  order %0d: the interpolants follow the control word after %0d cycles, but nco_w after %0d",
                 order + 1, forward_leg, nco_w_leg);
        failures++;
      end
      if (loop_cycles > loop_limit) begin
        $display("  order %0d: loop latency %0d cycles, over the limit of %0d", order + 1, loop_cycles, loop_limit);
        failures++;
      end
    end
  endtask

  // Cases
  initial begin
    int cycle;
    failures = 0;

    // take a lower loop limit only for the case that must fail
    if ($value$plusargs("loop_limit=%d", loop_limit)) begin
      $display("loop latency limit set to %0d cycles", loop_limit);
    end

    for (int index = 0; index < CASES; index++) begin
      load_stimulus(case_name[index]);
      for (int entry = 0; entry < MAX_CYCLES; entry++) begin
        expected_order1[entry] = '0;
        expected_order2[entry] = '0;
        expected_order3[entry] = '0;
      end
      $readmemh($sformatf("%s/%s.order1.expected.hex", CASE_DIRECTORY, case_name[index]), expected_order1);
      $readmemh($sformatf("%s/%s.order2.expected.hex", CASE_DIRECTORY, case_name[index]), expected_order2);
      $readmemh($sformatf("%s/%s.order3.expected.hex", CASE_DIRECTORY, case_name[index]), expected_order3);
      $display("case %s", case_name[index]);

      reset_core();

      for (int order = 0; order < 3; order++) begin
        mismatches[order] = 0;
        interpolants[order] = 0;
      end
      reported = 0;

      // run every cycle and compare after its edge
      cycle = 0;
      while (cycle < MAX_CYCLES && !stimulus[cycle][127]) begin
        drive(stimulus[cycle]);
        @(posedge clk);
        #1;
        check(0, cycle, expected_order1[cycle]);
        check(1, cycle, expected_order2[cycle]);
        check(2, cycle, expected_order3[cycle]);
        cycle++;
      end

      // a case without its end marker, or too short, cannot have been read
      if (cycle == MAX_CYCLES || cycle < 100) begin
        $display("  case %s has no usable stimulus (%0d cycles)", case_name[index], cycle);
        failures++;
      end

      for (int order = 0; order < 3; order++) begin
        $display("  order %0d: %0d cycles, %0d interpolants, %0d mismatches",
                 order + 1, cycle, interpolants[order], mismatches[order]);
        if (mismatches[order] != 0 || interpolants[order] == 0) begin
          failures++;
        end
      end
    end

    measure_loop();

    if (failures == 0) begin
      $display("PASS: timing_recovery matches the model in %0d cases at orders 1 to 3, loop latency within %0d cycles", CASES, loop_limit);
      $finish;
    end else begin
      $display("FAIL: %0d checks failed", failures);
      $fatal(1);
    end
  end

endmodule
