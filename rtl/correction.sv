// Interleaving correction

module correction (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [3:0][9:0]  in_sample,
  input  logic [3:0][15:0] offset,
  input  logic [3:0][15:0] gain,
  input  logic [15:0]      skew_i,
  input  logic [15:0]      skew_q,
  output logic             out_valid,
  output logic [3:0][15:0] out_sample
);

  // Valid pipeline
  logic       difference_valid;
  logic       product_valid;
  logic [3:0] valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      product_valid <= 1'b0;
      valid_delay <= '0;
      out_valid <= 1'b0;
    end else begin
      difference_valid <= in_valid;
      product_valid <= difference_valid;
      valid_delay <= {valid_delay[2:0], product_valid};
      out_valid <= valid_delay[3];
    end
  end

  // Offset and gain
  logic [3:0][15:0] corrected;

  for (genvar k = 0; k < 4; k++) begin : g_gain
    correction_gain u_gain (
      .clk           (clk),
      .rst_n         (rst_n),
      .sample        (in_sample[k]),
      .offset        (offset[k]),
      .gain          (gain[k]),
      .product_valid (product_valid),
      .corrected     (corrected[k])
    );
  end

  // Odd-sample skew
  correction_skew u_skew_i (
    .clk      (clk),
    .rst_n    (rst_n),
    .even     (corrected[0]),
    .odd      (corrected[1]),
    .skew     (skew_i),
    .out_even (out_sample[0]),
    .out_odd  (out_sample[1])
  );

  correction_skew u_skew_q (
    .clk      (clk),
    .rst_n    (rst_n),
    .even     (corrected[2]),
    .odd      (corrected[3]),
    .skew     (skew_q),
    .out_even (out_sample[2]),
    .out_odd  (out_sample[3])
  );

endmodule
