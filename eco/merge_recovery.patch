diff --git a/model/pcc_model.sv b/model/pcc_model.sv
index 5496f53..510cbf4 100644
--- a/model/pcc_model.sv
+++ b/model/pcc_model.sv
@@ -131,6 +131,7 @@ package pcc_model;
     longint core_ps = 7500;
     longint lane_period_ps[CHANNELS];
     longint marker_wait_ps;
+    longint stall_wait_ps;
     longint sweep_ps;
     longint readout_ps;
     longint readout_extra_ps[int];
@@ -153,6 +154,7 @@ package pcc_model;
     merge_state_t merge_history[$];
     string        problems[$];
     longint       start_times[$];
+    longint       recoveries[$];
     longint       count_clears[$];
     longint       photon_times[CHANNELS][$];
     bit           photon_unsure[CHANNELS][$];
@@ -195,6 +197,7 @@ package pcc_model;
     bit       rejoin_open;
     bit       frame_has_shot;
     longint   wait_start_ps;
+    longint   stall_start_ps;
     longint   readout_until_ps;
     bit       restart_pending;
     int       current_code;
@@ -219,6 +222,7 @@ package pcc_model;
       lane_depth = depth;
       core_ps = core_period_ps;
       marker_wait_ps = longint'(((depth - 6) * 128) / 30) * core_ps;
+      stall_wait_ps = marker_wait_ps;
       sweep_ps = 270 * core_ps;
       readout_ps = 1060 * core_ps;
       for (int lane = 0; lane < CHANNELS; lane++) lane_period_ps[lane] = 31990;
@@ -288,6 +292,7 @@ package pcc_model;
       rejoin_open = 0;
       frame_has_shot = 0;
       wait_start_ps = NEVER;
+      stall_start_ps = NEVER;
       readout_until_ps = -NEVER;
       restart_pending = 0;
       current_code = 0;
@@ -342,6 +347,7 @@ package pcc_model;
       rejoin_open = 0;
       frame_has_shot = 0;
       wait_start_ps = NEVER;
+      stall_start_ps = NEVER;
       for (int lane = 0; lane < CHANNELS; lane++) begin
         in_merge[lane] = 0;
         hold_ps[lane] = NEVER;
@@ -677,6 +683,7 @@ package pcc_model;
             return 1;
           end
           check_sure(lane, time_ps, "a discarded frame marker");
+          if (frame_ahead(int'(head.word[13:0]))) start_stall(time_ps);
         end
         void'(queue[lane].pop_front());
         changed = 1;
@@ -684,6 +691,28 @@ package pcc_model;
       return changed;
     endfunction
 
+    // A frame number 1 to 8191 frames past next_frame, modulo 2^14
+    function bit frame_ahead(int number);
+      int distance;
+      distance = (number - next_frame) & 16'h3FFF;
+      return distance >= 1 && distance <= 8191;
+    endfunction
+
+    function bit merge_empty();
+      for (int lane = 0; lane < CHANNELS; lane++) begin
+        if (in_merge[lane] && queue[lane].size() > 0) return 0;
+      end
+      return 1;
+    endfunction
+
+    // Evidence that the stream goes on without the merge: a lane out of the merge discards a frame marker of
+    // neither expected number while no lane in the merge has a word. The marker counts from its compare, a core
+    // cycle after a photon at the same place would show.
+    function void start_stall(longint time_ps);
+      if (stall_start_ps != NEVER || time_ps < readout_until_ps || !merge_empty()) return;
+      stall_start_ps = time_ps + core_ps;
+    endfunction
+
     // START: discard to the first frame marker and hold it; join after the sweep
     function bit start_step(longint time_ps);
       bit changed;
@@ -816,10 +845,27 @@ package pcc_model;
       // A lane that rejoins while the readout runs cancels the restart
       if (!any_in) begin
         restart_pending = 1;
+        stall_start_ps = NEVER;
         return changed;
       end
       restart_pending = 0;
-      if (time_ps < readout_until_ps) return changed;
+      if (time_ps < readout_until_ps) begin
+        stall_start_ps = NEVER;
+        return changed;
+      end
+
+      // Stall timer. At expiry every lane in the merge leaves, flagged, and the deskew restarts.
+      if (!merge_empty()) stall_start_ps = NEVER;
+      if (stall_start_ps != NEVER && time_ps >= stall_start_ps + stall_wait_ps) begin
+        for (int lane = 0; lane < CHANNELS; lane++) begin
+          if (in_merge[lane]) set_out(lane, time_ps, 1);
+        end
+        recoveries.push_back(time_ps);
+        stall_start_ps = NEVER;
+        wait_start_ps = NEVER;
+        restart_pending = 1;
+        return 1;
+      end
 
       // Photons. One ahead of the frame's first shot marker shows that the lane lost that marker: the lane
       // leaves, flagged, and discards.
@@ -944,6 +990,7 @@ package pcc_model;
           core_ps = setting.value;
           for (int lane = 0; lane < CHANNELS; lane++) lane_period_ps[lane] = setting.value;
           marker_wait_ps = longint'(((lane_depth - 6) * 128) / 30) * core_ps;
+          stall_wait_ps = marker_wait_ps;
           sweep_ps = 270 * core_ps;
           readout_ps = 1060 * core_ps;
         end
@@ -962,6 +1009,8 @@ package pcc_model;
         if (readout_until_ps > time_ps && readout_until_ps < next) next = readout_until_ps;
         if (wait_start_ps != NEVER && wait_start_ps + marker_wait_ps > time_ps && wait_start_ps + marker_wait_ps < next)
           next = wait_start_ps + marker_wait_ps;
+        if (stall_start_ps != NEVER && stall_start_ps + stall_wait_ps > time_ps && stall_start_ps + stall_wait_ps < next)
+          next = stall_start_ps + stall_wait_ps;
       end
 
       // Lanes that become eligible after a release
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
diff --git a/tb/merbabu_pcc_tb.sv b/tb/merbabu_pcc_tb.sv
index db72534..70db7c9 100644
--- a/tb/merbabu_pcc_tb.sv
+++ b/tb/merbabu_pcc_tb.sv
@@ -168,7 +168,7 @@ module merbabu_pcc_tb;
   int           shadow_code_index;
   int           shadow_weight_index;
   longint       status_clear_ps[$];
-  bit [7:0]     status_clear_bits[$];
+  bit [15:0]    status_clear_bits[$];
   longint       core_reset_ps[$];
   bit           gap_check_off[int];
 
@@ -183,6 +183,16 @@ module merbabu_pcc_tb;
   int           last_beat_edges[$];
   int           rejoin_last_beat = -1;
 
+  // Stall recovery in lane_hang
+  longint       hang_stop_ps;
+  longint       hang_marker_ps;
+  longint       hang_hold_ps;
+  int           hang_first_number;
+  int           hang_first_edges[2];
+  int           hang_polls[$];
+  int           firmware_frame_reads[$];
+  int           firmware_status_reads[$];
+
   // Positions of markers, for fault injection
   int           shot_edges[4][$];
   int           frame_edges[4][$];
@@ -481,7 +491,7 @@ module merbabu_pcc_tb;
       ADDRESS_WEIGHT_DATA: plan_setting(apply, WEIGHT_WRITE, shadow_weight_index, data[7:0]);
       ADDRESS_STATUS: begin
         status_clear_ps.push_back(apply);
-        status_clear_bits.push_back(data[7:0]);
+        status_clear_bits.push_back(data[15:0]);
       end
       default: ;
     endcase
@@ -1146,6 +1156,21 @@ module merbabu_pcc_tb;
       if (value[bit_index] && read_ps - from < 1 * US) mask[bit_index] = 0;
     end
 
+    // merge_recovered
+    from = 0;
+    foreach (core_reset_ps[index]) if (core_reset_ps[index] < read_ps) from = core_reset_ps[index];
+    foreach (status_clear_ps[index]) begin
+      if (status_clear_ps[index] < read_ps && status_clear_ps[index] > from && status_clear_bits[index][15]) begin
+        from = status_clear_ps[index];
+        if (read_ps - from < 1 * US) mask[15] = 0;
+      end
+    end
+    foreach (model.recoveries[index]) begin
+      if (model.recoveries[index] > from && model.recoveries[index] <= read_ps) value[15] = 1;
+      if (model.recoveries[index] > from - 1 * US && model.recoveries[index] < from + 1 * US) mask[15] = 0;
+      if (model.recoveries[index] > read_ps - 1 * US && model.recoveries[index] < read_ps + 1 * US) mask[15] = 0;
+    end
+
     // Merge state
     value[11:8] = model.in_merge_at(read_ps);
     value[12] = model.running_at(read_ps);
@@ -1163,10 +1188,13 @@ module merbabu_pcc_tb;
         else mask[13] = 0;
       end
     end
+    // The model's sweep_ps is the last clock's, so the sweep is timed by the clock at its start
     value[14] = 0;
     foreach (model.start_times[index]) begin
-      if (read_ps > model.start_times[index] - 300 * NS && read_ps < model.start_times[index] + model.sweep_ps + 500 * NS) begin
-        if (read_ps > model.start_times[index] + 300 * NS && read_ps < model.start_times[index] + model.sweep_ps - 500 * NS) value[14] = 1;
+      longint sweep_ps;
+      sweep_ps = 270 * ((model.start_times[index] < functional_stop_ps) ? core_period_ps : SCAN_PERIOD_PS);
+      if (read_ps > model.start_times[index] - 300 * NS && read_ps < model.start_times[index] + sweep_ps + 500 * NS) begin
+        if (read_ps > model.start_times[index] + 300 * NS && read_ps < model.start_times[index] + sweep_ps - 500 * NS) value[14] = 1;
         else mask[14] = 0;
       end
     end
@@ -1337,14 +1365,8 @@ module merbabu_pcc_tb;
   // Shift-mode clocking at the end of a run. test_mode puts all six domains on scan_clk and lets every reset pin
   // act directly, so the functional clocks are stopped and the reset pins change between scan_clk edges. Returns
   // the end of the stimulus.
-  function automatic longint test_mode_phase(longint start_ps, ref int number);
-    int release_edge;
-    int last_edge;
-    int cut_edge;
-    longint release_ps;
-    longint cut_ps;
-
-    // Every reset asserted, then the clocks change over
+  // Every reset asserted, then the clocks change over to scan_clk
+  function automatic void enter_test_mode(longint start_ps);
     plan_reset(start_ps, 4, 0);
     plan_reset(start_ps, 5, 0);
     plan_setting(start_ps, CORE_RESET, 0, 0);
@@ -1358,6 +1380,16 @@ module merbabu_pcc_tb;
     scan_phase_ps = start_ps + 600 * NS;
     test_mode_planned = 1;
     plan_setting(functional_stop_ps, SCAN_CLOCK, 0, SCAN_PERIOD_PS);
+  endfunction
+
+  function automatic longint test_mode_phase(longint start_ps, ref int number);
+    int release_edge;
+    int last_edge;
+    int cut_edge;
+    longint release_ps;
+    longint cut_ps;
+
+    enter_test_mode(start_ps);
 
     // Ring reset released just before edge 11: with no synchronizer the packet that starts there passes whole
     plan_reset(scan_edge_ps(10) + 20 * NS, 5, 1);
@@ -1382,9 +1414,9 @@ module merbabu_pcc_tb;
     // The core leaves reset with the pin, so the sweep is busy up to edge 264 after the release. A read
     // returns its register as it stands after the fifth edge behind its header.
     scan_packet(release_edge + 230, {2'b00, NODE_ID}, ADDRESS_STATUS, 32'h0, ACK_MUST, 1, 32'h0000_4000,
-                "STATUS at edge 235 of the sweep", 32'h0000_7FFF);
+                "STATUS at edge 235 of the sweep", 32'h0000_FFFF);
     scan_packet(release_edge + 260, {2'b00, NODE_ID}, ADDRESS_STATUS, 32'h0, ACK_MUST, 1, 32'h0000_0000,
-                "STATUS on the edge after the sweep", 32'h0000_7FFF);
+                "STATUS on the edge after the sweep", 32'h0000_FFFF);
 
     // Start-up frame marker after the clear handshakes, then a frame once the sweep is done
     for (int lane = 0; lane < 4; lane++) put_scan_word(lane, release_edge + 40 + lane, frame_word(number));
@@ -1635,7 +1667,7 @@ module merbabu_pcc_tb;
       time_ps += 10 * US + 200 * NS;
     end
     order_weights();
-    void'(ring_read(time_ps - 1500 * NS, ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1F00, 32'h0000_7FFF, "STATUS after skewed frames"));
+    void'(ring_read(time_ps - 1500 * NS, ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1F00, 32'h0000_FFFF, "STATUS after skewed frames"));
     end_ps = time_ps;
   endfunction
 
@@ -1956,6 +1988,50 @@ module merbabu_pcc_tb;
       void'(ring_read(time_ps - 2 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS after the long stall"));
     end
     time_ps = plain_frames(time_ps, number, 1, 4, 20, 0);
+
+    // A stall of 600 cycles in the readout of frame P, with evidence for the stall timer while the readout holds
+    // the merge. Lane 3 is reset in P and released just after its marker P, so it waits out of the merge for Q.
+    // During the stall lane 3 sends a frame marker of another number and discards it while lanes 0 to 2 are silent.
+    // The timer must stay clear, so no flag is raised, no restart follows and lane 3 joins at Q.
+    begin
+      int serial;
+      int marker_edge;
+      longint marker_ps;
+      stall.frame = number - 12001;
+      stall.beat = 500;
+      stall.cycles = 600;
+      stalls.push_back(stall);
+      gap_check_off[stall.frame] = 1;
+      void'(ring_write(time_ps - 2 * US, ADDRESS_STATUS, 32'h0000_80FF, "STATUS clear every flag"));
+      time_ps = build_frame(time_ps, number, 5, 20, 0, '{0, 1, 2, 1}, 4, 12);
+      number++;
+      serial = shot_serial_of_frame[$];
+      marker_edge = frame_edges[3][$];
+      marker_ps = time_ps;
+      lane_reset_pulse(3, lane_edge_ps(3, shot_edges[3][serial + 2]) + 260 * NS, lane_edge_ps(3, marker_edge) + 100 * NS);
+      put_word(3, marker_edge + 190, frame_word((number + 100) % 16384));
+      void'(ring_read(lane_edge_ps(3, marker_edge + 190) + 1800 * NS, ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_3700, 32'h0000_FFFF,
+                      "STATUS in the stall, after lane 3's stray marker"));
+      time_ps += 15 * US + 200 * NS;
+      time_ps = plain_frames(time_ps, number, 1, 4, 20, 0);
+      void'(ring_read(time_ps - 1 * US, ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1F00, 32'h0000_FFFF, "STATUS with lane 3 back"));
+    end
+
+    // Silence on every lane for 25 us between frames, then a frame whose shots are 4 us apart with every lane
+    // silent in between. Neither starts the stall timer.
+    time_ps += 25 * US;
+    void'(ring_read(time_ps - 5 * US, ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1F00, 32'h0000_FFFF, "STATUS in 35 us of silence"));
+    begin
+      longint shot_ps;
+      shot_ps = time_ps;
+      time_ps = build_frame(time_ps, number, 3, 150, 0, '{1, 0, 2, 0}, 4, 10);
+      number++;
+      void'(ring_read(shot_ps + 4 * US, ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1F00, 32'h0000_FFFF, "STATUS between shots"));
+      void'(ring_read(shot_ps + 9 * US, ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1F00, 32'h0000_FFFF, "STATUS between shots, later"));
+      time_ps += 10 * US + 200 * NS;
+    end
+    time_ps = plain_frames(time_ps, number, 1, 4, 20, 0);
+    void'(ring_read(time_ps - 1 * US, ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF, "STATUS at the end"));
     end_ps = time_ps;
   endfunction
 
@@ -2332,20 +2408,20 @@ module merbabu_pcc_tb;
     end_ps = time_ps;
   endfunction
 
-  // The hang that the lane model leaves open. Only lanes 0 and 1 are enabled. Lane 0 is reset in frame B and
-  // released just after its frame marker B has gone by, and lane 1, then the only lane in the merge, stops before
-  // its own marker B. No lane waits at a marker or holds next_frame, so the wait timer never starts: the merge
-  // waits for lane 1 for good and lane 0 discards every later frame. Firmware sees FRAME stand still while STATUS
-  // shows running and lane 1 alone in the merge, disables lane 1, and the block restarts on lane 0. Lane 1 comes
-  // back in frame F and is enabled again.
+  // The hang that the lane model found, ended by the stall timer. Only lanes 0 and 1 are enabled. Lane 0 is reset
+  // in frame B and released just after its frame marker B has gone by, and lane 1, then the only lane in the
+  // merge, stops before its own marker B. Lane 0 discards marker C, which is neither B nor A, while lane 1 has no
+  // word, so the stall timer starts. STALL_WAIT cycles later lane 1 leaves, flagged, and the block restarts. Lane
+  // 0 holds marker D after the sweep and joins MARKER_WAIT cycles later, because lane 1 stays enabled and never
+  // holds, and frame E is the first frame read out. Firmware keeps the watch on FRAME of release 1.0 throughout.
+  // Lane 1 sends again from frame G and rejoins by itself.
   function automatic void scenario_lane_hang();
     longint time_ps;
-    longint marker_ps;
-    longint assert_ps;
     longint release_ps;
+    longint assert_ps;
+    longint marker_ps[$];
+    longint poll_ps;
     int number;
-    int last_read;
-    int frames_read;
     int serial;
     int stop_edge;
     int skew[4];
@@ -2356,10 +2432,8 @@ module merbabu_pcc_tb;
     time_ps = frames_from(time_ps);
 
     // Frame A, read out as usual
-    last_read = number;
-    frames_read = 1;
-    time_ps = plain_frames(time_ps, number, 1, 5, 24, 0);
-    void'(ring_read(time_ps - 1 * US, ADDRESS_FRAME, CHECK_EQUAL, (frames_read << 16) | last_read, 32'hFFFF_FFFF, "FRAME after frame A"));
+    time_ps = plain_frames(time_ps, number, 1, 8, 24, 0);
+    marker_ps.push_back(time_ps - 10 * US - 200 * NS);
 
     // Frame B: lane 0 in reset from shot 2 until just after its frame marker, lane 1 silent from shot 4 on. The
     // reset comes 260 ns after lane 0's shot marker 2, beyond the 250 ns in which a reset may still catch a word,
@@ -2367,45 +2441,222 @@ module merbabu_pcc_tb;
     skew = '{0, 1, 0, 2};
     time_ps = build_frame(time_ps, number, 8, 24, 0, skew, 8);
     number++;
+    marker_ps.push_back(time_ps);
     serial = shot_serial_of_frame[$];
-    marker_ps = time_ps;
     assert_ps = lane_edge_ps(0, shot_edges[0][serial + 2]) + 260 * NS;
     release_ps = lane_edge_ps(0, frame_edges[0][$]) + 100 * NS;
     lane_reset_pulse(0, assert_ps, release_ps);
     stop_edge = shot_edges[1][serial + 4] - 1;
+    hang_stop_ps = lane_edge_ps(1, stop_edge - 1);
     time_ps += 10 * US + 200 * NS;
 
-    // One frame time with no readout: FRAME has not moved, STATUS shows running with lane 1 alone in the merge
-    // and no flag
-    void'(ring_read(time_ps - 1 * US, ADDRESS_FRAME, CHECK_EQUAL, (frames_read << 16) | last_read, 32'hFFFF_FFFF,
-                    "FRAME one gap after frame B"));
-    void'(ring_read(ring_time_next(), ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1200, 32'h0000_7FFF, "STATUS with the merge stopped"));
-    time_ps = plain_frames(time_ps, number, 1, 8, 24, 0);
-    void'(ring_read(time_ps - 1 * US, ADDRESS_FRAME, CHECK_EQUAL, (frames_read << 16) | last_read, 32'hFFFF_FFFF,
-                    "FRAME one frame later"));
-    void'(ring_read(ring_time_next(), ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1200, 32'h0000_7FFF, "STATUS one frame later"));
+    // Frames C to F with lane 1 silent, then G and H with both lanes
+    for (int frame = 0; frame < 6; frame++) begin
+      time_ps = plain_frames(time_ps, number, 1, 8, 24, 0);
+      marker_ps.push_back(time_ps - 10 * US - 200 * NS);
+      if (frame == 0) hang_marker_ps = lane_edge_ps(0, frame_edges[0][$]);
+      if (frame == 1) hang_hold_ps = lane_edge_ps(0, frame_edges[0][$]);
+      if (frame == 2) begin
+        hang_first_number = (number + 16383) % 16384;
+        hang_first_edges = '{frame_edges[0][$ - 1], frame_edges[0][$]};
+      end
+      if (frame == 3) begin
+        for (int cycle = stop_edge; cycle <= frame_edges[1][$]; cycle++) put_word(1, cycle, 16'h0000);
+      end
+    end
 
-    // Recovery: lane 1 disabled, the deskew restarts on lane 0, which joins on frame marker D
-    void'(ring_write(ring_time_next(), ADDRESS_CONTROL, 32'h0000_0401, "CONTROL lane 1 disabled"));
-    time_ps = plain_frames(time_ps, number, 1, 8, 24, 0);
-    void'(ring_read(time_ps + 3 * US, ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1100, 32'h0000_7FFF, "STATUS after the restart"));
-    last_read = number;
-    frames_read++;
-    time_ps = plain_frames(time_ps, number, 1, 8, 24, 0);
-    void'(ring_read(time_ps - 1 * US, ADDRESS_FRAME, CHECK_EQUAL, (frames_read << 16) | last_read, 32'hFFFF_FFFF,
-                    "FRAME after the restart"));
-
-    // Lane 1 silent until frame F, enabled again in the middle of it
-    for (int cycle = stop_edge; cycle <= frame_edges[1][$]; cycle++) put_word(1, cycle, 16'h0000);
-    void'(ring_write(time_ps + 3 * US, ADDRESS_CONTROL, 32'h0000_0403, "CONTROL lane 1 enabled again"));
-    time_ps = plain_frames(time_ps, number, 2, 8, 24, 0);
-    last_read = number - 1;
-    frames_read += 2;
-    void'(ring_read(time_ps - 1 * US, ADDRESS_FRAME, CHECK_EQUAL, (frames_read << 16) | last_read, 32'hFFFF_FFFF, "FRAME at the end"));
-    void'(ring_read(ring_time_next(), ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1300, 32'h0000_7FFF, "STATUS at the end"));
-    $display("NOTE [%s] frame marker B at %s, lane 0 released at %s; the merge stops with lane 1 alone in it", test_name,
-             us(marker_ps), us(release_ps));
-    end_ps = time_ps + 2 * US;
+    // Firmware watch of release 1.0, 9.2 us after every frame marker, with STATUS polled every 8 ring cycles
+    // around the expiry and around the join. Reads sit one idle ring cycle apart.
+    foreach (marker_ps[index]) begin
+      if (index == 2) begin
+        for (poll_ps = hang_marker_ps - 400 * NS; poll_ps < hang_marker_ps + 4 * US; poll_ps += 8 * ring_period_ps)
+          hang_polls.push_back(ring_read(poll_ps, ADDRESS_STATUS, CHECK_NONE, 0, 0, "STATUS poll after marker C", ACK_MUST, 8));
+      end
+      if (index == 3) begin
+        for (poll_ps = hang_hold_ps - 400 * NS; poll_ps < hang_hold_ps + 2 * US; poll_ps += 8 * ring_period_ps)
+          hang_polls.push_back(ring_read(poll_ps, ADDRESS_STATUS, CHECK_NONE, 0, 0, "STATUS poll after marker D", ACK_MUST, 8));
+      end
+      firmware_frame_reads.push_back(ring_read(marker_ps[index] + 9200 * NS, ADDRESS_FRAME, CHECK_FRAME, 0, 32'hFFFF_FFFF,
+                                               $sformatf("FRAME, firmware watch %0d", index), ACK_MUST, 8));
+      firmware_status_reads.push_back(ring_read(ring_time_next(), ADDRESS_STATUS, CHECK_STATUS, 0, 32'hFFFF_FFFF,
+                                                $sformatf("STATUS, firmware watch %0d", index)));
+    end
+
+    // Flags cleared, lane 1 back in the merge
+    void'(ring_read(ring_time_next(), ADDRESS_CONTROL, CHECK_EQUAL, 32'h0000_0403, 32'hFFFF_FFFF, "CONTROL at the end"));
+    void'(ring_write(ring_time_next(), ADDRESS_STATUS, 32'h0000_80F0, "STATUS clear merge_recovered and left_merge"));
+    void'(ring_read(ring_time_next(), ADDRESS_STATUS, CHECK_EQUAL, 32'h0000_1300, 32'hFFFF_FFFF, "STATUS at the end"));
+    $display("NOTE [%s] frame marker B at %s, lane 0 released at %s, lane 1 stops at %s, lane 0's marker C at %s", test_name,
+             us(marker_ps[1]), us(release_ps), us(hang_stop_ps), us(hang_marker_ps));
+    end_ps = hang_test_mode(ring_time_next() + 3 * US, number);
+  endfunction
+
+  // The stall timer to the edge in test mode, where every lane runs on scan_clk, with lanes 2 and 3 in the roles
+  // of lanes 0 and 1 at the ports, so that a second lane's evidence compare is exercised. Lanes 0 and 1 stay in
+  // reset. In frame T2 lane 2 is reset and released after its marker, and lane 3 stops before its own. A word of
+  // lane 3 on its pins 150 edges after lane 2's marker T3 is on its own clears the timer. That is one edge more
+  // than the wait timeout gives a late marker, because lane 2's marker counts only from its compare. A word 151
+  // edges after lane 2's marker T4 comes too late: lane 3 leaves and the block restarts, and lane 2 joins on T5.
+  // Returns the end of the stimulus.
+  function automatic longint hang_test_mode(longint start_ps, ref int number);
+    int release_edge;
+    int first_edge;
+    int last_edge;
+    int marker_edge;
+    int stall_wait;
+    int wait_lane;
+    int stop_lane;
+    longint release_ps;
+    stall_wait = ((lane_depth - 6) * 128) / 30;
+    // Lanes 2 and 3 take the roles that lanes 0 and 1 have at the ports, so that the evidence compare of a
+    // second lane is exercised; lanes 0 and 1 stay in reset.
+    wait_lane = 2;
+    stop_lane = 3;
+    enter_test_mode(start_ps);
+    plan_reset(scan_edge_ps(10) + 20 * NS, 5, 1);
+    release_edge = 40;
+    release_ps = scan_edge_ps(release_edge) + 20 * NS;
+    plan_reset(release_ps, 4, 1);
+    plan_setting(release_ps, CORE_RELEASE, 0, 0);
+    for (int lane = wait_lane; lane <= stop_lane; lane++) begin
+      plan_reset(release_ps, lane, 1);
+      plan_setting(release_ps, LANE_RELEASE, lane, 0);
+    end
+    shadow_code_index = 0;
+    shadow_weight_index = 0;
+
+    // Start-up marker and frame T1
+    for (int lane = wait_lane; lane <= stop_lane; lane++)
+      put_scan_word(lane, release_edge + 40 + lane - wait_lane, frame_word(number));
+    number = (number + 1) % 16384;
+    last_edge = scan_frame(release_edge + 320, number, 2, 6);
+    number = (number + 1) % 16384;
+
+    // T2: lane 2 in reset from its second shot until just after its marker, lane 3 silent from its third shot on
+    first_edge = last_edge + 1200;
+    last_edge = scan_frame(first_edge, number, 3, 6);
+    number = (number + 1) % 16384;
+    // scan_frame starts lane n's words 2n edges after lane 0's
+    plan_reset(scan_edge_ps(first_edge + 78 + 2 * wait_lane) + 20 * NS, wait_lane, 0);
+    plan_setting(scan_edge_ps(first_edge + 78 + 2 * wait_lane) + 20 * NS, LANE_RESET, wait_lane, 0);
+    plan_reset(scan_edge_ps(first_edge + 170 + 2 * wait_lane) + 20 * NS, wait_lane, 1);
+    plan_setting(scan_edge_ps(first_edge + 170 + 2 * wait_lane) + 20 * NS, LANE_RELEASE, wait_lane, 0);
+    for (int edge_index = first_edge + 112 + 2 * stop_lane; edge_index <= last_edge; edge_index++)
+      put_scan_word(stop_lane, edge_index, 16'h0000);
+
+    // T3 on lane 2 alone; lane 3's word on the last edge that keeps the merge
+    marker_edge = last_edge + 300;
+    put_scan_word(wait_lane, marker_edge - 8, shot_word(next_shot, code_indices[0]));
+    put_scan_word(wait_lane, marker_edge, frame_word(number));
+    number = (number + 1) % 16384;
+    put_scan_word(stop_lane, marker_edge + stall_wait + 1, blind_photon());
+    scan_packet(marker_edge + stall_wait + 40, {2'b00, NODE_ID}, ADDRESS_STATUS, 32'h0, ACK_MUST, 1, 32'h0000_1000 | (1 << (8 + stop_lane)),
+                "STATUS after lane 3's word on the last edge", 32'h0000_FFFF);
+
+    // T4 on lane 2 alone; lane 3's word one edge too late
+    marker_edge += 400;
+    put_scan_word(wait_lane, marker_edge, frame_word(number));
+    number = (number + 1) % 16384;
+    put_scan_word(stop_lane, marker_edge + stall_wait + 2, blind_photon());
+    scan_packet(marker_edge + stall_wait + 40, {2'b00, NODE_ID}, ADDRESS_STATUS, 32'h0, ACK_MUST, 1, 32'h0000_C000 | (1 << (4 + stop_lane)),
+                "STATUS after lane 3's word an edge too late", 32'h0000_FFFF);
+
+    // T5 held after the sweep, lane 2 joins MARKER_WAIT edges later, and T6 is read out as the first frame
+    marker_edge += 500;
+    put_scan_word(wait_lane, marker_edge, frame_word(number));
+    number = (number + 1) % 16384;
+    scan_packet(marker_edge + stall_wait + 40, {2'b00, NODE_ID}, ADDRESS_STATUS, 32'h0, ACK_MUST, 1,
+                32'h0000_9000 | (1 << (8 + wait_lane)) | (1 << (4 + stop_lane)),
+                "STATUS after lane 2 joins on T5", 32'h0000_FFFF);
+    last_edge = scan_frame(marker_edge + 400, number, 2, 6);
+    number = (number + 1) % 16384;
+    return scan_edge_ps(last_edge + 1300);
+  endfunction
+
+  // Recovery of lane_hang from the STATUS polls. Every read before STALL_WAIT cycles from lane 0's marker C shows
+  // the stopped merge. The expiry, the two cycles to START and the crossing of the marker (a lane cycle and six
+  // core cycles, compare included) give the latest restart, and the sweep follows. The join comes MARKER_WAIT
+  // cycles after lane 0 holds marker D, within the same allowance.
+  function automatic void check_hang_recovery();
+    longint stall_wait_ps;
+    longint allowance_ps;
+    longint read_ps;
+    longint restart_ps;
+    longint join_ps;
+    longint stopped_ps;
+    longint waiting_ps;
+    logic [31:0] value;
+    logic [31:0] expected;
+    stall_wait_ps = longint'(((lane_depth - 6) * 128) / 30) * core_period_ps;
+    allowance_ps = lane_period_ps[0] + 9 * core_period_ps;
+    restart_ps = NEVER;
+    join_ps = NEVER;
+    stopped_ps = -NEVER;
+    waiting_ps = -NEVER;
+    foreach (hang_polls[index]) begin
+      read_ps = ring_edge_ps(ring_ops[hang_polls[index]].cycle + 2) + 60 * NS;
+      value = ring_ops[hang_polls[index]].result;
+      if (!ring_ops[hang_polls[index]].acked) continue;
+      if (value[15] && restart_ps == NEVER && read_ps < hang_hold_ps) restart_ps = read_ps;
+      if (value[12] && join_ps == NEVER && read_ps > hang_hold_ps) join_ps = read_ps;
+      if (!value[15] && read_ps < hang_hold_ps) stopped_ps = read_ps;
+      if (!value[12] && read_ps > hang_hold_ps) waiting_ps = read_ps;
+      expected = 32'hFFFF_FFFF;
+      if (read_ps < hang_marker_ps + stall_wait_ps) expected = 32'h0000_1200;
+      else if (read_ps > hang_marker_ps + stall_wait_ps + 2 * core_period_ps + allowance_ps
+               && read_ps < hang_marker_ps + stall_wait_ps + 256 * core_period_ps) expected = 32'h0000_C020;
+      else if (read_ps > hang_marker_ps + stall_wait_ps + 265 * core_period_ps + allowance_ps
+               && read_ps < hang_hold_ps + stall_wait_ps) expected = 32'h0000_8020;
+      else if (read_ps > hang_hold_ps + stall_wait_ps + 2 * core_period_ps + allowance_ps) expected = 32'h0000_9120;
+      if (expected != 32'hFFFF_FFFF && value != expected)
+        fail($sformatf("STATUS poll at %s (%s after lane 0's marker C) reads %08h, expected %08h", us(read_ps),
+                       us(read_ps - hang_marker_ps), value, expected));
+    end
+    if (restart_ps == NEVER) begin
+      fail("no STATUS poll shows merge_recovered: the merge did not recover from the stop");
+    end else begin
+      $display("NOTE [%s] restart between %s and %s after lane 0's marker C, %s after lane 1's last word", test_name,
+               us(stopped_ps - hang_marker_ps), us(restart_ps - hang_marker_ps), us(restart_ps - hang_stop_ps));
+    end
+    // Every word of lane 0 after marker D reaches the first frame, in order, so its sums are the model's
+    foreach (models[index]) begin
+      int sent;
+      sent = 0;
+      for (int cycle = hang_first_edges[0] + 1; cycle <= hang_first_edges[1]; cycle++) sent += word_at(0, cycle)[15:14] != 2'b00;
+      foreach (models[index].frames[frame]) begin
+        if (models[index].frames[frame].number != hang_first_number) continue;
+        if (!models[index].frames[frame].first || models[index].frames[frame].words[0] != sent)
+          fail($sformatf("frame %0d after the recovery: lane 0 sent %0d words, the model takes %0d%s", hang_first_number, sent,
+                         models[index].frames[frame].words[0], models[index].frames[frame].first ? "" : " and does not mark it first"));
+        sent = -1;
+      end
+      if (sent >= 0) fail($sformatf("frame %0d after the recovery is not expected", hang_first_number));
+    end
+
+    if (join_ps == NEVER || waiting_ps == -NEVER) begin
+      fail("no STATUS poll shows the merge waiting in START and then running again after lane 0 holds marker D");
+    end else begin
+      $display("NOTE [%s] accumulation resumed between %s and %s after lane 0's marker D, %s after marker C", test_name,
+               us(waiting_ps - hang_hold_ps), us(join_ps - hang_hold_ps), us(join_ps - hang_marker_ps));
+    end
+  endfunction
+
+  // The watch on FRAME of release 1.0 (integration notes, section Recovering a stopped merge), applied to the reads
+  // as made. FRAME is read once per frame period, and a count that has not moved for two periods while STATUS shows
+  // running, readout_busy at 0 and exactly one in_merge bit makes firmware clear that lane's enable.
+  function automatic void check_firmware_watch();
+    logic [31:0] frame_now;
+    logic [31:0] frame_before;
+    logic [31:0] status;
+    for (int period = 2; period < firmware_frame_reads.size(); period++) begin
+      frame_now = ring_ops[firmware_frame_reads[period]].result;
+      frame_before = ring_ops[firmware_frame_reads[period - 2]].result;
+      status = ring_ops[firmware_status_reads[period]].result;
+      if (frame_now != frame_before) continue;
+      if (!status[12] || status[13] || $countones(status[11:8]) != 1) continue;
+      fail($sformatf("firmware watch %0d: FRAME %08h has not moved for two frame periods and STATUS reads %08h, so firmware clears the enable of lane %0d, which still sends",
+                     period, frame_now, status, $clog2(status[11:8])));
+    end
   endfunction
 
   //==========================================================================================================
@@ -2431,6 +2682,16 @@ module merbabu_pcc_tb;
       if (!found) fail($sformatf("no readout in test mode ended with its last beat on scan_clk edge %0d, the rejoin's (last beats on%s)",
                                  rejoin_last_beat, edges));
     end
+    // +no_firmware_watch leaves out release 1.0's firmware watch, the listed miss of lane_hang, so that
+    // coverage and mutants of release 1.1 can be measured beside sign-off (make eco-measure). Sign-off's
+    // runs never pass it.
+    if (test_name == "lane_hang") begin
+      check_hang_recovery();
+      if ($test$plusargs("no_firmware_watch"))
+        $display("NOTE [%s] release 1.0's firmware watch left out (+no_firmware_watch): no sign-off run", test_name);
+      else
+        check_firmware_watch();
+    end
     best = -1;
     foreach (models[index]) if (alive[index] && best < 0) best = index;
     if (best < 0) begin
