// Estimator step unit check

`timescale 1ns / 1ps

module estimator_step_tb;

  localparam int STEP_CYCLES = 94;
  localparam int IDLE_CYCLES = 4;
  localparam int RANDOM_STEPS = 60;
  localparam int MESSAGE_LIMIT = 5;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             stepping = 1'b0;
  logic [6:0]       step_cycle = '0;
  logic [3:0]       offset_shift = 4'd1;
  logic [3:0]       gain_shift = 4'd1;
  logic [3:0]       skew_shift = 4'd1;
  logic [3:0][24:0] dc_total = '0;
  logic [3:0][24:0] power_total = '0;
  logic [1:0][24:0] previous_total = '0;
  logic [1:0][24:0] next_total = '0;
  logic [3:0][15:0] offset = '0;
  logic [3:0][15:0] gain = {4{16'h4000}};
  logic [15:0]      skew_i = '0;
  logic [15:0]      skew_q = '0;
  logic             issue;
  logic             issue_last;
  logic [3:0][15:0] update_offset;
  logic [3:0][15:0] update_gain;
  logic [15:0]      update_skew_i;
  logic [15:0]      update_skew_q;

  estimator_step dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .stepping       (stepping),
    .step_cycle     (step_cycle),
    .offset_shift   (offset_shift),
    .gain_shift     (gain_shift),
    .skew_shift     (skew_shift),
    .dc_total       (dc_total),
    .power_total    (power_total),
    .previous_total (previous_total),
    .next_total     (next_total),
    .offset         (offset),
    .gain           (gain),
    .skew_i         (skew_i),
    .skew_q         (skew_q),
    .issue          (issue),
    .issue_last     (issue_last),
    .update_offset  (update_offset),
    .update_gain    (update_gain),
    .update_skew_i  (update_skew_i),
    .update_skew_q  (update_skew_q)
  );

  always #5 clk = ~clk;

  // Registers in update order
  string register_name [8] = '{"offset 0", "offset 1", "offset 2", "offset 3", "gain 1", "gain 3", "skew I", "skew Q"};
  int    update_cycle [8] = '{11, 12, 13, 14, 30, 46, 62, 78};

  logic [15:0] expected [8];
  longint      quotient_of [8];
  longint      delta_of [8];

  int    checks = 0;
  int    errors = 0;
  int    case_errors = 0;
  int    messages = 0;
  string case_name = "reset";

  task automatic report(input string message);
    messages++;
    if (messages <= MESSAGE_LIMIT) begin
      $display("  ERROR %s: %s", case_name, message);
    end
  endtask

  task automatic count_failure();
    errors++;
    case_errors++;
  endtask

  // Total and register values as integers
  function automatic longint signed_total(input logic [24:0] value);
    return longint'({{39{value[24]}}, value});
  endfunction

  function automatic longint unsigned_total(input logic [24:0] value);
    return longint'({39'd0, value});
  endfunction

  function automatic longint signed_register(input logic [15:0] value);
    return longint'({{48{value[15]}}, value});
  endfunction

  function automatic longint magnitude(input longint value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic longint sign(input longint value);
    return (value < 0) ? -1 : 1;
  endfunction

  // Shift right, rounding half away from zero on a magnitude
  function automatic longint round_shift(input longint value, input int shift);
    longint half;
    half = (shift > 0) ? (64'sd1 <<< (shift - 1)) : 64'sd0;
    return (value + half) >>> shift;
  endfunction

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [15:0] clamp_gain(input longint value);
    if (value < 0) return 16'h0000;
    if (value > 65535) return 16'hFFFF;
    return value[15:0];
  endfunction

  // Quotient of a gain or skew step, limited at twice the denominator
  function automatic longint quotient(input longint numerator, input longint denominator);
    if (denominator <= 0) return 0;
    if (numerator >= 2 * denominator) return 16383;
    return (numerator <<< 13) / denominator;
  endfunction

  // Compute every update from the totals, shifts and registers
  task automatic compute_expected();
    longint total;
    longint error;
    longint twice_denominator;
    int     odd;

    for (int k = 0; k < 4; k++) begin
      total = signed_total(dc_total[k]);
      quotient_of[k] = 0;
      delta_of[k] = round_shift(magnitude(total), 9 + offset_shift);
      if (delta_of[k] > 32767) delta_of[k] = 32767;
      delta_of[k] = sign(total) * delta_of[k];
      expected[k] = saturate(signed_register(offset[k]) + delta_of[k]);
    end

    for (int rail = 0; rail < 2; rail++) begin
      odd = 2 * rail + 1;

      // Gain against the even power of the rail
      error = unsigned_total(power_total[odd - 1]) - unsigned_total(power_total[odd]);
      quotient_of[4 + rail] = quotient(magnitude(error), unsigned_total(power_total[odd]));
      delta_of[4 + rail] = sign(error) * round_shift(quotient_of[4 + rail], gain_shift);
      expected[4 + rail] = clamp_gain(longint'({48'd0, gain[odd]}) + delta_of[4 + rail]);

      // Skew from 2|E| and 2N, since N can end in a half
      error = signed_total(next_total[rail]) - signed_total(previous_total[rail]);
      twice_denominator = 2 * unsigned_total(power_total[odd]) - signed_total(previous_total[rail])
        - signed_total(next_total[rail]);
      quotient_of[6 + rail] = quotient(2 * magnitude(error), twice_denominator);
      delta_of[6 + rail] = sign(error) * round_shift(quotient_of[6 + rail], skew_shift);
      expected[6 + rail] = saturate(signed_register((rail == 0) ? skew_i : skew_q) + delta_of[6 + rail]);
    end
  endtask

  function automatic logic [15:0] current_value(input int index);
    case (index)
      0, 1, 2, 3: return offset[index];
      4: return gain[1];
      5: return gain[3];
      6: return skew_i;
      default: return skew_q;
    endcase
  endfunction

  function automatic logic [15:0] update_value(input int index);
    case (index)
      0, 1, 2, 3: return update_offset[index];
      4: return update_gain[1];
      5: return update_gain[3];
      6: return update_skew_i;
      default: return update_skew_q;
    endcase
  endfunction

  // Check the ports in one cycle of a step or after it
  task automatic check_cycle(input int cycle, inout bit schedule_ok);
    int   turn;
    logic [15:0] want;

    turn = -1;
    for (int index = 0; index < 8; index++) begin
      if (stepping && (cycle == update_cycle[index])) turn = index;
    end

    // Compare the register in turn with its new value
    if (turn >= 0) begin
      checks++;
      if (update_value(turn) !== expected[turn]) begin
        count_failure();
        report($sformatf("%s is 16'h%04h, expected 16'h%04h (q %0d, step %0d)", register_name[turn],
          update_value(turn), expected[turn], quotient_of[turn], delta_of[turn]));
      end
    end

    // Check the other registers pass through and the issue flags
    if (issue !== (turn >= 0) || issue_last !== (turn == 7)) begin
      schedule_ok = 1'b0;
      report($sformatf("step cycle %0d: issue %b and issue_last %b, expected %b and %b", cycle, issue, issue_last,
        turn >= 0, turn == 7));
    end
    for (int index = 0; index < 8; index++) begin
      want = current_value(index);
      if (index != turn && update_value(index) !== want) begin
        schedule_ok = 1'b0;
        report($sformatf("step cycle %0d: %s is 16'h%04h, expected its current value 16'h%04h", cycle,
          register_name[index], update_value(index), want));
      end
    end
    if (update_gain[0] !== gain[0] || update_gain[2] !== gain[2]) begin
      schedule_ok = 1'b0;
      report($sformatf("step cycle %0d: the even gains changed", cycle));
    end
  endtask

  // Run one step from step cycle 0 and a few idle cycles after it
  task automatic run_step(input bit verbose);
    bit schedule_ok;

    compute_expected();
    schedule_ok = 1'b1;
    for (int cycle = 0; cycle < STEP_CYCLES + IDLE_CYCLES; cycle++) begin
      stepping = (cycle < STEP_CYCLES);
      step_cycle = stepping ? 7'(cycle) : 7'd0;
      @(negedge clk);
      check_cycle(cycle, schedule_ok);
      @(posedge clk);
      #1;
    end
    checks++;
    if (!schedule_ok) count_failure();
    if (verbose) begin
      $display("  %s: quotients %0d, %0d, %0d, %0d (gain 1, gain 3, skew I, skew Q), %0d errors", case_name,
        quotient_of[4], quotient_of[5], quotient_of[6], quotient_of[7], case_errors);
    end
  endtask

  task automatic set_case(input string name);
    case_name = name;
    case_errors = 0;
    messages = 0;
  endtask

  task automatic set_shifts(input int value);
    offset_shift = 4'(value);
    gain_shift = 4'(value);
    skew_shift = 4'(value);
  endtask

  task automatic set_rail(input int rail, input longint even_power, input longint odd_power, input longint previous,
                          input longint next);
    power_total[2 * rail] = 25'(even_power);
    power_total[2 * rail + 1] = 25'(odd_power);
    previous_total[rail] = 25'(previous);
    next_total[rail] = 25'(next);
  endtask

  // Stimulus random numbers
  int unsigned random_state = 32'h1F12_3BB5;

  function automatic int unsigned next_random(input int unsigned range);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % range;
  endfunction

  function automatic longint random_signed(input int unsigned limit);
    return longint'(next_random(2 * limit + 1)) - longint'(limit);
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Run ordinary quotients at the reset shifts
    set_case("reset shifts");
    set_shifts(1);
    dc_total = {25'(-512), 25'd256, 25'(-1000), 25'd1000};
    set_rail(0, 1010000, 1000000, 400000, 420000);
    set_rail(1, 990000, 1000000, 300000, 290000);
    run_step(1'b1);

    // Run quotients at and just below the limit
    set_case("limit at twice the denominator");
    set_shifts(0);
    dc_total = {25'd511, 25'd512, 25'(-255), 25'(-256)};
    set_rail(0, 3000000, 1000000, 0, 1000000);
    set_rail(1, 2999000, 1000000, 990000, 0);
    run_step(1'b1);

    // Take error ratios of 5 to 9, whose remainder grows past the divider's 28 bits in later
    // iterations. Only a limit decided on the first iteration gives 16383 with these totals.
    set_case("limit decided at the start");
    set_shifts(0);
    dc_total = {25'(-16777216), 25'd16777215, 25'd0, 25'(-300000)};
    set_rail(0, 6275000, 700000, -6089000, 4811000);
    set_rail(1, 7025000, 950000, 5011000, -7389000);
    run_step(1'b1);
    set_case("limit decided at the start, shift 1");
    set_shifts(1);
    offset = {16'h0100, 16'hFF00, 16'h0000, 16'hFFFF};
    gain = {16'h5000, 16'h3000, 16'h4800, 16'h3800};
    skew_i = 16'h0400;
    skew_q = 16'hFC00;
    run_step(1'b1);

    // Run without a positive denominator
    set_case("no denominator");
    set_shifts(0);
    dc_total = '0;
    set_rail(0, 5000000, 0, 1000, 1000);
    set_rail(1, 0, 0, 5000, -5000);
    run_step(1'b1);

    // Saturate the offsets and skews and clamp the gains
    set_case("saturation");
    set_shifts(0);
    offset = {16'h8000, 16'h7FFF, 16'h8005, 16'h7FF0};
    gain = {16'h0010, 16'h4000, 16'hFFF0, 16'h4000};
    skew_i = 16'h7D00;
    skew_q = 16'h8300;
    dc_total = {25'(-8000000), 25'd8000000, 25'(-8000000), 25'd8000000};
    set_rail(0, 8000000, 1000000, 0, 1000000);
    set_rail(1, 100000, 1000000, 1000000, 0);
    run_step(1'b1);

    // Run random totals, shifts and registers
    set_case("random");
    for (int i = 1; i <= RANDOM_STEPS; i++) begin
      offset_shift = 4'(next_random(4) == 0 ? next_random(16) : next_random(3));
      gain_shift = 4'(next_random(4) == 0 ? next_random(16) : next_random(3));
      skew_shift = 4'(next_random(4) == 0 ? next_random(16) : next_random(3));
      for (int k = 0; k < 4; k++) begin
        dc_total[k] = 25'(random_signed((1 << 24) - 1));
        power_total[k] = 25'(next_random(1 << 23) >> next_random(8));
        offset[k] = 16'(next_random(1 << 16));
        gain[k] = 16'(next_random(1 << 16));
      end
      for (int rail = 0; rail < 2; rail++) begin
        previous_total[rail] = 25'(random_signed(1 << 23) >>> next_random(8));
        next_total[rail] = 25'(random_signed(1 << 23) >>> next_random(8));
      end
      skew_i = 16'(next_random(1 << 16));
      skew_q = 16'(next_random(1 << 16));
      run_step(1'b0);
      if (i % 20 == 0) begin
        $display("  random: %0d of %0d steps, %0d errors", i, RANDOM_STEPS, case_errors);
      end
    end

    if (errors == 0) begin
      $display("PASS: %0d checks", checks);
    end else begin
      $display("FAIL: %0d checks failed", errors);
    end
    $finish;
  end

endmodule
