    // sustained eight-carrier traffic, measures the job and result rates
    static task automatic test_workload();
      int latency;
      int window;
      longint jobs_start;
      longint results_start;
      longint window_start;
      real jobs_rate;
      real results_rate;

      latency = 100;
      window = 3000;
      watchdog_cycles = 30000;
      bring_up(799, 2, 60000, 65000);
      set_ports(100, latency);
      fail_percent = 4;
      repeat_percent = 5;
      feedback_deadline_check = 1'b1;
      source_first = 0;
      source_last = 7;
      source_limit = 8;
      source_on = 1'b1;

      while (jobs_seen < 600 && cycle < 20000)
        @(posedge clk);
      window_start = cycle;
      jobs_start = jobs_seen;
      wait_cycles(latency);
      results_start = results_sent;
      wait_cycles(window - latency);
      jobs_rate = real'(jobs_seen - jobs_start) / real'(window);
      wait_cycles(latency);
      results_rate = real'(results_sent - results_start) / real'(window);
      $display("FIGURE jobs_per_cycle %0.4f", jobs_rate);
      $display("FIGURE results_per_cycle %0.4f", results_rate);
      $display("FIGURE window_start_ns %0d", longint'(real'(window_start) * clk_half * 2.0));
      $display("FIGURE window_end_ns %0d", longint'(real'(window_start + window) * clk_half * 2.0));

      source_on = 1'b0;
      wait_quiet(10000);
      audit();
      $display("FIGURE cycles %0d", cycle);
    endtask

    // uncontended grant-to-job latency and the LLR stages
    static task automatic test_latency();
      int gid;
      int latency;
      int worst;
      int llr_cycles;

      watchdog_cycles = 12000;
      bring_up(799, 2, 60000, 65000);
      set_ports(100, 30);
      worst = 0;
      for (int c = 0; c < 8; c++) begin
        wait_quiet(2000);
        gid = send_grant(c, c, c % 2, 1, 0, 8'h07, 0, 3, 2, 40, 16);
        wait_grant_done(gid, 2000);
        latency = int'(grant_first_job[gid] - grant_taken_at[gid]);
        if (grant_first_job[gid] < 0 || latency > 12)
          fail($sformatf("first job of an uncontended grant on carrier %0d left %0d cycles after the grant, bound 12",
                         c, latency));
        if (latency > worst)
          worst = latency;
      end
      $display("FIGURE grant_to_job_cycles %0d", worst);

      llr_enable = 1'b0;
      wait_cycles(10);
      llr_pulse_edge = -1;
      llr_seen_edge = -1;
      llr_pulse = 1'b1;
      wait_cycles(12);
      llr_cycles = int'(llr_seen_edge - llr_pulse_edge - 1);
      if (llr_seen_edge < 0 || llr_cycles != 3)
        fail($sformatf("LLR bus latency %0d cycles, expected 3", llr_cycles));
      $display("FIGURE llr_latency_cycles %0d", llr_cycles);
      llr_enable = 1'b1;
      wait_cycles(300);
      wait_quiet(2000);
      audit();
    endtask

    // random stalls on every decoder port, feedback and the grant source
    static task automatic test_backpressure();
      watchdog_cycles = 30000;
      bring_up(799, 2, 60000, 65000);
      for (int k = 0; k < 4; k++)
        decoder_latency[k] = 20 + 15 * k;
      fail_percent = 5;
      repeat_percent = 5;
      grant_bubble_percent = 30;
      source_limit = 6;
      source_on = 1'b1;
      for (int phase = 0; phase < 8; phase++) begin
        for (int k = 0; k < 4; k++)
          ready_percent[k] = rand_range(5, 90);
        fb_ready_percent = rand_range(5, 90);
        ports_free = 1'b0;
        wait_cycles(600);
      end
      source_on = 1'b0;
      for (int k = 0; k < 4; k++)
        ready_percent[k] = 50;
      fb_ready_percent = 50;
      wait_quiet(15000);
      audit();
    endtask

    // tight budgets
    static task automatic test_budget();
      int gid;
      int gids [12];
      int same_ndi [8];
      int unworked [8];
      int repeated [8];
      int total;
      int low;
      int high;
      int found;
      int smallest;
      longint request;
      longint acknowledge;
      logic [31:0] data;
      string only;

      watchdog_cycles = 30000;
      bring_up(799, 2, 60000, 65000);
      set_ports(100, 30);
      fail_percent = 0;
      feedback_deadline_check = 1'b1;

      // +only=NAME runs one case alone
      only = "";
      void'($value$plusargs("only=%s", only));
      if (only == "held_after_cutoff") begin
        held_after_cutoff();
        return;
      end
      if (only == "held_per_grant") begin
        held_per_grant();
        return;
      end
      if (only == "stale_beside_held") begin
        stale_beside_held();
        return;
      end
      if (only == "held_above_count") begin
        held_above_count();
        return;
      end
      if (only == "held_cbg_behind_full") begin
        held_cbg_behind_full();
        return;
      end
      if (only == "held_cbg_deep") begin
        held_cbg_deep();
        return;
      end
      if (only == "level_written_back") begin
        level_written_back();
        return;
      end
      if (only == "cut_walk_reads_held") begin
        cut_walk_reads_held();
        return;
      end
      if (only != "")
        fail($sformatf("no case %s in test budget", only));

      // a carrier budget of one footprint serialises its jobs
      reg_wr(top_addr(REG_CARRIER_FREE), 32'd40);
      gid = send_grant(0, 1, 0, 1, 0, 8'h03, 0, 2, 3, 40, 40);
      wait_grant_done(gid, 3000);
      wait_quiet(2000);
      reg_expect(top_addr(REG_CARRIER_FREE), 32'd40, 32'hffff_ffff, "CARRIER_FREE 0");

      // a held buffer is charged only its growth, so the retransmission fits
      reg_wr(top_addr(REG_CARRIER_FREE + 8'h04), 32'd20);
      gid = send_grant(1, 2, 0, 0, 0, 8'h01, 0, 1, 1, 40, 20);
      script_fail[make_job_key(1, 2, 0, 0, 0, 1)] = 1'b1;
      wait_grant_done(gid, 2000);
      wait_quiet(2000);
      reg_expect(top_addr(REG_CARRIER_FREE + 8'h04), 32'd0, 32'hffff_ffff, "CARRIER_FREE 1 with one held buffer");
      gid = send_grant(1, 2, 0, 0, 1, 8'h01, 0, 1, 1, 40, 20);
      script_fail[make_job_key(1, 2, 0, 0, 0, 2)] = 1'b1;
      wait_grant_done(gid, 2000);
      if (grant_first_job[gid] < 0)
        fail("retransmission into an empty budget with its buffer held was not dispatched");
      wait_quiet(2000);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'h04), 32'd6);
      gid = send_grant(1, 2, 0, 0, 2, 8'h01, 0, 1, 1, 40, 26);
      wait_grant_done(gid, 2000);
      wait_quiet(2000);
      reg_expect(top_addr(REG_CARRIER_FREE + 8'h04), 32'd26, 32'hffff_ffff, "CARRIER_FREE 1 after the release");

      // a global budget of one footprint
      reg_wr(top_addr(REG_GLOBAL_FREE), 32'd32);
      for (int c = 2; c < 5; c++)
        gids[c] = send_grant(c, 3, 1, 1, 0, 8'h01, 0, 1, 2, 40, 32);
      for (int c = 2; c < 5; c++)
        wait_grant_done(gids[c], 3000);
      wait_quiet(2000);
      reg_expect(top_addr(REG_GLOBAL_FREE), 32'd32, 32'hffff_ffff, "GLOBAL_FREE");

      // charges and releases in the same cycles
      reg_wr(top_addr(REG_GLOBAL_FREE), 32'd400);
      for (int c = 5; c < 8; c++)
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd150);
      set_ports(100, 6);
      repeat_percent = 5;
      source_first = 5;
      source_last = 7;
      source_cb_max = 2;
      source_limit = 6;
      source_on = 1'b1;
      wait_cycles(2500);
      source_on = 1'b0;
      wait_quiet(6000);
      repeat_percent = 0;
      audit();

      // a global budget write while jobs are dispatched
      set_ports(100, 30);
      for (int c = 0; c < 5; c++)
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
      occ_enable = 1'b0;
      reg_wr(top_addr(REG_GLOBAL_FREE), 32'd0);
      for (int g = 0; g < 3; g++)
        for (int c = 0; c < 4; c++)
          gids[g * 4 + c] = send_grant(c, 4 + g, 1, 1, 0, 8'h01, 0, 1, 8, 60 + 4 * g + c, 10 + 3 * c);
      wait_cycles(500);
      log_cycle.delete();
      log_charge.delete();
      log_carrier.delete();
      log_cutoff.delete();
      log_word.delete();
      log_on = 1'b1;
      reg_wr(top_addr(REG_GLOBAL_FREE), 32'd600);
      budget_known[8] = 1'b0;
      reg_access(1'b1, top_addr(REG_GLOBAL_FREE), 32'd500, data);
      request = reg_start;
      acknowledge = reg_end;
      budget_known[8] = 1'b0;
      wait_cycles(300);
      log_on = 1'b0;
      reg_rd(top_addr(REG_GLOBAL_FREE), data);

      // the write lands between the jobs seen before its request and those seen after its acknowledge
      low = 0;
      high = 0;
      total = 0;
      foreach (log_cycle[n]) begin
        if (log_cycle[n] <= request)
          low++;
        if (log_cycle[n] <= acknowledge + 4)
          high++;
        total += log_charge[n];
      end
      found = -1;
      for (int k = low; k <= high && k <= log_cycle.size(); k++) begin
        int charged_before;
        int charged_after;
        charged_before = 0;
        charged_after = 0;
        foreach (log_charge[n])
          if (n < k)
            charged_before += log_charge[n];
          else
            charged_after += log_charge[n];
        if (charged_before <= 600 && charged_after <= 500 && int'(data) == 500 - charged_after)
          found = k;
      end
      if (found < 0)
        fail($sformatf("GLOBAL_FREE %0d after a write of 500 during dispatch fits no split of the %0d jobs dispatched (%0d units)",
                       data, log_cycle.size(), total));
      smallest = 1000;
      foreach (pool_state[key])
        if (pool_state[key] == J_PREDICTED && int'(pool_word[key][70:61]) < smallest &&
            int'(pool_word[key][70:61]) <= budget_free[pool_word[key][2:0]])
          smallest = int'(pool_word[key][70:61]);
      if (smallest <= int'(data))
        fail($sformatf("GLOBAL_FREE %0d is left while a job of charge %0d waits", data, smallest));
      if (log_cycle.size() == 0 || log_cycle[0] > request)
        fail("no job was dispatched before the second global budget write");
      $display("global budget write: %0d jobs seen before its request, %0d by its acknowledge, %0d in all",
               low, high, log_cycle.size());
      reg_wr(top_addr(REG_GLOBAL_FREE), 32'd60000);
      occ_enable = 1'b1;
      wait_quiet(4000);
      audit();

      // passed data for the grants without work below
      for (int c = 0; c < 8; c++) begin
        same_ndi[c] = new_data_ndi(c, 15, 0);
        gids[c] = send_grant(c, 15, 0, same_ndi[c], 0, 8'h01, 0, 1, 1, 40, 8);
      end
      for (int c = 0; c < 8; c++)
        wait_grant_done(gids[c], 2000);
      wait_quiet(2000);

      // Empty budgets fill the job path until a decision waits in every
      // partition, here the last CBG of the grant in slot 7. Grants without
      // work then take slot 8 and must free it once their feedback has left.
      for (int c = 0; c < 8; c++)
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd0);
      for (int c = 0; c < 8; c++) begin
        for (int n = 0; n < 7; n++)
          gid = send_grant(c, n, 1, new_data_ndi(c, n, 1), 0, 8'h01, 0, 1, 1, 40, 8);
        gid = send_grant(c, 7, 1, new_data_ndi(c, 7, 1), 0, 8'h0f, 0, 4, 32, 40, 8);
        unworked[c] = send_grant(c, 15, 0, same_ndi[c], 1, 8'h01, 0, 1, 1, 40, 8);
        repeated[c] = send_grant(c, 15, 0, same_ndi[c], 2, 8'h01, 0, 1, 1, 40, 8);
      end
      for (int c = 0; c < 8; c++)
        wait_grant_done(unworked[c], 2000);
      for (int c = 0; c < 8; c++) begin
        wait_grant_done(repeated[c], 300);
        if (grant_first_job[unworked[c]] >= 0 || grant_first_job[repeated[c]] >= 0)
          fail($sformatf("a grant of carrier %0d whose CBGs had all passed produced a job", c));
      end
      for (int p = 0; p < 8; p++)
        reg_expect(part_addr(p, PREG_STATUS), 32'h0000_0801, 32'h0000_1f03,
                   $sformatf("partition %0d STATUS with eight grants waiting for budget", p));
      for (int c = 0; c < 8; c++)
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
      wait_quiet(8000);
      audit();
      watchdog_cycles = cycle + 12000;
      held_after_cutoff();
      watchdog_cycles = cycle + 12000;
      held_per_grant();
      watchdog_cycles = cycle + 12000;
      stale_beside_held();
      watchdog_cycles = cycle + 16000;
      held_above_count();
      watchdog_cycles = cycle + 12000;
      held_cbg_behind_full();
      watchdog_cycles = cycle + 16000;
      held_cbg_deep();
      watchdog_cycles = cycle + 12000;
      level_written_back();
      watchdog_cycles = cycle + 12000;
      cut_walk_reads_held();
    endtask

    // A carrier budget of one footprint and a held CBG of one code block. A
    // retransmission is dispatched into the held buffer, and its failing
    // result comes after its cut-off, so the CBG closes with it missing while
    // the combining memory controller still keeps the buffer and its 100
    // units. Every job of that opening was dispatched, so the CBG stays held
    // and the three retransmissions after it are charged only their growth.
    static task automatic held_after_cutoff();
      string name;
      int ndi;
      int gid;
      int late_result;
      int key;
      int lead;
      int retx [3];
      logic [31:0] data;

      name = "held_after_cutoff";
      add_case(name);
      lead = int'(cfg_cutoff_lead[2]);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'h08), 32'd100);
      ndi = new_data_ndi(2, 9, 0);
      script_fail[make_job_key(2, 9, 0, 0, 0, next_gen(2, 9, 0, 0))] = 1'b1;
      gid = walked_grant(send_grant(2, 9, 0, ndi, 0, 8'h01, 0, 1, 1, 40, 100), name);
      wait_grant_done(gid, 1000);
      wait_quiet(1000);
      reg_rd(top_addr(REG_CARRIER_FREE + 8'h08), data);
      if (data !== 32'd0)
        fail($sformatf("%s: CARRIER_FREE 2 read %0d with the failed buffer of 100 units held, expected 0", name, data));

      // its result is held past the cut-off, one to two ticks ahead
      key = make_job_key(2, 9, 0, 0, 0, next_gen(2, 9, 0, 0));
      script_fail[key] = 1'b1;
      script_hold[key] = 1'b1;
      late_result = walked_grant(send_grant(2, 9, 0, ndi, 1, 8'h01, 0, 1, 1, lead + 2, 100), name);
      wait_grant_done(late_result, 3000);
      if (grant_first_job[late_result] < 0)
        fail($sformatf("%s: the retransmission into the held buffer was not dispatched", name));
      check_word(late_result, 8'h00, 8'h01, {name, ": retransmission whose result came after its cut-off"});
      wait_cycles(20);
      release_held(2, 9, 0, -1);

      // three more, two failing and the last passing
      for (int n = 0; n < 3; n++) begin
        wait_cycles(40);
        if (n < 2)
          script_fail[make_job_key(2, 9, 0, 0, 0, next_gen(2, 9, 0, 0))] = 1'b1;
        retx[n] = walked_grant(send_grant(2, 9, 0, ndi, 2 + n, 8'h01, 0, 1, 1, lead + 3, 100), name);
        wait_grant_done(retx[n], 3000);
      end
      for (int n = 0; n < 3; n++)
        if (grant_first_job[retx[n]] < 0)
          fail($sformatf("%s: retransmission %0d after the late result was not dispatched; a CBG that closed at its cut-off with every job dispatched stays held, so its retransmission is charged 0 into a budget of 0",
                         name, n + 1));
      check_word(retx[0], 8'h00, 8'h00, {name, ": first retransmission after the late result"});
      check_word(retx[1], 8'h00, 8'h00, {name, ": second retransmission after the late result"});
      check_word(retx[2], 8'h01, 8'h00, {name, ": third retransmission after the late result"});

      // the controller releases the 100 units of the buffer when it passes
      wait_quiet(1000);
      reg_rd(top_addr(REG_CARRIER_FREE + 8'h08), data);
      if (data !== 32'd100)
        fail($sformatf("%s: CARRIER_FREE 2 read %0d once the held buffer passed and was released, expected 100",
                       name, data));
      audit();
    endtask

    // Two CBGs of one code block in one grant, on a carrier budget of one
    // footprint. One job is dispatched and its failing result held past the
    // cut-off, the other waits for budget and expires in its head buffer.
    // Buffers are held per code block, so the grant's lost job leaves the
    // dispatched CBG held, and its next transmission is charged 0 into the
    // buffer that the controller keeps. Its pass releases the first charge.
    static task automatic held_per_grant();
      string name;
      int ndi;
      int gid;
      int retx;
      int sent;
      int lead;
      int keys [2];
      int key;
      logic [31:0] data;

      name = "held_per_grant";
      add_case(name);
      lead = int'(cfg_cutoff_lead[2]);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'h08), 32'd100);
      ndi = new_data_ndi(2, 10, 0);
      for (int cbg = 0; cbg < 2; cbg++) begin
        keys[cbg] = make_job_key(2, 10, 0, cbg, 0, next_gen(2, 10, 0, cbg));
        script_fail[keys[cbg]] = 1'b1;
        script_hold[keys[cbg]] = 1'b1;
      end
      gid = walked_grant(send_grant(2, 10, 0, ndi, 0, 8'h03, 0, 2, 1, lead + 2, 100), name);
      wait_grant_done(gid, 3000);
      check_word(gid, 8'h00, 8'h03, {name, ": grant with one job expired"});

      // exactly one of the two jobs fits the budget
      sent = -1;
      for (int cbg = 0; cbg < 2; cbg++)
        if (pool_state.exists(keys[cbg]) && pool_state[keys[cbg]] == J_DISPATCHED)
          sent = (sent < 0) ? cbg : 2;
      if (sent < 0 || sent > 1) begin
        fail($sformatf("%s: %s of the two jobs dispatched on a budget of one footprint, expected one", name,
                       (sent < 0) ? "neither" : "both"));
        return;
      end
      script_fail.delete(keys[1 - sent]);
      script_hold.delete(keys[1 - sent]);
      wait_cycles(20);
      release_held(2, 10, 0, -1);
      wait_quiet(1000);
      reg_rd(top_addr(REG_CARRIER_FREE + 8'h08), data);
      if (data !== 32'd0)
        fail($sformatf("%s: CARRIER_FREE 2 read %0d with the failed buffer of 100 units kept, expected 0", name, data));

      // the retransmission of the dispatched CBG goes into its held buffer
      reg_wr(top_addr(REG_CARRIER_FREE + 8'h08), 32'd100);
      key = make_job_key(2, 10, 0, sent, 0, next_gen(2, 10, 0, sent));
      script_hold[key] = 1'b1;
      retx = walked_grant(send_grant(2, 10, 0, ndi, 1, 8'(1 << sent), 0, 2, 1, lead + 3, 100), name);
      wait_jobs_seen(retx, 1, 3000);
      wait_cycles(10);
      reg_rd(top_addr(REG_CARRIER_FREE + 8'h08), data);
      if (data !== 32'd100)
        fail($sformatf("%s: CARRIER_FREE 2 read %0d after the retransmission of CBG %0d was dispatched, expected 100; its code block's failed buffer is held whatever became of the grant's other job, so its next job is charged 0",
                       name, data, sent));
      release_held(2, 10, 0, -1);
      wait_grant_done(retx, 3000);
      check_word(retx, 8'(1 << sent), 8'h00, {name, ": retransmission of the dispatched CBG"});

      // the controller releases the buffer's 100 units when it passes
      wait_quiet(1000);
      reg_rd(top_addr(REG_CARRIER_FREE + 8'h08), data);
      if (data !== 32'd200)
        fail($sformatf("%s: CARRIER_FREE 2 read %0d once the held buffer passed, expected 200", name, data));
      audit();
    endtask

    // Five grants on carrier 0 keep 18 CBGs of one code block open with their
    // results held: eight of process 8, seven of process 9, then CBG 2 of
    // processes 10, 11 and 12, which open in the table's lowest free entries
    // 15 to 17 and the slots 2 to 4. Each of the last three gets a result of
    // an earlier generation that matches no job, a failing one on lane 0 for
    // processes 10 and 12 and a passing one on lane 1 for process 11. Such a
    // result is counted stale and resolves no job, so all three close with
    // their own failing results held, and their retransmissions are charged
    // 0.
    static task automatic stale_beside_held();
      string name;
      int gids [5];
      int retx [3];
      int gens [3];
      int key;
      result_t r;
      logic [31:0] data;

      name = "stale_beside_held";
      add_case(name);
      for (int cbg = 0; cbg < 8; cbg++)
        script_hold[make_job_key(0, 8, 0, cbg, 0, next_gen(0, 8, 0, cbg))] = 1'b1;
      for (int cbg = 0; cbg < 7; cbg++)
        script_hold[make_job_key(0, 9, 0, cbg, 0, next_gen(0, 9, 0, cbg))] = 1'b1;
      for (int n = 0; n < 3; n++) begin
        gens[n] = next_gen(0, 10 + n, 0, 2);
        key = make_job_key(0, 10 + n, 0, 2, 0, gens[n]);
        script_hold[key] = 1'b1;
        script_fail[key] = 1'b1;
      end
      gids[0] = walked_grant(send_grant(0, 8, 0, new_data_ndi(0, 8, 0), 0, 8'hff, 0, 8, 1, 40, 40), name);
      gids[1] = walked_grant(send_grant(0, 9, 0, new_data_ndi(0, 9, 0), 0, 8'h7f, 0, 7, 1, 40, 40), name);
      for (int n = 0; n < 3; n++)
        gids[2 + n] = walked_grant(send_grant(0, 10 + n, 0, new_data_ndi(0, 10 + n, 0), 0, 8'h04, 0, 3, 1, 40, 40),
                                   name);
      wait_jobs_seen(gids[0], 8, 2000);
      wait_jobs_seen(gids[1], 7, 2000);
      wait_jobs_seen(gids[2], 1, 2000);
      wait_jobs_seen(gids[3], 1, 2000);
      wait_jobs_seen(gids[4], 1, 2000);
      wait_cycles(20);

      // results of the previous generation
      for (int n = 0; n < 3; n++) begin
        r = '0;
        r.carrier = 3'd0;
        r.process = 4'(10 + n);
        r.tb = 1'b0;
        r.cbg = 3'd2;
        r.cb = 5'd0;
        r.gen = 2'(gens[n] - 1);
        r.crc_pass = (n == 1);
        r.iterations = 5'd4;
        inject_result((n == 1) ? 1 : 0, r);
        wait_cycles(4);
      end
      wait_cycles(20);
      release_held(0, -1, -1, -1);
      for (int n = 0; n < 5; n++)
        wait_grant_done(gids[n], 2000);
      check_word(gids[2], 8'h00, 8'h00, {name, ": process 10 with a failing result of an earlier generation"});
      check_word(gids[3], 8'h00, 8'h00, {name, ": process 11 with a passing result of another generation"});
      check_word(gids[4], 8'h00, 8'h00, {name, ": process 12 with a failing result of an earlier generation"});
      wait_quiet(2000);

      // the retransmissions on a budget of 100, their results held
      reg_wr(top_addr(REG_CARRIER_FREE), 32'd100);
      for (int n = 0; n < 3; n++) begin
        script_hold[make_job_key(0, 10 + n, 0, 2, 0, next_gen(0, 10 + n, 0, 2))] = 1'b1;
        retx[n] = walked_grant(send_grant(0, 10 + n, 0, int'(grant_word[gids[2 + n]][8]), 1, 8'h04, 0, 3, 1, 40, 40),
                               name);
      end
      for (int n = 0; n < 3; n++)
        wait_jobs_seen(retx[n], 1, 2000);
      wait_cycles(20);
      for (int n = 0; n < 3; n++)
        if (grant_mismatch[retx[n]] != 0 || dispatched_of(retx[n]) != 1)
          fail($sformatf("%s: the retransmission of process %0d was not dispatched with charge 0; a result of another generation resolves no job, so the failed buffer stays held",
                         name, 10 + n));
      reg_rd(top_addr(REG_CARRIER_FREE), data);
      if (data !== 32'd100)
        fail($sformatf("%s: CARRIER_FREE 0 read %0d after the retransmissions were dispatched, expected 100", name,
                       data));
      release_held(0, -1, -1, -1);
      for (int n = 0; n < 3; n++) begin
        wait_grant_done(retx[n], 2000);
        check_word(retx[n], 8'h04, 8'h00, $sformatf("%s: retransmission of process %0d", name, 10 + n));
      end
      wait_quiet(2000);
      reg_wr(top_addr(REG_CARRIER_FREE), 32'd60000);
      audit();
    endtask

    // A carrier budget of one footprint of 100 units. New data of a CBG of
    // two code blocks leaves code block 1 held, and new data of one code
    // block then finds no budget and is dropped at its cut-off. Code block 1
    // lies above that grant's count and stays held at 100 units, so the next
    // new data of two code blocks charges it 0 and dispatches it first, and
    // its pass releases the units for code block 0. On a second carrier with
    // room for both, the grant of one code block passes and is acknowledged
    // beside the buffer above its count, a grant of the same data makes no
    // job, and new data of two code blocks again charges the kept buffer 0.
    static task automatic held_above_count();
      string name;
      int c;
      int p;
      int b;
      int ticks;
      int short_ticks;
      int ndi;
      int first;
      int short_grant;
      int same;
      int wide;
      int expired;
      int timeouts;
      int t;

      name = "held_above_count";
      add_case(name);
      set_ports(100, 30);
      fail_percent = 0;
      c = 4;
      p = 11;
      b = 0;
      expect_unused(c, p, b, name);
      expect_unused(3, p, b, name);
      ticks = int'(cfg_cutoff_lead[c]) + 3;
      short_ticks = int'(cfg_cutoff_lead[c]) + 2;
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd100);

      // code block 0 passes and code block 1 fails
      ndi = new_data_ndi(c, p, b);
      script_fail[make_job_key(c, p, b, 0, 1, next_gen(c, p, b, 0))] = 1'b1;
      first = walked_grant(send_grant(c, p, b, ndi, 0, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(first, 3000);
      check_charge(first, 0, 0, 1'b1, 100, {name, ": first grant"});
      check_charge(first, 0, 1, 1'b1, 100, {name, ": first grant"});
      check_word(first, 8'h00, 8'h00, {name, ": first grant, code block 1 failed"});
      wait_quiet(1000);
      expect_free(c, 0, name, "with the failed buffer of code block 1 held");

      // one code block, with no budget left
      read_drops(c, expired, timeouts);
      short_grant = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h01, 0, 1, 1, short_ticks, 100),
                                 name);
      wait_grant_done(short_grant, 3000);
      check_charge(short_grant, 0, 0, 1'b0, 100, {name, ": new data of one code block"});
      check_word(short_grant, 8'h00, 8'h01, {name, ": new data of one code block"});
      wait_quiet(1000);
      expect_drops(c, expired + 1, timeouts + 1, name, "after the grant of one code block");
      expect_free(c, 0, name, "with code block 1 still held");

      // two code blocks again
      wait_cycles(40);
      clear_log();
      log_on = 1'b1;
      wide = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(wide, 3000);
      log_on = 1'b0;
      check_jobs(wide, 2, 0, {name, ": new data of two code blocks"});
      check_charge(wide, 0, 1, 1'b1, 0, {name, ": held code block 1 above the last count charged 0"});
      check_charge(wide, 0, 0, 1'b1, 100, {name, ": code block 0 charged 100 after the release"});
      check_order(c, p, 0, 1, p, 0, 0, {name, ": new data of two code blocks"});
      check_word(wide, 8'h01, 8'h00, {name, ": new data of two code blocks"});
      wait_quiet(1000);
      expect_drops(c, expired + 1, timeouts + 1, name, "after the grant of two code blocks");
      expect_free(c, 100, name, "once both buffers passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);

      // room for both code blocks
      c = 3;
      read_drops(c, expired, timeouts);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd300);
      script_fail[make_job_key(c, p, b, 0, 1, next_gen(c, p, b, 0))] = 1'b1;
      first = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(first, 3000);
      check_word(first, 8'h00, 8'h00, {name, ": first grant on carrier 3, code block 1 failed"});
      wait_quiet(1000);
      expect_free(c, 200, name, "with the failed buffer of code block 1 held");
      wait_cycles(40);
      ndi = new_data_ndi(c, p, b);
      short_grant = walked_grant(send_grant(c, p, b, ndi, 0, 8'h01, 0, 1, 1, ticks, 100), name);
      wait_grant_done(short_grant, 3000);
      check_jobs(short_grant, 1, 0, {name, ": new data of one code block on carrier 3"});
      check_charge(short_grant, 0, 0, 1'b1, 100, {name, ": new data of one code block on carrier 3"});
      check_word(short_grant, 8'h01, 8'h00, {name, ": new data of one code block beside the buffer above its count"});
      wait_quiet(1000);
      expect_free(c, 200, name, "with code block 1 still held");

      // the same data again has passed
      t = tb_index(3'(c), 4'(p), 1'(b));
      watch_on[t] = 1'b1;
      watch_jobs[t] = 0;
      wait_cycles(40);
      same = walked_grant(send_grant(c, p, b, ndi, 1, 8'h01, 0, 1, 1, ticks, 100), name);
      wait_grant_done(same, 3000);
      wait_quiet(1000);
      if (watch_jobs[t] > 0)
        fail($sformatf("%s: %0d jobs for a grant of passed data, the first %s", name, watch_jobs[t],
                       job_text(watch_first[t])));
      watch_on.delete(t);
      check_word(same, 8'h01, 8'h00, {name, ": grant of the same data"});

      // the kept buffer is charged 0 once covered again
      wait_cycles(40);
      wide = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(wide, 3000);
      check_charge(wide, 0, 1, 1'b1, 0, {name, ": held code block 1 on carrier 3 charged 0"});
      check_charge(wide, 0, 0, 1'b1, 100, {name, ": code block 0 on carrier 3"});
      check_word(wide, 8'h01, 8'h00, {name, ": new data of two code blocks on carrier 3"});
      wait_quiet(1000);
      expect_drops(c, expired, timeouts, name, "on carrier 3");
      expect_free(c, 300, name, "once both buffers passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
      audit();
    endtask

    // A carrier budget of one footprint of 100 units and two CBGs of one
    // code block. CBG 0 passes and CBG 1 fails, so its buffer holds all 100
    // units. New data of both CBGs makes a job of charge 100 for CBG 0 and
    // one of charge 0 for CBG 1, with one cut-off. The job of charge 0 goes
    // ahead, and its pass releases the units for CBG 0. Then a held buffer
    // of another transport block spends the budget again, and two grants
    // with one cut-off follow, a fresh transport block charged 100 first and
    // the held one charged 0 second. The job of charge 0 again goes ahead.
    static task automatic held_cbg_behind_full();
      string name;
      int c;
      int p;
      int b;
      int ticks;
      int first;
      int retx;
      int full;
      int expired;
      int timeouts;
      logic [15:0] deadline;

      name = "held_cbg_behind_full";
      add_case(name);
      set_ports(100, 30);
      fail_percent = 0;
      c = 1;
      p = 11;
      b = 0;
      expect_unused(c, p, b, name);
      ticks = int'(cfg_cutoff_lead[c]) + 3;
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd100);

      script_fail[make_job_key(c, p, b, 1, 0, next_gen(c, p, b, 1))] = 1'b1;
      first = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h03, 0, 2, 1, ticks, 100), name);
      wait_grant_done(first, 3000);
      check_charge(first, 0, 0, 1'b1, 100, {name, ": first grant"});
      check_charge(first, 1, 0, 1'b1, 100, {name, ": first grant"});
      check_word(first, 8'h01, 8'h00, {name, ": first grant, CBG 1 failed"});
      wait_quiet(1000);
      expect_free(c, 0, name, "with the failed buffer of CBG 1 held");

      // new data of both CBGs
      read_drops(c, expired, timeouts);
      wait_cycles(40);
      clear_log();
      log_on = 1'b1;
      retx = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h03, 0, 2, 1, ticks, 100), name);
      wait_grant_done(retx, 3000);
      log_on = 1'b0;
      check_jobs(retx, 2, 0, {name, ": new data"});
      check_charge(retx, 1, 0, 1'b1, 0, {name, ": held CBG 1 charged 0"});
      check_charge(retx, 0, 0, 1'b1, 100, {name, ": CBG 0 charged 100 after the release"});
      check_order(c, p, 1, 0, p, 0, 0, {name, ": new data"});
      check_word(retx, 8'h03, 8'h00, {name, ": new data"});
      wait_quiet(1000);
      expect_drops(c, expired, timeouts, name, "after the new data");
      expect_free(c, 100, name, "once both buffers passed");

      // a held buffer on another transport block
      expect_unused(c, 12, b, name);
      expect_unused(c, 13, b, name);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd100);
      script_fail[make_job_key(c, 12, b, 0, 0, next_gen(c, 12, b, 0))] = 1'b1;
      first = walked_grant(send_grant(c, 12, b, new_data_ndi(c, 12, b), 0, 8'h01, 0, 1, 1, ticks, 100), name);
      wait_grant_done(first, 3000);
      check_word(first, 8'h00, 8'h00, {name, ": process 12, its code block failed"});
      wait_quiet(1000);
      expect_free(c, 0, name, "with the failed buffer of process 12 held");

      // Grants of two transport blocks with one cut-off, the one charged in
      // full first, so that only the order of equal cut-offs puts the held
      // job ahead.
      wait_cycles(40);
      clear_log();
      log_on = 1'b1;
      deadline = now_hi(cycle) + 16'(ticks);
      full = walked_grant(send_grant_at(c, 13, b, new_data_ndi(c, 13, b), 0, 8'h01, 0, 1, 1, deadline, 100), name);
      retx = walked_grant(send_grant_at(c, 12, b, new_data_ndi(c, 12, b), 0, 8'h01, 0, 1, 1, deadline, 100), name);
      wait_grant_done(full, 3000);
      wait_grant_done(retx, 3000);
      log_on = 1'b0;
      check_charge(full, 0, 0, 1'b1, 100, {name, ": process 13 charged 100 after the release"});
      check_charge(retx, 0, 0, 1'b1, 0, {name, ": held process 12 charged 0"});
      check_order(c, 12, 0, 0, 13, 0, 0, {name, ": two grants of one cut-off"});
      check_word(full, 8'h01, 8'h00, {name, ": process 13"});
      check_word(retx, 8'h01, 8'h00, {name, ": process 12"});
      wait_quiet(1000);
      expect_drops(c, expired, timeouts, name, "after the two grants of one cut-off");
      expect_free(c, 100, name, "once both buffers passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
      audit();
    endtask

    // A carrier budget of one footprint of 100 units and eight CBGs of two
    // code blocks, whose 16 full-charge tokens fill the ready list. In the
    // first grant every decode passes but that of CBG 7 code block 0, whose
    // buffer keeps the 100 units, so the jobs that had not left before it
    // never fit and are dropped at their cut-off. Equal keys leave in a free
    // order once the list is full, so which jobs those are is read from the
    // dispatch log, and the word, the drops and the timeouts follow from it.
    // New data then reads the CBGs that had not all passed first, and its
    // held job goes out first at charge 0 past the full charges. Its pass
    // releases the units, and the other 15 follow one at a time, in any
    // order, each charged 100.
    static task automatic held_cbg_deep();
      string name;
      int c;
      int p;
      int b;
      int ticks;
      int first;
      int retx;
      int expired;
      int timeouts;
      int held_at;
      int dropped;
      int closed;
      bit sent;
      logic [7:0] ack;
      logic [7:0] timeout;
      job_t seen [$];
      int cbgs [$];
      int cbs [$];
      int charges [$];

      name = "held_cbg_deep";
      add_case(name);
      set_ports(100, 30);
      fail_percent = 0;
      c = 2;
      p = 12;
      b = 0;
      expect_unused(c, p, b, name);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd100);
      read_drops(c, expired, timeouts);

      // Jobs leave about 40 cycles apart here, so the shortest room of one
      // tick (800 cycles) covers all 16.
      ticks = int'(cfg_cutoff_lead[c]) + 2;

      // CBG 7 code block 0 fails
      script_fail[make_job_key(c, p, b, 7, 0, next_gen(c, p, b, 7))] = 1'b1;
      clear_log();
      log_on = 1'b1;
      first = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'hff, 0, 8, 2, ticks, 100), name);
      wait_grant_done(first, 4000);
      log_on = 1'b0;

      // the failed buffer spends the budget, so it is the last job out
      foreach (log_word[n])
        if (log_carrier[n] == c)
          seen.push_back(log_word[n]);
      held_at = -1;
      foreach (seen[n])
        if (int'(seen[n].process) == p && int'(seen[n].tb) == b && int'(seen[n].cbg) == 7 && int'(seen[n].cb) == 0)
          held_at = n;
      if (held_at < 0)
        fail($sformatf("%s: first grant: CBG 7 code block 0 not dispatched, %0d jobs were", name, seen.size()));
      else if (held_at != seen.size() - 1)
        fail($sformatf("%s: first grant: %0d jobs dispatched after CBG 7 code block 0, whose failed buffer keeps the whole budget",
                       name, seen.size() - 1 - held_at));
      $display("%s: first grant dispatched %0d of 16 jobs, CBG 7 code block 0 in place %0d", name, seen.size(),
               held_at);

      // word, drops and timeouts of that outcome
      ack = 8'h00;
      timeout = 8'h00;
      dropped = 0;
      for (int cbg = 0; cbg < 8; cbg++) begin
        ack[cbg] = cbg != 7;
        for (int cb = 0; cb < 2; cb++) begin
          sent = 1'b0;
          foreach (seen[n])
            if (int'(seen[n].process) == p && int'(seen[n].tb) == b && int'(seen[n].cbg) == cbg &&
                int'(seen[n].cb) == cb)
              sent = 1'b1;
          check_charge(first, cbg, cb, sent, 100, {name, ": first grant"});
          if (!sent) begin
            ack[cbg] = 1'b0;
            timeout[cbg] = 1'b1;
            dropped++;
          end
        end
      end
      closed = $countones(timeout);
      if (seen.size() + dropped != 16)
        fail($sformatf("%s: first grant: %0d jobs dispatched on carrier %0d and %0d dropped, expected 16 in all", name,
                       seen.size(), c, dropped));
      check_word(first, ack, timeout, {name, ": first grant, CBG 7 code block 0 failed"});
      wait_quiet(1000);
      expect_drops(c, expired + dropped, timeouts + closed, name, "after the first grant");
      expect_free(c, 0, name, "with the failed buffer of CBG 7 code block 0 held");

      // new data of all eight CBGs, 16 jobs in at least two ticks
      ticks = int'(cfg_cutoff_lead[c]) + 3;
      wait_cycles(40);
      clear_log();
      log_on = 1'b1;
      retx = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'hff, 0, 8, 2, ticks, 100), name);
      wait_grant_done(retx, 4000);
      log_on = 1'b0;
      check_jobs(retx, 16, 0, {name, ": new data"});
      check_charge(retx, 7, 0, 1'b1, 0, {name, ": held CBG 7 code block 0 charged 0"});
      check_charge(retx, 7, 1, 1'b1, 100, {name, ": CBG 7 code block 1 charged 100"});
      for (int cbg = 0; cbg < 7; cbg++)
        for (int cb = 0; cb < 2; cb++)
          check_charge(retx, cbg, cb, 1'b1, 100, {name, ": new data"});
      cbgs = {7, 7};
      cbs = {0, 1};
      charges = {0, 100};
      for (int cbg = 0; cbg < 7; cbg++)
        for (int cb = 0; cb < 2; cb++) begin
          cbgs.push_back(cbg);
          cbs.push_back(cb);
          charges.push_back(100);
        end
      check_first_then_any(c, p, b, cbgs, cbs, charges, {name, ": new data"});
      check_word(retx, 8'hff, 8'h00, {name, ": new data"});
      wait_quiet(1000);
      expect_drops(c, expired + dropped, timeouts + closed, name, "after the new data");
      expect_free(c, 100, name, "once every buffer passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
      audit();
    endtask

    // A carrier budget of 300 units. New data of a CBG of two code blocks at
    // a footprint of 100 leaves code block 1 held at 100. New data of one
    // code block at 150 has no work on it, so its decision writes the level
    // of 100 back as the footprint, and code block 0 is charged the larger of
    // 150 and the level. New data of two code blocks at 150 then charges held
    // code block 1 its growth of 50 and code block 0 150, which take the
    // last 200 units.
    static task automatic level_written_back();
      string name;
      int c;
      int p;
      int b;
      int ticks;
      int first;
      int short_grant;
      int wide;
      int expired;
      int timeouts;

      name = "level_written_back";
      add_case(name);
      set_ports(100, 30);
      fail_percent = 0;
      c = 3;
      p = 13;
      b = 0;
      expect_unused(c, p, b, name);
      ticks = int'(cfg_cutoff_lead[c]) + 3;
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd300);
      read_drops(c, expired, timeouts);

      // code block 1 fails at 100
      script_fail[make_job_key(c, p, b, 0, 1, next_gen(c, p, b, 0))] = 1'b1;
      first = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(first, 3000);
      check_charge(first, 0, 0, 1'b1, 100, {name, ": first grant"});
      check_charge(first, 0, 1, 1'b1, 100, {name, ": first grant"});
      check_word(first, 8'h00, 8'h00, {name, ": first grant, code block 1 failed"});
      wait_quiet(1000);
      expect_free(c, 200, name, "with code block 1 held at 100");

      // one code block at 150, its result held back
      wait_cycles(40);
      script_hold[make_job_key(c, p, b, 0, 0, next_gen(c, p, b, 0))] = 1'b1;
      short_grant = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h01, 0, 1, 1, ticks, 150),
                                 name);
      wait_jobs_seen(short_grant, 1, 3000);
      wait_cycles(10);
      expect_free(c, 50, name, "while code block 0 of the grant at 150 is decoded");
      release_held(c, p, b, -1);
      wait_grant_done(short_grant, 3000);
      check_jobs(short_grant, 1, 0, {name, ": new data of one code block at 150"});
      check_charge(short_grant, 0, 0, 1'b1, 150, {name, ": code block 0 charged the larger of 150 and the level"});
      check_word(short_grant, 8'h01, 8'h00, {name, ": new data of one code block at 150"});
      wait_quiet(1000);
      expect_free(c, 200, name, "with code block 1 still held at 100");

      // two code blocks at 150, their results held back
      wait_cycles(40);
      for (int cb = 0; cb < 2; cb++)
        script_hold[make_job_key(c, p, b, 0, cb, next_gen(c, p, b, 0))] = 1'b1;
      wide = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h01, 0, 1, 2, ticks, 150), name);
      wait_jobs_seen(wide, 2, 3000);
      wait_cycles(10);
      expect_free(c, 0, name, "while both code blocks of the grant at 150 are decoded");
      release_held(c, p, b, -1);
      wait_grant_done(wide, 3000);
      check_jobs(wide, 2, 0, {name, ": new data of two code blocks at 150"});
      check_charge(wide, 0, 1, 1'b1, 50, {name, ": held code block 1 charged its growth from the level of 100"});
      check_charge(wide, 0, 0, 1'b1, 150, {name, ": code block 0 charged 150"});
      check_word(wide, 8'h01, 8'h00, {name, ": new data of two code blocks at 150"});
      wait_quiet(1000);
      expect_drops(c, expired, timeouts, name, "after the grants at 150");
      expect_free(c, 300, name, "once both buffers passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
      audit();
    endtask

    // Two CBGs of one code block, CBG 0 passed and CBG 1 held. New data past
    // its cut-off on arrival starts on an idle partition, and its walk reads
    // CBG 1 alone, as the only CBG that had not all passed. Its decision is
    // dropped and CBG 0 is left unread, so only CBG 1 has its generation
    // bumped, and its code block stays held. The next new data carries both
    // CBGs with the generations that this leaves and charges CBG 1 nothing.
    static task automatic cut_walk_reads_held();
      string name;
      int c;
      int p;
      int b;
      int ticks;
      int first;
      int cut;
      int again;
      int gens [2];

      name = "cut_walk_reads_held";
      add_case(name);
      c = 1;
      p = 14;
      b = 0;
      expect_unused(c, p, b, name);
      ticks = int'(cfg_cutoff_lead[c]) + 3;
      gens[0] = next_gen(c, p, b, 0);
      gens[1] = next_gen(c, p, b, 1);
      script_fail[make_job_key(c, p, b, 1, 0, gens[1])] = 1'b1;
      first = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h03, 0, 2, 1, ticks, 8), name);
      wait_grant_done(first, 1000);
      check_word(first, 8'h01, 8'h00, {name, ": first grant, CBG 1 failed"});
      wait_quiet(1000);

      // past its cut-off
      cut = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h03, 0, 2, 1, -1, 8), name);
      wait_grant_done(cut, 1000);
      check_late_word(cut, 8'h00, 8'h03, {name, ": walk past its cut-off"});
      wait_quiet(1000);

      // both CBGs again
      again = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h03, 0, 2, 1, ticks, 8), name);
      wait_grant_done(again, 1000);
      check_jobs(again, 2, 0, {name, ": new data after the cut walk"});
      check_gen(again, 0, 0, 2'(gens[0] + 1), {name, ": CBG 0, left unread by the cut walk"});
      check_gen(again, 1, 0, 2'(gens[1] + 2), {name, ": CBG 1, read by the cut walk"});
      check_charge(again, 1, 0, 1'b1, 0, {name, ": held CBG 1 charged 0"});
      check_charge(again, 0, 0, 1'b1, 8, {name, ": CBG 0"});
      check_word(again, 8'h03, 8'h00, {name, ": new data after the cut walk"});
      wait_quiet(1000);
    endtask

    static function automatic void check_gen(input int gid, input int cbg, input int cb, input logic [1:0] gen,
                                             input string name);
      job_t j;
      foreach (pool_grant[key])
        if (pool_grant[key] == gid) begin
          j = pool_word[key];
          if (int'(j.cbg) == cbg && int'(j.cb) == cb && j.gen != gen)
            fail($sformatf("bench: %s: job of CBG %0d code block %0d predicted with generation %0d, the rules give %0d",
                           name, cbg, cb, j.gen, gen));
        end
    endfunction

    // a transport block that no grant of the run has touched
    static function automatic void expect_unused(input int c, input int p, input int b, input string name);
      int t;
      bit used;
      t = tb_index(3'(c), 4'(p), 1'(b));
      used = tb_seen[t] || tb_unknown[t] || tb_queue[t].size() > 0;
      for (int g = 0; g < 8; g++)
        used = used || desc_valid[cbg_index(3'(c), 4'(p), 1'(b), 3'(g))];
      if (used)
        fail($sformatf("%s: carrier %0d process %0d tb %0d was used before the case", name, c, p, b));
    endfunction

    // The CBG that a walk of these CBGs reads last. Those whose all-passed
    // bit is clear at the start are read first, then the others, each in
    // ascending order.
    static function automatic int last_walked(input int c, input int p, input int b, input logic [7:0] work);
      int last;
      last = -1;
      for (int i = 0; i < 8; i++)
        if (work[i] && !cbg_all_passed[cbg_index(3'(c), 4'(p), 1'(b), 3'(i))])
          last = i;
      for (int i = 0; i < 8; i++)
        if (work[i] && cbg_all_passed[cbg_index(3'(c), 4'(p), 1'(b), 3'(i))])
          last = i;
      return last;
    endfunction

    // every job of carrier c in the dispatch log, by CBG and code block
    static function automatic void check_sequence(input int c, input int cbgs [$], input int cbs [$],
                                                  input string name);
      job_t seen [$];
      foreach (log_word[n])
        if (log_carrier[n] == c)
          seen.push_back(log_word[n]);
      if (seen.size() != cbgs.size())
        fail($sformatf("%s: %0d jobs dispatched on carrier %0d, expected %0d", name, seen.size(), c, cbgs.size()));
      foreach (seen[n])
        if (n < cbgs.size() && (int'(seen[n].cbg) != cbgs[n] || int'(seen[n].cb) != cbs[n])) begin
          fail($sformatf("%s: job %0d dispatched on carrier %0d is %s, expected CBG %0d code block %0d", name, n, c,
                         job_text(seen[n]), cbgs[n], cbs[n]));
          return;
        end
    endfunction

    // every job of carrier c in the dispatch log once, with its charge, the first entry first
    static function automatic void check_first_then_any(input int c, input int p, input int b, input int cbgs [$],
                                                         input int cbs [$], input int charges [$], input string name);
      job_t seen [$];
      int hits;
      foreach (log_word[n])
        if (log_carrier[n] == c)
          seen.push_back(log_word[n]);
      if (seen.size() != cbgs.size())
        fail($sformatf("%s: %0d jobs dispatched on carrier %0d, expected %0d", name, seen.size(), c, cbgs.size()));
      if (seen.size() == 0)
        return;
      if (int'(seen[0].process) != p || int'(seen[0].tb) != b || int'(seen[0].cbg) != cbgs[0] ||
          int'(seen[0].cb) != cbs[0] || int'(seen[0].charge) != charges[0])
        fail($sformatf("%s: first job dispatched on carrier %0d is %s, expected process %0d tb %0d CBG %0d code block %0d charge %0d",
                       name, c, job_text(seen[0]), p, b, cbgs[0], cbs[0], charges[0]));

      // each job once, with its charge
      foreach (cbgs[k]) begin
        hits = 0;
        foreach (seen[n])
          if (int'(seen[n].process) == p && int'(seen[n].tb) == b && int'(seen[n].cbg) == cbgs[k] &&
              int'(seen[n].cb) == cbs[k]) begin
            hits++;
            if (int'(seen[n].charge) != charges[k])
              fail($sformatf("%s: job %0d dispatched on carrier %0d is %s, expected charge %0d", name, n, c,
                             job_text(seen[n]), charges[k]));
          end
        if (hits != 1)
          fail($sformatf("%s: CBG %0d code block %0d of process %0d tb %0d dispatched %0d times on carrier %0d, expected once",
                         name, cbgs[k], cbs[k], p, b, hits, c));
      end
    endfunction

    static function automatic void clear_log();
      log_cycle.delete();
      log_charge.delete();
      log_carrier.delete();
      log_cutoff.delete();
      log_word.delete();
    endfunction

    // the first two jobs of carrier c in the dispatch log, by process, CBG and code block
    static function automatic void check_order(input int c, input int first_p, input int first_cbg, input int first_cb,
                                               input int second_p, input int second_cbg, input int second_cb,
                                               input string name);
      job_t seen [$];
      foreach (log_word[n])
        if (log_carrier[n] == c)
          seen.push_back(log_word[n]);
      if (seen.size() < 2) begin
        fail($sformatf("%s: %0d jobs dispatched on carrier %0d, expected process %0d CBG %0d code block %0d and then process %0d CBG %0d code block %0d",
                       name, seen.size(), c, first_p, first_cbg, first_cb, second_p, second_cbg, second_cb));
        return;
      end
      if (int'(seen[0].process) != first_p || int'(seen[0].cbg) != first_cbg || int'(seen[0].cb) != first_cb ||
          int'(seen[1].process) != second_p || int'(seen[1].cbg) != second_cbg || int'(seen[1].cb) != second_cb)
        fail($sformatf("%s: jobs dispatched as %s, then %s, expected process %0d CBG %0d code block %0d first", name,
                       job_text(seen[0]), job_text(seen[1]), first_p, first_cbg, first_cb));
    endfunction

    // jobs dropped at their cut-off, in partition c and at the top's head
    // buffers, and the CBGs of partition c closed at their cut-off
    static task automatic read_drops(input int c, output int expired, output int timeouts);
      logic [31:0] data;
      reg_rd(part_addr(c, PREG_EXPIRED), data);
      expired = int'(data);
      reg_rd(top_addr(REG_EXPIRED_DROPS), data);
      expired += int'(data);
      reg_rd(part_addr(c, PREG_TIMEOUTS), data);
      timeouts = int'(data);
    endtask

    static task automatic expect_drops(input int c, input int expired, input int timeouts, input string name,
                                       input string what);
      int seen_expired;
      int seen_timeouts;
      read_drops(c, seen_expired, seen_timeouts);
      if (seen_expired != expired || seen_timeouts != timeouts)
        fail($sformatf("%s: EXPIRED of partition %0d and EXPIRED_DROPS add up to %0d and TIMEOUTS reads %0d %s, expected %0d and %0d",
                       name, c, seen_expired, seen_timeouts, what, expired, timeouts));
    endtask

    // one carrier with one-block CBGs
    static task automatic test_single();
      int latency;
      int window;
      longint jobs_start;
      real rate;
      real limit;

      latency = 40;
      window = 2000;
      watchdog_cycles = 20000;
      bring_up(799, 2, 60000, 65000);
      set_ports(100, latency);
      source_first = 5;
      source_last = 5;
      source_cb_max = 1;
      source_cbgs = 8;
      source_limit = 14;
      source_depth = 3;
      source_on = 1'b1;
      while (jobs_seen < 300 && cycle < 12000)
        @(posedge clk);
      jobs_start = jobs_seen;
      wait_cycles(window);
      rate = real'(jobs_seen - jobs_start) / real'(window);
      // the descriptor bank takes two cycles a CBG of one code block
      limit = 0.5;
      $display("FIGURE single_carrier_jobs_per_cycle %0.4f", rate);
      $display("single carrier limit with CBGs of one code block: %0.4f jobs a cycle (D = %0d)", limit, latency);
      if (rate > limit + 2.0 / real'(window))
        fail($sformatf("one carrier reached %0.4f jobs a cycle, above its limit %0.4f", rate, limit));
      source_on = 1'b0;
      wait_quiet(6000);
      audit();
      open_table_full();
    endtask

    // Every entry of carrier 5's open-CBG table waits for code block 31 of
    // a CBG of 32 code blocks. One entry of the second quarter then frees,
    // and a grant of two CBGs must open its second CBG only into an entry
    // that has freed since. While that walk waits, with fb_ready low, late
    // words fill the top's output queue and the partition's late-word store,
    // and the grant queued behind the walk must still start and make its
    // job. Every CBG passes once the held results go out.
    static task automatic open_table_full();
      string name;
      int taken [$];
      int t [16];
      int process [16];
      int tb [16];
      int ndi [16];
      int full [4];
      int pair;
      int late [10];
      int behind;
      longint stop;
      result_t r;
      int n;

      name = "open_table_full";
      add_case(name);
      watchdog_cycles = cycle + 8000;
      for (int k = 0; k < 16; k++) begin
        t[k] = clear_tb(5, taken);
        process[k] = (t[k] >> 1) & 15;
        tb[k] = t[k] & 1;
        ndi[k] = new_data_ndi(5, process[k], tb[k]);
      end

      // 32 openings hold the whole table
      for (int k = 0; k < 4; k++) begin
        for (int g = 0; g < 8; g++)
          script_hold[make_job_key(5, process[k], tb[k], g, 31, next_gen(5, process[k], tb[k], g))] = 1'b1;
        full[k] = walked_grant(send_grant(5, process[k], tb[k], ndi[k], 0, 8'hff, 0, 8, 32, 60, 8), name);
      end
      stop = cycle + 3000;
      while (held_word.size() < 32 && cycle < stop)
        @(posedge clk);
      if (held_word.size() < 32)
        fail($sformatf("%s: %0d of 32 jobs of code block 31 dispatched", name, held_word.size()));
      wait_cycles(100);

      // the first CBG of the second grant frees its entry
      n = 0;
      while (n < held_word.size()) begin
        r = held_word[n];
        if (r.process == process[1] && r.tb == tb[1] && r.cbg == 3'd0) begin
          result_due[held_port[n]].push_back(cycle);
          result_word[held_port[n]].push_back(held_word[n]);
          result_epoch[held_port[n]].push_back(held_epoch[n]);
          held_word.delete(n);
          held_port.delete(n);
          held_epoch.delete(n);
        end else begin
          n++;
        end
      end
      wait_cycles(100);

      // two CBGs for one free entry, the first held open
      fb_ready_percent = 0;
      script_hold[make_job_key(5, process[4], tb[4], 0, 0, next_gen(5, process[4], tb[4], 0))] = 1'b1;
      pair = walked_grant(send_grant(5, process[4], tb[4], ndi[4], 0, 8'h03, 0, 2, 1, 60, 8), name);
      wait_cycles(100);

      // six late words fill the merge's input buffer and output queue, and
      // four the store
      for (int k = 0; k < 10; k++) begin
        late[k] = late_grant(send_grant(5, process[5 + k], tb[5 + k], ndi[5 + k], 0, 8'h01, 0, 1, 1, 0, 8), name);
        grant_check_deadline[late[k]] = 1'b0;
      end
      behind = walked_grant(send_grant(5, process[15], tb[15], ndi[15], 0, 8'h01, 0, 1, 1, 60, 8), name);
      wait_cycles(100);
      if (dispatched_of(pair) != 1)
        fail($sformatf("%s: %0d jobs of two CBGs made with one entry free", name, dispatched_of(pair)));

      // the walk ends, and the grant behind it starts beside a full store
      release_held(5, process[4], tb[4], -1);
      stop = cycle + 400;
      while (dispatched_of(behind) == 0 && cycle < stop)
        @(posedge clk);
      if (dispatched_of(behind) == 0)
        fail($sformatf("%s: grant behind the walk made no job in 400 cycles while late words of other transport blocks filled the store",
                       name));
      fb_ready_percent = 100;

      wait_grant_done(pair, 1000);
      check_jobs(pair, 2, 0, {name, ": two CBGs with one entry free"});
      check_word(pair, 8'h03, 8'h00, {name, ": two CBGs with one entry free"});
      for (int k = 0; k < 10; k++) begin
        wait_grant_done(late[k], 1000);
        check_late_word(late[k], 8'h00, 8'h01, $sformatf("%s: late word %0d", name, k));
      end
      wait_grant_done(behind, 1000);
      check_word(behind, 8'h01, 8'h00, {name, ": grant behind the walk"});

      release_held(5, -1, -1, -1);
      for (int k = 0; k < 4; k++) begin
        wait_grant_done(full[k], 1000);
        check_jobs(full[k], 256, 0, $sformatf("%s: grant %0d of 32 code blocks a CBG", name, k));
        check_word(full[k], 8'hff, 8'h00, $sformatf("%s: grant %0d of 32 code blocks a CBG", name, k));
      end
      wait_quiet(2000);
      audit();
    endtask

    // combine, flush and feedback bitmaps over retransmissions
    static task automatic test_retx();
      int gid;
      int gid2;
      int latency;
      int far_grants [8];
      int slot_grants [128];
      int waiting [8];
      int same_ndi [8];
      int held;
      int ndi;
      longint stop;
      logic [15:0] far;
      result_t r;
      string only;

      watchdog_cycles = 20000;
      bring_up(799, 2, 60000, 65000);
      set_ports(100, 30);
      fail_percent = 0;
      feedback_deadline_check = 1'b1;

      // +only=NAME runs one case alone
      only = "";
      void'($value$plusargs("only=%s", only));
      if (only == "older_data_pass_bits") begin
        older_data_pass_bits();
        return;
      end
      if (only == "cb_shift_write") begin
        cb_shift_write();
        return;
      end
      if (only == "new_data_clears_passed") begin
        new_data_clears_passed();
        return;
      end
      if (only == "new_data_keeps_current") begin
        new_data_keeps_current();
        return;
      end
      if (only != "")
        fail($sformatf("no case %s in test retx", only));

      // partial failure, retransmissions, and new data queued behind the last of them
      script_fail[make_job_key(2, 3, 1, 1, 1, 1)] = 1'b1;
      for (int cb = 0; cb < 3; cb++)
        script_fail[make_job_key(2, 3, 1, 2, cb, 1)] = 1'b1;
      script_fail[make_job_key(2, 3, 1, 2, 2, 2)] = 1'b1;
      script_iter[make_job_key(2, 3, 1, 2, 2, 2)] = 7;
      gid = send_grant(2, 3, 1, 0, 0, 8'h0f, 0, 4, 3, 60, 24);
      grant_check_deadline[gid] = 1'b1;
      wait_grant_done(gid, 2000);
      wait_cycles(40);
      gid = send_grant(2, 3, 1, 0, 1, 8'h06, 0, 4, 3, 60, 24);
      grant_check_deadline[gid] = 1'b1;
      wait_grant_done(gid, 2000);
      wait_cycles(40);
      gid = send_grant(2, 3, 1, 0, 2, 8'hf4, 0, 4, 3, 60, 28);
      grant_check_deadline[gid] = 1'b1;
      wait_grant_done(gid, 2000);
      wait_cycles(40);
      gid = send_grant(2, 3, 1, 0, 3, 8'h01, 1, 4, 3, 60, 24);
      grant_check_deadline[gid] = 1'b1;
      gid2 = send_grant(2, 3, 1, 1, 0, 8'h0f, 0, 4, 3, 60, 24);
      grant_check_deadline[gid2] = 1'b1;
      wait_grant_done(gid2, 4000);
      if (grant_taken_at[gid2] >= grant_feedback_at[gid])
        fail("bench: new data was not queued behind the retransmission");
      wait_quiet(3000);

      // the first seven CBGs passed: the job of the eighth still leaves within 12 cycles
      script_fail[make_job_key(6, 9, 0, 7, 0, 1)] = 1'b1;
      gid = send_grant(6, 9, 0, 1, 0, 8'hff, 0, 8, 1, 60, 16);
      wait_grant_done(gid, 3000);
      wait_quiet(2000);
      wait_cycles(40);
      gid = send_grant(6, 9, 0, 1, 1, 8'hff, 0, 8, 1, 60, 16);
      wait_grant_done(gid, 3000);
      latency = int'(grant_first_job[gid] - grant_taken_at[gid]);
      $display("retransmission with seven passed CBGs: first job %0d cycles after the grant", latency);
      if (grant_first_job[gid] < 0 || latency > 12)
        fail($sformatf("first job of a retransmission whose first seven CBGs passed left %0d cycles after the grant, bound 12",
                       latency));
      wait_quiet(2000);

      // a held CBG flushed by cbgfi: its failed buffers are charged only their growth
      script_fail[make_job_key(4, 1, 0, 0, 1, 1)] = 1'b1;
      script_fail[make_job_key(4, 1, 0, 0, 3, 1)] = 1'b1;
      gid = send_grant(4, 1, 0, 0, 0, 8'h01, 0, 1, 4, 60, 20);
      wait_grant_done(gid, 2000);
      wait_cycles(40);
      gid = send_grant(4, 1, 0, 0, 1, 8'h01, 1, 1, 4, 60, 20);
      wait_grant_done(gid, 3000);
      wait_quiet(2000);

      // a grant whose CBGs all passed earlier: no job, feedback at once
      gid = send_grant(4, 1, 0, 0, 2, 8'h01, 0, 1, 4, 60, 20);
      wait_grant_done(gid, 1000);
      if (grant_first_job[gid] >= 0)
        fail("a grant whose CBGs had all passed produced a job");

      // new data after a grant of fewer CBGs
      // CBG 1 still holds the older data's NDI and pass bits, and its results
      // are held back so that feedback before them fails
      gid = send_grant(3, 6, 1, 0, 0, 8'h03, 0, 2, 3, 60, 12);
      wait_grant_done(gid, 2000);
      wait_cycles(40);
      gid = send_grant(3, 6, 1, 1, 0, 8'h01, 0, 1, 3, 60, 12);
      wait_grant_done(gid, 2000);
      wait_cycles(40);
      script_fail[make_job_key(3, 6, 1, 1, 2, next_gen(3, 6, 1, 1))] = 1'b1;
      for (int cb = 0; cb < 3; cb++)
        script_hold[make_job_key(3, 6, 1, 1, cb, next_gen(3, 6, 1, 1))] = 1'b1;
      gid = send_grant(3, 6, 1, 0, 0, 8'h03, 0, 2, 3, 60, 12);
      wait_jobs_seen(gid, 6, 1000);
      if (grant_jobs[gid] != 6)
        fail($sformatf("bench: new data after a grant of one CBG has %0d jobs, expected 6", grant_jobs[gid]));
      wait_cycles(100);
      if (grant_state[gid] == G_DONE)
        fail("feedback for new data left while the results of its CBG 1 were held back");
      release_held(3, 6, 1, -1);
      wait_grant_done(gid, 1000);
      wait_cycles(40);
      gid = send_grant(3, 6, 1, 0, 1, 8'h02, 0, 2, 3, 60, 16);
      wait_grant_done(gid, 2000);

      // three CBGs narrowing to one and back
      // CBG 2 is held, so its failed buffer is flushed and charged only its growth.
      script_fail[make_job_key(7, 10, 1, 2, 1, next_gen(7, 10, 1, 2))] = 1'b1;
      gid = send_grant(7, 10, 1, 1, 0, 8'h07, 0, 3, 2, 60, 20);
      wait_grant_done(gid, 2000);
      wait_cycles(40);
      gid = send_grant(7, 10, 1, 0, 0, 8'h01, 0, 1, 2, 60, 20);
      wait_grant_done(gid, 2000);
      wait_cycles(40);
      for (int cbg = 1; cbg < 3; cbg++)
        for (int cb = 0; cb < 2; cb++)
          script_hold[make_job_key(7, 10, 1, cbg, cb, next_gen(7, 10, 1, cbg))] = 1'b1;
      gid = send_grant(7, 10, 1, 1, 0, 8'h07, 0, 3, 2, 60, 24);
      wait_jobs_seen(gid, 6, 1000);
      if (grant_jobs[gid] != 6)
        fail($sformatf("bench: new data after a grant of one CBG has %0d jobs, expected 6", grant_jobs[gid]));
      wait_cycles(100);
      if (grant_state[gid] == G_DONE)
        fail("feedback for new data left while the results of its CBGs 1 and 2 were held back");
      release_held(7, 10, 1, -1);
      wait_grant_done(gid, 1000);
      wait_quiet(2000);

      // retransmissions that start at code block 28, with deadlines far ahead, on every carrier
      far = now_hi(cycle) + 16'h4000 + 16'd60;
      for (int c = 0; c < 8; c++) begin
        script_fail[make_job_key(c, 4, 1, 0, 28, 1)] = 1'b1;
        script_fail[make_job_key(c, 4, 1, 0, 30, 1)] = 1'b1;
        far_grants[c] = send_grant_at(c, 4, 1, 0, 0, 8'h01, 0, 1, 32, far + 16'(c), 4);
      end
      for (int c = 0; c < 8; c++)
        wait_grant_done(far_grants[c], 4000);
      wait_cycles(40);
      for (int c = 0; c < 8; c++)
        far_grants[c] = send_grant_at(c, 4, 1, 0, 1, 8'h01, 0, 1, 32, far + 16'(c), 4);
      for (int c = 0; c < 8; c++)
        wait_grant_done(far_grants[c], 2000);
      wait_quiet(2000);

      // retransmissions that start at code block 8, on every carrier
      for (int c = 0; c < 8; c++) begin
        same_ndi[c] = new_data_ndi(c, 5, 1);
        script_fail[make_job_key(c, 5, 1, 0, 8, next_gen(c, 5, 1, 0))] = 1'b1;
        far_grants[c] = send_grant(c, 5, 1, same_ndi[c], 0, 8'h01, 0, 1, 16, 60, 4);
      end
      for (int c = 0; c < 8; c++)
        wait_grant_done(far_grants[c], 2000);
      wait_cycles(40);
      for (int c = 0; c < 8; c++)
        far_grants[c] = send_grant(c, 5, 1, same_ndi[c], 1, 8'h01, 0, 1, 16, 60, 4);
      for (int c = 0; c < 8; c++) begin
        wait_grant_done(far_grants[c], 2000);
        if (grant_jobs[far_grants[c]] != 1)
          fail($sformatf("bench: the retransmission of carrier %0d has %0d jobs, expected 1",
                         c, grant_jobs[far_grants[c]]));
      end
      wait_quiet(2000);

      // every grant slot of every partition in use, and a grant waiting for one in each.
      // the deadlines are 352 ticks ahead, to set a middle bit of the stored cut-offs.
      for (int c = 0; c < 8; c++)
        for (int n = 0; n < 16; n++) begin
          script_hold[make_job_key(c, n, 0, 0, 0, next_gen(c, n, 0, 0))] = 1'b1;
          slot_grants[16 * c + n] = send_grant(c, n, 0, new_data_ndi(c, n, 0), 0, 8'h01, 0, 1, 1, 352, 4);
        end
      for (int c = 0; c < 8; c++)
        waiting[c] = send_grant(c, 0, 1, new_data_ndi(c, 0, 1), 0, 8'h01, 0, 1, 1, 352, 4);
      stop = cycle + 3000;
      held = 0;
      while (held < 128 && cycle < stop) begin
        @(posedge clk);
        held = 0;
        for (int n = 0; n < 128; n++)
          if (grant_first_job[slot_grants[n]] >= 0)
            held++;
      end
      if (held < 128)
        fail($sformatf("only %0d of 128 grants that fill every slot dispatched", held));
      for (int p = 0; p < 8; p++)
        reg_expect(part_addr(p, PREG_STATUS), 32'h0010_1001, 32'hffff_ffff,
                   $sformatf("partition %0d STATUS with every slot in use", p));
      reg_expect(top_addr(REG_STATUS), 32'h0000_0001, 32'h0000_0011, "STATUS with every slot in use");
      for (int c = 0; c < 8; c++)
        if (grant_first_job[waiting[c]] >= 0)
          fail($sformatf("a grant of carrier %0d started while every slot of its partition was in use", c));
      release_held(-1, 0, 0, -1);
      for (int c = 0; c < 8; c++)
        wait_grant_done(waiting[c], 2000);

      // with a slot free, new data for the transport block of each other slot waits for it
      for (int n = 1; n < 16; n++) begin
        for (int c = 0; c < 8; c++)
          waiting[c] = send_grant(c, n, 0, new_data_ndi(c, n, 0), 0, 8'h01, 0, 1, 1, 352, 4);
        wait_cycles(40);
        for (int c = 0; c < 8; c++)
          if (grant_first_job[waiting[c]] >= 0)
            fail($sformatf("a grant of carrier %0d process %0d started before the earlier grant of its transport block finished",
                           c, n));
        release_held(-1, n, 0, -1);
        for (int c = 0; c < 8; c++)
          wait_grant_done(waiting[c], 2000);
      end
      wait_quiet(2000);

      // a CBG that fails sixteen transmissions in a row, past the transmission count's limit
      ndi = new_data_ndi(5, 12, 1);
      for (int n = 0; n < 17; n++) begin
        script_fail[make_job_key(5, 12, 1, 0, 0, next_gen(5, 12, 1, 0))] = (n < 16);
        gid = send_grant(5, 12, 1, ndi, n % 4, 8'h01, 0, 1, 1, 60, 8);
        wait_grant_done(gid, 2000);
        wait_cycles(10);
      end
      wait_quiet(2000);

      // two results for one code block in one cycle, then the other code block
      script_hold[make_job_key(1, 7, 1, 0, 0, 1)] = 1'b1;
      script_hold[make_job_key(1, 7, 1, 0, 1, 1)] = 1'b1;
      gid = send_grant(1, 7, 1, 1, 0, 8'h01, 0, 1, 2, 60, 12);
      wait_jobs_seen(gid, 2, 1000);
      held_word.delete();
      held_port.delete();
      held_epoch.delete();
      r = '0;
      r.carrier = 3'd1;
      r.process = 4'd7;
      r.tb = 1'b1;
      r.gen = 2'd1;
      r.cb = 5'd0;
      r.crc_pass = 1'b0;
      r.iterations = 5'd3;
      inject_result(0, r);
      r.crc_pass = 1'b1;
      r.iterations = 5'd9;
      inject_result(1, r);
      wait_cycles(20);
      r.cb = 5'd1;
      r.crc_pass = 1'b1;
      r.iterations = 5'd2;
      inject_result(2, r);
      wait_grant_done(gid, 1000);
      wait_quiet(2000);
      audit();
      watchdog_cycles = cycle + 18000;
      older_data_pass_bits();
      cb_shift_write();
      new_data_clears_passed();
      watchdog_cycles = cycle + 6000;
      new_data_keeps_current();
    endtask

    // A grant that is not new data carries one CBG whose descriptor and pass
    // bits belong to older data with the same NDI. Its job, a flush, is
    // checked to be made, and the word to wait for its held result.
    static task automatic flush_before_ack(input int gid, input int cbg, input string name, input string what);
      longint stop;
      grant_t g;
      int unused [$];
      g = grant_word[gid];
      stop = cycle + 300;
      while (dispatched_of(gid) == 0 && grant_state[gid] != G_DONE && cycle < stop)
        @(posedge clk);
      wait_cycles(100);
      if (dispatched_of(gid) == 0)
        fail($sformatf("%s: %s made no job for CBG %0d, which holds older data's descriptor; a grant that is not new data combines only into a CBG flushed for the current data",
                       name, what, cbg));
      if (grant_state[gid] == G_DONE && grant_feedback_seen[gid][9 + cbg])
        fail($sformatf("%s: %s acknowledged CBG %0d before any decode of it passed: %s", name, what, cbg,
                       fb_text(grant_feedback_seen[gid])));
      release_held(g.carrier, g.process, g.tb, -1);
      wait_grant_done(gid, 1000);
      check_jobs(gid, 1, 0, {name, ": ", what});

      // a hold that no job took must not catch a later generation
      unused.delete();
      foreach (script_hold[key])
        if ((key >> 10) == tb_index(g.carrier, g.process, g.tb))
          unused.push_back(key);
      foreach (unused[n])
        script_hold.delete(unused[n]);
    endtask

    // CBGs left with the descriptors and pass bits of older data of the same
    // NDI, first by a transport block forgotten by a walk past its cut-off,
    // then by one forgotten by a late retransmission that overtook an older
    // one, which then starts as new data.
    static task automatic older_data_pass_bits();
      string name;
      int ndi;
      int gids [5];
      int holder;
      int older;
      int late;
      int retx;
      int key;

      name = "older_data_pass_bits";
      add_case(name);

      // six CBGs pass, then four of the other NDI, then new data of the first
      // NDI arrives past its cut-off and forgets the transport block
      ndi = new_data_ndi(0, 10, 1);
      gids[0] = walked_grant(send_grant(0, 10, 1, ndi, 0, 8'h3f, 0, 6, 1, 60, 8), name);
      wait_grant_done(gids[0], 1000);
      check_word(gids[0], 8'h3f, 8'h00, {name, ": first data"});
      gids[1] = walked_grant(send_grant(0, 10, 1, 1 - ndi, 0, 8'h0f, 0, 4, 1, 60, 8), name);
      wait_grant_done(gids[1], 1000);
      check_word(gids[1], 8'h0f, 8'h00, {name, ": second data"});
      gids[2] = walked_grant(send_grant(0, 10, 1, ndi, 0, 8'h3f, 0, 6, 1, 0, 8), name);
      wait_grant_done(gids[2], 1000);
      check_late_word(gids[2], 8'h00, 8'h3f, {name, ": third data past its cut-off"});

      // retransmissions of the third data, taken as new data, then as the same
      gids[3] = walked_grant(send_grant(0, 10, 1, ndi, 1, 8'h04, 0, 6, 1, 60, 8), name);
      wait_grant_done(gids[3], 1000);
      check_jobs(gids[3], 1, 0, {name, ": retransmission of CBG 2 after the forget"});
      check_word(gids[3], 8'h04, 8'h00, {name, ": retransmission of CBG 2 after the forget"});
      script_hold[make_job_key(0, 10, 1, 5, 0, next_gen(0, 10, 1, 5))] = 1'b1;
      gids[4] = walked_grant(send_grant(0, 10, 1, ndi, 2, 8'h20, 0, 6, 1, 60, 8), name);
      flush_before_ack(gids[4], 5, name, "retransmission of CBG 5 of the third data");
      check_word(gids[4], 8'h24, 8'h00, {name, ": retransmission of CBG 5 of the third data"});

      // CBG 0 fails, CBG 1 passes
      ndi = new_data_ndi(1, 11, 1);
      script_fail[make_job_key(1, 11, 1, 0, 0, next_gen(1, 11, 1, 0))] = 1'b1;
      gids[0] = walked_grant(send_grant(1, 11, 1, ndi, 0, 8'h03, 0, 2, 1, 60, 8), name);
      wait_grant_done(gids[0], 1000);
      check_word(gids[0], 8'h02, 8'h00, {name, ": data with two CBGs"});

      // Retransmissions of CBG 0: the first holds its slot with its result
      // held, the second waits for that slot, and the third goes late ahead
      // of it, so that the transport block is forgotten and the second
      // starts as new data.
      key = make_job_key(1, 11, 1, 0, 0, next_gen(1, 11, 1, 0));
      script_fail[key] = 1'b1;
      script_hold[key] = 1'b1;
      holder = walked_grant(send_grant(1, 11, 1, ndi, 1, 8'h01, 0, 2, 1, 60, 8), name);
      older = walked_grant(send_grant(1, 11, 1, ndi, 2, 8'h01, 0, 2, 1, 60, 8), name);
      late = late_grant(send_grant(1, 11, 1, ndi, 3, 8'h01, 0, 2, 1, int'(cfg_cutoff_lead[1]) + 1, 8), name);
      wait_grant_done(late, 2000);
      check_late_word(late, 8'h00, 8'h01, {name, ": late retransmission ahead of an older one"});
      release_held(1, 11, 1, -1);
      wait_grant_done(holder, 1000);
      wait_grant_done(older, 1000);
      check_jobs(older, 1, 0, {name, ": older retransmission after the forget"});
      check_word(older, 8'h01, 8'h00, {name, ": older retransmission after the forget"});

      // CBG 1 still holds the pass bit from before the forget
      script_hold[make_job_key(1, 11, 1, 1, 0, next_gen(1, 11, 1, 1))] = 1'b1;
      retx = walked_grant(send_grant(1, 11, 1, ndi, 0, 8'h02, 0, 2, 1, 60, 8), name);
      flush_before_ack(retx, 1, name, "retransmission of CBG 1 after the forget");
      check_word(retx, 8'h03, 8'h00, {name, ": retransmission of CBG 1 after the forget"});
      wait_quiet(2000);
      audit();
    endtask

    // New data that carries CBG 0 alone clears the pass bits of CBG 1, so
    // the next grant of that data flushes CBG 1. The clear sits in each
    // partition, so carriers 2 and 3 both run it. Then every CBG of every
    // transport block of those carriers passes, and new data that carries
    // no CBG must clear all eight all-passed bits, which its word reports as
    // the ack bits of CBGs without work.
    static task automatic new_data_clears_passed();
      string name;
      string what;
      int taken [$];
      int t;
      int carrier [2];
      int process [2];
      int tb [2];
      int ndi [2];
      int first [2];
      int second [2];
      int third [2];
      int every_ndi [64];
      int every_first [64];
      int every_second [64];

      name = "new_data_clears_passed";
      add_case(name);

      // both CBGs pass
      for (int n = 0; n < 2; n++) begin
        carrier[n] = 2 + n;
        t = clear_tb(carrier[n], taken);
        process[n] = (t >> 1) & 15;
        tb[n] = t & 1;
        ndi[n] = new_data_ndi(carrier[n], process[n], tb[n]);
        first[n] = walked_grant(send_grant(carrier[n], process[n], tb[n], ndi[n], 0, 8'h03, 0, 2, 1, 60, 8), name);
      end
      for (int n = 0; n < 2; n++) begin
        what = $sformatf("carrier %0d first data", carrier[n]);
        wait_grant_done(first[n], 1000);
        check_jobs(first[n], 2, 0, {name, ": ", what});
        check_word(first[n], 8'h03, 8'h00, {name, ": ", what});
      end
      wait_cycles(40);

      // new data with CBG 0 alone
      for (int n = 0; n < 2; n++)
        second[n] = walked_grant(send_grant(carrier[n], process[n], tb[n], 1 - ndi[n], 0, 8'h01, 0, 2, 1, 60, 8),
                                 name);
      for (int n = 0; n < 2; n++) begin
        what = $sformatf("carrier %0d new data of CBG 0", carrier[n]);
        wait_grant_done(second[n], 1000);
        check_jobs(second[n], 1, 0, {name, ": ", what});
        check_word(second[n], 8'h01, 8'h00, {name, ": ", what});
      end
      wait_cycles(40);

      // CBG 1 of the same data, with its result held back
      for (int n = 0; n < 2; n++) begin
        script_hold[make_job_key(carrier[n], process[n], tb[n], 1, 0,
                                 next_gen(carrier[n], process[n], tb[n], 1))] = 1'b1;
        third[n] = walked_grant(send_grant(carrier[n], process[n], tb[n], 1 - ndi[n], 1, 8'h02, 0, 2, 1, 60, 8),
                                name);
      end
      for (int n = 0; n < 2; n++) begin
        what = $sformatf("carrier %0d CBG 1 of data whose first grant carried CBG 0 alone", carrier[n]);
        flush_before_ack(third[n], 1, name, what);
        check_word(third[n], 8'h03, 8'h00, {name, ": ", what});
      end
      wait_quiet(1000);

      // every CBG of every transport block of carriers 2 and 3 passes
      for (int n = 0; n < 64; n++) begin
        every_ndi[n] = new_data_ndi(2 + n / 32, (n >> 1) & 15, n & 1);
        every_first[n] = walked_grant(send_grant(2 + n / 32, (n >> 1) & 15, n & 1, every_ndi[n], 0, 8'hff, 0, 8, 1,
                                                 60, 8), name);
      end
      for (int n = 0; n < 64; n++) begin
        wait_grant_done(every_first[n], 3000);
        check_word(every_first[n], 8'hff, 8'h00,
                   $sformatf("%s: carrier %0d process %0d tb %0d, every CBG passed", name, 2 + n / 32, (n >> 1) & 15,
                             n & 1));
      end
      wait_cycles(40);

      // new data that carries no CBG
      for (int n = 0; n < 64; n++)
        every_second[n] = walked_grant(send_grant(2 + n / 32, (n >> 1) & 15, n & 1, 1 - every_ndi[n], 0, 8'h00, 0, 8,
                                                  1, 60, 8), name);
      for (int n = 0; n < 64; n++) begin
        wait_grant_done(every_second[n], 1000);
        check_jobs(every_second[n], 0, 0, $sformatf("%s: carrier %0d process %0d tb %0d, new data of no CBG", name,
                                                    2 + n / 32, (n >> 1) & 15, n & 1));
        check_word(every_second[n], 8'h00, 8'h00,
                   $sformatf("%s: carrier %0d process %0d tb %0d, new data of no CBG clears every all-passed bit", name,
                             2 + n / 32, (n >> 1) & 15, n & 1));
      end
      wait_quiet(2000);
      audit();
    endtask

    // New data of one transport block clears the current-data bits of its own
    // CBGs only. Every CBG of carrier 2 is flushed and fails, and each
    // transport block's start of new data is followed by that of another,
    // the last by new data of no CBG on process 0 tb 0. A retransmission of
    // every CBG must then combine.
    static task automatic new_data_keeps_current();
      string name;
      string what;
      int ndi [32];
      int first [32];
      int retx [32];
      int no_cbg;

      name = "new_data_keeps_current";
      add_case(name);

      // every CBG flushed, every decode failed
      for (int n = 0; n < 32; n++) begin
        ndi[n] = new_data_ndi(2, n >> 1, n & 1);
        for (int g = 0; g < 8; g++)
          script_fail[make_job_key(2, n >> 1, n & 1, g, 0, next_gen(2, n >> 1, n & 1, g))] = 1'b1;
        first[n] = walked_grant(send_grant(2, n >> 1, n & 1, ndi[n], 0, 8'hff, 0, 8, 1, 60, 8), name);
      end
      for (int n = 0; n < 32; n++) begin
        what = $sformatf("process %0d tb %0d new data", n >> 1, n & 1);
        wait_grant_done(first[n], 3000);
        check_jobs(first[n], 8, 0, {name, ": ", what});
        check_word(first[n], 8'h00, 8'h00, {name, ": ", what});
      end

      // The last block's bits see a later start only from new data of no CBG
      // on process 0 tb 0, after that block's retransmission. The next grant
      // is sent once that word has left, because a grant that starts in the
      // cycle after a start of new data still reads the bits from before it.
      for (int n = 0; n < 31; n++)
        retx[n] = walked_grant(send_grant(2, n >> 1, n & 1, ndi[n], 1, 8'hff, 0, 8, 1, 60, 8), name);
      wait_grant_done(retx[0], 3000);
      no_cbg = walked_grant(send_grant(2, 0, 0, 1 - ndi[0], 0, 8'h00, 0, 8, 1, 60, 8), name);
      wait_grant_done(no_cbg, 3000);
      retx[31] = walked_grant(send_grant(2, 15, 1, ndi[31], 1, 8'hff, 0, 8, 1, 60, 8), name);
      for (int n = 0; n < 32; n++) begin
        what = $sformatf("process %0d tb %0d retransmission after other blocks' new data", n >> 1, n & 1);
        wait_grant_done(retx[n], 3000);
        check_jobs(retx[n], 8, 1, {name, ": ", what});
        check_word(retx[n], 8'hff, 8'h00, {name, ": ", what});
      end
      check_jobs(no_cbg, 0, 0, {name, ": process 0 tb 0 new data of no CBG"});
      check_word(no_cbg, 8'h00, 8'h00, {name, ": process 0 tb 0 new data of no CBG"});
      wait_quiet(2000);
      audit();
    endtask

    // a grant's jobs that never arrived as predicted, the first with the address it should have had
    static function automatic void check_addresses(input int gid, input string name, input string what);
      job_t j;
      int missing;
      missing = 0;
      foreach (pool_grant[key])
        if (pool_grant[key] == gid && pool_state[key] != J_DISPATCHED) begin
          j = pool_word[key];
          if (missing == 0)
            fail($sformatf("%s: %s: job of CBG %0d code block %0d not seen at sb_addr %06h, the address that its CBG's flush set (sb_base + (cb << the CB_SHIFT taken at that flush)); %0d jobs of the grant arrived with other fields",
                           name, what, j.cbg, j.cb, j.sb_addr, grant_mismatch[gid]));
          missing++;
        end
    endfunction

    // SB_BASE and CB_SHIFT written between a flush and the combine of its
    // CBG, and between a flush decision and its expansion
    static task automatic cb_shift_write();
      string name;
      int ndi;
      int first;
      int retx;
      int fresh;
      int holding;
      int blocked;
      int blocked_ndi;
      int blocked_retx;

      name = "cb_shift_write";
      add_case(name);
      reg_wr(part_addr(6, PREG_SB_BASE), 32'd0);
      reg_wr(part_addr(6, PREG_CB_SHIFT), 32'd0);

      // two held CBGs of four code blocks with a stride of one unit
      ndi = new_data_ndi(6, 12, 1);
      for (int cbg = 0; cbg < 2; cbg++)
        for (int cb = 0; cb < 4; cb++)
          script_fail[make_job_key(6, 12, 1, cbg, cb, next_gen(6, 12, 1, cbg))] = 1'b1;
      first = walked_grant(send_grant(6, 12, 1, ndi, 0, 8'h03, 0, 2, 4, 60, 8), name);
      wait_grant_done(first, 1000);
      wait_quiet(1000);

      // a new base and a stride of 256 units, written while the partition is idle
      reg_wr(part_addr(6, PREG_SB_BASE), 32'h0000_0400);
      reg_wr(part_addr(6, PREG_CB_SHIFT), 32'd8);
      retx = walked_grant(send_grant(6, 12, 1, ndi, 1, 8'h03, 0, 2, 4, 60, 8), name);
      fresh = walked_grant(send_grant(6, 13, 1, new_data_ndi(6, 13, 1), 0, 8'h01, 0, 1, 4, 60, 8), name);
      wait_grant_done(retx, 1000);
      wait_grant_done(fresh, 1000);
      check_addresses(retx, name, "combine after the write");
      check_jobs(retx, 8, 1, {name, ": combine after the write"});
      check_addresses(fresh, name, "flush after the write");
      wait_quiet(1000);

      // The carrier's budget is 0, so 64 jobs of the first grant and the
      // first code blocks of the second fill the ready list and the job
      // queue, and the second grant's CBG 1 decision waits for the expander
      // while the registers are written.
      reg_wr(part_addr(6, PREG_SB_BASE), 32'h0000_2000);
      reg_wr(part_addr(6, PREG_CB_SHIFT), 32'd2);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'h18), 32'd0);
      holding = walked_grant(send_grant(6, 14, 1, new_data_ndi(6, 14, 1), 0, 8'h03, 0, 2, 32, 60, 4), name);
      blocked_ndi = new_data_ndi(6, 15, 1);
      script_fail[make_job_key(6, 15, 1, 1, 3, next_gen(6, 15, 1, 1))] = 1'b1;
      blocked = walked_grant(send_grant(6, 15, 1, blocked_ndi, 0, 8'h03, 0, 2, 32, 60, 4), name);
      wait_cycles(300);
      if (dispatched_of(holding) != 0)
        fail($sformatf("%s: %0d jobs dispatched from an empty budget", name, dispatched_of(holding)));
      reg_wr(part_addr(6, PREG_SB_BASE), 32'h0040_0000);
      reg_wr(part_addr(6, PREG_CB_SHIFT), 32'd5);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'h18), 32'd60000);
      wait_grant_done(holding, 2000);
      wait_grant_done(blocked, 2000);
      check_addresses(holding, name, "flushes decided before the write");
      check_addresses(blocked, name, "flush decided before the write and expanded after it");

      // the combine of that CBG keeps its stride
      blocked_retx = walked_grant(send_grant(6, 15, 1, blocked_ndi, 1, 8'h02, 0, 2, 32, 60, 4), name);
      wait_grant_done(blocked_retx, 1000);
      check_addresses(blocked_retx, name, "combine of the CBG whose flush waited");
      check_jobs(blocked_retx, 1, 1, {name, ": combine of the CBG whose flush waited"});
      wait_quiet(2000);
      audit();
    endtask

    // cut-offs, late results, oversized charges and slot reuse
    static task automatic test_expiry();
      string only;
      int gid;
      int blocker;
      int behind;
      int other;
      int big;
      int expiring [8];
      int same_ndi;
      int older_ndi;
      int holding;
      int blocked;
      int late;
      int late_same;
      int late_new;
      int late_flush;
      int flush_ndi;
      int walked;
      int retx;
      int repeated;
      int after;

      watchdog_cycles = 30000;
      bring_up(127, 4, 60000, 65000);
      set_ports(100, 30);
      fail_percent = 0;
      feedback_deadline_check = 1'b1;

      // +only=NAME runs one group of the late-feedback cases alone, to judge
      // an RTL without the failures of earlier cases in the run
      only = "";
      void'($value$plusargs("only=%s", only));
      if (only != "") begin
        watchdog_cycles = cycle + 20000;
        if (only == "feedback_bound")
          feedback_bound();
        else if (only == "skid_buffer_wait")
          skid_buffer_wait();
        else if (only == "close_among_steady")
          close_among_steady();
        else if (only == "cut_walk_two_open")
          cut_walk_two_open();
        else if (only == "stalled_port_result")
          stalled_port_result();
        else if (only == "held_and_missing" || only == "mixed_states" || only == "repeat_beside_stalled_port" ||
                 only == "tokens_beside_repeats" || only == "repeat_before_drop" || only == "repeat_after_close" ||
                 only == "growth_lost_again" || only == "last_of_21" || only == "late_pass_beside_open" ||
                 only == "cut_growth_of_held")
          repeat_cases(only);
        else
          exact_tick_cases(only);
        return;
      end

      // A CBG closes at its cut-off and its late results arrive while the
      // reopening grant waits for the slot, so they are discarded. Both pass,
      // so the controller frees the buffers, but a pass that does not merge
      // leaves its code block missing. The reopening combines both code
      // blocks at the full footprint and acknowledges the CBG.
      add_case("late_passes_free");
      for (int cb = 0; cb < 2; cb++) begin
        script_hold[make_job_key(1, 2, 0, 0, cb, 1)] = 1'b1;
        script_iter[make_job_key(1, 2, 0, 0, cb, 1)] = 31;
      end
      gid = send_grant(1, 2, 0, 0, 0, 8'h01, 0, 1, 2, 7, 16);
      grant_check_deadline[gid] = 1'b1;
      grant_case[gid] = "late_passes_free";
      wait_grant_done(gid, 2000);
      gid = send_grant(1, 2, 0, 0, 1, 8'h01, 0, 1, 2, 63, 16);
      grant_case[gid] = "late_passes_free";
      wait_cycles(60);
      if (grant_first_job[gid] >= 0 || grant_state[gid] == G_DONE)
        fail("late_passes_free: the reopening went ahead while the results of the earlier grant were missing");
      release_held(1, 2, 0, 1);
      wait_grant_done(gid, 1000);
      check_jobs(gid, 2, 1, "late_passes_free: reopening after two late passes");
      check_charge(gid, 0, 0, 1'b1, 16, "late_passes_free: reopening after two late passes");
      check_charge(gid, 0, 1, 1'b1, 16, "late_passes_free: reopening after two late passes");
      check_word(gid, 8'h01, 8'h00, "late_passes_free: reopening after two late passes");
      wait_quiet(2000);

      // a job whose charge never fits holds its carrier until its cut-off
      reg_wr(top_addr(REG_CARRIER_FREE + 8'h08), 32'd30);
      blocker = send_grant(2, 0, 0, 1, 0, 8'h01, 0, 1, 1, 7, 40);
      grant_check_deadline[blocker] = 1'b1;
      behind = send_grant(2, 1, 0, 1, 0, 8'h01, 0, 1, 2, 13, 20);
      grant_check_deadline[behind] = 1'b1;
      wait_cycles(100);
      other = send_grant(3, 0, 0, 1, 0, 8'h01, 0, 1, 1, 33, 8);
      wait_grant_done(other, 1000);
      if (grant_first_job[other] < 0 || grant_first_job[other] - grant_taken_at[other] > 40)
        fail("traffic of another carrier stalled behind a job that does not fit");
      wait_grant_done(blocker, 3000);
      wait_grant_done(behind, 3000);
      if (grant_first_job[blocker] >= 0)
        fail("a job whose charge exceeds its budget was dispatched");
      if (grant_first_job[behind] >= 0 && !maybe_reached(grant_cutoff[blocker], grant_first_job[behind]))
        fail("a job behind an oversized one was dispatched before the oversized one reached its cut-off");
      wait_quiet(2000);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'h08), 32'd60000);

      // slot reuse while the tokens of an expired grant are still queued
      for (int cbg = 0; cbg < 8; cbg++)
        for (int cb = 0; cb < 32; cb++)
          script_hold[make_job_key(4, 0, 0, cbg, cb, 1)] = 1'b1;
      big = send_grant(4, 0, 0, 1, 0, 8'hff, 0, 8, 32, 5, 1);
      grant_cut[big] = 1'b1;
      for (int n = 1; n <= 20; n++)
        gid = send_grant(4, (n - 1) % 15 + 1, (n - 1) / 15, 1, 0, 8'h01, 0, 1, 1, 43, 2);
      wait_grant_done(big, 4000);
      wait_grant_done(gid, 4000);
      release_held(4, 0, 0, -1);
      wait_quiet(4000);
      $display("expired grant of 256 jobs: %0d dispatched before its cut-off, feedback %0d cycles after the grant",
               dispatched_of(big), grant_feedback_at[big] - grant_taken_at[big]);

      // a NACK for a CBG with a missing result, before the feedback deadline
      script_hold[make_job_key(6, 3, 1, 1, 1, 1)] = 1'b1;
      gid = send_grant(6, 3, 1, 1, 0, 8'h03, 0, 2, 2, 7, 8);
      grant_check_deadline[gid] = 1'b1;
      wait_grant_done(gid, 2000);
      if (grant_feedback[gid][24:17] != 8'h02)
        fail("the CBG with a missing result was not reported as timed out");
      release_held(6, 3, 1, -1);

      // a grant past its cut-off on arrival: no job, every CBG timed out
      gid = send_grant(7, 5, 0, 1, 0, 8'h01, 0, 1, 3, -1, 8);
      wait_grant_done(gid, 2000);
      if (grant_first_job[gid] >= 0)
        fail("a job past its cut-off was dispatched");
      wait_quiet(3000);

      // Three single jobs take ready-list entries 0 to 2, the middle one with
      // the latest cut-off, and a longer grant fills the rest. The single jobs
      // leave at their cut-offs, so the long grant's later jobs land in entries
      // 0, 2 and 1 in that order, and all of them expire together.
      for (int c = 0; c < 8; c++)
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd0);
      for (int c = 0; c < 8; c++) begin
        gid = send_grant(c, 10, 0, new_data_ndi(c, 10, 0), 0, 8'h01, 0, 1, 1, 7, 8);
        gid = send_grant(c, 11, 0, new_data_ndi(c, 11, 0), 0, 8'h01, 0, 1, 1, 9, 8);
        gid = send_grant(c, 12, 0, new_data_ndi(c, 12, 0), 0, 8'h01, 0, 1, 1, 8, 8);
        expiring[c] = send_grant(c, 13, 0, new_data_ndi(c, 13, 0), 0, 8'h01, 0, 1, 12, 10, 8);
      end
      for (int c = 0; c < 8; c++)
        wait_grant_done(expiring[c], 3000);
      wait_quiet(2000);
      for (int p = 0; p < 8; p++)
        reg_expect(part_addr(p, PREG_STATUS), 32'h0000_0003, 32'hffff_ffff,
                   $sformatf("partition %0d STATUS once every expired job is dropped", p));
      for (int c = 0; c < 8; c++)
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);

      // ready lists full of jobs that expire together, none of which fits
      for (int c = 0; c < 8; c++)
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd0);
      for (int c = 0; c < 8; c++)
        expiring[c] = send_grant(c, 15, 1, 1, 0, 8'h01, 0, 1, 32, 6, 8);
      for (int c = 0; c < 8; c++) begin
        wait_grant_done(expiring[c], 3000);
        if (grant_first_job[expiring[c]] >= 0)
          fail($sformatf("a job of carrier %0d was dispatched from an empty budget", c));
      end
      wait_quiet(2000);
      for (int c = 0; c < 8; c++)
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);

      // every grant slot of every partition reaches its cut-off with a result missing
      result_pause = 1'b1;
      for (int c = 0; c < 8; c++)
        for (int n = 0; n < 16; n++)
          gid = send_grant(c, n, 0, new_data_ndi(c, n, 0), 0, 8'h01, 0, 1, 1, 9, 4);
      wait_grant_done(gid, 3000);
      result_pause = 1'b0;
      wait_quiet(3000);

      // more than 64 timeouts in every partition
      // Each round waits for its words, so that every grant starts on an idle
      // partition and is walked rather than late.
      for (int n = 0; n < 9; n++) begin
        for (int c = 0; c < 8; c++)
          expiring[c] = send_grant(c, 6 + n, 1, 1, 0, 8'hff, 0, 8, 1, -1, 8);
        for (int c = 0; c < 8; c++)
          wait_grant_done(expiring[c], 1000);
      end
      wait_quiet(4000);

      // A walk of new data past its cut-off reads only its first CBG, and
      // forgets its transport block. The next grant of the same NDI is new
      // data, and CBG 1 has the generation that the last walk to read it left.
      gid = send_grant(1, 6, 1, 1, 1, 8'h03, 0, 8, 1, 23, 8);
      add_case("walk_past_cutoff");
      grant_case[gid] = "walk_past_cutoff";
      wait_grant_done(gid, 1000);
      check_jobs(gid, 2, 0, "walk_past_cutoff: grant after a walk past its cut-off");
      wait_quiet(1000);

      // transport blocks for late grants
      same_ndi = new_data_ndi(0, 5, 1);
      script_fail[make_job_key(0, 5, 1, 1, 1, next_gen(0, 5, 1, 1))] = 1'b1;
      gid = send_grant(0, 5, 1, same_ndi, 0, 8'h07, 0, 3, 2, 23, 8);
      wait_grant_done(gid, 1000);
      older_ndi = new_data_ndi(0, 8, 0);
      gid = send_grant(0, 8, 0, older_ndi, 0, 8'h03, 0, 2, 2, 23, 8);
      wait_grant_done(gid, 1000);
      gid = send_grant(0, 8, 0, 1 - older_ndi, 0, 8'h01, 0, 1, 2, 23, 8);
      wait_grant_done(gid, 1000);
      flush_ndi = new_data_ndi(0, 7, 0);
      gid = send_grant(0, 7, 0, flush_ndi, 0, 8'h03, 0, 2, 1, 23, 8);
      wait_grant_done(gid, 1000);
      wait_quiet(1000);

      // Carrier 0 has budget 0, and 64 jobs with a far cut-off fill its ready
      // list and job queue. The expander stops inside CBG 0 of the next grant,
      // whose CBG 1 decision waits, so the grants behind cannot start their walk
      // and are late at their cut-offs.
      reg_wr(top_addr(REG_CARRIER_FREE), 32'd0);
      holding = send_grant(0, 0, 1, new_data_ndi(0, 0, 1), 0, 8'h03, 0, 2, 32, 83, 4);
      grant_expect[holding] = L_WALKED;
      blocked = send_grant(0, 1, 1, new_data_ndi(0, 1, 1), 0, 8'h03, 0, 2, 32, 15, 4);
      grant_expect[blocked] = L_WALKED;
      grant_drop[blocked] = 8'h02;
      grant_check_deadline[blocked] = 1'b1;
      late = send_grant(0, 2, 1, new_data_ndi(0, 2, 1), 0, 8'h01, 0, 1, 2, 7, 4);
      grant_expect[late] = L_LATE;
      grant_check_deadline[late] = 1'b1;
      late_same = send_grant(0, 5, 1, same_ndi, 1, 8'h07, 0, 3, 2, 8, 8);
      grant_expect[late_same] = L_LATE;
      grant_check_deadline[late_same] = 1'b1;
      late_new = send_grant(0, 8, 0, older_ndi, 0, 8'h03, 0, 2, 2, 9, 8);
      grant_expect[late_new] = L_LATE;
      grant_check_deadline[late_new] = 1'b1;
      late_flush = send_grant(0, 7, 0, flush_ndi, 1, 8'h01, 1, 2, 1, 10, 8);
      grant_expect[late_flush] = L_LATE;
      grant_check_deadline[late_flush] = 1'b1;

      // late grant behind a waiting decision
      wait_grant_done(late, 1500);
      check_late_word(late, 8'h00, 8'h01, "late grant behind a waiting decision");
      other = send_grant(1, 0, 1, new_data_ndi(1, 0, 1), 0, 8'h01, 0, 1, 2, 33, 8);
      wait_grant_done(other, 1000);
      if (grant_first_job[other] < 0 || grant_first_job[other] - grant_taken_at[other] > 40)
        fail("traffic of another carrier stalled behind a blocked expander");

      // late grant of the same data
      wait_grant_done(late_same, 1000);
      check_late_word(late_same, 8'h05, 8'h02, "late grant of the same data");

      // late grant of new data
      wait_grant_done(late_new, 1000);
      check_late_word(late_new, 8'h00, 8'h03, "late grant of new data");

      // late grant with cbgfi
      // cbgfi gives passed CBG 0 work, so its ACK bit is clear.
      wait_grant_done(late_flush, 1000);
      check_late_word(late_flush, 8'h02, 8'h01, "late grant with cbgfi of a passed CBG");

      // dropped decision, next grant walked
      wait_grant_done(blocked, 2000);
      check_late_word(blocked, 8'h00, 8'h03, "grant whose decision waited for the expander");
      walked = send_grant(0, 3, 1, new_data_ndi(0, 3, 1), 0, 8'h01, 0, 1, 2, 7, 4);
      grant_expect[walked] = L_WALKED;
      grant_drop[walked] = 8'h01;
      grant_check_deadline[walked] = 1'b1;
      wait_grant_done(walked, 1000);
      check_late_word(walked, 8'h00, 8'h01, "grant walked behind a blocked expander");

      // budget open again
      reg_wr(top_addr(REG_CARRIER_FREE), 32'd60000);
      wait_grant_done(holding, 2000);
      if (dispatched_of(holding) != 64)
        fail($sformatf("%0d of 64 held jobs dispatched once the budget opened", dispatched_of(holding)));
      retx = send_grant(0, 5, 1, same_ndi, 2, 8'h02, 0, 3, 2, 23, 8);
      grant_check_deadline[retx] = 1'b1;
      // CBG 1 still holds passed code blocks of this NDI, so only a flush keeps
      // it from an ACK without a decode.
      script_fail[make_job_key(0, 8, 0, 1, 0, next_gen(0, 8, 0, 1))] = 1'b1;
      repeated = send_grant(0, 8, 0, older_ndi, 1, 8'h03, 0, 2, 2, 23, 8);
      grant_check_deadline[repeated] = 1'b1;
      after = send_grant(0, 4, 1, new_data_ndi(0, 4, 1), 0, 8'h01, 0, 1, 2, 23, 8);
      grant_check_deadline[after] = 1'b1;
      wait_grant_done(retx, 1000);
      wait_grant_done(repeated, 1000);
      wait_grant_done(after, 1000);
      check_jobs(retx, 1, 1, "retransmission after a late grant of the same data");
      check_word(retx, 8'h07, 8'h00, "retransmission after a late grant of the same data");
      check_jobs(repeated, 4, 0, "new data with the NDI of a late grant");
      check_word(repeated, 8'h01, 8'h00, "new data with the NDI of a late grant");
      check_jobs(after, 2, 0, "new data after the budget opened");
      check_word(after, 8'h01, 8'h00, "new data after the budget opened");
      wait_quiet(3000);
      audit();

      watchdog_cycles = cycle + 30000;
      feedback_bound();
      skid_buffer_wait();
      close_among_steady();
      cut_walk_two_open();
      exact_tick_cases("");
      watchdog_cycles = cycle + 10000;
      stalled_port_result();
      repeat_cases("");
    endtask

    // Cases of repeated results and of buffers held per code block. The old
    // slot count stopped the run on its own assertion in the last two, which
    // therefore come last.
    static task automatic repeat_cases(input string only);
      watchdog_cycles = cycle + 20000;
      if (only == "" || only == "held_and_missing")
        held_and_missing();
      if (only == "" || only == "mixed_states")
        mixed_states();
      if (only == "" || only == "repeat_beside_stalled_port")
        repeat_beside_stalled_port();
      if (only == "" || only == "tokens_beside_repeats")
        tokens_beside_repeats();
      if (only == "" || only == "repeat_before_drop")
        repeat_before_drop();
      if (only == "" || only == "repeat_after_close")
        repeat_after_close();
      watchdog_cycles = cycle + 20000;
      if (only == "" || only == "growth_lost_again")
        growth_lost_again();
      if (only == "" || only == "last_of_21")
        last_of_21();
      if (only == "" || only == "late_pass_beside_open")
        late_pass_beside_open();
      if (only == "" || only == "cut_growth_of_held")
        cut_growth_of_held();
      if (only == "") carrier_state_cases();
      audit();
    endtask

    // charge of a grant's job, or -1 where the bench predicted none
    static function automatic int job_charge(input int gid, input int cbg, input int cb);
      job_t j;
      foreach (pool_grant[key])
        if (pool_grant[key] == gid) begin
          j = pool_word[key];
          if (int'(j.cbg) == cbg && int'(j.cb) == cb)
            return int'(j.charge);
        end
      return -1;
    endfunction

    static function automatic bit job_dispatched(input int gid, input int cbg, input int cb);
      job_t j;
      foreach (pool_grant[key])
        if (pool_grant[key] == gid && pool_state[key] == J_DISPATCHED) begin
          j = pool_word[key];
          if (int'(j.cbg) == cbg && int'(j.cb) == cb)
            return 1'b1;
        end
      return 1'b0;
    endfunction

    static function automatic void check_charge(input int gid, input int cbg, input int cb, input bit dispatched,
                                                input int charge, input string name);
      if (job_dispatched(gid, cbg, cb) != dispatched)
        fail($sformatf("%s: job of CBG %0d code block %0d %s, expected it %s", name, cbg, cb,
                       job_dispatched(gid, cbg, cb) ? "dispatched" : "not dispatched",
                       dispatched ? "dispatched" : "dropped"));
      if (job_charge(gid, cbg, cb) != charge)
        fail($sformatf("bench: %s: job of CBG %0d code block %0d predicted with charge %0d, the rules give %0d", name,
                       cbg, cb, job_charge(gid, cbg, cb), charge));
    endfunction

    static task automatic expect_free(input int c, input int units, input string name, input string what);
      logic [31:0] data;
      reg_rd(top_addr(REG_CARRIER_FREE + 8'(4 * c)), data);
      if (data !== 32'(units))
        fail($sformatf("%s: CARRIER_FREE %0d read %0d %s, expected %0d", name, c, data, what, units));
    endtask

    // A carrier budget of one footprint of 100 units. In the first grant a
    // CBG of two code blocks has code block 0 dispatched and failed, so the
    // controller holds its buffer and all 100 units, and code block 1 never
    // fits and is dropped at its cut-off. The CBG then holds one buffer and
    // misses the other, so its retransmission decodes both, code block 0
    // charged 0 into its buffer and code block 1 the footprint, which fits
    // once the pass of code block 0 has released its 100 units. In the
    // second, a held CBG of one code block is retransmitted with a footprint
    // of 110, whose growth of 10 never fits and is dropped. The held buffer
    // stays at 100 units, the level before that opening, so the next
    // retransmission with a footprint of 100 is charged 0.
    static task automatic held_and_missing();
      string name;
      int c;
      int ndi;
      int ticks;
      int first;
      int grown;
      int retx;

      name = "held_and_missing";
      add_case(name);
      c = 3;
      set_ports(100, 30);
      fail_percent = 0;
      ticks = int'(cfg_cutoff_lead[c]) + (200 + tick_period - 1) / tick_period;
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd100);

      // one code block held and one missing
      ndi = new_data_ndi(c, 15, 1);
      script_fail[make_job_key(c, 15, 1, 0, 0, next_gen(c, 15, 1, 0))] = 1'b1;
      first = walked_grant(send_grant(c, 15, 1, ndi, 0, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(first, 1500);
      check_word(first, 8'h00, 8'h01, {name, ": first grant, code block 1 dropped"});
      check_charge(first, 0, 0, 1'b1, 100, {name, ": first grant"});
      check_charge(first, 0, 1, 1'b0, 100, {name, ": first grant"});
      wait_quiet(1000);
      expect_free(c, 0, name, "with the failed buffer of code block 0 held");
      wait_cycles(40);
      retx = walked_grant(send_grant(c, 15, 1, ndi, 1, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(retx, 1500);
      check_charge(retx, 0, 0, 1'b1, 0, {name, ": retransmission, held code block 0 charged 0 and dispatched"});
      check_charge(retx, 0, 1, 1'b1, 100, {name, ": retransmission, missing code block 1 charged 100 after the release"});
      check_jobs(retx, 2, 1, {name, ": retransmission"});
      check_word(retx, 8'h01, 8'h00, {name, ": retransmission"});
      wait_quiet(1000);
      expect_free(c, 100, name, "once both buffers passed");

      // a held buffer whose growth was lost
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd100);
      ndi = new_data_ndi(c, 14, 1);
      script_fail[make_job_key(c, 14, 1, 0, 0, next_gen(c, 14, 1, 0))] = 1'b1;
      first = walked_grant(send_grant(c, 14, 1, ndi, 0, 8'h01, 0, 1, 1, ticks, 100), name);
      wait_grant_done(first, 1500);
      check_word(first, 8'h00, 8'h00, {name, ": held buffer of 100 units"});
      wait_quiet(1000);
      expect_free(c, 0, name, "with the failed buffer held");
      wait_cycles(40);
      grown = walked_grant(send_grant(c, 14, 1, ndi, 1, 8'h01, 0, 1, 1, ticks, 110), name);
      wait_grant_done(grown, 1500);
      check_charge(grown, 0, 0, 1'b0, 10, {name, ": retransmission with a footprint of 110"});
      check_word(grown, 8'h00, 8'h01, {name, ": retransmission with a footprint of 110"});
      wait_cycles(40);
      retx = walked_grant(send_grant(c, 14, 1, ndi, 2, 8'h01, 0, 1, 1, ticks, 100), name);
      wait_grant_done(retx, 1500);
      check_charge(retx, 0, 0, 1'b1, 0, {name, ": retransmission with a footprint of 100 after the lost growth"});
      check_word(retx, 8'h01, 8'h00, {name, ": retransmission with a footprint of 100 after the lost growth"});
      wait_quiet(1000);
      expect_free(c, 100, name, "once the held buffer passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
    endtask

    // Two CBGs of two code blocks with a footprint of 100. In the first,
    // code block 0 passes and code block 1 is dropped, its budget kept back
    // by the controller's release until the cut-off. The missing code block
    // leaves a word of held bits with none set, so the retransmission decodes
    // both code blocks, each at the full footprint, and code block 1 fits once
    // the pass of code block 0 has released its units. In the second, code block 0 fails, code
    // block 1 passes, and a flush by cbgfi grows the footprint to 110: code
    // block 0 is charged its growth of 10 and fails again, and code block 1
    // never fits and is dropped. One buffer is held at 110 units and one is
    // missing, so the next retransmission decodes both, code block 0 charged
    // 0 from that level and code block 1 the footprint.
    static task automatic mixed_states();
      string name;
      int c;
      int ndi;
      int ticks;
      int first;
      int grown;
      int retx;

      name = "mixed_states";
      add_case(name);
      c = 3;
      set_ports(100, 30);
      fail_percent = 0;
      ticks = int'(cfg_cutoff_lead[c]) + (200 + tick_period - 1) / tick_period;

      // passed and missing
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd100);
      occ_enable = 1'b0;
      ndi = new_data_ndi(c, 12, 1);
      first = walked_grant(send_grant(c, 12, 1, ndi, 0, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(first, 1500);
      check_word(first, 8'h00, 8'h01, {name, ": code block 0 passed and code block 1 dropped"});
      check_charge(first, 0, 0, 1'b1, 100, {name, ": code block 0 passed and code block 1 dropped"});
      check_charge(first, 0, 1, 1'b0, 100, {name, ": code block 0 passed and code block 1 dropped"});
      occ_enable = 1'b1;
      wait_quiet(1000);
      expect_free(c, 100, name, "once the passed buffer was released");
      wait_cycles(40);
      retx = walked_grant(send_grant(c, 12, 1, ndi, 1, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(retx, 1500);
      check_jobs(retx, 2, 1, {name, ": retransmission after a pass and a drop, held bits with none set"});
      check_charge(retx, 0, 0, 1'b1, 100, {name, ": retransmission after a pass and a drop, held bits with none set"});
      check_charge(retx, 0, 1, 1'b1, 100, {name, ": retransmission after a pass and a drop, held bits with none set"});
      check_word(retx, 8'h01, 8'h00, {name, ": retransmission after a pass and a drop, held bits with none set"});
      wait_quiet(1000);
      expect_free(c, 100, name, "once both buffers passed");

      // held at a grown level and missing
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd1000);
      ndi = new_data_ndi(c, 11, 1);
      script_fail[make_job_key(c, 11, 1, 0, 0, next_gen(c, 11, 1, 0))] = 1'b1;
      first = walked_grant(send_grant(c, 11, 1, ndi, 0, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(first, 1500);
      check_word(first, 8'h00, 8'h00, {name, ": code block 0 held at 100 units"});
      wait_quiet(1000);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd10);
      wait_cycles(40);
      script_fail[make_job_key(c, 11, 1, 0, 0, next_gen(c, 11, 1, 0))] = 1'b1;
      grown = walked_grant(send_grant(c, 11, 1, ndi, 1, 8'h01, 1, 1, 2, ticks, 110), name);
      wait_grant_done(grown, 1500);
      check_charge(grown, 0, 0, 1'b1, 10, {name, ": flush growing the footprint to 110"});
      check_charge(grown, 0, 1, 1'b0, 110, {name, ": flush growing the footprint to 110"});
      check_word(grown, 8'h00, 8'h01, {name, ": flush growing the footprint to 110"});
      wait_quiet(1000);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd110);
      wait_cycles(40);
      retx = walked_grant(send_grant(c, 11, 1, ndi, 2, 8'h01, 0, 1, 2, ticks, 110), name);
      wait_grant_done(retx, 1500);
      check_charge(retx, 0, 0, 1'b1, 0, {name, ": retransmission after the grown flush"});
      check_charge(retx, 0, 1, 1'b1, 110, {name, ": retransmission after the grown flush"});
      check_word(retx, 8'h01, 8'h00, {name, ": retransmission after the grown flush"});
      wait_quiet(1000);
      expect_free(c, 220, name, "once both buffers passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
    endtask

    // Fifteen grants of one job each hold all but one grant slot of carrier
    // 5 with their results held, and a grant of five CBGs of 30 code blocks
    // takes the last. Once the holders' jobs are out the budget is set to 600
    // units, so 60 jobs of the grant leave, CBGs 0 and 1, and 73 of its other
    // tokens wait in the ready list and the job queue until its cut-off.
    // Every result fails and comes twice, those of CBG 1 from the word on,
    // while those tokens are dropped. A grant of another transport block waits
    // for a slot meanwhile, and gets the grant's slot once the last token of
    // the grant has been dropped. The budget opens as the first word leaves,
    // so a token of the first grant rebuilt in the freed slot would leave as a
    // job of the second grant's transport block. The transport blocks are
    // taken where no earlier grant left doubt, and the first grant's CBGs
    // all pass in a grant before it, so that each of its jobs is charged
    // the footprint of 10 units.
    static task automatic tokens_beside_repeats();
      string name;
      int c;
      int lead;
      int gen;
      int clean;
      int first;
      int waiting;
      int holders [$];
      int taken [$];
      int first_tb;
      int first_p;
      int first_b;
      int waiting_tb;
      int t;
      int p;
      int b;
      int key;
      logic [31:0] data;

      name = "tokens_beside_repeats";
      add_case(name);
      c = 5;
      lead = int'(cfg_cutoff_lead[c]);
      set_ports(100, 30);
      fail_percent = 0;
      reg_wr(part_addr(c, PREG_STALE_RESULTS), 32'd0);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
      first_tb = clear_tb(c, taken);
      first_p = (first_tb >> 1) & 15;
      first_b = first_tb & 1;
      waiting_tb = clear_tb(c, taken);
      watch_on[waiting_tb] = 1'b1;
      watch_jobs[waiting_tb] = 0;

      // the grant's CBGs pass first, so that they hold no buffer
      clean = walked_grant(send_grant(c, first_p, first_b, new_data_ndi(c, first_p, first_b), 0, 8'h1f, 0, 5, 30,
                                      lead + (1000 + tick_period - 1) / tick_period, 10), name);
      wait_grant_done(clean, 2000);
      check_word(clean, 8'h1f, 8'h00, {name, ": grant that clears the CBGs"});

      // slot holders
      for (int n = 0; n < 15; n++) begin
        t = clear_tb(c, taken);
        p = (t >> 1) & 15;
        b = t & 1;
        script_hold[make_job_key(c, p, b, 0, 0, next_gen(c, p, b, 0))] = 1'b1;
        holders.push_back(walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h01, 0, 1, 1,
                                                  lead + (3000 + tick_period - 1) / tick_period, 10), name));
      end
      foreach (holders[n])
        wait_jobs_seen(holders[n], 1, 400);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd600);

      for (int cbg = 0; cbg < 5; cbg++) begin
        gen = next_gen(c, first_p, first_b, cbg);
        for (int cb = 0; cb < 30; cb++) begin
          key = make_job_key(c, first_p, first_b, cbg, cb, gen);
          script_fail[key] = 1'b1;
          if (cbg < 2)
            script_repeat[key] = 1;
          if (cbg == 1)
            script_hold[key] = 1'b1;
        end
      end
      first = walked_grant(send_grant(c, first_p, first_b, new_data_ndi(c, first_p, first_b), 0, 8'h1f, 0, 5, 30,
                                      lead + (400 + tick_period - 1) / tick_period, 10), name);
      p = (waiting_tb >> 1) & 15;
      b = waiting_tb & 1;
      waiting = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h1f, 0, 5, 27,
                                        lead + (2000 + tick_period - 1) / tick_period, 10), name);
      wait_jobs_seen(first, 60, 400);
      wait_cycles(40);
      reg_expect(part_addr(c, PREG_STATUS), 32'h0000_1000, 32'h0000_1f00,
                 {name, ": partition 5 STATUS with every slot in use"});
      if (dispatched_of(first) != 60)
        fail($sformatf("%s: %0d jobs of the first grant dispatched on a budget of 600 after the holders, expected 60", name,
                       dispatched_of(first)));
      wait_grant_done(first, 1500);
      release_held(c, first_p, first_b, -1);
      check_word(first, 8'h00, 8'h1e, {name, ": first grant"});
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);

      wait_grant_done(waiting, 2000);
      if (watch_jobs[waiting_tb] > 0)
        fail($sformatf("%s: %0d jobs of the waiting grant's transport block that it does not have, the first at cycle %0d (%s); the first grant's slot is kept until its last token is dropped",
                       name, watch_jobs[waiting_tb], watch_first_at[waiting_tb], job_text(watch_first[waiting_tb])));
      check_jobs(waiting, 135, 0, {name, ": grant that waited for the slot"});
      check_word(waiting, 8'h1f, 8'h00, {name, ": grant that waited for the slot"});
      reg_rd(part_addr(c, PREG_STALE_RESULTS), data);
      if (data !== 32'd60)
        fail($sformatf("%s: STALE_RESULTS read %0d, expected 60, the results of CBG 1 and their repeats after its close",
                       name, data));
      foreach (holders[n])
        release_held(c, int'(grant_word[holders[n]][6:3]), int'(grant_word[holders[n]][7]), -1);
      foreach (holders[n])
        wait_grant_done(holders[n], 1000);
      wait_quiet(2000);
      watch_on.delete(waiting_tb);
    endtask

    // A budget of 100 units and one grant of a CBG of two code blocks with
    // a footprint of 100. Code block 0 is dispatched and its failing result
    // comes twice, while code block 1 never fits and is dropped at its
    // cut-off. The repeat merges into the open CBG and resolves no other
    // job, so the drop is counted against code block 1, and the next grant
    // of the transport block starts.
    static task automatic repeat_before_drop();
      string name;
      int c;
      int ndi;
      int ticks;
      int key;
      int first;
      int retx;
      logic [31:0] data;

      name = "repeat_before_drop";
      add_case(name);
      c = 3;
      set_ports(100, 20);
      fail_percent = 0;
      ticks = int'(cfg_cutoff_lead[c]) + (200 + tick_period - 1) / tick_period;
      reg_wr(part_addr(c, PREG_STALE_RESULTS), 32'd0);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd100);
      ndi = new_data_ndi(c, 13, 1);
      key = make_job_key(c, 13, 1, 0, 0, next_gen(c, 13, 1, 0));
      script_fail[key] = 1'b1;
      script_repeat[key] = 1;
      first = walked_grant(send_grant(c, 13, 1, ndi, 0, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(first, 1500);
      check_word(first, 8'h00, 8'h01, {name, ": grant whose code block 1 was dropped"});
      check_charge(first, 0, 0, 1'b1, 100, {name, ": grant whose code block 1 was dropped"});
      check_charge(first, 0, 1, 1'b0, 100, {name, ": grant whose code block 1 was dropped"});
      reg_rd(part_addr(c, PREG_STALE_RESULTS), data);
      if (data !== 32'd0)
        fail($sformatf("%s: STALE_RESULTS read %0d, expected 0; the repeat merges into the CBG still open", name, data));
      wait_cycles(40);
      retx = walked_grant(send_grant(c, 13, 1, ndi, 1, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(retx, 1500);
      check_charge(retx, 0, 0, 1'b1, 0, {name, ": retransmission"});
      check_charge(retx, 0, 1, 1'b1, 100, {name, ": retransmission"});
      check_word(retx, 8'h01, 8'h00, {name, ": retransmission"});
      wait_quiet(1000);
      expect_free(c, 100, name, "once both buffers passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
      set_ports(100, 30);
    endtask

    // A CBG of two code blocks whose decoder answers are sent by the case.
    // Code block 0 passes before the cut-off and its pass comes again after
    // the close, while code block 1 still awaits, and code block 1 fails
    // after that. The repeat leaves code block 0 missing, so the CBG's word
    // holds held bits, and the retransmission decodes both code blocks, code
    // block 1 charged 0 into its held buffer and code block 0 the footprint.
    static task automatic repeat_after_close();
      string name;
      int c;
      int ndi;
      int ticks;
      int gen;
      int first;
      int retx;
      longint start;
      longint stop;
      result_t r;
      logic [31:0] data;

      name = "repeat_after_close";
      add_case(name);
      c = 3;
      set_ports(100, 20);
      fail_percent = 0;
      ticks = int'(cfg_cutoff_lead[c]) + (400 + tick_period - 1) / tick_period;
      reg_wr(part_addr(c, PREG_STALE_RESULTS), 32'd0);
      ndi = new_data_ndi(c, 9, 1);
      gen = next_gen(c, 9, 1, 0);
      for (int cb = 0; cb < 2; cb++)
        script_drop[make_job_key(c, 9, 1, 0, cb, gen)] = 1'b1;
      first = walked_grant(send_grant(c, 9, 1, ndi, 0, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_jobs_seen(first, 2, 400);

      // the pass merges, its repeat and the failure come after the close
      r = '0;
      r.carrier = 3'(c);
      r.process = 4'd9;
      r.tb = 1'b1;
      r.gen = 2'(gen);
      r.iterations = 5'd4;
      r.crc_pass = 1'b1;
      start = tick_cycle_min(grant_cutoff[first]) - 60;
      if (cycle >= start)
        fail($sformatf("%s: both jobs taken at cycle %0d, too late for a pass before the cut-off at %0d", name, cycle,
                       start + 60));
      while (cycle < start)
        @(posedge clk);
      inject_result(0, r);
      stop = tick_cycle_max(grant_cutoff[first]) + 20;
      while (cycle < stop)
        @(posedge clk);
      inject_result(0, r);
      wait_cycles(20);
      r.cb = 5'd1;
      r.crc_pass = 1'b0;
      inject_result(1, r);
      wait_grant_done(first, 1500);
      check_word(first, 8'h00, 8'h01, {name, ": code block 1 awaiting at the cut-off"});
      wait_quiet(1000);
      reg_rd(part_addr(c, PREG_STALE_RESULTS), data);
      if (data !== 32'd2)
        fail($sformatf("%s: STALE_RESULTS read %0d, expected 2, the repeated pass and the failure after the close",
                       name, data));

      wait_cycles(40);
      retx = walked_grant(send_grant(c, 9, 1, ndi, 1, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(retx, 1500);
      check_jobs(retx, 2, 1, {name, ": retransmission after a repeated pass beside an awaiting job"});
      check_charge(retx, 0, 0, 1'b1, 100, {name, ": retransmission after a repeated pass beside an awaiting job"});
      check_charge(retx, 0, 1, 1'b1, 0, {name, ": retransmission after a repeated pass beside an awaiting job"});
      check_word(retx, 8'h01, 8'h00, {name, ": retransmission after a repeated pass beside an awaiting job"});
      wait_quiet(1000);
      set_ports(100, 30);
    endtask

    // A transport block of carrier c that no late or cut grant has left in
    // doubt and that has no job pending, one whose descriptors
    // were never written where there is one.
    // Cases take their transport blocks here, because the random grants of
    // earlier cases leave some of them in doubt.
    static function automatic int clear_tb(input int c, ref int taken [$]);
      int t;
      bit fresh;
      bit pending [256];
      job_t j;
      foreach (pool_word[key])
        if (pool_state[key] == J_PREDICTED) begin
          j = pool_word[key];
          pending[tb_index(j.carrier, j.process, j.tb)] = 1'b1;
        end
      for (int pass = 0; pass < 2; pass++)
        for (int p = 15; p >= 0; p--)
          for (int b = 1; b >= 0; b--) begin
            t = tb_index(3'(c), 4'(p), 1'(b));
            fresh = 1'b1;
            for (int g = 0; g < 8; g++)
              fresh = fresh && !desc_valid[cbg_index(3'(c), 4'(p), 1'(b), 3'(g))];
            if (!tb_unknown[t] && !pending[t] && !(t inside {taken}) && (fresh || pass == 1)) begin
              taken.push_back(t);
              return t;
            end
          end
      fail($sformatf("bench: carrier %0d has no transport block left that is known", c));
      return tb_index(3'(c), 4'd0, 1'b0);
    endfunction

    // CBGs of one code block each, eight to a grant, whose results are held
    // back, so that they keep the lowest open-CBG entries
    static function automatic void open_fillers(input int c, input int count, input int ticks, input string name,
                                                ref int taken [$], output int grants [$]);
      int cbgs;
      int t;
      int p;
      int b;
      grants.delete();
      while (count > 0) begin
        cbgs = (count > 8) ? 8 : count;
        t = clear_tb(c, taken);
        p = (t >> 1) & 15;
        b = t & 1;
        for (int g = 0; g < cbgs; g++)
          script_hold[make_job_key(c, p, b, g, 0, next_gen(c, p, b, g))] = 1'b1;
        grants.push_back(walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'((1 << cbgs) - 1), 0, cbgs, 1,
                                                 ticks, 4), name));
        count -= cbgs;
      end
    endfunction

    static task automatic close_fillers(input int c, input int grants [$]);
      foreach (grants[n]) begin
        wait_jobs_seen(grants[n], int'(grant_word[grants[n]][22:20]) + 1, 400);
        release_held(c, int'(grant_word[grants[n]][6:3]), int'(grant_word[grants[n]][7]), -1);
      end
      foreach (grants[n])
        wait_grant_done(grants[n], 1500);
    endtask

    // A held CBG of one code block is retransmitted with a footprint of 110
    // while two CBGs of another transport block are open, and its growth of
    // 10 never fits and is dropped. A grant of a third transport block is
    // decided while that job waits, so the CBG's record comes after a
    // decision that grew nothing. The held buffer stays at 100 units, and a
    // second retransmission with a footprint of 110 is charged its growth of
    // 10 again.
    static task automatic growth_lost_again();
      string name;
      int c;
      int ndi;
      int ticks;
      int first;
      int earlier;
      int grown;
      int later;
      int regrown;
      int taken [$];
      int t;
      int held;
      int held_tb;
      int first_other;
      int first_other_tb;
      int second_other;
      int second_other_tb;

      name = "growth_lost_again";
      add_case(name);
      c = 3;
      set_ports(100, 30);
      fail_percent = 0;
      ticks = int'(cfg_cutoff_lead[c]) + (200 + tick_period - 1) / tick_period;
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd100);
      t = clear_tb(c, taken);
      held = (t >> 1) & 15;
      held_tb = t & 1;
      t = clear_tb(c, taken);
      first_other = (t >> 1) & 15;
      first_other_tb = t & 1;
      t = clear_tb(c, taken);
      second_other = (t >> 1) & 15;
      second_other_tb = t & 1;

      ndi = new_data_ndi(c, held, held_tb);
      script_fail[make_job_key(c, held, held_tb, 0, 0, next_gen(c, held, held_tb, 0))] = 1'b1;
      first = walked_grant(send_grant(c, held, held_tb, ndi, 0, 8'h01, 0, 1, 1, ticks, 100), name);
      wait_grant_done(first, 1500);
      check_word(first, 8'h00, 8'h00, {name, ": held buffer of 100 units"});
      wait_quiet(1000);
      expect_free(c, 0, name, "with the failed buffer held");

      // every job of the three grants waits for the budget until its cut-off
      wait_cycles(40);
      earlier = walked_grant(send_grant(c, first_other, first_other_tb, new_data_ndi(c, first_other, first_other_tb), 0, 8'h03, 0, 2, 1, ticks, 100), name);
      grown = walked_grant(send_grant(c, held, held_tb, ndi, 1, 8'h01, 0, 1, 1, ticks, 110), name);
      later = walked_grant(send_grant(c, second_other, second_other_tb, new_data_ndi(c, second_other, second_other_tb), 0, 8'h01, 0, 1, 1, ticks, 100), name);
      wait_grant_done(earlier, 1500);
      wait_grant_done(grown, 1500);
      wait_grant_done(later, 1500);
      check_charge(grown, 0, 0, 1'b0, 10, {name, ": retransmission with a footprint of 110"});
      check_word(grown, 8'h00, 8'h01, {name, ": retransmission with a footprint of 110"});
      check_word(earlier, 8'h00, 8'h03, {name, ": grant decided before the growth"});
      check_charge(later, 0, 0, 1'b0, 100, {name, ": grant decided while the growth waits"});
      check_word(later, 8'h00, 8'h01, {name, ": grant decided while the growth waits"});
      wait_quiet(1000);

      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd10);
      wait_cycles(40);
      regrown = walked_grant(send_grant(c, held, held_tb, ndi, 2, 8'h01, 0, 1, 1, ticks, 110), name);
      wait_grant_done(regrown, 1500);
      check_charge(regrown, 0, 0, 1'b1, 10, {name, ": second retransmission with a footprint of 110"});
      check_word(regrown, 8'h01, 8'h00, {name, ": second retransmission with a footprint of 110"});
      wait_quiet(1000);
      expect_free(c, 110, name, "once the held buffer passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
    endtask

    // Ten CBGs are held open, and a CBG of 21 code blocks opens beside them.
    // Its code block 20 is answered by the case on decoder port 2, once the
    // other 20 have passed and well before the cut-off. The CBG closes on
    // that pass and is acknowledged.
    static task automatic last_of_21();
      string name;
      int c;
      int ndi;
      int ticks;
      int gen;
      int first;
      int fillers [$];
      longint stop;
      result_t r;
      int taken [$];
      int t;
      int own;
      int own_tb;

      name = "last_of_21";
      add_case(name);
      c = 3;
      set_ports(100, 30);
      fail_percent = 0;
      ticks = int'(cfg_cutoff_lead[c]) + (400 + tick_period - 1) / tick_period;
      open_fillers(c, 10, ticks + (1000 + tick_period - 1) / tick_period, name, taken, fillers);
      t = clear_tb(c, taken);
      own = (t >> 1) & 15;
      own_tb = t & 1;
      ndi = new_data_ndi(c, own, own_tb);
      gen = next_gen(c, own, own_tb, 0);
      script_drop[make_job_key(c, own, own_tb, 0, 20, gen)] = 1'b1;
      first = walked_grant(send_grant(c, own, own_tb, ndi, 0, 8'h01, 0, 1, 21, ticks, 4), name);
      wait_jobs_seen(first, 21, 400);
      wait_cycles(60);

      r = '0;
      r.carrier = 3'(c);
      r.process = 4'(own);
      r.tb = 1'(own_tb);
      r.gen = 2'(gen);
      r.cb = 5'd20;
      r.iterations = 5'd3;
      r.crc_pass = 1'b1;
      stop = tick_cycle_min(grant_cutoff[first]) - 40;
      if (cycle >= stop)
        fail($sformatf("%s: code block 20 answered at cycle %0d, too close to the cut-off at %0d", name, cycle,
                       stop + 40));
      inject_result(2, r);
      wait_grant_done(first, 1500);
      check_jobs(first, 21, 0, {name, ": new data"});
      check_word(first, 8'h01, 8'h00, {name, ": code block 20 passed last"});
      close_fillers(c, fillers);
      wait_quiet(1000);
    endtask

    // Twenty-five CBGs are held open, and a CBG of one code block opens
    // beside them. Its pass comes on decoder port 2 after its cut-off, so it
    // does not merge and leaves the code block missing. The retransmission
    // decodes it again at the full footprint.
    static task automatic late_pass_beside_open();
      string name;
      int c;
      int ndi;
      int ticks;
      int gen;
      int first;
      int retx;
      int fillers [$];
      longint stop;
      result_t r;
      int taken [$];
      int t;
      int own;
      int own_tb;

      name = "late_pass_beside_open";
      add_case(name);
      c = 3;
      set_ports(100, 30);
      fail_percent = 0;
      ticks = int'(cfg_cutoff_lead[c]) + (200 + tick_period - 1) / tick_period;
      open_fillers(c, 25, ticks + (1000 + tick_period - 1) / tick_period, name, taken, fillers);
      t = clear_tb(c, taken);
      own = (t >> 1) & 15;
      own_tb = t & 1;
      ndi = new_data_ndi(c, own, own_tb);
      gen = next_gen(c, own, own_tb, 0);
      script_drop[make_job_key(c, own, own_tb, 0, 0, gen)] = 1'b1;
      first = walked_grant(send_grant(c, own, own_tb, ndi, 0, 8'h01, 0, 1, 1, ticks, 40), name);
      wait_jobs_seen(first, 1, 400);

      r = '0;
      r.carrier = 3'(c);
      r.process = 4'(own);
      r.tb = 1'(own_tb);
      r.gen = 2'(gen);
      r.iterations = 5'd3;
      r.crc_pass = 1'b1;
      stop = tick_cycle_max(grant_cutoff[first]) + 20;
      while (cycle < stop)
        @(posedge clk);
      inject_result(2, r);
      wait_grant_done(first, 1500);
      check_word(first, 8'h00, 8'h01, {name, ": pass after the cut-off"});
      close_fillers(c, fillers);
      wait_quiet(1000);

      retx = walked_grant(send_grant(c, own, own_tb, ndi, 1, 8'h01, 0, 1, 1, ticks, 40), name);
      wait_grant_done(retx, 1500);
      check_jobs(retx, 1, 1, {name, ": retransmission after a pass that did not merge"});
      check_charge(retx, 0, 0, 1'b1, 40, {name, ": retransmission after a pass that did not merge"});
      check_word(retx, 8'h01, 8'h00, {name, ": retransmission after a pass that did not merge"});
      wait_quiet(1000);
    endtask

    // A CBG of 31 code blocks holds the buffer of code block 30 at 4 units.
    // Two CBGs are held open and the tokens of a later grant, charged more
    // than the budget, fill the job queue, so that the retransmission of the
    // CBG with a footprint of 6 opens beside them and its decision waits for
    // expansion until its cut-off. The dropped decision leaves code block 30
    // held at 4 units in a word of held bits, so the next retransmission
    // decodes every code block, code block 30 charged its growth of 2 and the
    // others the footprint.
    static task automatic cut_growth_of_held();
      string name;
      int c;
      int ndi;
      int ticks;
      int first;
      int third;
      int queued;
      int grown;
      int retx;
      int fillers [$];
      int taken [$];
      int t;
      int held;
      int held_tb;
      int third_tb;
      int queued_tb;
      int third_p;
      int queued_p;
      int ndi_queued;

      name = "cut_growth_of_held";
      add_case(name);
      c = 3;
      set_ports(100, 30);
      fail_percent = 0;
      ticks = int'(cfg_cutoff_lead[c]) + (200 + tick_period - 1) / tick_period;
      t = clear_tb(c, taken);
      held = (t >> 1) & 15;
      held_tb = t & 1;
      t = clear_tb(c, taken);
      third_p = (t >> 1) & 15;
      third_tb = t & 1;
      t = clear_tb(c, taken);
      queued_p = (t >> 1) & 15;
      queued_tb = t & 1;

      ndi = new_data_ndi(c, held, held_tb);
      script_fail[make_job_key(c, held, held_tb, 0, 30, next_gen(c, held, held_tb, 0))] = 1'b1;
      first = walked_grant(send_grant(c, held, held_tb, ndi, 0, 8'h01, 0, 1, 31, ticks, 4), name);
      wait_grant_done(first, 1500);
      check_word(first, 8'h00, 8'h00, {name, ": code block 30 failed"});
      wait_quiet(1000);

      // the third CBG frees its entry once the queued grant has opened its own
      open_fillers(c, 2, ticks + (2000 + tick_period - 1) / tick_period, name, taken, fillers);
      script_hold[make_job_key(c, third_p, third_tb, 0, 0, next_gen(c, third_p, third_tb, 0))] = 1'b1;
      third = walked_grant(send_grant(c, third_p, third_tb, new_data_ndi(c, third_p, third_tb), 0, 8'h01, 0, 1, 1,
                                      ticks + (2000 + tick_period - 1) / tick_period, 4), name);
      wait_jobs_seen(third, 1, 400);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd500);
      ndi_queued = new_data_ndi(c, queued_p, queued_tb);
      queued = walked_grant(send_grant(c, queued_p, queued_tb, ndi_queued, 0, 8'h07, 0, 3, 26,
                                       ticks + (800 + tick_period - 1) / tick_period, 1000), name);
      wait_cycles(200);
      release_held(c, third_p, third_tb, -1);
      wait_grant_done(third, 1000);
      wait_cycles(40);

      grown = walked_grant(send_grant(c, held, held_tb, ndi, 1, 8'h01, 0, 1, 31, ticks, 6), name);
      grant_drop[grown] = 8'h01;
      wait_grant_done(grown, 1500);
      check_jobs(grown, 0, 1, {name, ": retransmission cut before expansion"});
      check_word(grown, 8'h00, 8'h01, {name, ": retransmission cut before expansion"});
      wait_grant_done(queued, 3000);
      check_word(queued, 8'h00, 8'h07, {name, ": tokens charged more than the budget"});
      close_fillers(c, fillers);
      wait_quiet(1000);

      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd182);
      wait_cycles(40);
      retx = walked_grant(send_grant(c, held, held_tb, ndi, 2, 8'h01, 0, 1, 31, ticks, 6), name);
      wait_grant_done(retx, 1500);
      check_jobs(retx, 31, 1, {name, ": retransmission after the cut growth"});
      check_charge(retx, 0, 30, 1'b1, 2, {name, ": retransmission after the cut growth"});
      check_charge(retx, 0, 0, 1'b1, 6, {name, ": retransmission after the cut growth"});
      check_word(retx, 8'h01, 8'h00, {name, ": retransmission after the cut growth"});
      wait_quiet(1000);
      expect_free(c, 186, name, "once every buffer passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
    endtask

    // Two jobs of a grant wait in decoder port 0, whose ready stays low past
    // their CBG's cut-off, and the scheduler sends the transport block four
    // more times, each grant a little over D cycles after the word before.
    // The first grant's slot is held until the port takes its last job, so
    // none of the four may start, and each goes late at its cut-off. Were
    // they walked, the CBG's 2-bit generation would come round to the first
    // grant's at the fourth, and the waiting jobs' passing results would
    // merge into it. Once the port takes them, those results are stale.
    static task automatic stalled_port_result();
      stalled_port("stalled_port_result", 6, 7, 1, 30, 8, 300, 1'b0);
      audit();
    endtask

    // The same with the decoders of ports 1 to 3 sending every result twice,
    // in consecutive cycles, a decoder latency of 20, footprints of 0 and
    // later grants whose cut-offs come 150 cycles after them. A repeated
    // result resolves no other job, so the slot is still held by the two
    // jobs at port 0. Were the fourth later grant walked, its own decodes of
    // the waiting code blocks would fail and the stale passes would
    // acknowledge the CBG.
    static task automatic repeat_beside_stalled_port();
      stalled_port("repeat_beside_stalled_port", 2, 14, 1, 20, 0, 150, 1'b1);
    endtask

    static task automatic stalled_port(input string name, input int c, input int process, input int tb,
                                       input int latency, input int footprint, input int later_cycles,
                                       input bit repeated);
      int t;
      int ndi;
      int gen;
      int ticks;
      int later_ticks;
      int first;
      int later [4];
      int next_data;
      int waiting [$];
      longint stop;
      logic [31:0] data;
      job_t j;

      add_case(name);
      t = tb_index(3'(c), 4'(process), 1'(tb));
      ticks = int'(cfg_cutoff_lead[c]) + (300 + tick_period - 1) / tick_period;
      later_ticks = int'(cfg_cutoff_lead[c]) + (later_cycles + tick_period - 1) / tick_period;
      reg_wr(part_addr(c, PREG_STALE_RESULTS), 32'd0);
      watch_on[t] = 1'b1;
      watch_jobs[t] = 0;

      // eight failing jobs fill the skid buffers of the four stalled ports
      set_ports(0, latency);
      fail_percent = 0;
      ndi = new_data_ndi(c, process, tb);
      gen = next_gen(c, process, tb, 0);
      for (int cb = 0; cb < 8; cb++)
        script_fail[make_job_key(c, process, tb, 0, cb, gen)] = 1'b1;
      first = walked_grant(send_grant(c, process, tb, ndi, 0, 8'h01, 0, 1, 8, ticks, footprint), name);
      wait_cycles(60);
      if (job_valid !== 4'hf)
        fail($sformatf("%s: job_valid %b with eight jobs for four stalled ports", name, job_valid));

      // ports 1 to 3 take theirs, port 0 keeps two
      for (int k = 1; k < 4; k++) begin
        ready_percent[k] = 100;
        port_repeat[k] = repeated ? 1 : 0;
      end
      wait_jobs_seen(first, 6, 200);
      foreach (pool_grant[key])
        if (pool_grant[key] == first && pool_state[key] == J_PREDICTED) begin
          j = pool_word[key];
          waiting.push_back(int'(j.cb));
        end
      if (waiting.size() != 2)
        fail($sformatf("%s: %0d jobs of the first grant wait at port 0, expected 2", name, waiting.size()));
      wait_grant_done(first, 1000);
      check_word(first, 8'h00, 8'h01, {name, ": first grant"});
      for (int k = 1; k < 4; k++)
        port_repeat[k] = 0;

      // the waiting jobs will pass
      foreach (waiting[k])
        script_fail.delete(make_job_key(c, process, tb, 0, waiting[k], gen));

      // The next grant is new data and three retransmissions follow, each
      // with every decode failing, up to the one whose generation would be
      // the first grant's. Were that one walked, the results of its own jobs
      // for the waiting code blocks would be lost or would fail, so that the
      // CBG could pass only on the stale passes.
      for (int n = 0; n < 4; n++) begin
        wait_cycles(40);
        if (n < 3)
          for (int cb = 0; cb < 8; cb++)
            script_fail[make_job_key(c, process, tb, 0, cb, (gen + 1 + n) % 4)] = 1'b1;
        else if (repeated)
          foreach (waiting[k])
            script_fail[make_job_key(c, process, tb, 0, waiting[k], gen)] = 1'b1;
        else
          foreach (waiting[k])
            script_drop[make_job_key(c, process, tb, 0, waiting[k], gen)] = 1'b1;
        later[n] = late_grant(send_grant(c, process, tb, 1 - ndi, n, 8'h01, 0, 1, 8, later_ticks, footprint), name);
        stop = cycle + 1500;
        while (grant_state[later[n]] != G_DONE && cycle < stop && !(n == 3 && watch_jobs[t] >= 32))
          @(posedge clk);
      end
      wait_cycles(40);
      foreach (waiting[k]) begin
        script_drop.delete(make_job_key(c, process, tb, 0, waiting[k], gen));
        script_fail.delete(make_job_key(c, process, tb, 0, waiting[k], gen));
      end

      // no later grant may have started while port 0 holds the first grant's jobs
      if (job_valid[0] !== 1'b1)
        fail($sformatf("%s: port 0 shows no job although it never took one", name));
      if (watch_jobs[t] > 0)
        fail($sformatf("%s: %0d jobs of later grants of the transport block left while two jobs of the first grant waited at decoder port 0, the first at cycle %0d (%s); a grant's slot stays in use until every job it sent has been taken by a decoder",
                       name, watch_jobs[t], watch_first_at[t], job_text(watch_first[t])));

      // port 0 takes the two jobs
      ready_percent[0] = 100;
      wait_cycles(80);
      wait_grant_done(later[3], 1000);
      wait_cycles(60);
      for (int n = 0; n < 4; n++)
        if (grant_state[later[n]] == G_DONE && grant_feedback_seen[later[n]][9])
          fail($sformatf("%s: grant %0d after the first acknowledges CBG 0, whose code blocks %0d and %0d passed only in the first grant's jobs that waited at port 0 (%s)",
                         name, n + 1, waiting[0], waiting[1], fb_text(grant_feedback_seen[later[n]])));
      reg_rd(part_addr(c, PREG_STALE_RESULTS), data);
      if (data !== 32'(waiting.size()))
        fail($sformatf("%s: STALE_RESULTS read %0d, expected %0d, the results of the jobs that waited at port 0 past their CBG's cut-off",
                       name, data, waiting.size()));

      // The late grants made no job, so their scripted failures are dropped
      // before the next grant, whose generations they would otherwise hit.
      for (int n = 0; n < 3; n++)
        for (int cb = 0; cb < 8; cb++)
          script_fail.delete(make_job_key(c, process, tb, 0, cb, (gen + 1 + n) % 4));

      // the slot is free, and the transport block, forgotten by the late grants, is new data
      watch_on.delete(t);
      next_data = walked_grant(send_grant(c, process, tb, 1 - ndi, 0, 8'h01, 0, 1, 8, ticks, footprint), name);
      wait_grant_done(next_data, 1000);
      check_jobs(next_data, 8, 0, {name, ": grant after the port took its jobs"});
      check_word(next_data, 8'h01, 8'h00, {name, ": grant after the port took its jobs"});
      set_ports(100, 30);
      wait_quiet(2000);
    endtask

    // feedback word as it left
    static function automatic void check_word(input int gid, input logic [7:0] ack, input logic [7:0] timeout,
                                              input string name);
      fb_t f;
      if (grant_state[gid] != G_DONE)
        return;
      f = grant_feedback_seen[gid];
      if (f.ack !== ack || f.timeout !== timeout)
        fail($sformatf("%s: feedback ack %02h timeout %02h, expected ack %02h timeout %02h",
                       name, f.ack, f.timeout, ack, timeout));
    endfunction

    static function automatic void check_late_word(input int gid, input logic [7:0] ack, input logic [7:0] timeout,
                                                   input string name);
      check_word(gid, ack, timeout, name);
      if (dispatched_of(gid) != 0)
        fail($sformatf("%s: %0d jobs dispatched", name, dispatched_of(gid)));
    endfunction

    // cycles from a tick to a cycle, at least and at most, from the tick mirror
    static function automatic longint cycles_after_tick_min(input logic [15:0] tick, input longint at);
      return at - (tick_hi + longint'($signed(tick - tick_ref)) * tick_period);
    endfunction

    static function automatic longint cycles_after_tick_max(input logic [15:0] tick, input longint at);
      return at - (tick_lo + longint'($signed(tick - tick_ref)) * tick_period);
    endfunction

    static function automatic void report_feedback_time(input int gid);
      if (grant_state[gid] != G_DONE)
        return;
      $display("%sfeedback %0d to %0d cycles after the cut-off %04h, deadline %04h", case_of(gid),
               cycles_after_tick_min(grant_cutoff[gid], grant_feedback_at[gid]),
               cycles_after_tick_max(grant_cutoff[gid], grant_feedback_at[gid]),
               grant_cutoff[gid], grant_word[gid][43:28]);
    endfunction

    static function automatic int late_grant(input int gid, input string name);
      grant_expect[gid] = L_LATE;
      grant_check_deadline[gid] = 1'b1;
      grant_case[gid] = name;
      add_case(name);
      return gid;
    endfunction

    static function automatic int walked_grant(input int gid, input string name);
      grant_expect[gid] = L_WALKED;
      grant_case[gid] = name;
      add_case(name);
      return gid;
    endfunction

    // Words by their deadlines with CUTOFF_LEAD at the feedback bound, here
    // four ticks of 128 cycles, for grants that the ECO late_grant still held
    // back: a grant behind a head that waits for the walker, a late grant
    // without a free slot or beside its transport block's earlier grant, a
    // walk that waits for room in the open-CBG table, and a late grant ahead
    // of an older grant of its transport block. Two cases follow the rules
    // for a cut walk and a forget: a walk of the same data cut at its
    // cut-off, and a late grant of new data beside a walk that then passes.
    static task automatic feedback_bound();
      int holding_walker;
      int head_waiting;
      int behind_head;
      int slot_holders [16];
      int no_slot;
      int earlier;
      int beside_earlier;
      int earlier_ndi;
      int fillers [4];
      int room_walk;
      int room_ndi;
      int after_room;
      int first_data;
      int holding_older;
      int older;
      int ahead;
      int ahead_ndi;
      int held_carriers [5];
      int cut_first;
      int cut_holding;
      int cut_walk;
      int cut_retx;
      int cut_ndi;
      int walking;
      int walk_ndi;
      int late_new;
      int next_data;
      int room_first;
      int room_same;
      int room_retx;
      int same_ndi;

      // CBG 0 passed and CBG 1 failed, for the late grant ahead of an older one
      ahead_ndi = new_data_ndi(6, 2, 1);
      script_fail[make_job_key(6, 2, 1, 1, 0, next_gen(6, 2, 1, 1))] = 1'b1;
      first_data = send_grant(6, 2, 1, ahead_ndi, 0, 8'h03, 0, 2, 1, 21, 8);
      grant_case[first_data] = "late_ahead_of_older";
      add_case("late_ahead_of_older");

      // CBG 0 times out with every result missing, and the results fail after
      // the close, so its buffers are held. CBG 1 fails one code block, for a
      // walk of the same data cut at its cut-off.
      cut_ndi = new_data_ndi(0, 9, 0);
      for (int cb = 0; cb < 32; cb++) begin
        script_hold[make_job_key(0, 9, 0, 0, cb, next_gen(0, 9, 0, 0))] = 1'b1;
        script_fail[make_job_key(0, 9, 0, 0, cb, next_gen(0, 9, 0, 0))] = 1'b1;
      end
      script_fail[make_job_key(0, 9, 0, 1, 5, next_gen(0, 9, 0, 1))] = 1'b1;
      cut_first = walked_grant(send_grant(0, 9, 0, cut_ndi, 0, 8'h03, 0, 2, 32, 6, 4), "cut_walk_same_data");
      // every CBG fails one code block, for a walk of the same data that waits for room
      same_ndi = new_data_ndi(5, 9, 0);
      for (int cbg = 0; cbg < 4; cbg++)
        script_fail[make_job_key(5, 9, 0, cbg, 1, next_gen(5, 9, 0, cbg))] = 1'b1;
      room_first = walked_grant(send_grant(5, 9, 0, same_ndi, 0, 8'h0f, 0, 4, 2, 21, 4), "cut_walk_same_data");
      wait_grant_done(first_data, 1000);
      check_word(first_data, 8'h01, 8'h00, "late_ahead_of_older: first transmission");
      wait_grant_done(room_first, 1000);
      check_word(room_first, 8'h00, 8'h00, "cut_walk_same_data: first transmission of four CBGs");
      wait_grant_done(cut_first, 1500);
      check_word(cut_first, 8'h00, 8'h01, "cut_walk_same_data: first transmission");

      // the late results come before the budgets are emptied
      release_held(0, 9, 0, -1);
      wait_quiet(1000);

      // jobs of carriers 0, 1, 2, 5 and 6 wait for budget
      held_carriers = '{0, 1, 2, 5, 6};
      foreach (held_carriers[n])
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * held_carriers[n])), 32'd0);

      // Carrier 5 has 31 open CBGs with far cut-offs, whose jobs use up its
      // budget of 310 units and whose results are held. The walk of the last
      // grant opens its CBG 0 in the last entry and waits for room. Its job
      // waits for budget at the top and is dropped at its cut-off, which frees
      // the entry; a token behind the fillers' in the job queue would keep it.
      // A footprint of 10 lies above every level that earlier cases left in
      // these CBGs.
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * 5)), 32'd310);
      for (int n = 0; n < 4; n++) begin
        for (int cbg = 0; cbg < 8; cbg++)
          script_hold[make_job_key(5, n, 0, cbg, 0, next_gen(5, n, 0, cbg))] = 1'b1;
        fillers[n] = walked_grant(send_grant(5, n, 0, new_data_ndi(5, n, 0), 0, (n < 3) ? 8'hff : 8'h7f, 0,
                                             (n < 3) ? 8 : 7, 1, 41, 10), "walk_waiting_for_room");
      end
      room_ndi = new_data_ndi(5, 8, 0);
      room_walk = walked_grant(send_grant(5, 8, 0, room_ndi, 0, 8'h0f, 0, 4, 1, 9, 4), "walk_waiting_for_room");
      grant_unread[room_walk] = 8'h0e;
      grant_check_deadline[room_walk] = 1'b1;

      // A retransmission of the same data starts when that walk ends, opens
      // its CBG 0 in the entry freed, and waits for room until its own
      // cut-off. Its unread CBGs keep their descriptors. A larger footprint
      // gives its combine a charge, which the empty budget holds back, and
      // the lost job of a held code block leaves CBG 0 at its earlier level.
      room_same = walked_grant(send_grant(5, 9, 0, same_ndi, 1, 8'h0f, 0, 4, 2, 10, 8), "cut_walk_same_data");
      grant_unread[room_same] = 8'h0e;
      grant_check_deadline[room_same] = 1'b1;

      // 256 jobs stop the expander inside the walk, and the next grant waits
      // for the walker at the head of grant_q with a later cut-off than the
      // grant behind it
      holding_walker = walked_grant(send_grant(1, 0, 0, new_data_ndi(1, 0, 0), 0, 8'hff, 0, 8, 32, 81, 4),
                                    "late_behind_head");
      head_waiting = walked_grant(send_grant(1, 1, 0, new_data_ndi(1, 1, 0), 0, 8'h01, 0, 1, 1, 61, 4),
                                  "late_behind_head");
      behind_head = late_grant(send_grant(1, 3, 0, new_data_ndi(1, 3, 0), 0, 8'h03, 0, 2, 2, 9, 4),
                               "late_behind_head");

      // every grant slot of carrier 2 in use
      for (int n = 0; n < 16; n++)
        slot_holders[n] = walked_grant(send_grant(2, n, 0, new_data_ndi(2, n, 0), 0, 8'h01, 0, 1, 1, 41, 4),
                                       "late_without_slot");
      no_slot = late_grant(send_grant(2, 0, 1, new_data_ndi(2, 0, 1), 0, 8'h01, 0, 1, 2, 9, 4), "late_without_slot");

      // the earlier grant of the transport block holds its slot while its results are held
      earlier_ndi = new_data_ndi(3, 4, 0);
      for (int cbg = 0; cbg < 2; cbg++)
        script_hold[make_job_key(3, 4, 0, cbg, 0, next_gen(3, 4, 0, cbg))] = 1'b1;
      earlier = walked_grant(send_grant(3, 4, 0, earlier_ndi, 0, 8'h03, 0, 2, 1, 41, 4), "late_beside_earlier_grant");
      beside_earlier = late_grant(send_grant(3, 4, 0, earlier_ndi, 1, 8'h03, 0, 2, 1, 9, 4),
                                  "late_beside_earlier_grant");

      // The older grant of the transport block waits for the walker, and the
      // late one behind it leaves first.
      holding_older = walked_grant(send_grant(6, 0, 1, new_data_ndi(6, 0, 1), 0, 8'hff, 0, 8, 32, 81, 4),
                                   "late_ahead_of_older");
      older = walked_grant(send_grant(6, 2, 1, ahead_ndi, 1, 8'h02, 0, 2, 1, 61, 8), "late_ahead_of_older");
      grant_hold[older] = 1'b1;
      ahead = late_grant(send_grant(6, 2, 1, ahead_ndi, 2, 8'h02, 0, 2, 1, 9, 4), "late_ahead_of_older");

      // 64 jobs fill the ready list and the job queue of carrier 0, and the
      // expander stops inside CBG 0 of the retransmission, whose combine
      // grows the footprint, so that its jobs are charged. Its CBG 1
      // decision, a combine, waits and is dropped at the cut-off.
      cut_holding = walked_grant(send_grant(0, 10, 0, new_data_ndi(0, 10, 0), 0, 8'h03, 0, 2, 32, 81, 4),
                                 "cut_walk_same_data");
      cut_walk = walked_grant(send_grant(0, 9, 0, cut_ndi, 1, 8'h03, 0, 2, 32, 9, 8), "cut_walk_same_data");
      grant_drop[cut_walk] = 8'h02;
      grant_check_deadline[cut_walk] = 1'b1;

      // a late grant of new data beside a walk of its transport block whose results are held
      walk_ndi = new_data_ndi(7, 9, 0);
      for (int cbg = 0; cbg < 2; cbg++)
        script_hold[make_job_key(7, 9, 0, cbg, 0, next_gen(7, 9, 0, cbg))] = 1'b1;
      walking = walked_grant(send_grant(7, 9, 0, walk_ndi, 0, 8'h03, 0, 2, 1, 41, 4), "late_new_beside_walk");
      late_new = late_grant(send_grant(7, 9, 0, 1 - walk_ndi, 0, 8'h03, 0, 2, 1, 9, 4), "late_new_beside_walk");

      // late grant behind a head that waits for the walker
      wait_grant_done(behind_head, 1500);
      check_late_word(behind_head, 8'h00, 8'h03, "late_behind_head");
      report_feedback_time(behind_head);

      // late grant while every slot is in use
      wait_grant_done(no_slot, 500);
      check_late_word(no_slot, 8'h00, 8'h01, "late_without_slot");
      report_feedback_time(no_slot);

      // late grant beside the earlier grant of its transport block, whose CBGs have work
      wait_grant_done(beside_earlier, 500);
      check_late_word(beside_earlier, 8'h00, 8'h03, "late_beside_earlier_grant");
      report_feedback_time(beside_earlier);

      // walk that waits for room, its unread CBGs closed at the cut-off
      wait_grant_done(room_walk, 500);
      check_word(room_walk, 8'h00, 8'h0f, "walk_waiting_for_room");
      report_feedback_time(room_walk);

      // late grant ahead of an older grant of the same data, taken as new data
      wait_grant_done(ahead, 500);
      check_late_word(ahead, 8'h00, 8'h02, "late_ahead_of_older");
      report_feedback_time(ahead);

      // walks of the same data, one whose combine decision was dropped and
      // one that waited for room
      wait_grant_done(cut_walk, 500);
      check_word(cut_walk, 8'h00, 8'h03, "cut_walk_same_data");
      report_feedback_time(cut_walk);
      wait_grant_done(room_same, 500);
      check_word(room_same, 8'h00, 8'h0f, "cut_walk_same_data: walk waiting for room");
      report_feedback_time(room_same);

      // late grant of new data beside the walk, every CBG with work
      wait_grant_done(late_new, 500);
      check_late_word(late_new, 8'h00, 8'h03, "late_new_beside_walk");
      report_feedback_time(late_new);

      // GRANTS counts a late grant as it leaves grant_q, before the grant ahead of it starts
      add_case("late_word_order");
      if (grant_state[older] == G_DONE || grant_state[head_waiting] == G_DONE)
        fail("late_word_order: a grant that waits for the walker finished before the budget opened");
      reg_expect(part_addr(6, PREG_GRANTS), 32'(expect_grants[6] - 1), 32'hffff_ffff,
                 "late_word_order: partition 6 GRANTS with the older grant still queued");
      reg_expect(part_addr(1, PREG_GRANTS), 32'(expect_grants[1] - 1), 32'hffff_ffff,
                 "late_word_order: partition 1 GRANTS with the head still queued");

      // budgets open, and the older grant sees its transport block forgotten
      start_held_grant(older);
      release_held(3, 4, 0, -1);
      release_held(7, 9, 0, -1);
      for (int n = 0; n < 4; n++)
        release_held(5, n, 0, -1);
      foreach (held_carriers[n])
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * held_carriers[n])), 32'd60000);
      wait_grant_done(holding_walker, 2000);
      wait_grant_done(holding_older, 2000);
      wait_grant_done(cut_holding, 2000);
      wait_grant_done(head_waiting, 500);
      wait_grant_done(older, 500);
      wait_grant_done(earlier, 500);
      wait_grant_done(walking, 500);
      for (int n = 0; n < 16; n++)
        wait_grant_done(slot_holders[n], 500);
      for (int n = 0; n < 4; n++)
        wait_grant_done(fillers[n], 500);
      check_jobs(older, 1, 0, "late_ahead_of_older: older grant after the late grant");
      check_word(older, 8'h02, 8'h00, "late_ahead_of_older: older grant after the late grant");
      check_word(earlier, 8'h03, 8'h00, "late_beside_earlier_grant: earlier grant");
      check_word(walking, 8'h03, 8'h00, "late_new_beside_walk: walk that passed after the forget");

      // a late grant's word before the word of the older grant of its transport block
      if (grant_state[ahead] == G_DONE && grant_state[older] == G_DONE &&
          grant_feedback_at[ahead] >= grant_feedback_at[older])
        fail("late_word_order: the late grant's word did not leave before the older grant's");
      if (grant_state[beside_earlier] == G_DONE && grant_state[earlier] == G_DONE &&
          grant_feedback_at[beside_earlier] >= grant_feedback_at[earlier])
        fail("late_word_order: the late grant's word did not leave before the earlier grant's");

      // the walk of new data that ended at its cut-off forgot its transport block
      after_room = walked_grant(send_grant(5, 8, 0, room_ndi, 1, 8'h0f, 0, 4, 1, 21, 4), "walk_waiting_for_room");

      // The dropped combine left the transport block as it was, and its
      // generation is skipped. It grew the footprint and lost the job of the
      // held code block, so CBG 1 keeps its earlier level and pass bits no
      // longer, and the retransmission decodes all 32 code blocks again, the
      // held one charged from that level.
      cut_retx = walked_grant(send_grant(0, 9, 0, cut_ndi, 2, 8'h02, 0, 2, 32, 24, 4), "cut_walk_same_data");

      // CBG 0 lost the grown job of its held code block, so both its code
      // blocks are decoded, the held one charged its growth from the earlier
      // level. The unread CBGs are still held, so each combines its failed
      // code block, charged the growth of its footprint.
      room_retx = walked_grant(send_grant(5, 9, 0, same_ndi, 2, 8'h0f, 0, 4, 2, 24, 8), "cut_walk_same_data");

      // The forget leaves the transport block not seen after the walk's
      // closes, so the grant with the walk's NDI is new data and is decoded.
      next_data = walked_grant(send_grant(7, 9, 0, walk_ndi, 0, 8'h03, 0, 2, 1, 24, 4), "late_new_beside_walk");
      wait_grant_done(after_room, 1000);
      wait_grant_done(cut_retx, 1000);
      wait_grant_done(room_retx, 1000);
      wait_grant_done(next_data, 1000);
      check_jobs(after_room, 4, 0, "walk_waiting_for_room: next grant of the same NDI");
      check_word(after_room, 8'h0f, 8'h00, "walk_waiting_for_room: next grant of the same NDI");
      check_jobs(cut_retx, 32, 1, "cut_walk_same_data: retransmission after the cut walk");
      check_word(cut_retx, 8'h02, 8'h00, "cut_walk_same_data: retransmission after the cut walk");
      check_jobs(room_retx, 5, 1, "cut_walk_same_data: retransmission after the walk that waited for room");
      check_word(room_retx, 8'h0f, 8'h00, "cut_walk_same_data: retransmission after the walk that waited for room");
      check_jobs(next_data, 2, 0, "late_new_beside_walk: grant with the walk's NDI");
      check_word(next_data, 8'h03, 8'h00, "late_new_beside_walk: grant with the walk's NDI");
      wait_quiet(3000);
    endtask

    // Nine grants of carrier 4 hold slots 0 to 8 and 30 open CBGs with the
    // carrier's budget at 0. The walk of a tenth grant, in slot 9, opens CBGs 0
    // and 1, waits for room and is cut at its cut-off with two CBGs unread.
    // The slot then waits for two closes after the unread CBGs are reported,
    // and the word must still leave.
    static task automatic cut_walk_two_open();
      int fillers [9];
      int walk;

      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * 4)), 32'd0);
      for (int n = 0; n < 9; n++)
        fillers[n] = walked_grant(send_grant(4, n, 1, new_data_ndi(4, n, 1), 0, (n < 3) ? 8'hff : 8'h01, 0,
                                             (n < 3) ? 8 : 1, 1, 41, 4), "cut_walk_two_open");
      walk = walked_grant(send_grant(4, 9, 1, new_data_ndi(4, 9, 1), 0, 8'h0f, 0, 4, 1, 9, 4), "cut_walk_two_open");
      grant_unread[walk] = 8'h0c;
      grant_check_deadline[walk] = 1'b1;
      wait_grant_done(walk, 3000);
      check_word(walk, 8'h00, 8'h0f, "cut_walk_two_open");
      report_feedback_time(walk);

      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * 4)), 32'd60000);
      for (int n = 0; n < 9; n++)
        wait_grant_done(fillers[n], 2000);
      wait_quiet(2000);
    endtask

    // A grant for a carrier with room waits in the top's skid buffer behind a
    // grant for a partition whose grant_q is full. The block does not bound
    // that wait, but the full partition takes a grant by the earliest cut-off
    // of its four queued grants plus about 170 cycles, and the waiting grant's
    // word then leaves within the feedback bound. Its lateness against its
    // own deadline is printed.
    static task automatic skid_buffer_wait();
      int slot_holders [16];
      int queued [5];
      int waiting;
      longint taken;
      longint released;
      longint earliest;
      longint limit;

      reg_wr(top_addr(REG_CARRIER_FREE + 8'h1c), 32'd0);
      for (int n = 0; n < 16; n++)
        slot_holders[n] = walked_grant(send_grant(7, n, 0, new_data_ndi(7, n, 0), 0, 8'h01, 0, 1, 1, 41, 4),
                                       "skid_buffer_wait");
      for (int n = 0; n < 5; n++)
        queued[n] = late_grant(send_grant(7, n, 1, new_data_ndi(7, n, 1), 0, 8'h01, 0, 1, 1, (n < 4) ? 17 : 19, 4),
                               "skid_buffer_wait");

      // it reaches its partition past its cut-off, and its walk drops its only decision
      waiting = walked_grant(send_grant(4, 5, 1, new_data_ndi(4, 5, 1), 0, 8'h01, 0, 1, 1, 7, 4), "skid_buffer_wait");
      grant_drop[waiting] = 8'h01;

      // the skid buffer is full from the waiting grant's handshake until the
      // full partition takes the grant ahead of it
      while (grant_taken_at[waiting] < 0 && cycle < watchdog_cycles)
        @(posedge clk);
      taken = grant_taken_at[waiting];
      @(posedge clk);
      while (grant_ready !== 1'b1 && cycle < taken + 4000)
        @(posedge clk);
      released = cycle - 1;
      earliest = tick_cycle_max(grant_cutoff[queued[0]]);
      for (int n = 1; n < 4; n++)
        if (tick_cycle_max(grant_cutoff[queued[n]]) < earliest)
          earliest = tick_cycle_max(grant_cutoff[queued[n]]);
      $display("skid_buffer_wait: the full grant_q took a grant %0d cycles after the waiting grant's handshake, at most %0d after its earliest cut-off",
               released - taken, released - earliest);
      if (released > earliest + SKID_TAKE_LIMIT)
        fail($sformatf("skid_buffer_wait: the full grant_q took no grant until %0d cycles after its earliest cut-off, limit %0d",
                       released - earliest, SKID_TAKE_LIMIT));

      wait_grant_done(waiting, 3000);
      check_word(waiting, 8'h00, 8'h01, "skid_buffer_wait");
      if (grant_state[waiting] == G_DONE) begin
        limit = released + 3 + FEEDBACK_BOUND;
        if (grant_feedback_at[waiting] > limit)
          fail($sformatf("skid_buffer_wait: the waiting grant's word left %0d cycles after it left the skid buffer, bound %0d",
                         grant_feedback_at[waiting] - released, 3 + FEEDBACK_BOUND));
        $display("skid_buffer_wait: feedback %0d to %0d cycles after its deadline %04h",
                 cycles_after_tick_min(grant_word[waiting][43:28], grant_feedback_at[waiting]),
                 cycles_after_tick_max(grant_word[waiting][43:28], grant_feedback_at[waiting]),
                 grant_word[waiting][43:28]);
        $display("FIGURE skid_wait_late_cycles %0d",
                 cycles_after_tick_max(grant_word[waiting][43:28], grant_feedback_at[waiting]));
      end
      wait_grant_done(queued[4], 1500);
      for (int n = 0; n < 5; n++)
        check_late_word(queued[n], 8'h00, 8'h01, "skid_buffer_wait: late grant of the full grant_q");

      reg_wr(top_addr(REG_CARRIER_FREE + 8'h1c), 32'd60000);
      for (int n = 0; n < 16; n++)
        wait_grant_done(slot_holders[n], 1000);
      wait_quiet(3000);
      audit();
    endtask

    // A CBG's close at its cut-off among steady closes of one-block CBGs of
    // other grants of its carrier. It takes the last free entry of the
    // open-CBG table, and closes are served round-robin, so its word still
    // leaves by its deadline.
    static task automatic close_among_steady();
      int fillers [4];
      int closing;
      longint results_at_cutoff;
      longint stop;

      add_case("close_among_steady");
      set_ports(100, 20);
      fail_percent = 0;

      // 31 entries of carrier 3 open with their results held, and the closing CBG in the last
      for (int n = 0; n < 4; n++) begin
        for (int cbg = 0; cbg < 8; cbg++)
          script_hold[make_job_key(3, 10 + n, 1, cbg, 0, next_gen(3, 10 + n, 1, cbg))] = 1'b1;
        fillers[n] = walked_grant(send_grant(3, 10 + n, 1, new_data_ndi(3, 10 + n, 1), 0, (n < 3) ? 8'hff : 8'h7f, 0,
                                             (n < 3) ? 8 : 7, 1, 41, 4), "close_among_steady");
      end
      script_hold[make_job_key(3, 14, 1, 0, 0, next_gen(3, 14, 1, 0))] = 1'b1;
      closing = walked_grant(send_grant(3, 14, 1, new_data_ndi(3, 14, 1), 0, 8'h01, 0, 1, 1, 9, 4),
                             "close_among_steady");
      grant_check_deadline[closing] = 1'b1;
      wait_jobs_seen(closing, 1, 500);

      // grants of eight one-block CBGs keep the other entries closing
      for (int t = 0; t < 256; t++)
        source_busy[t] = (t >> 5 == 3) && (tb_unknown[t] || (t >= tb_index(3, 10, 1) && t <= tb_index(3, 14, 1) && t[0]));
      source_first = 3;
      source_last = 3;
      source_cbgs = 8;
      source_cb_max = 1;
      source_limit = 12;
      source_deadline_low = 20;
      source_deadline_high = 40;
      for (int n = 0; n < 4; n++)
        release_held(3, 10 + n, 1, -1);
      source_on = 1'b1;
      while (!surely_reached(grant_cutoff[closing], cycle) && cycle < watchdog_cycles)
        @(posedge clk);
      results_at_cutoff = results_sent;
      stop = cycle + 2000;
      while (grant_state[closing] != G_DONE && cycle < stop)
        @(posedge clk);
      $display("close_among_steady: %0d results merged between the cut-off and the word", results_sent - results_at_cutoff);
      source_on = 1'b0;
      wait_grant_done(closing, 10);
      check_word(closing, 8'h00, 8'h01, "close_among_steady");
      report_feedback_time(closing);
      release_held(3, 14, 1, -1);
      for (int n = 0; n < 4; n++)
        wait_grant_done(fillers[n], 1000);
      wait_quiet(3000);
      source_reset();
      source_cbgs = 0;
      source_cb_max = 4;
    endtask

    // Cases that need the cycle of a cut-off, with one tick a cycle and
    // CUTOFF_LEAD at the feedback bound of 400 ticks.
    static task automatic exact_tick_cases(input string only);
      reg_wr(top_addr(REG_TICK_DIV), 32'd0);
      for (int p = 0; p < 8; p++)
        reg_wr(part_addr(p, PREG_CUTOFF_LEAD), 32'd400);
      calibrate_now();
      $display("tick mirror at one tick a cycle: %0d cycles wide", tick_hi - tick_lo);
      set_ports(100, 30);
      if (only == "" || only == "late_after_start")
        late_after_start();
      if (only == "" || only == "late_as_slot_frees")
        late_as_slot_frees();
      if (only == "" || only == "taken_before_cutoff")
        taken_before_cutoff();
      wait_quiet(3000);
      audit();
    endtask

    // A late grant of the old NDI leaves about the cycle after a grant of new
    // data of its transport block starts. That start waits for the earlier
    // grant's word, which leaves at that grant's cut-off, so the late grant's
    // cut-off is swept across it one cycle a carrier. In every alignment the
    // late grant is judged as new data, against either the started grant or
    // the grant still queued ahead of it, and acknowledges no CBG.
    static task automatic late_after_start();
      int first [8];
      int started [8];
      int late [8];
      int next [8];
      int ndi;
      int process;
      int offset;
      int gaps [$];
      logic [15:0] base;
      logic [7:0] released;
      longint stop;
      string line;

      line = "";
      for (int round = 0; round < LATE_START_ROUNDS; round++) begin
        process = 8 + round;
        base = now_hi(cycle) + 16'd150;
        for (int c = 0; c < 8; c++) begin
          offset = LATE_START_FIRST + 8 * round + c;
          ndi = new_data_ndi(c, process, 0);
          script_hold[make_job_key(c, process, 0, 1, 0, next_gen(c, process, 0, 1))] = 1'b1;
          first[c] = walked_grant(send_grant_at(c, process, 0, ndi, 0, 8'h03, 0, 2, 1, base + 16'd400, 4),
                                  "late_after_start");
          started[c] = walked_grant(send_grant_at(c, process, 0, 1 - ndi, 0, 8'h03, 0, 2, 1, base + 16'd3000, 4),
                                    "late_after_start");
          late[c] = late_grant(send_grant_at(c, process, 0, ndi, 1, 8'h03, 0, 2, 1,
                                             base + 16'(offset) + 16'd400, 4), "late_after_start");
        end
        // each missing result comes as its earlier grant's word is seen
        released = '0;
        stop = cycle + 1500;
        while (released != 8'hff && cycle < stop) begin
          @(posedge clk);
          for (int c = 0; c < 8; c++)
            if (!released[c] && grant_state[first[c]] == G_DONE) begin
              release_held(c, process, 0, -1);
              released[c] = 1'b1;
            end
        end
        for (int c = 0; c < 8; c++) begin
          wait_grant_done(late[c], 1500);
          wait_grant_done(started[c], 1500);
          check_word(first[c], 8'h01, 8'h02, "late_after_start: earlier grant");
          check_late_word(late[c], 8'h00, 8'h03, "late_after_start");
          check_jobs(started[c], 2, 0, "late_after_start: grant of new data");
          check_word(started[c], 8'h03, 8'h00, "late_after_start: grant of new data");
          gaps.push_back(int'(grant_first_job[started[c]] - grant_feedback_at[first[c]]));
        end

        // new data again, which no state of the transport block may acknowledge
        for (int c = 0; c < 8; c++)
          next[c] = walked_grant(send_grant(c, process, 0, grant_word[late[c]][8], 2, 8'h03, 0, 2, 1, 1000, 4),
                                 "late_after_start");
        for (int c = 0; c < 8; c++) begin
          wait_grant_done(next[c], 1000);
          check_jobs(next[c], 2, 0, "late_after_start: next grant of new data");
          check_word(next[c], 8'h03, 8'h00, "late_after_start: next grant of new data");
        end
      end
      foreach (gaps[n])
        line = $sformatf("%s %0d:%0d", line, LATE_START_FIRST + n, gaps[n]);
      $display("late_after_start: cycles from the earlier word to the first job of new data, by cut-off offset:%s", line);
      wait_quiet(1000);
    endtask

    // A head waits for a grant slot, and the slot frees about the cycle in
    // which the head's cut-off is reached. The offset between the two is
    // swept one cycle a carrier. The head is a retransmission of the same
    // data, so whether it starts with its cut-off reached and drops its
    // decision, or goes late, the transport block is kept and the next
    // retransmission combines. Only the generation of that combine tells the
    // two apart, and the offsets must show one change.
    static task automatic late_as_slot_frees();
      int gid;
      int holders [8][16];
      int head [8];
      int retx [8];
      int outcome [$];
      int ndi [8];
      int process;
      int offset;
      int changes;
      logic [15:0] base;
      string line;

      // first transmissions: CBG 0 passes, CBG 1 fails one code block and is held
      for (int round = 0; round < SLOT_ROUNDS; round++)
        for (int c = 0; c < 8; c++) begin
          process = 12 + round;
          script_fail[make_job_key(c, process, 0, 1, 1, next_gen(c, process, 0, 1))] = 1'b1;
          gid = walked_grant(send_grant(c, process, 0, new_data_ndi(c, process, 0), 0, 8'h03, 0, 2, 2, 1000, 4),
                             "late_as_slot_frees");
        end
      wait_quiet(2000);

      line = "";
      for (int round = 0; round < SLOT_ROUNDS; round++) begin
        process = 12 + round;
        for (int c = 0; c < 8; c++)
          reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd0);

        // every slot held, the first holder's only job dropped at its cut-off
        base = now_hi(cycle) + 16'd400;
        for (int n = 0; n < 16; n++)
          for (int c = 0; c < 8; c++)
            holders[c][n] = walked_grant(send_grant_at(c, n, 1, new_data_ndi(c, n, 1), 0, 8'h01, 0, 1, 1,
                                                       (n == 0) ? base + 16'd400 : base + 16'd3000, 4),
                                         "late_as_slot_frees");
        for (int c = 0; c < 8; c++) begin
          offset = SLOT_FIRST + 8 * round + c;
          ndi[c] = int'(tb_ndi[tb_index(3'(c), 4'(process), 1'b0)]);
          head[c] = late_grant(send_grant_at(c, process, 0, ndi[c], 1, 8'h03, 0, 2, 2,
                                             base + 16'(offset) + 16'd400, 4), "late_as_slot_frees");
          desc_gen_alt[cbg_index(3'(c), 4'(process), 1'b0, 3'd1)] = 1'b1;
          expect_timeouts_maybe[c]++;
          unmade_extra++;
        end
        for (int c = 0; c < 8; c++) begin
          wait_grant_done(head[c], 1500);
          check_word(head[c], 8'h01, 8'h02, "late_as_slot_frees: head");
        end

        // budgets open, the holders finish, and the retransmissions combine
        for (int c = 0; c < 8; c++)
          reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
        for (int c = 0; c < 8; c++)
          for (int n = 0; n < 16; n++)
            wait_grant_done(holders[c][n], 1500);
        for (int c = 0; c < 8; c++)
          retx[c] = walked_grant(send_grant(c, process, 0, ndi[c], 2, 8'h02, 0, 2, 2, 1000, 4), "late_as_slot_frees");
        for (int c = 0; c < 8; c++) begin
          wait_grant_done(retx[c], 1000);
          check_jobs(retx[c], 1, 1, "late_as_slot_frees: retransmission");
          check_word(retx[c], 8'h03, 8'h00, "late_as_slot_frees: retransmission");
          outcome.push_back(grant_alt_taken[retx[c]]);
          line = $sformatf("%s %0d:%s", line, SLOT_FIRST + 8 * round + c,
                           (grant_alt_taken[retx[c]] == 1) ? "started" :
                           (grant_alt_taken[retx[c]] == 0) ? "late" : "none");
        end
      end
      $display("late_as_slot_frees: head's cut-off less the holder's cut-off, and what the head did:%s", line);

      // later cut-offs start, earlier ones go late, with one change between
      changes = 0;
      foreach (outcome[n]) begin
        if (outcome[n] < 0)
          fail("late_as_slot_frees: a retransmission whose generation shows neither outcome");
        if (n > 0 && outcome[n] != outcome[n - 1])
          changes++;
        if (n > 0 && outcome[n] < outcome[n - 1])
          fail("late_as_slot_frees: a head with a later cut-off went late where one with an earlier cut-off started");
      end
      if (changes != 1)
        fail($sformatf("late_as_slot_frees: the offsets show %0d changes between late and started, expected 1", changes));
      wait_quiet(1000);
    endtask

    // Grants taken on consecutive cycles with one cut-off, so that one of
    // them is taken one cycle before it, wherever the tick edge falls in the
    // mirror's window. Each word leaves within the feedback bound after the
    // later of the cut-off and the handshake plus 3 cycles.
    static task automatic taken_before_cutoff();
      int gids [$];
      int count;
      logic [15:0] cutoff;
      longint first;
      longint last;
      longint earliest;
      longint latest;
      bit covered;

      for (int c = 0; c < 8; c++)
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd0);
      count = 8 * ((int'(tick_hi - tick_lo) + 32 + 7) / 8);
      if (count > 128)
        count = 128;
      cutoff = now_hi(cycle) + 16'(2 + (count - int'(tick_hi - tick_lo)) / 2);
      for (int n = 0; n < count; n++) begin
        gids.push_back(send_grant_at(n % 8, n / 8, 0, new_data_ndi(n % 8, n / 8, 0), 0, 8'h01, 0, 1, 1,
                                     cutoff + 16'd400, 4));
        grant_fuzzy[gids[n]] = 1'b1;
        grant_check_bound[gids[n]] = 1'b1;
        grant_case[gids[n]] = "taken_before_cutoff";
      end
      add_case("taken_before_cutoff");
      foreach (gids[n])
        wait_grant_done(gids[n], 1500);

      // one handshake in the cycle before every cycle in which the cut-off can be reached
      earliest = tick_cycle_min(cutoff);
      latest = tick_cycle_max(cutoff);
      first = grant_taken_at[gids[0]];
      last = grant_taken_at[gids[count - 1]];
      for (longint at = earliest - 1; at <= latest - 1; at++) begin
        covered = 1'b0;
        foreach (gids[n])
          if (grant_taken_at[gids[n]] == at)
            covered = 1'b1;
        if (!covered)
          fail($sformatf("taken_before_cutoff: no grant taken in cycle %0d, one before a possible cut-off edge", at));
      end
      $display("taken_before_cutoff: %0d grants taken from cycle %0d to %0d, the cut-off edge in cycles %0d to %0d",
               count, first, last, earliest, latest);
      foreach (gids[n])
        check_late_word(gids[n], 8'h00, 8'h01, "taken_before_cutoff");
      for (int c = 0; c < 8; c++)
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
    endtask

    // dispatched jobs of a grant
    static function automatic void check_jobs(input int gid, input int count, input bit combine, input string name);
      job_t j;
      int n;
      n = 0;
      foreach (pool_grant[key]) begin
        if (pool_grant[key] != gid || pool_state[key] != J_DISPATCHED)
          continue;
        n++;
        j = pool_word[key];
        if (j.combine != combine)
          fail($sformatf("%s: job with combine %0d: %s", name, j.combine, job_text(j)));
      end
      if (n != count)
        fail($sformatf("%s: %0d jobs dispatched, expected %0d", name, n, count));
    endfunction

    // dispatch order across partitions, and an urgent job
    static task automatic test_urgent();
      int gid;
      int late;
      int urgent;
      longint queued;
      logic [15:0] base;
      int offsets [16];
      longint stop;

      watchdog_cycles = 30000;
      bring_up(63, 1, 60000, 0);
      set_ports(100, 20);
      fail_percent = 0;

      // every head buffer filled while the global budget is empty, then opened
      base = now_hi(cycle) + 16'd200;
      for (int c = 0; c < 8; c++) begin
        offsets[2 * c] = ((c * 3) % 8) * 2;
        offsets[2 * c + 1] = ((c * 5 + 3) % 8) * 2 + 1;
      end
      offsets[2 * 5] = offsets[2 * 2];
      offsets[2 * 7 + 1] = offsets[1];
      for (int c = 0; c < 8; c++)
        for (int g = 0; g < 2; g++)
          gid = send_grant_at(c, 2 + g, 0, 1, 0, 8'h01, 0, 1, 2, base + 16'(offsets[2 * c + g]), 8);
      wait_cycles(400);
      log_cycle.delete();
      log_charge.delete();
      log_carrier.delete();
      log_cutoff.delete();
      log_word.delete();
      log_on = 1'b1;
      reg_wr(top_addr(REG_GLOBAL_FREE), 32'd60000);
      stop = cycle + 500;
      while (log_cycle.size() < 32 && cycle < stop)
        @(posedge clk);
      log_on = 1'b0;
      if (log_cycle.size() != 32)
        fail($sformatf("%0d of 32 held jobs dispatched after the budget was opened", log_cycle.size()));
      for (int n = 1; n < log_cycle.size(); n++) begin
        if (tick_before(log_cutoff[n], log_cutoff[n - 1]) ||
            (log_cutoff[n] == log_cutoff[n - 1] && log_carrier[n] < log_carrier[n - 1]))
          fail($sformatf("dispatch order: carrier %0d cut-off %04h after carrier %0d cut-off %04h",
                         log_carrier[n], log_cutoff[n], log_carrier[n - 1], log_cutoff[n - 1]));
        if (log_cycle[n] != log_cycle[n - 1] + 1)
          fail($sformatf("%0d idle cycles between two dispatches of held jobs", log_cycle[n] - log_cycle[n - 1] - 1));
      end
      wait_quiet(2000);

      // a carrier whose head buffer is full of later jobs gets an urgent one
      source_first = 1;
      source_last = 7;
      source_cb_max = 1;
      source_limit = 4;
      source_deadline_low = 100;
      source_deadline_high = 200;
      source_on = 1'b1;
      wait_cycles(300);
      late = send_grant(0, 8, 0, 1, 0, 8'h01, 0, 1, 6, 400, 4);
      wait_cycles(300);
      $display("%0d of 6 later jobs of carrier 0 dispatched before the urgent grant", dispatched_of(late));
      source_on = 1'b0;
      while (grant_queue_words.size() > 0)
        @(posedge clk);
      queued = cycle;
      urgent = send_grant(0, 9, 0, 1, 0, 8'h01, 0, 1, 1, 4, 4);
      grant_check_deadline[urgent] = 1'b1;
      while (grant_taken_at[urgent] < 0)
        @(posedge clk);
      source_on = 1'b1;
      $display("urgent grant taken %0d cycles after it was queued, cut-off %04h, now %04h to %04h",
               grant_taken_at[urgent] - queued, grant_cutoff[urgent], now_lo(cycle), now_hi(cycle));
      wait_grant_done(urgent, 1500);
      if (grant_first_job[urgent] < 0)
        fail("urgent job on a carrier with a full head buffer was not dispatched before its cut-off");
      else
        $display("urgent job dispatched %0d cycles after its grant", grant_first_job[urgent] - grant_taken_at[urgent]);
      wait_cycles(300);
      source_on = 1'b0;
      wait_quiet(20000);
      audit();
    endtask

    // core reset alone, in mid-traffic
    static task automatic test_rst_core();
      int gid;
      int late_ndi;
      int held_key;
      bit write_done;
      logic [31:0] data;
      logic [47:0] deferred_word [$];
      int deferred_port [$];
      int deferred_epoch [$];
      result_t r;
      string only;

      watchdog_cycles = 30000;
      bring_up(799, 2, 60000, 65000);

      // +only=NAME runs one case alone
      only = "";
      void'($value$plusargs("only=%s", only));
      if (only == "reg_write_cut_by_reset") begin
        reg_write_cut_by_reset();
        return;
      end
      if (only != "")
        fail($sformatf("no case %s in test rst_core", only));

      set_ports(100, 60);
      fail_percent = 3;
      source_limit = 6;
      source_on = 1'b1;
      wait_cycles(1200);

      // a partition register write is cut by the reset, then performed after it
      source_on = 1'b0;
      write_done = 1'b0;
      fork
        begin
          reg_wr(part_addr(3, PREG_SB_BASE), 32'h0012_3456);
          write_done = 1'b1;
        end
      join_none
      @(posedge reg_clk);
      @(posedge reg_clk);
      result_pause = 1'b1;
      core_reset_assert();
      source_reset();
      wait_cycles(8);
      core_reset_release();
      while (!write_done && cycle < reset_release + 2000)
        @(posedge clk);
      if (!write_done || reg_aborted)
        fail("register write across the core reset was not acknowledged");
      cfg_sb_base[3] = 24'h12_3456;
      reg_expect(part_addr(3, PREG_SB_BASE), 32'h0012_3456, 32'hffff_ffff, "partition 3 SB_BASE written across the core reset");

      // results from before the reset go out in the drain time
      while (cycle < reset_release + 300)
        @(posedge clk);
      result_pause = 1'b0;

      // every register back at its reset value
      reg_expect(top_addr(REG_TICK_DIV), 32'd799, 32'hffff_ffff, "TICK_DIV");
      reg_expect(top_addr(REG_DRAIN_CYCLES), 32'd1024, 32'hffff_ffff, "DRAIN_CYCLES");
      reg_expect(top_addr(REG_GLOBAL_FREE), 32'd0, 32'hffff_ffff, "GLOBAL_FREE");
      for (int c = 0; c < 8; c++)
        reg_expect(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd0, 32'hffff_ffff, $sformatf("CARRIER_FREE %0d", c));
      for (int p = 0; p < 8; p++) begin
        if (p != 3)
          reg_expect(part_addr(p, PREG_SB_BASE), 32'd0, 32'hffff_ffff, $sformatf("partition %0d SB_BASE", p));
        reg_expect(part_addr(p, PREG_CB_SHIFT), 32'd0, 32'hffff_ffff, $sformatf("partition %0d CB_SHIFT", p));
        reg_expect(part_addr(p, PREG_CUTOFF_LEAD), 32'd0, 32'hffff_ffff, $sformatf("partition %0d CUTOFF_LEAD", p));
        reg_expect(part_addr(p, PREG_GRANTS), 32'd0, 32'hffff_ffff, $sformatf("partition %0d GRANTS", p));
      end
      wait_ready(3000);
      configure(799, 2, 60000, 65000);
      calibrate_now();
      wait_quiet(3000);
      audit();

      // traffic again, then a reset followed by a grant, a result and a register access in its first cycle
      source_last = 6;
      source_on = 1'b1;
      wait_cycles(940);

      // Late grants outstanding at the reset. A grant of carrier 7 holds its
      // slot with its result held, and the grants of its transport block
      // behind it turn late. With the feedback port held low, four late words
      // wait in the late-word store and two late grants in grant_q.
      add_case("late_across_reset");
      late_ndi = new_data_ndi(7, 14, 1);
      held_key = make_job_key(7, 14, 1, 0, 0, next_gen(7, 14, 1, 0));
      script_hold[held_key] = 1'b1;
      gid = walked_grant(send_grant(7, 14, 1, late_ndi, 0, 8'h01, 0, 1, 1, 6, 8), "late_across_reset");
      fb_ready_percent = 0;
      for (int n = 0; n < 6; n++)
        gid = late_grant(send_grant_at(7, 14, 1, late_ndi, 1, 8'h01, 0, 1, 1, now_lo(cycle) + 16'd2, 8),
                         "late_across_reset");
      wait_cycles(60);
      source_on = 1'b0;
      result_pause = 1'b1;
      core_reset_assert();
      fb_ready_percent = 100;
      script_hold.delete(held_key);
      source_reset();
      source_last = 7;
      for (int k = 0; k < 4; k++) begin
        while (result_word[k].size() > 0) begin
          deferred_word.push_back(result_word[k][0]);
          deferred_port.push_back(k);
          deferred_epoch.push_back(result_epoch[k][0]);
          result_word[k].delete(0);
          result_due[k].delete(0);
          result_epoch[k].delete(0);
        end
      end
      wait_cycles(8);
      write_done = 1'b0;
      core_reset_release();
      gid = send_grant_at(0, 5, 0, 1, 0, 8'h01, 0, 1, 2, 16'd40, 16);
      if (deferred_word.size() > 0) begin
        result_due[0].push_back(cycle);
        result_word[0].push_back(deferred_word[0]);
        result_epoch[0].push_back(deferred_epoch[0]);
        deferred_word.delete(0);
        deferred_port.delete(0);
        deferred_epoch.delete(0);
      end else begin
        r = '0;
        r.carrier = 3'd0;
        r.process = 4'd5;
        r.gen = 2'd1;
        r.crc_pass = 1'b1;
        result_due[0].push_back(cycle);
        result_word[0].push_back(r);
        result_epoch[0].push_back(epoch - 1);
      end
      result_pause = 1'b0;
      fork
        begin
          reg_wr(part_addr(0, PREG_CUTOFF_LEAD), 32'd2);
          write_done = 1'b1;
        end
      join_none
      while (!write_done && cycle < reset_release + 2000)
        @(posedge clk);
      if (!write_done)
        fail("register write in the first cycle after the core reset was not acknowledged");
      reg_expect(part_addr(0, PREG_CUTOFF_LEAD), 32'd2, 32'hffff_ffff, "partition 0 CUTOFF_LEAD written after the core reset");
      while (cycle < reset_release + 300)
        @(posedge clk);
      foreach (deferred_word[n]) begin
        result_due[deferred_port[n]].push_back(cycle);
        result_word[deferred_port[n]].push_back(deferred_word[n]);
        result_epoch[deferred_port[n]].push_back(deferred_epoch[n]);
      end
      wait_ready(3000);

      // the grant waits for its budgets
      calibrate_now();
      wait_cycles(100);
      if (grant_first_job[gid] >= 0)
        fail("a job was dispatched before the budgets were loaded after the core reset");
      for (int c = 0; c < 8; c++)
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
      reg_wr(top_addr(REG_GLOBAL_FREE), 32'd65000);
      wait_grant_done(gid, 2000);
      reg_expect(part_addr(7, PREG_GRANTS), 32'd0, 32'hffff_ffff, "late_across_reset: partition 7 GRANTS after the reset");
      for (int p = 1; p < 8; p++) begin
        reg_wr(part_addr(p, PREG_SB_BASE), {8'd0, 24'(rand32())});
        reg_wr(part_addr(p, PREG_CB_SHIFT), 32'(rand_range(2, 9)));
        reg_wr(part_addr(p, PREG_CUTOFF_LEAD), 32'd2);
      end

      // the late grants' words were lost, and their transport block is new again
      gid = walked_grant(send_grant(7, 14, 1, late_ndi, 2, 8'h01, 0, 1, 1, 6, 8), "late_across_reset");
      wait_grant_done(gid, 2000);
      check_jobs(gid, 1, 0, "late_across_reset: grant after the reset");
      check_word(gid, 8'h01, 8'h00, "late_across_reset: grant after the reset");
      source_on = 1'b1;
      wait_cycles(800);
      source_on = 1'b0;
      wait_quiet(6000);
      audit();
      reg_write_cut_by_reset();
    endtask

    // A write of DRAIN_CYCLES, then of partition 5's SB_BASE, with rst_n
    // asserted 15 to 29 cycles after reg_req rose and held 4, 8 or 12
    // cycles. The core reset can land before, during or after the write
    // inside the block. A write still unacknowledged at the assertion is
    // acknowledged at least 31 cycles after the release, never while rst_n
    // is low, and its register then holds the written value. A write
    // acknowledged before the assertion leaves the reset value.
    static task automatic reg_write_cut_by_reset();
      string name;
      string what;
      logic [15:0] addr;
      logic [31:0] value;
      logic [31:0] reset_value;
      logic [31:0] data;
      bit write_done;
      realtime asserted;
      realtime released;
      int in_reset;
      int cut;
      int delay;
      int earliest;
      int latest;
      int holds [3];
      longint started;

      name = "reg_write_cut_by_reset";
      add_case(name);
      started = cycle;
      holds = '{4, 8, 12};
      cut = 0;
      earliest = 1000000;
      latest = -1000000;
      for (int target = 0; target < 2; target++)
        for (int offset = 15; offset <= 29; offset++)
          foreach (holds[h]) begin
            // A cut write is acknowledged only after the reset, the core's
            // restart and 31 more cycles, so the watchdog is set per point,
            // past the acknowledge limit below and the read that follows.
            watchdog_cycles = cycle + 2500;
            if (target == 0) begin
              addr = top_addr(REG_DRAIN_CYCLES);
              what = "DRAIN_CYCLES";
              value = 32'(1100 + 3 * offset + h);
              reset_value = 32'd1024;
            end else begin
              addr = part_addr(5, PREG_SB_BASE);
              what = "partition 5 SB_BASE";
              value = 32'h005a_0000 + 32'(16 * offset + h);
              reset_value = 32'd0;
            end
            write_done = 1'b0;
            reg_ack_rise = -1.0;
            in_reset = reg_ack_in_reset;
            fork
              begin
                reg_wr(addr, value);
                write_done = 1'b1;
              end
            join_none

            // rst_n falls offset cycles after reg_req rose
            while (reg_req !== 1'b1)
              @(posedge clk);
            repeat (offset)
              @(posedge clk);
            #(clk_half / 2.0);
            rst_n = 1'b0;
            asserted = $realtime;
            clear_model_for_core_reset();
            repeat (holds[h])
              @(posedge clk);
            #(clk_half / 2.0);
            rst_n = 1'b1;
            released = $realtime;
            note_core_release();
            while (!write_done && cycle < reset_release + 2000)
              @(posedge clk);

            if (!write_done)
              fail($sformatf("%s: write of %s not acknowledged, rst_n asserted %0d cycles after reg_req and held %0d",
                             name, what, offset, holds[h]));
            if (reg_ack_in_reset != in_reset)
              fail($sformatf("%s: reg_ack rose while rst_n was low, on a write of %s with rst_n asserted %0d cycles after reg_req and held %0d",
                             name, what, offset, holds[h]));
            if (reg_ack_rise >= 0.0 && reg_ack_rise < asserted) begin
              reg_rd(addr, data);
              if (data !== reset_value)
                fail($sformatf("%s: %s read %08h after a write of %08h acknowledged before rst_n was asserted %0d cycles after reg_req, expected the reset value",
                               name, what, data, value, offset));
              continue;
            end

            cut++;
            delay = $floor((reg_ack_rise - released) / (2.0 * clk_half));
            if (delay < earliest)
              earliest = delay;
            if (delay > latest)
              latest = delay;
            if (delay < 31)
              fail($sformatf("%s: write of %s acknowledged %0d cycles after rst_n was released (asserted %0d cycles after reg_req, held %0d); an access that a core reset cut is acknowledged at least 31 cycles after the core leaves reset",
                             name, what, delay, offset, holds[h]));
            reg_rd(addr, data);
            if (data !== value)
              fail($sformatf("%s: %s read %08h after a write of %08h with rst_n asserted %0d cycles after reg_req and held %0d; the write must be performed again once the core is out of reset",
                             name, what, data, value, offset, holds[h]));
          end
      $display("%s: %0d of 90 writes still in progress at the reset, acknowledged %0d to %0d cycles after the release, %0d cycles in all",
               name, cut, earliest, latest, cycle - started);
      if (cut == 0)
        fail($sformatf("%s: no write was still in progress when rst_n was asserted", name));
      watchdog_cycles = cycle + 12000;
      started = cycle;
      wait_ready(3000);
      audit();
      $display("%s: ready and audited %0d cycles after the last write", name, cycle - started);
    endtask

    // register reset alone, in mid-access, with the core busy
    static task automatic test_rst_reg();
      logic [31:0] data;
      bit access_done;
      logic [23:0] old_base;
      int held_ndi;
      int held_key;
      int holding;
      int lates [5];

      watchdog_cycles = 20000;
      bring_up(799, 2, 60000, 65000);
      set_ports(100, 40);
      fail_percent = 3;
      source_first = 0;
      source_last = 6;
      source_limit = 6;
      source_on = 1'b1;
      wait_cycles(500);
      reg_wr(top_addr(REG_DRAIN_CYCLES), 32'd500);

      // Late grants outstanding across the register reset. Their transport
      // block's earlier grant holds its slot, and with the feedback port held
      // low their words wait in the late-word store and grant_q.
      add_case("late_across_reg_reset");
      held_ndi = new_data_ndi(7, 3, 0);
      held_key = make_job_key(7, 3, 0, 0, 0, next_gen(7, 3, 0, 0));
      script_hold[held_key] = 1'b1;

      // The held result must pass for the acknowledge below. Left to the
      // random failure rate it draws from a stream that every cycle of
      // register access shifts.
      script_fail[held_key] = 1'b0;
      holding = walked_grant(send_grant(7, 3, 0, held_ndi, 0, 8'h01, 0, 1, 1, 6, 8), "late_across_reg_reset");
      fb_ready_percent = 0;
      for (int n = 0; n < 5; n++)
        lates[n] = late_grant(send_grant_at(7, 3, 0, held_ndi, 1, 8'h01, 0, 1, 1, now_lo(cycle) + 16'd2, 8),
                              "late_across_reg_reset");
      wait_cycles(60);

      // a read cut by the reset, then a read and a write in its first cycle
      access_done = 1'b0;
      fork
        begin
          reg_rd(part_addr(5, PREG_SB_BASE), data);
          access_done = 1'b1;
        end
      join_none
      @(posedge reg_clk);
      reg_reset_pulse(6);
      while (!access_done)
        @(posedge reg_clk);
      if (!reg_aborted)
        fail("the read was acknowledged although reg_rst_n cut it");
      reg_expect(top_addr(REG_ID), ID_VALUE, 32'hffff_ffff, "ID after reg_rst_n");
      reg_wr(top_addr(REG_DRAIN_CYCLES), 32'd501);
      reg_expect(top_addr(REG_DRAIN_CYCLES), 32'd501, 32'hffff_ffff, "DRAIN_CYCLES after reg_rst_n");

      // the late words leave once the feedback port is raised
      fb_ready_percent = 100;
      foreach (lates[n]) begin
        wait_grant_done(lates[n], 1000);
        check_late_word(lates[n], 8'h00, 8'h01, "late_across_reg_reset");
      end
      release_held(7, 3, 0, -1);
      wait_grant_done(holding, 1000);
      check_word(holding, 8'h01, 8'h00, "late_across_reg_reset: grant beside the late grants");

      // a top register write cut by the reset
      access_done = 1'b0;
      fork
        begin
          reg_wr(top_addr(REG_DRAIN_CYCLES), 32'd300);
          access_done = 1'b1;
        end
      join_none
      @(posedge reg_clk);
      reg_reset_pulse(6);
      while (!access_done)
        @(posedge reg_clk);
      reg_rd(top_addr(REG_DRAIN_CYCLES), data);
      if (data != 32'd501 && data != 32'd300)
        fail($sformatf("DRAIN_CYCLES read %0d after a write cut by reg_rst_n, expected 501 or 300", data));

      // a partition register write cut by the reset, on the idle carrier
      old_base = cfg_sb_base[7];
      access_done = 1'b0;
      fork
        begin
          reg_wr(part_addr(7, PREG_SB_BASE), 32'h00ab_cdef);
          access_done = 1'b1;
        end
      join_none
      @(posedge reg_clk);
      @(posedge reg_clk);
      reg_reset_pulse(5);
      while (!access_done)
        @(posedge reg_clk);
      reg_rd(part_addr(7, PREG_SB_BASE), data);
      if (data != {8'd0, old_base} && data != 32'h00ab_cdef)
        fail($sformatf("partition 7 SB_BASE read %08h after a write cut by reg_rst_n, expected %06h or abcdef",
                       data, old_base));
      cfg_sb_base[7] = data[23:0];

      wait_cycles(500);
      source_on = 1'b0;
      wait_quiet(6000);
      audit();
    endtask

    // every register
    static task automatic test_regs();
      logic [31:0] data;
      logic [31:0] patterns [2];
      int gid;
      result_t r;
      logic [15:0] addr;

      watchdog_cycles = 90000;
      power_up();

      // reset values, read during the drain time
      reg_expect(top_addr(REG_STATUS), 32'd0, 32'hffff_ffef, "STATUS before ready");
      wait_ready(4000);
      reg_expect(top_addr(REG_ID), ID_VALUE, 32'hffff_ffff, "ID");
      reg_expect(top_addr(REG_STATUS), 32'h0000_0011, 32'hffff_ffff, "STATUS");
      reg_expect(top_addr(REG_TICK_DIV), 32'd799, 32'hffff_ffff, "TICK_DIV");

      // TICK_DIV keeps 16 bits. From here on a tick is one cycle, so that NOW
      // wraps within the run.
      reg_wr(top_addr(REG_TICK_DIV), 32'h0001_0000);
      reg_expect(top_addr(REG_TICK_DIV), 32'd0, 32'hffff_ffff, "TICK_DIV");
      reg_expect(top_addr(REG_DRAIN_CYCLES), 32'd1024, 32'hffff_ffff, "DRAIN_CYCLES");
      reg_expect(top_addr(REG_GLOBAL_FREE), 32'd0, 32'hffff_ffff, "GLOBAL_FREE");
      reg_expect(top_addr(REG_OCC_ERROR), 32'd0, 32'hffff_ffff, "OCC_ERROR");
      reg_expect(top_addr(REG_EXPIRED_DROPS), 32'd0, 32'hffff_ffff, "EXPIRED_DROPS");
      reg_expect(top_addr(REG_DISCARDED_RESULTS), 32'd0, 32'hffff_ffff, "DISCARDED_RESULTS");
      reg_expect(top_addr(REG_BIST_FAIL), 32'd0, 32'hffff_ffff, "BIST_FAIL");
      reg_expect(top_addr(REG_BIST_CYCLES), 32'd0, 32'hffff_ffff, "BIST_CYCLES");
      for (int c = 0; c < 8; c++)
        reg_expect(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd0, 32'hffff_ffff, $sformatf("CARRIER_FREE %0d", c));
      for (int p = 0; p < 8; p++) begin
        reg_expect(part_addr(p, PREG_SB_BASE), 32'd0, 32'hffff_ffff, $sformatf("partition %0d SB_BASE", p));
        reg_expect(part_addr(p, PREG_CB_SHIFT), 32'd0, 32'hffff_ffff, $sformatf("partition %0d CB_SHIFT", p));
        reg_expect(part_addr(p, PREG_CUTOFF_LEAD), 32'd0, 32'hffff_ffff, $sformatf("partition %0d CUTOFF_LEAD", p));
        reg_expect(part_addr(p, PREG_STATUS), 32'h0000_0003, 32'hffff_ffff, $sformatf("partition %0d STATUS", p));
        reg_expect(part_addr(p, PREG_STALE_RESULTS), 32'd0, 32'hffff_ffff, $sformatf("partition %0d STALE_RESULTS", p));
        reg_expect(part_addr(p, PREG_EXPIRED), 32'd0, 32'hffff_ffff, $sformatf("partition %0d EXPIRED", p));
        reg_expect(part_addr(p, PREG_TIMEOUTS), 32'd0, 32'hffff_ffff, $sformatf("partition %0d TIMEOUTS", p));
        reg_expect(part_addr(p, PREG_GRANTS), 32'd0, 32'hffff_ffff, $sformatf("partition %0d GRANTS", p));
      end
      calibrate_now();
      check_now();

      // read and write, with the bits each register holds
      patterns[0] = 32'hffff_ffff;
      patterns[1] = 32'ha5c3_5a3c;
      for (int n = 0; n < 2; n++) begin
        reg_wr(top_addr(REG_DRAIN_CYCLES), patterns[n]);
        reg_expect(top_addr(REG_DRAIN_CYCLES), patterns[n] & 32'hffff, 32'hffff_ffff, "DRAIN_CYCLES");
        reg_wr(top_addr(REG_GLOBAL_FREE), patterns[n]);
        reg_expect(top_addr(REG_GLOBAL_FREE), patterns[n] & 32'hffff, 32'hffff_ffff, "GLOBAL_FREE");
        for (int c = 0; c < 8; c++) begin
          reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), patterns[n] ^ 32'(c));
          reg_expect(top_addr(REG_CARRIER_FREE + 8'(4 * c)), (patterns[n] ^ 32'(c)) & 32'hffff, 32'hffff_ffff,
                     $sformatf("CARRIER_FREE %0d", c));
        end
        for (int p = 0; p < 8; p++) begin
          reg_wr(part_addr(p, PREG_SB_BASE), patterns[n] ^ 32'(p << 4));
          reg_expect(part_addr(p, PREG_SB_BASE), (patterns[n] ^ 32'(p << 4)) & 32'hff_ffff, 32'hffff_ffff,
                     $sformatf("partition %0d SB_BASE", p));
          reg_wr(part_addr(p, PREG_CB_SHIFT), patterns[n] ^ 32'(p));
          reg_expect(part_addr(p, PREG_CB_SHIFT), (patterns[n] ^ 32'(p)) & 32'hf, 32'hffff_ffff,
                     $sformatf("partition %0d CB_SHIFT", p));
          reg_wr(part_addr(p, PREG_CUTOFF_LEAD), patterns[n] ^ 32'(p << 8));
          reg_expect(part_addr(p, PREG_CUTOFF_LEAD), (patterns[n] ^ 32'(p << 8)) & 32'hffff, 32'hffff_ffff,
                     $sformatf("partition %0d CUTOFF_LEAD", p));
        end
      end

      // read-only registers ignore writes
      reg_wr(top_addr(REG_ID), 32'h0);
      reg_wr(top_addr(REG_STATUS), 32'hffff_ffff);
      reg_wr(top_addr(REG_BIST_FAIL), 32'hffff_ffff);
      reg_wr(top_addr(REG_BIST_CYCLES), 32'hffff_ffff);
      reg_expect(top_addr(REG_ID), ID_VALUE, 32'hffff_ffff, "ID after a write");
      reg_expect(top_addr(REG_STATUS), 32'h0000_0011, 32'hffff_ffff, "STATUS after a write");
      reg_expect(top_addr(REG_BIST_FAIL), 32'd0, 32'hffff_ffff, "BIST_FAIL after a write");
      reg_expect(top_addr(REG_BIST_CYCLES), 32'd0, 32'hffff_ffff, "BIST_CYCLES after a write");
      for (int p = 0; p < 8; p++) begin
        reg_wr(part_addr(p, PREG_STATUS), 32'hffff_ffff);
        reg_expect(part_addr(p, PREG_STATUS), 32'h0000_0003, 32'hffff_ffff, $sformatf("partition %0d STATUS after a write", p));
      end
      reg_wr(top_addr(REG_NOW), 32'h0000_7000);
      check_now();

      // address bits 1:0 are ignored
      reg_expect(16'h0001, ID_VALUE, 32'hffff_ffff, "ID at byte 1");
      reg_expect(16'h0003, ID_VALUE, 32'hffff_ffff, "ID at byte 3");
      reg_wr(16'h0017, 32'd1234);
      reg_expect(top_addr(REG_GLOBAL_FREE), 32'd1234, 32'hffff_ffff, "GLOBAL_FREE written at byte 3");
      reg_wr(part_addr(4, 8'h0a), 32'd77);
      reg_expect(part_addr(4, PREG_CUTOFF_LEAD), 32'd77, 32'hffff_ffff, "partition 4 CUTOFF_LEAD written at byte 2");

      // reserved addresses read 0, ignore writes and are acknowledged
      for (int a = 8'h30; a < 8'h40; a += 4) begin
        reg_wr(top_addr(8'(a)), 32'hffff_ffff);
        reg_expect(top_addr(8'(a)), 32'd0, 32'hffff_ffff, $sformatf("reserved top %02h", a));
      end
      for (int a = 8'h60; a < 256; a += 8'h14) begin
        reg_wr(top_addr(8'(a)), 32'hffff_ffff);
        reg_expect(top_addr(8'(a)), 32'd0, 32'hffff_ffff, $sformatf("reserved top %02h", a));
      end
      for (int p = 0; p < 8; p++) begin
        for (int a = 8'h20 + 4 * p; a < 256; a += 8'h6c) begin
          reg_wr(part_addr(p, 8'(a)), 32'hffff_ffff);
          reg_expect(part_addr(p, 8'(a)), 32'd0, 32'hffff_ffff, $sformatf("reserved partition %0d %02h", p, a));
        end
      end
      for (int block = 9; block < 16; block++) begin
        addr = {4'd0, 4'(block), 8'(rand32() & 32'hfc)};
        reg_wr(addr, 32'hffff_ffff);
        reg_expect(addr, 32'd0, 32'hffff_ffff, $sformatf("reserved block %0d", block));
        addr = {4'd0, 4'(block), 8'h00};
        reg_expect(addr, 32'd0, 32'hffff_ffff, $sformatf("reserved block %0d", block));
      end
      reg_expect(top_addr(REG_GLOBAL_FREE), 32'd1234, 32'hffff_ffff, "GLOBAL_FREE after reserved writes");
      reg_expect(part_addr(4, PREG_CUTOFF_LEAD), 32'd77, 32'hffff_ffff, "partition 4 CUTOFF_LEAD after reserved writes");

      // counters with traffic, then cleared by a write
      configure(0, 400, 60000, 65000);
      calibrate_now();
      set_ports(100, 20);
      gid = send_grant(5, 15, 1, 1, 0, 8'h03, 0, 2, 2, -3, 8);
      for (int c = 0; c < 8; c++)
        for (int n = 0; n < c + 1; n++)
          gid = send_grant(c, n, 0, 1, 0, 8'h01, 0, 1, 1, 1000, 8);
      for (int c = 0; c < 8; c++) begin
        r = '0;
        r.carrier = 3'(c);
        r.process = 4'd14;
        r.tb = 1'b1;
        r.cbg = 3'(c);
        inject_result(c % 4, r);
        wait_cycles(2);
      end
      wait_quiet(4000);
      audit();
      for (int p = 0; p < 8; p++) begin
        reg_wr(part_addr(p, PREG_GRANTS), 32'hffff_ffff);
        reg_wr(part_addr(p, PREG_STALE_RESULTS), 32'd0);
        reg_wr(part_addr(p, PREG_TIMEOUTS), 32'd1);
        reg_wr(part_addr(p, PREG_EXPIRED), 32'd5);
        reg_expect(part_addr(p, PREG_GRANTS), 32'd0, 32'hffff_ffff, $sformatf("partition %0d GRANTS cleared", p));
        reg_expect(part_addr(p, PREG_STALE_RESULTS), 32'd0, 32'hffff_ffff, $sformatf("partition %0d STALE_RESULTS cleared", p));
        reg_expect(part_addr(p, PREG_TIMEOUTS), 32'd0, 32'hffff_ffff, $sformatf("partition %0d TIMEOUTS cleared", p));
        reg_expect(part_addr(p, PREG_EXPIRED), 32'd0, 32'hffff_ffff, $sformatf("partition %0d EXPIRED cleared", p));
      end
      reg_wr(top_addr(REG_EXPIRED_DROPS), 32'd9);
      reg_expect(top_addr(REG_EXPIRED_DROPS), 32'd0, 32'hffff_ffff, "EXPIRED_DROPS cleared");
      reg_wr(top_addr(REG_DISCARDED_RESULTS), 32'd9);
      reg_expect(top_addr(REG_DISCARDED_RESULTS), 32'd0, 32'hffff_ffff, "DISCARDED_RESULTS cleared");
      foreach (pool_state[key])
        if (pool_state[key] == J_PREDICTED || pool_state[key] == J_SETTLED)
          pool_state[key] = J_DISPATCHED;
      settled_made = 0;
      expect_discard_min = 0;
      expect_discard_max = 0;

      // budget saturation, sticky bits and write 1 to clear
      reg_wr(top_addr(REG_CARRIER_FREE + 8'h0c), 32'd65530);
      reg_wr(top_addr(REG_GLOBAL_FREE), 32'd65530);
      occ_queue.push_back({13'd0, 16'd10, 3'd3});
      wait_cycles(60);
      reg_expect(top_addr(REG_CARRIER_FREE + 8'h0c), 32'd65535, 32'hffff_ffff, "CARRIER_FREE 3 saturated");
      reg_expect(top_addr(REG_GLOBAL_FREE), 32'd65535, 32'hffff_ffff, "GLOBAL_FREE saturated");
      reg_expect(top_addr(REG_OCC_ERROR), 32'h0000_0108, 32'hffff_ffff, "OCC_ERROR after saturation");
      reg_expect(top_addr(REG_STATUS), 32'h0000_0031, 32'hffff_ffff, "STATUS with a budget error");
      reg_wr(top_addr(REG_OCC_ERROR), 32'h0000_0008);
      reg_expect(top_addr(REG_OCC_ERROR), 32'h0000_0100, 32'hffff_ffff, "OCC_ERROR after clearing bit 3");
      reg_expect(top_addr(REG_STATUS), 32'h0000_0031, 32'hffff_ffff, "STATUS with the global budget error");
      reg_wr(top_addr(REG_OCC_ERROR), 32'h0000_0000);
      reg_expect(top_addr(REG_OCC_ERROR), 32'h0000_0100, 32'hffff_ffff, "OCC_ERROR after writing 0");
      reg_wr(top_addr(REG_OCC_ERROR), 32'hffff_ffff);
      reg_expect(top_addr(REG_OCC_ERROR), 32'h0000_0000, 32'hffff_ffff, "OCC_ERROR cleared");
      reg_expect(top_addr(REG_STATUS), 32'h0000_0011, 32'hffff_ffff, "STATUS after the budget errors cleared");
      wait_quiet(1000);
      audit();
      reg_wr(top_addr(REG_GLOBAL_FREE), 32'd65000);
      reg_wr(top_addr(REG_CARRIER_FREE + 8'h0c), 32'd60000);
      cutoff_across_wrap();

      // another TICK_DIV, with NOW stepping at its rate
      reg_wr(top_addr(REG_TICK_DIV), 32'h0001_0003);
      reg_expect(top_addr(REG_TICK_DIV), 32'd3, 32'hffff_ffff, "TICK_DIV");
      calibrate_now();
      wait_cycles(400);
      check_now();
    endtask

    // Cut-offs and deadlines across the wrap of the 16-bit tick, with one
    // tick a cycle: a walked grant whose jobs leave before its cut-off, a CBG
    // that closes at its cut-off, and a late grant.
    static task automatic cutoff_across_wrap();
      int walked;
      int closing;
      int holding;
      int late;
      logic [15:0] edge_tick;

      add_case("cutoff_across_wrap");
      feedback_deadline_check = 1'b1;
      while (now_lo(cycle) < 16'hfe40 && cycle < watchdog_cycles - 4000)
        @(posedge clk);
      calibrate_now();
      edge_tick = 16'h0000;
      script_hold[make_job_key(3, 3, 0, 0, 0, next_gen(3, 3, 0, 0))] = 1'b1;
      script_hold[make_job_key(4, 3, 0, 0, 0, next_gen(4, 3, 0, 0))] = 1'b1;
      walked = walked_grant(send_grant_at(2, 3, 0, new_data_ndi(2, 3, 0), 0, 8'h01, 0, 1, 2, edge_tick + 16'h0100 + 16'd400, 8),
                            "cutoff_across_wrap");
      closing = walked_grant(send_grant_at(3, 3, 0, new_data_ndi(3, 3, 0), 0, 8'h01, 0, 1, 1, edge_tick + 16'h0040 + 16'd400, 8),
                             "cutoff_across_wrap");
      holding = walked_grant(send_grant_at(4, 3, 0, new_data_ndi(4, 3, 0), 0, 8'h01, 0, 1, 1, edge_tick + 16'h0800 + 16'd400, 8),
                             "cutoff_across_wrap");
      late = late_grant(send_grant_at(4, 3, 0, new_data_ndi(4, 3, 0), 1, 8'h01, 0, 1, 1, edge_tick + 16'h0020 + 16'd400, 8),
                        "cutoff_across_wrap");
      grant_check_deadline[walked] = 1'b1;
      grant_check_deadline[closing] = 1'b1;
      grant_check_bound[walked] = 1'b1;
      grant_check_bound[closing] = 1'b1;
      grant_check_bound[late] = 1'b1;
      wait_grant_done(walked, 2000);
      wait_grant_done(closing, 2000);
      wait_grant_done(late, 2000);
      check_jobs(walked, 2, 0, "cutoff_across_wrap: grant walked before the wrap");
      check_word(walked, 8'h01, 8'h00, "cutoff_across_wrap: grant walked before the wrap");
      check_word(closing, 8'h00, 8'h01, "cutoff_across_wrap: CBG closed at its cut-off");
      if (grant_state[closing] == G_DONE && !tick_reached(now_hi(grant_feedback_at[closing]), 16'h0040))
        fail("cutoff_across_wrap: the CBG closed before its cut-off after the wrap");
      check_late_word(late, 8'h00, 8'h01, "cutoff_across_wrap: late grant");
      release_held(3, 3, 0, -1);
      release_held(4, 3, 0, -1);
      wait_grant_done(holding, 2000);
      wait_quiet(2000);
      audit();
      feedback_deadline_check = 1'b0;
    endtask

    // memory BIST refused while busy, then run while idle
    static task automatic test_bist();
      int gids [8];
      int complete;
      logic [31:0] data;
      longint accepted;
      longint stop;
      int cycles;
      result_t r;
      string only;

      watchdog_cycles = 20000;
      bring_up(799, 2, 60000, 65000);
      set_ports(100, 30);
      fail_percent = 0;

      // +only=NAME runs one case alone
      only = "";
      void'($value$plusargs("only=%s", only));
      if (only == "bist_after_grant") begin
        watchdog_cycles = cycle + 30000;
        bist_after_grant();
        return;
      end
      if (only != "")
        fail($sformatf("no case %s in test bist", only));

      // refused while one feedback word of every partition waits in the top
      fb_ready_percent = 0;
      for (int c = 0; c < 8; c++)
        gids[c] = send_grant(c, 1, 0, 1, 0, 8'h07, 0, 3, 2, 60, 8);
      stop = cycle + 2000;
      complete = 0;
      while (complete < 8 && cycle < stop) begin
        @(posedge clk);
        complete = 0;
        for (int c = 0; c < 8; c++)
          if (grant_state[gids[c]] == G_COMPLETE)
            complete++;
      end
      if (complete < 8)
        fail($sformatf("only %0d of 8 grants completed while feedback was held", complete));
      wait_cycles(100);
      reg_expect(top_addr(REG_STATUS), 32'h0000_0001, 32'h0000_001f, "STATUS while busy");
      reg_wr(top_addr(REG_BIST_CTRL), 32'd1);
      expect_bist_refused = 1'b1;
      reg_expect(top_addr(REG_STATUS), 32'h0000_0005, 32'h0000_001f, "STATUS after a refused BIST start");
      if (grant_ready !== 1'b1)
        fail("grant_ready low after a refused BIST start");
      set_ports(100, 30);
      fb_ready_percent = 100;
      for (int c = 0; c < 8; c++)
        wait_grant_done(gids[c], 2000);
      wait_quiet(2000);
      audit();

      // accepted while idle
      reg_wr(top_addr(REG_BIST_CTRL), 32'd1);
      accepted = reg_end;
      expect_bist_refused = 1'b0;
      reg_expect(top_addr(REG_STATUS), 32'h0000_0002, 32'h0000_000e, "STATUS while BIST runs");
      discard_sure_from = accepted + 50;
      discard_sure_to = accepted + 2400;
      while (cycle < accepted + 100)
        @(posedge clk);
      for (int n = 0; n < 8; n++) begin
        r = '0;
        r.carrier = 3'(n);
        r.process = 4'(n);
        r.crc_pass = 1'b1;
        inject_result(n % 4, r);
      end
      wait_cycles(4);
      stop = accepted + 4400;
      data = '0;
      while (!data[ST_BIST_DONE] && cycle < stop) begin
        if (cycle < accepted + 2500 && (grant_ready !== 1'b0 || occ_ready !== 1'b0))
          fail("grant_ready or occ_ready high while BIST runs");
        reg_expect(top_addr(REG_BIST_FAIL), 32'd0, 32'hffff_ffff, "BIST_FAIL while BIST runs");
        reg_rd(top_addr(REG_STATUS), data);
      end
      if (!data[ST_BIST_DONE])
        fail($sformatf("BIST not done %0d cycles after its start", cycle - accepted));
      expect_bist_done = 1'b1;
      reg_expect(top_addr(REG_BIST_FAIL), 32'd0, 32'hffff_ffff, "BIST_FAIL");
      reg_rd(top_addr(REG_BIST_CYCLES), data);
      cycles = int'(data);
      // the march itself takes 2,560 cycles, and the start and done stages
      // between the top and the partitions add a few
      if (cycles < 2560 || cycles > 2560 + 32)
        fail($sformatf("BIST_CYCLES %0d, expected 2560 to 2592", cycles));
      $display("BIST took %0d cycles", cycles);
      wait_ready(2000);

      // descriptors empty afterwards: every grant flushes as if new
      clear_cbg_state();
      calibrate_now();
      for (int c = 0; c < 8; c++)
        gids[c] = send_grant(c, 1, 0, 1, 1, 8'h07, 0, 3, 2, 60, 8);
      for (int c = 0; c < 8; c++)
        wait_grant_done(gids[c], 2000);
      source_on = 1'b1;
      wait_cycles(600);
      source_on = 1'b0;
      wait_quiet(4000);
      audit();
      watchdog_cycles = cycle + 30000;
      bist_after_grant();
    endtask

    // A grant that never got its word is taken out of the bench's books, so
    // that the cases after it are judged on their own.
    static function automatic void drop_grant(input int gid);
      grant_t g;
      int t;
      if (grant_state[gid] == G_DONE)
        return;
      g = grant_word[gid];
      t = tb_index(g.carrier, g.process, g.tb);
      if (grant_taken_at[gid] < 0) begin
        for (int n = 0; n < grant_queue_ids.size(); n++)
          if (grant_queue_ids[n] == gid) begin
            grant_queue_ids.delete(n);
            grant_queue_words.delete(n);
            break;
          end
        grant_state[gid] = G_DONE;
        return;
      end
      for (int n = 0; n < tb_queue[t].size(); n++)
        if (tb_queue[t][n] == gid) begin
          tb_queue[t].delete(n);
          break;
        end
      grant_state[gid] = G_DONE;
      grants_open--;
      carrier_open[g.carrier]--;
      tb_seen[t] = 1'b0;
    endfunction

    // A BIST start written while a grant arrives. The grant's handshake is
    // swept one cycle a point from the cycle in which the write's request
    // rises, until the start has twice been taken ahead of the grant. The
    // grant gets exactly one word, and a start that is taken runs with no
    // grant in the block.
    static task automatic bist_after_grant();
      string name;
      string line;
      int gid;
      int taken_first;
      bit write_done;
      bit refused;
      longint request;
      longint stop;
      logic [31:0] status;
      string outcome;

      name = "bist_after_grant";
      add_case(name);
      set_ports(100, 30);
      line = "";
      taken_first = 0;
      for (int offset = 0; offset < 40 && taken_first < 2 && case_errors[name] == 0; offset++) begin
        wait_quiet(3000);
        write_done = 1'b0;
        fork
          begin
            reg_wr(top_addr(REG_BIST_CTRL), 32'd1);
            write_done = 1'b1;
          end
        join_none
        while (reg_req !== 1'b1)
          @(posedge clk);
        request = cycle;
        ready_low_from = -1;
        ready_low_to = -1;
        ready_watch = 1'b1;
        wait_cycles(offset);
        gid = walked_grant(send_grant(3, offset % 16, 0, new_data_ndi(3, offset % 16, 0), 0, 8'h01, 0, 1, 4, 60, 8),
                           name);
        while (!write_done)
          @(posedge clk);
        reg_rd(top_addr(REG_STATUS), status);
        refused = status[ST_BIST_REFUSED];
        if (refused) begin
          expect_bist_refused = 1'b1;
        end else begin
          // the start was taken: the run clears the descriptors
          clear_cbg_state();
          expect_bist_done = 1'b0;
          stop = cycle + 4400;
          while (!status[ST_BIST_DONE] && cycle < stop)
            reg_rd(top_addr(REG_STATUS), status);
          if (!status[ST_BIST_DONE])
            fail($sformatf("%s: BIST not done %0d cycles after its start", name, cycle - request));
          expect_bist_done = 1'b1;
        end
        wait_grant_done(gid, 1500);
        ready_watch = 1'b0;
        outcome = "taken";
        if (refused)
          outcome = "refused";
        line = $sformatf("%s %0d:%s", line, grant_taken_at[gid] - request, outcome);

        // A start taken after the grant's handshake can only be right if the
        // grant had gone before it, which its word shows.
        outcome = "never got its word";
        if (grant_state[gid] == G_DONE)
          outcome = "got its word during the run";
        if (!refused && (ready_low_from < 0 || grant_taken_at[gid] < ready_low_from) &&
            (grant_state[gid] != G_DONE || grant_feedback_at[gid] > ready_low_from))
          fail($sformatf("%s: BIST start taken %0d cycles after the handshake of a grant (request to handshake %0d cycles), which %s; a start is taken only with no grant between the ports and the idle check",
                         name, ready_low_from - grant_taken_at[gid], grant_taken_at[gid] - request, outcome));
        if (!refused && ready_low_to >= 0 && grant_taken_at[gid] >= ready_low_to)
          taken_first++;
        if (grant_state[gid] != G_DONE)
          drop_grant(gid);
        if (!refused)
          wait_ready(2000);
      end
      $display("%s: cycles from the BIST_CTRL request to the grant's handshake, and the start:%s", name, line);
      if (taken_first < 2 && case_errors[name] == 0)
        fail($sformatf("%s: the sweep did not reach a start taken ahead of the grant", name));
      check_now();
      wait_quiet(3000);
      audit();
    endtask

    // Missing and held code blocks on carriers 1 and 5. On carrier 1 a grant
    // of five CBGs of one code block opens the open-CBG entries 0 to 4 in the
    // order of its walk, so the drop below is taken on entry 4 by the CBG read
    // last. The new data reads the CBGs that had not all passed under the
    // older data first, so which CBG that is follows from the transport
    // block's history. The buffers of the other four fail and hold the budget
    // of 400 units, so the job of the last CBG is dropped at its cut-off and
    // leaves its code block missing, and the next grant of that CBG decodes it
    // again. On carrier 5, with a budget of one footprint of 100, a held
    // buffer is retransmitted twice with a footprint of 110. The first of
    // these loses the held job at its cut-off, so the held bits take the level
    // of 100 from the descriptor's prior, and the second charges the growth of
    // 10 again, which does not fit either. A CBG of two code blocks then grows
    // its held buffer to 110 while its other code block is dropped, so its
    // held bits take the level of 110 from the footprint, and the next
    // retransmission charges 0 for held code block 0.
    static task automatic carrier_state_cases();
      string name;
      int c;
      int ndi;
      int ticks;
      int first;
      int grown;
      int retx;
      int last;
      logic [7:0] dropped;

      name = "drop_leaves_missing";
      add_case(name);
      c = 1;
      ticks = int'(cfg_cutoff_lead[c]) + (200 + tick_period - 1) / tick_period;
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd400);
      ndi = new_data_ndi(c, 12, 0);
      last = last_walked(c, 12, 0, 8'h1f);
      dropped = 8'(1 << last);
      $display("%s: the walk of new data reads CBG %0d last", name, last);
      for (int cbg = 0; cbg < 5; cbg++)
        if (cbg != last)
          script_fail[make_job_key(c, 12, 0, cbg, 0, next_gen(c, 12, 0, cbg))] = 1'b1;
      first = walked_grant(send_grant(c, 12, 0, ndi, 0, 8'h1f, 0, 5, 1, ticks, 100), name);
      wait_grant_done(first, 1500);
      check_word(first, 8'h00, dropped, $sformatf("%s: CBG %0d dropped behind four held buffers", name, last));
      for (int cbg = 0; cbg < 5; cbg++)
        check_charge(first, cbg, 0, cbg != last, 100, {name, ": first grant"});
      wait_quiet(1000);
      expect_free(c, 0, name, "with four failed buffers held");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd100);
      wait_cycles(40);
      retx = walked_grant(send_grant(c, 12, 0, ndi, 1, dropped, 0, 5, 1, ticks, 100), name);
      wait_grant_done(retx, 1500);
      check_jobs(retx, 1, 1, $sformatf("%s: retransmission of CBG %0d", name, last));
      check_charge(retx, last, 0, 1'b1, 100,
                   $sformatf("%s: missing code block of CBG %0d charged the footprint", name, last));
      check_word(retx, dropped, 8'h00, $sformatf("%s: retransmission of CBG %0d", name, last));

      // release the held buffers
      wait_cycles(40);
      retx = walked_grant(send_grant(c, 12, 0, ndi, 2, 8'h1f & ~dropped, 0, 5, 1, ticks, 100), name);
      wait_grant_done(retx, 1500);
      check_word(retx, 8'h1f, 8'h00, {name, ": retransmission of the held CBGs"});
      wait_quiet(1000);
      expect_free(c, 500, name, "once every buffer passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);

      name = "lost_growth_charged";
      add_case(name);
      c = 5;
      ticks = int'(cfg_cutoff_lead[c]) + (200 + tick_period - 1) / tick_period;
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd100);
      ndi = new_data_ndi(c, 14, 1);
      script_fail[make_job_key(c, 14, 1, 0, 0, next_gen(c, 14, 1, 0))] = 1'b1;
      first = walked_grant(send_grant(c, 14, 1, ndi, 0, 8'h01, 0, 1, 1, ticks, 100), name);
      wait_grant_done(first, 1500);
      check_word(first, 8'h00, 8'h00, {name, ": held buffer of 100 units"});
      wait_quiet(1000);
      expect_free(c, 0, name, "with the failed buffer held");

      // growth lost twice
      wait_cycles(40);
      grown = walked_grant(send_grant(c, 14, 1, ndi, 1, 8'h01, 0, 1, 1, ticks, 110), name);
      wait_grant_done(grown, 1500);
      check_charge(grown, 0, 0, 1'b0, 10, {name, ": first retransmission with a footprint of 110"});
      check_word(grown, 8'h00, 8'h01, {name, ": first retransmission with a footprint of 110"});
      wait_cycles(40);
      grown = walked_grant(send_grant(c, 14, 1, ndi, 2, 8'h01, 0, 1, 1, ticks, 110), name);
      wait_grant_done(grown, 1500);
      check_charge(grown, 0, 0, 1'b0, 10, {name, ": second retransmission with a footprint of 110, level 100 from prior"});
      check_word(grown, 8'h00, 8'h01, {name, ": second retransmission with a footprint of 110"});
      wait_quiet(1000);
      expect_free(c, 0, name, "with the held buffer still at 100 units");

      // back to the held level
      wait_cycles(40);
      retx = walked_grant(send_grant(c, 14, 1, ndi, 3, 8'h01, 0, 1, 1, ticks, 100), name);
      wait_grant_done(retx, 1500);
      check_charge(retx, 0, 0, 1'b1, 0, {name, ": retransmission with a footprint of 100"});
      check_word(retx, 8'h01, 8'h00, {name, ": retransmission with a footprint of 100"});
      wait_quiet(1000);
      expect_free(c, 100, name, "once the held buffer passed");

      // growth kept, another code block dropped
      name = "kept_growth_charged";
      add_case(name);
      ndi = new_data_ndi(c, 13, 1);
      script_fail[make_job_key(c, 13, 1, 0, 0, next_gen(c, 13, 1, 0))] = 1'b1;
      first = walked_grant(send_grant(c, 13, 1, ndi, 0, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(first, 1500);
      check_word(first, 8'h00, 8'h01, {name, ": code block 1 dropped behind the held buffer"});
      wait_quiet(1000);
      expect_free(c, 0, name, "with the failed buffer held");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd10);
      wait_cycles(40);
      script_fail[make_job_key(c, 13, 1, 0, 0, next_gen(c, 13, 1, 0))] = 1'b1;
      grown = walked_grant(send_grant(c, 13, 1, ndi, 1, 8'h01, 0, 1, 2, ticks, 110), name);
      wait_grant_done(grown, 1500);
      check_charge(grown, 0, 0, 1'b1, 10, {name, ": held code block 0 grown to 110"});
      check_charge(grown, 0, 1, 1'b0, 110, {name, ": missing code block 1 dropped"});
      check_word(grown, 8'h00, 8'h01, {name, ": retransmission with a footprint of 110"});
      wait_quiet(1000);
      expect_free(c, 0, name, "with the buffer grown to 110 units");
      wait_cycles(40);
      retx = walked_grant(send_grant(c, 13, 1, ndi, 2, 8'h01, 0, 1, 2, ticks, 110), name);
      wait_grant_done(retx, 1500);
      check_charge(retx, 0, 0, 1'b1, 0, {name, ": held code block 0 at the level of 110 charged 0"});
      check_charge(retx, 0, 1, 1'b1, 110, {name, ": missing code block 1 charged 110 after the release"});
      check_word(retx, 8'h01, 8'h00, {name, ": second retransmission with a footprint of 110"});
      wait_quiet(1000);
      expect_free(c, 110, name, "once both buffers passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
    endtask

    // Budget stalls that the design does not resolve yet. The run stands
    // apart from the bench runs that sign-off judges, and make bench-open
    // fails while any of its cases fails.
    static task automatic test_open_stalls();
      string only;

      watchdog_cycles = 20000;
      bring_up(799, 2, 60000, 65535);
      set_ports(100, 20);
      fail_percent = 0;
      feedback_deadline_check = 1'b1;

      // each case runs to its end, so the run reports every miss
      if (!$test$plusargs("max_errors="))
        max_errors = 200;

      // +only=NAME runs one case alone
      only = "";
      void'($value$plusargs("only=%s", only));
      if (!(only inside {"", "held_behind_ready_depth", "grown_buffer_charged_once", "kept_buffer_new_data_charge"}))
        fail($sformatf("no case %s in test open_stalls", only));
      watchdog_cycles = cycle + 16000;
      if (only == "" || only == "held_behind_ready_depth")
        held_behind_ready_depth();
      watchdog_cycles = cycle + 16000;
      if (only == "" || only == "grown_buffer_charged_once")
        grown_buffer_charged_once();
      watchdog_cycles = cycle + 16000;
      if (only == "" || only == "kept_buffer_new_data_charge")
        kept_buffer_new_data_charge();
    endtask

    // Carrier 2 on a budget of one footprint of 100 units. Transport block Q
    // (process 8, tb 1) keeps a failed buffer, so new data of X (process 0,
    // tb 1, two CBGs of eight code blocks) finds no room and expires. Once
    // Q passes, CBG 1 of X alone leaves its code block 0 held and the budget
    // spent again. The next grant of both CBGs reads CBG 0 first, as neither
    // had passed, and its eight jobs of charge 100 fill the ready list ahead
    // of the held job of charge 0, the only one that fits. That job must
    // still reach the top first, and its pass frees the units for the
    // others. These have one cut-off and one charge and went through a full
    // ready list, so their order is free.
    static task automatic held_behind_ready_depth();
      string name;
      int c;
      int b;
      int q;
      int x;
      int q_ndi;
      int x_ndi;
      int ticks;
      int gid;
      int both [3];
      int cbgs [$];
      int cbs [$];
      int charges [$];
      int expired;
      int timeouts;

      name = "held_behind_ready_depth";
      add_case(name);
      c = 2;
      q = 8;
      x = 0;
      b = 1;
      expect_unused(c, q, b, name);
      expect_unused(c, x, b, name);
      ticks = int'(cfg_cutoff_lead[c]) + 2;
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd100);
      read_drops(c, expired, timeouts);

      // Q fails and keeps its buffer
      q_ndi = new_data_ndi(c, q, b);
      script_fail[make_job_key(c, q, b, 0, 0, next_gen(c, q, b, 0))] = 1'b1;
      gid = walked_grant(send_grant(c, q, b, q_ndi, 0, 8'h01, 0, 1, 1, ticks, 100), name);
      wait_grant_done(gid, 2000);
      check_charge(gid, 0, 0, 1'b1, 100, {name, ": new data of Q"});
      check_word(gid, 8'h00, 8'h00, {name, ": new data of Q, failed"});
      wait_quiet(1000);
      expect_free(c, 0, name, "with the failed buffer of Q held");

      // new data of X, no room for any job
      x_ndi = new_data_ndi(c, x, b);
      gid = walked_grant(send_grant(c, x, b, x_ndi, 0, 8'h03, 0, 2, 8, ticks, 100), name);
      wait_grant_done(gid, 3000);
      check_jobs(gid, 0, 0, {name, ": new data of X"});
      check_word(gid, 8'h00, 8'h03, {name, ": new data of X"});
      wait_quiet(1000);
      expect_drops(c, expired + 16, timeouts + 2, name, "after the new data of X");

      // the audit settles the expired jobs, whose keys come back within the case
      audit();

      // Q again, charged 0, passes
      wait_cycles(100);
      gid = walked_grant(send_grant(c, q, b, q_ndi, 1, 8'h01, 0, 1, 1, ticks, 100), name);
      wait_grant_done(gid, 2000);
      check_charge(gid, 0, 0, 1'b1, 0, {name, ": Q again, into its held buffer"});
      check_word(gid, 8'h01, 8'h00, {name, ": Q again"});
      wait_quiet(1000);
      expect_free(c, 100, name, "once Q passed");

      // CBG 1 of X alone: code block 0 fails, the others find no room
      wait_cycles(100);
      script_fail[make_job_key(c, x, b, 1, 0, next_gen(c, x, b, 1))] = 1'b1;
      gid = walked_grant(send_grant(c, x, b, x_ndi, 1, 8'h02, 0, 2, 8, ticks, 100), name);
      wait_grant_done(gid, 3000);
      check_jobs(gid, 1, 1, {name, ": CBG 1 of X"});
      check_charge(gid, 1, 0, 1'b1, 100, {name, ": CBG 1 of X"});
      check_word(gid, 8'h00, 8'h02, {name, ": CBG 1 of X, code block 0 failed"});
      wait_quiet(1000);
      expect_drops(c, expired + 23, timeouts + 3, name, "after CBG 1 of X");
      expect_free(c, 0, name, "with code block 0 of X's CBG 1 held");

      // both CBGs of X three times, every decode passing
      for (int n = 0; n < 3; n++) begin
        wait_cycles(100);
        clear_log();
        log_on = (n == 0);
        both[n] = walked_grant(send_grant(c, x, b, x_ndi, 2 + n, 8'h03, 0, 2, 8, ticks, 100), name);
        wait_grant_done(both[n], 3000);
        log_on = 1'b0;
        if (n == 0) begin
          check_charge(both[n], 1, 0, 1'b1, 0, {name, ": held code block 0 of CBG 1 charged 0"});
          check_charge(both[n], 0, 0, 1'b1, 100, {name, ": code block 0 of CBG 0"});
          cbgs = {1};
          cbs = {0};
          charges = {0};
          for (int cb = 0; cb < 8; cb++) begin
            cbgs.push_back(0);
            cbs.push_back(cb);
            charges.push_back(100);
          end
          for (int cb = 1; cb < 8; cb++) begin
            cbgs.push_back(1);
            cbs.push_back(cb);
            charges.push_back(100);
          end
          check_first_then_any(c, x, b, cbgs, cbs, charges, {name, ": first grant of both CBGs of X"});
        end
        check_word(both[n], 8'h03, 8'h00, $sformatf("%s: grant %0d of both CBGs of X", name, n + 1));
        wait_quiet(1000);
      end
      expect_drops(c, expired + 23, timeouts + 3, name, "after the three grants of both CBGs of X");
      expect_free(c, 100, name, "once X passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
      audit();
    endtask

    // Carrier 1 on a budget of 250 units and a CBG of two code blocks
    // (process 8, tb 1). Both fail at a footprint of 100. The same data at
    // 150 grows code block 0 to 150 and it fails again, while the growth of
    // code block 1 finds no room and expires, so the two buffers stand at
    // 150 and 100. Each is then charged from its own level, code block 0
    // nothing and code block 1 its growth of 50, which fits once the pass of
    // code block 0 has released 150.
    static task automatic grown_buffer_charged_once();
      string name;
      int c;
      int p;
      int b;
      int ndi;
      int ticks;
      int first;
      int grown;
      int retx [3];
      int expired;
      int timeouts;

      name = "grown_buffer_charged_once";
      add_case(name);
      c = 1;
      p = 8;
      b = 1;
      expect_unused(c, p, b, name);
      ticks = int'(cfg_cutoff_lead[c]) + 2;
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd250);
      read_drops(c, expired, timeouts);

      // both code blocks fail at 100
      ndi = new_data_ndi(c, p, b);
      for (int cb = 0; cb < 2; cb++)
        script_fail[make_job_key(c, p, b, 0, cb, next_gen(c, p, b, 0))] = 1'b1;
      first = walked_grant(send_grant(c, p, b, ndi, 0, 8'h01, 0, 1, 2, ticks, 100), name);
      wait_grant_done(first, 2000);
      check_charge(first, 0, 0, 1'b1, 100, {name, ": first grant"});
      check_charge(first, 0, 1, 1'b1, 100, {name, ": first grant"});
      check_word(first, 8'h00, 8'h00, {name, ": first grant, both code blocks failed"});
      wait_quiet(1000);
      expect_free(c, 50, name, "with both failed buffers held at 100");

      // at 150 code block 0 grows and fails, code block 1 finds no room
      wait_cycles(100);
      script_fail[make_job_key(c, p, b, 0, 0, next_gen(c, p, b, 0))] = 1'b1;
      grown = walked_grant(send_grant(c, p, b, ndi, 1, 8'h01, 0, 1, 2, ticks, 150), name);
      wait_grant_done(grown, 3000);
      check_charge(grown, 0, 0, 1'b1, 50, {name, ": growth of code block 0"});
      check_charge(grown, 0, 1, 1'b0, 50, {name, ": growth of code block 1"});
      check_word(grown, 8'h00, 8'h01, {name, ": grant at 150, code block 1 expired"});
      wait_quiet(1000);
      expect_drops(c, expired + 1, timeouts + 1, name, "after the grant at 150");
      expect_free(c, 0, name, "with code block 0 held at 150 and code block 1 at 100");

      // three more at 150, every decode passing
      for (int n = 0; n < 3; n++) begin
        wait_cycles(100);
        clear_log();
        log_on = (n == 0);
        if (n == 0)
          expect_charge[make_job_key(c, p, b, 0, 0, next_gen(c, p, b, 0))] = 0;
        retx[n] = walked_grant(send_grant(c, p, b, ndi, 2 + n, 8'h01, 0, 1, 2, ticks, 150), name);
        wait_grant_done(retx[n], 3000);
        log_on = 1'b0;
        if (n == 0) begin
          check_charge(retx[n], 0, 0, 1'b1, 0, {name, ": code block 0, already at 150"});
          check_charge(retx[n], 0, 1, 1'b1, 50, {name, ": code block 1 at 100, after the release"});
          check_order(c, p, 0, 0, p, 0, 1, {name, ": first grant after the growth"});
        end
        check_word(retx[n], 8'h01, 8'h00, $sformatf("%s: grant %0d after the growth", name, n + 1));
        wait_quiet(1000);
      end
      expect_drops(c, expired + 1, timeouts + 1, name, "after the three grants that follow the growth");
      expect_free(c, 250, name, "once both buffers passed");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
      audit();
    endtask

    // Carrier 0 on a budget of 300 units, process 9, tb 0. New data A of two
    // code blocks at 200 passes code block 0 and keeps the failed buffer of
    // code block 1. New data B of one code block at 100 leaves that buffer
    // above its count. B's code block 0 holds no buffer, so it is charged
    // its footprint and fits the 100 units left.
    static task automatic kept_buffer_new_data_charge();
      string name;
      int c;
      int p;
      int b;
      int ndi;
      int ticks;
      int first;
      int fresh;
      int again [3];
      int expired;
      int timeouts;

      name = "kept_buffer_new_data_charge";
      add_case(name);
      c = 0;
      p = 9;
      b = 0;
      expect_unused(c, p, b, name);
      ticks = int'(cfg_cutoff_lead[c]) + 2;
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd300);
      read_drops(c, expired, timeouts);

      // A: code block 0 passes, code block 1 fails
      script_fail[make_job_key(c, p, b, 0, 1, next_gen(c, p, b, 0))] = 1'b1;
      first = walked_grant(send_grant(c, p, b, new_data_ndi(c, p, b), 0, 8'h01, 0, 1, 2, ticks, 200), name);
      wait_grant_done(first, 2000);
      check_charge(first, 0, 0, 1'b1, 200, {name, ": new data A"});
      check_charge(first, 0, 1, 1'b1, 200, {name, ": new data A"});
      check_word(first, 8'h00, 8'h00, {name, ": new data A, code block 1 failed"});
      wait_quiet(1000);
      expect_free(c, 100, name, "with code block 1 of A held at 200");

      // B, and B again three times, every decode passing
      wait_cycles(100);
      ndi = new_data_ndi(c, p, b);
      expect_charge[make_job_key(c, p, b, 0, 0, next_gen(c, p, b, 0))] = 100;
      fresh = walked_grant(send_grant(c, p, b, ndi, 0, 8'h01, 0, 1, 1, ticks, 100), name);
      wait_grant_done(fresh, 3000);
      check_charge(fresh, 0, 0, 1'b1, 100, {name, ": code block 0 of B, without a buffer"});
      check_word(fresh, 8'h01, 8'h00, {name, ": new data B"});
      wait_quiet(1000);
      for (int n = 0; n < 3; n++) begin
        wait_cycles(100);
        again[n] = walked_grant(send_grant(c, p, b, ndi, 1 + n, 8'h01, 0, 1, 1, ticks, 100), name);
        wait_grant_done(again[n], 3000);
        check_word(again[n], 8'h01, 8'h00, $sformatf("%s: B again, grant %0d", name, n + 1));
        wait_quiet(1000);
      end
      expect_drops(c, expired, timeouts, name, "after B and its three grants again");
      expect_free(c, 100, name, "with code block 1 of A still held at 200");
      reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'd60000);
      audit();
    endtask

    static task automatic run_test(input string name);
      case (name)
        "workload": test_workload();
        "latency": test_latency();
        "backpressure": test_backpressure();
        "budget": test_budget();
        "single": test_single();
        "retx": test_retx();
        "expiry": test_expiry();
        "urgent": test_urgent();
        "rst_core": test_rst_core();
        "rst_reg": test_rst_reg();
        "regs": test_regs();
        "bist": test_bist();
        "open_stalls": test_open_stalls();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask
