// Control ring master and downstream node

module ring_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [31:0] in_tdata,
  output logic        in_tvalid,
  output logic        in_tlast,
  input  logic        in_tready,
  input  logic [31:0] out_tdata,
  input  logic        out_tvalid,
  input  logic        out_tlast,
  output logic        out_tready
);

  localparam logic [7:0] BENCH_NODE = 8'h01;
  localparam logic [7:0] BLOCK_NODE = 8'h21;
  localparam int RESPONSE_TIMEOUT = 4000;
  localparam int RELEASE_EDGES = 3;

  // Expected word kinds
  localparam int EXACT = 0;
  localparam int READ_DATA = 1;

  // Command kinds
  localparam int COMMAND_SEND = 0;
  localparam int COMMAND_NULL = 1;
  localparam int COMMAND_REQUEST = 2;
  localparam int COMMAND_TRANSACTION = 3;
  localparam int COMMAND_READ = 4;
  localparam int COMMAND_WRITE = 5;
  localparam int COMMAND_CHECK = 6;

  // Settings from the run
  int ready_percent = 100;
  int ready_force = -1;
  int gap_percent = 0;
  int unsigned random_state = 32'h1234_5678;

  // Upstream state
  bit upstream_busy = 0;
  bit abort = 0;

  // Command for the ring process
  bit  command_pending = 0;
  int  command_number = 0;
  int  command_kind = COMMAND_SEND;
  logic [32:0] command_words [$];
  logic [32:0] command_expected [$];
  int  command_kinds [$];
  logic [31:0] command_body [$];
  int  command_answered = 0;
  bit  command_expect_forward = 0;
  logic [7:0] command_address = 8'd0;
  logic [31:0] command_value = 32'd0;
  logic [31:0] command_mask = 32'd0;
  string command_what = "";

  // Results by command number
  typedef logic [31:0] word_queue [$];
  word_queue result_data [int];
  int  commands_issued = 0;
  event result_posted;

  // Downstream expectations and results
  logic [32:0] expected_word [$];
  int  expected_kind [$];
  logic [31:0] response_words [$];
  logic [255:0] response_store [int];
  int  response_size [int];
  int  response_index = 0;
  int  ticket_next = 0;
  int  error_count = 0;
  longint forwarded_packets = 0;
  longint response_packets = 0;
  longint truncated_packets = 0;

  // Probe times
  bit probe = 0;
  realtime probe_in [$];
  realtime probe_out [$];
  realtime probe_ready_fall [$];
  realtime probe_ready_rise [$];
  realtime probe_in_ready_fall [$];
  realtime probe_in_ready_rise [$];

  // Downstream history
  bit  held_valid = 0;
  logic [32:0] held_word;
  logic [32:0] last_sent = 33'd0;
  bit  previous_ready = 1;
  bit  previous_in_ready = 0;

  // Edges since the core reset release
  int  edges_since_release = -1;

  // Random generator
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Report a ring error
  function automatic void error(string message);
    error_count++;
    $display("[%0.1f us] ERROR ring: %s", $realtime / 1000.0, message);
  endfunction

  initial begin
    in_tdata = 32'd0;
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    out_tready = 1'b1;
  end

  // Count edges after release
  always @(posedge rst_n) begin
    edges_since_release = 0;
  end

  // Downstream checks
  always @(posedge clk) begin
    logic [31:0] word;
    logic [32:0] expected;
    int kind;

    if (!rst_n) begin
      if (out_tvalid !== 1'b0 || out_tlast !== 1'b0 || out_tdata !== 32'd0) begin
        error($sformatf("ctrl_out valid %b last %b data %h in core reset, all must be zero", out_tvalid, out_tlast, out_tdata));
      end
      if (in_tready !== 1'b0) begin
        error("ctrl_in_tready high in core reset");
      end
      held_valid = 0;
      last_sent = 33'd0;
      edges_since_release = -1;
    end
    else begin
      // check ready after the release
      if (edges_since_release >= 0) begin
        edges_since_release++;
        if (edges_since_release <= RELEASE_EDGES && in_tready !== 1'b0) begin
          error($sformatf("ctrl_in_tready high at edge %0d after the core reset release", edges_since_release));
        end
        if (edges_since_release == RELEASE_EDGES + 1) begin
          if (in_tready !== 1'b1) begin
            error("ctrl_in_tready still low at the fourth edge after the core reset release");
          end
          edges_since_release = -1;
        end
      end

      // check the hold rule
      if (held_valid) begin
        if (out_tvalid !== 1'b1 || {out_tlast, out_tdata} !== held_word) begin
          error($sformatf("ctrl_out word %h withdrawn or changed before it was taken", held_word[31:0]));
        end
      end
      held_valid = out_tvalid && !out_tready;
      held_word = {out_tlast, out_tdata};

      // check the idle value
      if (out_tvalid === 1'b0 && {out_tlast, out_tdata} !== last_sent) begin
        error($sformatf("idle ctrl_out shows %h last %b, expected the last word sent %h last %b",
                        out_tdata, out_tlast, last_sent[31:0], last_sent[32]));
      end
      if (out_tvalid !== 1'b0 && out_tvalid !== 1'b1) begin
        error("ctrl_out_tvalid unknown");
      end

      // record ready edges
      if (probe) begin
        if (previous_ready && !out_tready) begin
          probe_ready_fall.push_back($realtime);
        end
        if (!previous_ready && out_tready) begin
          probe_ready_rise.push_back($realtime);
        end
        if (previous_in_ready && !in_tready) begin
          probe_in_ready_fall.push_back($realtime);
        end
        if (!previous_in_ready && in_tready) begin
          probe_in_ready_rise.push_back($realtime);
        end
      end
      previous_ready = out_tready;
      previous_in_ready = in_tready;

      if (out_tvalid && out_tready) begin
        word = out_tdata;
        last_sent = {out_tlast, out_tdata};
        if (probe) begin
          probe_out.push_back($realtime);
        end

        // compare with the next expected word
        if (expected_word.size() == 0) begin
          error($sformatf("unexpected word %h (last %0d) on ctrl_out", word, out_tlast));
        end
        else begin
          expected = expected_word.pop_front();
          kind = expected_kind.pop_front();
          if (kind == READ_DATA) begin
            response_words.push_back(word);
            if (out_tlast !== expected[32]) begin
              error($sformatf("response word %h has last %0d, expected %0d", word, out_tlast, expected[32]));
            end
          end
          else if ({out_tlast, word} !== expected) begin
            error($sformatf("ctrl_out word %h last %0d, expected %h last %0d", word, out_tlast, expected[31:0], expected[32]));
          end

          // count finished packets
          if (expected[32]) begin
            if (kind == READ_DATA) begin
              response_store[response_index] = 256'd0;
              foreach (response_words[index]) begin
                response_store[response_index][32 * index +: 32] = response_words[index];
              end
              response_size[response_index] = response_words.size();
              response_words.delete();
              response_index++;
              response_packets++;
            end
            else begin
              forwarded_packets++;
            end
          end
        end
      end
    end
  end

  // Drop expectations on core reset
  always @(negedge rst_n) begin
    abort = 1;
    if (expected_word.size() > 0) begin
      truncated_packets++;
    end
    expected_word.delete();
    expected_kind.delete();
    response_words.delete();
    response_store.delete();
    response_size.delete();
    response_index = ticket_next;
    held_valid = 0;
  end

  // Downstream ready
  always @(negedge clk) begin
    if (ready_force >= 0) begin
      out_tready = ready_force[0];
    end
    else begin
      out_tready = (next_random() % 100) < ready_percent;
    end
  end

  // Take the upstream port
  task automatic acquire();
    while (upstream_busy) begin
      @(posedge clk);
    end
    upstream_busy = 1;
  endtask

  // Send words on ctrl_in
  // The words are driven on the falling edge, because Verilator lets a value assigned right
  // after a rising edge reach the design's flip-flops on that same edge.
  task automatic send(input logic [32:0] words [$], input logic [32:0] expected [$], input int kinds [$], output int ticket);

    // start only outside core reset
    abort = !rst_n;
    ticket = -1;
    if (!abort) begin
      foreach (expected[index]) begin
        expected_word.push_back(expected[index]);
        expected_kind.push_back(kinds[index]);
      end

      // responses leave in request order, so a ticket names the response
      if (kinds.size() > 0 && kinds[kinds.size() - 1] == READ_DATA) begin
        ticket = ticket_next;
        ticket_next++;
      end
    end
    for (int index = 0; index < words.size(); index++) begin
      while ((next_random() % 100) < gap_percent && !abort) begin
        @(negedge clk);
        in_tvalid = 1'b0;
        @(posedge clk);
      end
      if (abort) begin
        break;
      end
      @(negedge clk);
      in_tdata = words[index][31:0];
      in_tvalid = 1'b1;
      in_tlast = words[index][32];
      @(posedge clk);
      while (!in_tready && !abort) begin
        @(posedge clk);
      end
      if (abort) begin
        break;
      end
      if (probe) begin
        probe_in.push_back($realtime);
      end
    end
    @(negedge clk);
    in_tvalid = 1'b0;
    in_tlast = 1'b0;
    upstream_busy = 0;
  endtask

  // Wait for the response of a ticket
  task automatic wait_response(input int ticket, output logic [31:0] data [$], output bit timed_out);
    int waited;
    waited = 0;
    data.delete();
    while (!response_size.exists(ticket) && waited < RESPONSE_TIMEOUT && !abort) begin
      @(posedge clk);
      waited++;
    end
    timed_out = !response_size.exists(ticket);
    if (timed_out) begin
      return;
    end
    for (int index = 0; index < response_size[ticket]; index++) begin
      data.push_back(response_store[ticket][32 * index +: 32]);
    end
    response_store.delete(ticket);
    response_size.delete(ticket);
  endtask

  // Request packet and its expected response
  task automatic build_request(input logic [31:0] body [$], input int answered,
                               output logic [32:0] words [$], output logic [32:0] expected [$], output int kinds [$]);
    words.delete();
    expected.delete();
    kinds.delete();
    words.push_back({body.size() == 0, BLOCK_NODE, BENCH_NODE, 16'h0000});
    foreach (body[index]) begin
      words.push_back({index == body.size() - 1, body[index]});
    end
    if (answered > 0) begin
      expected.push_back({1'b0, BENCH_NODE, BLOCK_NODE, 16'h0001});
      kinds.push_back(EXACT);
      for (int index = 0; index < answered; index++) begin
        expected.push_back({index == answered - 1, 32'd0});
        kinds.push_back(READ_DATA);
      end
    end
  endtask

  // Answered reads of a command packet
  function automatic int answered_reads(input logic [31:0] commands [$]);
    int reads;
    bit data_next;
    reads = 0;
    data_next = 0;
    foreach (commands[index]) begin
      if (data_next) begin
        data_next = 0;
      end
      else if (commands[index][31]) begin
        data_next = 1;
      end
      else begin
        reads++;
      end
    end
    return (reads > 8) ? 8 : reads;
  endfunction

  // Collect a command's response and post its result
  task automatic collect(input int number, input int kind, input int ticket, input int answered, input logic [7:0] address,
                         input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data [$];
    logic [31:0] value;
    bit timed_out;

    // wait for the response
    if (answered > 0 && ticket >= 0) begin
      wait_response(ticket, data, timed_out);
      if (timed_out) begin
        error($sformatf("no response to a packet with %0d answered reads", answered));
      end
      else if (data.size() != answered) begin
        error($sformatf("response holds %0d words, expected %0d", data.size(), answered));
      end
    end

    // check a register
    if (kind == COMMAND_CHECK) begin
      value = (data.size() > 0) ? data[0] : 32'hXXXX_XXXX;
      if ((value & mask) !== (expected & mask)) begin
        error($sformatf("%s: register %02h reads %h, expected %h under mask %h", what, address, value, expected, mask));
      end
    end

    // post the result
    result_data[number] = data;
    -> result_posted;
  endtask

  // Ring process
  // Every command runs here, because Verilator inlines a task at each of its calls and the
  // bench then compiles for minutes. The response is collected in a process of its own, so
  // that the next packet can meet it.
  initial begin
    forever begin
      automatic int number;
      automatic int kind;
      automatic int answered;
      automatic int ticket;
      automatic logic [7:0] address;
      automatic logic [31:0] value;
      automatic logic [31:0] mask;
      automatic string what;
      automatic logic [31:0] body [$];
      automatic logic [32:0] words [$];
      automatic logic [32:0] expected [$];
      automatic int kinds [$];

      // take the next command
      wait (command_pending);
      command_pending = 0;
      number = command_number;
      kind = command_kind;
      address = command_address;
      value = command_value;
      mask = command_mask;
      what = command_what;

      // build its packet
      answered = 0;
      case (kind)
        COMMAND_SEND: begin
          words = command_words;
          expected = command_expected;
          kinds = command_kinds;
        end
        COMMAND_NULL: begin
          words.push_back({1'b1, 32'h0000_0000});
          if (command_expect_forward) begin
            expected.push_back({1'b1, 32'h0000_0000});
            kinds.push_back(EXACT);
          end
        end
        COMMAND_REQUEST: begin
          body = command_body;
          answered = command_answered;
        end
        COMMAND_TRANSACTION: begin
          body = command_body;
          answered = answered_reads(body);
        end
        COMMAND_WRITE: begin
          body.push_back({1'b1, 23'd0, address});
          body.push_back(value);
        end
        default: begin
          body.push_back({1'b0, 23'd0, address});
          answered = 1;
        end
      endcase
      if (kind != COMMAND_SEND && kind != COMMAND_NULL) begin
        build_request(body, answered, words, expected, kinds);
      end

      // send it, then collect the response
      send(words, expected, kinds, ticket);
      fork
        collect(number, kind, ticket, answered, address, value, mask, what);
      join_none
    end
  end

  // Hand the prepared command to the ring process and wait for its result
  // The caller takes the upstream port first, which keeps the command until the packet is sent.
  task automatic execute(output logic [31:0] data [$]);
    int number;
    number = commands_issued;
    commands_issued++;
    command_number = number;
    command_pending = 1;
    while (!result_data.exists(number)) begin
      @(result_posted);
    end
    data = result_data[number];
    result_data.delete(number);
  endtask

  // Forward packets back to back
  task automatic forward_packets(input logic [7:0] destination, input int lengths [$]);
    logic [32:0] words [$];
    int kinds [$];
    logic [31:0] data [$];
    foreach (lengths[packet]) begin
      words.push_back({lengths[packet] == 1, destination, 8'h35, 16'(next_random())});
      for (int index = 1; index < lengths[packet]; index++) begin
        words.push_back({index == lengths[packet] - 1, 32'(next_random())});
      end
    end
    foreach (words[index]) begin
      kinds.push_back(EXACT);
    end
    acquire();
    command_kind = COMMAND_SEND;
    command_words = words;
    command_expected = words;
    command_kinds = kinds;
    execute(data);
  endtask

  // Forward one packet
  task automatic forward(input logic [7:0] destination, input int length);
    int lengths [$];
    lengths.push_back(length);
    forward_packets(destination, lengths);
  endtask

  // Null packet
  task automatic send_null(input bit expect_forward);
    logic [31:0] data [$];
    acquire();
    command_kind = COMMAND_NULL;
    command_expect_forward = expect_forward;
    execute(data);
  endtask

  // Request packet
  task automatic request(input logic [31:0] body [$], input int answered, output logic [31:0] data [$]);
    acquire();
    command_kind = COMMAND_REQUEST;
    command_body = body;
    command_answered = answered;
    execute(data);
  endtask

  // Command packet
  task automatic transaction(input logic [31:0] commands [$], output logic [31:0] data [$]);
    acquire();
    command_kind = COMMAND_TRANSACTION;
    command_body = commands;
    execute(data);
  endtask

  // Write one register
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data [$];
    acquire();
    command_kind = COMMAND_WRITE;
    command_address = address;
    command_value = value;
    execute(data);
  endtask

  // Read one register
  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    logic [31:0] data [$];
    acquire();
    command_kind = COMMAND_READ;
    command_address = address;
    execute(data);
    value = (data.size() > 0) ? data[0] : 32'hXXXX_XXXX;
  endtask

  // Check a register
  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data [$];
    acquire();
    command_kind = COMMAND_CHECK;
    command_address = address;
    command_value = expected;
    command_mask = mask;
    command_what = what;
    execute(data);
  endtask

  // Drain ctrl_out
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((expected_word.size() > 0 || upstream_busy) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expected_word.size() > 0) begin
      error($sformatf("%0d expected words still missing on ctrl_out after %0d cycles", expected_word.size(), limit));
      expected_word.delete();
      expected_kind.delete();
    end
  endtask

endmodule
