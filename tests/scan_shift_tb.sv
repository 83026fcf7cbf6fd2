// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 12;
  localparam int MAXIMUM_CYCLES = 8192;
  localparam real PERIOD_NS = 40.0;

  // Clock for all five roots
  // Each chain stays in one clock domain, so the roots can share one waveform in shift.
  logic clock = 1'b0;

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // Tester controls
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  // Functional outputs, unread here
  wire [63:0] out_tdata;
  wire [7:0]  out_tkeep;
  wire [1:0]  out_tuser;
  wire        out_tvalid;
  wire        ctrl_in_tready;
  wire [31:0] ctrl_out_tdata;
  wire        ctrl_out_tvalid;
  wire        ctrl_out_tlast;

  daisy_rxfe dut (
    .core_clk        (clock),
    .rst_n           (1'b1),
    .lane_clk0       (clock),
    .lane_clk1       (clock),
    .lane_clk2       (clock),
    .lane_clk3       (clock),
    .lane_rst_n0     (1'b1),
    .lane_rst_n1     (1'b1),
    .lane_rst_n2     (1'b1),
    .lane_rst_n3     (1'b1),
    .lane_data0      (10'd0),
    .lane_data1      (10'd0),
    .lane_data2      (10'd0),
    .lane_data3      (10'd0),
    .out_tdata       (out_tdata),
    .out_tkeep       (out_tkeep),
    .out_tuser       (out_tuser),
    .out_tvalid      (out_tvalid),
    .ctrl_in_tdata   (32'd0),
    .ctrl_in_tvalid  (1'b0),
    .ctrl_in_tlast   (1'b0),
    .ctrl_in_tready  (ctrl_in_tready),
    .ctrl_out_tdata  (ctrl_out_tdata),
    .ctrl_out_tvalid (ctrl_out_tvalid),
    .ctrl_out_tlast  (ctrl_out_tlast),
    .ctrl_out_tready (1'b1),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in0        (scan_in[0]),
    .scan_in1        (scan_in[1]),
    .scan_in2        (scan_in[2]),
    .scan_in3        (scan_in[3]),
    .scan_in4        (scan_in[4]),
    .scan_in5        (scan_in[5]),
    .scan_in6        (scan_in[6]),
    .scan_in7        (scan_in[7]),
    .scan_in8        (scan_in[8]),
    .scan_in9        (scan_in[9]),
    .scan_in10       (scan_in[10]),
    .scan_in11       (scan_in[11]),
    .scan_out0       (scan_out[0]),
    .scan_out1       (scan_out[1]),
    .scan_out2       (scan_out[2]),
    .scan_out3       (scan_out[3]),
    .scan_out4       (scan_out[4]),
    .scan_out5       (scan_out[5]),
    .scan_out6       (scan_out[6]),
    .scan_out7       (scan_out[7]),
    .scan_out8       (scan_out[8]),
    .scan_out9       (scan_out[9]),
    .scan_out10      (scan_out[10]),
    .scan_out11      (scan_out[11])
  );

  // Chains from the netlist
  int   length [CHAINS];
  int   inverted [CHAINS];
  int   compared_bits;
  int   cycles;
  logic sent [CHAINS][MAXIMUM_CYCLES];
  logic seen [CHAINS][MAXIMUM_CYCLES];
  logic [15:0] pattern [CHAINS];

  // Next pattern bit of a chain, from a 16-bit LFSR (x^16 + x^14 + x^13 + x^11 + 1)
  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = pattern[chain][15] ^ pattern[chain][13] ^ pattern[chain][12] ^ pattern[chain][10];
    pattern[chain] = {pattern[chain][14:0], feedback};
    return feedback;
  endfunction

  // Count mismatches of a chain for an assumed length
  function automatic int mismatches(int chain, int assumed);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < compared_bits; bit_index++) begin
      if (seen[chain][bit_index + assumed - 1] !== (sent[chain][bit_index] ^ inverted[chain][0])) begin
        count++;
      end
    end
    return count;
  endfunction

  int plusarg_length;
  int plusarg_inverted;
  int longest;
  int failures;
  int count;
  int first_miss;
  int matched;

  initial begin
    // Read the chains
    longest = 0;
    if (!$value$plusargs("bits=%d", compared_bits)) begin
      $display("SCAN SHIFT FAIL: no +bits given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), plusarg_length)
          || !$value$plusargs($sformatf("inverted%0d=%%d", chain), plusarg_inverted)) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = plusarg_length;
      inverted[chain] = plusarg_inverted;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      pattern[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    cycles = longest + compared_bits;
    if (cycles > MAXIMUM_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the bench's %0d", cycles, MAXIMUM_CYCLES);
      $finish;
    end
    $display("shifting %0d cycles at %0.1f ns, scan_en and test_mode high", cycles, PERIOD_NS);

    // Shift, with scan_in set at mid-low and scan_out read at mid-high
    @(negedge clock);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      @(posedge clock);
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      if ((cycle + 1) % 200 == 0) begin
        $display("  shifted %0d of %0d cycles", cycle + 1, cycles);
      end
      @(negedge clock);
    end

    // Compare each chain's output with its input, delayed by the chain's length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      count = mismatches(chain, length[chain]);
      if (count == 0) begin
        $display("chain %2d  length %4d  %0d bits out as shifted in  PASS", chain, length[chain],
                 compared_bits);
      end else begin
        failures++;
        first_miss = -1;
        for (int bit_index = 0; bit_index < compared_bits && first_miss < 0; bit_index++) begin
          if (seen[chain][bit_index + length[chain] - 1] !== (sent[chain][bit_index] ^ inverted[chain][0])) begin
            first_miss = bit_index;
          end
        end
        matched = 0;
        for (int assumed = 1; assumed <= longest && matched == 0; assumed++) begin
          if (mismatches(chain, assumed) == 0) begin
            matched = assumed;
          end
        end
        $display("chain %2d  length %4d  %0d of %0d bits wrong, first at bit %0d (out %b, in %b)  FAIL",
                 chain, length[chain], count, compared_bits, first_miss,
                 seen[chain][first_miss + length[chain] - 1], sent[chain][first_miss]);
        if (matched > 0) begin
          $display("          the output matches a chain of %0d flops", matched);
        end else begin
          $display("          the output matches no chain length up to %0d", longest);
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * (MAXIMUM_CYCLES + 100));
    $display("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule
