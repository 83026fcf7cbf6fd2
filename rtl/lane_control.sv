// Lane control handshake

module lane_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       lane_reset,
  input  logic       arm,
  input  logic [3:0] marker_position,
  input  logic       check_enable,
  output logic       request,
  output logic       request_arm,
  output logic [3:0] request_marker_position,
  output logic       request_check_enable,
  input  logic       acknowledge,
  output logic       busy
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RELEASE
  } state_t;

  // Acknowledge from the lane
  logic acknowledge_synced;

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // The synchronizer reads zero for two cycles after a core reset, while the
  // lane may still hold an acknowledge from before it, so no transfer starts
  // until the synchronizer shows the lane's real state.
  logic [1:0] settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 2'b00;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  // Start a transfer when idle and something is due
  state_t state;
  logic   resend_pending;
  logic   arm_pending;
  logic   fields_changed;
  logic   send;

  assign fields_changed = (marker_position != request_marker_position) | (check_enable != request_check_enable);
  assign send = (state == IDLE) & settled[1] & ~lane_reset & ~acknowledge_synced & (resend_pending | arm_pending | arm | fields_changed);

  // Four-phase handshake, idle while the lane is in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
    end else if (lane_reset) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (send) begin
            state <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_synced) begin
            state <= RELEASE;
            request <= 1'b0;
          end
        end
        default: begin
          if (!acknowledge_synced) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Resend after either reset, hold an arm until it is sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resend_pending <= 1'b1;
      arm_pending <= 1'b0;
    end else if (lane_reset) begin
      resend_pending <= 1'b1;
      arm_pending <= 1'b0;
    end else if (send) begin
      resend_pending <= 1'b0;
      arm_pending <= 1'b0;
    end else if (arm) begin
      arm_pending <= 1'b1;
    end
  end

  // Fields have no reset, so that a core reset in mid-transfer cannot change
  // them under a lane that still sees the request high.
  always_ff @(posedge clk) begin
    if (send) begin
      request_arm <= arm | arm_pending;
      request_marker_position <= marker_position;
      request_check_enable <= check_enable;
    end
  end

  assign busy = (state != IDLE) | resend_pending | arm_pending | fields_changed;

endmodule
