// PRBS-15 word checker

module prbs_checker (
  input  logic [9:0] earlier,
  input  logic [9:0] previous,
  input  logic [9:0] current,
  output logic [9:0] error
);

  logic [29:0] history;

  assign history = {earlier, previous, current};

  // Compare every bit with its taps 14 and 15 bits back
  always_comb begin
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      error[bit_index] = history[bit_index] ^ history[bit_index + 14] ^ history[bit_index + 15];
    end
  end

endmodule
