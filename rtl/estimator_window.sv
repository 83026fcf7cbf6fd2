// Window sums of one rail

module estimator_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] in_even,
  input  logic [15:0] in_odd,
  input  logic        restart,
  input  logic        add,
  input  logic [3:0]  window_log2,
  output logic [15:0] dc_even,
  output logic [15:0] dc_odd,
  output logic [15:0] power_even,
  output logic [15:0] power_odd,
  output logic [15:0] even_previous,
  output logic [15:0] even_next,
  output logic [15:0] odd_previous
);

  // Input registers
  logic [15:0] even;
  logic [15:0] odd;
  logic [15:0] odd_delayed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even <= '0;
      odd <= '0;
      odd_delayed <= '0;
    end else begin
      even <= in_even;
      odd <= in_odd;
      odd_delayed <= odd;
    end
  end

  // Square of an eight-bit sample from the partial products of its magnitude, each cross
  // product once at twice its weight
  function automatic logic [14:0] square(input logic [7:0] value);
    logic [7:0]  magnitude;
    logic [15:0] total;
    magnitude = value[7] ? 8'(-value) : value;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + ({15'd0, magnitude[i]} << (2 * i));
      for (int j = i + 1; j < 8; j++) begin
        total = total + ({15'd0, magnitude[i] & magnitude[j]} << (i + j + 1));
      end
    end
    return total[14:0];
  endfunction

  // Products of the eight high bits of each sample, the squares at most 2^14
  logic signed [7:0]  even_short;
  logic signed [7:0]  odd_short;
  logic signed [7:0]  odd_delayed_short;
  logic [14:0]        square_even;
  logic [14:0]        square_odd;
  logic signed [15:0] product_odd_even;
  logic signed [15:0] product_even_odd;

  assign even_short = even[15:8];
  assign odd_short = odd[15:8];
  assign odd_delayed_short = odd_delayed[15:8];
  assign square_even = square(even_short);
  assign square_odd = square(odd_delayed_short);
  assign product_odd_even = odd_delayed_short * even_short;
  assign product_even_odd = even_short * odd_short;

  // Terms of the window sums, the odd sub-stream one set behind the even
  logic signed [15:0] term_dc_even;
  logic signed [15:0] term_dc_odd;
  logic [14:0]        term_power_even;
  logic [14:0]        term_power_odd;
  logic signed [15:0] term_even_previous;
  logic signed [15:0] term_even_next;
  logic signed [15:0] term_odd_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_dc_even <= '0;
      term_dc_odd <= '0;
      term_power_even <= '0;
      term_power_odd <= '0;
      term_even_previous <= '0;
      term_even_next <= '0;
      term_odd_previous <= '0;
    end else begin
      term_dc_even <= even;
      term_dc_odd <= odd_delayed;
      term_power_even <= square_even;
      term_power_odd <= square_odd;
      term_even_previous <= product_odd_even;
      term_even_next <= product_even_odd;
      term_odd_previous <= term_even_next;
    end
  end

  // Accumulators, restarted from half a field LSB for rounding
  logic [5:0]         rounding;
  logic signed [21:0] accumulator_dc_even;
  logic signed [21:0] accumulator_dc_odd;
  logic [20:0]        accumulator_power_even;
  logic [20:0]        accumulator_power_odd;
  logic signed [21:0] accumulator_even_previous;
  logic signed [21:0] accumulator_even_next;
  logic signed [21:0] accumulator_odd_previous;

  assign rounding = 6'((7'd1 << window_log2) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_dc_even <= '0;
      accumulator_dc_odd <= '0;
      accumulator_power_even <= '0;
      accumulator_power_odd <= '0;
      accumulator_even_previous <= '0;
      accumulator_even_next <= '0;
      accumulator_odd_previous <= '0;
    end else begin
      accumulator_dc_even <= (restart ? $signed({16'h0000, rounding}) : accumulator_dc_even) + (add ? 22'(term_dc_even) : 22'sd0);
      accumulator_dc_odd <= (restart ? $signed({16'h0000, rounding}) : accumulator_dc_odd) + (add ? 22'(term_dc_odd) : 22'sd0);
      accumulator_power_even <= (restart ? {15'h0000, rounding} : accumulator_power_even) + (add ? {6'h00, term_power_even} : 21'd0);
      accumulator_power_odd <= (restart ? {15'h0000, rounding} : accumulator_power_odd) + (add ? {6'h00, term_power_odd} : 21'd0);
      accumulator_even_previous <= (restart ? $signed({16'h0000, rounding}) : accumulator_even_previous) + (add ? 22'(term_even_previous) : 22'sd0);
      accumulator_even_next <= (restart ? $signed({16'h0000, rounding}) : accumulator_even_next) + (add ? 22'(term_even_next) : 22'sd0);
      accumulator_odd_previous <= (restart ? $signed({16'h0000, rounding}) : accumulator_odd_previous) + (add ? 22'(term_odd_previous) : 22'sd0);
    end
  end

  // Window means, exact in 16 bits for every legal window length
  assign dc_even = 16'(accumulator_dc_even >>> window_log2);
  assign dc_odd = 16'(accumulator_dc_odd >>> window_log2);
  assign power_even = 16'(accumulator_power_even >> window_log2);
  assign power_odd = 16'(accumulator_power_odd >> window_log2);
  assign even_previous = 16'(accumulator_even_previous >>> window_log2);
  assign even_next = 16'(accumulator_even_next >>> window_log2);
  assign odd_previous = 16'(accumulator_odd_previous >>> window_log2);

endmodule
