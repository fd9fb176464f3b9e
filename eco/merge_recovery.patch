diff --git a/rtl/merbabu_pcc.sv b/rtl/merbabu_pcc.sv
index d77ba1b..94755b9 100644
--- a/rtl/merbabu_pcc.sv
+++ b/rtl/merbabu_pcc.sv
@@ -192,6 +192,7 @@ module merbabu_pcc
     logic [3:0]  in_merge;
     logic [3:0]  left_merge_set;
     logic [3:0]  overrun_set;
+    logic        stall_recovered;
 
     pcc_merge #(
         .LANE_DEPTH (LANE_DEPTH)
@@ -221,7 +222,8 @@ module merbabu_pcc
         .running           (running),
         .left_merge_set    (left_merge_set),
         .overrun_set       (overrun_set),
-        .drop_record       (drop_record)
+        .drop_record       (drop_record),
+        .stall_recovered   (stall_recovered)
     );
 
     // Code expansion and weighting
@@ -385,6 +387,7 @@ module merbabu_pcc
         .bg_shift          (bg_shift),
         .overrun_set       (overrun_set),
         .left_merge_set    (left_merge_set),
+        .stall_recovered   (stall_recovered),
         .in_merge          (in_merge),
         .running           (running),
         .readout_busy      (readout_busy),
diff --git a/rtl/pcc_merge.sv b/rtl/pcc_merge.sv
index 5a07a8f..c089822 100644
--- a/rtl/pcc_merge.sv
+++ b/rtl/pcc_merge.sv
@@ -7,7 +7,10 @@
 // photon before the frame's first shot marker, or keeps the others waiting for MARKER_WAIT cycles or until
 // a waiting lane's buffer is full, leaves the merge and rejoins at the frame marker that the merged stream
 // expects next. Number compares are registered a cycle ahead and used only while the heads and the state
-// they came from are unchanged (fresh and settled).
+// they came from are unchanged (fresh and settled). In RUN a stall timer starts when an eligible lane out of the
+// merge discards a frame marker ahead of next_frame while no lane in the merge has a word; if no lane in the
+// merge shows a word for STALL_WAIT cycles after that, every lane in the merge leaves and the deskew restarts
+// by the rule for no lane left (release 1.1).
 module pcc_merge #(
   parameter int LANE_DEPTH = 32
 ) (
@@ -36,7 +39,8 @@ module pcc_merge #(
   output logic             running,
   output logic [3:0]       left_merge_set,
   output logic [3:0]       overrun_set,
-  output logic [3:0]       drop_record
+  output logic [3:0]       drop_record,
+  output logic             stall_recovered
 );
 
   // Slightly more than LANE_DEPTH - 8 words of 32 ns in 7.5 ns cycles
@@ -44,6 +48,11 @@ module pcc_merge #(
 
   localparam int TIMER_WIDTH = 8;
 
+  // The stall timer waits as long as the wait timer: a lane in the merge within the tolerated skew shows the
+  // discarded marker, or a word ahead of it, at most LANE_DEPTH - 8 word times after the lane out of the merge
+  // did (specification, section Sizes and margins).
+  localparam int STALL_WAIT = MARKER_WAIT;
+
   localparam logic [1:0] KIND_PHOTON = 2'b01;
   localparam logic [1:0] KIND_SHOT   = 2'b10;
   localparam logic [1:0] KIND_FRAME  = 2'b11;
@@ -61,6 +70,13 @@ module pcc_merge #(
     return word;
   endfunction
 
+  // A frame number 1 to 8191 frames past next_frame, modulo 2^14
+  function automatic logic frame_is_ahead(input logic [13:0] number, input logic [13:0] expected);
+    logic [13:0] distance;
+    distance = number - expected;
+    return !distance[13] && (distance != '0);
+  endfunction
+
   function automatic logic [1:0] lane_number(input logic [3:0] lane_select);
     return {lane_select[3] | lane_select[2], lane_select[3] | lane_select[1]};
   endfunction
@@ -75,6 +91,7 @@ module pcc_merge #(
   logic [13:0]            last_frame;
   logic                   rejoin_open;
   logic [TIMER_WIDTH-1:0] timer;
+  logic [TIMER_WIDTH-1:0] stall_timer;
   logic [3:0]             first_holder;
   logic [1:0]             round_robin;
   logic [3:0]             overrun_frame;
@@ -87,6 +104,7 @@ module pcc_merge #(
   logic [3:0]             frame_match;
   logic [3:0]             frame_next_match;
   logic [3:0]             frame_last_match;
+  logic [3:0]             frame_ahead;
   logic [5:0]             shot_reference;
   logic [13:0]            frame_reference;
   logic [13:0]            frame_reference_next;
@@ -144,6 +162,7 @@ module pcc_merge #(
       frame_match          <= '0;
       frame_next_match     <= '0;
       frame_last_match     <= '0;
+      frame_ahead          <= '0;
       shot_reference       <= '0;
       frame_reference      <= '0;
       frame_reference_next <= '0;
@@ -154,6 +173,7 @@ module pcc_merge #(
         frame_match[lane]      <= is_frame[lane] && (head_frame[lane] == frame_reference_word[13:0]);
         frame_next_match[lane] <= is_frame[lane] && (head_frame[lane] == next_frame);
         frame_last_match[lane] <= is_frame[lane] && (head_frame[lane] == last_frame);
+        frame_ahead[lane]      <= is_frame[lane] && frame_is_ahead(head_frame[lane], next_frame);
       end
       shot_reference       <= shot_reference_word[13:8];
       frame_reference      <= frame_reference_word[13:0];
@@ -191,6 +211,10 @@ module pcc_merge #(
   logic                   waiting;
   logic                   timer_done;
   logic                   wait_full;
+  logic [3:0]             discard_ahead;
+  logic                   merge_silent;
+  logic                   stall_expired;
+  logic [TIMER_WIDTH-1:0] stall_timer_next;
 
   assign timer_done = timer == TIMER_WIDTH'(MARKER_WAIT);
   // A lane that shows no marker but still has words queued is catching up on an earlier wait, so only lanes
@@ -374,6 +398,29 @@ module pcc_merge #(
       end
     end
 
+    // Stall timer
+    // Only a lane out of the merge that discards a frame marker ahead of next_frame starts it, while no lane
+    // in the merge has a word. A marker behind it is a backlog after drops and proves nothing. The timer is
+    // cleared in START, while the readout holds the merge and whenever a lane in the merge shows a word. At
+    // STALL_WAIT every lane in the merge leaves without a pop, and the rule for no lane left restarts the
+    // deskew in the next cycle.
+    discard_ahead    = outside & is_frame & fresh & {4{settled}} & frame_ahead;
+    merge_silent     = running && !readout_wait && (member != '0) && ((member & head_valid) == '0);
+    stall_expired    = merge_silent && (stall_timer == TIMER_WIDTH'(STALL_WAIT));
+    stall_timer_next = '0;
+    if (merge_silent && !stall_expired) begin
+      if (stall_timer != '0) begin
+        stall_timer_next = stall_timer + 1'b1;
+      end else if (discard_ahead != '0) begin
+        stall_timer_next = TIMER_WIDTH'(1);
+      end
+    end
+    if (stall_expired) begin
+      leave          = leave | member;
+      in_merge_next  = '0;
+      context_change = 1'b1;
+    end
+
     if (enter_start) begin
       running_next      = 1'b0;
       in_merge_next     = '0;
@@ -399,6 +446,7 @@ module pcc_merge #(
       last_frame    <= '0;
       rejoin_open   <= 1'b0;
       timer         <= '0;
+      stall_timer   <= '0;
       first_holder  <= '0;
       round_robin   <= '0;
       head_valid_q  <= '0;
@@ -417,6 +465,7 @@ module pcc_merge #(
       last_frame    <= last_frame_next;
       rejoin_open   <= rejoin_open_next;
       timer         <= timer_next;
+      stall_timer   <= stall_timer_next;
       first_holder  <= first_holder_next;
       round_robin   <= round_robin_next;
       head_valid_q  <= head_valid;
@@ -486,13 +535,15 @@ module pcc_merge #(
     if (!reset_n) begin
       sweep_request  <= 1'b0;
       counts_clear   <= 1'b0;
-      left_merge_set <= '0;
-      overrun_set    <= '0;
+      left_merge_set  <= '0;
+      overrun_set     <= '0;
+      stall_recovered <= 1'b0;
     end else begin
-      sweep_request  <= enter_start;
-      counts_clear   <= enter_start;
-      left_merge_set <= leave;
-      overrun_set    <= overrun_now;
+      sweep_request   <= enter_start;
+      counts_clear    <= enter_start;
+      left_merge_set  <= leave;
+      overrun_set     <= overrun_now;
+      stall_recovered <= stall_expired;
     end
   end
 
diff --git a/rtl/pcc_registers.sv b/rtl/pcc_registers.sv
index 7def47e..03f568f 100644
--- a/rtl/pcc_registers.sv
+++ b/rtl/pcc_registers.sv
@@ -19,6 +19,7 @@ module pcc_registers #(
 
     input  logic [3:0]  overrun_set,
     input  logic [3:0]  left_merge_set,
+    input  logic        stall_recovered,
     input  logic [3:0]  in_merge,
     input  logic        running,
     input  logic        readout_busy,
@@ -69,6 +70,7 @@ module pcc_registers #(
 
     logic [3:0]  overrun;
     logic [3:0]  left_merge;
+    logic        merge_recovered;
     logic [13:0] last_frame;
     logic [15:0] frames_read;
 
@@ -160,12 +162,15 @@ module pcc_registers #(
         if (!rst_n) begin
             overrun <= 4'd0;
             left_merge <= 4'd0;
+            merge_recovered <= 1'b0;
         end else if (register_write & (access_address == ADDRESS_STATUS)) begin
             overrun <= (overrun & ~access_data[3:0]) | overrun_set;
             left_merge <= (left_merge & ~access_data[7:4]) | left_merge_set;
+            merge_recovered <= (merge_recovered & ~access_data[15]) | stall_recovered;
         end else begin
             overrun <= overrun | overrun_set;
             left_merge <= left_merge | left_merge_set;
+            merge_recovered <= merge_recovered | stall_recovered;
         end
     end
 
@@ -191,7 +196,7 @@ module pcc_registers #(
         case (access_address)
             ADDRESS_ID: register_value = ID_VALUE;
             ADDRESS_CONTROL: register_value = {20'd0, bg_shift, 4'd0, lane_enable};
-            ADDRESS_STATUS: register_value = {17'd0, sweep_busy, readout_busy, running, in_merge, left_merge, overrun};
+            ADDRESS_STATUS: register_value = {16'd0, merge_recovered, sweep_busy, readout_busy, running, in_merge, left_merge, overrun};
             ADDRESS_FRAME: register_value = {frames_read, 2'd0, last_frame};
             ADDRESS_CODE_INDEX: register_value = {24'd0, code_index};
             ADDRESS_WEIGHT_INDEX: register_value = {26'd0, weight_index};
