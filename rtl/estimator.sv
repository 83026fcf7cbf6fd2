// Blind estimator of the interleaving errors

module estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             aligned,
  input  logic             in_valid,
  input  logic [3:0][15:0] in_sample,
  input  logic             adapt_enable,
  input  logic [3:0]       window_log2,
  input  logic [3:0]       offset_shift,
  input  logic [3:0]       gain_shift,
  input  logic [3:0]       skew_shift,
  input  logic [3:0][15:0] offset,
  input  logic [3:0][15:0] gain,
  input  logic [15:0]      skew_i,
  input  logic [15:0]      skew_q,
  output logic             update_valid,
  output logic [3:0][15:0] update_offset,
  output logic [3:0][15:0] update_gain,
  output logic [15:0]      update_skew_i,
  output logic [15:0]      update_skew_q,
  output logic             ring_clearing,
  output logic [15:0]      step_count,
  output logic             ram_enable,
  output logic             ram_write,
  output logic [8:0]       ram_address,
  output logic [3:0][63:0] ram_write_data,
  input  logic [3:0][63:0] ram_read_data
);

  localparam logic [1:0] STATE_START = 2'd0;
  localparam logic [1:0] STATE_CLEAR = 2'd1;
  localparam logic [1:0] STATE_RUN = 2'd2;
  localparam logic [1:0] STATE_STEP = 2'd3;
  localparam logic [8:0] RING_LAST = 9'd511;
  localparam logic [6:0] STEP_LAST = 7'd93;
  // Match the reset value of CONTROL.window_log2, so that a core reset starts one clear only
  localparam logic [3:0] WINDOW_LOG2_RESET = 4'd4;
  localparam logic [3:0] WINDOW_LOG2_MIN = 4'd3;
  localparam logic [3:0] WINDOW_LOG2_MAX = 4'd6;

  logic [1:0] state;
  logic [1:0] next_state;
  logic [6:0] step_cycle;
  logic [8:0] address;
  logic       read_old;
  logic       window_done;
  logic [1:0] written;

  // Window length, limited to the legal range
  logic [3:0] window_log2_previous;
  logic [3:0] window_log2_effective;
  logic [5:0] window_mask;

  always_comb begin
    if (window_log2_previous < WINDOW_LOG2_MIN) begin
      window_log2_effective = WINDOW_LOG2_MIN;
    end else if (window_log2_previous > WINDOW_LOG2_MAX) begin
      window_log2_effective = WINDOW_LOG2_MAX;
    end else begin
      window_log2_effective = window_log2_previous;
    end
  end

  assign window_mask = 6'((7'd1 << window_log2_effective) - 7'd1);

  // Valid pipeline, a set counts only when the odd sample before it was valid too
  logic stage1_valid;
  logic stage1_valid_delayed;
  logic stage2_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_valid_delayed <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage1_valid_delayed <= stage1_valid;
      stage2_valid <= stage1_valid & stage1_valid_delayed;
    end
  end

  // Control
  logic       aligned_previous;
  logic       clear_request;
  logic       clear_pending;
  logic       counting;
  logic [5:0] window_count;
  logic       window_last;
  logic       turnover;

  // Clear after a change of window length or a loss of alignment. The request is registered
  // before use because it reaches every accumulator.
  assign clear_request = (window_log2 != window_log2_previous) | (aligned_previous & ~aligned);
  assign counting = stage2_valid & (state == STATE_RUN);
  assign window_last = counting & (window_count == window_mask);
  assign turnover = window_last & (address == RING_LAST) & adapt_enable;

  always_comb begin
    if (clear_pending || (state == STATE_START)) begin
      next_state = STATE_CLEAR;
    end else if (state == STATE_CLEAR) begin
      next_state = (address == RING_LAST) ? STATE_RUN : STATE_CLEAR;
    end else if (state == STATE_RUN) begin
      next_state = turnover ? STATE_STEP : STATE_RUN;
    end else begin
      next_state = (step_cycle == STEP_LAST) ? STATE_RUN : STATE_STEP;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_START;
      step_cycle <= '0;
      window_log2_previous <= WINDOW_LOG2_RESET;
      aligned_previous <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      state <= next_state;
      step_cycle <= (state == STATE_STEP) ? step_cycle + 7'd1 : 7'd0;
      window_log2_previous <= window_log2;
      aligned_previous <= aligned;
      clear_pending <= clear_request;
    end
  end

  // Window counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_count <= '0;
    end else if (state != STATE_RUN) begin
      window_count <= '0;
    end else if (counting) begin
      window_count <= (window_count == window_mask) ? 6'd0 : window_count + 6'd1;
    end
  end

  // Window sums of the I and Q rails. Outside a window the accumulators hold half a field
  // LSB, whose field is zero, so the clear writes their fields as they are.
  logic                  restart;
  logic                  add;
  logic [1:0][6:0][15:0] fields;

  assign restart = (window_count == 6'd0) | clear_pending;
  assign add = counting & ~clear_pending;

  for (genvar rail = 0; rail < 2; rail++) begin : g_rail
    estimator_window u_window (
      .clk           (clk),
      .rst_n         (rst_n),
      .in_even       (in_sample[2 * rail]),
      .in_odd        (in_sample[2 * rail + 1]),
      .restart       (restart),
      .add           (add),
      .window_log2   (window_log2_effective),
      .dc_even       (fields[rail][0]),
      .dc_odd        (fields[rail][1]),
      .power_even    (fields[rail][2]),
      .power_odd     (fields[rail][3]),
      .even_previous (fields[rail][4]),
      .even_next     (fields[rail][5]),
      .odd_previous  (fields[rail][6])
    );
  end

  // Ring sequence: read the oldest entry before the window ends, write the new one in its
  // place from the accumulators, and read it back two cycles later for the totals. The
  // clear writes every entry once with the same address counter.
  // Each read is issued one cycle earlier than the totals need it, because stats_ram takes
  // the SRAM output two cycles after the read (its clock-to-output nearly fills a cycle).
  logic read_new;

  assign read_new = written[1];

  logic address_clk;

  clock_gate u_clock_gate_address (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (clear_pending | (state == STATE_CLEAR) | read_new),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= '0;
    end else begin
      address <= clear_pending ? 9'd0 : address + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_old <= 1'b0;
      window_done <= 1'b0;
      written <= '0;
    end else begin
      read_old <= counting & (window_count == window_mask - 6'd2);
      window_done <= window_last;
      written <= {written[0], window_done};
    end
  end

  // Words of each sub-stream: DC, power, previous and next neighbour products
  for (genvar rail = 0; rail < 2; rail++) begin : g_word
    assign ram_write_data[2 * rail] = {fields[rail][5], fields[rail][4], fields[rail][2], fields[rail][0]};
    assign ram_write_data[2 * rail + 1] = {fields[rail][4], fields[rail][6], fields[rail][3], fields[rail][1]};
  end

  assign ram_enable = (state == STATE_CLEAR) | read_old | window_done | read_new;
  assign ram_write = (state == STATE_CLEAR) | window_done;
  assign ram_address = address;

  // Totals phases: subtract the oldest words, then add the new ones
  logic       phase_active;
  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_active <= 1'b0;
      phase <= '0;
    end else if (state == STATE_CLEAR) begin
      phase_active <= 1'b0;
      phase <= '0;
    end else if (window_done) begin
      phase_active <= 1'b1;
      phase <= '0;
    end else if (phase_active) begin
      phase_active <= (phase != 3'd7);
      phase <= phase + 3'd1;
    end
  end

  logic [3:0][24:0] dc_total;
  logic [3:0][24:0] power_total;
  logic [1:0][24:0] previous_total;
  logic [1:0][24:0] next_total;

  estimator_totals u_totals (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (state == STATE_CLEAR),
    .phase_active   (phase_active),
    .phase          (phase),
    .read_data      (ram_read_data),
    .dc_total       (dc_total),
    .power_total    (power_total),
    .previous_total (previous_total),
    .next_total     (next_total)
  );

  // Step of the correction registers
  logic issue;
  logic issue_last;

  estimator_step u_step (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .stepping       (state == STATE_STEP),
    .step_cycle     (step_cycle),
    .offset_shift   (offset_shift),
    .gain_shift     (gain_shift),
    .skew_shift     (skew_shift),
    .dc_total       (dc_total),
    .power_total    (power_total),
    .previous_total (previous_total),
    .next_total     (next_total),
    .offset         (offset),
    .gain           (gain),
    .skew_i         (skew_i),
    .skew_q         (skew_q),
    .issue          (issue),
    .issue_last     (issue_last),
    .update_offset  (update_offset),
    .update_gain    (update_gain),
    .update_skew_i  (update_skew_i),
    .update_skew_q  (update_skew_q)
  );

  // Drop the updates issued while adaptation is off
  assign update_valid = issue & adapt_enable;

  logic step_count_clk;

  clock_gate u_clock_gate_step_count (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (issue_last & adapt_enable),
    .test_enable (scan_en),
    .gated_clk   (step_count_clk)
  );

  always_ff @(posedge step_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 16'd1;
    end
  end

  assign ring_clearing = (state == STATE_START) | (state == STATE_CLEAR);

endmodule
