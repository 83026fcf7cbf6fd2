// Two-flop synchronizer with a late first stage

package sync_late_selection;
  int selected_count = 0;
endpackage

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  // Mode and seed
  string       mode;
  bit          every_change;
  int unsigned seed;
  logic [31:0] random_state;
  longint      change_count = 0;
  longint      late_count = 0;
  string       name;
  string       only;
  bit          selected;

  initial begin
    name = $sformatf("%m");
    if (!$value$plusargs("sync_late=%s", mode)) begin
      mode = "";
    end
    if (mode != "every" && mode != "random") begin
      $fatal(1, "late synchronizer needs +sync_late=every or +sync_late=random, got '%s'", mode);
    end
    every_change = (mode == "every");
    seed = 0;
    if (!every_change && !$value$plusargs("sync_seed=%d", seed)) begin
      $fatal(1, "late synchronizer in random mode needs +sync_seed=N");
    end

    // Give every instance its own stream, from the seed and the instance name
    random_state = 32'h811C9DC5 ^ seed;
    for (int i = 0; i < name.len(); i++) begin
      random_state = (random_state ^ 32'(name[i])) * 32'h01000193;
    end
    if (random_state == 32'd0) begin
      random_state = 32'd1;
    end

    // Keep every instance ideal except those whose path holds the given text
    selected = 1'b1;
    if ($value$plusargs("sync_late_only=%s", only)) begin
      if (only.len() == 0) begin
        $fatal(1, "late synchronizer: +sync_late_only needs part of an instance path");
      end
      selected = 1'b0;
      for (int i = 0; i + only.len() <= name.len(); i++) begin
        if (name.substr(i, i + only.len() - 1) == only) begin
          selected = 1'b1;
        end
      end
      if (selected) begin
        $display("late synchronizer %s (%s), every other one ideal", name, mode);
      end
    end
    if (selected) begin
      sync_late_selection::selected_count++;
    end
  end

  // Stop a run whose selection matches no instance, because it would pass with ideal synchronizers
  initial begin
    #1;
    if (sync_late_selection::selected_count == 0) begin
      $fatal(1, "late synchronizer: +sync_late_only=%s matches no instance", only);
    end
  end

  // Draw one random bit
  function automatic bit draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state[31];
  endfunction

  // Keep the input of the last edge, in and out of reset, so that a release is no change
  logic [WIDTH-1:0] input_previous = '0;

  always @(posedge clk) begin
    input_previous <= d;
  end

  // Note when each bit last changed
  logic [WIDTH-1:0] input_seen = '0;
  real              change_time [WIDTH];
  real              latest_change = 0.0;

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != input_seen[i]) begin
        change_time[i] = $realtime;
        latest_change = $realtime;
      end
    end
    input_seen = d;
  end

  // A changed bit that goes metastable resolves to its old value and is taken one edge later.
  // In random mode only the latest change of the input can do so. A bit that changed earlier in
  // the cycle has settled by the edge, and letting it be late as well would turn a Gray pointer
  // that moved twice in one core cycle into a value that it never held.
  logic [WIDTH-1:0] stage1_next;
  bit               late;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage1 <= '0;
      sync_stage2 <= '0;
    end else begin
      for (int i = 0; i < WIDTH; i++) begin
        late = 1'b0;
        if (selected && d[i] != input_previous[i]) begin
          change_count++;
          if (every_change) begin
            late = 1'b1;
          end else if (change_time[i] == latest_change) begin
            late = draw();
          end
          late_count += longint'(late);
        end
        stage1_next[i] = late ? input_previous[i] : d[i];
      end
      sync_stage1 <= stage1_next;
      sync_stage2 <= sync_stage1;
    end
  end

  assign q = sync_stage2;

  // Report what the model did
  final begin
    if (selected) begin
      $display("late synchronizer %m (%s): %0d of %0d input changes passed one cycle late",
               mode, late_count, change_count);
    end
  end

endmodule
