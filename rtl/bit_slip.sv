// Bit-slip selector

module bit_slip (
  input  logic [8:0] previous,
  input  logic [9:0] current,
  input  logic [3:0] slip,
  output logic [9:0] aligned
);

  logic [18:0] window;

  assign window = {previous, current};

  // Select window[slip + 9:slip]
  assign aligned = 10'(window >> slip);

endmodule
