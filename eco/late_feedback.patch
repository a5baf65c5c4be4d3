diff --git a/rtl/cbg_track.sv b/rtl/cbg_track.sv
index cacdd53..c87d9dd 100644
--- a/rtl/cbg_track.sv
+++ b/rtl/cbg_track.sv
@@ -34,7 +34,7 @@ module cbg_track
   input  logic [4:0]                 tb_pt,
   input  logic                       tb_ndi,
   input  logic                       tb_clear,
-  input  logic                       tb_forget,
+  input  logic [31:0]                forget,
 
   output logic [255:0]               all_passed,
   output logic [255:0]               held,
@@ -235,17 +235,52 @@ module cbg_track
 
   assign rec_candidate = entry_closing & ~rec_mask;
 
+  // Closes are served round-robin from the entry after the last one served,
+  // so that a close at a cut-off waits for at most 31 others.
+  logic [4:0]          rec_last;
+  logic [NUM_OPEN-1:0] rec_after;
+  logic                rec_any_after;
+  logic [4:0]          rec_next_after;
+  logic [4:0]          rec_next_first;
+
+  always_comb begin
+    for (int e = 0; e < NUM_OPEN; e++) begin
+      rec_after[e] = rec_candidate[e] && 5'(e) > rec_last;
+    end
+  end
+
   always_comb begin
     rec_any = 1'b0;
-    rec_next = 5'd0;
+    rec_next_first = 5'd0;
     for (int e = NUM_OPEN - 1; e >= 0; e--) begin
       if (rec_candidate[e]) begin
         rec_any = 1'b1;
-        rec_next = 5'(e);
+        rec_next_first = 5'(e);
       end
     end
   end
 
+  always_comb begin
+    rec_any_after = 1'b0;
+    rec_next_after = 5'd0;
+    for (int e = NUM_OPEN - 1; e >= 0; e--) begin
+      if (rec_after[e]) begin
+        rec_any_after = 1'b1;
+        rec_next_after = 5'(e);
+      end
+    end
+  end
+
+  assign rec_next = rec_any_after ? rec_next_after : rec_next_first;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      rec_last <= 5'd0;
+    end else if (rec_load) begin
+      rec_last <= rec_next;
+    end
+  end
+
   assign rec_load = rec_any && (!rec_valid || rec_written);
 
   // table update
@@ -333,7 +368,7 @@ module cbg_track
       last_ndi <= '0;
     end else begin
       if (tb_valid) begin
-        seen[tb_pt] <= !tb_forget;
+        seen[tb_pt] <= 1'b1;
         last_ndi[tb_pt] <= tb_ndi;
         if (tb_clear) begin
           all_passed[tb_pt*8 +: 8] <= 8'd0;
@@ -343,6 +378,14 @@ module cbg_track
         all_passed[{rec_pt, rec_cbg}] <= rep_all_passed;
         held[{rec_pt, rec_cbg}] <= !rep_timeout && !rep_all_passed;
       end
+
+      // a transport block forgotten is taken as new data by its next grant,
+      // which clears its pass bits at its start
+      for (int t = 0; t < 32; t++) begin
+        if (forget[t]) begin
+          seen[t] <= 1'b0;
+        end
+      end
     end
   end
 
diff --git a/rtl/desc_rmw.sv b/rtl/desc_rmw.sv
index 421a165..01bc4d1 100644
--- a/rtl/desc_rmw.sv
+++ b/rtl/desc_rmw.sv
@@ -4,8 +4,6 @@ module desc_rmw
   input  logic                       clk,
   input  logic                       rst,
   input  logic                       run,
-  input  logic [15:0]                now,
-  input  logic [15:0]                cutoff_lead,
 
   // grant queue head, which is the queue's first entry or else the input
   // register; the job and feedback fields of the grant are kept in grant_tab
@@ -16,13 +14,14 @@ module desc_rmw
   input  part_grant_t                queue_grant,
   input  part_grant_t                in_grant,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic                       head_late,
+  input  logic                       late_take,
+  input  logic [31:0]                late_tb,
   output logic                       start,
   output logic [3:0]                 start_slot,
   output logic                       slot_free,
   output logic [7:0]                 start_work,
   output logic                       start_new_data,
-  output logic                       start_late,
-  output logic [7:0]                 start_timeout,
 
   // slot and table state
   input  logic [NUM_SLOTS-1:0]       slot_used,
@@ -78,6 +77,14 @@ module desc_rmw
   input  logic [3:0]                 tok_slot,
   output logic [NUM_SLOTS-1:0]       slot_hold,
 
+  // CBGs left unread by a walk cut at its cut-off
+  output logic                       skip_valid,
+  input  logic                       skip_ready,
+  output logic [3:0]                 skip_slot,
+  output logic [7:0]                 skip_work,
+  output logic                       walk_forget,
+  output logic [4:0]                 walk_forget_pt,
+
   output logic                       busy
 );
 
@@ -87,6 +94,7 @@ module desc_rmw
   logic       walk_ndi;
   logic [1:0] walk_rv;
   logic       walk_flush_all;
+  logic       walk_new_data;
   logic [4:0] walk_cb_count_m1;
   logic [9:0] walk_footprint;
   logic [7:0] walk_remaining;
@@ -200,41 +208,43 @@ module desc_rmw
   logic room_ok;
   logic walk_issue;
 
-  // a decision of a grant past its cut-off is not expanded: its CBG, opened
-  // beside it, closes at once, and the walk goes on
+  // Once the walking grant's cut-off is reached, a decision of it is not
+  // expanded and no further CBG is read. Its CBG, opened beside the
+  // decision, closes at once, and the CBGs not read are reported closed.
   logic walk_late;
+  logic walk_cut;
+  logic walk_new;
 
-  assign walk_late = slot_reached[walk_slot];
-  assign dec_fire = dec_full && (dec_ready || !dec_any || walk_late);
-  assign read_ok = run && !read_last && (!dec_full || dec_fire);
-  assign room_ok = open_valid ? room_two : room_one;
-  assign walk_issue = walk_active && read_ok && room_ok;
-
-  // A grant whose cut-off passed before its walk could start is not walked.
-  // It starts beside a busy walker and its feedback word leaves at once, so
-  // that a walk blocked behind the expander cannot hold it past its deadline.
-  logic head_late;
-  logic walk_start;
-  logic late_start;
-
+  // the slot's cut-off flag follows a new grant two cycles after its start
   always_ff @(posedge clk) begin
     if (rst) begin
-      head_late <= 1'b0;
+      walk_new <= 1'b0;
     end else begin
-      head_late <= run && head_valid && !start && reached(now, head.deadline - cutoff_lead);
+      walk_new <= walk_start;
     end
   end
 
-  assign walk_start = run && head_valid && !head_late && slot_free_any && !head_tb_busy && !walk_active
+  assign walk_late = slot_reached[walk_slot] && !walk_new;
+  assign walk_cut = walk_active && walk_late;
+  assign dec_fire = dec_full && (dec_ready || !dec_any || walk_late);
+  assign read_ok = run && !read_last && (!dec_full || dec_fire);
+  assign room_ok = open_valid ? room_two : room_one;
+  assign walk_issue = walk_active && !walk_late && read_ok && room_ok;
+
+  // a late grant leaves grant_q on its own path, and no grant of its
+  // transport block starts until its word has left
+  logic walk_start;
+  logic late_same_pt;
+
+  assign late_same_pt = late_tb[head_pt];
+  assign walk_start = run && head_valid && !head_late && !late_take && !late_same_pt && !skip_valid
+                      && slot_free_any && !head_tb_busy && !walk_active
                       && (!head_any_work || (read_ok && room_ok));
-  assign late_start = run && head_valid && head_late && slot_free_any && !head_tb_busy;
-  assign start = walk_start || late_start;
+  assign start = walk_start;
   assign start_slot = slot_free_first;
   assign slot_free = slot_free_any;
-  assign start_work = head_late ? 8'd0 : head_work;
+  assign start_work = head_work;
   assign start_new_data = !head_same_data;
-  assign start_late = head_late;
-  assign start_timeout = head_late ? head_work : 8'd0;
 
   assign rd_issue = walk_issue || (walk_start && head_any_work);
   assign read_cbg = walk_active ? walk_first : head_first;
@@ -245,11 +255,37 @@ module desc_rmw
       walk_remaining <= '0;
     end else if (walk_start && head_any_work) begin
       walk_remaining <= head_work & ~(8'd1 << head_first);
+    end else if (walk_cut) begin
+      walk_remaining <= '0;
     end else if (walk_issue) begin
       walk_remaining <= walk_remaining & ~(8'd1 << walk_first);
     end
   end
 
+  // CBGs left unread, reported to the slot in a cycle without a close report
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      skip_valid <= 1'b0;
+    end else if (walk_cut) begin
+      skip_valid <= 1'b1;
+    end else if (skip_ready) begin
+      skip_valid <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (walk_cut) begin
+      skip_slot <= walk_slot;
+      skip_work <= walk_remaining;
+    end
+  end
+
+  // A dropped flush wrote back a descriptor that the soft buffer does not
+  // match, and a CBG of new data not read keeps one of older data, so the
+  // transport block is forgotten and its next grant flushes.
+  assign walk_forget = walk_late && ((walk_active && walk_new_data) || (dec_full && (walk_new_data || !dec_combine)));
+  assign walk_forget_pt = walk_pt;
+
   // a grant without work starts beside a pending decision and must leave the walker alone
   always_ff @(posedge clk) begin
     if (walk_start && head_any_work) begin
@@ -258,6 +294,7 @@ module desc_rmw
       walk_ndi <= head.ndi;
       walk_rv <= head.rv;
       walk_flush_all <= head.cbgfi || !head_same_data;
+      walk_new_data <= !head_same_data;
       walk_cb_count_m1 <= head.cb_count_m1;
       walk_footprint <= head.footprint;
     end
@@ -438,8 +475,11 @@ module desc_rmw
     if (tok_valid) begin
       slot_hold[tok_slot] = 1'b1;
     end
+    if (skip_valid) begin
+      slot_hold[skip_slot] = 1'b1;
+    end
   end
 
-  assign busy = walk_active || read_last || dec_full || open_valid || wr_pending;
+  assign busy = walk_active || read_last || dec_full || open_valid || wr_pending || skip_valid;
 
 endmodule
diff --git a/rtl/fb_build.sv b/rtl/fb_build.sv
index 0cf1baa..1f5829b 100644
--- a/rtl/fb_build.sv
+++ b/rtl/fb_build.sv
@@ -8,7 +8,6 @@ module fb_build
   input  logic                       start,
   input  logic [3:0]                 start_slot,
   input  logic [7:0]                 start_work,
-  input  logic [7:0]                 start_timeout,
   output logic [NUM_SLOTS-1:0]       slot_used,
   output logic [4:0]                 used_count,
 
@@ -18,6 +17,22 @@ module fb_build
   input  logic [2:0]                 rep_cbg,
   input  logic                       rep_timeout,
 
+  // CBGs left unread by a walk cut at its cut-off
+  input  logic                       skip_valid,
+  output logic                       skip_ready,
+  input  logic [3:0]                 skip_slot,
+  input  logic [7:0]                 skip_work,
+  output logic [2:0]                 skip_closed,
+
+  // late grants out of grant_q
+  input  logic                       late_take,
+  input  part_grant_t                late_grant,
+  input  logic                       late_behind,
+  output logic                       late_room,
+  output logic [31:0]                late_tb,
+  output logic                       late_forget,
+  output logic [4:0]                 late_forget_pt,
+
   // merged results
   input  logic [NUM_DEC-1:0]         iter_valid,
   input  logic [NUM_DEC-1:0][3:0]    iter_slot,
@@ -39,6 +54,8 @@ module fb_build
   input  logic [2:0]                 fb_rd_cbg_count_m1,
   input  logic [15:0]                fb_rd_deadline,
   input  logic [255:0]               all_passed,
+  input  logic [31:0]                seen,
+  input  logic [31:0]                last_ndi,
 
   // feedback port
   output logic                       fb_valid,
@@ -57,22 +74,37 @@ module fb_build
   logic [NUM_SLOTS-1:0][6:0]  slot_tokens;
 
   // slots in the order in which their last CBG closed; a grant without work
-  // and a close can complete in the same cycle
+  // and a close or skip can complete in the same cycle
   logic [NUM_SLOTS-1:0][3:0] order;
   logic [3:0]                order_head;
   logic [3:0]                order_tail;
   logic [4:0]                order_count;
   logic                      done_close;
+  logic                      done_skip;
   logic                      done_start;
   logic [3:0]                pick;
   logic [1:0]                credit;
   logic                      send;
+  logic                      slot_send;
+  logic                      late_send;
+  logic [3:0]                skip_count;
+
+  always_comb begin
+    skip_count = 4'd0;
+    for (int i = 0; i < 8; i++) begin
+      skip_count = skip_count + {3'd0, skip_work[i]};
+    end
+  end
+
+  // a skip waits for a cycle without a close report, which comes at most every other cycle
+  assign skip_ready = !rep_valid;
+  assign skip_closed = (skip_valid && skip_ready) ? skip_count[2:0] : 3'd0;
 
   assign done_close = rep_valid && slot_pending[rep_slot] == 4'd1;
+  assign done_skip = skip_valid && skip_ready && slot_pending[skip_slot] == skip_count;
   assign done_start = start && start_work == 8'd0;
 
   assign pick = order[order_head];
-  assign send = order_count != 5'd0 && credit != 2'd0;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -80,9 +112,9 @@ module fb_build
       order_tail <= 4'd0;
       order_count <= 5'd0;
     end else begin
-      order_head <= order_head + {3'd0, send};
-      order_tail <= order_tail + {3'd0, done_close} + {3'd0, done_start};
-      order_count <= order_count + {4'd0, done_close} + {4'd0, done_start} - {4'd0, send};
+      order_head <= order_head + {3'd0, slot_send};
+      order_tail <= order_tail + {3'd0, done_close || done_skip} + {3'd0, done_start};
+      order_count <= order_count + {4'd0, done_close || done_skip} + {4'd0, done_start} - {4'd0, slot_send};
     end
   end
 
@@ -90,8 +122,11 @@ module fb_build
     if (done_close) begin
       order[order_tail] <= rep_slot;
     end
+    if (done_skip) begin
+      order[order_tail] <= skip_slot;
+    end
     if (done_start) begin
-      order[order_tail + {3'd0, done_close}] <= start_slot;
+      order[order_tail + {3'd0, done_close || done_skip}] <= start_slot;
     end
   end
 
@@ -104,19 +139,142 @@ module fb_build
     end
   end
 
+  // late stage: a late grant is judged against its transport block's flop
+  // state in the cycle after it leaves grant_q
+  logic        stage_valid;
+  /* verilator lint_off UNUSEDSIGNAL */
+  part_grant_t stage_grant;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic        stage_behind;
+  logic [4:0]  stage_pt;
+  logic [7:0]  stage_mask;
+  logic        stage_same_data;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stage_valid <= 1'b0;
+    end else begin
+      stage_valid <= late_take;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (late_take) begin
+      stage_grant <= late_grant;
+      stage_behind <= late_behind;
+    end
+  end
+
+  assign stage_pt = {stage_grant.process, stage_grant.tb};
+
+  always_comb begin
+    for (int i = 0; i < 8; i++) begin
+      stage_mask[i] = 3'(i) <= stage_grant.cbg_count_m1;
+    end
+  end
+
+  // a late grant ahead of an older grant of its transport block is taken as new data
+  assign stage_same_data = seen[stage_pt] && (last_ndi[stage_pt] == stage_grant.ndi) && !stage_behind;
+  assign late_forget = stage_valid && !stage_same_data;
+  assign late_forget_pt = stage_pt;
+
+  // Late-word store, four words; room is kept for the grant in the stage.
+  // The CBGs with work are found when the word is sent, from the same pass
+  // bits as a slot's word, and no grant of the transport block starts
+  // while its late word waits, so those bits still belong to its data.
+  logic [3:0][4:0]  late_pt;
+  logic [3:0]       late_ndi;
+  logic [3:0][7:0]  late_sent;
+  logic [3:0]       late_cbgfi;
+  logic [3:0]       late_same;
+  logic [3:0][2:0]  late_count_m1;
+  logic [3:0][15:0] late_deadline;
+  logic [1:0]       late_head;
+  logic [1:0]       late_tail;
+  logic [2:0]       late_count;
+
+  assign late_room = (late_count + {2'd0, stage_valid}) < 3'd4;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      late_head <= 2'd0;
+      late_tail <= 2'd0;
+      late_count <= 3'd0;
+    end else begin
+      late_head <= late_head + {1'b0, late_send};
+      late_tail <= late_tail + {1'b0, stage_valid};
+      late_count <= late_count + {2'd0, stage_valid} - {2'd0, late_send};
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (stage_valid) begin
+      late_pt[late_tail] <= stage_pt;
+      late_ndi[late_tail] <= stage_grant.ndi;
+      late_sent[late_tail] <= stage_grant.cbgti & stage_mask;
+      late_cbgfi[late_tail] <= stage_grant.cbgfi;
+      late_same[late_tail] <= stage_same_data;
+      late_count_m1[late_tail] <= stage_grant.cbg_count_m1;
+      late_deadline[late_tail] <= stage_grant.deadline;
+    end
+  end
+
+  // transport blocks with a late grant in the stage or the store
+  always_comb begin
+    late_tb = '0;
+    if (stage_valid) begin
+      late_tb[stage_pt] = 1'b1;
+    end
+    for (int i = 0; i < 4; i++) begin
+      if (2'(i) - late_head < late_count[1:0] || late_count[2]) begin
+        late_tb[late_pt[i]] = 1'b1;
+      end
+    end
+  end
+
+  // Slot words and late words take turns while both wait, so that each
+  // waits for a bounded number of the other.
+  logic late_turn;
+  logic slot_ready;
+  logic late_ready;
+  logic pick_late;
+
+  assign slot_ready = order_count != 5'd0;
+  assign late_ready = late_count != 3'd0;
+  assign pick_late = late_ready && (!slot_ready || late_turn);
+  assign send = (slot_ready || late_ready) && credit != 2'd0;
+  assign slot_send = send && !pick_late;
+  assign late_send = send && pick_late;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      late_turn <= 1'b0;
+    end else if (send) begin
+      late_turn <= !pick_late;
+    end
+  end
+
   // feedback word
   logic [4:0] pick_pt;
+  logic [7:0] pick_passed;
+  logic [2:0] word_count_m1;
   logic [7:0] count_mask;
+  logic [7:0] late_work;
 
   assign fb_rd_slot = pick;
-  assign pick_pt = slot_pt[pick];
+  assign pick_pt = pick_late ? late_pt[late_head] : slot_pt[pick];
+  assign pick_passed = all_passed[pick_pt*8 +: 8];
+  assign word_count_m1 = pick_late ? late_count_m1[late_head] : fb_rd_cbg_count_m1;
 
   always_comb begin
     for (int i = 0; i < 8; i++) begin
-      count_mask[i] = 3'(i) <= fb_rd_cbg_count_m1;
+      count_mask[i] = 3'(i) <= word_count_m1;
     end
   end
 
+  assign late_work = (late_same[late_head] && !late_cbgfi[late_head]) ? late_sent[late_head] & ~pick_passed
+                                                                      : late_sent[late_head];
+
   always_ff @(posedge clk) begin
     if (rst) begin
       fb_valid <= 1'b0;
@@ -129,14 +287,22 @@ module fb_build
     if (send) begin
       fb_data.process <= pick_pt[4:1];
       fb_data.tb <= pick_pt[0];
-      fb_data.ndi <= fb_rd_ndi;
-      // A late grant leaves the pass bits alone, so a passed CBG that cbgfi
-      // gave work is masked here. A CBG closed at its cut-off has none set.
-      fb_data.ack <= all_passed[pick_pt*8 +: 8] & count_mask & ~slot_timeout[pick];
-      fb_data.timeout <= slot_timeout[pick];
-      fb_data.cbg_count_m1 <= fb_rd_cbg_count_m1;
-      fb_data.deadline <= fb_rd_deadline;
-      fb_data.max_iter <= slot_max_iter[pick];
+      fb_data.cbg_count_m1 <= word_count_m1;
+      if (pick_late) begin
+        fb_data.ndi <= late_ndi[late_head];
+        fb_data.ack <= late_same[late_head] ? pick_passed & count_mask & ~late_work : 8'd0;
+        fb_data.timeout <= late_work;
+        fb_data.deadline <= late_deadline[late_head];
+        fb_data.max_iter <= 5'd0;
+      end else begin
+        fb_data.ndi <= fb_rd_ndi;
+        // A passed CBG that cbgfi gave work is masked here. A CBG closed at
+        // its cut-off has no pass bit set.
+        fb_data.ack <= pick_passed & count_mask & ~slot_timeout[pick];
+        fb_data.timeout <= slot_timeout[pick];
+        fb_data.deadline <= fb_rd_deadline;
+        fb_data.max_iter <= slot_max_iter[pick];
+      end
     end
   end
 
@@ -150,7 +316,7 @@ module fb_build
         if (slot_used[s] && slot_sent[s] && slot_tokens[s] == 7'd0 && !slot_hold[s]) begin
           slot_used[s] <= 1'b0;
         end
-        if (send && pick == 4'(s)) begin
+        if (slot_send && pick == 4'(s)) begin
           slot_sent[s] <= 1'b1;
         end
         if (start && start_slot == 4'(s)) begin
@@ -177,10 +343,13 @@ module fb_build
     for (int s = 0; s < NUM_SLOTS; s++) begin
       if (!slot_used[s]) begin
         slot_pending[s] <= start_pending;
-        slot_timeout[s] <= start_timeout;
+        slot_timeout[s] <= 8'd0;
       end else if (rep_valid && rep_slot == 4'(s)) begin
         slot_pending[s] <= slot_pending[s] - 4'd1;
         slot_timeout[s][rep_cbg] <= rep_timeout;
+      end else if (skip_valid && skip_ready && skip_slot == 4'(s)) begin
+        slot_pending[s] <= slot_pending[s] - skip_count;
+        slot_timeout[s] <= slot_timeout[s] | skip_work;
       end
     end
   end
@@ -244,6 +413,6 @@ module fb_build
     end
   end
 
-  assign empty = !(|slot_used);
+  assign empty = !(|slot_used) && late_count == 3'd0 && !stage_valid;
 
 endmodule
diff --git a/rtl/grant_q.sv b/rtl/grant_q.sv
index f0c6f5b..cff2fa3 100644
--- a/rtl/grant_q.sv
+++ b/rtl/grant_q.sv
@@ -3,6 +3,9 @@ module grant_q
 (
   input  logic        clk,
   input  logic        rst,
+  input  logic        run,
+  input  logic [15:0] now,
+  input  logic [15:0] cutoff_lead,
 
   input  logic        grant_valid,
   input  part_grant_t grant_data,
@@ -12,8 +15,15 @@ module grant_q
   output logic        queue_valid,
   output part_grant_t queue_grant,
   output part_grant_t in_grant,
+  output logic        head_late,
   input  logic        pop,
 
+  // oldest late grant, wherever it stands
+  input  logic        late_room,
+  output logic        late_take,
+  output part_grant_t late_grant,
+  output logic        late_behind,
+
   output logic        leave,
   output logic        empty
 );
@@ -27,7 +37,7 @@ module grant_q
 
   part_grant_t [DEPTH-1:0] entry;
   logic [1:0]  count;
-  logic [1:0]  count_after_pop;
+  logic [1:0]  count_after_take;
   logic        push;
 
   // entry 0 is the head; the entries shift on a pop so that the head needs no read mux
@@ -37,9 +47,76 @@ module grant_q
   assign head = queue_valid ? queue_grant : in_grant;
   assign empty = (count == 2'd0) && !in_valid;
 
-  assign count_after_pop = (pop && count != 2'd0) ? count - 2'd1 : count;
-  assign push = in_valid && !(pop && count == 2'd0) && count_after_pop != 2'(DEPTH);
-  assign in_taken = push || (pop && count == 2'd0);
+  // positions in age order: the entries, then the input register
+  part_grant_t [3:0] position;
+  logic [3:0]        position_valid;
+
+  always_comb begin
+    for (int i = 0; i < DEPTH; i++) begin
+      position[i] = entry[i];
+      position_valid[i] = count > 2'(i);
+    end
+    position[3] = in_grant;
+    position_valid[3] = in_valid;
+  end
+
+  // cut-off reached, kept one cycle with each grant as it moves
+  logic [3:0] reach;
+  logic [3:0] mark;
+  logic [3:0] late;
+
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      reach[i] = run && position_valid[i] && reached(now, position[i].deadline - cutoff_lead);
+    end
+  end
+
+  assign late = mark & position_valid;
+  assign head_late = queue_valid ? late[0] : late[3];
+
+  // oldest late grant, and whether an older grant of its transport block stands ahead of it
+  logic [1:0] late_index;
+  logic       late_any;
+  logic [3:0] same_ahead;
+
+  always_comb begin
+    late_any = 1'b0;
+    late_index = 2'd0;
+    for (int i = 3; i >= 0; i--) begin
+      if (late[i]) begin
+        late_any = 1'b1;
+        late_index = 2'(i);
+      end
+    end
+  end
+
+  always_comb begin
+    for (int i = 0; i < 4; i++) begin
+      same_ahead[i] = 1'b0;
+      for (int j = 0; j < i; j++) begin
+        if (position_valid[j] && position[j].process == position[i].process && position[j].tb == position[i].tb) begin
+          same_ahead[i] = 1'b1;
+        end
+      end
+    end
+  end
+
+  assign late_take = late_any && late_room;
+  assign late_grant = position[late_index];
+  assign late_behind = same_ahead[late_index];
+
+  // One grant leaves a cycle: a late one, or else the head when it starts.
+  logic       take;
+  logic [1:0] take_index;
+  logic       take_entry;
+
+  assign take = late_take || pop;
+  assign take_index = late_take ? late_index : (queue_valid ? 2'd0 : 2'd3);
+  assign take_entry = take && take_index != 2'd3;
+  assign in_taken = take && take_index == 2'd3;
+
+  assign count_after_take = take_entry ? count - 2'd1 : count;
+  assign push = in_valid && !in_taken && count_after_take != 2'(DEPTH);
 
   // input register
   always_ff @(posedge clk) begin
@@ -47,7 +124,7 @@ module grant_q
       in_valid <= 1'b0;
     end else if (grant_valid) begin
       in_valid <= 1'b1;
-    end else if (in_taken) begin
+    end else if (in_taken || push) begin
       in_valid <= 1'b0;
     end
   end
@@ -63,29 +140,60 @@ module grant_q
     if (rst) begin
       count <= 2'd0;
     end else begin
-      count <= count_after_pop + {1'b0, push};
+      count <= count_after_take + {1'b0, push};
+    end
+  end
+
+  logic [DEPTH-1:0] shift;
+
+  always_comb begin
+    for (int i = 0; i < DEPTH; i++) begin
+      shift[i] = take_entry && take_index <= 2'(i);
     end
   end
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < DEPTH - 1; i++) begin
-      if (push && count_after_pop == 2'(i)) begin
+      if (push && count_after_take == 2'(i)) begin
         entry[i] <= in_grant;
-      end else if (pop && count != 2'd0) begin
+      end else if (shift[i]) begin
         entry[i] <= entry[i+1];
       end
     end
-    if (push && count_after_pop == 2'(DEPTH - 1)) begin
+    if (push && count_after_take == 2'(DEPTH - 1)) begin
       entry[DEPTH-1] <= in_grant;
     end
   end
 
+  // marks move with their grants
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mark <= '0;
+    end else begin
+      for (int i = 0; i < DEPTH - 1; i++) begin
+        if (push && count_after_take == 2'(i)) begin
+          mark[i] <= reach[3];
+        end else if (shift[i]) begin
+          mark[i] <= reach[i+1];
+        end else begin
+          mark[i] <= reach[i];
+        end
+      end
+      if (push && count_after_take == 2'(DEPTH - 1)) begin
+        mark[DEPTH-1] <= reach[3];
+      end else begin
+        mark[DEPTH-1] <= reach[DEPTH-1] && !shift[DEPTH-1];
+      end
+      mark[3] <= reach[3] && !grant_valid && !in_taken && !push;
+    end
+  end
+
   // credit back to the top, one pulse per grant that leaves
   always_ff @(posedge clk) begin
     if (rst) begin
       leave <= 1'b0;
     end else begin
-      leave <= pop;
+      leave <= take;
     end
   end
 
diff --git a/rtl/harq_part.sv b/rtl/harq_part.sv
index 0db49e5..276b903 100644
--- a/rtl/harq_part.sv
+++ b/rtl/harq_part.sv
@@ -156,6 +156,8 @@ module harq_part
   logic [2:0]  stale_count;
   logic        expired_drop;
   logic        start;
+  logic        late_take;
+  logic [2:0]  skip_closed;
   logic        rep_valid;
   logic        rep_timeout;
 
@@ -177,8 +179,8 @@ module harq_part
     .open_cbgs   (open_cbgs),
     .stale_add   (stale_count),
     .expired_add (expired_drop),
-    .timeout_add (rep_valid && rep_timeout),
-    .grant_add   (start)
+    .timeout_add ({2'd0, rep_valid && rep_timeout} + skip_closed),
+    .grant_add   (start || late_take)
   );
 
   // grant queue
@@ -187,11 +189,18 @@ module harq_part
   logic        queue_valid;
   part_grant_t queue_grant;
   part_grant_t in_grant;
+  logic        head_late;
+  logic        late_room;
+  part_grant_t late_grant;
+  logic        late_behind;
   logic        grant_q_empty;
 
   grant_q u_grant_q (
     .clk         (clk),
     .rst         (rst_q),
+    .run         (init_done && !bist_sel),
+    .now         (now_q),
+    .cutoff_lead (cutoff_lead),
     .grant_valid (grant_valid),
     .grant_data  (grant_data),
     .head_valid  (head_valid),
@@ -199,7 +208,12 @@ module harq_part
     .queue_valid (queue_valid),
     .queue_grant (queue_grant),
     .in_grant    (in_grant),
+    .head_late   (head_late),
     .pop         (start),
+    .late_room   (late_room),
+    .late_take   (late_take),
+    .late_grant  (late_grant),
+    .late_behind (late_behind),
     .leave       (grant_ready),
     .empty       (grant_q_empty)
   );
@@ -253,8 +267,15 @@ module harq_part
   // descriptor read-modify-write
   logic [7:0]   start_work;
   logic         start_new_data;
-  logic         start_late;
-  logic [7:0]   start_timeout;
+  logic [31:0]  late_tb;
+  logic         late_forget;
+  logic [4:0]   late_forget_pt;
+  logic         skip_valid;
+  logic         skip_ready;
+  logic [3:0]   skip_slot;
+  logic [7:0]   skip_work;
+  logic         walk_forget;
+  logic [4:0]   walk_forget_pt;
   logic [NUM_SLOTS-1:0] slot_used;
   logic         room_one;
   logic         room_two;
@@ -298,20 +319,19 @@ module harq_part
     .clk              (clk),
     .rst              (rst_q),
     .run              (init_done && !bist_sel),
-    .now              (now_q),
-    .cutoff_lead      (cutoff_lead),
     .head_valid       (head_valid),
     .head             (head),
     .queue_valid      (queue_valid),
     .queue_grant      (queue_grant),
     .in_grant         (in_grant),
+    .head_late        (head_late),
+    .late_take        (late_take),
+    .late_tb          (late_tb),
     .start            (start),
     .start_slot       (start_slot),
     .slot_free        (slot_free),
     .start_work       (start_work),
     .start_new_data   (start_new_data),
-    .start_late       (start_late),
-    .start_timeout    (start_timeout),
     .slot_used        (slot_used),
     .slot_pt          (slot_pt),
     .slot_reached     (slot_reached),
@@ -352,6 +372,12 @@ module harq_part
     .tok_valid        (tok_valid),
     .tok_slot         (tok.slot),
     .slot_hold        (slot_hold),
+    .skip_valid       (skip_valid),
+    .skip_ready       (skip_ready),
+    .skip_slot        (skip_slot),
+    .skip_work        (skip_work),
+    .walk_forget      (walk_forget),
+    .walk_forget_pt   (walk_forget_pt),
     .busy             (desc_busy)
   );
 
@@ -383,6 +409,18 @@ module harq_part
   logic [NUM_DEC-1:0]      iter_valid;
   logic [NUM_DEC-1:0][3:0] iter_slot;
   logic [NUM_DEC-1:0][4:0] iter_value;
+  logic [31:0] forget;
+
+  // transport blocks forgotten by a late grant or a walk cut at its cut-off
+  always_comb begin
+    forget = '0;
+    if (late_forget) begin
+      forget[late_forget_pt] = 1'b1;
+    end
+    if (walk_forget) begin
+      forget[walk_forget_pt] = 1'b1;
+    end
+  end
 
   cbg_track u_cbg_track (
     .clk              (clk),
@@ -408,7 +446,7 @@ module harq_part
     .tb_pt            ({head.process, head.tb}),
     .tb_ndi           (head.ndi),
     .tb_clear         (start_new_data),
-    .tb_forget        (start_late && start_new_data),
+    .forget           (forget),
     .all_passed       (all_passed),
     .held             (held),
     .seen             (seen),
@@ -565,13 +603,24 @@ module harq_part
     .start              (start),
     .start_slot         (start_slot),
     .start_work         (start_work),
-    .start_timeout      (start_timeout),
     .slot_used          (slot_used),
     .used_count         (slots_used),
     .rep_valid          (rep_valid),
     .rep_slot           (rep_slot),
     .rep_cbg            (rep_cbg),
     .rep_timeout        (rep_timeout),
+    .skip_valid         (skip_valid),
+    .skip_ready         (skip_ready),
+    .skip_slot          (skip_slot),
+    .skip_work          (skip_work),
+    .skip_closed        (skip_closed),
+    .late_take          (late_take),
+    .late_grant         (late_grant),
+    .late_behind        (late_behind),
+    .late_room          (late_room),
+    .late_tb            (late_tb),
+    .late_forget        (late_forget),
+    .late_forget_pt     (late_forget_pt),
     .iter_valid         (iter_valid),
     .iter_slot          (iter_slot),
     .iter_value         (iter_value),
@@ -588,6 +637,8 @@ module harq_part
     .fb_rd_cbg_count_m1 (fb_rd_cbg_count_m1),
     .fb_rd_deadline     (fb_rd_deadline),
     .all_passed         (all_passed),
+    .seen               (seen),
+    .last_ndi           (last_ndi),
     .fb_valid           (fb_valid),
     .fb_data            (fb_data),
     .fb_ready           (fb_ready_q),
diff --git a/rtl/part_regs.sv b/rtl/part_regs.sv
index f5f8fc8..225b901 100644
--- a/rtl/part_regs.sv
+++ b/rtl/part_regs.sv
@@ -23,7 +23,7 @@ module part_regs (
 
   input  logic [2:0]  stale_add,
   input  logic        expired_add,
-  input  logic        timeout_add,
+  input  logic [2:0]  timeout_add,
   input  logic        grant_add
 );
 
@@ -81,7 +81,7 @@ module part_regs (
     end else begin
       stale_results <= count_up(stale_results, write && word == ADDR_STALE_RESULTS, stale_add);
       expired <= count_up(expired, write && word == ADDR_EXPIRED, {2'd0, expired_add});
-      timeouts <= count_up(timeouts, write && word == ADDR_TIMEOUTS, {2'd0, timeout_add});
+      timeouts <= count_up(timeouts, write && word == ADDR_TIMEOUTS, timeout_add);
       grants <= count_up(grants, write && word == ADDR_GRANTS, {2'd0, grant_add});
     end
   end
