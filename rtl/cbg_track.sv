module cbg_track
  import harq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       mem_clear,

  // opening from the decision
  input  logic                       open_valid,
  input  logic [3:0]                 open_slot,
  input  logic [2:0]                 open_cbg,
  input  logic [1:0]                 open_gen,
  input  logic [31:0]                open_work,
  input  logic [31:0]                open_keep,
  input  logic                       open_grows,

  // the last opening's decision dropped at its cut-off before expansion
  input  logic                       cut_valid,
  input  logic [31:0]                cut_work,
  input  logic [31:0]                cut_held,

  // slots
  input  logic [NUM_SLOTS-1:0]       slot_used,
  input  logic [NUM_SLOTS-1:0][4:0]  slot_pt,
  input  logic [NUM_SLOTS-1:0]       slot_reached,

  // results
  input  logic [NUM_DEC-1:0]         res_valid,
  input  part_result_t [NUM_DEC-1:0] res_lane,

  // jobs dropped before dispatch, with the held bit of their token
  input  logic                       drop_valid,
  input  job_tag_t                   drop_tag,
  input  logic                       drop_held,

  // result bank, shared with the descriptor reads
  input  logic                       rd_issue,
  input  logic [7:0]                 rd_addr,
  output logic                       result_ce,
  output logic                       result_we,
  output logic [7:0]                 result_addr,
  output logic [31:0]                result_wdata,

  // transport block state at grant start
  input  logic                       tb_valid,
  input  logic [4:0]                 tb_pt,
  input  logic                       tb_ndi,
  input  logic                       tb_clear,
  input  logic [31:0]                forget,

  output logic [255:0]               all_passed,
  output logic [255:0]               held_map,
  output logic [255:0]               held_prior,
  output logic [31:0]                seen,
  output logic [31:0]                last_ndi,

  output logic                       room_one,
  output logic                       room_two,
  output logic [5:0]                 open_count,
  output logic                       empty,

  // merged results, for the iteration maximum of the slot
  output logic [NUM_DEC-1:0]         iter_valid,
  output logic [NUM_DEC-1:0][3:0]    iter_slot,
  output logic [NUM_DEC-1:0][4:0]    iter_value,

  // close report to the slot, and entries of the slot left after it
  output logic                       rep_valid,
  output logic                       drain_start,
  output logic                       drain_end,
  output logic [3:0]                 rep_slot,
  output logic [2:0]                 rep_cbg,
  output logic                       rep_timeout,

  output logic [2:0]                 stale_count
);

  // Open-CBG table. Each code block of an opening's work has two bits:
  // awaiting (failed 1, outstanding 1), failed result or held buffer after a
  // drop (1, 0), and passed or missing (0, 0), where a missing code block, a
  // drop without a held buffer or a late pass, only sets the entry's flag.
  // A buffer held above the opening's count has no job and is kept as (0, 1).
  // An entry stays after its close until no code block awaits, so that every
  // job of the opening leaves it once.
  logic [NUM_OPEN-1:0]        entry_open;
  logic [NUM_OPEN-1:0]        entry_closing;
  logic [NUM_OPEN-1:0]        entry_drain;
  logic [NUM_OPEN-1:0][3:0]   entry_slot;
  logic [NUM_OPEN-1:0][2:0]   entry_cbg;
  logic [NUM_OPEN-1:0][1:0]   entry_gen;
  logic [NUM_OPEN-1:0][31:0]  entry_outstanding;
  logic [NUM_OPEN-1:0][31:0]  entry_failed;
  logic [NUM_OPEN-1:0]        entry_grows;
  logic [NUM_OPEN-1:0]        entry_any_held;
  logic [NUM_OPEN-1:0]        entry_any_missing;
  logic [NUM_OPEN-1:0]        entry_held_drop;
  logic [NUM_OPEN-1:0]        entry_timeout;

  logic [NUM_OPEN-1:0]        entry_free;
  logic [NUM_OPEN-1:0]        entry_done;

  assign entry_free = ~(entry_open | entry_closing | entry_drain);

  always_comb begin
    for (int e = 0; e < NUM_OPEN; e++) begin
      entry_done[e] = (entry_outstanding[e] & entry_failed[e]) == 32'd0;
    end
  end

  // free entry for the next opening
  logic [4:0] open_index;

  always_comb begin
    open_index = 5'd0;
    for (int e = NUM_OPEN - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        open_index = 5'(e);
      end
    end
  end

  // room for one or two more openings
  logic [15:0] pair_one;
  logic [15:0] pair_two;
  logic [7:0]  quad_one;
  logic [7:0]  quad_two;
  logic [3:0]  oct_one;
  logic [3:0]  oct_two;
  logic [1:0]  half_one;
  logic [1:0]  half_two;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pair_one[i] = entry_free[2*i] || entry_free[2*i+1];
      pair_two[i] = entry_free[2*i] && entry_free[2*i+1];
    end
    for (int i = 0; i < 8; i++) begin
      quad_one[i] = pair_one[2*i] || pair_one[2*i+1];
      quad_two[i] = pair_two[2*i] || pair_two[2*i+1] || (pair_one[2*i] && pair_one[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      oct_one[i] = quad_one[2*i] || quad_one[2*i+1];
      oct_two[i] = quad_two[2*i] || quad_two[2*i+1] || (quad_one[2*i] && quad_one[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      half_one[i] = oct_one[2*i] || oct_one[2*i+1];
      half_two[i] = oct_two[2*i] || oct_two[2*i+1] || (oct_one[2*i] && oct_one[2*i+1]);
    end
  end

  assign room_one = half_one[0] || half_one[1];
  assign room_two = half_two[0] || half_two[1] || (half_one[0] && half_one[1]);

  // slot of each result: at most one slot holds a transport block
  logic [NUM_DEC-1:0]      lane_has_slot;
  logic [NUM_DEC-1:0][3:0] lane_slot;

  always_comb begin
    for (int k = 0; k < NUM_DEC; k++) begin
      lane_has_slot[k] = 1'b0;
      lane_slot[k] = 4'd0;
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (slot_used[s] && slot_pt[s] == {res_lane[k].process, res_lane[k].tb}) begin
          lane_has_slot[k] = 1'b1;
          lane_slot[k] = lane_slot[k] | 4'(s);
        end
      end
    end
  end

  // Result matching. Every result of an entry's generation settles its code
  // block, and only those of an open entry merge; a result in the cycle of a
  // close by cut-off does not. A drop comes as one more lane that never
  // merges: one of a held buffer settles like a failed result, any other
  // like a late pass.
  logic [NUM_OPEN-1:0]              entry_expire;
  logic [NUM_OPEN-1:0]              entry_merges;
  logic [NUM_DEC:0][NUM_OPEN-1:0]   lane_hit;
  logic [NUM_DEC-1:0]               lane_merged;
  logic [NUM_DEC:0][31:0]           lane_done;
  logic [NUM_DEC:0]                 lane_pass;

  always_comb begin
    for (int e = 0; e < NUM_OPEN; e++) begin
      entry_expire[e] = entry_open[e] && slot_reached[entry_slot[e]];
      entry_merges[e] = entry_open[e] && !entry_expire[e];
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_DEC; k++) begin
      lane_merged[k] = 1'b0;
      for (int e = 0; e < NUM_OPEN; e++) begin
        lane_hit[k][e] = res_valid[k] && lane_has_slot[k] && !entry_free[e]
                         && entry_slot[e] == lane_slot[k]
                         && entry_cbg[e] == res_lane[k].cbg
                         && entry_gen[e] == res_lane[k].gen;
        lane_merged[k] = lane_merged[k] || (lane_hit[k][e] && entry_merges[e]);
      end
      lane_done[k] = 32'd1 << res_lane[k].cb;
      lane_pass[k] = res_lane[k].crc_pass;
    end
    for (int e = 0; e < NUM_OPEN; e++) begin
      lane_hit[NUM_DEC][e] = drop_valid && !entry_free[e]
                             && entry_slot[e] == drop_tag.slot && entry_cbg[e] == drop_tag.cbg;
    end
    lane_done[NUM_DEC] = 32'd1 << drop_tag.cb;
    lane_pass[NUM_DEC] = !drop_held;
  end

  logic [2:0] stale_sum;

  always_comb begin
    stale_sum = 3'd0;
    for (int k = 0; k < NUM_DEC; k++) begin
      stale_sum = stale_sum + {2'd0, res_valid[k] && !lane_merged[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_count <= 3'd0;
    end else begin
      stale_count <= stale_sum;
    end
  end

  // A decision dropped before expansion drops every job of the opening
  // made just before it, in the cycle of that opening or later.
  logic [4:0]  last_open_index;
  logic [4:0]  cut_index;
  logic [31:0] cut_keep;
  logic [31:0] cut_lose;
  logic        cut_with_open;
  logic        cut_later;

  always_ff @(posedge clk) begin
    if (open_valid) begin
      last_open_index <= open_index;
    end
  end

  assign cut_with_open = cut_valid && open_valid;
  assign cut_later = cut_valid && !open_valid;
  assign cut_index = open_valid ? open_index : last_open_index;
  assign cut_keep = cut_work & cut_held;
  assign cut_lose = cut_work & ~cut_held;

  // A pass that does not merge frees the buffer at the controller but sets
  // no pass bit, so its code block is left missing. Several lanes may hit one
  // entry, even one code block.
  logic [NUM_OPEN-1:0][31:0] res_done;
  logic [NUM_OPEN-1:0][31:0] res_pass;
  logic [NUM_OPEN-1:0][31:0] drop_bits;
  logic [NUM_OPEN-1:0][31:0] out_clear;
  logic [NUM_OPEN-1:0][31:0] fail_clear;
  logic [NUM_OPEN-1:0]       hit_fail;
  logic [NUM_OPEN-1:0]       hit_late_pass;
  logic [NUM_OPEN-1:0]       hit_held_drop;

  always_comb begin
    for (int e = 0; e < NUM_OPEN; e++) begin
      res_done[e] = '0;
      res_pass[e] = '0;
      hit_fail[e] = 1'b0;
      hit_late_pass[e] = 1'b0;
      // once no code block awaits, a result can only repeat an earlier one
      for (int k = 0; k <= NUM_DEC; k++) begin
        if (lane_hit[k][e] && !entry_done[e]) begin
          hit_fail[e] = hit_fail[e] | !lane_pass[k];
          hit_late_pass[e] = hit_late_pass[e] | (lane_pass[k] && (k == NUM_DEC || !entry_merges[e]));
        end
      end
      for (int k = 0; k < NUM_DEC; k++) begin
        if (lane_hit[k][e]) begin
          res_done[e] = res_done[e] | lane_done[k];
          res_pass[e] = res_pass[e] | (lane_pass[k] ? lane_done[k] : 32'd0);
        end
      end
      drop_bits[e] = lane_hit[NUM_DEC][e] ? lane_done[NUM_DEC] : 32'd0;
      hit_held_drop[e] = lane_hit[NUM_DEC][e] && drop_held;

      out_clear[e] = res_done[e] | drop_bits[e];
      fail_clear[e] = res_pass[e] | (drop_held ? 32'd0 : drop_bits[e]);
      if (cut_later && cut_index == 5'(e)) begin
        out_clear[e] = out_clear[e] | cut_work;
        fail_clear[e] = fail_clear[e] | cut_lose;
        hit_fail[e] = hit_fail[e] || cut_keep != 32'd0;
        hit_late_pass[e] = hit_late_pass[e] || cut_lose != 32'd0;
        hit_held_drop[e] = hit_held_drop[e] || cut_keep != 32'd0;
      end
    end
  end

  // every result, for the iteration maximum of the slot
  always_ff @(posedge clk) begin
    if (rst) begin
      iter_valid <= '0;
    end else begin
      iter_valid <= lane_merged;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_DEC; k++) begin
      iter_slot[k] <= lane_slot[k];
      iter_value[k] <= res_lane[k].iterations;
    end
  end

  // Records. A closing entry's first record reports the close to the slot;
  // the final record, once no code block awaits, writes the bank word and
  // the CBG's buffer state. One record does both when the entry is done at
  // its selection.
  logic       rec_valid;
  logic       rec_written;
  logic       rec_load;
  logic       rec_go;
  logic [4:0] rec_index;
  logic       rec_first;
  logic       rec_final;
  logic       rec_map;
  logic       rec_prior;
  logic       rec_prior_q;
  logic [NUM_OPEN-1:0] rec_mask;
  logic [NUM_OPEN-1:0] rec_candidate;
  logic       rec_any;
  logic [4:0] rec_next;
  logic [3:0] rec_slot;
  logic [4:0] rec_pt;
  logic [2:0] rec_cbg;
  logic [31:0] rec_failed;

  always_comb begin
    rec_mask = '0;
    rec_mask[rec_index] = rec_valid;
  end

  assign rec_candidate = (entry_closing | (entry_drain & entry_done)) & ~rec_mask;

  // Records are served round-robin from the entry after the last one served,
  // so that a close at a cut-off waits for at most 31 others.
  logic [4:0]          rec_last;
  logic [NUM_OPEN-1:0] rec_after;
  logic                rec_any_after;
  logic [4:0]          rec_next_after;
  logic [4:0]          rec_next_first;

  always_comb begin
    for (int e = 0; e < NUM_OPEN; e++) begin
      rec_after[e] = rec_candidate[e] && 5'(e) > rec_last;
    end
  end

  always_comb begin
    rec_any = 1'b0;
    rec_next_first = 5'd0;
    for (int e = NUM_OPEN - 1; e >= 0; e--) begin
      if (rec_candidate[e]) begin
        rec_any = 1'b1;
        rec_next_first = 5'(e);
      end
    end
  end

  always_comb begin
    rec_any_after = 1'b0;
    rec_next_after = 5'd0;
    for (int e = NUM_OPEN - 1; e >= 0; e--) begin
      if (rec_after[e]) begin
        rec_any_after = 1'b1;
        rec_next_after = 5'(e);
      end
    end
  end

  assign rec_next = rec_any_after ? rec_next_after : rec_next_first;

  // a grown level with a held buffer dropped leaves buffers at two levels
  assign rec_prior = entry_any_held[rec_next] && entry_grows[rec_next] && entry_held_drop[rec_next];

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_last <= 5'd0;
    end else if (rec_load) begin
      rec_last <= rec_next;
    end
  end

  assign rec_load = rec_any && (!rec_valid || rec_written);

  // Only a final record writes the bank; the read issue drives only the bank
  // pins here, because it is late.
  assign rec_go = rec_valid && !rec_written && (!rd_issue || !rec_final);

  always_ff @(posedge clk) begin
    if (rst || mem_clear) begin
      rec_valid <= 1'b0;
      rec_written <= 1'b0;
    end else begin
      if (rec_load) begin
        rec_valid <= 1'b1;
      end else if (rec_written) begin
        rec_valid <= 1'b0;
      end
      rec_written <= rec_go;
    end
  end

  // The kind of record and the CBG's next state are taken at the selection.
  // An entry that is not done then gets its final record later, and one that
  // is done changes no more.
  always_ff @(posedge clk) begin
    if (rec_load) begin
      rec_index <= rec_next;
      rec_slot <= entry_slot[rec_next];
      rec_cbg <= entry_cbg[rec_next];
      rec_first <= entry_closing[rec_next];
      rec_final <= entry_done[rec_next];
      rec_map <= entry_any_missing[rec_next] || rec_prior;
      rec_prior_q <= rec_prior;
    end
  end

  // table update
  always_ff @(posedge clk) begin
    if (rst || mem_clear) begin
      entry_open <= '0;
      entry_closing <= '0;
      entry_drain <= '0;
    end else begin
      for (int e = 0; e < NUM_OPEN; e++) begin
        if (entry_open[e] && (entry_expire[e] || entry_done[e])) begin
          entry_open[e] <= 1'b0;
          entry_closing[e] <= 1'b1;
        end
        if (rec_written && rec_index == 5'(e)) begin
          entry_closing[e] <= 1'b0;
          entry_drain[e] <= !rec_final;
        end
        if (open_valid && open_index == 5'(e)) begin
          entry_open[e] <= 1'b1;
        end
      end
    end
  end

  // The close takes the feedback bit's state: a result missing or a job
  // dropped is a timeout, and a missing code block has not passed.
  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_OPEN; e++) begin
      if (entry_open[e] && (entry_expire[e] || entry_done[e])) begin
        entry_timeout[e] <= !entry_done[e] || entry_held_drop[e] || entry_any_missing[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_OPEN; e++) begin
      if (open_valid && open_index == 5'(e)) begin
        entry_slot[e] <= open_slot;
        entry_cbg[e] <= open_cbg;
        entry_gen[e] <= open_gen;
        entry_grows[e] <= open_grows;
        entry_outstanding[e] <= (cut_with_open ? 32'd0 : open_work) | open_keep;
        entry_failed[e] <= open_work & ~(cut_with_open ? cut_lose : 32'd0);
        entry_any_held[e] <= cut_with_open && cut_keep != 32'd0;
        entry_any_missing[e] <= cut_with_open && cut_lose != 32'd0;
        entry_held_drop[e] <= cut_with_open && cut_keep != 32'd0;
      end else if (!entry_free[e]) begin
        entry_outstanding[e] <= entry_outstanding[e] & ~out_clear[e];
        entry_failed[e] <= entry_failed[e] & ~fail_clear[e];
        entry_any_held[e] <= entry_any_held[e] || hit_fail[e];
        entry_any_missing[e] <= entry_any_missing[e] || hit_late_pass[e];
        entry_held_drop[e] <= entry_held_drop[e] || hit_held_drop[e];
      end
    end
  end

  // Assertions start after a reset of eight cycles. The reset arrives through
  // registers that power up undefined, and a shorter pulse from them leaves
  // the neighbouring level unreset.
  logic [3:0] reset_run = 4'd0;

  always_ff @(posedge clk) begin
    if (reset_run != 4'd8) begin
      reset_run <= rst ? reset_run + 4'd1 : 4'd0;
    end
  end

  // a drop always finds its code block awaiting in the entry of its CBG
  logic drop_found;

  always_comb begin
    drop_found = 1'b0;
    for (int e = 0; e < NUM_OPEN; e++) begin
      if (lane_hit[NUM_DEC][e] && |(entry_outstanding[e] & entry_failed[e] & lane_done[NUM_DEC])) begin
        drop_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_run == 4'd8 && !rst && !mem_clear) begin
      assert (!drop_valid || drop_found);
    end
  end

  // Bank word: pass bits, or held bits when a code block is missing or the
  // buffers stand at two levels. Above the CBG's code block count only kept
  // buffers read held. The close's pass test leaves them out.
  logic [31:0] rec_held;

  assign rec_failed = entry_failed[rec_index];
  assign rec_held = rec_failed | entry_outstanding[rec_index];
  assign rec_pt = slot_pt[rec_slot];
  assign result_ce = rd_issue || (rec_valid && !rec_written && rec_final);
  assign result_we = !rd_issue && rec_valid && !rec_written && rec_final;
  assign result_addr = rd_issue ? rd_addr : {rec_pt, rec_cbg};
  assign result_wdata = rec_map ? rec_held : ~rec_held;

  // report to the slot and CBG state update, in the cycle after the record
  assign rep_valid = rec_written && rec_first;
  assign drain_start = rec_written && rec_first && !rec_final;
  assign drain_end = rec_written && !rec_first;
  assign rep_slot = rec_slot;
  assign rep_cbg = rec_cbg;
  assign rep_timeout = entry_timeout[rec_index];

  // A CBG whose word holds held bits has not passed, so its all-passed flop
  // says instead whether its buffers stand at the descriptor's prior level.
  logic [255:0] passed_or_prior;

  assign all_passed = passed_or_prior & ~held_map;
  assign held_prior = passed_or_prior & held_map;

  always_ff @(posedge clk) begin
    if (rst || mem_clear) begin
      passed_or_prior <= '0;
      held_map <= '0;
      seen <= '0;
      last_ndi <= '0;
    end else begin
      if (tb_valid) begin
        seen[tb_pt] <= 1'b1;
        last_ndi[tb_pt] <= tb_ndi;
      end

      // Cleared bit by bit: the netlist that the sign-off's mutant check
      // builds lost the held bits in a part-select write at a computed base.
      for (int i = 0; i < 256; i++) begin
        if (tb_valid && tb_clear && tb_pt == 5'(i / 8) && !held_map[i]) begin
          passed_or_prior[i] <= 1'b0;
        end
      end

      if (rep_valid) begin
        passed_or_prior[{rec_pt, rec_cbg}] <= rec_failed == 32'd0 && entry_done[rec_index] && !entry_any_missing[rec_index];
      end
      if (rec_written && rec_final) begin
        held_map[{rec_pt, rec_cbg}] <= rec_map;
        if (rec_map) begin
          passed_or_prior[{rec_pt, rec_cbg}] <= rec_prior_q;
        end
      end

      // a transport block forgotten is taken as new data by its next grant,
      // which clears its pass bits at its start
      for (int t = 0; t < 32; t++) begin
        if (forget[t]) begin
          seen[t] <= 1'b0;
        end
      end
    end
  end

  // status
  logic [5:0] used_count;

  always_comb begin
    used_count = 6'd0;
    for (int e = 0; e < NUM_OPEN; e++) begin
      used_count = used_count + {5'd0, !entry_free[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= 6'd0;
    end else begin
      open_count <= used_count;
    end
  end

  assign empty = !(|(~entry_free)) && !rec_valid;

endmodule
