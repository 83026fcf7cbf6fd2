// Statistics SRAM read timing check

module stats_ram_tb;

  localparam real PERIOD_NS = 7.407;
  localparam int ENTRIES = 16;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [8:0]  address = '0;
  logic [63:0] write_data = '0;
  logic [63:0] read_data;
  int          errors = 0;

  stats_ram u_stats_ram (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;


  function automatic logic [63:0] entry_value(int index);
    return {32'(index) * 32'h9E3779B9, ~(32'(index) * 32'h7F4A7C15)};
  endfunction

  // Drive one access from a falling edge for one cycle, then idle for the given cycles
  task automatic access(bit is_write, int index, int idle);
    enable = 1'b1;
    write = is_write;
    address = 9'(index);
    write_data = entry_value(index);
    @(negedge clk);
    enable = 1'b0;
    write = 1'b0;
    repeat (idle) @(negedge clk);
  endtask

  // Check the register two and three cycles after a read, and while it holds
  task automatic read_and_check(int index, int idle);
    logic [63:0] expected;
    expected = entry_value(index);
    access(1'b0, index, 0);
    @(negedge clk);
    if (read_data === expected) begin
      $display("FAIL read of entry %0d arrived two cycles after the read", index);
      errors++;
    end
    @(negedge clk);
    if (read_data !== expected) begin
      $display("FAIL read of entry %0d gave %h, expected %h three cycles after the read", index, read_data, expected);
      errors++;
    end
    repeat (idle) begin
      @(negedge clk);
      if (read_data !== expected) begin
        $display("FAIL read data of entry %0d did not hold", index);
        errors++;
      end
    end
  endtask

  initial begin
    bit back_to_back;
    back_to_back = $test$plusargs("back_to_back");
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Fill some entries
    $display("stats_ram_tb: writing %0d entries", ENTRIES);
    for (int index = 0; index < ENTRIES; index++) begin
      access(1'b1, index, 0);
    end

    // Reads two cycles apart, with a write between some of them
    $display("stats_ram_tb: reading with a gap of at least one cycle");
    for (int index = 0; index < ENTRIES; index++) begin
      read_and_check(index, index % 3);
      if (index % 4 == 1) begin
        access(1'b1, ENTRIES + index, 1);
      end
    end

    // Two reads in consecutive cycles, which the design's assertion must stop
    if (back_to_back) begin
      $display("stats_ram_tb: two reads in consecutive cycles");
      access(1'b0, 1, 0);
      access(1'b0, 2, 3);
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
