// Offset and gain of one sub-stream

module correction_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  sample,
  // The two low bits of offset and gain only accumulate the estimator's small steps.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] offset,
  input  logic [15:0] gain,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        product_valid,
  output logic [15:0] corrected
);

  // Difference from the offset in Q11.3, the two low offset bits unused
  logic signed [14:0] difference;
  logic [13:0]        gain_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
      gain_held <= '0;
    end else begin
      difference <= $signed({{2{sample[9]}}, sample, 3'b000}) - $signed({offset[15], offset[15:2]});
      gain_held <= gain[15:2];
    end
  end

  // Gain product in two halves of seven gain bits
  logic signed [21:0] product_low;
  logic signed [21:0] product_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= '0;
      product_high <= '0;
    end else begin
      product_low <= 22'(difference * $signed({1'b0, gain_held[6:0]}));
      product_high <= 22'(difference * $signed({1'b0, gain_held[13:7]}));
    end
  end

  // Round to Q11.5 and saturate
  logic signed [18:0] rounded;
  logic [15:0]        saturated;

  assign rounded = 19'((($signed({product_high, 7'h00}) + 29'(product_low)) + 29'sd512) >>> 10);

  assign saturated = (rounded[18:15] == {4{rounded[15]}}) ? rounded[15:0] : (rounded[18] ? 16'h8000 : 16'h7FFF);

  // Zero an invalid set so that the derivative filter starts from rest
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= '0;
    end else begin
      corrected <= product_valid ? saturated : 16'h0000;
    end
  end

endmodule
