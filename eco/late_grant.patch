--- a/rtl/cbg_track.sv
+++ b/rtl/cbg_track.sv
@@ -34,6 +34,7 @@
   input  logic [4:0]                 tb_pt,
   input  logic                       tb_ndi,
   input  logic                       tb_clear,
+  input  logic                       tb_forget,
 
   output logic [255:0]               all_passed,
   output logic [255:0]               held,
@@ -332,7 +333,7 @@
       last_ndi <= '0;
     end else begin
       if (tb_valid) begin
-        seen[tb_pt] <= 1'b1;
+        seen[tb_pt] <= !tb_forget;
         last_ndi[tb_pt] <= tb_ndi;
         if (tb_clear) begin
           all_passed[tb_pt*8 +: 8] <= 8'd0;
--- a/rtl/desc_rmw.sv
+++ b/rtl/desc_rmw.sv
@@ -4,6 +4,8 @@
   input  logic                       clk,
   input  logic                       rst,
   input  logic                       run,
+  input  logic [15:0]                now,
+  input  logic [15:0]                cutoff_lead,
 
   // grant queue head, which is the queue's first entry or else the input
   // register; the job and feedback fields of the grant are kept in grant_tab
@@ -19,10 +21,13 @@
   output logic                       slot_free,
   output logic [7:0]                 start_work,
   output logic                       start_new_data,
+  output logic                       start_late,
+  output logic [7:0]                 start_timeout,
 
   // slot and table state
   input  logic [NUM_SLOTS-1:0]       slot_used,
   input  logic [NUM_SLOTS-1:0][4:0]  slot_pt,
+  input  logic [NUM_SLOTS-1:0]       slot_reached,
   input  logic                       room_one,
   input  logic                       room_two,
   input  logic [255:0]               all_passed,
@@ -195,26 +200,50 @@
   logic room_ok;
   logic walk_issue;
 
-  assign dec_fire = dec_full && (dec_ready || !dec_any);
+  // a decision of a grant past its cut-off is not expanded: its CBG, opened
+  // beside it, closes at once, and the walk goes on
+  logic walk_late;
+
+  assign walk_late = slot_reached[walk_slot];
+  assign dec_fire = dec_full && (dec_ready || !dec_any || walk_late);
   assign read_ok = run && !read_last && (!dec_full || dec_fire);
   assign room_ok = open_valid ? room_two : room_one;
   assign walk_issue = walk_active && read_ok && room_ok;
 
-  assign start = run && head_valid && slot_free_any && !head_tb_busy && !walk_active
-                 && (!head_any_work || (read_ok && room_ok));
+  // A grant whose cut-off passed before its walk could start is not walked.
+  // It starts beside a busy walker and its feedback word leaves at once, so
+  // that a walk blocked behind the expander cannot hold it past its deadline.
+  logic head_late;
+  logic walk_start;
+  logic late_start;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      head_late <= 1'b0;
+    end else begin
+      head_late <= run && head_valid && !start && reached(now, head.deadline - cutoff_lead);
+    end
+  end
+
+  assign walk_start = run && head_valid && !head_late && slot_free_any && !head_tb_busy && !walk_active
+                      && (!head_any_work || (read_ok && room_ok));
+  assign late_start = run && head_valid && head_late && slot_free_any && !head_tb_busy;
+  assign start = walk_start || late_start;
   assign start_slot = slot_free_first;
   assign slot_free = slot_free_any;
-  assign start_work = head_work;
+  assign start_work = head_late ? 8'd0 : head_work;
   assign start_new_data = !head_same_data;
+  assign start_late = head_late;
+  assign start_timeout = head_late ? head_work : 8'd0;
 
-  assign rd_issue = walk_issue || (start && head_any_work);
+  assign rd_issue = walk_issue || (walk_start && head_any_work);
   assign read_cbg = walk_active ? walk_first : head_first;
   assign rd_addr = walk_active ? {walk_pt, walk_first} : {head_pt, head_first};
 
   always_ff @(posedge clk) begin
     if (rst) begin
       walk_remaining <= '0;
-    end else if (start && head_any_work) begin
+    end else if (walk_start && head_any_work) begin
       walk_remaining <= head_work & ~(8'd1 << head_first);
     end else if (walk_issue) begin
       walk_remaining <= walk_remaining & ~(8'd1 << walk_first);
@@ -223,7 +252,7 @@
 
   // a grant without work starts beside a pending decision and must leave the walker alone
   always_ff @(posedge clk) begin
-    if (start && head_any_work) begin
+    if (walk_start && head_any_work) begin
       walk_slot <= slot_free_first;
       walk_pt <= head_pt;
       walk_ndi <= head.ndi;
@@ -331,7 +360,7 @@
 
   // the walker cannot change while the decision register is full, so the
   // grant fields come from it
-  assign dec_valid = dec_full && dec_any;
+  assign dec_valid = dec_full && dec_any && !walk_late;
   assign dec_slot = walk_slot;
   assign dec_charge_full = walk_footprint;
   assign dec_cb_shift = cb_shift;
--- a/rtl/fb_build.sv
+++ b/rtl/fb_build.sv
@@ -8,6 +8,7 @@
   input  logic                       start,
   input  logic [3:0]                 start_slot,
   input  logic [7:0]                 start_work,
+  input  logic [7:0]                 start_timeout,
   output logic [NUM_SLOTS-1:0]       slot_used,
   output logic [4:0]                 used_count,
 
@@ -129,7 +130,9 @@
       fb_data.process <= pick_pt[4:1];
       fb_data.tb <= pick_pt[0];
       fb_data.ndi <= fb_rd_ndi;
-      fb_data.ack <= all_passed[pick_pt*8 +: 8] & count_mask;
+      // A late grant leaves the pass bits alone, so a passed CBG that cbgfi
+      // gave work is masked here. A CBG closed at its cut-off has none set.
+      fb_data.ack <= all_passed[pick_pt*8 +: 8] & count_mask & ~slot_timeout[pick];
       fb_data.timeout <= slot_timeout[pick];
       fb_data.cbg_count_m1 <= fb_rd_cbg_count_m1;
       fb_data.deadline <= fb_rd_deadline;
@@ -174,7 +177,7 @@
     for (int s = 0; s < NUM_SLOTS; s++) begin
       if (!slot_used[s]) begin
         slot_pending[s] <= start_pending;
-        slot_timeout[s] <= 8'd0;
+        slot_timeout[s] <= start_timeout;
       end else if (rep_valid && rep_slot == 4'(s)) begin
         slot_pending[s] <= slot_pending[s] - 4'd1;
         slot_timeout[s][rep_cbg] <= rep_timeout;
--- a/rtl/harq_part.sv
+++ b/rtl/harq_part.sv
@@ -253,6 +253,8 @@
   // descriptor read-modify-write
   logic [7:0]   start_work;
   logic         start_new_data;
+  logic         start_late;
+  logic [7:0]   start_timeout;
   logic [NUM_SLOTS-1:0] slot_used;
   logic         room_one;
   logic         room_two;
@@ -296,6 +298,8 @@
     .clk              (clk),
     .rst              (rst_q),
     .run              (init_done && !bist_sel),
+    .now              (now_q),
+    .cutoff_lead      (cutoff_lead),
     .head_valid       (head_valid),
     .head             (head),
     .queue_valid      (queue_valid),
@@ -306,8 +310,11 @@
     .slot_free        (slot_free),
     .start_work       (start_work),
     .start_new_data   (start_new_data),
+    .start_late       (start_late),
+    .start_timeout    (start_timeout),
     .slot_used        (slot_used),
     .slot_pt          (slot_pt),
+    .slot_reached     (slot_reached),
     .room_one         (room_one),
     .room_two         (room_two),
     .all_passed       (all_passed),
@@ -401,6 +408,7 @@
     .tb_pt            ({head.process, head.tb}),
     .tb_ndi           (head.ndi),
     .tb_clear         (start_new_data),
+    .tb_forget        (start_late && start_new_data),
     .all_passed       (all_passed),
     .held             (held),
     .seen             (seen),
@@ -557,6 +565,7 @@
     .start              (start),
     .start_slot         (start_slot),
     .start_work         (start_work),
+    .start_timeout      (start_timeout),
     .slot_used          (slot_used),
     .used_count         (slots_used),
     .rep_valid          (rep_valid),
--- a/model/README.rst
+++ b/model/README.rst
@@ -19,7 +19,11 @@
 accepts a timeout, a missing job or a result left out of a feedback word only
 once that count is close to the cut-off, within the slack that the checker
 states, and it treats a result that arrives shortly before a feedback word as
-possibly merged.
+possibly merged. The model counts no cycles, so its caller says whether a
+grant was late and which decisions of a walk waited past the cut-off
+(specification, Late grants). The replay starts every grant as walked, so
+it rejects the jobs of a grant that follows a late one of the same transport
+block.
 
 Message model
 -------------
--- a/model/harq_ref.py
+++ b/model/harq_ref.py
@@ -190,6 +190,8 @@
     skipped: int
     openings: dict
     not_sent_ack: int
+    late: bool = False
+    late_work: int = 0
 
     @property
     def jobs(self):
@@ -244,19 +246,29 @@
             return max(footprint - state.desc.footprint, 0)
         return footprint
 
-    def start(self, grant):
+    # The model has no cycle timing, so the caller says whether the grant stood
+    # at the head of the grant queue past its cut-off without starting.
+    def start(self, grant, late=False):
         self.grants = min(self.grants + 1, COUNTER_MAX)
         key = (grant.process, grant.tb)
         new_data = key not in self.tb_ndi or self.tb_ndi[key] != grant.ndi
-        self.tb_ndi[key] = grant.ndi
         cutoff = (grant.deadline - self.cutoff_lead) & TICK_MASK
         in_tb = (1 << (grant.cbg_count_m1 + 1)) - 1
 
         # new data transmits every CBG, so that no CBG keeps passes of older data
         transmitted = in_tb if new_data else grant.cbgti & in_tb
 
+        # a late grant of new data leaves the transport block not seen
+        if late and new_data:
+            self.tb_ndi.pop(key, None)
+            for cbg in range(NUM_CBGS):
+                self.cbg_state(grant.process, grant.tb, cbg).all_passed = False
+        elif not late:
+            self.tb_ndi[key] = grant.ndi
+
         skipped = 0
         not_sent_ack = 0
+        late_work = 0
         openings = {}
         for cbg in range(grant.cbg_count_m1 + 1):
             state = self.cbg_state(grant.process, grant.tb, cbg)
@@ -265,9 +277,12 @@
                     not_sent_ack |= 1 << cbg
             elif not new_data and not grant.cbgfi and state.all_passed:
                 skipped |= 1 << cbg
+            elif late:
+                late_work |= 1 << cbg
             else:
                 openings[cbg] = self.decide(grant, cbg, state, cutoff, new_data)
-        plan = GrantPlan(grant, cutoff, new_data, transmitted, skipped, openings, not_sent_ack)
+        plan = GrantPlan(grant, cutoff, new_data, transmitted, skipped, openings, not_sent_ack,
+                         late, late_work)
         for cbg, opening in openings.items():
             if not opening.work:
                 self.close(plan, cbg)
@@ -340,9 +355,15 @@
         for cbg in plan.openings:
             self.close(plan, cbg, timed_out=True)
 
+    # a decision that waits past its grant's cut-off makes no job, and its CBG,
+    # opened beside it, closes at once with its results missing
+    def drop(self, plan, cbg):
+        plan.openings[cbg].jobs = ()
+        self.close(plan, cbg, timed_out=True)
+
     def feedback(self, plan):
         ack = plan.skipped | plan.not_sent_ack
-        timeout = 0
+        timeout = plan.late_work
         max_iter = 0
         for cbg, opening in plan.openings.items():
             if not opening.closed:
--- a/tb/harq_tb.sv
+++ b/tb/harq_tb.sv
@@ -15,6 +15,17 @@
 
   localparam int J_PREDICTED = 1;
   localparam int J_DISPATCHED = 2;
+  localparam int J_SETTLED = 3;
+
+  // how a test expects a grant to start
+  localparam int L_AUTO = 0;
+  localparam int L_WALKED = 1;
+  localparam int L_LATE = 2;
+
+  // The bench takes a grant to start in its partition, and its first decision
+  // to be made, within this many cycles of the bench's own start, and each
+  // later decision once the expander has made the tokens ahead of it.
+  localparam int START_MARGIN = 64;
 
   // clocks and resets
   real clk_half = 0.625;
@@ -218,6 +229,7 @@
   // transport block state, index {carrier, process, tb}
   bit tb_seen [256];
   bit tb_ndi [256];
+  bit tb_unknown [256];
   int tb_queue [256][$];
 
   // grant records
@@ -238,7 +250,14 @@
   logic [31:0] grant_carried [MAX_GRANTS][8];
   logic [4:0] grant_max_iter [MAX_GRANTS];
   logic [63:0] grant_feedback [MAX_GRANTS];
+  logic [63:0] grant_feedback_seen [MAX_GRANTS];
   int grant_jobs [MAX_GRANTS];
+  int grant_sent [MAX_GRANTS];
+  int grant_expect [MAX_GRANTS];
+  logic [7:0] grant_drop [MAX_GRANTS];
+  bit grant_late [MAX_GRANTS];
+  bit grant_late_maybe [MAX_GRANTS];
+  int carrier_open [8];
   int grant_count = 0;
   int grants_open = 0;
   int active_list [$];
@@ -247,12 +266,15 @@
   logic [95:0] pool_word [int];
   int pool_grant [int];
   int pool_state [int];
+  bit pool_maybe [int];
+  int settled_made = 0;
   int jobs_predicted = 0;
   int jobs_dispatched = 0;
 
   // expected counters
   int expect_grants [8];
   int expect_timeouts [8];
+  int expect_timeouts_maybe [8];
   int expect_stale_min [8];
   int expect_stale_max [8];
   int expect_discard_min = 0;
@@ -342,6 +364,7 @@
     for (int t = 0; t < 256; t++) begin
       tb_seen[t] = 1'b0;
       tb_ndi[t] = 1'b0;
+      tb_unknown[t] = 1'b0;
     end
   endfunction
 
@@ -355,6 +378,8 @@
       cfg_cutoff_lead[c] = '0;
       expect_grants[c] = 0;
       expect_timeouts[c] = 0;
+      expect_timeouts_maybe[c] = 0;
+      carrier_open[c] = 0;
       expect_stale_min[c] = 0;
       expect_stale_max[c] = 0;
     end
@@ -370,6 +395,8 @@
     pool_word.delete();
     pool_grant.delete();
     pool_state.delete();
+    pool_maybe.delete();
+    settled_made = 0;
     jobs_predicted = 0;
     jobs_dispatched = 0;
     expect_discard_min = 0;
@@ -408,7 +435,13 @@
     grant_timeout[gid] = '0;
     grant_max_iter[gid] = '0;
     grant_feedback[gid] = '0;
+    grant_feedback_seen[gid] = '0;
     grant_jobs[gid] = 0;
+    grant_sent[gid] = 0;
+    grant_expect[gid] = L_AUTO;
+    grant_drop[gid] = '0;
+    grant_late[gid] = 1'b0;
+    grant_late_maybe[gid] = 1'b0;
     for (int i = 0; i < 8; i++) begin
       grant_outstanding[gid][i] = '0;
       grant_passed[gid][i] = '0;
@@ -432,12 +465,27 @@
     logic [31:0] old_pass;
     logic [10:0] sb_index;
     job_t j;
+    bit reached;
+    bit dropped;
+    bit maybe;
+    int backlog;
 
     g = grant_word[gid];
     t = tb_index(g.carrier, g.process, g.tb);
     grant_cutoff[gid] = g.deadline - cfg_cutoff_lead[g.carrier];
     seen_same = tb_seen[t] && (tb_ndi[t] == g.ndi);
     grant_state[gid] = G_ACTIVE;
+    if (tb_unknown[t])
+      fail($sformatf("bench: grant %s follows a grant of its transport block that may have been late",
+                     grant_text(g)));
+
+    // A grant can be late only if it waits at the head of its grant queue. On
+    // a carrier with no other grant in flight it starts in its first cycle there.
+    reached = surely_reached(grant_cutoff[gid], cycle);
+    grant_late[gid] = (grant_expect[gid] == L_LATE);
+    grant_late_maybe[gid] = (grant_expect[gid] == L_AUTO) && carrier_open[g.carrier] > 1 &&
+                            maybe_reached(grant_cutoff[gid], cycle + START_MARGIN);
+    backlog = carrier_backlog(g.carrier);
 
     // new data clears every all-passed bit of the transport block
     if (!seen_same)
@@ -450,6 +498,14 @@
       index = cbg_index(g.carrier, g.process, g.tb, 3'(i));
       if (seen_same && !g.cbgfi && cbg_all_passed[index])
         continue;
+      grant_work[gid][i] = 1'b1;
+      if (grant_late[gid])
+        continue;
+
+      // a decision made at or after the cut-off makes no job
+      dropped = reached || grant_drop[gid][i];
+      maybe = !dropped && (grant_late_maybe[gid] || (grant_expect[gid] == L_AUTO &&
+              maybe_reached(grant_cutoff[gid], cycle + START_MARGIN + backlog + grant_jobs[gid])));
 
       flush = !seen_same || !desc_valid[index] || (desc_ndi[index] != g.ndi) || g.cbgfi ||
               (desc_cb_count_m1[index] != g.cb_count_m1);
@@ -463,7 +519,6 @@
         base = desc_base[index];
       gen = desc_gen[index] + 2'd1;
 
-      grant_work[gid][i] = 1'b1;
       grant_carried[gid][i] = flush ? 32'd0 : (old_pass & cb_mask(g.cb_count_m1));
       for (int cb = 0; cb <= int'(g.cb_count_m1); cb++) begin
         if (!flush && old_pass[cb])
@@ -488,15 +543,18 @@
         j.zc = g.zc;
         j.max_iter = g.max_iter;
         j.filler = g.filler;
+        grant_outstanding[gid][i][cb] = 1'b1;
+        if (dropped)
+          continue;
         key = job_key(j);
         if (pool_state.exists(key) && pool_state[key] == J_PREDICTED)
           fail($sformatf("bench: job key reused while still pending: %s", job_text(j)));
         pool_word[key] = j;
         pool_grant[key] = gid;
         pool_state[key] = J_PREDICTED;
+        pool_maybe[key] = maybe;
         jobs_predicted++;
         grant_jobs[gid]++;
-        grant_outstanding[gid][i][cb] = 1'b1;
       end
 
       desc_valid[index] = 1'b1;
@@ -507,8 +565,19 @@
       desc_base[index] = base;
     end
 
+    // a late grant leaves the descriptors alone, and new data is forgotten
+    if (grant_late[gid]) begin
+      if (!seen_same)
+        tb_seen[t] = 1'b0;
+      grant_timeout[gid] = grant_work[gid];
+      complete_grant(gid);
+      return;
+    end
+
     tb_seen[t] = 1'b1;
     tb_ndi[t] = g.ndi;
+    if (grant_late_maybe[gid] && grant_work[gid] != '0)
+      tb_unknown[t] = 1'b1;
     grant_open[gid] = grant_work[gid];
     if (grant_open[gid] == '0)
       complete_grant(gid);
@@ -516,6 +585,17 @@
       active_list.push_back(gid);
   endfunction
 
+  // jobs of started grants on a carrier not yet dispatched, an upper bound on
+  // the tokens that its expander makes ahead of a new decision
+  function automatic int carrier_backlog(input int carrier);
+    int n;
+    n = 0;
+    foreach (active_list[k])
+      if (grant_state[active_list[k]] == G_ACTIVE && int'(grant_word[active_list[k]][2:0]) == carrier)
+        n += grant_jobs[active_list[k]] - grant_sent[active_list[k]];
+    return n;
+  endfunction
+
   function automatic void complete_grant(input int gid);
     grant_t g;
     fb_t f;
@@ -538,7 +618,9 @@
     mask = cb_mask(g.cb_count_m1);
     for (int i = 0; i <= int'(g.cbg_count_m1); i++) begin
       index = cbg_index(g.carrier, g.process, g.tb, 3'(i));
-      if (grant_work[gid][i]) begin
+      if (grant_work[gid][i] && grant_late[gid]) begin
+        f.ack[i] = 1'b0;
+      end else if (grant_work[gid][i]) begin
         pass = (grant_carried[gid][i] | grant_passed[gid][i]) & mask;
         all_passed = (pass == mask);
         cbg_pass[index] = pass;
@@ -574,7 +656,10 @@
     grant_open[gid][i] = 1'b0;
     if (grant_outstanding[gid][i] != '0) begin
       grant_timeout[gid][i] = 1'b1;
-      expect_timeouts[g.carrier]++;
+      if (grant_late_maybe[gid])
+        expect_timeouts_maybe[g.carrier]++;
+      else
+        expect_timeouts[g.carrier]++;
     end
     if (grant_open[gid] == '0)
       complete_grant(gid);
@@ -588,6 +673,7 @@
     grant_taken_at[gid] = at;
     grant_state[gid] = G_QUEUED;
     grants_open++;
+    carrier_open[g.carrier]++;
     expect_grants[g.carrier]++;
     if (trace_on)
       $display("TRACE %0d GRANT %020h", at, grant_word[gid]);
@@ -726,6 +812,7 @@
       gid = pool_grant[key];
       pool_state[key] = J_DISPATCHED;
       jobs_dispatched++;
+      grant_sent[gid]++;
       if (grant_first_job[gid] < 0)
         grant_first_job[gid] = cycle;
       if (ports_free && surely_reached(j.deadline, cycle - 4))
@@ -946,7 +1033,9 @@
     tb_queue[t].delete(0);
     grant_state[gid] = G_DONE;
     grant_feedback_at[gid] = at;
+    grant_feedback_seen[gid] = word;
     grants_open--;
+    carrier_open[g.carrier]--;
     if (grant_ambiguous[gid]) begin
       identity = {15'h7fff, 5'd0, 16'hffff, 3'h7, 8'd0, 8'd0, 1'b1, 1'b1, 4'hf, 3'h7};
       if ((word & identity) !== (grant_feedback[gid] & identity))
@@ -954,6 +1043,9 @@
     end else if (word !== grant_feedback[gid]) begin
       fail($sformatf("feedback %s, expected %s", fb_text(word), fb_text(grant_feedback[gid])));
     end
+    if (grant_late[gid] && !maybe_reached(grant_cutoff[gid], at))
+      fail($sformatf("feedback of a late grant before its cut-off %04h (now at most %04h): %s",
+                     grant_cutoff[gid], now_hi(at), fb_text(word)));
     if (feedback_deadline_check && grant_check_deadline[gid] && surely_reached(g.deadline, at))
       fail($sformatf("feedback left after its deadline %04h (now at least %04h): %s",
                      g.deadline, now_lo(at), fb_text(word)));
@@ -1535,6 +1627,8 @@
       int value;
       int expired_sum;
       int undispatched;
+      int unmade;
+      int made;
       job_t j;
 
       expected = '0;
@@ -1546,11 +1640,16 @@
       reg_expect(top_addr(REG_STATUS), expected, 32'h0000_003f, "STATUS");
       reg_expect(top_addr(REG_OCC_ERROR), {23'd0, expect_occ_error}, 32'hffff_ffff, "OCC_ERROR");
 
-      undispatched = 0;
+      // jobs whose decision may have been dropped may never have been made
+      undispatched = settled_made;
+      unmade = 0;
       foreach (pool_state[key]) begin
         if (pool_state[key] != J_PREDICTED)
           continue;
-        undispatched++;
+        if (pool_maybe[key])
+          unmade++;
+        else
+          undispatched++;
         j = pool_word[key];
         if (!grant_timeout[pool_grant[key]][j.cbg])
           fail($sformatf("job never dispatched, and its CBG did not time out: %s", job_text(j)));
@@ -1560,17 +1659,32 @@
       for (int p = 0; p < 8; p++) begin
         reg_expect(part_addr(p, PREG_STATUS), 32'h0000_0003, 32'hffff_ffff, $sformatf("partition %0d STATUS", p));
         reg_expect(part_addr(p, PREG_GRANTS), 32'(expect_grants[p]), 32'hffff_ffff, $sformatf("partition %0d GRANTS", p));
-        reg_expect(part_addr(p, PREG_TIMEOUTS), 32'(expect_timeouts[p]), 32'hffff_ffff, $sformatf("partition %0d TIMEOUTS", p));
+        reg_expect_range(part_addr(p, PREG_TIMEOUTS), expect_timeouts[p], expect_timeouts[p] + expect_timeouts_maybe[p],
+                         $sformatf("partition %0d TIMEOUTS", p), value);
         reg_expect_range(part_addr(p, PREG_STALE_RESULTS), expect_stale_min[p], expect_stale_max[p],
                          $sformatf("partition %0d STALE_RESULTS", p), value);
-        reg_expect_range(part_addr(p, PREG_EXPIRED), 0, undispatched, $sformatf("partition %0d EXPIRED", p), value);
+        reg_expect_range(part_addr(p, PREG_EXPIRED), 0, undispatched + unmade, $sformatf("partition %0d EXPIRED", p), value);
         expired_sum += value;
       end
-      reg_expect_range(top_addr(REG_EXPIRED_DROPS), 0, undispatched, "EXPIRED_DROPS", value);
+      reg_expect_range(top_addr(REG_EXPIRED_DROPS), 0, undispatched + unmade, "EXPIRED_DROPS", value);
       expired_sum += value;
-      if (expired_sum != undispatched)
+      if (unmade == 0 && expired_sum != undispatched)
         fail($sformatf("EXPIRED of the partitions and EXPIRED_DROPS add up to %0d, but %0d jobs were not dispatched",
                        expired_sum, undispatched));
+      if (unmade > 0 && (expired_sum < undispatched || expired_sum > undispatched + unmade))
+        fail($sformatf("EXPIRED of the partitions and EXPIRED_DROPS add up to %0d, but %0d to %0d jobs were made and not dispatched",
+                       expired_sum, undispatched, undispatched + unmade));
+
+      // the counters tell how many of those jobs were made, so later audits are exact
+      made = expired_sum - undispatched;
+      if (made < 0)
+        made = 0;
+      if (made > unmade)
+        made = unmade;
+      settled_made += made;
+      foreach (pool_state[key])
+        if (pool_state[key] == J_PREDICTED && pool_maybe[key])
+          pool_state[key] = J_SETTLED;
       reg_expect_range(top_addr(REG_DISCARDED_RESULTS), expect_discard_min, expect_discard_max, "DISCARDED_RESULTS", value);
 
       for (int c = 0; c < 8; c++) begin
--- a/tb/harq_tb_runs.svh
+++ b/tb/harq_tb_runs.svh
@@ -577,6 +577,19 @@
       int other;
       int big;
       int expiring [8];
+      int same_ndi;
+      int older_ndi;
+      int holding;
+      int blocked;
+      int late;
+      int late_same;
+      int late_new;
+      int late_flush;
+      int flush_ndi;
+      int walked;
+      int retx;
+      int repeated;
+      int after;
 
       watchdog_cycles = 30000;
       bring_up(127, 1, 60000, 65000);
@@ -697,13 +710,149 @@
       wait_quiet(3000);
 
       // more than 64 timeouts in every partition
-      for (int n = 0; n < 9; n++)
+      // Each round waits for its words, so that every grant starts on an idle
+      // partition and is walked rather than late.
+      for (int n = 0; n < 9; n++) begin
+        for (int c = 0; c < 8; c++)
+          expiring[c] = send_grant(c, 6 + n, 1, 1, 0, 8'hff, 0, 8, 1, -4, 8);
         for (int c = 0; c < 8; c++)
-          gid = send_grant(c, 6 + n, 1, 1, 0, 8'hff, 0, 8, 1, -4, 8);
+          wait_grant_done(expiring[c], 1000);
+      end
       wait_quiet(4000);
+
+      // transport blocks for late grants
+      same_ndi = new_data_ndi(0, 5, 1);
+      script_fail[make_job_key(0, 5, 1, 1, 1, next_gen(0, 5, 1, 1))] = 1'b1;
+      gid = send_grant(0, 5, 1, same_ndi, 0, 8'h07, 0, 3, 2, 20, 8);
+      wait_grant_done(gid, 1000);
+      older_ndi = new_data_ndi(0, 6, 1);
+      gid = send_grant(0, 6, 1, older_ndi, 0, 8'h03, 0, 2, 2, 20, 8);
+      wait_grant_done(gid, 1000);
+      gid = send_grant(0, 6, 1, 1 - older_ndi, 0, 8'h01, 0, 1, 2, 20, 8);
+      wait_grant_done(gid, 1000);
+      flush_ndi = new_data_ndi(0, 7, 0);
+      gid = send_grant(0, 7, 0, flush_ndi, 0, 8'h03, 0, 2, 1, 20, 8);
+      wait_grant_done(gid, 1000);
+      wait_quiet(1000);
+
+      // Carrier 0 has budget 0, and 64 jobs with a far cut-off fill its ready
+      // list and job queue. The expander stops inside CBG 0 of the next grant,
+      // whose CBG 1 decision waits, so the grants behind cannot start their walk
+      // and are late at their cut-offs.
+      reg_wr(top_addr(REG_CARRIER_FREE), 32'd0);
+      holding = send_grant(0, 0, 1, new_data_ndi(0, 0, 1), 0, 8'h03, 0, 2, 32, 80, 4);
+      grant_expect[holding] = L_WALKED;
+      blocked = send_grant(0, 1, 1, new_data_ndi(0, 1, 1), 0, 8'h03, 0, 2, 32, 12, 4);
+      grant_expect[blocked] = L_WALKED;
+      grant_drop[blocked] = 8'h02;
+      grant_check_deadline[blocked] = 1'b1;
+      late = send_grant(0, 2, 1, new_data_ndi(0, 2, 1), 0, 8'h01, 0, 1, 2, 4, 4);
+      grant_expect[late] = L_LATE;
+      grant_check_deadline[late] = 1'b1;
+      late_same = send_grant(0, 5, 1, same_ndi, 1, 8'h07, 0, 3, 2, 5, 8);
+      grant_expect[late_same] = L_LATE;
+      grant_check_deadline[late_same] = 1'b1;
+      late_new = send_grant(0, 6, 1, older_ndi, 0, 8'h03, 0, 2, 2, 6, 8);
+      grant_expect[late_new] = L_LATE;
+      grant_check_deadline[late_new] = 1'b1;
+      late_flush = send_grant(0, 7, 0, flush_ndi, 1, 8'h01, 1, 2, 1, 7, 8);
+      grant_expect[late_flush] = L_LATE;
+      grant_check_deadline[late_flush] = 1'b1;
+
+      // late grant behind a waiting decision
+      wait_grant_done(late, 1500);
+      check_late_word(late, 8'h00, 8'h01, "late grant behind a waiting decision");
+      other = send_grant(1, 0, 1, new_data_ndi(1, 0, 1), 0, 8'h01, 0, 1, 2, 30, 8);
+      wait_grant_done(other, 1000);
+      if (grant_first_job[other] < 0 || grant_first_job[other] - grant_taken_at[other] > 40)
+        fail("traffic of another carrier stalled behind a blocked expander");
+
+      // late grant of the same data
+      wait_grant_done(late_same, 1000);
+      check_late_word(late_same, 8'h05, 8'h02, "late grant of the same data");
+
+      // late grant of new data
+      wait_grant_done(late_new, 1000);
+      check_late_word(late_new, 8'h00, 8'h03, "late grant of new data");
+
+      // late grant with cbgfi
+      // cbgfi gives passed CBG 0 work, so its ACK bit is clear.
+      wait_grant_done(late_flush, 1000);
+      check_late_word(late_flush, 8'h02, 8'h01, "late grant with cbgfi of a passed CBG");
+
+      // dropped decision, next grant walked
+      wait_grant_done(blocked, 2000);
+      check_late_word(blocked, 8'h00, 8'h03, "grant whose decision waited for the expander");
+      walked = send_grant(0, 3, 1, new_data_ndi(0, 3, 1), 0, 8'h01, 0, 1, 2, 4, 4);
+      grant_expect[walked] = L_WALKED;
+      grant_drop[walked] = 8'h01;
+      grant_check_deadline[walked] = 1'b1;
+      wait_grant_done(walked, 1000);
+      check_late_word(walked, 8'h00, 8'h01, "grant walked behind a blocked expander");
+
+      // budget open again
+      reg_wr(top_addr(REG_CARRIER_FREE), 32'd60000);
+      wait_grant_done(holding, 2000);
+      if (dispatched_of(holding) != 64)
+        fail($sformatf("%0d of 64 held jobs dispatched once the budget opened", dispatched_of(holding)));
+      retx = send_grant(0, 5, 1, same_ndi, 2, 8'h02, 0, 3, 2, 20, 8);
+      grant_check_deadline[retx] = 1'b1;
+      // CBG 1 still holds passed code blocks of this NDI, so only a flush keeps
+      // it from an ACK without a decode.
+      script_fail[make_job_key(0, 6, 1, 1, 0, next_gen(0, 6, 1, 1))] = 1'b1;
+      repeated = send_grant(0, 6, 1, older_ndi, 1, 8'h03, 0, 2, 2, 20, 8);
+      grant_check_deadline[repeated] = 1'b1;
+      after = send_grant(0, 4, 1, new_data_ndi(0, 4, 1), 0, 8'h01, 0, 1, 2, 20, 8);
+      grant_check_deadline[after] = 1'b1;
+      wait_grant_done(retx, 1000);
+      wait_grant_done(repeated, 1000);
+      wait_grant_done(after, 1000);
+      check_jobs(retx, 1, 1, "retransmission after a late grant of the same data");
+      check_word(retx, 8'h07, 8'h00, "retransmission after a late grant of the same data");
+      check_jobs(repeated, 4, 0, "new data with the NDI of a late grant");
+      check_word(repeated, 8'h01, 8'h00, "new data with the NDI of a late grant");
+      check_jobs(after, 2, 0, "new data after the budget opened");
+      check_word(after, 8'h01, 8'h00, "new data after the budget opened");
+      wait_quiet(3000);
       audit();
     endtask
 
+    // feedback word as it left
+    static function automatic void check_word(input int gid, input logic [7:0] ack, input logic [7:0] timeout,
+                                              input string name);
+      fb_t f;
+      if (grant_state[gid] != G_DONE)
+        return;
+      f = grant_feedback_seen[gid];
+      if (f.ack !== ack || f.timeout !== timeout)
+        fail($sformatf("%s: feedback ack %02h timeout %02h, expected ack %02h timeout %02h",
+                       name, f.ack, f.timeout, ack, timeout));
+    endfunction
+
+    static function automatic void check_late_word(input int gid, input logic [7:0] ack, input logic [7:0] timeout,
+                                                   input string name);
+      check_word(gid, ack, timeout, name);
+      if (dispatched_of(gid) != 0)
+        fail($sformatf("%s: %0d jobs dispatched", name, dispatched_of(gid)));
+    endfunction
+
+    // dispatched jobs of a grant
+    static function automatic void check_jobs(input int gid, input int count, input bit combine, input string name);
+      job_t j;
+      int n;
+      n = 0;
+      foreach (pool_grant[key]) begin
+        if (pool_grant[key] != gid || pool_state[key] != J_DISPATCHED)
+          continue;
+        n++;
+        j = pool_word[key];
+        if (j.combine != combine)
+          fail($sformatf("%s: job with combine %0d: %s", name, j.combine, job_text(j)));
+      end
+      if (n != count)
+        fail($sformatf("%s: %0d jobs dispatched, expected %0d", name, n, count));
+    endfunction
+
     // dispatch order across partitions, and an urgent job
     static task automatic test_urgent();
       int gid;
@@ -1134,10 +1283,10 @@
       configure(199, 1, 60000, 65000);
       calibrate_now();
       set_ports(100, 20);
+      gid = send_grant(5, 15, 1, 1, 0, 8'h03, 0, 2, 2, -3, 8);
       for (int c = 0; c < 8; c++)
         for (int n = 0; n < c + 1; n++)
           gid = send_grant(c, n, 0, 1, 0, 8'h01, 0, 1, 1, 40, 8);
-      gid = send_grant(5, 15, 1, 1, 0, 8'h03, 0, 2, 2, -3, 8);
       for (int c = 0; c < 8; c++) begin
         r = '0;
         r.carrier = 3'(c);
@@ -1164,8 +1313,9 @@
       reg_wr(top_addr(REG_DISCARDED_RESULTS), 32'd9);
       reg_expect(top_addr(REG_DISCARDED_RESULTS), 32'd0, 32'hffff_ffff, "DISCARDED_RESULTS cleared");
       foreach (pool_state[key])
-        if (pool_state[key] == J_PREDICTED)
+        if (pool_state[key] == J_PREDICTED || pool_state[key] == J_SETTLED)
           pool_state[key] = J_DISPATCHED;
+      settled_made = 0;
       expect_discard_min = 0;
       expect_discard_max = 0;
 
--- a/tests/test_ref_model.py
+++ b/tests/test_ref_model.py
@@ -253,6 +253,68 @@
     assert (fb.ack, fb.timeout, fb.max_iter, fb.deadline, fb.ndi) == (0b11, 0, 9, 100, 1)
 
 
+# late grants and dropped decisions
+
+def test_late_grant_makes_no_job_and_reports_its_work_timed_out():
+    part = configured_partition()
+    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 0})
+    before = part.cbg_state(3, 0, 1).desc
+    plan = part.start(first_grant(rv=1), late=True)
+    fb = part.feedback(plan)
+    assert plan.jobs == []
+    assert (fb.ack, fb.timeout, fb.max_iter) == (0b01, 0b10, 0)
+    assert part.cbg_state(3, 0, 1).desc == before
+    assert (part.grants, part.timeouts) == (2, 0)
+
+
+def test_late_grant_of_the_same_data_leaves_the_state():
+    part = configured_partition()
+    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 0})
+    part.start(first_grant(rv=1), late=True)
+    plan, fb = run(part, first_grant(rv=2, cbgti=0b10), {(1, 1): 1})
+    assert [(job.cbg, job.cb, job.combine, job.gen) for job in plan.jobs] == [(1, 1, 1, 2)]
+    assert (fb.ack, fb.timeout) == (0b11, 0)
+
+
+def test_late_grant_of_new_data_makes_its_ndi_new_data_again():
+    # CBG 1 keeps passed data of NDI 1 under a grant of NDI 0 and one CBG
+    part = configured_partition()
+    every = {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 1}
+    run(part, first_grant(), every)
+    run(part, first_grant(ndi=0, cbgti=0b01, cbg_count_m1=0), every)
+    late = part.start(first_grant(), late=True)
+    fb = part.feedback(late)
+    assert (fb.ack, fb.timeout) == (0, 0b11)
+    plan, fb = run(part, first_grant(rv=1), {(0, 0): 1, (0, 1): 1, (1, 0): 0, (1, 1): 1})
+    assert sorted((job.cbg, job.cb, job.combine) for job in plan.jobs) == [
+        (0, 0, 0), (0, 1, 0), (1, 0, 0), (1, 1, 0)]
+    assert (fb.ack, fb.timeout) == (0b01, 0)
+
+
+def test_late_grant_does_not_acknowledge_a_cbg_that_cbgfi_gives_work():
+    part = configured_partition()
+    run(part, first_grant(), {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 1})
+    fb = part.feedback(part.start(first_grant(rv=1, cbgti=0b01, cbgfi=1), late=True))
+    assert (fb.ack, fb.timeout) == (0b10, 0b01)
+    assert part.cbg_state(3, 0, 0).all_passed
+
+
+def test_dropped_decision_closes_its_cbg_at_once():
+    part = configured_partition()
+    plan = part.start(first_grant())
+    part.drop(plan, 1)
+    assert [(job.cbg, job.cb) for job in plan.jobs] == [(0, 0), (0, 1)]
+    for job in plan.jobs:
+        part.merge(plan, result_for(job, 1))
+    fb = part.feedback(plan)
+    assert (fb.ack, fb.timeout, part.timeouts) == (0b01, 0b10, 1)
+    assert part.cbg_state(3, 0, 1).desc.gen == 1
+    assert not part.cbg_state(3, 0, 1).held
+    retransmission = part.start(first_grant(rv=1, cbgti=0b10))
+    assert [(job.cb, job.combine, job.gen, job.charge) for job in retransmission.jobs] == [
+        (0, 1, 2, 20), (1, 1, 2, 20)]
+
+
 # top: budgets, expiry and pick
 
 def test_charge_at_dispatch_and_release():
