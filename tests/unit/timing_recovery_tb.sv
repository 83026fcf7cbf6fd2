// Timing recovery unit testbench

module timing_recovery_tb;

  localparam int MAX_CYCLES = 8192;
  localparam int CASES = 4;
  localparam int REPORT_LIMIT = 8;
  localparam string CASE_DIRECTORY = "tests/cases/timing_recovery";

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

  // Core clock, 120 MHz
  initial begin
    clk = 1'b0;
    forever #4.1665 clk = ~clk;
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

  // Cases
  initial begin
    int cycle;
    failures = 0;

    for (int index = 0; index < CASES; index++) begin
      for (int entry = 0; entry < MAX_CYCLES; entry++) begin
        stimulus[entry] = '0;
        expected_order1[entry] = '0;
        expected_order2[entry] = '0;
        expected_order3[entry] = '0;
      end
      $readmemh($sformatf("%s/%s.stimulus.hex", CASE_DIRECTORY, case_name[index]), stimulus);
      $readmemh($sformatf("%s/%s.order1.expected.hex", CASE_DIRECTORY, case_name[index]), expected_order1);
      $readmemh($sformatf("%s/%s.order2.expected.hex", CASE_DIRECTORY, case_name[index]), expected_order2);
      $readmemh($sformatf("%s/%s.order3.expected.hex", CASE_DIRECTORY, case_name[index]), expected_order3);
      $display("case %s", case_name[index]);

      // reset the core with the block unaligned
      drive('0);
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      #1;
      rst_n = 1'b1;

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

    if (failures == 0) begin
      $display("PASS: timing_recovery matches the model in %0d cases at orders 1 to 3", CASES);
      $finish;
    end else begin
      $display("FAIL: %0d checks failed", failures);
      $fatal(1);
    end
  end

endmodule
