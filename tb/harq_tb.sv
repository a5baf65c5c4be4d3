module harq_tb;

  import harq_pkg::*;
  import harq_tb_pkg::*;

  localparam int MAX_GRANTS = 4096;

  // port to merge, an upper bound used only to class results near a cut-off
  localparam int RESULT_LATENCY = 12;

  localparam int G_QUEUED = 1;
  localparam int G_ACTIVE = 2;
  localparam int G_COMPLETE = 3;
  localparam int G_DONE = 4;

  localparam int J_PREDICTED = 1;
  localparam int J_DISPATCHED = 2;
  localparam int J_SETTLED = 3;

  // cycles after a cut-off by which every job of it left undispatched has
  // been dropped, an upper bound used only to judge whether an entry still
  // has a job awaiting
  localparam int DROP_LATENCY = 200;

  // how a test expects a grant to start
  localparam int L_AUTO = 0;
  localparam int L_WALKED = 1;
  localparam int L_LATE = 2;

  // The bench takes a grant to start in its partition, and its first decision
  // to be made, within this many cycles of the bench's own start, and each
  // later decision once the expander has made the tokens ahead of it.
  localparam int START_MARGIN = 64;

  // cycles from the later of the cut-off and the handshake plus 3 to the word
  localparam int FEEDBACK_BOUND = 400;

  // cycles after the earliest cut-off of a full grant_q by which it takes a grant
  localparam int SKID_TAKE_LIMIT = 170;

  // Cut-off offsets swept by the cases that need the cycle of a cut-off. At
  // offset 0 a late grant would carry its earlier grant's deadline and NDI,
  // and the two words could not be told apart.
  localparam int LATE_START_FIRST = 1;
  localparam int LATE_START_ROUNDS = 4;
  localparam int SLOT_FIRST = 0;
  localparam int SLOT_ROUNDS = 2;

  // clocks and resets
  real clk_half = 0.625;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  longint cycle = 0;
  longint watchdog_cycles = 60000;

  initial begin
    real period;
    period = 1.25;
    if ($value$plusargs("period_ns=%f", period))
      clk_half = period / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  // 5.03 ns, so that its phase to clk drifts through every position. the
  // offset and the half period keep its edges from ever meeting a clk edge.
  initial begin
    #(0.372);
    forever #(2.515) reg_clk = ~reg_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL cycle %0d: watchdog, the run did not finish", cycle);
      $finish;
    end
  end

  // ports
  logic grant_valid = 1'b0;
  logic grant_ready;
  logic [79:0] grant_data = '0;
  logic occ_valid = 1'b0;
  logic occ_ready;
  logic [31:0] occ_data = '0;
  logic llr_in_valid = 1'b0;
  logic [271:0] llr_in = '0;
  logic llr_out_valid;
  logic [271:0] llr_out;
  logic [3:0] job_valid;
  logic [3:0] job_ready = '0;
  logic [95:0] job_data [4];
  logic [3:0] res_valid = '0;
  logic [47:0] res_data [4];
  logic fb_valid;
  logic fb_ready = 1'b0;
  logic [63:0] fb_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [63:0] scan_out;

  initial begin
    for (int k = 0; k < 4; k++)
      res_data[k] = '0;
  end

  harq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .grant_valid(grant_valid),
    .grant_ready(grant_ready),
    .grant_data(grant_data),
    .occ_valid(occ_valid),
    .occ_ready(occ_ready),
    .occ_data(occ_data),
    .llr_in_valid(llr_in_valid),
    .llr_in(llr_in),
    .llr_out_valid(llr_out_valid),
    .llr_out(llr_out),
    .job0_valid(job_valid[0]),
    .job0_ready(job_ready[0]),
    .job0_data(job_data[0]),
    .job1_valid(job_valid[1]),
    .job1_ready(job_ready[1]),
    .job1_data(job_data[1]),
    .job2_valid(job_valid[2]),
    .job2_ready(job_ready[2]),
    .job2_data(job_data[2]),
    .job3_valid(job_valid[3]),
    .job3_ready(job_ready[3]),
    .job3_data(job_data[3]),
    .res0_valid(res_valid[0]),
    .res0_data(res_data[0]),
    .res1_valid(res_valid[1]),
    .res1_data(res_data[1]),
    .res2_valid(res_valid[2]),
    .res2_data(res_data[2]),
    .res3_valid(res_valid[3]),
    .res3_data(res_data[3]),
    .fb_valid(fb_valid),
    .fb_ready(fb_ready),
    .fb_data(fb_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(64'd0),
    .scan_out(scan_out)
  );

  // reporting
  int errors = 0;
  int max_errors = 30;
  int feedback_checked = 0;
  bit trace_on = 1'b0;
  string test_name = "workload";

  // Each case is named at the start of its messages, so that the run can
  // give a result for every case.
  string case_names [$];
  int case_errors [string];

  function automatic void add_case(input string name);
    if (case_errors.exists(name))
      return;
    case_names.push_back(name);
    case_errors[name] = 0;
  endfunction

  function automatic void fail(input string text);
    errors++;
    foreach (case_names[n])
      if (text.len() > case_names[n].len() && text.substr(0, case_names[n].len()) == {case_names[n], ":"})
        case_errors[case_names[n]]++;
    if (errors <= max_errors)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  always @(posedge clk)
    if (errors > max_errors) begin
      $display("BENCH FAIL: stopped after %0d errors in test %s", errors, test_name);
      $finish;
    end

  // random numbers, the same sequence in every simulator for one seed
  logic [31:0] random_state = 32'h2545_f491;

  function automatic int unsigned rand32();
    random_state = xorshift32(random_state);
    return random_state;
  endfunction

  function automatic int rand_range(input int low, input int high);
    int unsigned span;
    span = high - low + 1;
    return low + int'(rand32() % span);
  endfunction

  function automatic bit chance(input int percent);
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    return (rand32() % 100) < percent;
  endfunction

  // tick mirror, now took the value tick_ref at an edge from tick_lo to tick_hi
  int tick_period = 800;
  logic [15:0] tick_ref = '0;
  longint tick_lo = 0;
  longint tick_hi = 0;
  bit tick_known = 1'b0;

  function automatic longint floor_div(input longint a, input longint b);
    if (a >= 0)
      return a / b;
    return -((-a + b - 1) / b);
  endfunction

  function automatic logic [15:0] now_lo(input longint at);
    return tick_ref + 16'(floor_div(at - tick_hi, tick_period));
  endfunction

  function automatic logic [15:0] now_hi(input longint at);
    return tick_ref + 16'(floor_div(at - tick_lo, tick_period));
  endfunction

  function automatic bit surely_reached(input logic [15:0] tick, input longint at);
    return tick_known && tick_reached(now_lo(at), tick);
  endfunction

  function automatic bit maybe_reached(input logic [15:0] tick, input longint at);
    return !tick_known || tick_reached(now_hi(at), tick);
  endfunction

  // configuration as written
  logic [23:0] cfg_sb_base [8];
  logic [3:0] cfg_cb_shift [8];
  logic [15:0] cfg_cutoff_lead [8];

  // CBG state, index {carrier, process, tb, cbg}
  bit desc_valid [2048];
  bit desc_ndi [2048];
  logic [1:0] desc_gen [2048];
  logic [4:0] desc_cb_count_m1 [2048];
  logic [9:0] desc_footprint [2048];
  logic [23:0] desc_base [2048];
  logic [3:0] desc_shift [2048];
  bit desc_current [2048];
  logic [31:0] cbg_pass [2048];
  bit cbg_all_passed [2048];
  bit cbg_held_map [2048];
  bit cbg_level_prior [2048];
  logic [31:0] cbg_held_bits [2048];
  logic [9:0] desc_prior [2048];
  int cbg_opening [2048];
  bit desc_gen_unknown [2048];
  bit desc_gen_alt [2048];

  // transport block state, index {carrier, process, tb}
  bit tb_seen [256];
  bit tb_ndi [256];
  bit tb_unknown [256];
  int tb_queue [256][$];
  int tb_results_due [256];
  int job_due [int];
  bit tb_slot_busy [256];

  // grant records
  logic [79:0] grant_word [MAX_GRANTS];
  logic [15:0] grant_cutoff [MAX_GRANTS];
  int grant_state [MAX_GRANTS];
  bit grant_ambiguous [MAX_GRANTS];
  bit grant_from_source [MAX_GRANTS];
  bit grant_check_deadline [MAX_GRANTS];
  longint grant_taken_at [MAX_GRANTS];
  longint grant_first_job [MAX_GRANTS];
  longint grant_feedback_at [MAX_GRANTS];
  logic [7:0] grant_work [MAX_GRANTS];
  logic [7:0] grant_open [MAX_GRANTS];
  logic [7:0] grant_timeout [MAX_GRANTS];
  logic [31:0] grant_outstanding [MAX_GRANTS][8];
  logic [31:0] grant_passed [MAX_GRANTS][8];
  logic [31:0] grant_carried [MAX_GRANTS][8];
  int grant_cbg_jobs [MAX_GRANTS][8];
  int grant_mismatch [MAX_GRANTS];
  logic [4:0] grant_max_iter [MAX_GRANTS];
  logic [63:0] grant_feedback [MAX_GRANTS];
  logic [63:0] grant_feedback_seen [MAX_GRANTS];
  int grant_jobs [MAX_GRANTS];
  int grant_sent [MAX_GRANTS];
  int grant_expect [MAX_GRANTS];
  logic [7:0] grant_drop [MAX_GRANTS];
  bit grant_late [MAX_GRANTS];
  bit grant_late_maybe [MAX_GRANTS];
  bit grant_hold [MAX_GRANTS];
  logic [7:0] grant_unread [MAX_GRANTS];
  bit grant_cut [MAX_GRANTS];
  bit grant_fuzzy [MAX_GRANTS];
  bit grant_new [MAX_GRANTS];
  int grant_start_order [MAX_GRANTS];
  logic [7:0] late_passed [MAX_GRANTS];
  int starts_counted = 0;
  bit grant_check_bound [MAX_GRANTS];
  int grant_alt_taken [MAX_GRANTS];
  logic [7:0] grant_ack_work [MAX_GRANTS];
  logic [31:0] grant_made [MAX_GRANTS][8];
  logic [31:0] grant_held_before [MAX_GRANTS][8];
  logic [7:0] grant_grew [MAX_GRANTS];
  logic [31:0] grant_answered [MAX_GRANTS][8];
  logic [31:0] grant_pass_merged [MAX_GRANTS][8];
  logic [31:0] grant_pass_late [MAX_GRANTS][8];
  longint grant_closed_at [MAX_GRANTS][8];
  bit grant_ahead [MAX_GRANTS];
  int grant_done_order [MAX_GRANTS];
  string grant_case [MAX_GRANTS];
  int grants_completed = 0;
  int carrier_open [8];
  int grant_count = 0;
  int grants_open = 0;
  int active_list [$];

  // predicted jobs by job key
  logic [95:0] pool_word [int];
  int pool_grant [int];
  int pool_state [int];
  bit pool_maybe [int];
  int pool_alt [int];
  bit pool_is_alt [int];
  int unmade_extra = 0;
  int settled_made = 0;
  int jobs_predicted = 0;
  int jobs_dispatched = 0;

  // expected counters
  int expect_grants [8];
  int expect_timeouts [8];
  int expect_timeouts_maybe [8];
  int expect_stale_min [8];
  int expect_stale_max [8];
  int expect_discard_min = 0;
  int expect_discard_max = 0;
  logic [8:0] expect_occ_error = '0;
  bit expect_bist_refused = 1'b0;
  bit expect_bist_done = 1'b0;

  // budgets as the bench knows them, index 8 is the global budget
  int budget_free [9];
  bit budget_known [9];
  bit ports_free = 1'b0;
  bit feedback_deadline_check = 1'b0;

  // traffic counts
  longint jobs_seen = 0;
  longint results_sent = 0;
  longint results_repeated = 0;
  int epoch = 0;
  longint reset_release = 0;
  longint ready_not_before = 0;
  bit checks_on = 1'b0;
  longint discard_sure_from = 0;
  longint discard_sure_to = -1;
  longint discard_maybe_from = 0;
  longint discard_maybe_to = -1;

  // decoders
  int decoder_latency [4];
  int ready_percent [4];
  longint result_due [4][$];
  logic [47:0] result_word [4][$];
  int result_epoch [4][$];
  bit result_pause = 1'b0;
  int fail_percent = 0;
  bit script_fail [int];
  bit script_hold [int];
  bit script_drop [int];
  int script_iter [int];
  int script_repeat [int];

  // A case may state the charge of a job, by job key, in place of the one
  // that the charging rules give. Only the open run does, for charges that
  // the design does not give yet.
  int expect_charge [int];
  int port_repeat [4];
  int repeat_percent = 0;
  logic [47:0] held_word [$];
  int held_port [$];
  int held_epoch [$];

  // combining memory controller
  int buffer_charge [int];
  logic [31:0] occ_queue [$];
  bit occ_enable = 1'b1;

  // grant source
  logic [79:0] grant_queue_words [$];
  int grant_queue_ids [$];
  int grant_bubble_percent = 0;
  int fb_ready_percent = 100;

  function automatic int cbg_index(input logic [2:0] carrier, input logic [3:0] process,
                                   input logic tb, input logic [2:0] cbg);
    return int'({carrier, process, tb, cbg});
  endfunction

  function automatic int tb_index(input logic [2:0] carrier, input logic [3:0] process, input logic tb);
    return int'({carrier, process, tb});
  endfunction

  function automatic int make_job_key(input int carrier, input int process, input int tb,
                                      input int cbg, input int cb, input int gen);
    return (carrier << 15) | (process << 11) | (tb << 10) | (cbg << 7) | (cb << 2) | gen;
  endfunction

  function automatic logic [31:0] cb_mask(input logic [4:0] cb_count_m1);
    logic [32:0] full;
    full = (33'd1 << (cb_count_m1 + 1)) - 33'd1;
    return full[31:0];
  endfunction

  // model reset, as after the bank clear
  function automatic void clear_cbg_state();
    for (int i = 0; i < 2048; i++) begin
      desc_valid[i] = 1'b0;
      desc_ndi[i] = 1'b0;
      desc_gen[i] = '0;
      desc_cb_count_m1[i] = '0;
      desc_footprint[i] = '0;
      desc_base[i] = '0;
      desc_shift[i] = '0;
      desc_current[i] = 1'b0;
      cbg_pass[i] = '0;
      cbg_all_passed[i] = 1'b0;
      cbg_held_map[i] = 1'b0;
      cbg_level_prior[i] = 1'b0;
      cbg_held_bits[i] = '0;
      desc_prior[i] = '0;
      cbg_opening[i] = -1;
      desc_gen_unknown[i] = 1'b0;
      desc_gen_alt[i] = 1'b0;
    end
    for (int t = 0; t < 256; t++) begin
      tb_seen[t] = 1'b0;
      tb_ndi[t] = 1'b0;
      tb_unknown[t] = 1'b0;
      tb_results_due[t] = 0;
      tb_slot_busy[t] = 1'b0;
    end
    job_due.delete();
  endfunction

  function automatic void clear_model_for_core_reset();
    clear_cbg_state();
    for (int t = 0; t < 256; t++)
      tb_queue[t].delete();
    for (int c = 0; c < 8; c++) begin
      cfg_sb_base[c] = '0;
      cfg_cb_shift[c] = '0;
      cfg_cutoff_lead[c] = '0;
      expect_grants[c] = 0;
      expect_timeouts[c] = 0;
      expect_timeouts_maybe[c] = 0;
      carrier_open[c] = 0;
      expect_stale_min[c] = 0;
      expect_stale_max[c] = 0;
    end
    for (int i = 0; i < 9; i++) begin
      budget_free[i] = 0;
      budget_known[i] = 1'b1;
    end
    for (int g = 0; g < grant_count; g++)
      if (grant_state[g] != G_DONE)
        grant_state[g] = G_DONE;
    active_list.delete();
    grants_open = 0;
    pool_word.delete();
    pool_grant.delete();
    pool_state.delete();
    pool_maybe.delete();
    pool_alt.delete();
    pool_is_alt.delete();
    unmade_extra = 0;
    settled_made = 0;
    jobs_predicted = 0;
    jobs_dispatched = 0;
    expect_discard_min = 0;
    expect_discard_max = 0;
    expect_occ_error = '0;
    expect_bist_refused = 1'b0;
    expect_bist_done = 1'b0;
    buffer_charge.delete();
    occ_queue.delete();
    grant_queue_words.delete();
    grant_queue_ids.delete();
    tick_period = 800;
    tick_known = 1'b0;
    epoch++;
  endfunction

  // grant acceptance and decision
  function automatic int new_grant(input logic [79:0] word);
    int gid;
    gid = grant_count;
    if (grant_count >= MAX_GRANTS) begin
      fail("bench grant table full");
      return 0;
    end
    grant_count++;
    grant_word[gid] = word;
    grant_state[gid] = 0;
    grant_ambiguous[gid] = 1'b0;
    grant_from_source[gid] = 1'b0;
    grant_check_deadline[gid] = 1'b0;
    grant_taken_at[gid] = -1;
    grant_first_job[gid] = -1;
    grant_feedback_at[gid] = -1;
    grant_work[gid] = '0;
    grant_open[gid] = '0;
    grant_timeout[gid] = '0;
    grant_max_iter[gid] = '0;
    grant_feedback[gid] = '0;
    grant_feedback_seen[gid] = '0;
    grant_jobs[gid] = 0;
    grant_sent[gid] = 0;
    grant_expect[gid] = L_AUTO;
    grant_drop[gid] = '0;
    grant_late[gid] = 1'b0;
    grant_late_maybe[gid] = 1'b0;
    grant_hold[gid] = 1'b0;
    grant_unread[gid] = '0;
    grant_cut[gid] = 1'b0;
    grant_fuzzy[gid] = 1'b0;
    grant_new[gid] = 1'b0;
    grant_check_bound[gid] = 1'b0;
    grant_alt_taken[gid] = -1;
    grant_ack_work[gid] = '0;
    grant_grew[gid] = '0;
    grant_ahead[gid] = 1'b0;
    grant_done_order[gid] = -1;
    grant_case[gid] = "";
    grant_mismatch[gid] = 0;
    for (int i = 0; i < 8; i++) begin
      grant_outstanding[gid][i] = '0;
      grant_passed[gid][i] = '0;
      grant_carried[gid][i] = '0;
      grant_cbg_jobs[gid][i] = 0;
      grant_made[gid][i] = '0;
      grant_held_before[gid][i] = '0;
      grant_answered[gid][i] = '0;
      grant_pass_merged[gid][i] = '0;
      grant_pass_late[gid][i] = '0;
      grant_closed_at[gid][i] = -1;
    end
    return gid;
  endfunction

  function automatic void start_grant(input int gid);
    grant_t g;
    int t;
    int index;
    int key;
    int alt_key;
    bit seen_same;
    bit flush;
    bit holds;
    bit every;
    bit alt;
    logic [9:0] charge;
    logic [9:0] level;
    logic [31:0] held_bits;
    logic [31:0] held_above;
    logic [23:0] base;
    logic [1:0] gen;
    logic [31:0] old_pass;
    logic [10:0] sb_index;
    logic [3:0] shift;
    job_t j;
    job_t j_alt;
    bit reached;
    bit dropped;
    bit maybe;
    bit unread;
    bit first_read;
    bit forget;
    bit forget_maybe;
    int backlog;
    int i;
    int walk [$];

    g = grant_word[gid];
    t = tb_index(g.carrier, g.process, g.tb);
    grant_cutoff[gid] = g.deadline - cfg_cutoff_lead[g.carrier];
    grant_late[gid] = (grant_expect[gid] == L_LATE);

    // A late grant that leaves grant_q ahead of an older grant of its
    // transport block is taken as new data, whatever its NDI.
    grant_ahead[gid] = 1'b0;
    if (grant_late[gid])
      foreach (tb_queue[t][n])
        if (tb_queue[t][n] != gid && grant_state[tb_queue[t][n]] == G_QUEUED)
          grant_ahead[gid] = 1'b1;
    seen_same = tb_seen[t] && (tb_ndi[t] == g.ndi) && !grant_ahead[gid];
    grant_new[gid] = !seen_same;
    grant_state[gid] = G_ACTIVE;
    grant_start_order[gid] = starts_counted;
    starts_counted++;
    for (int i = 0; i < 8; i++)
      late_passed[gid][i] = cbg_all_passed[cbg_index(g.carrier, g.process, g.tb, 3'(i))];
    if (tb_unknown[t])
      fail($sformatf("bench: grant %s follows a grant of its transport block that may have been late or cut short",
                     grant_text(g)));

    // A grant can be late only if it waits in its grant queue. On a carrier
    // with no other grant in flight it starts in its first cycle there.
    reached = surely_reached(grant_cutoff[gid], cycle);
    grant_late_maybe[gid] = ((grant_expect[gid] == L_AUTO) && carrier_open[g.carrier] > 1 &&
                             maybe_reached(grant_cutoff[gid], cycle + START_MARGIN)) || grant_fuzzy[gid];
    backlog = carrier_backlog(g.carrier);
    first_read = 1'b1;
    forget = grant_cut[gid];
    forget_maybe = 1'b0;

    // New data clears every all-passed bit of the transport block at its
    // start, and marks every descriptor as one of older data.
    if (!seen_same && !grant_late[gid])
      for (int i = 0; i < 8; i++) begin
        cbg_all_passed[cbg_index(g.carrier, g.process, g.tb, 3'(i))] = 1'b0;
        desc_current[cbg_index(g.carrier, g.process, g.tb, 3'(i))] = 1'b0;
      end

    // The walk reads the CBGs whose all-passed bit was clear at the start
    // first, and then the others, each set in ascending order.
    for (int passed = 0; passed < 2; passed++)
      for (int n = 0; n <= int'(g.cbg_count_m1); n++)
        if (late_passed[gid][n] == 1'(passed))
          walk.push_back(n);

    foreach (walk[n]) begin
      i = walk[n];
      if (!g.cbgti[i])
        continue;
      index = cbg_index(g.carrier, g.process, g.tb, 3'(i));
      if (seen_same && !g.cbgfi && cbg_all_passed[index])
        continue;
      grant_work[gid][i] = 1'b1;
      if (grant_late[gid])
        continue;

      // The walk reads its first CBG with work as it starts, and once the
      // cut-off is reached it reads no further CBG. An unread CBG closes at
      // the cut-off and its descriptor is left alone.
      unread = grant_unread[gid][i] || (reached && !first_read);
      if (unread) begin
        grant_unread[gid][i] = 1'b1;
        grant_outstanding[gid][i] = cb_mask(g.cb_count_m1);
        if (!seen_same)
          forget = 1'b1;
        continue;
      end

      flush = !seen_same || !desc_current[index] || !desc_valid[index] || (desc_ndi[index] != g.ndi) ||
              g.cbgfi || (desc_cb_count_m1[index] != g.cb_count_m1);

      // A decision made at or after the cut-off makes no job. Dropping it
      // forgets the transport block only for new data or a flush.
      dropped = reached || grant_drop[gid][i];
      maybe = !dropped && (grant_late_maybe[gid] || (grant_expect[gid] == L_AUTO &&
              maybe_reached(grant_cutoff[gid], cycle + START_MARGIN + backlog + grant_jobs[gid])));
      if (dropped && (!seen_same || flush))
        forget = 1'b1;

      // with the tick unknown, as just after a core reset, every cut-off is
      // only maybe reached, and the tests give such grants far deadlines
      if (maybe && tick_known && (!seen_same || flush))
        forget_maybe = 1'b1;
      if (desc_gen_unknown[index])
        fail($sformatf("bench: grant %s reads CBG %0d, which an earlier walk may have left unread",
                       grant_text(g), i));

      // A CBG whose last grant may have had its decision dropped has one of
      // two generations. That grant was a combine of this CBG without growth,
      // whose dropped jobs leave held code blocks held, so both charge alike.
      alt = desc_gen_alt[index];
      desc_gen_alt[index] = 1'b0;

      // Held code blocks are charged their growth from the level, and the
      // others the larger of the footprint and the level, or the footprint
      // where the CBG holds no buffer. A word of held bits has lost the pass
      // bits, so every code block gets a job. The word covers all 32 code
      // blocks, since a buffer held above a smaller count stays held.
      fold_opening(index);
      if (cbg_held_map[index])
        held_bits = cbg_held_bits[index];
      else if (desc_valid[index])
        held_bits = ~cbg_pass[index];
      else
        held_bits = '0;
      holds = (held_bits != '0);
      held_above = held_bits & ~cb_mask(g.cb_count_m1);
      level = (cbg_held_map[index] && cbg_level_prior[index]) ? desc_prior[index] : desc_footprint[index];
      every = flush || cbg_held_map[index];
      old_pass = every ? 32'd0 : cbg_pass[index];
      grant_held_before[gid][i] = held_bits;
      grant_grew[gid][i] = holds && g.footprint > level;
      // the stride is taken at the flush and kept for the CBG's combines
      sb_index = {g.process, g.tb, 3'(i)};
      shift = flush ? cfg_cb_shift[g.carrier] : desc_shift[index];
      if (flush)
        base = cfg_sb_base[g.carrier] + (24'(sb_index) << (5 + shift));
      else
        base = desc_base[index];
      gen = desc_gen[index] + 2'd1;

      grant_carried[gid][i] = old_pass & cb_mask(g.cb_count_m1);
      for (int cb = 0; cb <= int'(g.cb_count_m1); cb++) begin
        if (old_pass[cb])
          continue;
        if (!holds)
          charge = g.footprint;
        else if (held_bits[cb])
          charge = (g.footprint > level) ? (g.footprint - level) : 10'd0;
        else
          charge = (g.footprint > level) ? g.footprint : level;
        j = '0;
        j.carrier = g.carrier;
        j.process = g.process;
        j.tb = g.tb;
        j.cbg = 3'(i);
        j.cb = 5'(cb);
        j.gen = gen;
        j.combine = !flush;
        j.rv = g.rv;
        j.sb_addr = base + (24'(cb) << shift);
        j.deadline = grant_cutoff[gid];
        j.charge = charge;
        j.bg = g.bg;
        j.zc = g.zc;
        j.max_iter = g.max_iter;
        j.filler = g.filler;
        grant_outstanding[gid][i][cb] = 1'b1;
        grant_made[gid][i][cb] = 1'b1;
        if (dropped)
          continue;
        key = job_key(j);
        if (expect_charge.exists(key)) begin
          j.charge = 10'(expect_charge[key]);
          expect_charge.delete(key);
        end
        if (pool_state.exists(key) && pool_state[key] == J_PREDICTED)
          fail($sformatf("bench: job key reused while still pending: %s", job_text(j)));
        pool_word[key] = j;
        pool_grant[key] = gid;
        pool_state[key] = J_PREDICTED;
        pool_maybe[key] = maybe;
        if (alt) begin
          j_alt = j;
          j_alt.gen = gen + 2'd1;
          alt_key = job_key(j_alt);
          pool_word[alt_key] = j_alt;
          pool_grant[alt_key] = gid;
          pool_state[alt_key] = J_PREDICTED;
          pool_maybe[alt_key] = maybe;
          pool_alt[key] = alt_key;
          pool_alt[alt_key] = key;
          pool_is_alt[key] = 1'b0;
          pool_is_alt[alt_key] = 1'b1;
        end
        jobs_predicted++;
        grant_jobs[gid]++;
        grant_cbg_jobs[gid][i]++;
      end

      // a CBG that the walk may not have reached keeps an unknown generation
      desc_valid[index] = 1'b1;
      desc_ndi[index] = g.ndi;
      desc_gen[index] = gen;
      desc_gen_unknown[index] = maybe && tick_known && !first_read;
      desc_cb_count_m1[index] = g.cb_count_m1;
      // a buffer held above the count keeps the level as the footprint, so
      // that every held buffer stands at the level or above
      desc_footprint[index] = (held_above != '0 || (holds && level > g.footprint)) ? level : g.footprint;
      desc_prior[index] = holds ? level : g.footprint;
      cbg_opening[index] = gid;
      desc_base[index] = base;
      desc_shift[index] = shift;
      if (flush)
        desc_current[index] = 1'b1;
      first_read = 1'b0;
    end

    // a late grant leaves the descriptors alone, and new data is forgotten
    if (grant_late[gid]) begin
      if (!seen_same)
        tb_seen[t] = 1'b0;
      grant_timeout[gid] = grant_work[gid];
      complete_grant(gid);
      return;
    end

    // The start marks the transport block as seen. A forget only marks it as
    // not seen again, and leaves the all-passed bits as they are.
    tb_seen[t] = !forget;
    tb_ndi[t] = g.ndi;
    if (!forget && (forget_maybe || (grant_late_maybe[gid] && grant_work[gid] != '0)))
      tb_unknown[t] = 1'b1;
    grant_open[gid] = grant_work[gid];

    // A CBG whose late results all passed has work but no job, and its
    // opening closes at once with every code block passed.
    for (int i = 0; i < 8; i++)
      if (grant_open[gid][i] && !grant_unread[gid][i] && grant_outstanding[gid][i] == '0)
        close_cbg(gid, i);
    if (grant_open[gid] == '0)
      complete_grant(gid);
    else
      active_list.push_back(gid);
  endfunction

  // jobs of started grants on a carrier not yet dispatched, an upper bound on
  // the tokens that its expander makes ahead of a new decision
  function automatic int carrier_backlog(input int carrier);
    int n;
    n = 0;
    foreach (active_list[k])
      if (grant_state[active_list[k]] == G_ACTIVE && int'(grant_word[active_list[k]][2:0]) == carrier)
        n += grant_jobs[active_list[k]] - grant_sent[active_list[k]];
    return n;
  endfunction

  // An opening's buffer state is written once every job of it has been
  // resolved, which the next read of its CBG waits for. A code block whose
  // pass merged has passed, unless a pass came after the merge while the
  // entry still had a job awaiting, which leaves it missing as a pass that
  // did not merge does. One whose results failed is held, and one whose job
  // was dropped stays held if it was held, else it is missing. Code blocks
  // without a job keep their state, and so does a code block above the
  // opening's count that was held at the decision. Any missing code block,
  // or a held job lost by an opening that grew the level, leaves a word of
  // held bits, and only the latter takes its level from the descriptor's
  // prior.
  function automatic void fold_opening(input int index);
    int gid;
    int i;
    grant_t g;
    logic [31:0] mask;
    logic [31:0] made;
    logic [31:0] pass;
    logic [31:0] missing;
    logic [31:0] held;
    logic [31:0] lost_held;
    logic [31:0] kept;
    gid = cbg_opening[index];
    if (gid < 0)
      return;
    cbg_opening[index] = -1;
    g = grant_word[gid];
    i = index & 7;
    mask = cb_mask(g.cb_count_m1);
    made = grant_made[gid][i];
    missing = made & (grant_pass_late[gid][i] | (~grant_answered[gid][i] & ~grant_held_before[gid][i]));
    pass = (mask & ~made) | (made & grant_pass_merged[gid][i] & ~missing);
    held = made & ~pass & ~missing;
    lost_held = made & ~grant_answered[gid][i] & grant_held_before[gid][i];
    cbg_held_map[index] = (missing != '0) || (grant_grew[gid][i] && lost_held != '0);
    cbg_level_prior[index] = grant_grew[gid][i] && lost_held != '0;
    kept = grant_held_before[gid][i] & ~mask;
    cbg_pass[index] = (pass & mask) | (~mask & ~kept);
    cbg_held_bits[index] = (held & mask) | kept;
  endfunction

  // A close writes the all-passed bit of its own CBG. A CBG that the walk
  // left unread keeps its descriptor and bits.
  function automatic void close_cbg(input int gid, input int i);
    grant_t g;
    int index;
    int t;
    int q;
    logic [31:0] pass;
    logic [31:0] mask;
    bit all_passed;
    g = grant_word[gid];
    grant_open[gid][i] = 1'b0;
    if (grant_late[gid] || grant_unread[gid][i])
      return;
    index = cbg_index(g.carrier, g.process, g.tb, 3'(i));
    mask = cb_mask(g.cb_count_m1);
    pass = (grant_carried[gid][i] | grant_passed[gid][i]) & mask;
    all_passed = (pass == mask);
    cbg_all_passed[index] = all_passed;
    grant_ack_work[gid][i] = all_passed && !grant_timeout[gid][i];

    // A late word reads the pass bits as it is sent. No grant of its
    // transport block starts until then, so only closes of grants that
    // started before it change what it reads.
    t = tb_index(g.carrier, g.process, g.tb);
    foreach (tb_queue[t][n]) begin
      q = tb_queue[t][n];
      if (grant_state[q] == G_COMPLETE && grant_late[q] && grant_start_order[q] > grant_start_order[gid])
        late_passed[q][i] = all_passed;
    end
  endfunction

  // The ack bits of CBGs without work are the all-passed bits as the word is
  // sent. A late word is built again when it leaves, and a slot's word is
  // final once its grant completes, since its transport block cannot change
  // while the slot is held. A late grant of new data acknowledges no CBG.
  // The bench may start a later grant of the transport block before a late
  // word leaves, so a late word reads its own copy of the bits.
  function automatic logic [63:0] build_word(input int gid);
    grant_t g;
    fb_t f;
    int index;
    g = grant_word[gid];
    f = '0;
    f.carrier = g.carrier;
    f.process = g.process;
    f.tb = g.tb;
    f.ndi = g.ndi;
    f.cbg_count_m1 = g.cbg_count_m1;
    f.deadline = g.deadline;
    f.max_iter = grant_max_iter[gid];
    f.timeout = grant_timeout[gid];
    for (int i = 0; i <= int'(g.cbg_count_m1); i++) begin
      index = cbg_index(g.carrier, g.process, g.tb, 3'(i));
      if (grant_late[gid] && grant_new[gid])
        f.ack[i] = 1'b0;
      else if (grant_work[gid][i])
        f.ack[i] = grant_late[gid] ? 1'b0 : grant_ack_work[gid][i];
      else if (grant_late[gid])
        f.ack[i] = late_passed[gid][i];
      else
        f.ack[i] = cbg_all_passed[index];
    end
    return f;
  endfunction

  function automatic void complete_grant(input int gid);
    grant_t g;
    g = grant_word[gid];
    grant_feedback[gid] = build_word(gid);
    grant_state[gid] = G_COMPLETE;
    grant_done_order[gid] = grants_completed;
    grants_completed++;
    tb_slot_busy[tb_index(g.carrier, g.process, g.tb)] = 1'b1;
    free_slot(tb_index(g.carrier, g.process, g.tb));
  endfunction

  // A slot is freed once every job of its grant taken by a decoder has its
  // result. Only the head of a port's skid buffer shows, so a job of the
  // transport block there keeps the slot too.
  function automatic void free_slot(input int t);
    job_t j;
    if (!tb_slot_busy[t] || tb_results_due[t] > 0)
      return;
    for (int k = 0; k < 4; k++) begin
      j = job_data[k];
      if (job_valid[k] === 1'b1 && tb_index(j.carrier, j.process, j.tb) == t)
        return;
    end
    tb_slot_busy[t] = 1'b0;
    start_next(t);
  endfunction

  always @(posedge clk)
    for (int t = 0; t < 256; t++)
      if (tb_slot_busy[t])
        free_slot(t);

  // The next grant of a transport block can start, unless a test holds it.
  function automatic void start_next(input int t);
    int q;
    if (tb_slot_busy[t])
      return;
    for (int n = 0; n < tb_queue[t].size(); n++) begin
      q = tb_queue[t][n];
      if (grant_state[q] == G_QUEUED) begin
        if (!grant_hold[q])
          start_grant(q);
        return;
      end
      if (grant_state[q] == G_ACTIVE)
        return;
    end
  endfunction

  // a grant that a test held back in its grant queue starts now
  function automatic void start_held_grant(input int gid);
    grant_t g;
    int t;
    grant_hold[gid] = 1'b0;
    if (grant_state[gid] != G_QUEUED)
      return;
    g = grant_word[gid];
    t = tb_index(g.carrier, g.process, g.tb);
    if (tb_slot_busy[t])
      return;
    foreach (tb_queue[t][n]) begin
      if (tb_queue[t][n] == gid) begin
        start_grant(gid);
        break;
      end
      if (grant_state[tb_queue[t][n]] == G_QUEUED || grant_state[tb_queue[t][n]] == G_ACTIVE)
        break;
    end
  endfunction

  function automatic string case_of(input int gid);
    if (grant_case[gid] == "")
      return "";
    return {grant_case[gid], ": "};
  endfunction

  function automatic void close_by_cutoff(input int gid, input int i);
    grant_t g;
    g = grant_word[gid];
    if (!grant_open[gid][i])
      return;
    if (grant_outstanding[gid][i] != '0) begin
      grant_timeout[gid][i] = 1'b1;
      if (grant_late_maybe[gid])
        expect_timeouts_maybe[g.carrier]++;
      else
        expect_timeouts[g.carrier]++;
    end
    close_cbg(gid, i);
    if (grant_open[gid] == '0)
      complete_grant(gid);
  endfunction

  function automatic void take_grant(input int gid, input longint at);
    grant_t g;
    int t;
    bit first;
    g = grant_word[gid];
    grant_taken_at[gid] = at;
    grant_state[gid] = G_QUEUED;
    grants_open++;
    carrier_open[g.carrier]++;
    expect_grants[g.carrier]++;
    if (trace_on)
      $display("TRACE %0d GRANT %020h", at, grant_word[gid]);
    t = tb_index(g.carrier, g.process, g.tb);
    first = 1'b1;
    for (int n = 0; n < tb_queue[t].size(); n++)
      if (grant_state[tb_queue[t][n]] == G_QUEUED || grant_state[tb_queue[t][n]] == G_ACTIVE)
        first = 1'b0;
    tb_queue[t].push_back(gid);

    // a grant that a test expects to be late starts as it leaves grant_q,
    // which can be ahead of an older grant of its transport block
    if (grant_expect[gid] == L_LATE || (first && !grant_hold[gid] && !tb_slot_busy[t]))
      start_grant(gid);
  endfunction

  // cut-off scan
  always @(posedge clk) begin
    int gid;
    int n;
    n = 0;
    while (n < active_list.size()) begin
      gid = active_list[n];
      if (grant_state[gid] != G_ACTIVE) begin
        active_list.delete(n);
        continue;
      end
      if (surely_reached(grant_cutoff[gid], cycle))
        for (int i = 0; i < 8; i++)
          close_by_cutoff(gid, i);
      if (grant_state[gid] != G_ACTIVE)
        active_list.delete(n);
      else
        n++;
    end
  end

  // Whether a job of an opening other than code block skip still awaits at
  // cycle at: dispatched without a result, or not dispatched and not yet
  // dropped at the cut-off. Returns 2 where the drops may be under way.
  function automatic int opening_awaits(input int gid, input int i, input int skip, input longint at);
    int state;
    logic [31:0] open;
    job_t j;
    state = 0;
    open = grant_made[gid][i] & ~grant_answered[gid][i];
    open[skip] = 1'b0;
    if (open == '0)
      return 0;
    foreach (pool_grant[key]) begin
      if (pool_grant[key] != gid)
        continue;
      j = pool_word[key];
      if (int'(j.cbg) != i || !open[j.cb])
        continue;
      if (pool_state[key] == J_DISPATCHED || !maybe_reached(grant_cutoff[gid], at))
        return 1;
      if (!surely_reached(grant_cutoff[gid], at - DROP_LATENCY))
        state = 2;
    end
    return state;
  endfunction

  // The first result of a job resolves it. A pass that merges leaves its
  // code block passed, and a pass that does not merge, while a job of the
  // entry awaits, leaves it missing. Once no job awaits, a result changes
  // nothing.
  function automatic void answer_result(input result_t r, input bit merged, input longint at);
    int key;
    int gid;
    int index;
    int awaits;
    bit first;
    key = make_job_key(r.carrier, r.process, r.tb, r.cbg, r.cb, r.gen);
    first = job_due.exists(key) && job_due[key] > 0;
    if (first) begin
      job_due[key]--;
      if (tb_results_due[tb_index(r.carrier, r.process, r.tb)] > 0)
        tb_results_due[tb_index(r.carrier, r.process, r.tb)]--;
    end
    if (!pool_grant.exists(key) || pool_state[key] != J_DISPATCHED)
      return;
    gid = pool_grant[key];
    index = cbg_index(r.carrier, r.process, r.tb, r.cbg);
    if (cbg_opening[index] != gid) begin
      if (first)
        fail($sformatf("bench: first result of a job of grant %s after a later grant read its CBG",
                       grant_text(grant_word[gid])));
      return;
    end
    if (first) begin
      awaits = 1;
    end else begin
      awaits = opening_awaits(gid, r.cbg, r.cb, at);
      if (awaits == 2 && r.crc_pass && !merged)
        fail($sformatf("bench: repeated pass of %s after its CBG's close while the drops of its entry may be under way",
                       grant_text(grant_word[gid])));
    end
    if (first)
      grant_answered[gid][r.cbg][r.cb] = 1'b1;
    if (r.crc_pass && awaits == 1) begin
      if (merged)
        grant_pass_merged[gid][r.cbg][r.cb] = 1'b1;
      else
        grant_pass_late[gid][r.cbg][r.cb] = 1'b1;
    end
  endfunction

  // results as the partition will merge them
  function automatic bit model_result(input logic [47:0] word, input longint at);
    result_t r;
    int key;
    int gid;
    int i;
    r = word;
    key = make_job_key(r.carrier, r.process, r.tb, r.cbg, r.cb, r.gen);
    if (!pool_grant.exists(key)) begin
      expect_stale_min[r.carrier]++;
      expect_stale_max[r.carrier]++;
      return 1'b0;
    end
    gid = pool_grant[key];
    i = r.cbg;
    if (grant_state[gid] == G_ACTIVE && grant_open[gid][i] && surely_reached(grant_cutoff[gid], at))
      close_by_cutoff(gid, i);
    if (grant_state[gid] != G_ACTIVE || !grant_open[gid][i]) begin
      // a result in the cycle after the one that closed its CBG still merges
      if (grant_closed_at[gid][i] >= 0 && at <= grant_closed_at[gid][i] + 1) begin
        if (maybe_reached(grant_cutoff[gid], at + RESULT_LATENCY))
          expect_stale_max[r.carrier]++;
        return 1'b1;
      end
      expect_stale_min[r.carrier]++;
      expect_stale_max[r.carrier]++;
      return 1'b0;
    end
    if (maybe_reached(grant_cutoff[gid], at + RESULT_LATENCY)) begin
      grant_ambiguous[gid] = 1'b1;
      expect_stale_max[r.carrier]++;
    end
    grant_outstanding[gid][i][r.cb] = 1'b0;
    if (r.crc_pass)
      grant_passed[gid][i][r.cb] = 1'b1;
    if (r.iterations > grant_max_iter[gid])
      grant_max_iter[gid] = r.iterations;
    if (grant_outstanding[gid][i] == '0) begin
      grant_closed_at[gid][i] = at;
      close_cbg(gid, i);
      if (grant_open[gid] == '0)
        complete_grant(gid);
    end
    return 1'b1;
  endfunction

  // budgets
  function automatic void budget_charge(input int carrier, input int charge);
    int slots [2];
    slots[0] = carrier;
    slots[1] = 8;
    foreach (slots[n]) begin
      if (!budget_known[slots[n]])
        continue;
      if (ports_free && charge > budget_free[slots[n]])
        fail($sformatf("job of carrier %0d charged %0d while %s budget had at most %0d free",
                       carrier, charge, slots[n] == 8 ? "the global" : "its", budget_free[slots[n]]));
      budget_free[slots[n]] -= charge;
    end
  endfunction

  function automatic void budget_release(input int carrier, input int units);
    int slots [2];
    slots[0] = carrier;
    slots[1] = 8;
    foreach (slots[n]) begin
      if (!budget_known[slots[n]])
        continue;
      budget_free[slots[n]] += units;
      if (budget_free[slots[n]] > 65535) begin
        budget_free[slots[n]] = 65535;
        expect_occ_error[slots[n]] = 1'b1;
      end
    end
  endfunction

  // A case can watch a transport block whose later grants it expects to
  // make no job. Such jobs are left to the case to report.
  bit watch_on [int];
  int watch_jobs [int];
  longint watch_first_at [int];
  logic [95:0] watch_first [int];

  function automatic void unexpected_job(input int port, input logic [95:0] word);
    job_t j;
    int t;
    j = word;
    t = tb_index(j.carrier, j.process, j.tb);
    if (!watch_on.exists(t)) begin
      fail($sformatf("job on port %0d matches no grant: %s", port, job_text(word)));
      return;
    end
    if (watch_jobs[t] == 0) begin
      watch_first_at[t] = cycle;
      watch_first[t] = word;
    end
    watch_jobs[t]++;
  endfunction

  // dispatch log for order checks
  bit log_on = 1'b0;
  longint log_cycle [$];
  logic [15:0] log_cutoff [$];
  int log_carrier [$];
  int log_charge [$];
  logic [95:0] log_word [$];

  // decoder ports
  function automatic void take_job(input int port, input logic [95:0] word);
    job_t j;
    int key;
    int gid;
    int buffer;
    int settle [$];
    bit taken_alt;
    result_t r;
    bit fail_crc;
    int t;
    j = word;
    key = job_key(word);
    t = tb_index(j.carrier, j.process, j.tb);
    jobs_seen++;
    tb_results_due[t]++;
    if (job_due.exists(key))
      job_due[key]++;
    else
      job_due[key] = 1;
    if (trace_on)
      $display("TRACE %0d JOB %0d %024h", cycle, port, word);
    if (log_on) begin
      log_cycle.push_back(cycle);
      log_cutoff.push_back(j.deadline);
      log_carrier.push_back(j.carrier);
      log_charge.push_back(j.charge);
      log_word.push_back(word);
    end
    if (!pool_state.exists(key) ||
        (watch_on.exists(t) && (pool_state[key] != J_PREDICTED || pool_word[key] !== word))) begin
      unexpected_job(port, word);
    end else if (pool_state[key] == J_DISPATCHED) begin
      fail($sformatf("%sjob on port %0d dispatched twice: %s", case_of(pool_grant[key]), port, job_text(word)));
    end else if (pool_state[key] == J_SETTLED) begin
      fail($sformatf("%sjob on port %0d dispatched after it was counted as dropped: %s", case_of(pool_grant[key]),
                     port, job_text(word)));
    end else if (pool_word[key] !== word) begin
      // reported once a grant, and counted for the case's own check
      if (grant_mismatch[pool_grant[key]] == 0)
        fail($sformatf("%sjob on port %0d: %s, expected %s", case_of(pool_grant[key]), port, job_text(word),
                       job_text(pool_word[key])));
      grant_mismatch[pool_grant[key]]++;
    end else begin
      gid = pool_grant[key];
      pool_state[key] = J_DISPATCHED;
      jobs_dispatched++;
      if (cbg_opening[cbg_index(j.carrier, j.process, j.tb, j.cbg)] != gid)
        fail($sformatf("bench: job taken after a later grant read its CBG: %s", job_text(word)));

      // the first job of a CBG with two possible generations settles it
      if (pool_alt.exists(key)) begin
        taken_alt = pool_is_alt[key];
        grant_alt_taken[gid] = taken_alt;
        if (taken_alt)
          desc_gen[cbg_index(j.carrier, j.process, j.tb, j.cbg)] = j.gen;
        settle.delete();
        foreach (pool_alt[k])
          if (pool_grant[k] == gid && pool_word[k][10:8] == j.cbg)
            settle.push_back(k);
        foreach (settle[n]) begin
          if (pool_is_alt[settle[n]] != taken_alt) begin
            pool_word.delete(settle[n]);
            pool_grant.delete(settle[n]);
            pool_state.delete(settle[n]);
            pool_maybe.delete(settle[n]);
          end
          pool_alt.delete(settle[n]);
          pool_is_alt.delete(settle[n]);
        end
      end
      grant_sent[gid]++;
      if (grant_first_job[gid] < 0)
        grant_first_job[gid] = cycle;
      if (ports_free && surely_reached(j.deadline, cycle - 4))
        fail($sformatf("job dispatched after its cut-off %04h (now at least %04h): %s",
                       j.deadline, now_lo(cycle - 4), job_text(word)));
    end

    budget_charge(j.carrier, j.charge);
    buffer = buffer_key(word);
    if (buffer_charge.exists(buffer))
      buffer_charge[buffer] += j.charge;
    else
      buffer_charge[buffer] = j.charge;

    // a script applies to one job, so that a later generation of the same key is not held
    if (script_drop.exists(key)) begin
      script_drop.delete(key);
      return;
    end
    fail_crc = script_fail.exists(key) ? script_fail[key] : chance(fail_percent);
    script_fail.delete(key);
    r = '0;
    r.carrier = j.carrier;
    r.process = j.process;
    r.tb = j.tb;
    r.cbg = j.cbg;
    r.cb = j.cb;
    r.gen = j.gen;
    r.crc_pass = !fail_crc;
    if (script_iter.exists(key))
      r.iterations = 5'(script_iter[key]);
    else
      r.iterations = 5'(rand_range(1, (j.max_iter == 0) ? 1 : int'(j.max_iter)));
    script_iter.delete(key);

    // a repeat goes out on the same port a few cycles after the result
    if (script_repeat.exists(key))
      r.reserved[23:16] = 8'(script_repeat[key]);
    else if (port_repeat[port] > 0)
      r.reserved[23:16] = 8'(port_repeat[port]);
    else if (chance(repeat_percent))
      r.reserved[23:16] = 8'(rand_range(1, 6));
    script_repeat.delete(key);
    if (script_hold.exists(key)) begin
      script_hold.delete(key);
      held_word.push_back(r);
      held_port.push_back(port);
      held_epoch.push_back(epoch);
    end else begin
      queue_result(port, cycle + decoder_latency[port], r, epoch);
    end
  endfunction

  // A queued result word keeps the delay of its repeat in bits 47:40, and
  // bit 39 marks a repeat. Both are cleared on the port. Results of a port
  // leave in the order of their due cycles.
  function automatic void queue_result(input int port, input longint due, input logic [47:0] word,
                                       input int from_epoch);
    int n;
    n = result_due[port].size();
    while (n > 0 && result_due[port][n - 1] > due)
      n--;
    result_due[port].insert(n, due);
    result_word[port].insert(n, word);
    result_epoch[port].insert(n, from_epoch);
  endfunction

  always @(posedge clk) begin
    if (checks_on && rst_n)
      for (int k = 0; k < 4; k++)
        if (job_valid[k] && job_ready[k])
          take_job(k, job_data[k]);
    for (int k = 0; k < 4; k++)
      job_ready[k] <= chance(ready_percent[k]);
  end

  function automatic void result_sent(input int port, input logic [47:0] word, input int from_epoch,
                                      input longint at);
    result_t r;
    int buffer;
    r = word;
    if (trace_on)
      $display("TRACE %0d RESULT %0d %012h", at, port, word);
    if (at >= discard_sure_from && at <= discard_sure_to) begin
      expect_discard_min++;
      expect_discard_max++;
      return;
    end
    if (at >= discard_maybe_from && at <= discard_maybe_to) begin
      expect_discard_max++;
      return;
    end
    if (from_epoch != epoch) begin
      fail("bench: a result from before the core reset left outside the drain time");
      return;
    end
    if (r.crc_pass) begin
      buffer = int'({r.carrier, r.process, r.tb, r.cbg, r.cb});
      if (buffer_charge.exists(buffer)) begin
        if (buffer_charge[buffer] > 0)
          occ_queue.push_back({13'd0, 16'(buffer_charge[buffer]), r.carrier});
        buffer_charge.delete(buffer);
      end
    end
    answer_result(r, model_result(word, at), at);
    free_slot(tb_index(r.carrier, r.process, r.tb));
  endfunction

  always @(posedge clk) begin
    logic [47:0] word;
    int from_epoch;
    for (int k = 0; k < 4; k++) begin
      if (!result_pause && result_due[k].size() > 0 && result_due[k][0] <= cycle) begin
        word = result_word[k][0];
        from_epoch = result_epoch[k][0];
        result_due[k].delete(0);
        result_word[k].delete(0);
        result_epoch[k].delete(0);
        if (word[47:40] != 8'd0)
          queue_result(k, cycle + longint'(word[47:40]), {8'd0, 1'b1, 15'd0, word[23:0]}, from_epoch);
        if (word[39])
          results_repeated++;
        else
          results_sent++;
        word[47:24] = '0;
        res_valid[k] <= 1'b1;
        res_data[k] <= word;
        result_sent(k, word, from_epoch, cycle + 1);
      end else begin
        res_valid[k] <= 1'b0;
        res_data[k] <= {16'(rand32()), rand32()};
      end
    end
  end

  function automatic int results_pending();
    int n;
    n = 0;
    for (int k = 0; k < 4; k++)
      n += result_due[k].size();
    return n;
  endfunction

  // results held back by a test go out on their port now
  function automatic void release_held(input int carrier, input int process, input int tb, input int gen);
    result_t r;
    int n;
    n = 0;
    while (n < held_word.size()) begin
      r = held_word[n];
      if ((carrier < 0 || r.carrier == carrier) && (process < 0 || r.process == process) &&
          (tb < 0 || r.tb == tb) && (gen < 0 || r.gen == gen)) begin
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
  endfunction

  // a result for no job, sent on a port now
  function automatic void inject_result(input int port, input logic [47:0] word);
    result_due[port].push_back(cycle);
    result_word[port].push_back(word);
    result_epoch[port].push_back(epoch);
  endfunction

  // occupancy releases
  always @(posedge clk) begin
    if (checks_on && rst_n && occ_valid && occ_ready) begin
      if (trace_on)
        $display("TRACE %0d OCC %08h", cycle, occ_data);
      budget_release(int'(occ_data[2:0]), int'(occ_data[18:3]));
      occ_queue.delete(0);
    end
    if (!rst_n)
      occ_valid <= 1'b0;
    else if (occ_valid && !occ_ready)
      occ_valid <= 1'b1;
    else if (occ_queue.size() > 0 && occ_enable) begin
      occ_valid <= 1'b1;
      occ_data <= occ_queue[0];
    end else begin
      occ_valid <= 1'b0;
    end
  end

  // grants
  always @(posedge clk) begin
    if (checks_on && rst_n && grant_valid && grant_ready && grant_queue_ids.size() > 0) begin
      take_grant(grant_queue_ids[0], cycle);
      grant_queue_words.delete(0);
      grant_queue_ids.delete(0);
    end
    if (!rst_n || grant_queue_words.size() == 0)
      grant_valid <= 1'b0;
    else if (grant_valid && !grant_ready)
      grant_valid <= 1'b1;
    else if (grant_queue_words.size() > 0 && !chance(grant_bubble_percent)) begin
      grant_valid <= 1'b1;
      grant_data <= grant_queue_words[0];
    end else begin
      grant_valid <= 1'b0;
    end
  end

  function automatic int queue_grant(input logic [79:0] word);
    int gid;
    gid = new_grant(word);
    grant_queue_words.push_back(word);
    grant_queue_ids.push_back(gid);
    return gid;
  endfunction

  // feedback

  // Slot words and late words take turns, so the words of one transport
  // block need not leave in the order in which their grants completed. A
  // word is matched to the grant whose NDI, CBG count and deadline it
  // carries, the earliest completed first.
  function automatic int feedback_grant(input int t, input logic [63:0] word, input longint at);
    int gid;
    int q;
    fb_t f;
    grant_t g;
    f = word;
    gid = -1;
    foreach (tb_queue[t][n]) begin
      q = tb_queue[t][n];
      g = grant_word[q];
      if (grant_state[q] != G_COMPLETE || g.ndi != f.ndi || g.deadline != f.deadline ||
          g.cbg_count_m1 != f.cbg_count_m1)
        continue;
      if (gid < 0 || grant_done_order[q] < grant_done_order[gid])
        gid = q;
    end
    if (gid >= 0)
      return gid;
    foreach (tb_queue[t][n]) begin
      q = tb_queue[t][n];
      g = grant_word[q];
      if (grant_state[q] == G_ACTIVE && g.ndi == f.ndi && g.deadline == f.deadline &&
          g.cbg_count_m1 == f.cbg_count_m1)
        return q;
    end
    foreach (tb_queue[t][n])
      if (grant_state[tb_queue[t][n]] == G_COMPLETE &&
          (!grant_late[tb_queue[t][n]] || maybe_reached(grant_cutoff[tb_queue[t][n]], at)) &&
          (gid < 0 || grant_done_order[tb_queue[t][n]] < grant_done_order[gid]))
        gid = tb_queue[t][n];
    if (gid >= 0)
      return gid;
    foreach (tb_queue[t][n])
      if (grant_state[tb_queue[t][n]] == G_ACTIVE)
        return tb_queue[t][n];
    foreach (tb_queue[t][n])
      if (grant_state[tb_queue[t][n]] == G_COMPLETE)
        return tb_queue[t][n];
    return -1;
  endfunction

  // earliest cycle at which a tick can be reached, from the tick mirror
  function automatic longint tick_cycle_min(input logic [15:0] tick);
    logic [15:0] ahead;
    ahead = tick - tick_ref;
    return tick_lo + longint'($signed(ahead)) * tick_period;
  endfunction

  // latest cycle at which a tick is reached, from the tick mirror
  function automatic longint tick_cycle_max(input logic [15:0] tick);
    logic [15:0] ahead;
    ahead = tick - tick_ref;
    return tick_hi + longint'($signed(ahead)) * tick_period;
  endfunction

  function automatic void feedback_taken(input logic [63:0] word, input longint at);
    fb_t f;
    int t;
    int gid;
    grant_t g;
    logic [63:0] identity;
    longint bound;
    f = word;
    feedback_checked++;
    if (trace_on)
      $display("TRACE %0d FB %016h", at, word);
    t = tb_index(f.carrier, f.process, f.tb);
    if (tb_queue[t].size() == 0) begin
      fail($sformatf("feedback for no open grant: %s", fb_text(word)));
      return;
    end
    gid = feedback_grant(t, word, at);
    if (gid < 0) begin
      fail($sformatf("%sfeedback before its grant could start: %s", case_of(tb_queue[t][0]), fb_text(word)));
      return;
    end
    g = grant_word[gid];
    if (grant_state[gid] == G_ACTIVE) begin
      for (int i = 0; i < 8; i++) begin
        if (!grant_open[gid][i])
          continue;
        if (maybe_reached(grant_cutoff[gid], at)) begin
          close_by_cutoff(gid, i);
        end else begin
          fail($sformatf("%sfeedback before CBG %0d could close (results missing, cut-off %04h not reached): %s",
                         case_of(gid), i, grant_cutoff[gid], fb_text(word)));
          close_cbg(gid, i);
        end
      end
      if (grant_state[gid] == G_ACTIVE)
        complete_grant(gid);
    end
    if (grant_late[gid])
      grant_feedback[gid] = build_word(gid);
    for (int n = 0; n < tb_queue[t].size(); n++)
      if (tb_queue[t][n] == gid) begin
        tb_queue[t].delete(n);
        break;
      end
    grant_state[gid] = G_DONE;
    grant_feedback_at[gid] = at;
    grant_feedback_seen[gid] = word;
    grants_open--;
    carrier_open[g.carrier]--;
    if (grant_ambiguous[gid]) begin
      identity = {15'h7fff, 5'd0, 16'hffff, 3'h7, 8'd0, 8'd0, 1'b1, 1'b1, 4'hf, 3'h7};
      if ((word & identity) !== (grant_feedback[gid] & identity))
        fail($sformatf("%sfeedback %s, expected %s", case_of(gid), fb_text(word), fb_text(grant_feedback[gid])));
    end else if (word !== grant_feedback[gid]) begin
      fail($sformatf("%sfeedback %s, expected %s", case_of(gid), fb_text(word), fb_text(grant_feedback[gid])));
    end
    if (grant_late[gid] && !maybe_reached(grant_cutoff[gid], at))
      fail($sformatf("%sfeedback of a late grant before its cut-off %04h (now at most %04h): %s",
                     case_of(gid), grant_cutoff[gid], now_hi(at), fb_text(word)));
    if (feedback_deadline_check && grant_check_deadline[gid] && surely_reached(g.deadline, at))
      fail($sformatf("%sfeedback left after its deadline %04h (now at least %04h): %s",
                     case_of(gid), g.deadline, now_lo(at), fb_text(word)));

    // within the feedback bound after the later of the cut-off and the handshake plus 3
    if (grant_check_bound[gid]) begin
      bound = tick_cycle_max(grant_cutoff[gid]);
      if (bound < grant_taken_at[gid] + 3)
        bound = grant_taken_at[gid] + 3;
      bound += FEEDBACK_BOUND;
      if (at > bound)
        fail($sformatf("%sfeedback %0d cycles past the feedback bound (handshake at %0d, cut-off %04h): %s",
                       case_of(gid), at - bound, grant_taken_at[gid], grant_cutoff[gid], fb_text(word)));
    end
    if (grant_from_source[gid])
      source_feedback(gid, word);
  endfunction

  always @(posedge clk) begin
    if (checks_on && rst_n && fb_valid && fb_ready)
      feedback_taken(fb_data, cycle);
    fb_ready <= chance(fb_ready_percent);
  end

  // ports while the core is in reset, and until the bank clear and drain time are over
  int reset_low_edges = 0;
  longint reset_asserted_at = 0;
  int reset_quiet_edges = 8;
  int reset_quiet_delay = 0;
  bit reset_ports_reported = 1'b0;
  always @(posedge clk) begin
    bit active;
    if (!rst_n && reset_low_edges == 0)
      reset_asserted_at = cycle;
    if (!rst_n)
      reset_low_edges <= reset_low_edges + 1;
    else
      reset_low_edges <= 0;
    active = (grant_ready !== 1'b0 || occ_ready !== 1'b0 || job_valid !== 4'd0 || fb_valid !== 1'b0 ||
              llr_out_valid !== 1'b0);
    if (!rst_n && reset_low_edges >= reset_quiet_edges && active) begin
      if (!reset_ports_reported)
        fail($sformatf("port active %0d edges into a core reset: grant_ready %b occ_ready %b job_valid %b fb_valid %b llr_out_valid %b",
                       reset_low_edges, grant_ready, occ_ready, job_valid, fb_valid, llr_out_valid));
      reset_ports_reported = 1'b1;
      reset_quiet_delay = reset_low_edges + 1;
    end
    if (rst_n && reset_low_edges > 0) begin
      if (reset_ports_reported)
        $display("ports went quiet %0d edges into the core reset", reset_quiet_delay);
      reset_ports_reported = 1'b0;
    end
    // a reset released before it has reached the ports leaves them free until it does
    if (rst_n && checks_on && cycle < ready_not_before && cycle > reset_asserted_at + reset_quiet_edges) begin
      if (grant_ready !== 1'b0 || occ_ready !== 1'b0)
        fail($sformatf("grant_ready %b occ_ready %b only %0d cycles after the core reset, before bank clear and drain time",
                       grant_ready, occ_ready, cycle - reset_release));
      if (job_valid !== 4'd0 || fb_valid !== 1'b0)
        fail("job or feedback valid during bank clear and drain time");
    end
  end

  // LLR pass-through, checked against what was driven four bench edges earlier
  bit llr_enable = 1'b1;
  longint llr_armed = 0;
  bit llr_history_valid [8];
  logic [271:0] llr_history_data [8];
  logic [271:0] llr_last = '0;
  bit llr_have_last = 1'b0;
  int llr_percent = 50;
  bit llr_pulse = 1'b0;
  longint llr_pulse_edge = -1;
  longint llr_seen_edge = -1;

  always @(posedge clk) begin
    int slot;
    logic [271:0] data;
    bit valid;
    slot = int'((cycle - 4) % 8);
    if (rst_n && checks_on && cycle >= llr_armed) begin
      if (llr_out_valid !== llr_history_valid[slot]) begin
        fail($sformatf("llr_out_valid %b, llr_in_valid was %b three edges earlier", llr_out_valid, llr_history_valid[slot]));
      end else if (llr_history_valid[slot]) begin
        if (llr_out !== llr_history_data[slot])
          fail("llr_out differs from llr_in three edges earlier");
        llr_last = llr_history_data[slot];
        llr_have_last = 1'b1;
      end else if (llr_have_last && llr_out !== llr_last) begin
        fail("llr_out changed without llr_out_valid");
      end
    end
    for (int w = 0; w < 9; w++)
      data[w * 32 +: 32] = rand32();
    data[271:256] = 16'(rand32());
    if (llr_pulse_edge >= 0 && llr_seen_edge < 0 && llr_out_valid === 1'b1)
      llr_seen_edge = cycle;
    valid = rst_n && llr_enable && (cycle >= llr_armed - 4) && chance(llr_percent);
    if (llr_pulse && rst_n) begin
      valid = 1'b1;
      llr_pulse = 1'b0;
      llr_pulse_edge = cycle;
    end
    llr_in_valid <= valid;
    llr_in <= data;
    llr_history_valid[int'(cycle % 8)] = valid;
    llr_history_data[int'(cycle % 8)] = data;
  end

  // register port
  longint reg_start = 0;
  longint reg_end = 0;
  bit reg_aborted = 1'b0;
  int reg_accesses = 0;
  longint reg_access_cycles = 0;
  int reg_timeout = 3000;

  // an acknowledge is only seen while a request is up or falling
  bit reg_in_access = 1'b0;
  always @(posedge reg_clk)
    if (reg_rst_n && checks_on && reg_ack === 1'b1 && !reg_in_access)
      fail("reg_ack high with no access in progress");

  // when reg_ack last rose, and how often it rose while rst_n was low
  realtime reg_ack_rise = -1.0;
  int reg_ack_in_reset = 0;
  always @(posedge reg_ack) begin
    reg_ack_rise = $realtime;
    if (!rst_n)
      reg_ack_in_reset++;
  end

  // the first stretch of grant_ready low after a case arms the watch
  bit ready_watch = 1'b0;
  longint ready_low_from = -1;
  longint ready_low_to = -1;
  always @(posedge clk)
    if (ready_watch) begin
      if (ready_low_from < 0 && grant_ready === 1'b0)
        ready_low_from = cycle;
      else if (ready_low_from >= 0 && ready_low_to < 0 && grant_ready === 1'b1)
        ready_low_to = cycle;
    end

  function automatic void note_write(input logic [15:0] addr, input logic [31:0] data);
    int block;
    block = int'(addr[11:8]);
    if (block == 0) begin
      case ({addr[7:2], 2'b00})
        REG_TICK_DIV: begin
          tick_period = int'(data[15:0]) + 1;
          tick_known = 1'b0;
        end
        REG_OCC_ERROR: expect_occ_error = expect_occ_error & ~data[8:0];
        REG_BIST_CTRL: expect_bist_refused = 1'b0;
        default: ;
      endcase
    end else if (block >= 1 && block <= 8) begin
      case ({addr[7:2], 2'b00})
        PREG_SB_BASE: cfg_sb_base[block - 1] = data[23:0];
        PREG_CB_SHIFT: cfg_cb_shift[block - 1] = data[3:0];
        PREG_CUTOFF_LEAD: cfg_cutoff_lead[block - 1] = data[15:0];
        PREG_STALE_RESULTS: begin
          expect_stale_min[block - 1] = 0;
          expect_stale_max[block - 1] = 0;
        end
        PREG_TIMEOUTS: expect_timeouts[block - 1] = 0;
        PREG_GRANTS: expect_grants[block - 1] = 0;
        default: ;
      endcase
    end
  endfunction

  // track a budget write from its request, because jobs held by an empty budget
  // are charged against the written value. a release must not be pending then.
  function automatic int budget_slot(input logic [15:0] addr);
    if (addr[15:8] != 8'd0)
      return -1;
    if ({addr[7:2], 2'b00} == REG_GLOBAL_FREE)
      return 8;
    if ({addr[7:2], 2'b00} >= REG_CARRIER_FREE && {addr[7:2], 2'b00} < REG_CARRIER_FREE + 8'h20)
      return int'(addr[4:2]);
    return -1;
  endfunction

  // resets
  function automatic void note_core_release();
    reset_release = cycle;
    ready_not_before = cycle + 256 + 1024;
    discard_maybe_from = cycle;
    discard_maybe_to = cycle + 4;
    discard_sure_from = cycle + 5;
    discard_sure_to = cycle + 256 + 1024 - 1;
    llr_armed = cycle + 16;
    llr_have_last = 1'b0;
    checks_on = 1'b1;
  endfunction

  // traffic
  function automatic void set_ports(input int percent, input int latency);
    for (int k = 0; k < 4; k++) begin
      ready_percent[k] = percent;
      decoder_latency[k] = latency;
    end
    ports_free = (percent >= 100);
  endfunction

  function automatic bit traffic_done();
    return grant_queue_words.size() == 0 && grants_open == 0 && results_pending() == 0 &&
           occ_queue.size() == 0 && !occ_valid && !grant_valid;
  endfunction

  // workload generator
  bit source_on = 1'b0;
  int source_first = 0;
  int source_last = 7;
  int source_limit = 8;
  int source_cb_max = 4;
  int source_cbg_max = 8;
  int source_cbgs = 0;
  int source_deadline_low = 20;
  int source_deadline_high = 40;
  int source_flush_percent = 10;
  int source_depth = 2;
  int source_inflight [8];
  int source_turn = 0;
  bit source_used [256];
  bit source_busy [256];
  bit source_ndi [256];
  logic [7:0] source_nack [256];
  logic [2:0] source_cbg_count_m1 [256];
  logic [4:0] source_cb_count_m1 [256];
  logic [9:0] source_footprint [256];
  logic [1:0] source_rv [256];
  longint source_free_at [256];
  int source_retx_gap = 100;

  function automatic void source_feedback(input int gid, input logic [63:0] word);
    fb_t f;
    int t;
    logic [7:0] mask;
    f = word;
    t = tb_index(f.carrier, f.process, f.tb);
    mask = 8'((9'd1 << (source_cbg_count_m1[t] + 1)) - 9'd1);
    source_busy[t] = 1'b0;
    source_free_at[t] = cycle + source_retx_gap;
    source_nack[t] = ~f.ack & mask;
    source_inflight[f.carrier]--;
  endfunction

  function automatic void source_grant();
    int c;
    int t;
    int gid;
    int span;
    logic [7:0] cbgti;
    logic [7:0] mask;
    bit cbgfi;
    logic [15:0] deadline;
    span = source_last - source_first + 1;
    c = -1;
    for (int n = 0; n < span; n++) begin
      c = source_first + (source_turn % span);
      source_turn++;
      if (source_inflight[c] < source_limit)
        break;
      c = -1;
    end
    if (c < 0)
      return;
    t = -1;
    for (int n = 0; n < 6; n++) begin
      t = tb_index(3'(c), 4'(rand32()), 1'(rand32()));
      if (!source_busy[t] && (!source_used[t] || cycle >= source_free_at[t]))
        break;
      t = -1;
    end
    if (t < 0)
      return;
    if (!source_used[t]) begin
      source_used[t] = 1'b1;
      source_cbg_count_m1[t] = (source_cbgs > 0) ? 3'(source_cbgs - 1) : 3'(rand_range(0, source_cbg_max - 1));
      source_cb_count_m1[t] = 5'(rand_range(0, source_cb_max - 1));
      source_footprint[t] = 10'(rand_range(8, 64));
      source_ndi[t] = 1'(rand32());
      source_nack[t] = '0;
      source_rv[t] = '0;
    end
    mask = 8'((9'd1 << (source_cbg_count_m1[t] + 1)) - 9'd1);
    cbgfi = 1'b0;
    if (source_nack[t] == '0) begin
      source_ndi[t] = ~source_ndi[t];
      source_rv[t] = '0;
      cbgti = 8'hff;
    end else begin
      source_rv[t] = source_rv[t] + 2'd1;
      cbgti = source_nack[t] | (8'(rand32()) & 8'(rand32()));
      cbgfi = chance(source_flush_percent);
      if (chance(20) && source_footprint[t] < 10'd1000)
        source_footprint[t] = source_footprint[t] + 10'(rand_range(1, 4));
    end
    deadline = now_hi(cycle) + 16'(rand_range(source_deadline_low, source_deadline_high));
    gid = queue_grant(make_grant(3'(c), 4'(t >> 1), 1'(t), source_ndi[t], source_rv[t], cbgti, cbgfi, source_cbg_count_m1[t],
                                 source_cb_count_m1[t], deadline, source_footprint[t], 1'(rand32()), 9'(rand32()),
                                 5'(rand_range(1, 31)), 10'(rand32())));
    grant_from_source[gid] = 1'b1;
    grant_check_deadline[gid] = 1'b1;
    source_busy[t] = 1'b1;
    source_inflight[c]++;
  endfunction

  always @(posedge clk)
    if (source_on && rst_n && tick_known && grant_queue_words.size() < source_depth)
      source_grant();

  function automatic void source_reset();
    for (int t = 0; t < 256; t++) begin
      source_used[t] = 1'b0;
      source_busy[t] = 1'b0;
      source_free_at[t] = 0;
    end
    for (int c = 0; c < 8; c++)
      source_inflight[c] = 0;
  endfunction

  // a grant from a test
  function automatic int send_grant_at(input int carrier, input int process, input int tb, input int ndi,
                                       input int rv, input logic [7:0] cbgti, input int cbgfi,
                                       input int cbg_count, input int cb_count, input logic [15:0] deadline,
                                       input int footprint);
    int gid;
    gid = queue_grant(make_grant(3'(carrier), 4'(process), 1'(tb), 1'(ndi), 2'(rv), cbgti, 1'(cbgfi),
                                 3'(cbg_count - 1), 5'(cb_count - 1), deadline, 10'(footprint),
                                 1'(rand32()), 9'(rand32()), 5'(rand_range(1, 31)), 10'(rand32())));
    return gid;
  endfunction

  // the NDI that makes the next grant of a transport block new data
  function automatic int new_data_ndi(input int carrier, input int process, input int tb);
    int t;
    t = tb_index(3'(carrier), 4'(process), 1'(tb));
    return tb_seen[t] ? int'(!tb_ndi[t]) : 1;
  endfunction

  // generation of the next jobs of a CBG
  function automatic int next_gen(input int carrier, input int process, input int tb, input int cbg);
    logic [1:0] gen;
    gen = desc_gen[cbg_index(3'(carrier), 4'(process), 1'(tb), 3'(cbg))] + 2'd1;
    return int'(gen);
  endfunction

  // deadline in ticks from now
  function automatic int send_grant(input int carrier, input int process, input int tb, input int ndi,
                                    input int rv, input logic [7:0] cbgti, input int cbgfi,
                                    input int cbg_count, input int cb_count, input int ticks_ahead,
                                    input int footprint);
    return send_grant_at(carrier, process, tb, ndi, rv, cbgti, cbgfi, cbg_count, cb_count,
                         now_hi(cycle) + 16'(ticks_ahead), footprint);
  endfunction

  function automatic int dispatched_of(input int gid);
    int n;
    n = 0;
    foreach (pool_grant[key])
      if (pool_grant[key] == gid && pool_state[key] == J_DISPATCHED)
        n++;
    return n;
  endfunction

  // timed steps are class methods, because Verilator copies a module task into
  // every caller and the bench became one coroutine of 12 MB
  class bench_steps;

    static task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                                     output logic [31:0] rdata);
      int n;
      reg_aborted = 1'b0;
      rdata = '0;
      @(posedge reg_clk);
      n = 0;
      while ((reg_ack !== 1'b0 || !reg_rst_n) && n < reg_timeout) begin
        @(posedge reg_clk);
        n++;
      end
      reg_write <= write;
      reg_addr <= addr;
      reg_wdata <= write ? wdata : rand32();
      reg_req <= 1'b1;
      reg_in_access = 1'b1;
      reg_start = cycle;
      n = 0;
      do begin
        @(posedge reg_clk);
        n++;
      end while (reg_ack !== 1'b1 && reg_rst_n && n < reg_timeout);
      if (!reg_rst_n) begin
        reg_aborted = 1'b1;
        reg_req <= 1'b0;
        reg_in_access = 1'b0;
        return;
      end
      if (reg_ack !== 1'b1) begin
        fail($sformatf("register access to %04h not acknowledged", addr));
        reg_req <= 1'b0;
        reg_in_access = 1'b0;
        return;
      end
      rdata = reg_rdata;
      reg_end = cycle;
      reg_accesses++;
      reg_access_cycles += reg_end - reg_start;
      if (write && reg_rdata !== 32'd0)
        fail($sformatf("reg_rdata %08h on a write to %04h, expected 0", reg_rdata, addr));
      if (write && trace_on)
        $display("TRACE %0d REGW %04h %08h", cycle, addr, wdata);
      reg_req <= 1'b0;
      n = 0;
      do begin
        @(posedge reg_clk);
        n++;
      end while (reg_ack !== 1'b0 && reg_rst_n && n < 100);
      if (reg_ack !== 1'b0 && reg_rst_n)
        fail($sformatf("reg_ack stays high after the request to %04h fell", addr));
      reg_in_access = 1'b0;
    endtask

    static task automatic reg_rd(input logic [15:0] addr, output logic [31:0] data);
      reg_access(1'b0, addr, '0, data);
    endtask

    static task automatic reg_wr(input logic [15:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      int slot;
      slot = budget_slot(addr);
      if (slot >= 0) begin
        budget_free[slot] = int'(data[15:0]);
        budget_known[slot] = 1'b1;
      end
      reg_access(1'b1, addr, data, unused);
      if (!reg_aborted)
        note_write(addr, data);
    endtask

    static task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                                     input string name);
      logic [31:0] data;
      reg_rd(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("register %s (%04h) read %08h, expected %08h (mask %08h)", name, addr, data, expected, mask));
    endtask

    static task automatic reg_expect_range(input logic [15:0] addr, input int low, input int high, input string name,
                                           output int value);
      logic [31:0] data;
      reg_rd(addr, data);
      value = int'(data);
      if (int'(data) < low || int'(data) > high)
        fail($sformatf("register %s (%04h) read %0d, expected %0d to %0d", name, addr, data, low, high));
    endtask

    // tick calibration: poll NOW until it steps
    static task automatic calibrate_now();
      int step;
      logic [31:0] value;
      logic [31:0] previous;
      longint previous_start;
      longint start;
      longint limit;
      reg_rd(top_addr(REG_NOW), previous);
      previous_start = reg_start;
      limit = cycle + 2 * tick_period + 400;
      tick_known = 1'b0;
      while (!tick_known && cycle < limit) begin
        reg_rd(top_addr(REG_NOW), value);
        start = reg_start;
        if (value[31:16] != 16'd0)
          fail($sformatf("NOW read %08h, upper bits set", value));
        step = int'(value[15:0] - previous[15:0]);
        if (step > 0 && longint'(step - 1) * tick_period <= reg_end - previous_start) begin
          tick_ref = value[15:0];
          tick_lo = previous_start + longint'(step - 1) * tick_period;
          tick_hi = reg_end;
          tick_known = 1'b1;
        end else if (step != 0) begin
          fail($sformatf("NOW stepped from %04h to %04h between two reads %0d cycles apart, TICK_DIV + 1 = %0d",
                         previous[15:0], value[15:0], reg_end - previous_start, tick_period));
        end
        previous = value;
        previous_start = start;
      end
      if (!tick_known)
        fail($sformatf("NOW did not advance within %0d cycles (TICK_DIV + 1 = %0d)", 2 * tick_period + 400, tick_period));
    endtask

    static task automatic check_now();
      logic [31:0] value;
      if (!tick_known)
        return;
      reg_rd(top_addr(REG_NOW), value);
      if (tick_before(value[15:0], now_lo(reg_start)) || tick_before(now_hi(reg_end), value[15:0]))
        fail($sformatf("NOW read %04h, expected %04h to %04h", value[15:0], now_lo(reg_start), now_hi(reg_end)));
    endtask

    static task automatic wait_cycles(input int n);
      repeat (n) @(posedge clk);
    endtask

    static task automatic core_reset_assert();
      @(posedge clk);
      #(clk_half / 2.0);
      rst_n = 1'b0;
      if (trace_on)
        $display("TRACE %0d RESET core", cycle);
      clear_model_for_core_reset();
    endtask

    static task automatic core_reset_release();
      @(posedge clk);
      #(clk_half / 2.0);
      rst_n = 1'b1;
      note_core_release();
    endtask

    static task automatic reg_reset_pulse(input int reg_cycles);
      @(posedge reg_clk);
      #(1.0);
      reg_rst_n = 1'b0;
      reg_req <= 1'b0;
      if (trace_on)
        $display("TRACE %0d RESET reg", cycle);
      for (int n = 0; n < reg_cycles; n++) begin
        @(posedge reg_clk);
        if (n >= 2 && (reg_ack !== 1'b0 || reg_rdata !== 32'd0))
          fail($sformatf("reg_ack %b reg_rdata %08h during reg_rst_n", reg_ack, reg_rdata));
      end
      #(1.0);
      reg_rst_n = 1'b1;
    endtask

    static task automatic wait_ready(input int limit);
      logic [31:0] status;
      longint stop;
      stop = cycle + limit;
      status = '0;
      while (!status[ST_READY] && cycle < stop) begin
        reg_rd(top_addr(REG_STATUS), status);
        if (status[ST_BIST_REFUSED] !== expect_bist_refused || status[ST_BIST_DONE] !== expect_bist_done ||
            status[ST_OCC_ERROR] !== (expect_occ_error != '0) || status[31:6] !== '0)
          fail($sformatf("STATUS read %08h while waiting for ready", status));
      end
      if (!status[ST_READY])
        fail("STATUS ready bit not set after the bank clear and drain time");
      while (grant_ready !== 1'b1 && cycle < stop)
        @(posedge clk);
      if (grant_ready !== 1'b1)
        fail("grant_ready not high once STATUS shows ready");
    endtask

    // first reset from time zero, with outputs judged only once it has acted
    static task automatic power_up();
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      reset_quiet_edges = 24;
      if (trace_on)
        $display("TRACE %0d RESET core", cycle);
      clear_model_for_core_reset();
      repeat (8) @(posedge reg_clk);
      #(1.0);
      reg_rst_n = 1'b1;
      core_reset_release();
      reset_quiet_edges = 8;
    endtask

    // configuration of every partition and the budgets
    static task automatic configure(input int tick_div, input int lead, input int carrier_free, input int global_free);
      for (int p = 0; p < 8; p++) begin
        reg_wr(part_addr(p, PREG_SB_BASE), {8'd0, 24'(rand32())});
        reg_wr(part_addr(p, PREG_CB_SHIFT), 32'(rand_range(2, 9)));
        reg_wr(part_addr(p, PREG_CUTOFF_LEAD), 32'(lead));
      end
      for (int c = 0; c < 8; c++)
        reg_wr(top_addr(REG_CARRIER_FREE + 8'(4 * c)), 32'(carrier_free));
      reg_wr(top_addr(REG_GLOBAL_FREE), 32'(global_free));
      if (tick_div != 799)
        reg_wr(top_addr(REG_TICK_DIV), 32'(tick_div));
    endtask

    static task automatic bring_up(input int tick_div, input int lead, input int carrier_free, input int global_free);
      power_up();
      configure(tick_div, lead, carrier_free, global_free);
      wait_ready(4000);
      calibrate_now();
    endtask

    static task automatic wait_quiet(input int limit);
      longint stop;
      stop = cycle + limit;
      while (!traffic_done() && cycle < stop)
        @(posedge clk);
      if (!traffic_done()) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d grants queued, %0d grants open, %0d results pending, %0d releases",
                       limit, grant_queue_words.size(), grants_open, results_pending(), occ_queue.size()));
        foreach (tb_queue[t])
          if (tb_queue[t].size() > 0)
            $display("  open: %s state %0d work %02h open %02h",
                     grant_text(grant_word[tb_queue[t][0]]), grant_state[tb_queue[t][0]],
                     grant_work[tb_queue[t][0]], grant_open[tb_queue[t][0]]);
      end
      wait_cycles(40);
    endtask

    // register audit at quiescence
    static task automatic audit();
      logic [31:0] data;
      logic [31:0] expected;
      int value;
      int expired_sum;
      int undispatched;
      int unmade;
      int made;
      job_t j;

      expected = '0;
      expected[ST_READY] = 1'b1;
      expected[ST_BIST_REFUSED] = expect_bist_refused;
      expected[ST_BIST_DONE] = expect_bist_done;
      expected[ST_IDLE] = 1'b1;
      expected[ST_OCC_ERROR] = (expect_occ_error != '0);
      reg_expect(top_addr(REG_STATUS), expected, 32'h0000_003f, "STATUS");
      reg_expect(top_addr(REG_OCC_ERROR), {23'd0, expect_occ_error}, 32'hffff_ffff, "OCC_ERROR");

      // jobs whose decision may have been dropped may never have been made
      undispatched = settled_made;
      unmade = unmade_extra;
      unmade_extra = 0;
      foreach (pool_state[key]) begin
        if (pool_state[key] != J_PREDICTED)
          continue;
        if (pool_maybe[key])
          unmade++;
        else
          undispatched++;
        j = pool_word[key];
        if (!grant_timeout[pool_grant[key]][j.cbg])
          fail($sformatf("job never dispatched, and its CBG did not time out: %s", job_text(j)));
      end

      expired_sum = 0;
      for (int p = 0; p < 8; p++) begin
        reg_expect(part_addr(p, PREG_STATUS), 32'h0000_0003, 32'hffff_ffff, $sformatf("partition %0d STATUS", p));
        reg_expect(part_addr(p, PREG_GRANTS), 32'(expect_grants[p]), 32'hffff_ffff, $sformatf("partition %0d GRANTS", p));
        reg_expect_range(part_addr(p, PREG_TIMEOUTS), expect_timeouts[p], expect_timeouts[p] + expect_timeouts_maybe[p],
                         $sformatf("partition %0d TIMEOUTS", p), value);
        reg_expect_range(part_addr(p, PREG_STALE_RESULTS), expect_stale_min[p], expect_stale_max[p],
                         $sformatf("partition %0d STALE_RESULTS", p), value);
        reg_expect_range(part_addr(p, PREG_EXPIRED), 0, undispatched + unmade, $sformatf("partition %0d EXPIRED", p), value);
        expired_sum += value;
      end
      reg_expect_range(top_addr(REG_EXPIRED_DROPS), 0, undispatched + unmade, "EXPIRED_DROPS", value);
      expired_sum += value;
      if (unmade == 0 && expired_sum != undispatched)
        fail($sformatf("EXPIRED of the partitions and EXPIRED_DROPS add up to %0d, but %0d jobs were not dispatched",
                       expired_sum, undispatched));
      if (unmade > 0 && (expired_sum < undispatched || expired_sum > undispatched + unmade))
        fail($sformatf("EXPIRED of the partitions and EXPIRED_DROPS add up to %0d, but %0d to %0d jobs were made and not dispatched",
                       expired_sum, undispatched, undispatched + unmade));

      // the counters tell how many of those jobs were made, so later audits are exact
      made = expired_sum - undispatched;
      if (made < 0)
        made = 0;
      if (made > unmade)
        made = unmade;
      settled_made += made;
      foreach (pool_state[key])
        if (pool_state[key] == J_PREDICTED && pool_maybe[key])
          pool_state[key] = J_SETTLED;

      // jobs that were surely made and dropped are settled too, so that their
      // keys can come back with a later generation
      foreach (pool_state[key])
        if (pool_state[key] == J_PREDICTED) begin
          pool_state[key] = J_SETTLED;
          settled_made++;
        end
      reg_expect_range(top_addr(REG_DISCARDED_RESULTS), expect_discard_min, expect_discard_max, "DISCARDED_RESULTS", value);

      for (int c = 0; c < 8; c++) begin
        reg_rd(top_addr(REG_CARRIER_FREE + 8'(4 * c)), data);
        if (budget_known[c] && data !== 32'(budget_free[c]))
          fail($sformatf("CARRIER_FREE %0d read %0d, expected %0d", c, data, budget_free[c]));
        budget_free[c] = int'(data);
        budget_known[c] = 1'b1;
      end
      reg_rd(top_addr(REG_GLOBAL_FREE), data);
      if (budget_known[8] && data !== 32'(budget_free[8]))
        fail($sformatf("GLOBAL_FREE read %0d, expected %0d", data, budget_free[8]));
      budget_free[8] = int'(data);
      budget_known[8] = 1'b1;
      check_now();
    endtask

    static task automatic wait_grant_done(input int gid, input int limit);
      longint stop;
      stop = cycle + limit;
      while (grant_state[gid] != G_DONE && cycle < stop)
        @(posedge clk);
      if (grant_state[gid] != G_DONE)
        fail($sformatf("%sno feedback for grant %s within %0d cycles", case_of(gid), grant_text(grant_word[gid]), limit));
    endtask

    static task automatic wait_jobs_seen(input int gid, input int count, input int limit);
      longint stop;
      int seen;
      stop = cycle + limit;
      seen = 0;
      while (seen < count && cycle < stop) begin
        @(posedge clk);
        seen = 0;
        foreach (pool_grant[key])
          if (pool_grant[key] == gid && pool_state[key] == J_DISPATCHED)
            seen++;
      end
      if (seen < count)
        fail($sformatf("only %0d of %0d jobs of a grant dispatched within %0d cycles", seen, count, limit));
    endtask

    static task automatic finish_run();
      $display("%0d grants, %0d jobs, %0d results and %0d repeats, %0d feedback words, %0d register accesses, %0d cycles",
               grant_count, jobs_seen, results_sent, results_repeated, feedback_checked, reg_accesses, cycle);
      foreach (case_names[n])
        if (case_errors[case_names[n]] == 0)
          $display("CASE %s:%s PASS", test_name, case_names[n]);
        else
          $display("CASE %s:%s FAIL, %0d errors", test_name, case_names[n], case_errors[case_names[n]]);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    endtask

    `include "harq_tb_runs.svh"

  endclass

  initial begin
    int seed;
    for (int k = 0; k < 4; k++) begin
      decoder_latency[k] = 40;
      ready_percent[k] = 100;
      port_repeat[k] = 0;
    end
    source_reset();
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      random_state = xorshift32(32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9));
    if ($test$plusargs("trace"))
      trace_on = 1'b1;
    void'($value$plusargs("max_errors=%d", max_errors));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    bench_steps::run_test(test_name);
    bench_steps::finish_run();
  end

endmodule
