// Stats ring SRAM

module stats_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] sram_data;

  // Tie the delay select high and the BIST port inactive, and write all bits
  RM_IHPSG13_1P_512x64_c2_bm_bist u_ram (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // Register the SRAM output at its pins two cycles after a read
  // The SRAM's clock-to-output nearly fills a cycle at 135 MHz, so the register takes the
  // output on the second edge after the SRAM's, under a two-cycle path in the constraints. The
  // SRAM holds its output through writes and idle cycles, so that path holds as long as no
  // read follows another in the next cycle, which the assertion checks in every simulation.
  logic       read;
  logic [1:0] read_pending;

  assign read = enable & ~write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], read};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read_pending[0] & read)) else $error("stats_ram: a read in the cycle after a read");
    end
  end

  // Gate each byte on its own, since the output pins span the macro's 764 um width and a
  // gate with eight loads needs no tree below it
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic       slice_clk;
    logic [7:0] slice_data;

    clock_gate u_clock_gate_read (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (read_pending[1]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= sram_data[8 * slice +: 8];
    end

    assign read_data[8 * slice +: 8] = slice_data;
  end

endmodule
