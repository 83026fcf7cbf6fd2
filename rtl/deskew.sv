// Lane deskew

module deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0][8:0]  write_pointer_gray,
  input  logic [3:0]       lane_reset_async,
  output logic [3:0]       lane_reset,
  output logic [3:0]       read_enable,
  output logic [3:0][7:0]  read_address,
  input  logic [3:0][9:0]  read_word,
  input  logic [3:0][5:0]  read_status,
  output logic             aligned,
  output logic             sample_valid,
  output logic [3:0][9:0]  sample,
  output logic [3:0]       lane_tagged,
  output logic [3:0][3:0]  lane_offset,
  output logic [3:0][7:0]  occupancy,
  output logic [3:0]       overflow_event,
  output logic [3:0]       underflow_event,
  output logic [3:0]       prbs_error_event,
  output logic             misalign_event
);

  // Last cycle after the first marker in which another is accepted
  localparam logic [6:0] WINDOW_LAST = 7'd70;

  // Lane resets, already asserted asynchronously in the core domain
  sync_2ff #(
    .WIDTH (4)
  ) u_lane_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (lane_reset_async),
    .q     (lane_reset)
  );

  // Readers
  logic [3:0] live;
  logic [3:0] tag;
  logic [3:0] marked;
  logic       stepping;
  logic       restart;
  logic       follow_reload;
  logic       clear_marker;
  logic       drop;
  logic       rewind;
  logic       rewound;
  logic       pointer_forward;
  logic       pointer_shift;
  logic       restart_forward;
  logic [3:0] rewind_ready_n;

  lane_reader u_reader0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_pointer_gray (write_pointer_gray[0]),
    .lane_reset         (lane_reset[0]),
    .stepping           (stepping),
    .restart            (restart),
    .follow_reload      (follow_reload),
    .clear_marker       (clear_marker),
    .rewind             (rewind),
    .rewound            (rewound),
    .pointer_forward    (pointer_forward),
    .pointer_shift      (pointer_shift),
    .restart_forward    (restart_forward),
    .read_enable        (read_enable[0]),
    .read_address       (read_address[0]),
    .read_status        (read_status[0]),
    .live               (live[0]),
    .tag                (tag[0]),
    .marked             (marked[0]),
    .tag_seen           (lane_tagged[0]),
    .rewind_ready_n     (rewind_ready_n[0]),
    .offset             (lane_offset[0]),
    .occupancy          (occupancy[0]),
    .overflow_event     (overflow_event[0]),
    .underflow_event    (underflow_event[0]),
    .prbs_error_event   (prbs_error_event[0])
  );

  lane_reader u_reader1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_pointer_gray (write_pointer_gray[1]),
    .lane_reset         (lane_reset[1]),
    .stepping           (stepping),
    .restart            (restart),
    .follow_reload      (follow_reload),
    .clear_marker       (clear_marker),
    .rewind             (rewind),
    .rewound            (rewound),
    .pointer_forward    (pointer_forward),
    .pointer_shift      (pointer_shift),
    .restart_forward    (restart_forward),
    .read_enable        (read_enable[1]),
    .read_address       (read_address[1]),
    .read_status        (read_status[1]),
    .live               (live[1]),
    .tag                (tag[1]),
    .marked             (marked[1]),
    .tag_seen           (lane_tagged[1]),
    .rewind_ready_n     (rewind_ready_n[1]),
    .offset             (lane_offset[1]),
    .occupancy          (occupancy[1]),
    .overflow_event     (overflow_event[1]),
    .underflow_event    (underflow_event[1]),
    .prbs_error_event   (prbs_error_event[1])
  );

  lane_reader u_reader2 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_pointer_gray (write_pointer_gray[2]),
    .lane_reset         (lane_reset[2]),
    .stepping           (stepping),
    .restart            (restart),
    .follow_reload      (follow_reload),
    .clear_marker       (clear_marker),
    .rewind             (rewind),
    .rewound            (rewound),
    .pointer_forward    (pointer_forward),
    .pointer_shift      (pointer_shift),
    .restart_forward    (restart_forward),
    .read_enable        (read_enable[2]),
    .read_address       (read_address[2]),
    .read_status        (read_status[2]),
    .live               (live[2]),
    .tag                (tag[2]),
    .marked             (marked[2]),
    .tag_seen           (lane_tagged[2]),
    .rewind_ready_n     (rewind_ready_n[2]),
    .offset             (lane_offset[2]),
    .occupancy          (occupancy[2]),
    .overflow_event     (overflow_event[2]),
    .underflow_event    (underflow_event[2]),
    .prbs_error_event   (prbs_error_event[2])
  );

  lane_reader u_reader3 (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_pointer_gray (write_pointer_gray[3]),
    .lane_reset         (lane_reset[3]),
    .stepping           (stepping),
    .restart            (restart),
    .follow_reload      (follow_reload),
    .clear_marker       (clear_marker),
    .rewind             (rewind),
    .rewound            (rewound),
    .pointer_forward    (pointer_forward),
    .pointer_shift      (pointer_shift),
    .restart_forward    (restart_forward),
    .read_enable        (read_enable[3]),
    .read_address       (read_address[3]),
    .read_status        (read_status[3]),
    .live               (live[3]),
    .tag                (tag[3]),
    .marked             (marked[3]),
    .tag_seen           (lane_tagged[3]),
    .rewind_ready_n     (rewind_ready_n[3]),
    .offset             (lane_offset[3]),
    .occupancy          (occupancy[3]),
    .overflow_event     (overflow_event[3]),
    .underflow_event    (underflow_event[3]),
    .prbs_error_event   (prbs_error_event[3])
  );

  // Restart every reader once all four markers are in and every lane is live. A lane's recorded
  // marker is cleared only on the edge after its reset is seen, so without the live term a tag
  // read in that cycle would restart the readers with no reload to follow.
  assign drop = ~&live;
  assign restart = ~stepping & ~drop & (&(marked | tag));
  assign follow_reload = stepping & drop;

  // Acquisition window from the first marker
  logic       window_open;
  logic [6:0] window_count;

  assign clear_marker = window_open & (window_count == WINDOW_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_count <= 7'd0;
    end else if (stepping | restart | clear_marker) begin
      window_open <= 1'b0;
      window_count <= 7'd0;
    end else if (window_open) begin
      window_count <= window_count + 7'd1;
    end else if (|tag) begin
      window_open <= 1'b1;
      window_count <= 7'd1;
    end
  end

  // Rewind every reader 128 words when the first window after a core reset closes without a
  // restart, so that a marker sequence that the readers reloaded into is read again whole. It
  // needs all four lanes live and every read pointer at 128 or above, since older words may be
  // from before a lane's reset. The fourth tag can come in the window's last cycle, and its
  // restart then wins.
  logic rewind_done;
  logic rewind_allowed;

  assign rewind_allowed = ~(|rewind_ready_n) & ~restart;
  assign rewind = clear_marker & ~rewind_done & ~drop & rewind_allowed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewind_done <= 1'b0;
    end else begin
      rewind_done <= rewind_done | clear_marker | restart;
    end
  end

  // Return the 128 words at the restart, or at once when the window closes again or a lane drops
  logic rewind_return;

  assign rewind_return = restart | clear_marker | drop;
  assign pointer_forward = rewound & rewind_return;
  assign pointer_shift = rewind | pointer_forward;
  assign restart_forward = rewound & restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewound <= 1'b0;
    end else begin
      rewound <= rewound ? ~rewind_return : rewind;
    end
  end

  // Lock-step reads, followed to the sample register
  logic step_read;
  logic step_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      step_read <= 1'b0;
      step_data <= 1'b0;
      aligned <= 1'b0;
    end else begin
      stepping <= ~drop & (stepping | restart);
      step_read <= ~drop & stepping;
      step_data <= ~drop & step_read;
      aligned <= ~drop & step_read;
    end
  end

  assign sample_valid = aligned;

  // Aligned sample register, loaded from the SRAM outputs one cycle after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
    end else if (step_read) begin
      sample <= read_word;
    end
  end

  // Markers must arrive on all four lanes together once aligned
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      misalign_event <= 1'b0;
    end else begin
      misalign_event <= step_data & ~drop & (|tag) & ~(&tag);
    end
  end

endmodule
