--- a/model/harq_ref.py
+++ b/model/harq_ref.py
@@ -266,16 +266,18 @@
             elif not new_data and not grant.cbgfi and state.all_passed:
                 skipped |= 1 << cbg
             else:
-                openings[cbg] = self.decide(grant, cbg, state, cutoff)
+                openings[cbg] = self.decide(grant, cbg, state, cutoff, new_data)
         plan = GrantPlan(grant, cutoff, new_data, transmitted, skipped, openings, not_sent_ack)
         for cbg, opening in openings.items():
             if not opening.work:
                 self.close(plan, cbg)
         return plan
 
-    def decide(self, grant, cbg, state, cutoff):
+    def decide(self, grant, cbg, state, cutoff, new_data):
         desc = state.desc
-        flush = (not desc.valid or desc.ndi != grant.ndi or grant.cbgfi
+
+        # a CBG that a narrower grant left out still holds the older data's NDI
+        flush = (new_data or not desc.valid or desc.ndi != grant.ndi or grant.cbgfi
                  or desc.cb_count_m1 != grant.cb_count_m1)
         gen = (desc.gen + 1) % 4
         sb_base = self.flush_base(grant.process, grant.tb, cbg) if flush else desc.sb_base
--- a/rtl/desc_rmw.sv
+++ b/rtl/desc_rmw.sv
@@ -81,7 +81,7 @@
   logic [4:0] walk_pt;
   logic       walk_ndi;
   logic [1:0] walk_rv;
-  logic       walk_cbgfi;
+  logic       walk_flush_all;
   logic [4:0] walk_cb_count_m1;
   logic [9:0] walk_footprint;
   logic [7:0] walk_remaining;
@@ -228,7 +228,7 @@
       walk_pt <= head_pt;
       walk_ndi <= head.ndi;
       walk_rv <= head.rv;
-      walk_cbgfi <= head.cbgfi;
+      walk_flush_all <= head.cbgfi || !head_same_data;
       walk_cb_count_m1 <= head.cb_count_m1;
       walk_footprint <= head.footprint;
     end
@@ -282,7 +282,9 @@
   assign footprint_grant = walk_footprint;
   assign footprint_held = old_desc.footprint;
 
-  assign flush = !old_desc.valid || (old_desc.ndi != walk_ndi) || walk_cbgfi
+  // New data flushes every CBG of the grant, because a CBG that the last
+  // grant did not carry still holds the older data's NDI and pass bits.
+  assign flush = !old_desc.valid || (old_desc.ndi != walk_ndi) || walk_flush_all
                  || (old_desc.cb_count_m1 != walk_cb_count_m1);
   assign work = flush ? stage_mask : (stage_mask & ~result_rdata);
   assign tx_count = flush ? 4'd1 : ((old_desc.tx_count == 4'hf) ? 4'hf : old_desc.tx_count + 4'd1);
--- a/tb/harq_tb.sv
+++ b/tb/harq_tb.sv
@@ -451,7 +451,8 @@
       if (seen_same && !g.cbgfi && cbg_all_passed[index])
         continue;
 
-      flush = !desc_valid[index] || (desc_ndi[index] != g.ndi) || g.cbgfi || (desc_cb_count_m1[index] != g.cb_count_m1);
+      flush = !seen_same || !desc_valid[index] || (desc_ndi[index] != g.ndi) || g.cbgfi ||
+              (desc_cb_count_m1[index] != g.cb_count_m1);
       held = cbg_held[index];
       h_fp = desc_footprint[index];
       old_pass = cbg_pass[index];
--- a/tb/harq_tb_runs.svh
+++ b/tb/harq_tb_runs.svh
@@ -400,6 +400,54 @@
       if (grant_first_job[gid] >= 0)
         fail("a grant whose CBGs had all passed produced a job");
 
+      // new data after a grant of fewer CBGs
+      // CBG 1 still holds the older data's NDI and pass bits, and its results
+      // are held back so that feedback before them fails
+      gid = send_grant(3, 6, 1, 0, 0, 8'h03, 0, 2, 3, 60, 12);
+      wait_grant_done(gid, 2000);
+      wait_cycles(40);
+      gid = send_grant(3, 6, 1, 1, 0, 8'h01, 0, 1, 3, 60, 12);
+      wait_grant_done(gid, 2000);
+      wait_cycles(40);
+      script_fail[make_job_key(3, 6, 1, 1, 2, next_gen(3, 6, 1, 1))] = 1'b1;
+      for (int cb = 0; cb < 3; cb++)
+        script_hold[make_job_key(3, 6, 1, 1, cb, next_gen(3, 6, 1, 1))] = 1'b1;
+      gid = send_grant(3, 6, 1, 0, 0, 8'h03, 0, 2, 3, 60, 12);
+      wait_jobs_seen(gid, 6, 1000);
+      if (grant_jobs[gid] != 6)
+        fail($sformatf("bench: new data after a grant of one CBG has %0d jobs, expected 6", grant_jobs[gid]));
+      wait_cycles(100);
+      if (grant_state[gid] == G_DONE)
+        fail("feedback for new data left while the results of its CBG 1 were held back");
+      release_held(3, 6, 1, -1);
+      wait_grant_done(gid, 1000);
+      wait_cycles(40);
+      gid = send_grant(3, 6, 1, 0, 1, 8'h02, 0, 2, 3, 60, 16);
+      wait_grant_done(gid, 2000);
+
+      // three CBGs narrowing to one and back
+      // CBG 2 is held, so its failed buffer is flushed and charged only its growth.
+      script_fail[make_job_key(7, 10, 1, 2, 1, next_gen(7, 10, 1, 2))] = 1'b1;
+      gid = send_grant(7, 10, 1, 1, 0, 8'h07, 0, 3, 2, 60, 20);
+      wait_grant_done(gid, 2000);
+      wait_cycles(40);
+      gid = send_grant(7, 10, 1, 0, 0, 8'h01, 0, 1, 2, 60, 20);
+      wait_grant_done(gid, 2000);
+      wait_cycles(40);
+      for (int cbg = 1; cbg < 3; cbg++)
+        for (int cb = 0; cb < 2; cb++)
+          script_hold[make_job_key(7, 10, 1, cbg, cb, next_gen(7, 10, 1, cbg))] = 1'b1;
+      gid = send_grant(7, 10, 1, 1, 0, 8'h07, 0, 3, 2, 60, 24);
+      wait_jobs_seen(gid, 6, 1000);
+      if (grant_jobs[gid] != 6)
+        fail($sformatf("bench: new data after a grant of one CBG has %0d jobs, expected 6", grant_jobs[gid]));
+      wait_cycles(100);
+      if (grant_state[gid] == G_DONE)
+        fail("feedback for new data left while the results of its CBGs 1 and 2 were held back");
+      release_held(7, 10, 1, -1);
+      wait_grant_done(gid, 1000);
+      wait_quiet(2000);
+
       // retransmissions that start at code block 28, with deadlines far ahead, on every carrier
       far = now_hi(cycle) + 16'h4000 + 16'd60;
       for (int c = 0; c < 8; c++) begin
--- a/tests/test_ref_model.py
+++ b/tests/test_ref_model.py
@@ -135,6 +135,17 @@
     assert sorted((job.cbg, job.cb) for job in plan.jobs) == [(0, 0), (0, 1), (1, 0), (1, 1)]
 
 
+def test_new_data_flushes_a_cbg_that_a_narrower_grant_left_out():
+    part = configured_partition()
+    every = {(0, 0): 1, (0, 1): 1, (1, 0): 1, (1, 1): 1}
+    run(part, first_grant(ndi=0), every)
+    run(part, first_grant(cbgti=0b01, cbg_count_m1=0), every)
+    plan, fb = run(part, first_grant(ndi=0), {(0, 0): 1, (0, 1): 1, (1, 0): 1})
+    assert sorted((job.cbg, job.cb, job.combine) for job in plan.jobs) == [
+        (0, 0, 0), (0, 1, 0), (1, 0, 0), (1, 1, 0)]
+    assert (fb.ack, fb.timeout) == (0b01, 0b10)
+
+
 def test_cbgti_above_the_cbg_count_is_ignored():
     part = configured_partition()
     plan = part.start(first_grant(cbgti=0xFF, cbg_count_m1=0))
