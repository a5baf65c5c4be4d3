module desc_rmw
  import harq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       run,
  input  logic                       mem_clear,

  // grant queue head, which is the queue's first entry or else the input
  // register; the job and feedback fields of the grant are kept in grant_tab
  input  logic                       head_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  part_grant_t                head,
  input  logic                       queue_valid,
  input  part_grant_t                queue_grant,
  input  part_grant_t                in_grant,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                       head_late,
  input  logic                       late_take,
  input  logic [3:0]                 late_valid,
  input  logic [3:0][4:0]            late_pt,
  input  logic                       late_stage_valid,
  input  logic [4:0]                 late_stage_pt,
  output logic                       start,
  output logic [3:0]                 start_slot,
  output logic                       slot_free,
  output logic [7:0]                 start_work,
  output logic                       start_new_data,

  // slot and table state
  input  logic [NUM_SLOTS-1:0]       slot_used,
  input  logic [NUM_SLOTS-1:0][4:0]  slot_pt,
  input  logic [NUM_SLOTS-1:0]       slot_reached,
  input  logic                       room_one,
  input  logic                       room_two,
  input  logic [255:0]               all_passed,
  input  logic [255:0]               held_map,
  input  logic [255:0]               held_prior,
  input  logic [31:0]                seen,
  input  logic [31:0]                last_ndi,

  // configuration
  input  logic [23:0]                sb_base,
  input  logic [3:0]                 cb_shift,

  // descriptor bank
  output logic                       desc_ce,
  output logic                       desc_we,
  output logic [7:0]                 desc_addr,
  output logic [63:0]                desc_wdata,
  input  logic [63:0]                desc_rdata,

  // result bank read, shared with the close writes
  output logic                       rd_issue,
  output logic [7:0]                 rd_addr,
  input  logic [31:0]                result_rdata,

  // decision to expansion
  output logic                       dec_valid,
  input  logic                       dec_ready,
  output logic [3:0]                 dec_slot,
  output logic [2:0]                 dec_cbg,
  output logic [1:0]                 dec_gen,
  output logic                       dec_combine,
  output logic [31:0]                dec_work,
  output logic [31:0]                dec_held,
  output logic [9:0]                 dec_charge_full,
  output logic [9:0]                 dec_charge_incr,
  output logic                       dec_cut,
  output logic [23:0]                dec_sb_base,
  output logic [3:0]                 dec_cb_shift,

  // opening in the open-CBG table
  output logic                       open_valid,
  output logic [3:0]                 open_slot,
  output logic [2:0]                 open_cbg,
  output logic [1:0]                 open_gen,
  output logic [31:0]                open_work,
  output logic [31:0]                open_keep,

  // slots whose tokens are still being made
  input  logic                       expand_busy,
  input  logic                       tok_valid,
  input  logic [3:0]                 tok_slot,
  output logic [NUM_SLOTS-1:0]       slot_hold,

  // CBGs left unread by a walk cut at its cut-off
  output logic                       skip_valid,
  input  logic                       skip_ready,
  output logic [3:0]                 skip_slot,
  output logic [7:0]                 skip_work,
  output logic [3:0]                 skip_count,
  output logic                       walk_forget,
  output logic [4:0]                 walk_forget_pt,

  output logic                       busy
);

  // grant being walked
  logic [3:0] walk_slot;
  logic [4:0] walk_pt;
  logic       walk_ndi;
  logic [1:0] walk_rv;
  logic [7:0] walk_may_combine;
  logic       walk_new_data;
  logic [4:0] walk_cb_count_m1;
  logic [9:0] walk_footprint;
  logic [7:0] walk_remaining;
  logic [7:0] walk_held;
  logic       walk_active;
  logic [2:0] walk_first;

  // pipeline state
  logic       read_last;
  logic [2:0] read_cbg;
  logic       dec_full;
  logic       dec_any;
  logic       dec_fire;
  logic       wr_pending;
  logic [7:0] wr_addr;
  desc_t      wr_desc;
  logic       wr_ndi;
  logic [1:0] wr_rv;
  logic [3:0] wr_tx_count;
  logic [4:0] wr_cb_count_m1;
  logic [9:0] wr_footprint;
  logic [9:0] wr_prior;
  logic [3:0] expand_slot;

  // slot allocation
  logic       slot_free_any;
  logic [3:0] slot_free_first;

  always_comb begin
    slot_free_any = 1'b0;
    slot_free_first = 4'd0;
    for (int s = NUM_SLOTS - 1; s >= 0; s--) begin
      if (!slot_used[s]) begin
        slot_free_any = 1'b1;
        slot_free_first = 4'(s);
      end
    end
  end

  // Both candidates for the head are checked at once and the result is
  // chosen last, to keep the queue's select off the path to the bank address.
  part_grant_t [1:0]      candidate;
  logic [1:0][4:0]        candidate_pt;
  logic [1:0]             candidate_busy;
  logic [1:0]             candidate_same_data;
  logic [1:0][7:0]        candidate_work;
  logic [1:0][7:0]        candidate_held;
  logic [1:0][2:0]        candidate_first;
  logic [1:0][7:0]        candidate_sent;
  logic [1:0][7:0]        candidate_passed;
  logic [1:0]             candidate_late;
  logic [1:0][7:0]        candidate_may_combine;
  logic [1:0]             candidate_first_may_combine;

  // A CBG whose descriptor was not flushed since its transport block's new
  // data started can hold older data with the same NDI, so it is flushed.
  logic [255:0]           desc_current;

  assign candidate[0] = queue_grant;
  assign candidate[1] = in_grant;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      // one grant per transport block at a time
      candidate_pt[c] = {candidate[c].process, candidate[c].tb};
      candidate_busy[c] = 1'b0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (slot_used[s] && slot_pt[s] == candidate_pt[c]) begin
          candidate_busy[c] = 1'b1;
        end
      end

      // a late grant of the transport block in the stage or the store
      candidate_late[c] = late_stage_valid && late_stage_pt == candidate_pt[c];
      for (int i = 0; i < 4; i++) begin
        if (late_valid[i] && late_pt[i] == candidate_pt[c]) begin
          candidate_late[c] = 1'b1;
        end
      end

      // CBGs with work
      for (int i = 0; i < 8; i++) begin
        candidate_sent[c][i] = candidate[c].cbgti[i] && (3'(i) <= candidate[c].cbg_count_m1);
      end
      candidate_passed[c] = all_passed[candidate_pt[c]*8 +: 8];
      candidate_same_data[c] = seen[candidate_pt[c]] && (last_ndi[candidate_pt[c]] == candidate[c].ndi);
      if (candidate_same_data[c] && !candidate[c].cbgfi) begin
        candidate_work[c] = candidate_sent[c] & ~candidate_passed[c];
        candidate_may_combine[c] = desc_current[candidate_pt[c]*8 +: 8];
      end else begin
        candidate_work[c] = candidate_sent[c];
        candidate_may_combine[c] = 8'd0;
      end
      // CBGs that may hold a buffer are read first, so that their held jobs
      // reach the ready list ahead of full charges of the same grant
      candidate_held[c] = candidate_work[c] & ~candidate_passed[c];
      candidate_first[c] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (candidate_work[c][i]) begin
          candidate_first[c] = 3'(i);
        end
      end
      for (int i = 7; i >= 0; i--) begin
        if (candidate_held[c][i]) begin
          candidate_first[c] = 3'(i);
        end
      end
      candidate_first_may_combine[c] = candidate_may_combine[c][candidate_first[c]];
    end
  end

  logic [4:0] head_pt;
  logic       head_tb_busy;
  logic       head_same_data;
  logic [7:0] head_work;
  logic [7:0] head_held;
  logic       head_any_work;
  logic [2:0] head_first;
  logic [7:0] head_may_combine;
  logic       head_first_may_combine;

  assign head_pt = {head.process, head.tb};
  assign head_tb_busy = queue_valid ? candidate_busy[0] : candidate_busy[1];
  assign head_same_data = queue_valid ? candidate_same_data[0] : candidate_same_data[1];
  assign head_work = queue_valid ? candidate_work[0] : candidate_work[1];
  assign head_held = queue_valid ? candidate_held[0] : candidate_held[1];
  assign head_first = queue_valid ? candidate_first[0] : candidate_first[1];
  assign head_any_work = |head_work;

  assign head_may_combine = queue_valid ? candidate_may_combine[0] : candidate_may_combine[1];
  assign head_first_may_combine = queue_valid ? candidate_first_may_combine[0] : candidate_first_may_combine[1];

  always_comb begin
    walk_first = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (walk_remaining[i]) begin
        walk_first = 3'(i);
      end
    end
    for (int i = 7; i >= 0; i--) begin
      if (walk_remaining[i] && walk_held[i]) begin
        walk_first = 3'(i);
      end
    end
  end

  assign walk_active = |walk_remaining;

  // reads never issue on consecutive edges, which leaves every other edge to
  // the descriptor write-back and to the close writes into the result bank
  logic read_ok;
  logic room_ok;
  logic walk_issue;

  // Once the walking grant's cut-off is reached, a decision of it is not
  // expanded and no further CBG is read. Its CBG, opened beside the
  // decision, closes at once, and the CBGs not read are reported closed.
  logic walk_late;
  logic walk_cut;
  logic walk_new;

  // the slot's cut-off flag follows a new grant two cycles after its start
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_new <= 1'b0;
    end else begin
      walk_new <= walk_start;
    end
  end

  assign walk_late = slot_reached[walk_slot] && !walk_new;
  assign walk_cut = walk_active && walk_late;
  assign dec_fire = dec_full && (dec_ready || !dec_any || walk_late);
  assign read_ok = run && !read_last && (!dec_full || dec_fire);
  assign room_ok = open_valid ? room_two : room_one;
  assign walk_issue = walk_active && !walk_late && read_ok && room_ok;

  // a late grant leaves grant_q on its own path, and no grant of its
  // transport block starts until its word has left
  logic walk_start;
  logic late_same_pt;

  assign late_same_pt = queue_valid ? candidate_late[0] : candidate_late[1];
  assign walk_start = run && head_valid && !head_late && !late_take && !late_same_pt
                      && slot_free_any && !head_tb_busy && !walk_active
                      && (!head_any_work || (read_ok && room_ok));
  assign start = walk_start;
  assign start_slot = slot_free_first;
  assign slot_free = slot_free_any;
  assign start_work = head_work;
  assign start_new_data = !head_same_data;

  assign rd_issue = walk_issue || (walk_start && head_any_work);
  assign read_cbg = walk_active ? walk_first : head_first;
  assign rd_addr = walk_active ? {walk_pt, walk_first} : {head_pt, head_first};

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_remaining <= '0;
    end else if (walk_start && head_any_work) begin
      walk_remaining <= head_work & ~(8'd1 << head_first);
    end else if (walk_cut) begin
      walk_remaining <= '0;
    end else if (walk_issue) begin
      walk_remaining <= walk_remaining & ~(8'd1 << walk_first);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start && head_any_work) begin
      walk_held <= head_held;
    end
  end

  // CBGs left unread, reported to the slot in a cycle without a close report
  always_ff @(posedge clk) begin
    if (rst) begin
      skip_valid <= 1'b0;
    end else if (walk_cut) begin
      skip_valid <= 1'b1;
    end else if (skip_ready) begin
      skip_valid <= 1'b0;
    end
  end

  logic [3:0] remaining_count;

  always_comb begin
    remaining_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      remaining_count = remaining_count + {3'd0, walk_remaining[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (walk_cut) begin
      skip_slot <= walk_slot;
      skip_work <= walk_remaining;
      skip_count <= remaining_count;
    end
  end

  // A dropped flush wrote back a descriptor that the soft buffer does not
  // match, and a CBG of new data not read keeps one of older data, so the
  // transport block is forgotten and its next grant flushes.
  assign walk_forget = walk_late && ((walk_active && walk_new_data) || (dec_full && (walk_new_data || !dec_combine)));
  assign walk_forget_pt = walk_pt;

  // a grant without work starts beside a pending decision and must leave the walker alone
  always_ff @(posedge clk) begin
    if (walk_start && head_any_work) begin
      walk_slot <= slot_free_first;
      walk_pt <= head_pt;
      walk_ndi <= head.ndi;
      walk_rv <= head.rv;
      walk_may_combine <= head_may_combine;
      walk_new_data <= !head_same_data;
      walk_cb_count_m1 <= head.cb_count_m1;
      walk_footprint <= head.footprint;
    end
  end

  // read stage: the walker still holds the grant of the CBG read, because a
  // new grant starts only after the last decision of the previous one
  logic [2:0] stage_cbg;
  logic       stage_may_combine;
  logic       stage_map;
  logic       stage_prior;
  logic [31:0] stage_mask;
  logic [23:0] flush_offset;
  logic [23:0] flush_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_last <= 1'b0;
    end else begin
      read_last <= rd_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      stage_cbg <= read_cbg;
      stage_may_combine <= walk_active ? walk_may_combine[walk_first] : head_first_may_combine;
    end
  end

  assign stage_map = held_map[{walk_pt, stage_cbg}];
  assign stage_prior = held_prior[{walk_pt, stage_cbg}];
  assign flush_offset = {16'd0, walk_pt, stage_cbg} << (5 + cb_shift);
  assign flush_base = sb_base + flush_offset;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      stage_mask[i] = 5'(i) <= walk_cb_count_m1;
    end
  end

  // decision; the old RV and reserved bit are not read, and only the fields
  // that the decision register lacks are kept for the write
  /* verilator lint_off UNUSEDSIGNAL */
  desc_t      old_desc;
  desc_t      new_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       flush;
  logic [31:0] work;
  logic [9:0] footprint_grant;
  logic [9:0] footprint_held;
  logic       holds_buffer;
  logic       grows;
  logic [31:0] held_now;
  logic       kept_any;
  logic [9:0] footprint_larger;
  logic [3:0] tx_count;

  // A bank word of pass bits means a held buffer for every code block that
  // has not passed. A word of held bits marked prior takes the level of the
  // decision before, since some of its buffers may not have grown since.
  assign old_desc = desc_t'(desc_rdata);
  assign footprint_grant = walk_footprint;
  assign footprint_held = stage_prior ? old_desc.prior : old_desc.footprint;
  assign holds_buffer = stage_map ? |result_rdata : (old_desc.valid && !(&result_rdata));
  assign grows = footprint_grant > footprint_held;
  assign footprint_larger = (holds_buffer && !grows) ? footprint_held : footprint_grant;

  // A buffer held above the new count gets no job, so it stays at the held
  // level. The CBG keeps that level, to avoid undercharging it later.
  assign held_now = stage_map ? result_rdata : (old_desc.valid ? ~result_rdata : 32'd0);
  assign kept_any = |(held_now & ~stage_mask);

  assign flush = !old_desc.valid || (old_desc.ndi != walk_ndi) || !stage_may_combine
                 || (old_desc.cb_count_m1 != walk_cb_count_m1);
  assign work = (flush || stage_map) ? stage_mask : (stage_mask & ~result_rdata);
  assign tx_count = flush ? 4'd1 : ((old_desc.tx_count == 4'hf) ? 4'hf : old_desc.tx_count + 4'd1);

  always_comb begin
    new_desc = '0;
    new_desc.valid = 1'b1;
    new_desc.ndi = walk_ndi;
    new_desc.gen = old_desc.gen + 2'd1;
    new_desc.rv = walk_rv;
    new_desc.tx_count = tx_count;
    new_desc.cb_count_m1 = walk_cb_count_m1;
    if (holds_buffer && (!grows || kept_any)) begin
      new_desc.footprint = footprint_held;
    end else begin
      new_desc.footprint = footprint_grant;
    end
    new_desc.prior = holds_buffer ? footprint_held : footprint_grant;
    new_desc.sb_base = flush ? flush_base : old_desc.sb_base;
    new_desc.cb_shift = flush ? cb_shift : old_desc.cb_shift;
  end

  // decision register
  always_ff @(posedge clk) begin
    if (rst) begin
      dec_full <= 1'b0;
    end else if (read_last) begin
      dec_full <= 1'b1;
    end else if (dec_fire) begin
      dec_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      dec_cbg <= stage_cbg;
      dec_gen <= new_desc.gen;
      dec_combine <= !flush;
      dec_work <= work;
      dec_any <= |work;
      dec_held <= held_now;
      dec_charge_incr <= grows ? footprint_grant - footprint_held : 10'd0;
      dec_charge_full <= footprint_larger;
      dec_sb_base <= new_desc.sb_base;
      dec_cb_shift <= new_desc.cb_shift;
    end
  end

  // the walker cannot change while the decision register is full, so the
  // grant fields come from it
  assign dec_valid = dec_full && dec_any && !walk_late;
  assign dec_cut = dec_full && dec_any && walk_late;
  assign dec_slot = walk_slot;

  // open the CBG one cycle after the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= read_last;
    end
  end

  assign open_slot = walk_slot;
  assign open_cbg = dec_cbg;
  assign open_gen = dec_gen;
  assign open_work = dec_work;

  // every held code block within the count has work
  assign open_keep = dec_held & ~dec_work;

  // descriptor write-back on the next edge without a read
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_pending <= 1'b0;
    end else if (read_last) begin
      wr_pending <= 1'b1;
    end else if (!rd_issue) begin
      wr_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_last) begin
      wr_addr <= {walk_pt, stage_cbg};
      wr_ndi <= new_desc.ndi;
      wr_rv <= new_desc.rv;
      wr_tx_count <= new_desc.tx_count;
      wr_cb_count_m1 <= new_desc.cb_count_m1;
      wr_footprint <= new_desc.footprint;
      wr_prior <= new_desc.prior;
    end
  end

  // generation, base and stride come from the decision register, which
  // holds them until the edge of the write at the latest
  always_comb begin
    wr_desc = '0;
    wr_desc.valid = 1'b1;
    wr_desc.ndi = wr_ndi;
    wr_desc.gen = dec_gen;
    wr_desc.rv = wr_rv;
    wr_desc.tx_count = wr_tx_count;
    wr_desc.cb_count_m1 = wr_cb_count_m1;
    wr_desc.footprint = wr_footprint;
    wr_desc.prior = wr_prior;
    wr_desc.sb_base = dec_sb_base;
    wr_desc.cb_shift = dec_cb_shift;
  end

  assign desc_ce = rd_issue || wr_pending;
  assign desc_we = !rd_issue && wr_pending;
  assign desc_addr = rd_issue ? rd_addr : wr_addr;
  assign desc_wdata = wr_desc;

  // The current-data bits of a transport block are cleared in the cycle
  // after its start of new data, to keep the start off their enables. None
  // is read between, because that walk flushes every CBG and no other grant
  // of the transport block can start.
  logic       current_clear;
  logic [4:0] current_clear_pt;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_clear <= 1'b0;
    end else begin
      current_clear <= walk_start && !head_same_data;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_start) begin
      current_clear_pt <= head_pt;
    end
  end

  // a flush sets its bit as its CBG opens
  always_ff @(posedge clk) begin
    if (rst || mem_clear) begin
      desc_current <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (current_clear && current_clear_pt == 5'(i / 8)) begin
          desc_current[i] <= 1'b0;
        end
      end
      if (open_valid && !dec_combine) begin
        desc_current[wr_addr] <= 1'b1;
      end
    end
  end

  // slots that tokens are still being made for
  always_ff @(posedge clk) begin
    if (dec_valid && dec_ready) begin
      expand_slot <= walk_slot;
    end
  end

  always_comb begin
    slot_hold = '0;
    if (dec_full) begin
      slot_hold[walk_slot] = 1'b1;
    end
    if (expand_busy) begin
      slot_hold[expand_slot] = 1'b1;
    end
    if (tok_valid) begin
      slot_hold[tok_slot] = 1'b1;
    end
    if (skip_valid) begin
      slot_hold[skip_slot] = 1'b1;
    end
  end

  assign busy = walk_active || read_last || dec_full || open_valid || wr_pending || skip_valid;

endmodule
