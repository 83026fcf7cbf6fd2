// Lane buffer reader

module lane_reader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [8:0]  write_pointer_gray,
  input  logic        lane_reset,
  input  logic        stepping,
  input  logic        restart,
  input  logic        follow_reload,
  input  logic        clear_marker,
  input  logic        rewind,
  input  logic        rewound,
  input  logic        pointer_forward,
  input  logic        pointer_shift,
  input  logic        restart_forward,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [5:0]  read_status,
  output logic        live,
  output logic        tag,
  output logic        marked,
  output logic        tag_seen,
  output logic        rewind_ready_n,
  output logic [3:0]  offset,
  output logic [7:0]  occupancy,
  output logic        overflow_event,
  output logic        underflow_event,
  output logic        prbs_error_event
);

  // Cycles from a reset release to the pointer reload
  localparam logic [1:0] RELOAD_CYCLES = 2'd3;

  // Write pointer from the lane
  logic [8:0] pointer_gray;

  sync_2ff #(
    .WIDTH (9)
  ) u_pointer_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_pointer_gray),
    .q     (pointer_gray)
  );

  // Convert Gray to binary
  logic [8:0] write_pointer;

  always_comb begin
    for (int bit_index = 0; bit_index < 9; bit_index++) begin
      write_pointer[bit_index] = ^(pointer_gray >> bit_index);
    end
  end


  // Reload a fixed time after the lane or the core leaves reset
  logic [1:0] reload_count;
  logic       active;
  logic       reload;

  assign reload = (reload_count == 2'd1) & ~lane_reset;
  assign live = active & ~lane_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reload_count <= RELOAD_CYCLES;
      active <= 1'b0;
    end else if (lane_reset) begin
      reload_count <= RELOAD_CYCLES;
      active <= 1'b0;
    end else if (reload) begin
      reload_count <= 2'd0;
      active <= 1'b1;
    end else if (reload_count != 2'd0) begin
      reload_count <= reload_count - 2'd1;
    end
  end

  // Distance from the next word to read to the synchronized write pointer
  logic [8:0] read_pointer;
  logic [8:0] distance;
  logic       readable;
  logic       near_full;
  logic       starved;

  assign distance = write_pointer - read_pointer;
  assign readable = ~distance[8] & (distance[7:1] != 7'd0);
  assign near_full = ~distance[8] & (&distance[7:2]);
  assign starved = distance[8] | (distance == 9'd0);

  // Restart address, from the recorded marker or the marker read now
  logic [8:0] marker_next;
  logic [8:0] address_issued;
  logic [8:0] address_read;
  logic [8:0] address_data;
  logic [8:0] restart_pointer;
  logic [8:0] issue_pointer;
  logic       issue;

  assign restart_pointer = marked ? marker_next : address_data + 9'd2;
  assign issue_pointer = restart ? restart_pointer : read_pointer;
  assign issue = live & ~follow_reload & (restart | stepping | readable);
  assign read_address = address_issued[7:0];

  // Next pointer and issued address before a rewind or its return
  logic [8:0] read_pointer_next;
  logic [8:0] address_issued_next;

  always_comb begin
    read_pointer_next = read_pointer;
    address_issued_next = address_issued;
    if (issue) begin
      address_issued_next = issue_pointer;
      read_pointer_next = issue_pointer + 9'd1;
    end else if (reload | (follow_reload & live)) begin
      read_pointer_next = write_pointer;
    end
  end

  // A move back could reach words from before the lane's reset while the read pointer is below
  // 128, unless a tag came since that reset: a lane tags only once locked, 32,767 words or more
  // after its reset.
  assign rewind_ready_n = ~(read_pointer[8] | read_pointer[7] | tag_seen);

  // Move the pointer 128 words back at a rewind and forward at its return, and the restart
  // address forward at a restart after a rewind. Bit 8 takes the carry of bit 7 going forward
  // and its borrow going back.
  logic pointer_carry;
  logic address_carry;

  assign pointer_carry = read_pointer_next[7] ? pointer_forward : rewind;
  assign address_carry = restart_forward & address_issued_next[7];

  // Issue a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      address_issued <= 9'd0;
      read_pointer <= 9'd0;
    end else begin
      read_enable <= issue;
      address_issued[6:0] <= address_issued_next[6:0];
      address_issued[7] <= address_issued_next[7] ^ restart_forward;
      address_issued[8] <= address_issued_next[8] ^ address_carry;
      read_pointer[6:0] <= read_pointer_next[6:0];
      read_pointer[7] <= read_pointer_next[7] ^ pointer_shift;
      read_pointer[8] <= read_pointer_next[8] ^ pointer_carry;
    end
  end

  // Carry each read's address to its data, drop reads in flight at a restart
  logic valid_read;
  logic valid_data;
  logic word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_read <= 1'b0;
      valid_data <= 1'b0;
      address_read <= 9'd0;
      address_data <= 9'd0;
    end else begin
      valid_read <= read_enable & live & ~restart;
      valid_data <= valid_read & live & ~restart;
      address_read <= address_issued;
      address_data <= address_read;
    end
  end

  assign word_valid = valid_data & live;
  assign tag = word_valid & read_status[0];

  // Record the first marker in the acquisition window, its address on a gated clock
  logic marker_clear;
  logic marker_clk;

  assign marker_clear = ~live | stepping | restart | clear_marker;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marked <= 1'b0;
    end else if (marker_clear) begin
      marked <= 1'b0;
    end else if (tag & ~marked) begin
      marked <= 1'b1;
    end
  end

  clock_gate u_clock_gate_marker (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (~marker_clear & tag & ~marked),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_next <= 9'd0;
    end else begin
      marker_next <= address_data + 9'd2;
    end
  end

  // Pointer flags pass two stages, so that a lane reset masks the pointer's
  // jump to zero even when its own synchronizer resolves a cycle later.
  logic       overflow_stage;
  logic       underflow_stage;
  logic [7:0] occupancy_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_stage <= 1'b0;
      underflow_stage <= 1'b0;
      occupancy_stage <= 8'd0;
      overflow_event <= 1'b0;
      underflow_event <= 1'b0;
      occupancy <= 8'd0;
    end else begin
      overflow_stage <= live & near_full;
      underflow_stage <= stepping & issue & starved;
      occupancy_stage <= (live & ~distance[8]) ? distance[7:0] : 8'd0;
      overflow_event <= live & overflow_stage;
      underflow_event <= live & underflow_stage;
      occupancy <= live ? occupancy_stage : 8'd0;
    end
  end

  // Hold back PRBS errors in the words after the tag until the restart, since they are read again
  // aligned. After a rewind the restart skips them, so they are shown while rewound. The marker is
  // cleared at the restart and never recorded while the readers step.
  logic error_shown;

  assign error_shown = ~marked | rewound;

  // Word flags and lane status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs_error_event <= 1'b0;
      tag_seen <= 1'b0;
      offset <= 4'd0;
    end else begin
      prbs_error_event <= word_valid & read_status[1] & error_shown;
      if (lane_reset) begin
        tag_seen <= 1'b0;
      end else if (tag) begin
        tag_seen <= 1'b1;
      end
      if (word_valid) begin
        offset <= read_status[5:2];
      end
    end
  end

endmodule
