// Gardner timing error detector

module gardner (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             aligned,
  input  logic [1:0]       in_valid,
  input  logic [1:0][15:0] in_i,
  input  logic [1:0][15:0] in_q,
  input  logic [1:0]       in_centre,
  output logic             error_valid,
  output logic [20:0]      error
);

  // Interpolants cut to their top ten bits, indexed by rail (0 is I, 1 is Q)
  logic signed [9:0]  slot_value [2][2];
  logic        [1:0]  is_centre;
  logic        [1:0]  is_mid;

  logic signed [9:0]  last_centre [2];
  logic signed [9:0]  last_mid [2];
  logic signed [9:0]  centre_value [2];
  logic signed [9:0]  mid_value [2];
  logic signed [9:0]  mid_next [2];

  logic               operand_valid;
  logic signed [9:0]  mid_operand [2];
  logic signed [10:0] difference [2];
  logic               product_valid;
  logic signed [19:0] product [2];

  // Centre and mid-point selection

  // drop six fractional bits, leaving units of two ADC LSB
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_value[slot][0] = 10'($signed(in_i[slot]) >>> 6);
      slot_value[slot][1] = 10'($signed(in_q[slot]) >>> 6);
    end
  end

  assign is_centre = in_valid & in_centre;
  assign is_mid = in_valid & ~in_centre;

  // take the centre of this cycle, and the mid-point of slot 0 when slot 1 is the centre
  always_comb begin
    for (int rail = 0; rail < 2; rail++) begin
      centre_value[rail] = is_centre[0] ? slot_value[0][rail] : slot_value[1][rail];
      mid_value[rail] = (is_centre[1] && is_mid[0]) ? slot_value[0][rail] : last_mid[rail];
      if (is_mid[1]) begin
        mid_next[rail] = slot_value[1][rail];
      end else if (is_mid[0]) begin
        mid_next[rail] = slot_value[0][rail];
      end else begin
        mid_next[rail] = last_mid[rail];
      end
    end
  end

  // Detector state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int rail = 0; rail < 2; rail++) begin
        last_centre[rail] <= '0;
        last_mid[rail] <= '0;
      end
    end else if (!aligned) begin
      for (int rail = 0; rail < 2; rail++) begin
        last_centre[rail] <= '0;
        last_mid[rail] <= '0;
      end
    end else begin
      for (int rail = 0; rail < 2; rail++) begin
        if (is_centre != 2'b00) begin
          last_centre[rail] <= centre_value[rail];
        end
        last_mid[rail] <= mid_next[rail];
      end
    end
  end

  // Difference of successive centres
  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 2; rail++) begin
      mid_operand[rail] <= mid_value[rail];
      difference[rail] <= 11'(centre_value[rail]) - 11'(last_centre[rail]);
    end
  end

  // Products
  always_ff @(posedge clk) begin
    for (int rail = 0; rail < 2; rail++) begin
      product[rail] <= 20'(mid_operand[rail] * difference[rail]);
    end
  end

  // Sum of both rails
  always_ff @(posedge clk) begin
    error <= 21'(product[0]) + 21'(product[1]);
  end

  // Valid along the three stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      error_valid <= 1'b0;
    end else if (!aligned) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      operand_valid <= (is_centre != 2'b00);
      product_valid <= operand_valid;
      error_valid <= product_valid;
    end
  end

endmodule
