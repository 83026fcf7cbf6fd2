// Lane front end

module lane_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [9:0]  lane_data,
  input  logic        control_request,
  input  logic        control_arm,
  input  logic [3:0]  control_marker_position,
  input  logic        control_check_enable,
  output logic        control_acknowledge,
  output logic        buffer_write,
  output logic [7:0]  buffer_address,
  output logic [15:0] buffer_data,
  output logic [8:0]  write_pointer_gray
);

  // Control request from the core
  logic request;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (control_request),
    .q     (request)
  );

  // Take the fields while the request is up, then acknowledge
  logic       fields_valid;
  logic       arm;
  logic [3:0] marker_position;
  logic       check_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_acknowledge <= 1'b0;
      fields_valid <= 1'b0;
      arm <= 1'b0;
      marker_position <= 4'd0;
      check_enable <= 1'b0;
    end else if (request & ~control_acknowledge) begin
      control_acknowledge <= 1'b1;
      fields_valid <= 1'b1;
      arm <= control_arm;
      marker_position <= control_marker_position;
      check_enable <= control_check_enable;
    end else begin
      control_acknowledge <= request;
      arm <= 1'b0;
    end
  end

  // Input capture and raw history
  logic [9:0] capture;
  logic [9:0] raw_previous;
  logic [9:0] raw_earlier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 10'd0;
      raw_previous <= 10'd0;
      raw_earlier <= 10'd0;
    end else begin
      capture <= lane_data;
      raw_previous <= capture;
      raw_earlier <= raw_previous;
    end
  end

  // Bit slip
  logic [3:0] slip;
  logic [9:0] slipped;

  bit_slip u_bit_slip (
    .previous (raw_previous[8:0]),
    .current  (capture),
    .slip     (slip),
    .aligned  (slipped)
  );

  // Raw checker, for the marker search
  logic [9:0] raw_error_next;

  prbs_checker u_raw_checker (
    .earlier  (raw_earlier),
    .previous (raw_previous),
    .current  (capture),
    .error    (raw_error_next)
  );

  // Aligned words and raw checker words
  logic [9:0] aligned_word;
  logic [9:0] aligned_previous;
  logic [9:0] aligned_earlier;
  logic [9:0] raw_error;
  logic [9:0] raw_error_previous;
  logic [9:0] raw_error_earlier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned_word <= 10'd0;
      aligned_previous <= 10'd0;
      aligned_earlier <= 10'd0;
      raw_error <= 10'd0;
      raw_error_previous <= 10'd0;
      raw_error_earlier <= 10'd0;
    end else begin
      aligned_word <= slipped;
      aligned_previous <= aligned_word;
      aligned_earlier <= aligned_previous;
      raw_error <= raw_error_next;
      raw_error_previous <= raw_error;
      raw_error_earlier <= raw_error_previous;
    end
  end

  // Aligned checker, for the tag and the error flag
  logic [9:0] aligned_error;

  prbs_checker u_aligned_checker (
    .earlier  (aligned_earlier),
    .previous (aligned_previous),
    .current  (aligned_word),
    .error    (aligned_error)
  );

  // Marker search and lock
  logic tag;
  logic prbs_error;

  marker_lock u_marker_lock (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .check_enable    (fields_valid & check_enable),
    .arm             (arm),
    .marker_position (marker_position),
    .raw_error       ({raw_error_earlier, raw_error_previous, raw_error}),
    .aligned_error   (aligned_error),
    .slip            (slip),
    .tag             (tag),
    .prbs_error      (prbs_error)
  );

  // Buffer word from the aligned word register, latched by the SRAM's own input register
  assign buffer_data = {slip, prbs_error, tag, aligned_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
    end else begin
      buffer_write <= 1'b1;
    end
  end

  // Write pointer, and its Gray code registered with the write
  logic [8:0] write_pointer;
  logic [8:0] write_pointer_next;

  assign write_pointer_next = write_pointer + 9'd1;
  assign buffer_address = write_pointer[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 9'd0;
      write_pointer_gray <= 9'd0;
    end else if (buffer_write) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

endmodule
