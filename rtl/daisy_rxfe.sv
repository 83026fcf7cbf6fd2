// daisy-rxfe top level

module daisy_rxfe #(
  parameter int         FARROW_ORDER = 1,
  parameter logic [7:0] NODE_ADDRESS = 8'h21
) (
  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        lane_clk0,
  input  logic        lane_clk1,
  input  logic        lane_clk2,
  input  logic        lane_clk3,
  input  logic        lane_rst_n0,
  input  logic        lane_rst_n1,
  input  logic        lane_rst_n2,
  input  logic        lane_rst_n3,
  input  logic [9:0]  lane_data0,
  input  logic [9:0]  lane_data1,
  input  logic [9:0]  lane_data2,
  input  logic [9:0]  lane_data3,

  output logic [63:0] out_tdata,
  output logic [7:0]  out_tkeep,
  output logic [1:0]  out_tuser,
  output logic        out_tvalid,

  input  logic [31:0] ctrl_in_tdata,
  input  logic        ctrl_in_tvalid,
  input  logic        ctrl_in_tlast,
  output logic        ctrl_in_tready,
  output logic [31:0] ctrl_out_tdata,
  output logic        ctrl_out_tvalid,
  output logic        ctrl_out_tlast,
  input  logic        ctrl_out_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        scan_in0,
  input  logic        scan_in1,
  input  logic        scan_in2,
  input  logic        scan_in3,
  input  logic        scan_in4,
  input  logic        scan_in5,
  input  logic        scan_in6,
  input  logic        scan_in7,
  input  logic        scan_in8,
  input  logic        scan_in9,
  input  logic        scan_in10,
  input  logic        scan_in11,
  output logic        scan_out0,
  output logic        scan_out1,
  output logic        scan_out2,
  output logic        scan_out3,
  output logic        scan_out4,
  output logic        scan_out5,
  output logic        scan_out6,
  output logic        scan_out7,
  output logic        scan_out8,
  output logic        scan_out9,
  output logic        scan_out10,
  output logic        scan_out11
);

  // Lane bundles
  logic [3:0]       lane_clk;
  logic [3:0]       lane_rst_pin_n;
  logic [3:0][9:0]  lane_data;

  assign lane_clk       = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_pin_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_data      = {lane_data3, lane_data2, lane_data1, lane_data0};

  // Core reset
  logic core_rst_n;

  reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  // Lane-to-core and core-to-lane wiring
  logic [3:0]       lane_rst_n;
  logic [3:0]       lane_reset_async;
  logic [3:0]       lane_reset;
  logic [3:0][8:0]  write_pointer_gray;
  logic [3:0]       buffer_write;
  logic [3:0][7:0]  buffer_address;
  logic [3:0][15:0] buffer_data;
  logic [3:0]       read_enable;
  logic [3:0][7:0]  read_address;
  logic [3:0][9:0]  read_word;
  logic [3:0][5:0]  read_status;
  logic [3:0]       control_request;
  logic [3:0]       control_arm;
  logic [3:0][3:0]  control_marker_position;
  logic [3:0]       control_check_enable;
  logic [3:0]       control_acknowledge;
  logic [3:0]       lane_control_busy;

  // Register fields
  logic             check_enable;
  logic [3:0]       marker_position;
  logic             raw_output;
  logic             adapt_enable;
  logic             loop_enable;
  logic [3:0]       window_log2;
  logic [3:0]       lane_arm;
  logic [3:0][15:0] offset;
  logic [3:0][15:0] gain;
  logic [15:0]      skew_i;
  logic [15:0]      skew_q;
  logic [3:0]       offset_shift;
  logic [3:0]       gain_shift;
  logic [3:0]       skew_shift;
  logic [23:0]      nco_w;
  logic [17:0]      nco_inverse_w;
  logic [4:0]       kp_shift;
  logic [4:0]       ki_shift;

  // Lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic lane_core_rst_n;

    reset_sync u_lane_reset (
      .clk        (lane_clk[lane]),
      .rst_n      (lane_rst_pin_n[lane]),
      .test_mode  (test_mode),
      .rst_sync_n (lane_rst_n[lane])
    );

    // Lane reset as seen by the core, synchronized again inside deskew
    reset_sync u_lane_reset_core (
      .clk        (core_clk),
      .rst_n      (lane_rst_pin_n[lane]),
      .test_mode  (test_mode),
      .rst_sync_n (lane_core_rst_n)
    );

    assign lane_reset_async[lane] = ~lane_core_rst_n;

    lane_frontend u_lane_frontend (
      .clk                     (lane_clk[lane]),
      .rst_n                   (lane_rst_n[lane]),
      .scan_en                 (scan_en),
      .lane_data               (lane_data[lane]),
      .control_request         (control_request[lane]),
      .control_arm             (control_arm[lane]),
      .control_marker_position (control_marker_position[lane]),
      .control_check_enable    (control_check_enable[lane]),
      .control_acknowledge     (control_acknowledge[lane]),
      .buffer_write            (buffer_write[lane]),
      .buffer_address          (buffer_address[lane]),
      .buffer_data             (buffer_data[lane]),
      .write_pointer_gray      (write_pointer_gray[lane])
    );

    lane_control u_lane_control (
      .clk                     (core_clk),
      .rst_n                   (core_rst_n),
      .lane_reset              (lane_reset[lane]),
      .arm                     (lane_arm[lane]),
      .marker_position         (marker_position),
      .check_enable            (check_enable),
      .request                 (control_request[lane]),
      .request_arm             (control_arm[lane]),
      .request_marker_position (control_marker_position[lane]),
      .request_check_enable    (control_check_enable[lane]),
      .acknowledge             (control_acknowledge[lane]),
      .busy                    (lane_control_busy[lane])
    );
  end

  // Lane buffers, one per lane, at the top for floorplanning
  lane_buffer u_lane_buffer0 (
    .write_clk     (lane_clk[0]),
    .write_enable  (buffer_write[0]),
    .write_address (buffer_address[0]),
    .write_data    (buffer_data[0]),
    .read_clk      (core_clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_word     (read_word[0]),
    .read_status   (read_status[0])
  );

  lane_buffer u_lane_buffer1 (
    .write_clk     (lane_clk[1]),
    .write_enable  (buffer_write[1]),
    .write_address (buffer_address[1]),
    .write_data    (buffer_data[1]),
    .read_clk      (core_clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_word     (read_word[1]),
    .read_status   (read_status[1])
  );

  lane_buffer u_lane_buffer2 (
    .write_clk     (lane_clk[2]),
    .write_enable  (buffer_write[2]),
    .write_address (buffer_address[2]),
    .write_data    (buffer_data[2]),
    .read_clk      (core_clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_word     (read_word[2]),
    .read_status   (read_status[2])
  );

  lane_buffer u_lane_buffer3 (
    .write_clk     (lane_clk[3]),
    .write_enable  (buffer_write[3]),
    .write_address (buffer_address[3]),
    .write_data    (buffer_data[3]),
    .read_clk      (core_clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_word     (read_word[3]),
    .read_status   (read_status[3])
  );

  // Alignment
  logic             aligned;
  logic             sample_valid;
  logic [3:0][9:0]  sample;
  logic [3:0]       lane_tagged;
  logic [3:0][3:0]  lane_offset;
  logic [3:0][7:0]  occupancy;
  logic [3:0]       overflow_event;
  logic [3:0]       underflow_event;
  logic [3:0]       prbs_error_event;
  logic             misalign_event;

  deskew u_deskew (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .write_pointer_gray (write_pointer_gray),
    .lane_reset_async   (lane_reset_async),
    .lane_reset         (lane_reset),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_word          (read_word),
    .read_status        (read_status),
    .aligned            (aligned),
    .sample_valid       (sample_valid),
    .sample             (sample),
    .lane_tagged        (lane_tagged),
    .lane_offset        (lane_offset),
    .occupancy          (occupancy),
    .overflow_event     (overflow_event),
    .underflow_event    (underflow_event),
    .prbs_error_event   (prbs_error_event),
    .misalign_event     (misalign_event)
  );

  // Interleaving correction
  logic             corrected_valid;
  logic [3:0][15:0] corrected_sample;

  correction u_correction (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .in_valid   (sample_valid),
    .in_sample  (sample),
    .offset     (offset),
    .gain       (gain),
    .skew_i     (skew_i),
    .skew_q     (skew_q),
    .out_valid  (corrected_valid),
    .out_sample (corrected_sample)
  );

  // Blind estimator and its window rings
  logic             update_valid;
  logic [3:0][15:0] update_offset;
  logic [3:0][15:0] update_gain;
  logic [15:0]      update_skew_i;
  logic [15:0]      update_skew_q;
  logic             ring_clearing;
  logic [15:0]      step_count;
  logic             ram_enable;
  logic             ram_write;
  logic [8:0]       ram_address;
  logic [3:0][63:0] ram_write_data;
  logic [3:0][63:0] ram_read_data;

  estimator u_estimator (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .aligned        (aligned),
    .in_valid       (corrected_valid),
    .in_sample      (corrected_sample),
    .adapt_enable   (adapt_enable),
    .window_log2    (window_log2),
    .offset_shift   (offset_shift),
    .gain_shift     (gain_shift),
    .skew_shift     (skew_shift),
    .offset         (offset),
    .gain           (gain),
    .skew_i         (skew_i),
    .skew_q         (skew_q),
    .update_valid   (update_valid),
    .update_offset  (update_offset),
    .update_gain    (update_gain),
    .update_skew_i  (update_skew_i),
    .update_skew_q  (update_skew_q),
    .ring_clearing  (ring_clearing),
    .step_count     (step_count),
    .ram_enable     (ram_enable),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_write_data (ram_write_data),
    .ram_read_data  (ram_read_data)
  );

  stats_ram u_stats_ram0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  stats_ram u_stats_ram1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  stats_ram u_stats_ram2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[2]),
    .read_data  (ram_read_data[2])
  );

  stats_ram u_stats_ram3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[3]),
    .read_data  (ram_read_data[3])
  );

  // Symbol timing recovery
  logic [1:0]       interpolant_valid;
  logic [1:0][15:0] interpolant_i;
  logic [1:0][15:0] interpolant_q;
  logic [1:0]       interpolant_centre;
  logic [23:0]      control_word;

  timing_recovery #(
    .FARROW_ORDER (FARROW_ORDER)
  ) u_timing_recovery (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .aligned       (aligned),
    .in_valid      (corrected_valid),
    .in_sample     (corrected_sample),
    .loop_enable   (loop_enable),
    .nco_w         (nco_w),
    .nco_inverse_w (nco_inverse_w),
    .kp_shift      (kp_shift),
    .ki_shift      (ki_shift),
    .out_valid     (interpolant_valid),
    .out_i         (interpolant_i),
    .out_q         (interpolant_q),
    .out_centre    (interpolant_centre),
    .control_word  (control_word)
  );

  // Output stream
  out_packer u_out_packer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .raw_output (raw_output),
    .raw_valid  (sample_valid),
    .raw_sample (sample),
    .in_valid   (interpolant_valid),
    .in_i       (interpolant_i),
    .in_q       (interpolant_q),
    .in_centre  (interpolant_centre),
    .out_tdata  (out_tdata),
    .out_tkeep  (out_tkeep),
    .out_tuser  (out_tuser),
    .out_tvalid (out_tvalid)
  );

  // Control ring node and registers
  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        ring_error_event;

  ctrl_ring #(
    .NODE_ADDRESS (NODE_ADDRESS)
  ) u_ctrl_ring (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ctrl_in_tdata    (ctrl_in_tdata),
    .ctrl_in_tvalid   (ctrl_in_tvalid),
    .ctrl_in_tlast    (ctrl_in_tlast),
    .ctrl_in_tready   (ctrl_in_tready),
    .ctrl_out_tdata   (ctrl_out_tdata),
    .ctrl_out_tvalid  (ctrl_out_tvalid),
    .ctrl_out_tlast   (ctrl_out_tlast),
    .ctrl_out_tready  (ctrl_out_tready),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_address      (reg_address),
    .reg_write_data   (reg_write_data),
    .reg_read_data    (reg_read_data),
    .ring_error_event (ring_error_event)
  );

  regs #(
    .FARROW_ORDER (FARROW_ORDER)
  ) u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .check_enable      (check_enable),
    .marker_position   (marker_position),
    .raw_output        (raw_output),
    .adapt_enable      (adapt_enable),
    .loop_enable       (loop_enable),
    .window_log2       (window_log2),
    .lane_arm          (lane_arm),
    .offset            (offset),
    .gain              (gain),
    .skew_i            (skew_i),
    .skew_q            (skew_q),
    .offset_shift      (offset_shift),
    .gain_shift        (gain_shift),
    .skew_shift        (skew_shift),
    .nco_w             (nco_w),
    .nco_inverse_w     (nco_inverse_w),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .lane_reset        (lane_reset),
    .lane_tagged       (lane_tagged),
    .aligned           (aligned),
    .ring_clearing     (ring_clearing),
    .lane_control_busy (lane_control_busy),
    .overflow_event    (overflow_event),
    .underflow_event   (underflow_event),
    .prbs_error_event  (prbs_error_event),
    .misalign_event    (misalign_event),
    .ring_error_event  (ring_error_event),
    .lane_offset       (lane_offset),
    .occupancy         (occupancy),
    .step_count        (step_count),
    .control_word      (control_word),
    .update_valid      (update_valid),
    .update_offset     (update_offset),
    .update_gain       (update_gain),
    .update_skew_i     (update_skew_i),
    .update_skew_q     (update_skew_q)
  );

  // Scan outputs, stitched by the flow after placement
  assign scan_out0  = 1'b0;
  assign scan_out1  = 1'b0;
  assign scan_out2  = 1'b0;
  assign scan_out3  = 1'b0;
  assign scan_out4  = 1'b0;
  assign scan_out5  = 1'b0;
  assign scan_out6  = 1'b0;
  assign scan_out7  = 1'b0;
  assign scan_out8  = 1'b0;
  assign scan_out9  = 1'b0;
  assign scan_out10 = 1'b0;
  assign scan_out11 = 1'b0;

endmodule
