// Lane transmitter and clock

module lane_source (
  output logic       lane_clk,
  output logic [9:0] lane_data
);

  localparam int SEQUENCE_WORDS = 32767;
  localparam int MAXIMUM_DATA_WORDS = 1 << 18;
  localparam int HISTORY_WORDS = 8192;

  // Configuration from the top
  int  skew_words = 0;
  int  skew_bits = 0;
  longint first_marker = 200;
  longint data_start = 64'h7FFF_FFFF_FFFF;
  int  data_count = 0;
  int  marker_position = 0;
  real period_ns = 8.333;
  real phase_ns = 0.0;
  real wander_words = 0.0;
  real wander_ns = 0.0;
  real wander_period_ns = 40000.0;
  real wander_start = 0.0;
  int unsigned seed = 1;
  bit  start = 0;

  // Phase ramp
  real phase_target_ns = 0.0;
  real phase_step_ns = 0.0;

  // Rate excursions for overflow and underflow
  real excursion_period_ns = 0.0;
  int  excursion_edges = 0;

  // Injected marker errors
  int  missing_marker [int];
  int  false_marker [longint];

  // Transmitted words
  logic [9:0] prbs_word [SEQUENCE_WORDS];
  logic [9:0] data_word [MAXIMUM_DATA_WORDS];

  // Edge times and received markers
  longint  edge_count = 0;
  realtime edge_time [HISTORY_WORDS];
  realtime marker_time [int];

  int unsigned random_state;

  // Random generator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Set the skew, phase and wander
  // The wander is given as its peak-to-peak excursion in words and is converted to time at the
  // start, when the period is known.
  task automatic configure(input int words, input int bits, input real phase, input real wander, input real wander_period_us);
    skew_words = words;
    skew_bits = bits;
    phase_ns = phase;
    phase_target_ns = phase;
    wander_words = wander;
    wander_period_ns = wander_period_us * 1000.0;
  endtask

  // Build one PRBS-15 sequence from the seed
  task automatic build_sequence();
    logic [14:0] state;
    logic bit_value;
    state = 15'h7FFF;
    for (int index = 0; index < SEQUENCE_WORDS; index++) begin
      for (int position = 9; position >= 0; position--) begin
        bit_value = state[13] ^ state[14];
        state = {state[13:0], bit_value};
        prbs_word[index][position] = bit_value;
      end
    end
  endtask

  // Sequence number of word n
  function automatic longint sequence_number(longint n);
    longint distance;
    distance = n - first_marker;
    if (distance >= 0) begin
      return distance / SEQUENCE_WORDS;
    end
    return -((-distance + SEQUENCE_WORDS - 1) / SEQUENCE_WORDS);
  endfunction

  // Marker sent in word n
  function automatic bit is_marker(longint n);
    longint sequence_index;
    if (n >= data_start) begin
      return 0;
    end
    sequence_index = sequence_number(n);
    if (n != first_marker + sequence_index * SEQUENCE_WORDS) begin
      return 0;
    end
    return !missing_marker.exists(int'(sequence_index));
  endfunction

  // Transmitted word n
  function automatic logic [9:0] word(longint n);
    longint sequence_index;
    longint offset;
    logic [9:0] value;
    if (n >= data_start) begin
      if (n - data_start < data_count) begin
        return data_word[n - data_start];
      end
      return 10'd0;
    end
    sequence_index = sequence_number(n);
    offset = n - first_marker - sequence_index * SEQUENCE_WORDS;
    value = prbs_word[offset];
    if (is_marker(n)) begin
      value[marker_position] = ~value[marker_position];
    end
    if (false_marker.exists(n)) begin
      value[false_marker[n]] = ~value[false_marker[n]];
    end
    return value;
  endfunction

  // Raw word j at the pins
  function automatic logic [9:0] raw_word(longint j);
    logic [19:0] pair;
    longint n;
    n = j - skew_words;
    pair = {word(n - 1), word(n)};
    return pair[19 - 10 + skew_bits -: 10];
  endfunction

  // Raw word completing word n
  function automatic longint complete_raw_word(longint n);
    return n + skew_words + ((skew_bits > 0) ? 1 : 0);
  endfunction

  // Capture edge of word n
  function automatic realtime capture_time(longint n);
    longint capture_edge;
    capture_edge = complete_raw_word(n) + 1;
    if (capture_edge >= edge_count || capture_edge < 0 || edge_count - capture_edge >= HISTORY_WORDS) begin
      return -1.0;
    end
    return edge_time[capture_edge % HISTORY_WORDS];
  endfunction

  // Phase wander
  function automatic real wander_at(real nominal_ns);
    return wander_ns * $sin(2.0 * 3.14159265358979 * nominal_ns / wander_period_ns + wander_start);
  endfunction

  // Arrival delay in words
  function automatic real arrival_words();
    return real'(skew_words + ((skew_bits > 0) ? 1 : 0)) + (phase_ns + wander_at($realtime)) / period_ns;
  endfunction

  // Clock and data
  initial begin
    real nominal_ns;
    real target_ns;
    real launch_delay_ns;
    real half_ns;
    logic [9:0] value;
    longint captured;
    lane_clk = 1'b0;
    lane_data = 10'd0;
    wait (start);
    wander_ns = wander_words * period_ns / 2.0;
    random_state = seed | 32'h1;
    build_sequence();
    nominal_ns = $realtime;
    forever begin
      if (excursion_edges > 0) begin
        nominal_ns += excursion_period_ns;
        excursion_edges--;
      end
      else begin
        nominal_ns += period_ns;
      end
      if (phase_ns < phase_target_ns) begin
        phase_ns = (phase_ns + phase_step_ns > phase_target_ns) ? phase_target_ns : phase_ns + phase_step_ns;
      end
      else if (phase_ns > phase_target_ns) begin
        phase_ns = (phase_ns - phase_step_ns < phase_target_ns) ? phase_target_ns : phase_ns - phase_step_ns;
      end
      target_ns = nominal_ns + phase_ns + wander_at(nominal_ns);
      if (target_ns > $realtime) begin
        #(target_ns - $realtime);
      end

      // launch the next raw word
      lane_clk = 1'b1;
      edge_time[edge_count % HISTORY_WORDS] = $realtime;
      captured = edge_count - 1 - skew_words - ((skew_bits > 0) ? 1 : 0);
      if (captured >= 0 && is_marker(captured)) begin
        marker_time[int'(sequence_number(captured))] = $realtime;
      end
      value = raw_word(edge_count);
      half_ns = ((excursion_edges > 0) ? excursion_period_ns : period_ns) / 2.0;
      launch_delay_ns = 0.6 + 2.7 * real'(next_random() % 1000) / 1000.0;
      if (launch_delay_ns > 0.8 * half_ns) begin
        launch_delay_ns = 0.8 * half_ns;
      end
      #(launch_delay_ns);
      lane_data = value;
      #(half_ns - launch_delay_ns);
      lane_clk = 1'b0;
      edge_count++;
    end
  end

endmodule
