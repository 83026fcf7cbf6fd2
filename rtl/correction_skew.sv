// Skew correction of one rail

module correction_skew (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] even,
  input  logic [15:0] odd,
  input  logic [15:0] skew,
  output logic [15:0] out_even,
  output logic [15:0] out_odd
);

  // Delay lines behind the gain stage
  logic [2:0][15:0] even_delay;
  logic [2:0][15:0] odd_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_delay <= '0;
      odd_delay <= '0;
    end else begin
      even_delay <= {even_delay[1:0], even};
      odd_delay <= {odd_delay[1:0], odd};
    end
  end

  // Derivative at the odd sample one set behind the input, taps 6 and -1 over 8
  logic signed [16:0] even_difference;
  logic signed [16:0] odd_difference;
  logic signed [19:0] weighted;
  logic signed [11:0] scaled_derivative;

  assign even_difference = $signed({even[15], even}) - $signed({even_delay[0][15], even_delay[0]});
  assign odd_difference = $signed({odd[15], odd}) - $signed({odd_delay[1][15], odd_delay[1]});
  assign weighted = (20'(even_difference) <<< 3) - (20'(even_difference) <<< 1) - 20'(odd_difference);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_derivative <= '0;
    end else begin
      scaled_derivative <= 12'((weighted + 20'sd128) >>> 8);
    end
  end

  // Skew product in two halves of six derivative bits
  logic signed [21:0] product_low;
  logic signed [21:0] product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_low <= 22'($signed(skew) * $signed({1'b0, scaled_derivative[5:0]}));
      product_high <= 22'($signed(skew) * $signed(scaled_derivative[11:6]));
    end
  end

  // Subtract the skew term rounded half up, as one sum: odd - floor((p + 512) / 1024) equals
  // floor((odd * 1024 + 511 - p) / 1024)
  logic signed [19:0] difference;
  logic [15:0]        saturated;

  assign difference = 20'(((28'($signed({odd_delay[2], 10'd511})) - $signed({product_high, 6'h00})) - 28'(product_low)) >>> 10);

  assign saturated = (difference[19:15] == {5{difference[15]}}) ? difference[15:0] : (difference[19] ? 16'h8000 : 16'h7FFF);

  // Output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_even <= '0;
      out_odd <= '0;
    end else begin
      out_even <= even_delay[2];
      out_odd <= saturated;
    end
  end

endmodule
