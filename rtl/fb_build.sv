module fb_build
  import harq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // slot allocation
  input  logic                       start,
  input  logic [3:0]                 start_slot,
  input  logic [7:0]                 start_work,
  output logic [NUM_SLOTS-1:0]       slot_used,
  output logic [4:0]                 used_count,

  // CBG closes
  input  logic                       rep_valid,
  input  logic [3:0]                 rep_slot,
  input  logic [2:0]                 rep_cbg,
  input  logic                       rep_timeout,

  // CBGs left unread by a walk cut at its cut-off
  input  logic                       skip_valid,
  output logic                       skip_ready,
  input  logic [3:0]                 skip_slot,
  input  logic [7:0]                 skip_work,
  input  logic [3:0]                 skip_count,
  output logic [2:0]                 skip_closed,

  // late grants out of grant_q
  input  logic                       late_take,
  input  part_grant_t                late_grant,
  input  logic                       late_behind,
  output logic                       late_room,
  output logic [3:0]                 late_valid,
  output logic [3:0][4:0]            late_pt,
  output logic                       late_stage_valid,
  output logic [4:0]                 late_stage_pt,
  output logic                       late_forget,
  output logic [4:0]                 late_forget_pt,

  // merged results
  input  logic [NUM_DEC-1:0]         iter_valid,
  input  logic [NUM_DEC-1:0][3:0]    iter_slot,
  input  logic [NUM_DEC-1:0][4:0]    iter_value,

  // slots with a walk or an expansion, and open-CBG entries that outlive
  // their close report
  input  logic [NUM_SLOTS-1:0]       slot_hold,
  input  logic                       drain_start,
  input  logic                       drain_end,

  // grant fields and CBG state
  input  logic [NUM_SLOTS-1:0][4:0]  slot_pt,
  output logic [3:0]                 fb_rd_slot,
  input  logic                       fb_rd_ndi,
  input  logic [2:0]                 fb_rd_cbg_count_m1,
  input  logic [15:0]                fb_rd_deadline,
  input  logic [255:0]               all_passed,
  input  logic [31:0]                seen,
  input  logic [31:0]                last_ndi,

  // feedback port
  output logic                       fb_valid,
  output part_fb_t                   fb_data,
  input  logic                       fb_ready,

  output logic                       empty
);

  logic [NUM_SLOTS-1:0]       slot_sent;
  logic [NUM_SLOTS-1:0][3:0]  slot_pending;
  logic [NUM_SLOTS-1:0][7:0]  slot_timeout;
  logic [NUM_SLOTS-1:0][4:0]  slot_max_iter;
  // entries of the slot with jobs left after their close report; a grant
  // has at most eight
  logic [NUM_SLOTS-1:0][3:0]  slot_drains;

  // slots in the order in which their last CBG closed; a grant without work
  // and a close or skip can complete in the same cycle
  logic [NUM_SLOTS-1:0][3:0] order;
  logic [3:0]                order_head;
  logic [3:0]                order_tail;
  logic [4:0]                order_count;
  logic                      done_close;
  logic                      done_skip;
  logic                      done_start;
  logic [3:0]                pick;
  logic [1:0]                credit;
  logic                      send;
  logic                      slot_send;
  logic                      late_send;

  // a skip waits for a cycle without a close report, which comes at most every other cycle
  assign skip_ready = !rep_valid;
  assign skip_closed = (skip_valid && skip_ready) ? skip_count[2:0] : 3'd0;

  assign done_close = rep_valid && slot_pending[rep_slot] == 4'd1;
  assign done_skip = skip_valid && skip_ready && slot_pending[skip_slot] == skip_count;
  assign done_start = start && start_work == 8'd0;

  assign pick = order[order_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= 4'd0;
      order_tail <= 4'd0;
      order_count <= 5'd0;
    end else begin
      order_head <= order_head + {3'd0, slot_send};
      order_tail <= order_tail + {3'd0, done_close || done_skip} + {3'd0, done_start};
      order_count <= order_count + {4'd0, done_close || done_skip} + {4'd0, done_start} - {4'd0, slot_send};
    end
  end

  always_ff @(posedge clk) begin
    if (done_close) begin
      order[order_tail] <= rep_slot;
    end
    if (done_skip) begin
      order[order_tail] <= skip_slot;
    end
    if (done_start) begin
      order[order_tail + {3'd0, done_close || done_skip}] <= start_slot;
    end
  end

  // credit for the top's two-word buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 2'd2;
    end else begin
      credit <= credit + {1'b0, fb_ready} - {1'b0, send};
    end
  end

  // late stage: a late grant is judged against its transport block's flop
  // state in the cycle after it leaves grant_q
  logic        stage_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  part_grant_t stage_grant;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        stage_behind;
  logic [4:0]  stage_pt;
  logic [7:0]  stage_mask;
  logic        stage_same_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= late_take;
    end
  end

  always_ff @(posedge clk) begin
    if (late_take) begin
      stage_grant <= late_grant;
      stage_behind <= late_behind;
    end
  end

  assign stage_pt = {stage_grant.process, stage_grant.tb};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      stage_mask[i] = 3'(i) <= stage_grant.cbg_count_m1;
    end
  end

  // a late grant ahead of an older grant of its transport block is taken as new data
  assign stage_same_data = seen[stage_pt] && (last_ndi[stage_pt] == stage_grant.ndi) && !stage_behind;
  assign late_forget = stage_valid && !stage_same_data;
  assign late_forget_pt = stage_pt;

  // Late-word store, four words; room is kept for the grant in the stage.
  // The CBGs with work are found when the word is sent, from the same pass
  // bits as a slot's word, and no grant of the transport block starts
  // while its late word waits, so those bits still belong to its data.
  // Entry 0 is the oldest word, and the entries shift when it is sent, so
  // that the word sent needs no read multiplexer.
  logic [3:0]       late_ndi;
  logic [3:0][7:0]  late_sent;
  logic [3:0]       late_cbgfi;
  logic [3:0]       late_same;
  logic [3:0][2:0]  late_count_m1;
  logic [3:0][15:0] late_deadline;
  logic [2:0]       late_count;
  logic [2:0]       late_write;

  assign late_room = (late_count + {2'd0, stage_valid}) < 3'd4;
  assign late_write = late_count - {2'd0, late_send};

  always_ff @(posedge clk) begin
    if (rst) begin
      late_count <= 3'd0;
    end else begin
      late_count <= late_count + {2'd0, stage_valid} - {2'd0, late_send};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (stage_valid && late_write == 3'(i)) begin
        late_pt[i] <= stage_pt;
        late_ndi[i] <= stage_grant.ndi;
        late_sent[i] <= stage_grant.cbgti & stage_mask;
        late_cbgfi[i] <= stage_grant.cbgfi;
        late_same[i] <= stage_same_data;
        late_count_m1[i] <= stage_grant.cbg_count_m1;
        late_deadline[i] <= stage_grant.deadline;
      end else if (late_send && i < 3) begin
        late_pt[i] <= late_pt[(i + 1) % 4];
        late_ndi[i] <= late_ndi[(i + 1) % 4];
        late_sent[i] <= late_sent[(i + 1) % 4];
        late_cbgfi[i] <= late_cbgfi[(i + 1) % 4];
        late_same[i] <= late_same[(i + 1) % 4];
        late_count_m1[i] <= late_count_m1[(i + 1) % 4];
        late_deadline[i] <= late_deadline[(i + 1) % 4];
      end
    end
  end

  // entries that hold a word, for the start check of their transport blocks
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      late_valid[i] = late_count > 3'(i);
    end
  end

  assign late_stage_valid = stage_valid;
  assign late_stage_pt = stage_pt;

  // Slot words and late words take turns while both wait, so that each
  // waits for a bounded number of the other.
  logic late_turn;
  logic slot_ready;
  logic late_ready;
  logic pick_late;

  assign slot_ready = order_count != 5'd0;
  assign late_ready = late_count != 3'd0;
  assign pick_late = late_ready && (!slot_ready || late_turn);
  assign send = (slot_ready || late_ready) && credit != 2'd0;
  assign slot_send = send && !pick_late;
  assign late_send = send && pick_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_turn <= 1'b0;
    end else if (send) begin
      late_turn <= !pick_late;
    end
  end

  // feedback word
  logic [4:0] pick_pt;
  logic [7:0] pick_passed;
  logic [2:0] word_count_m1;
  logic [7:0] count_mask;
  logic [7:0] late_work;

  assign fb_rd_slot = pick;
  assign pick_pt = pick_late ? late_pt[0] : slot_pt[pick];
  assign pick_passed = all_passed[pick_pt*8 +: 8];
  assign word_count_m1 = pick_late ? late_count_m1[0] : fb_rd_cbg_count_m1;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      count_mask[i] = 3'(i) <= word_count_m1;
    end
  end

  assign late_work = (late_same[0] && !late_cbgfi[0]) ? late_sent[0] & ~pick_passed
                                                                      : late_sent[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fb_valid <= 1'b0;
    end else begin
      fb_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      fb_data.process <= pick_pt[4:1];
      fb_data.tb <= pick_pt[0];
      fb_data.cbg_count_m1 <= word_count_m1;
      if (pick_late) begin
        fb_data.ndi <= late_ndi[0];
        fb_data.ack <= late_same[0] ? pick_passed & count_mask & ~late_work : 8'd0;
        fb_data.timeout <= late_work;
        fb_data.deadline <= late_deadline[0];
        fb_data.max_iter <= 5'd0;
      end else begin
        fb_data.ndi <= fb_rd_ndi;
        // A passed CBG that cbgfi gave work is masked here. A CBG closed at
        // its cut-off has no pass bit set.
        fb_data.ack <= pick_passed & count_mask & ~slot_timeout[pick];
        fb_data.timeout <= slot_timeout[pick];
        fb_data.deadline <= fb_rd_deadline;
        fb_data.max_iter <= slot_max_iter[pick];
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_used <= '0;
      slot_sent <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (slot_used[s] && slot_sent[s] && slot_drains[s] == 4'd0 && !slot_hold[s]) begin
          slot_used[s] <= 1'b0;
        end
        if (slot_send && pick == 4'(s)) begin
          slot_sent[s] <= 1'b1;
        end
        if (start && start_slot == 4'(s)) begin
          slot_used[s] <= 1'b1;
          slot_sent[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_drains <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (rep_slot == 4'(s)) begin
          slot_drains[s] <= slot_drains[s] + {3'd0, drain_start} - {3'd0, drain_end};
        end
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

  // an entry's final record after its close report finds its slot draining
  always_ff @(posedge clk) begin
    if (reset_run == 4'd8 && !rst) begin
      assert (!drain_end || (slot_used[rep_slot] && slot_drains[rep_slot] != 4'd0));
    end
  end

  // CBGs with work that have not closed yet
  logic [3:0] start_pending;

  always_comb begin
    start_pending = 4'd0;
    for (int i = 0; i < 8; i++) begin
      start_pending = start_pending + {3'd0, start_work[i]};
    end
  end

  // a free slot is kept ready for the next start, so these fields do not
  // wait for it
  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (!slot_used[s]) begin
        slot_pending[s] <= start_pending;
        slot_timeout[s] <= 8'd0;
      end else if (rep_valid && rep_slot == 4'(s)) begin
        slot_pending[s] <= slot_pending[s] - 4'd1;
        slot_timeout[s][rep_cbg] <= rep_timeout;
      end else if (skip_valid && skip_ready && skip_slot == 4'(s)) begin
        slot_pending[s] <= slot_pending[s] - skip_count;
        slot_timeout[s] <= slot_timeout[s] | skip_work;
      end
    end
  end

  // highest iteration count of the results merged for the grant
  logic [NUM_SLOTS-1:0][NUM_DEC-1:0][4:0] lane_iter;
  logic [NUM_SLOTS-1:0][4:0]              merge_iter;

  function automatic logic [4:0] max5(input logic [4:0] a, input logic [4:0] b);
    return (a > b) ? a : b;
  endfunction

  always_comb begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      for (int k = 0; k < NUM_DEC; k++) begin
        lane_iter[s][k] = (iter_valid[k] && iter_slot[k] == 4'(s)) ? iter_value[k] : 5'd0;
      end
      merge_iter[s] = max5(max5(lane_iter[s][0], lane_iter[s][1]), max5(lane_iter[s][2], lane_iter[s][3]));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < NUM_SLOTS; s++) begin
      if (!slot_used[s]) begin
        slot_max_iter[s] <= 5'd0;
      end else begin
        slot_max_iter[s] <= max5(slot_max_iter[s], merge_iter[s]);
      end
    end
  end

  // status
  logic [4:0] used_sum;

  always_comb begin
    used_sum = 5'd0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      used_sum = used_sum + {4'd0, slot_used[s]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used_count <= 5'd0;
    end else begin
      used_count <= used_sum;
    end
  end

  assign empty = !(|slot_used) && late_count == 3'd0 && !stage_valid;

endmodule
