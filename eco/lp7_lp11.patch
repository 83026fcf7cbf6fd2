diff --git a/rtl/deskew.sv b/rtl/deskew.sv
index fde6b4d..abe669d 100644
--- a/rtl/deskew.sv
+++ b/rtl/deskew.sv
@@ -45,6 +45,12 @@ module deskew (
   logic       follow_reload;
   logic       clear_marker;
   logic       drop;
+  logic       rewind;
+  logic       rewound;
+  logic       pointer_forward;
+  logic       pointer_shift;
+  logic       restart_forward;
+  logic [3:0] rewind_ready_n;
 
   lane_reader u_reader0 (
     .clk                (clk),
@@ -56,6 +62,11 @@ module deskew (
     .restart            (restart),
     .follow_reload      (follow_reload),
     .clear_marker       (clear_marker),
+    .rewind             (rewind),
+    .rewound            (rewound),
+    .pointer_forward    (pointer_forward),
+    .pointer_shift      (pointer_shift),
+    .restart_forward    (restart_forward),
     .read_enable        (read_enable[0]),
     .read_address       (read_address[0]),
     .read_status        (read_status[0]),
@@ -63,6 +74,7 @@ module deskew (
     .tag                (tag[0]),
     .marked             (marked[0]),
     .tag_seen           (lane_tagged[0]),
+    .rewind_ready_n     (rewind_ready_n[0]),
     .offset             (lane_offset[0]),
     .occupancy          (occupancy[0]),
     .overflow_event     (overflow_event[0]),
@@ -80,6 +92,11 @@ module deskew (
     .restart            (restart),
     .follow_reload      (follow_reload),
     .clear_marker       (clear_marker),
+    .rewind             (rewind),
+    .rewound            (rewound),
+    .pointer_forward    (pointer_forward),
+    .pointer_shift      (pointer_shift),
+    .restart_forward    (restart_forward),
     .read_enable        (read_enable[1]),
     .read_address       (read_address[1]),
     .read_status        (read_status[1]),
@@ -87,6 +104,7 @@ module deskew (
     .tag                (tag[1]),
     .marked             (marked[1]),
     .tag_seen           (lane_tagged[1]),
+    .rewind_ready_n     (rewind_ready_n[1]),
     .offset             (lane_offset[1]),
     .occupancy          (occupancy[1]),
     .overflow_event     (overflow_event[1]),
@@ -104,6 +122,11 @@ module deskew (
     .restart            (restart),
     .follow_reload      (follow_reload),
     .clear_marker       (clear_marker),
+    .rewind             (rewind),
+    .rewound            (rewound),
+    .pointer_forward    (pointer_forward),
+    .pointer_shift      (pointer_shift),
+    .restart_forward    (restart_forward),
     .read_enable        (read_enable[2]),
     .read_address       (read_address[2]),
     .read_status        (read_status[2]),
@@ -111,6 +134,7 @@ module deskew (
     .tag                (tag[2]),
     .marked             (marked[2]),
     .tag_seen           (lane_tagged[2]),
+    .rewind_ready_n     (rewind_ready_n[2]),
     .offset             (lane_offset[2]),
     .occupancy          (occupancy[2]),
     .overflow_event     (overflow_event[2]),
@@ -128,6 +152,11 @@ module deskew (
     .restart            (restart),
     .follow_reload      (follow_reload),
     .clear_marker       (clear_marker),
+    .rewind             (rewind),
+    .rewound            (rewound),
+    .pointer_forward    (pointer_forward),
+    .pointer_shift      (pointer_shift),
+    .restart_forward    (restart_forward),
     .read_enable        (read_enable[3]),
     .read_address       (read_address[3]),
     .read_status        (read_status[3]),
@@ -135,6 +164,7 @@ module deskew (
     .tag                (tag[3]),
     .marked             (marked[3]),
     .tag_seen           (lane_tagged[3]),
+    .rewind_ready_n     (rewind_ready_n[3]),
     .offset             (lane_offset[3]),
     .occupancy          (occupancy[3]),
     .overflow_event     (overflow_event[3]),
@@ -168,6 +198,41 @@ module deskew (
     end
   end
 
+  // Rewind every reader 128 words when the first window after a core reset closes without a
+  // restart, so that a marker sequence that the readers reloaded into is read again whole. It
+  // needs all four lanes live and every read pointer at 128 or above, since older words may be
+  // from before a lane's reset. The fourth tag can come in the window's last cycle, and its
+  // restart then wins.
+  logic rewind_done;
+  logic rewind_allowed;
+
+  assign rewind_allowed = ~(|rewind_ready_n) & ~restart;
+  assign rewind = clear_marker & ~rewind_done & ~drop & rewind_allowed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rewind_done <= 1'b0;
+    end else begin
+      rewind_done <= rewind_done | clear_marker | restart;
+    end
+  end
+
+  // Return the 128 words at the restart, or at once when the window closes again or a lane drops
+  logic rewind_return;
+
+  assign rewind_return = restart | clear_marker | drop;
+  assign pointer_forward = rewound & rewind_return;
+  assign pointer_shift = rewind | pointer_forward;
+  assign restart_forward = rewound & restart;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      rewound <= 1'b0;
+    end else begin
+      rewound <= rewound ? ~rewind_return : rewind;
+    end
+  end
+
   // Lock-step reads, followed to the sample register
   logic step_read;
   logic step_data;
diff --git a/rtl/lane_reader.sv b/rtl/lane_reader.sv
index f28ca58..5cff71c 100644
--- a/rtl/lane_reader.sv
+++ b/rtl/lane_reader.sv
@@ -10,6 +10,11 @@ module lane_reader (
   input  logic        restart,
   input  logic        follow_reload,
   input  logic        clear_marker,
+  input  logic        rewind,
+  input  logic        rewound,
+  input  logic        pointer_forward,
+  input  logic        pointer_shift,
+  input  logic        restart_forward,
   output logic        read_enable,
   output logic [7:0]  read_address,
   input  logic [5:0]  read_status,
@@ -17,6 +22,7 @@ module lane_reader (
   output logic        tag,
   output logic        marked,
   output logic        tag_seen,
+  output logic        rewind_ready_n,
   output logic [3:0]  offset,
   output logic [7:0]  occupancy,
   output logic        overflow_event,
@@ -48,6 +54,7 @@ module lane_reader (
     end
   end
 
+
   // Reload a fixed time after the lane or the core leaves reset
   logic [1:0] reload_count;
   logic       active;
@@ -97,6 +104,35 @@ module lane_reader (
   assign issue = live & ~follow_reload & (restart | stepping | readable);
   assign read_address = address_issued[7:0];
 
+  // Next pointer and issued address before a rewind or its return
+  logic [8:0] read_pointer_next;
+  logic [8:0] address_issued_next;
+
+  always_comb begin
+    read_pointer_next = read_pointer;
+    address_issued_next = address_issued;
+    if (issue) begin
+      address_issued_next = issue_pointer;
+      read_pointer_next = issue_pointer + 9'd1;
+    end else if (reload | (follow_reload & live)) begin
+      read_pointer_next = write_pointer;
+    end
+  end
+
+  // A move back could reach words from before the lane's reset while the read pointer is below
+  // 128, unless a tag came since that reset: a lane tags only once locked, 32,767 words or more
+  // after its reset.
+  assign rewind_ready_n = ~(read_pointer[8] | read_pointer[7] | tag_seen);
+
+  // Move the pointer 128 words back at a rewind and forward at its return, and the restart
+  // address forward at a restart after a rewind. Bit 8 takes the carry of bit 7 going forward
+  // and its borrow going back.
+  logic pointer_carry;
+  logic address_carry;
+
+  assign pointer_carry = read_pointer_next[7] ? pointer_forward : rewind;
+  assign address_carry = restart_forward & address_issued_next[7];
+
   // Issue a read
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -105,12 +141,12 @@ module lane_reader (
       read_pointer <= 9'd0;
     end else begin
       read_enable <= issue;
-      if (issue) begin
-        address_issued <= issue_pointer;
-        read_pointer <= issue_pointer + 9'd1;
-      end else if (reload | (follow_reload & live)) begin
-        read_pointer <= write_pointer;
-      end
+      address_issued[6:0] <= address_issued_next[6:0];
+      address_issued[7] <= address_issued_next[7] ^ restart_forward;
+      address_issued[8] <= address_issued_next[8] ^ address_carry;
+      read_pointer[6:0] <= read_pointer_next[6:0];
+      read_pointer[7] <= read_pointer_next[7] ^ pointer_shift;
+      read_pointer[8] <= read_pointer_next[8] ^ pointer_carry;
     end
   end
 
@@ -192,6 +228,13 @@ module lane_reader (
     end
   end
 
+  // Hold back PRBS errors in the words after the tag until the restart, since they are read again
+  // aligned. After a rewind the restart skips them, so they are shown while rewound. The marker is
+  // cleared at the restart and never recorded while the readers step.
+  logic error_shown;
+
+  assign error_shown = ~marked | rewound;
+
   // Word flags and lane status
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -199,7 +242,7 @@ module lane_reader (
       tag_seen <= 1'b0;
       offset <= 4'd0;
     end else begin
-      prbs_error_event <= word_valid & read_status[1];
+      prbs_error_event <= word_valid & read_status[1] & error_shown;
       if (lane_reset) begin
         tag_seen <= 1'b0;
       end else if (tag) begin
