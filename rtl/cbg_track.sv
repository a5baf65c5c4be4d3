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
  input  logic                       open_combine,
  input  logic                       open_grows,

  // slots
  input  logic [NUM_SLOTS-1:0]       slot_used,
  input  logic [NUM_SLOTS-1:0][4:0]  slot_pt,
  input  logic [NUM_SLOTS-1:0]       slot_reached,

  // results
  input  logic [NUM_DEC-1:0]         res_valid,
  input  part_result_t [NUM_DEC-1:0] res_lane,

  // jobs that the top reports dispatched
  input  logic                       disp_valid,
  input  logic [3:0]                 disp_slot,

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
  output logic [255:0]               held,
  output logic [31:0]                seen,
  output logic [31:0]                last_ndi,

  output logic                       room_one,
  output logic                       room_two,
  output logic [5:0]                 open_count,
  output logic                       empty,

  // merged results, for the iteration maximum of the slot
  output logic [NUM_DEC-1:0]         iter_valid,
  output logic [NUM_DEC-1:0][3:0]    iter_slot,
  output logic [NUM_DEC-1:0]         result_valid,
  output logic [NUM_DEC-1:0][4:0]    iter_value,

  // close report to the slot
  output logic                       rep_valid,
  output logic [3:0]                 rep_slot,
  output logic [2:0]                 rep_cbg,
  output logic                       rep_timeout,

  output logic [2:0]                 stale_count
);

  // open-CBG table; a code block is outstanding until its result is merged,
  // and failed until a result with its CRC passed is merged
  logic [NUM_OPEN-1:0]        entry_open;
  logic [NUM_OPEN-1:0]        entry_closing;
  logic [NUM_OPEN-1:0][3:0]   entry_slot;
  logic [NUM_OPEN-1:0][2:0]   entry_cbg;
  logic [NUM_OPEN-1:0][1:0]   entry_gen;
  logic [NUM_OPEN-1:0][31:0]  entry_outstanding;
  logic [NUM_OPEN-1:0][31:0]  entry_failed;
  logic [NUM_OPEN-1:0]        entry_keeps_held;
  logic [NUM_OPEN-1:0]        entry_freed;

  logic [NUM_OPEN-1:0]        entry_free;

  assign entry_free = ~(entry_open | entry_closing);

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

  // result matching; a result in the cycle of a close by cut-off is not merged
  logic [NUM_OPEN-1:0]              entry_expire;
  logic [NUM_DEC-1:0][NUM_OPEN-1:0] lane_merge;
  logic [NUM_DEC-1:0]               lane_merged;
  logic [NUM_DEC-1:0][31:0]         lane_done;
  logic [NUM_DEC-1:0][31:0]         lane_pass;

  always_comb begin
    for (int e = 0; e < NUM_OPEN; e++) begin
      entry_expire[e] = entry_open[e] && slot_reached[entry_slot[e]];
    end
  end

  always_comb begin
    for (int k = 0; k < NUM_DEC; k++) begin
      for (int e = 0; e < NUM_OPEN; e++) begin
        lane_merge[k][e] = res_valid[k] && lane_has_slot[k] && entry_open[e] && !entry_expire[e]
                           && entry_slot[e] == lane_slot[k]
                           && entry_cbg[e] == res_lane[k].cbg
                           && entry_gen[e] == res_lane[k].gen;
      end
      lane_merged[k] = |lane_merge[k];
      lane_done[k] = 32'd1 << res_lane[k].cb;
      lane_pass[k] = res_lane[k].crc_pass ? lane_done[k] : 32'd0;
    end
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

  // A passing result that merges nowhere still frees its buffer at the
  // controller, so an entry of its CBG that is open or closing sets no held
  // bit at its close. One CBG has at most one entry, because the next grant
  // of a transport block waits for every result of the one before.
  logic [NUM_OPEN-1:0] late_hit;

  always_comb begin
    for (int e = 0; e < NUM_OPEN; e++) begin
      late_hit[e] = 1'b0;
      for (int k = 0; k < NUM_DEC; k++) begin
        if (res_valid[k] && res_lane[k].crc_pass && lane_has_slot[k] && !lane_merge[k][e]
            && (entry_open[e] || entry_closing[e])
            && entry_slot[e] == lane_slot[k] && entry_cbg[e] == res_lane[k].cbg) begin
          late_hit[e] = 1'b1;
        end
      end
    end
  end

  // several lanes may hit one entry, even one code block
  logic [NUM_OPEN-1:0][31:0] merge_done;
  logic [NUM_OPEN-1:0][31:0] merge_pass;

  always_comb begin
    for (int e = 0; e < NUM_OPEN; e++) begin
      merge_done[e] = '0;
      merge_pass[e] = '0;
      for (int k = 0; k < NUM_DEC; k++) begin
        if (lane_merge[k][e]) begin
          merge_done[e] = merge_done[e] | lane_done[k];
          merge_pass[e] = merge_pass[e] | lane_pass[k];
        end
      end
    end
  end

  // every result of a live slot's transport block, merged or not
  always_ff @(posedge clk) begin
    if (rst) begin
      iter_valid <= '0;
      result_valid <= '0;
    end else begin
      iter_valid <= lane_merged;
      result_valid <= res_valid & lane_has_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_DEC; k++) begin
      iter_slot[k] <= lane_slot[k];
      iter_value[k] <= res_lane[k].iterations;
    end
  end

  // close selection; the entry is freed in the cycle after its bitmap is
  // written, and a closing entry no longer merges, so a code block still
  // outstanding means that it closed at its cut-off
  logic       rec_valid;
  logic       rec_written;
  logic       rec_load;
  logic [4:0] rec_index;
  logic [NUM_OPEN-1:0] rec_mask;
  logic [NUM_OPEN-1:0] rec_candidate;
  logic       rec_any;
  logic [4:0] rec_next;
  logic [3:0] rec_slot;
  logic [4:0] rec_pt;
  logic [2:0] rec_cbg;
  logic [31:0] rec_failed;
  logic       rep_all_passed;
  logic       rep_charged;
  logic       rep_held;

  always_comb begin
    rec_mask = '0;
    rec_mask[rec_index] = rec_valid;
  end

  assign rec_candidate = entry_closing & ~rec_mask;

  // Closes are served round-robin from the entry after the last one served,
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

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_last <= 5'd0;
    end else if (rec_load) begin
      rec_last <= rec_next;
    end
  end

  assign rec_load = rec_any && (!rec_valid || rec_written);

  // table update
  always_ff @(posedge clk) begin
    if (rst || mem_clear) begin
      entry_open <= '0;
      entry_closing <= '0;
    end else begin
      for (int e = 0; e < NUM_OPEN; e++) begin
        if (entry_open[e] && (entry_expire[e] || entry_outstanding[e] == 32'd0)) begin
          entry_open[e] <= 1'b0;
          entry_closing[e] <= 1'b1;
        end
        if (rec_written && rec_index == 5'(e)) begin
          entry_closing[e] <= 1'b0;
        end
        if (open_valid && open_index == 5'(e)) begin
          entry_open[e] <= 1'b1;
        end
      end
    end
  end

  // Jobs of each slot's openings not yet reported dispatched. The top
  // dispatches a job at the latest in the cycle before its now reaches the
  // cut-off, and the report is counted here a cycle before slot_reached
  // closes the slot's entries, so at a close by cut-off the count tells
  // whether every job of the grant's openings was dispatched. A grant has at
  // most 256 jobs.
  logic [5:0]                open_jobs;
  logic [NUM_SLOTS-1:0][8:0] slot_undispatched;

  always_comb begin
    open_jobs = 6'd0;
    for (int i = 0; i < 32; i++) begin
      open_jobs = open_jobs + {5'd0, open_work[i]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (!slot_used[s]) begin
        slot_undispatched[s] <= 9'd0;
      end else begin
        slot_undispatched[s] <= slot_undispatched[s]
                                + (open_valid && open_slot == 4'(s) ? {3'd0, open_jobs} : 9'd0)
                                - {8'd0, disp_valid && disp_slot == 4'(s)};
      end
    end
  end

  // A combine of a held CBG that does not grow the footprint sends jobs only
  // for code blocks whose buffers are held and charged in full, so a job of
  // it dropped before dispatch leaves the CBG held. A growing one whose
  // growth charge is lost must not, since the descriptor keeps the larger
  // footprint.
  logic open_held;

  assign open_held = held[{slot_pt[open_slot], open_cbg}];

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_OPEN; e++) begin
      if (open_valid && open_index == 5'(e)) begin
        entry_keeps_held[e] <= open_combine && !open_grows && open_held;
        entry_freed[e] <= 1'b0;
      end else if (late_hit[e]) begin
        entry_freed[e] <= 1'b1;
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

  // a dispatch report always finds its slot with jobs to dispatch
  always_ff @(posedge clk) begin
    if (reset_run == 4'd8 && !rst && !mem_clear) begin
      assert (!disp_valid || (slot_used[disp_slot] && slot_undispatched[disp_slot] != 9'd0));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_OPEN; e++) begin
      if (open_valid && open_index == 5'(e)) begin
        entry_slot[e] <= open_slot;
        entry_cbg[e] <= open_cbg;
        entry_gen[e] <= open_gen;
        entry_outstanding[e] <= open_work;
        entry_failed[e] <= open_work;
      end else if (entry_open[e]) begin
        entry_outstanding[e] <= entry_outstanding[e] & ~merge_done[e];
        entry_failed[e] <= entry_failed[e] & ~merge_pass[e];
      end
    end
  end

  // close record, written to the result bank on an edge without a read; the
  // read issue drives only the bank pins here, because it is late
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
      rec_written <= result_we;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_load) begin
      rec_index <= rec_next;
      rec_slot <= entry_slot[rec_next];
      rec_cbg <= entry_cbg[rec_next];
    end
  end

  assign rec_failed = entry_failed[rec_index];

  // pass bits above the CBG's code block count are written as 1; no decision
  // reads them, because a change of count is a flush
  assign rec_pt = slot_pt[rec_slot];
  assign result_ce = rd_issue || (rec_valid && !rec_written);
  assign result_we = !rd_issue && rec_valid && !rec_written;
  assign result_addr = rd_issue ? rd_addr : {rec_pt, rec_cbg};
  assign result_wdata = ~rec_failed;

  // report to the slot and CBG state update, in the cycle after the write
  assign rep_valid = rec_written;
  assign rep_slot = rec_slot;
  assign rep_cbg = rec_cbg;
  assign rep_timeout = entry_outstanding[rec_index] != 32'd0;
  assign rep_all_passed = rec_failed == 32'd0;
  assign rep_charged = slot_undispatched[rec_slot] == 9'd0;
  assign rep_held = !rep_all_passed && !entry_freed[rec_index]
                    && (!rep_timeout || rep_charged || entry_keeps_held[rec_index]);

  always_ff @(posedge clk) begin
    if (rst || mem_clear) begin
      all_passed <= '0;
      held <= '0;
      seen <= '0;
      last_ndi <= '0;
    end else begin
      if (tb_valid) begin
        seen[tb_pt] <= 1'b1;
        last_ndi[tb_pt] <= tb_ndi;
        if (tb_clear) begin
          all_passed[tb_pt*8 +: 8] <= 8'd0;
        end
      end
      if (rep_valid) begin
        all_passed[{rec_pt, rec_cbg}] <= rep_all_passed;
        held[{rec_pt, rec_cbg}] <= rep_held;
      end
      // a pass frees its buffer; a merged one's close writes the bit again
      for (int k = 0; k < NUM_DEC; k++) begin
        if (res_valid[k] && res_lane[k].crc_pass) begin
          held[{res_lane[k].process, res_lane[k].tb, res_lane[k].cbg}] <= 1'b0;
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
