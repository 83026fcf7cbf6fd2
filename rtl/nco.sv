// Timing NCO

module nco (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            aligned,
  input  logic            advance,
  input  logic [23:0]     nco_w,
  input  logic [17:0]     nco_inverse_w,
  input  logic [23:0]     control_word,
  output logic [1:0]      strobe,
  output logic [1:0]      centre,
  output logic [1:0][7:0] mu
);

  localparam logic [23:0] STEP_MAX = 24'hFFFFFF;

  logic        [23:0]     step_size;
  logic        [9:0]      phase_even;
  logic        [23:0]     phase_odd;
  logic                   strobe_even;
  logic                   centre_next;

  logic signed [23:0]     loop_word;
  logic signed [25:0]     step_sum;
  logic        [23:0]     step_clamped;

  logic signed [24:0]     odd_difference;
  logic signed [25:0]     pair_difference;
  logic                   strobe_even_next;
  logic        [1:0]      strobe_now;
  logic        [1:0]      centre_now;
  logic        [1:0][9:0] phase_top;

  logic        [1:0]      strobe_partial;
  logic        [1:0]      centre_partial;
  logic        [1:0][22:0] product_high;
  logic        [1:0][22:0] product_low;
  logic        [1:0][27:0] product;

  // Step size

  // take the loop's word only while aligned, so the step is nominal from the first sample
  assign loop_word = aligned ? $signed(control_word) : 24'sd0;
  assign step_sum = $signed({2'b00, nco_w}) + 26'(loop_word);

  // clamp the step to 1 .. 2^24 - 1
  always_comb begin
    if (step_sum < 26'sd1) begin
      step_clamped = 24'd1;
    end else if (step_sum > $signed({2'b00, STEP_MAX})) begin
      step_clamped = STEP_MAX;
    end else begin
      step_clamped = step_sum[23:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_size <= 24'hD55555;
    end else begin
      step_size <= step_clamped;
    end
  end

  // Phases of the next pair

  // Keep the odd position's phase in its own register, one step behind the even one, so the
  // mu multiply starts from registers. The step from an even to an odd position therefore uses
  // the W of the previous advance.
  assign odd_difference = $signed({1'b0, phase_odd}) - $signed({1'b0, step_size});
  assign pair_difference = $signed({2'b00, phase_odd}) - $signed({1'b0, step_size, 1'b0});

  // strobe where the phase passes zero
  assign strobe_now[0] = strobe_even;
  assign strobe_now[1] = odd_difference[24];

  // compare the next even phase with W through P - 2W, so no subtractor follows another
  assign strobe_even_next = odd_difference[24] ? (pair_difference[25:24] == 2'b10) : pair_difference[25];

  // label the interpolants in turn
  assign centre_now[0] = centre_next;
  assign centre_now[1] = centre_next ^ strobe_now[0];

  // take the top ten bits of the remaining phase at each position
  assign phase_top[0] = phase_even;
  assign phase_top[1] = phase_odd[23:14];

  // Phase registers

  // Start at phase 0 on the odd position of the first pair, with no strobe before it, so the
  // start does not depend on W. Keep only the top bits of the even phase, which feed mu alone.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_even <= 10'd0;
      phase_odd <= 24'd0;
      strobe_even <= 1'b0;
      centre_next <= 1'b1;
    end else if (!aligned) begin
      phase_even <= 10'd0;
      phase_odd <= 24'd0;
      strobe_even <= 1'b0;
      centre_next <= 1'b1;
    end else if (advance) begin
      phase_even <= 10'(odd_difference >> 14);
      phase_odd <= pair_difference[23:0];
      strobe_even <= strobe_even_next;
      centre_next <= centre_next ^ strobe_now[0] ^ strobe_now[1];
    end
  end

  // mu multiply, first cycle
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      product_high[slot] <= 23'(5'(phase_top[slot] >> 5) * nco_inverse_w);
      product_low[slot] <= 23'(5'(phase_top[slot]) * nco_inverse_w);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe_partial <= 2'b00;
      centre_partial <= 2'b00;
    end else if (!aligned) begin
      strobe_partial <= 2'b00;
      centre_partial <= 2'b00;
    end else begin
      strobe_partial <= advance ? strobe_now : 2'b00;
      centre_partial <= centre_now;
    end
  end

  // mu multiply, second cycle
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      product[slot] = {product_high[slot], 5'd0} + 28'(product_low[slot]);
    end
  end

  // saturate mu at 1 - 2^-8, since the loop can move W above its nominal value
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      mu[slot] <= ((product[slot] >> 24) != 28'd0) ? 8'hFF : 8'(product[slot] >> 16);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 2'b00;
      centre <= 2'b00;
    end else if (!aligned) begin
      strobe <= 2'b00;
      centre <= 2'b00;
    end else begin
      strobe <= strobe_partial;
      centre <= centre_partial;
    end
  end

endmodule
