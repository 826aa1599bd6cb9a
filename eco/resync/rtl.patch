diff -ruN a/rtl/lane_decoder.sv b/rtl/lane_decoder.sv
--- a/rtl/lane_decoder.sv
+++ b/rtl/lane_decoder.sv
@@ -1,8 +1,9 @@
 // Packet sequencer and code-length loop of a lane. Between packets it takes
 // window marks and descriptors in order, sends end-of-window markers and
-// starts a packet once its channel state is ready. While a packet runs, each
-// cycle finds the next codeword's length from the head of an 82-bit window and
-// shifts the window by it, so that one sample leaves per cycle.
+// restart beats, and starts a packet once its channel state is ready. While a
+// packet runs, each cycle finds the next codeword's length from the head of an
+// 82-bit window and shifts the window by it, so that one sample leaves per
+// cycle.
 module lane_decoder (
     input  logic         clk,
     input  logic         rst_n,
@@ -44,6 +45,7 @@
     input  logic         marker_room,
     output logic         marker_push,
     output logic [15:0]  marker_window,
+    output logic         marker_restart,
     output logic [9:0]   start_detector,
 
     output logic         done,
@@ -134,6 +136,10 @@
     // sequencing
     logic [15:0]  window_step;
     logic         head_later;
+    logic         head_restart;
+    logic         marker_sent;
+    logic         restart_close;
+    logic         restart_take;
     logic         take_mark;
     logic         send_marker;
     logic         start_ok;
@@ -261,22 +267,29 @@
     // between packets
     assign window_step = head_window - lane_window;
     assign head_later  = window_set && window_step != 16'd0 && !window_step[15];
-    assign send_marker = !busy && head_valid && head_later && marker_room;
-    assign take_mark   = !busy && head_valid && head_mark && !head_later;
+    assign send_marker = !busy && head_valid && head_later && marker_room && !head_restart;
+    assign take_mark   = !busy && head_valid && head_mark && !head_later && !head_restart;
     assign start_ok    = !busy && head_valid && !head_mark && !head_later && state_ready && fetch_ahead && !error_pulse;
     assign stop_now    = !busy && !head_valid && !cfg_run && !stopped && (marker_room || !window_set);
 
     assign start        = start_ok;
     assign start_parity = ~tag[0];
-    assign head_pop  = take_mark || start_ok || (send_marker && head_mark);
+    assign head_pop  = take_mark || start_ok || (send_marker && head_mark) || restart_take;
+
+    // A restart mark first closes the current window and then sends its
+    // restart beat, whatever the order of the two windows.
+    assign head_restart  = head_mark && head_words[0];
+    assign restart_close = !busy && head_valid && head_restart && window_set && !marker_sent && marker_room;
+    assign restart_take  = !busy && head_valid && head_restart && (!window_set || marker_sent) && marker_room;
 
     assign forward     = ctx_valid && head_slot == cur_slot;
     assign fresh       = !forward && !state_slot_valid;
     assign last_window = forward ? cur_window : state_window;
     assign discont     = !fresh && head_window != last_window + 16'd1;
 
-    assign marker_push   = send_marker || (stop_now && window_set);
-    assign marker_window = send_marker ? head_window - 16'd1 : lane_window;
+    assign marker_push    = send_marker || restart_close || restart_take || (stop_now && window_set);
+    assign marker_window  = send_marker ? head_window - 16'd1 : (restart_take ? head_window : lane_window);
+    assign marker_restart = restart_take;
     assign start_detector = head_detector;
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -296,6 +309,7 @@
             pkt_forward   <= 1'b0;
             lane_window   <= '0;
             window_set    <= 1'b0;
+            marker_sent   <= 1'b0;
             run_delayed   <= 1'b0;
             stopped       <= 1'b0;
             done          <= 1'b0;
@@ -310,6 +324,7 @@
             tag           <= '0;
             ctx_valid     <= 1'b0;
             window_set    <= 1'b0;
+            marker_sent   <= 1'b0;
             run_delayed   <= 1'b0;
             stopped       <= 1'b0;
             done          <= 1'b0;
@@ -359,11 +374,17 @@
                 window_set <= 1'b0;
             end else if (send_marker) begin
                 lane_window <= head_window;
-            end else if ((take_mark || start_ok) && !window_set) begin
+            end else if (restart_take || ((take_mark || start_ok) && !window_set)) begin
                 lane_window <= head_window;
                 window_set  <= 1'b1;
             end
 
+            if (restart_close) begin
+                marker_sent <= 1'b1;
+            end else if (restart_take) begin
+                marker_sent <= 1'b0;
+            end
+
             if (head_valid) begin
                 stopped <= 1'b0;
             end else if (stop_now) begin
diff -ruN a/rtl/lane_hit_finder.sv b/rtl/lane_hit_finder.sv
--- a/rtl/lane_hit_finder.sv
+++ b/rtl/lane_hit_finder.sv
@@ -1,7 +1,7 @@
 // Hit finder at the end of the lane pipeline. It merges over-threshold runs of
-// the filter output into primitives and turns marker items into
-// end-of-window beats, so both leave in pipeline order. The open hit of a
-// channel is swapped with the state port at the first item of each packet.
+// the filter output into primitives and turns marker items into end-of-window
+// or restart beats, so all leave in pipeline order. The open hit of a channel
+// is swapped with the state port at the first item of each packet.
 module lane_hit_finder #(
     parameter int OFFSET = 0
 ) (
@@ -19,6 +19,7 @@
     input  logic [9:0]  start_detector,
     input  logic        marker_push,
     input  logic [15:0] marker_window,
+    input  logic        marker_restart,
     output logic        marker_room,
 
     input  logic        y_sample,
@@ -53,6 +54,7 @@
     logic [15:0] packet_window [2];
     logic [9:0]  packet_detector [2];
     logic [15:0] marker_entry [2];
+    logic        marker_is_restart [2];
     logic        marker_read;
     logic        marker_write;
     logic [1:0]  marker_count;
@@ -110,6 +112,7 @@
     always_ff @(posedge clk) begin
         if (marker_write) begin
             marker_entry[marker_read ^ marker_count[0]] <= marker_window;
+            marker_is_restart[marker_read ^ marker_count[0]] <= marker_restart;
         end
     end
 
@@ -217,7 +220,7 @@
 
     always_comb begin
         if (y_marker) begin
-            beat_data = {2'b10, 10'd0, marker_entry[marker_read], 36'd0};
+            beat_data = {1'b1, marker_is_restart[marker_read], 10'd0, marker_entry[marker_read], 36'd0};
         end else begin
             beat_data = {2'b01, packet_detector[y_parity], packet_window[y_parity], index, ctx_span, ctx_peak, ctx_sum[15:4]};
         end
diff -ruN a/rtl/part_intake.sv b/rtl/part_intake.sv
--- a/rtl/part_intake.sv
+++ b/rtl/part_intake.sv
@@ -41,7 +41,7 @@
     output logic        start_valid,
     output logic [15:0] start_window,
 
-    // long, short, marker, window, resync, abandon
+    // long, short, marker, window, resync, abandon, and window with resync for a rewind
     output logic [5:0]  err,
     output logic        stopped
 );
@@ -239,8 +239,10 @@
     // Header judgement
     logic       lane;
     logic       in_range;
-    logic       ahead;
+    logic       near_behind;
     logic       resync_hit;
+    logic       rewind_hit;
+    logic       rewind_room;
     logic       window_ok;
     logic       window_later;
     logic [1:0] room;
@@ -252,11 +254,13 @@
 
     assign lane = header_channel[0];
     assign in_range = header_offset[15:2] == '0;
-    assign ahead = !header_offset[15] && !in_range;
-    assign resync_hit = ahead && resync_count == 2'd3 && header_window == resync_window;
+    // A source 1 to 15 windows behind catches up by itself, so it never rewinds
+    assign near_behind = header_offset[15:4] == 12'hfff && header_offset[3:0] != 4'd0;
+    assign resync_hit = !in_range && !near_behind && resync_count == 2'd3 && header_window == resync_window;
+    assign rewind_hit = resync_hit && header_offset[15];
     assign window_ok = !window_valid || in_range || resync_hit;
     assign window_later = !window_valid || header_offset != '0;
-    assign space_ok = room[lane] && !desc_valid[lane];
+    assign space_ok = room[lane] && !desc_valid[lane] && (!rewind_hit || rewind_room);
     assign judge = state == S_DECIDE && (!header_marker_ok || !window_ok || space_ok);
     assign accept = judge && header_marker_ok && window_ok;
 
@@ -274,13 +278,11 @@
             window_current <= header_window;
             resync_count <= '0;
         end else if (judge && header_marker_ok) begin
-            if (ahead && resync_count != '0 && header_window == resync_window) begin
+            if (resync_count != '0 && header_window == resync_window) begin
                 resync_count <= resync_count + 2'd1;
-            end else if (ahead) begin
+            end else begin
                 resync_count <= 2'd1;
                 resync_window <= header_window;
-            end else begin
-                resync_count <= '0;
             end
         end
     end
@@ -422,16 +424,23 @@
     logic [1:0]  mark_pending;
     logic [15:0] mark_window [2];
     logic        push_desc;
+    logic        rewind_accept;
 
     assign push_desc = good_end || long_end;
 
+    // A rewind puts a restart mark (a mark with a word count of 1) into both
+    // descriptor registers at once. It waits for both queues to have room,
+    // so that the owner's register is free again when its descriptor follows.
+    assign rewind_room = desc_valid == '0 && desc_ready == 2'b11 && !mark_pending[!lane];
+    assign rewind_accept = accept && rewind_hit;
+
     for (genvar l = 0; l < 2; l++) begin : g_desc
         logic own_packet;
         logic send_mark;
         logic move_mark;
 
         assign own_packet = (state == S_DECIDE || state == S_ACCEPT) && lane == 1'(l);
-        assign send_mark = accept && lane != 1'(l) && window_later;
+        assign send_mark = accept && !rewind_hit && lane != 1'(l) && window_later;
         assign move_mark = mark_pending[l] && !desc_valid[l] && !own_packet;
 
         always_ff @(posedge clk or negedge rst_n) begin
@@ -469,6 +478,14 @@
                 desc_window[l] <= header_window;
                 desc_start[l] <= packet_start[7:0];
                 desc_words[l] <= words + 7'd1;
+            end else if (rewind_accept) begin
+                desc_valid[l] <= 1'b1;
+                desc_mark_only[l] <= 1'b1;
+                desc_slot[l] <= '0;
+                desc_detector[l] <= '0;
+                desc_window[l] <= header_window;
+                desc_start[l] <= '0;
+                desc_words[l] <= 7'd1;
             end else if (move_mark) begin
                 desc_valid[l] <= 1'b1;
                 desc_mark_only[l] <= 1'b1;
@@ -498,7 +515,7 @@
             err[0] <= long_end;
             err[1] <= short_end || (accept && header_last);
             err[2] <= judge && !header_marker_ok;
-            err[3] <= judge && header_marker_ok && !window_ok;
+            err[3] <= (judge && header_marker_ok && !window_ok) || rewind_accept;
             err[4] <= accept && resync_hit;
             err[5] <= expire && (state == S_ACCEPT || state == S_DECIDE);
             stopped <= !run && pin_closed && at_boundary && !pin_word && mark_pending == '0 && desc_valid == '0;
diff -ruN a/rtl/top_regfile.sv b/rtl/top_regfile.sv
--- a/rtl/top_regfile.sv
+++ b/rtl/top_regfile.sv
@@ -73,6 +73,7 @@
     logic        is_setting;
     logic        is_remap;
     logic        is_err;
+    logic        is_rewind;
     logic        is_bist_fail;
     logic        forwarded;
     logic        mapped;
@@ -98,6 +99,7 @@
     assign is_remap = (access_addr >= 10'h100) && (access_addr <= 10'h2FF);
     assign is_err = (access_addr[9:5] == 5'b11000);
     assign is_bist_fail = (access_addr == 10'h320);
+    assign is_rewind = (access_addr[9:2] == 8'hC9);
 
     assign remap_part = 2'(access_addr[9:7] - 3'd2);
     assign err_part = access_addr[4:3];
@@ -107,7 +109,7 @@
                       | is_symbol;
     assign forwarded = is_setting | is_remap;
     assign mapped = is_id | is_ctrl | is_cmd | is_status | is_part_en | forwarded | is_err
-                  | is_bist_fail;
+                  | is_bist_fail | is_rewind;
     assign idle_only = is_cmd | forwarded;
 
     // Refused writes, besides unmapped addresses
@@ -178,7 +180,9 @@
     // Error counters
     // A write clears the counter and wins over an error in the same cycle.
     // The two lanes' decode and discontinuity pulses add to one counter.
+    // Window and resync pulses together are a rewind and count in neither.
     logic [15:0] err_count [32];
+    logic [15:0] rewind_count [4];
 
     for (genvar p = 0; p < 4; p++) begin : g_err_part
         for (genvar k = 0; k < 8; k++) begin : g_err
@@ -187,7 +191,9 @@
             logic [16:0] sum;
             logic        cleared;
 
-            if (k < 6) begin : g_single
+            if (k == 3 || k == 4) begin : g_window
+                assign increment = {1'b0, stat_err[10*p + k] & ~stat_err[10*p + 7 - k]};
+            end else if (k < 6) begin : g_single
                 assign increment = {1'b0, stat_err[10*p + k]};
             end else begin : g_pair
                 assign increment = 2'(stat_err[10*p + 2*k - 6]) + 2'(stat_err[10*p + 2*k - 5]);
@@ -209,6 +215,16 @@
                 end
             end
         end
+
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                rewind_count[p] <= '0;
+            end else if (write_ok && is_rewind && access_addr[1:0] == 2'(p)) begin
+                rewind_count[p] <= '0;
+            end else if (stat_err[10*p + 3] && stat_err[10*p + 4] && rewind_count[p] != 16'hFFFF) begin
+                rewind_count[p] <= rewind_count[p] + 16'd1;
+            end
+        end
     end
 
     // Read, first stage
@@ -251,14 +267,14 @@
             wait_count <= '0;
         end else if (access_start) begin
             small_q <= small_value;
-            err_q <= err_count[{err_part, err_index}];
+            err_q <= is_rewind ? rewind_count[access_addr[1:0]] : err_count[{err_part, err_index}];
             part_q <= is_remap ? remap_part : 2'd0;
             error_q <= ~mapped | refused;
             busy <= 1'b1;
             if (!mapped || access_write) begin
                 group_q <= READ_ZERO;
                 wait_count <= '0;
-            end else if (is_err) begin
+            end else if (is_err || is_rewind) begin
                 group_q <= READ_ERR;
                 wait_count <= '0;
             end else if (forwarded) begin
diff -ruN a/rtl/tpg_lane.sv b/rtl/tpg_lane.sv
--- a/rtl/tpg_lane.sv
+++ b/rtl/tpg_lane.sv
@@ -122,6 +122,7 @@
     logic         marker_room;
     logic         marker_push;
     logic [15:0]  marker_window;
+    logic         marker_restart;
     logic [9:0]   start_detector;
     logic         dec_idle;
     logic         dec_stopped;
@@ -336,6 +337,7 @@
         .marker_room      (marker_room),
         .marker_push      (marker_push),
         .marker_window    (marker_window),
+        .marker_restart   (marker_restart),
         .start_detector   (start_detector),
         .done             (dec_done),
         .done_end         (dec_end),
@@ -465,6 +467,7 @@
         .start_detector (start_detector),
         .marker_push    (marker_push),
         .marker_window  (marker_window),
+        .marker_restart (marker_restart),
         .marker_room    (marker_room),
         .y_sample       (y_sample),
         .y_abort        (y_abort),
diff -ruN a/rtl/tpg_top.sv b/rtl/tpg_top.sv
--- a/rtl/tpg_top.sv
+++ b/rtl/tpg_top.sv
@@ -582,7 +582,8 @@
     end
 
     window_merge #(
-        .N_INPUTS (4)
+        .N_INPUTS     (4),
+        .HOLD_RESTART (1'b0)
     ) u_merge (
         .clk               (clk),
         .rst_n             (core_rst_n),
diff -ruN a/rtl/window_merge.sv b/rtl/window_merge.sv
--- a/rtl/window_merge.sv
+++ b/rtl/window_merge.sv
@@ -3,12 +3,20 @@
 // output register: a primitive of the current window C in rotating order, a
 // primitive of an earlier window at once, or the end-of-window beat for C once
 // every enabled input has closed C. Markers from the inputs only tell how far
-// each input has closed and are never passed on.
+// each input has closed and are never passed on. After a rewind the inputs
+// send restart beats, and once every input has restarted C starts again from
+// a window that they can still send.
 module window_merge #(
     parameter int N_INPUTS = 2,
     // 1 when out_ready arrives through a register, one cycle after the
     // transfer that it answers
-    parameter bit OUT_READY_LATE = 1'b0
+    parameter bit OUT_READY_LATE = 1'b0,
+    // 1 where every input restarts at one point of the stream (the lanes of
+    // a partition): a restart beat waits at the head of its input, and the
+    // merge sends one of its own. 0 at the top: a restart beat is taken at
+    // once and its input is out of step until its next window comes within
+    // reach of C.
+    parameter bit HOLD_RESTART = 1'b1
 ) (
     input  logic                  clk,
     input  logic                  rst_n,
@@ -35,6 +43,7 @@
 
     localparam logic [1:0] TYPE_PRIMITIVE = 2'b01;
     localparam logic [1:0] TYPE_END = 2'b10;
+    localparam logic [1:0] TYPE_RESTART = 2'b11;
 
     // Serial-number order of 16-bit windows
     function automatic logic window_before(input logic [15:0] a, input logic [15:0] b);
@@ -93,6 +102,7 @@
     logic        start_now;
     logic        scan_done;
     logic [15:0] start_pick;
+    logic        rewind_load;
 
     assign restart = cfg_run & ~run_q;
 
@@ -116,6 +126,8 @@
         end else if (start_now && scan_done) begin
             window_valid <= 1'b1;
             window <= start_pick;
+        end else if (rewind_load) begin
+            window <= HOLD_RESTART ? start_pick : window + start_pick;
         end else if (send_end) begin
             window <= window + 16'd1;
         end
@@ -130,6 +142,8 @@
     // primitive that is still waiting.
     logic [N_INPUTS-1:0] head_primitive;
     logic [N_INPUTS-1:0] head_marker;
+    logic [N_INPUTS-1:0] head_rewind;
+    logic [N_INPUTS-1:0] out_of_step;
     logic [N_INPUTS-1:0] head_current;
     logic [N_INPUTS-1:0] head_early;
     logic [N_INPUTS-1:0] head_later;
@@ -137,13 +151,14 @@
     logic [15:0]         head_offset [N_INPUTS];
     logic                window_load;
 
-    assign window_load = start_valid || restart || (start_now && scan_done);
+    assign window_load = start_valid || restart || (start_now && scan_done) || rewind_load;
 
     for (genvar i = 0; i < N_INPUTS; i++) begin : g_head
         assign head_window[i] = head_data[i][51:36];
         assign head_offset[i] = head_window[i] - window;
         assign head_primitive[i] = head_valid[i] && head_data[i][63:62] == TYPE_PRIMITIVE;
         assign head_marker[i] = head_valid[i] && head_data[i][63:62] == TYPE_END;
+        assign head_rewind[i] = head_valid[i] && head_data[i][63:62] == TYPE_RESTART;
         assign head_current[i] = head_window[i] == window;
 
         always_ff @(posedge clk or negedge rst_n) begin
@@ -155,7 +170,8 @@
                 head_later[i] <= 1'b0;
             end else begin
                 head_early[i] <= head_offset[i][15];
-                head_later[i] <= !head_offset[i][15] && head_offset[i] != 16'd0;
+                head_later[i] <= !head_offset[i][15] && head_offset[i] != 16'd0 &&
+                                 !(HOLD_RESTART ? head_rewind[i] : out_of_step[i]);
             end
         end
     end
@@ -173,17 +189,27 @@
     logic [N_INPUTS-1:0] input_closed;
     logic [N_INPUTS-1:0] input_drained;
     logic [N_INPUTS-1:0] take_marker;
+    logic [N_INPUTS-1:0] take_rewind;
+    logic [N_INPUTS-1:0] taken;
+    logic [N_INPUTS-1:0] next_known;
+    logic [N_INPUTS-1:0] step_back;
+    logic [N_INPUTS-1:0] enable_rise;
+    logic [15:0]         next_offset [N_INPUTS];
+    logic                end_due;
 
     for (genvar i = 0; i < N_INPUTS; i++) begin : g_closed
         assign input_drained[i] = in_stopped[i] && !in_valid[i] && !head_valid[i];
-        assign input_closed[i] = !in_enable[i] || marker_reached[i] || input_drained[i] || head_later[i];
+        assign input_closed[i] = !in_enable[i] || marker_reached[i] || input_drained[i] || head_later[i] ||
+                                 (HOLD_RESTART ? head_rewind[i] : out_of_step[i]);
 
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
                 marker_reached[i] <= 1'b0;
-            end else if (window_load) begin
+            end else if (window_load || enable_rise[i]) begin
                 marker_reached[i] <= 1'b0;
-            end else if (take_marker[i]) begin
+            end else if (step_back[i]) begin
+                marker_reached[i] <= next_offset[i] != 16'd0;
+            end else if (take_marker[i] && !out_of_step[i]) begin
                 marker_reached[i] <= window_valid && !head_offset[i][15];
             end else if (send_end && marker_ahead[i] == 16'd0) begin
                 marker_reached[i] <= 1'b0;
@@ -191,25 +217,94 @@
         end
 
         always_ff @(posedge clk) begin
-            if (take_marker[i]) begin
+            if (take_marker[i] && !out_of_step[i]) begin
                 marker_ahead[i] <= head_offset[i];
+            end else if (step_back[i]) begin
+                marker_ahead[i] <= next_offset[i] - 16'd1;
             end else if (send_end) begin
                 marker_ahead[i] <= marker_ahead[i] - 16'd1;
             end
         end
+
+        // Out of step at the top, from a restart beat taken at once or a
+        // PART_EN bit set during a run. The next window is kept as its
+        // distance from C, like the markers, and the input is back in step
+        // once that distance is 0 to 3. It then counts as having delivered
+        // a marker for the window before its next window.
+        if (HOLD_RESTART) begin : g_in_step
+            assign out_of_step[i] = 1'b0;
+            assign next_known[i] = 1'b0;
+            assign enable_rise[i] = 1'b0;
+            assign next_offset[i] = '0;
+        end else begin : g_step
+            logic enable_q;
+
+            assign enable_rise[i] = in_enable[i] && !enable_q && window_valid;
+
+            always_ff @(posedge clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    enable_q <= 1'b0;
+                    out_of_step[i] <= 1'b0;
+                    next_known[i] <= 1'b0;
+                end else begin
+                    enable_q <= in_enable[i];
+                    if (window_load && !rewind_load) begin
+                        out_of_step[i] <= 1'b0;
+                    end else if (enable_rise[i]) begin
+                        out_of_step[i] <= 1'b1;
+                        next_known[i] <= 1'b0;
+                    end else if (take_rewind[i] && in_enable[i]) begin
+                        out_of_step[i] <= 1'b1;
+                        next_known[i] <= 1'b1;
+                    end else if (step_back[i]) begin
+                        out_of_step[i] <= 1'b0;
+                    end else if ((taken[i] || take_marker[i]) && out_of_step[i]) begin
+                        next_known[i] <= 1'b1;
+                    end
+                end
+            end
+
+            always_ff @(posedge clk) begin
+                if (rewind_load) begin
+                    next_offset[i] <= next_offset[i] - start_pick;
+                end else if (take_rewind[i] || (taken[i] && out_of_step[i] && !next_known[i])) begin
+                    next_offset[i] <= head_offset[i];
+                end else if (take_marker[i] && out_of_step[i]) begin
+                    next_offset[i] <= head_offset[i] + 16'd1;
+                end else if (send_end) begin
+                    next_offset[i] <= next_offset[i] - 16'd1;
+                end
+            end
+        end
+
+        assign step_back[i] = out_of_step[i] && next_known[i] && next_offset[i][15:2] == '0;
     end
 
-    assign send_end = window_valid && out_free && &input_closed && |((marker_reached | head_later) & in_enable) && !pick_any;
+    // No end beat goes out in a cycle that puts an input back in step
+    assign end_due = &input_closed && |((marker_reached | head_later) & in_enable) && step_back == '0;
+    assign send_end = window_valid && out_free && end_due && !pick_any;
 
     // Start window from the inputs: the serially earliest head among the
     // enabled inputs that are still running, once each of them has one. The
     // heads are held while the merge waits, so they are scanned one input a
     // cycle, which keeps a chain of compares off the window register.
     logic [N_INPUTS-1:0]   start_wanted;
+    logic                  rewind_now;
+    logic                  rewind_beat;
+    logic                  scan_active;
     logic [INDEX_BITS-1:0] scan_index;
     logic                  scan_found;
     logic                  scan_take;
     logic [15:0]           scan_window;
+    // The scan reads one input a cycle into scan_held and compares it with
+    // start_pick in the cycle after, so that the heads' read muxes and the
+    // serial compare lie in different cycles. In one cycle the partition's
+    // restart pick missed setup by 1.5 ns at the slow corner with every new
+    // cell sized. scan_primed is set once scan_held holds an input.
+    logic                  scan_primed;
+    logic [15:0]           scan_held;
+    logic                  scan_held_wanted;
+    logic                  scan_held_last;
 
     // The scan also runs after run is cleared. A light run can stop before
     // every partition has sent its first item, and draining then would drop
@@ -217,33 +312,60 @@
     assign start_wanted = in_enable & ~input_drained;
     assign start_now = start_from_inputs && !window_valid && !restart &&
                        |start_wanted && (start_wanted & ~head_valid) == '0;
-    assign scan_window = head_window[scan_index];
-    assign scan_take = start_wanted[scan_index] && (!scan_found || window_before(scan_window, start_pick));
+
+    // Joint restart, once every running input has restarted and no end beat
+    // is due. The same scan finds the new C: in the partition the earliest
+    // held restart window, at the top the nearest next window counting
+    // forward from C, which start_pick then holds as a distance.
+    if (HOLD_RESTART) begin : g_rewind_held
+        assign rewind_now = window_valid && |start_wanted && (start_wanted & ~head_rewind) == '0 && !end_due;
+        assign scan_window = head_window[scan_index];
+        assign scan_take = scan_held_wanted && (!scan_found || window_before(scan_held, start_pick));
+        assign rewind_load = rewind_now && scan_done && out_free;
+        assign rewind_beat = rewind_load;
+    end else begin : g_rewind_step
+        assign rewind_now = window_valid && |start_wanted && (start_wanted & ~(out_of_step & next_known)) == '0 &&
+                            !end_due && step_back == '0;
+        assign scan_window = start_now ? head_window[scan_index] : next_offset[scan_index];
+        assign scan_take = scan_held_wanted &&
+                           (!scan_found || (start_now ? window_before(scan_held, start_pick) : scan_held < start_pick));
+        assign rewind_load = rewind_now && scan_done;
+        assign rewind_beat = 1'b0;
+    end
+
+    assign scan_active = start_now || rewind_now;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             scan_index <= '0;
+            scan_primed <= 1'b0;
             scan_found <= 1'b0;
             scan_done <= 1'b0;
-        end else if (!start_now) begin
+        end else if (!scan_active) begin
             scan_index <= '0;
+            scan_primed <= 1'b0;
             scan_found <= 1'b0;
             scan_done <= 1'b0;
         end else if (!scan_done) begin
-            if (scan_take) begin
+            scan_primed <= 1'b1;
+            if (scan_primed && scan_take) begin
                 scan_found <= 1'b1;
             end
-            if (scan_index == INDEX_BITS'(N_INPUTS - 1)) begin
+            if (scan_primed && scan_held_last) begin
                 scan_done <= 1'b1;
-            end else begin
+            end
+            if (scan_index != INDEX_BITS'(N_INPUTS - 1)) begin
                 scan_index <= scan_index + 1'b1;
             end
         end
     end
 
     always_ff @(posedge clk) begin
-        if (start_now && !scan_done && scan_take) begin
-            start_pick <= scan_window;
+        scan_held <= scan_window;
+        scan_held_wanted <= start_wanted[scan_index];
+        scan_held_last <= scan_index == INDEX_BITS'(N_INPUTS - 1);
+        if (scan_active && scan_primed && !scan_done && scan_take) begin
+            start_pick <= scan_held;
         end
     end
 
@@ -259,8 +381,13 @@
 
     for (genvar i = 0; i < N_INPUTS; i++) begin : g_eligible
         assign eligible[i] = in_enable[i] && head_primitive[i] &&
-                             (draining || (window_valid && (head_current[i] || head_early[i])));
-        assign take_marker[i] = in_enable[i] && head_marker[i] && (draining || (window_valid && !send_end));
+                             (draining || (window_valid && (head_current[i] || head_early[i] || out_of_step[i])));
+        // At the top the next windows are held still while the scan reads
+        // them, and while an input goes back in step
+        assign take_marker[i] = in_enable[i] && head_marker[i] &&
+                                (draining || (window_valid && !send_end && (HOLD_RESTART || (!rewind_now && !step_back[i]))));
+        assign take_rewind[i] = head_rewind[i] &&
+                                (HOLD_RESTART ? draining || rewind_beat : !rewind_now && !send_end && !step_back[i]);
     end
 
     always_comb begin
@@ -289,10 +416,10 @@
 
     // Disabled inputs drop every item, markers go at once, primitives when taken
     for (genvar i = 0; i < N_INPUTS; i++) begin : g_pop
+        assign taken[i] = pick_any && out_free && pick_index == INDEX_BITS'(i);
         assign pop[i] = head_valid[i] &&
                         (!in_enable[i] || take_marker[i] ||
-                          (pick_any && out_free && pick_index == INDEX_BITS'(i)) ||
-                         (!head_primitive[i] && !head_marker[i]));
+                          taken[i] || take_rewind[i] || (!head_primitive[i] && !head_marker[i] && !head_rewind[i]));
     end
 
     // Output register
@@ -316,7 +443,7 @@
                 out_valid <= 1'b1;
                 out_check <= 1'b0;
             end else begin
-                out_valid <= pick_any || send_end;
+                out_valid <= pick_any || send_end || rewind_beat;
                 out_check <= 1'b0;
             end
         end
@@ -328,7 +455,7 @@
             if (!rst_n) begin
                 out_valid <= 1'b0;
             end else if (out_free) begin
-                out_valid <= pick_any || send_end;
+                out_valid <= pick_any || send_end || rewind_beat;
             end
         end
     end
@@ -340,6 +467,8 @@
             out_data <= head_data[pick_index];
         end else if (out_free && send_end) begin
             out_data <= {TYPE_END, 10'd0, window, 36'd0};
+        end else if (rewind_beat) begin
+            out_data <= {TYPE_RESTART, 10'd0, start_pick, 36'd0};
         end
     end
 
