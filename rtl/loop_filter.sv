// Timing loop filter

module loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        aligned,
  input  logic        loop_enable,
  input  logic        error_valid,
  input  logic [20:0] error,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  ki_shift,
  output logic [23:0] control_word
);

  localparam logic signed [31:0] INTEGRATOR_MAX = 32'sh7FFFFFFF;
  localparam logic signed [31:0] INTEGRATOR_MIN = -32'sh80000000;
  localparam logic signed [23:0] WORD_MAX = 24'sh7FFFFF;
  localparam logic signed [23:0] WORD_MIN = -24'sh800000;

  localparam logic signed [32:0] PROPORTIONAL_MAX = 33'sh000FFFFFF;
  localparam logic signed [32:0] PROPORTIONAL_MIN = -33'sh001000000;
  localparam logic signed [40:0] INCREMENT_MAX = 41'sh000FFFFFFFF;
  localparam logic signed [40:0] INCREMENT_MIN = -41'sh00100000000;

  logic signed [32:0] proportional_term;
  logic signed [40:0] integral_term;

  logic               terms_valid;
  logic signed [24:0] proportional;
  logic signed [32:0] increment;
  logic signed [31:0] integrator;
  logic signed [33:0] integrator_sum;
  logic signed [31:0] integrator_next;
  logic signed [25:0] word_sum;
  logic signed [23:0] word_next;

  // Gains

  // scale the error by 2^(12 - shift) control-word LSB, with eight more fractional bits in the integrator
  assign proportional_term = (33'($signed(error)) <<< 12) >>> kp_shift;
  assign integral_term = (41'($signed(error)) <<< 20) >>> ki_shift;

  // Limit the terms to one bit beyond the sums they feed. The sums saturate to the same value
  // either way, and their adders get shorter.
  always_ff @(posedge clk) begin
    if (proportional_term > PROPORTIONAL_MAX) begin
      proportional <= 25'(PROPORTIONAL_MAX);
    end else if (proportional_term < PROPORTIONAL_MIN) begin
      proportional <= 25'(PROPORTIONAL_MIN);
    end else begin
      proportional <= 25'(proportional_term);
    end
    if (integral_term > INCREMENT_MAX) begin
      increment <= 33'(INCREMENT_MAX);
    end else if (integral_term < INCREMENT_MIN) begin
      increment <= 33'(INCREMENT_MIN);
    end else begin
      increment <= 33'(integral_term);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      terms_valid <= 1'b0;
    end else if (!aligned) begin
      terms_valid <= 1'b0;
    end else begin
      terms_valid <= error_valid;
    end
  end

  // Integrator and control word

  // Add the proportional term to the integrator as it was before this error, so the two sums
  // run in parallel. The control word holds until the next error.
  assign integrator_sum = 34'(integrator) + 34'(increment);
  assign word_sum = 26'(proportional) + 26'(integrator >>> 8);

  always_comb begin
    if (integrator_sum > 34'(INTEGRATOR_MAX)) begin
      integrator_next = INTEGRATOR_MAX;
    end else if (integrator_sum < 34'(INTEGRATOR_MIN)) begin
      integrator_next = INTEGRATOR_MIN;
    end else begin
      integrator_next = integrator_sum[31:0];
    end
  end

  always_comb begin
    if (word_sum > 26'(WORD_MAX)) begin
      word_next = WORD_MAX;
    end else if (word_sum < 26'(WORD_MIN)) begin
      word_next = WORD_MIN;
    end else begin
      word_next = word_sum[23:0];
    end
  end

  // hold the integrator and the control word at zero while the loop is open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
      control_word <= '0;
    end else if (!aligned || !loop_enable) begin
      integrator <= '0;
      control_word <= '0;
    end else if (terms_valid) begin
      integrator <= integrator_next;
      control_word <= word_next;
    end
  end

endmodule
