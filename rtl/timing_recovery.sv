// Symbol timing recovery

module timing_recovery #(
  parameter int FARROW_ORDER = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             aligned,
  input  logic             in_valid,
  input  logic [3:0][15:0] in_sample,
  input  logic             loop_enable,
  input  logic [23:0]      nco_w,
  input  logic [17:0]      nco_inverse_w,
  input  logic [4:0]       kp_shift,
  input  logic [4:0]       ki_shift,
  output logic [1:0]       out_valid,
  output logic [1:0][15:0] out_i,
  output logic [1:0][15:0] out_q,
  output logic [1:0]       out_centre,
  output logic [23:0]      control_word
);

  logic [1:0]      strobe;
  logic [1:0]      centre;
  logic [1:0][7:0] mu;
  logic            error_valid;
  logic [20:0]     error;

  // NCO
  nco u_nco (
    .clk           (clk),
    .rst_n         (rst_n),
    .aligned       (aligned),
    .advance       (in_valid),
    .nco_w         (nco_w),
    .nco_inverse_w (nco_inverse_w),
    .control_word  (control_word),
    .strobe        (strobe),
    .centre        (centre),
    .mu            (mu)
  );

  // Interpolator
  farrow #(
    .FARROW_ORDER (FARROW_ORDER)
  ) u_farrow (
    .clk        (clk),
    .rst_n      (rst_n),
    .aligned    (aligned),
    .advance    (in_valid),
    .in_sample  (in_sample),
    .strobe     (strobe),
    .centre     (centre),
    .mu         (mu),
    .out_valid  (out_valid),
    .out_i      (out_i),
    .out_q      (out_q),
    .out_centre (out_centre)
  );

  // Timing error detector
  gardner u_gardner (
    .clk         (clk),
    .rst_n       (rst_n),
    .aligned     (aligned),
    .in_valid    (out_valid),
    .in_i        (out_i),
    .in_q        (out_q),
    .in_centre   (out_centre),
    .error_valid (error_valid),
    .error       (error)
  );

  // Loop filter
  loop_filter u_loop_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .aligned      (aligned),
    .loop_enable  (loop_enable),
    .error_valid  (error_valid),
    .error        (error),
    .kp_shift     (kp_shift),
    .ki_shift     (ki_shift),
    .control_word (control_word)
  );

endmodule
