// Correction step from the ring totals

module estimator_step (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             stepping,
  input  logic [6:0]       step_cycle,
  input  logic [3:0]       offset_shift,
  input  logic [3:0]       gain_shift,
  input  logic [3:0]       skew_shift,
  input  logic [3:0][24:0] dc_total,
  input  logic [3:0][24:0] power_total,
  input  logic [1:0][24:0] previous_total,
  input  logic [1:0][24:0] next_total,
  input  logic [3:0][15:0] offset,
  input  logic [3:0][15:0] gain,
  input  logic [15:0]      skew_i,
  input  logic [15:0]      skew_q,
  output logic             issue,
  output logic             issue_last,
  output logic [3:0][15:0] update_offset,
  output logic [3:0][15:0] update_gain,
  output logic [15:0]      update_skew_i,
  output logic [15:0]      update_skew_q
);

  // Schedule: load, round into the step register, issue one register per cycle
  logic       offset_load;
  logic       offset_finish;
  logic [1:0] offset_load_index;
  logic [1:0] offset_finish_index;
  logic [5:0] division_cycle;
  logic [1:0] division_operation;
  logic [3:0] division_position;
  logic       division_active;
  logic [5:0] prepare_cycle;
  logic [1:0] prepare_operation;
  logic       division_prepare;
  logic       division_load;
  logic       division_iterate;
  logic       division_first;
  logic       division_result;
  logic       division_finish;

  assign offset_load = stepping & (step_cycle >= 7'd9) & (step_cycle <= 7'd12);
  assign offset_finish = stepping & (step_cycle >= 7'd10) & (step_cycle <= 7'd13);
  assign offset_load_index = 2'(step_cycle - 7'd9);
  assign offset_finish_index = 2'(step_cycle - 7'd10);

  assign division_cycle = 6'(step_cycle - 7'd13);
  assign division_operation = division_cycle[5:4];
  assign division_position = division_cycle[3:0];
  assign division_active = stepping & (step_cycle >= 7'd13) & (step_cycle <= 7'd76);
  assign prepare_cycle = 6'(step_cycle - 7'd12);
  assign division_prepare = stepping & (step_cycle >= 7'd12) & (step_cycle <= 7'd60) & (prepare_cycle[3:0] == 4'd0);
  assign division_load = division_active & (division_position == 4'd0);
  assign division_iterate = division_active & (division_position != 4'd0) & (division_position != 4'd15);
  assign division_result = division_active & (division_position == 4'd15);

  assign division_finish = stepping & (step_cycle >= 7'd29) & (step_cycle <= 7'd77) & (division_position == 4'd0);

  // Take the operand selection from a register, to keep the step count's decode off the
  // operand path. The count rises by one in every cycle of a step, so the register holds the
  // operation of the prepare cycle that follows.
  logic [5:0] prepare_cycle_next;

  assign prepare_cycle_next = 6'(step_cycle - 7'd11);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prepare_operation <= '0;
    end else begin
      prepare_operation <= prepare_cycle_next[5:4];
    end
  end

  // Division operands: power balance for the odd gains, neighbour products for the skews.
  // They are loaded raw in the cycle before the division and made positive in its first.
  logic               skew_operation;
  logic               rail;
  logic [24:0]        odd_power;
  logic signed [25:0] minuend;
  logic signed [25:0] subtrahend;
  logic signed [25:0] error;
  logic signed [27:0] curvature;
  logic signed [27:0] denominator;

  assign skew_operation = prepare_operation[1];
  assign rail = prepare_operation[0];
  assign odd_power = power_total[{rail, 1'b1}];
  assign minuend = skew_operation ? 26'($signed(next_total[rail])) : $signed({1'b0, power_total[{rail, 1'b0}]});
  assign subtrahend = skew_operation ? 26'($signed(previous_total[rail])) : $signed({1'b0, odd_power});
  assign error = minuend - subtrahend;
  assign curvature = $signed({2'b00, odd_power, 1'b0}) - 28'($signed(previous_total[rail])) - 28'($signed(next_total[rail]));
  assign denominator = skew_operation ? curvature : $signed({3'b000, odd_power});

  // Restoring division, one quotient bit per cycle
  logic [27:0] remainder;
  logic [27:0] divisor;
  logic [13:0] quotient;
  logic        divisor_positive;
  logic        division_negative;
  logic        quotient_limited;
  logic [27:0] magnitude_error;
  logic [27:0] trial;
  logic        trial_fits;

  assign magnitude_error = remainder[27] ? 28'(-remainder) : remainder;
  assign trial = division_first ? remainder : remainder << 1;
  assign trial_fits = trial >= divisor;

  // Mark the first iteration by a register to keep the decode off the divider path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      division_first <= 1'b0;
    end else begin
      division_first <= division_load;
    end
  end

  // Divider registers, each group on a clock gated by its steps
  logic remainder_clk;
  logic divisor_clk;
  logic quotient_clk;

  clock_gate u_clock_gate_remainder (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (division_prepare | division_load | division_iterate),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  clock_gate u_clock_gate_divisor (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (division_prepare),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  clock_gate u_clock_gate_quotient (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (division_iterate),
    .test_enable (scan_en),
    .gated_clk   (quotient_clk)
  );

  always_ff @(posedge remainder_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (division_prepare) begin
      remainder <= 28'(error);
    end else if (division_load) begin
      remainder <= division_operation[1] ? magnitude_error << 1 : magnitude_error;
    end else begin
      remainder <= trial_fits ? trial - divisor : trial;
    end
  end

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
    end else begin
      divisor <= denominator;
    end
  end

  always_ff @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= '0;
    end else begin
      quotient <= {quotient[12:0], trial_fits};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_positive <= 1'b0;
      division_negative <= 1'b0;
      quotient_limited <= 1'b0;
    end else if (division_load) begin
      divisor_positive <= !divisor[27] && (divisor != 28'd0);
      division_negative <= remainder[27];
    end else if (division_iterate && division_first) begin
      quotient_limited <= {1'b0, remainder} >= {divisor, 1'b0};
    end
  end

  // Magnitude and sign for the rounding shifter
  logic [24:0] magnitude;
  logic        magnitude_negative;
  logic [24:0] dc;

  assign dc = dc_total[offset_load_index];

  // Magnitude, sign and shift on a clock gated by their loads
  logic magnitude_clk;

  clock_gate u_clock_gate_magnitude (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (offset_load | division_result),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude <= '0;
      magnitude_negative <= 1'b0;
    end else if (offset_load) begin
      magnitude <= dc[24] ? 25'(-dc) : dc;
      magnitude_negative <= dc[24];
    end else begin
      if (!divisor_positive) begin
        magnitude <= '0;
      end else if (quotient_limited) begin
        magnitude <= 25'd16383;
      end else begin
        magnitude <= {11'h000, quotient};
      end
      magnitude_negative <= division_negative;
    end
  end

  // Shift of the step, taken with the magnitude
  logic [4:0] shift;

  always_ff @(posedge magnitude_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
    end else if (offset_load) begin
      shift <= 5'd9 + {1'b0, offset_shift};
    end else begin
      shift <= {1'b0, division_operation[1] ? skew_shift : gain_shift};
    end
  end

  // Round half up, shift right, limit to 15 bits and apply the sign
  logic [25:0]        rounding;
  logic [25:0]        shifted;
  logic [14:0]        step_magnitude;
  logic signed [15:0] step;

  assign rounding = (26'd1 << shift) >> 1;
  assign shifted = ({1'b0, magnitude} + rounding) >> shift;
  assign step_magnitude = (shifted > 26'd32767) ? 15'h7FFF : shifted[14:0];

  logic step_clk;

  clock_gate u_clock_gate_step (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (offset_finish | division_finish),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= magnitude_negative ? -$signed({1'b0, step_magnitude}) : $signed({1'b0, step_magnitude});
    end
  end

  // Register in turn, one-hot in update order: offsets 0 to 3, gains 1 and 3, skews I and Q.
  // It is set with the step value, so the update cycle needs no decode of the schedule.
  logic [7:0]  target;
  logic [7:0]  target_next;
  logic [7:0]  active;
  logic [15:0] current;

  always_comb begin
    target_next = '0;
    if (offset_finish) begin
      target_next[{1'b0, offset_finish_index}] = 1'b1;
    end else if (division_finish) begin
      target_next[{1'b1, division_operation - 2'd1}] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
    end else begin
      target <= target_next;
    end
  end

  assign active = stepping ? target : 8'h00;
  assign issue = |active;
  assign issue_last = active[7];

  assign current = ({16{active[0]}} & offset[0]) | ({16{active[1]}} & offset[1]) | ({16{active[2]}} & offset[2]) | ({16{active[3]}} & offset[3]) | ({16{active[4]}} & gain[1]) | ({16{active[5]}} & gain[3]) | ({16{active[6]}} & skew_i) | ({16{active[7]}} & skew_q);

  // Add the step, saturate offsets and skews as signed values, clamp gains to 0 and 16'hFFFF
  logic signed [17:0] sum;
  logic [15:0]        signed_result;
  logic [15:0]        gain_result;

  assign sum = (target[4] | target[5]) ? $signed({2'b00, current}) + 18'(step) : 18'($signed(current)) + 18'(step);
  assign signed_result = (sum[17:15] == {3{sum[15]}}) ? sum[15:0] : {sum[17], {15{!sum[17]}}};
  assign gain_result = sum[17] ? 16'h0000 : (sum[16] ? 16'hFFFF : sum[15:0]);

  // Pass every other register through unchanged. The even gains are the references of the
  // power balance and are never stepped.
  for (genvar k = 0; k < 4; k++) begin : g_update
    assign update_offset[k] = active[k] ? signed_result : offset[k];
  end

  assign update_gain[0] = gain[0];
  assign update_gain[1] = active[4] ? gain_result : gain[1];
  assign update_gain[2] = gain[2];
  assign update_gain[3] = active[5] ? gain_result : gain[3];
  assign update_skew_i = active[6] ? signed_result : skew_i;
  assign update_skew_q = active[7] ? signed_result : skew_q;

endmodule
