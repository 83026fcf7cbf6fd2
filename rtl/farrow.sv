// Farrow interpolator

module farrow #(
  parameter int FARROW_ORDER = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             aligned,
  input  logic             advance,
  input  logic [3:0][15:0] in_sample,
  input  logic [1:0]       strobe,
  input  logic [1:0]       centre,
  input  logic [1:0][7:0]  mu,
  output logic [1:0]       out_valid,
  output logic [1:0][15:0] out_i,
  output logic [1:0][15:0] out_q,
  output logic [1:0]       out_centre
);

  localparam int HORNER_STAGES = 2 * FARROW_ORDER;
  localparam int ROUND_SHIFT = FARROW_ORDER + 3;

  // Sample window, indexed by rail (0 is I, 1 is Q)
  logic signed [15:0] current_even [2];
  logic signed [15:0] current_odd [2];
  logic signed [15:0] previous_even [2];
  logic signed [15:0] previous_odd [2];
  logic signed [16:0] recent_difference [2][2];
  logic signed [16:0] earlier_difference [2][2];

  // Basepoint sample and difference of each slot and rail
  logic signed [16:0] base_difference [2][2];
  logic signed [15:0] base_sample [2][2];

  // Result of the Horner steps before rounding
  logic signed [25:0] full_value [2][2];
  logic signed [26:0] rounded_value [2][2];
  logic signed [15:0] result [2][2];

  logic [HORNER_STAGES-1:0][1:0] strobe_delay;
  logic [HORNER_STAGES-1:0][1:0] centre_delay;

  // Window shift

  // keep the pairs and first differences, so each slot needs no subtractor of its own
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int rail = 0; rail < 2; rail++) begin
        current_even[rail] <= '0;
        current_odd[rail] <= '0;
        previous_even[rail] <= '0;
        previous_odd[rail] <= '0;
        recent_difference[rail][0] <= '0;
        recent_difference[rail][1] <= '0;
        earlier_difference[rail][0] <= '0;
        earlier_difference[rail][1] <= '0;
      end
    end else if (!aligned) begin
      for (int rail = 0; rail < 2; rail++) begin
        current_even[rail] <= '0;
        current_odd[rail] <= '0;
        previous_even[rail] <= '0;
        previous_odd[rail] <= '0;
        recent_difference[rail][0] <= '0;
        recent_difference[rail][1] <= '0;
        earlier_difference[rail][0] <= '0;
        earlier_difference[rail][1] <= '0;
      end
    end else if (advance) begin
      for (int rail = 0; rail < 2; rail++) begin
        previous_even[rail] <= current_even[rail];
        previous_odd[rail] <= current_odd[rail];
        earlier_difference[rail][0] <= recent_difference[rail][0];
        earlier_difference[rail][1] <= recent_difference[rail][1];
        current_even[rail] <= $signed(in_sample[2 * rail]);
        current_odd[rail] <= $signed(in_sample[2 * rail + 1]);
        recent_difference[rail][0] <= 17'($signed(in_sample[2 * rail])) - 17'(current_odd[rail]);
        recent_difference[rail][1] <= 17'($signed(in_sample[2 * rail + 1])) - 17'($signed(in_sample[2 * rail]));
      end
    end
  end

  // Basepoint taps

  // slot 0 interpolates from x(2m), slot 1 from x(2m + 1)
  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      base_difference[0][rail] = earlier_difference[rail][1];
      base_sample[0][rail] = previous_even[rail];
      base_difference[1][rail] = recent_difference[rail][0];
      base_sample[1][rail] = previous_odd[rail];
    end
  end

  // Polynomial of the chosen order
  if (FARROW_ORDER == 1) begin : linear

    logic signed [12:0] slope [2][2];
    logic signed [15:0] base [2][2];

    logic signed [16:0] slope_high [2][2];
    logic signed [16:0] slope_low [2][2];
    logic signed [15:0] base_first [2][2];

    logic signed [21:0] full [2][2];

    // Coefficients
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          slope[slot][rail] <= base_difference[slot][rail][16:4];
          base[slot][rail] <= base_sample[slot][rail];
        end
      end
    end

    // Multiply, partial products
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          slope_high[slot][rail] <= 17'(slope[slot][rail] * $signed({1'b0, 4'(mu[slot] >> 4)}));
          slope_low[slot][rail] <= 17'(slope[slot][rail] * $signed({1'b0, 4'(mu[slot])}));
          base_first[slot][rail] <= base[slot][rail];
        end
      end
    end

    // Multiply, sum with the sample
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          full[slot][rail] <= (22'(base_first[slot][rail]) <<< 4) + (22'(slope_high[slot][rail]) <<< 4) + 22'(slope_low[slot][rail]);
        end
      end
    end

    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          full_value[slot][rail] = 26'(full[slot][rail]);
        end
      end
    end

  end else if (FARROW_ORDER == 2) begin : parabolic

    logic signed [16:0] before_difference [2][2];
    logic signed [16:0] after_difference [2][2];
    logic signed [17:0] square_full [2][2];
    logic signed [18:0] slope_full [2][2];

    logic signed [13:0] square [2][2];
    logic signed [14:0] slope [2][2];
    logic signed [15:0] base [2][2];

    logic signed [17:0] square_high [2][2];
    logic signed [17:0] square_low [2][2];
    logic signed [14:0] slope_first [2][2];
    logic signed [15:0] base_first [2][2];
    logic        [7:0]  mu_first [2];

    logic signed [21:0] square_product [2][2];
    logic signed [15:0] inner [2][2];
    logic signed [15:0] base_second [2][2];
    logic        [7:0]  mu_second [2];

    logic signed [19:0] inner_high [2][2];
    logic signed [19:0] inner_low [2][2];
    logic signed [15:0] base_third [2][2];

    logic signed [24:0] full [2][2];

    // Differences on either side of the basepoint
    always_comb begin
      for (int rail = 0; rail < 2; rail++) begin
        before_difference[0][rail] = earlier_difference[rail][0];
        after_difference[0][rail] = recent_difference[rail][0];
        before_difference[1][rail] = earlier_difference[rail][1];
        after_difference[1][rail] = recent_difference[rail][1];
      end
    end

    // Coefficients, alpha = 0.5, scaled by two
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          square_full[slot][rail] = 18'(after_difference[slot][rail]) - 18'(before_difference[slot][rail]);
          slope_full[slot][rail] = (19'(base_difference[slot][rail]) <<< 1) - 19'(after_difference[slot][rail]) + 19'(before_difference[slot][rail]);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          square[slot][rail] <= square_full[slot][rail][17:4];
          slope[slot][rail] <= slope_full[slot][rail][18:4];
          base[slot][rail] <= base_sample[slot][rail];
        end
      end
    end

    // First multiply, partial products
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          square_high[slot][rail] <= 18'(square[slot][rail] * $signed({1'b0, 4'(mu[slot] >> 4)}));
          square_low[slot][rail] <= 18'(square[slot][rail] * $signed({1'b0, 4'(mu[slot])}));
          slope_first[slot][rail] <= slope[slot][rail];
          base_first[slot][rail] <= base[slot][rail];
        end
        mu_first[slot] <= mu[slot];
      end
    end

    // First multiply, sum and add the slope
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          square_product[slot][rail] = (22'(square_high[slot][rail]) <<< 4) + 22'(square_low[slot][rail]);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          inner[slot][rail] <= 16'(square_product[slot][rail] >>> 8) + 16'(slope_first[slot][rail]);
          base_second[slot][rail] <= base_first[slot][rail];
        end
        mu_second[slot] <= mu_first[slot];
      end
    end

    // Second multiply, partial products
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          inner_high[slot][rail] <= 20'(inner[slot][rail] * $signed({1'b0, mu_second[slot][7:4]}));
          inner_low[slot][rail] <= 20'(inner[slot][rail] * $signed({1'b0, mu_second[slot][3:0]}));
          base_third[slot][rail] <= base_second[slot][rail];
        end
      end
    end

    // Second multiply, sum with the sample
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          full[slot][rail] <= (25'(base_third[slot][rail]) <<< 5) + (25'(inner_high[slot][rail]) <<< 4) + 25'(inner_low[slot][rail]);
        end
      end
    end

    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          full_value[slot][rail] = 26'(full[slot][rail]);
        end
      end
    end

  end else begin : cubic

    logic signed [16:0] before_difference [2][2];
    logic signed [16:0] after_difference [2][2];
    logic signed [18:0] cube_full [2][2];
    logic signed [19:0] square_full [2][2];
    logic signed [19:0] slope_full [2][2];

    logic signed [12:0] cube [2][2];
    logic signed [13:0] square [2][2];
    logic signed [13:0] slope [2][2];
    logic signed [15:0] base [2][2];

    logic signed [16:0] cube_high [2][2];
    logic signed [16:0] cube_low [2][2];
    logic signed [13:0] square_first [2][2];
    logic signed [13:0] slope_first [2][2];
    logic signed [15:0] base_first [2][2];
    logic        [7:0]  mu_first [2];

    logic signed [20:0] cube_product [2][2];
    logic signed [14:0] inner_square [2][2];
    logic signed [13:0] slope_second [2][2];
    logic signed [15:0] base_second [2][2];
    logic        [7:0]  mu_second [2];

    logic signed [18:0] inner_high [2][2];
    logic signed [18:0] inner_low [2][2];
    logic signed [13:0] slope_third [2][2];
    logic signed [15:0] base_third [2][2];
    logic        [7:0]  mu_third [2];

    logic signed [22:0] inner_product [2][2];
    logic        [23:0] mu_scaled [2];
    logic signed [15:0] inner_slope [2][2];
    logic signed [15:0] base_fourth [2][2];
    logic        [9:0]  mu_sixth [2];

    logic signed [20:0] slope_high [2][2];
    logic signed [20:0] slope_low [2][2];
    logic signed [15:0] base_fifth [2][2];

    logic signed [25:0] full [2][2];

    // Differences on either side of the basepoint
    always_comb begin
      for (int rail = 0; rail < 2; rail++) begin
        before_difference[0][rail] = earlier_difference[rail][0];
        after_difference[0][rail] = recent_difference[rail][0];
        before_difference[1][rail] = earlier_difference[rail][1];
        after_difference[1][rail] = recent_difference[rail][1];
      end
    end

    // Coefficients of the cubic Lagrange form, scaled by six
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          cube_full[slot][rail] = 19'(after_difference[slot][rail]) - (19'(base_difference[slot][rail]) <<< 1) + 19'(before_difference[slot][rail]);
          square_full[slot][rail] = 20'(base_difference[slot][rail]) * 20'sd3 - 20'(before_difference[slot][rail]) * 20'sd3;
          slope_full[slot][rail] = 20'(base_difference[slot][rail]) * 20'sd5 + (20'(before_difference[slot][rail]) <<< 1) - 20'(after_difference[slot][rail]);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          cube[slot][rail] <= cube_full[slot][rail][18:6];
          square[slot][rail] <= square_full[slot][rail][19:6];
          slope[slot][rail] <= slope_full[slot][rail][19:6];
          base[slot][rail] <= base_sample[slot][rail];
        end
      end
    end

    // First multiply, partial products
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          cube_high[slot][rail] <= 17'(cube[slot][rail] * $signed({1'b0, 4'(mu[slot] >> 4)}));
          cube_low[slot][rail] <= 17'(cube[slot][rail] * $signed({1'b0, 4'(mu[slot])}));
          square_first[slot][rail] <= square[slot][rail];
          slope_first[slot][rail] <= slope[slot][rail];
          base_first[slot][rail] <= base[slot][rail];
        end
        mu_first[slot] <= mu[slot];
      end
    end

    // First multiply, sum and add the square term
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          cube_product[slot][rail] = (21'(cube_high[slot][rail]) <<< 4) + 21'(cube_low[slot][rail]);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          inner_square[slot][rail] <= 15'(cube_product[slot][rail] >>> 8) + 15'(square_first[slot][rail]);
          slope_second[slot][rail] <= slope_first[slot][rail];
          base_second[slot][rail] <= base_first[slot][rail];
        end
        mu_second[slot] <= mu_first[slot];
      end
    end

    // Second multiply, partial products
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          inner_high[slot][rail] <= 19'(inner_square[slot][rail] * $signed({1'b0, mu_second[slot][7:4]}));
          inner_low[slot][rail] <= 19'(inner_square[slot][rail] * $signed({1'b0, mu_second[slot][3:0]}));
          slope_third[slot][rail] <= slope_second[slot][rail];
          base_third[slot][rail] <= base_second[slot][rail];
        end
        mu_third[slot] <= mu_second[slot];
      end
    end

    // Second multiply, sum and add the slope
    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          inner_product[slot][rail] = (23'(inner_high[slot][rail]) <<< 4) + 23'(inner_low[slot][rail]);
        end
        mu_scaled[slot] = mu_third[slot] * 16'hAAAB;
      end
    end

    // Scale mu by 1/6 for the last step

    // 16'hAAAB / 2^18 is 1/6 rounded up, which keeps mu / 6 within 2^-12 of exact
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          inner_slope[slot][rail] <= 16'(inner_product[slot][rail] >>> 8) + 16'(slope_third[slot][rail]);
          base_fourth[slot][rail] <= base_third[slot][rail];
        end
        mu_sixth[slot] <= 10'(mu_scaled[slot] >> 14);
      end
    end

    // Third multiply, partial products
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          slope_high[slot][rail] <= 21'(inner_slope[slot][rail] * $signed({1'b0, mu_sixth[slot][9:5]}));
          slope_low[slot][rail] <= 21'(inner_slope[slot][rail] * $signed({1'b0, mu_sixth[slot][4:0]}));
          base_fifth[slot][rail] <= base_fourth[slot][rail];
        end
      end
    end

    // Third multiply, sum with the sample
    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          full[slot][rail] <= (26'(base_fifth[slot][rail]) <<< 6) + (26'(slope_high[slot][rail]) <<< 5) + 26'(slope_low[slot][rail]);
        end
      end
    end

    always_comb begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int rail = 0; rail < 2; rail++) begin
          full_value[slot][rail] = full[slot][rail];
        end
      end
    end

  end

  // Rounding

  // round half up, then saturate to Q11.5
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int rail = 0; rail < 2; rail++) begin
        rounded_value[slot][rail] = (27'(full_value[slot][rail]) + (27'sd1 <<< (ROUND_SHIFT - 1))) >>> ROUND_SHIFT;
        if (rounded_value[slot][rail] > 27'sd32767) begin
          result[slot][rail] = 16'sh7FFF;
        end else if (rounded_value[slot][rail] < -27'sd32768) begin
          result[slot][rail] = -16'sh8000;
        end else begin
          result[slot][rail] = rounded_value[slot][rail][15:0];
        end
      end
    end
  end

  // Strobe and centre flags along the Horner steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_delay <= '0;
      centre_delay <= '0;
    end else if (!aligned) begin
      strobe_delay <= '0;
      centre_delay <= '0;
    end else begin
      strobe_delay[0] <= strobe;
      centre_delay[0] <= centre;
      for (int stage = 1; stage < HORNER_STAGES; stage++) begin
        strobe_delay[stage] <= strobe_delay[stage - 1];
        centre_delay[stage] <= centre_delay[stage - 1];
      end
    end
  end

  // Output registers

  // load each slot only with a strobe, so a slot holds its last interpolant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
      out_i <= '0;
      out_q <= '0;
      out_centre <= 2'b00;
    end else if (!aligned) begin
      out_valid <= 2'b00;
      out_i <= '0;
      out_q <= '0;
      out_centre <= 2'b00;
    end else begin
      out_valid <= strobe_delay[HORNER_STAGES - 1];
      for (int slot = 0; slot < 2; slot++) begin
        if (strobe_delay[HORNER_STAGES - 1][slot]) begin
          out_i[slot] <= result[slot][0];
          out_q[slot] <= result[slot][1];
          out_centre[slot] <= centre_delay[HORNER_STAGES - 1][slot];
        end
      end
    end
  end

endmodule
