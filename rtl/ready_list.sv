module ready_list #(
  parameter int DEPTH = 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [15:0]         now,

  input  logic                in_valid,
  output logic                in_ready,
  input  harq_pkg::token_t    in_token,

  input  logic [6:0]          queue_depth,
  input  logic                queue_filled,
  input  logic                back_ready,
  output logic                back_valid,
  output harq_pkg::token_t    back_token,

  output logic [3:0]          cut_rd_slot,
  input  logic [15:0]         cut_rd_cutoff,

  output logic [3:0]          job_rd_slot,
  input  logic [3:0]          job_rd_process,
  input  logic                job_rd_tb,
  input  logic [1:0]          job_rd_rv,
  input  logic                job_rd_bg,
  input  logic [8:0]          job_rd_zc,
  input  logic [4:0]          job_rd_max_iter,
  input  logic [9:0]          job_rd_filler,

  output logic                job_valid,
  output harq_pkg::part_job_t job_data,

  input  logic                job_done,
  input  harq_pkg::job_tag_t  job_done_tag,
  input  logic                job_dispatched,
  input  logic                job_evict,
  input  harq_pkg::job_tag_t  job_evict_tag,

  output logic                drop_valid,
  output harq_pkg::job_tag_t  drop_tag,
  output logic                drop_held,
  output logic                expired_drop,
  output logic                empty
);

  // entries
  logic [DEPTH-1:0]                   valid_q;
  logic [DEPTH-1:0]                   sent_q;
  harq_pkg::token_t [DEPTH-1:0]       token_q;
  logic [DEPTH-1:0][15:0]             cutoff_q;
  logic [2:0]                         sent_count_q;

  // Entries stay where they were inserted, and their order is kept as a
  // matrix with one flop per pair (precedes[i][j] is 1 when entry i goes first).
  logic [DEPTH-1:0][DEPTH-1:0]        precedes;
  logic [DEPTH-1:0][DEPTH-1:0]        same_key;

  // insertion
  logic [DEPTH-1:0] insert;
  logic [DEPTH-1:0] new_before;
  logic [DEPTH-1:0] new_same;

  logic full;

  assign full = &valid_q;
  assign cut_rd_slot = in_token.slot;

  logic [DEPTH-1:0] replace;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      insert[i] = (in_valid && !valid_q[i] && !taken) || replace[i];
      taken = taken || !valid_q[i];
    end
  end

  // Equal cut-offs go by charge, smaller first, so that a held code block
  // passes a job of its grant that waits for budget. Full ties keep arrival
  // order. The top's head buffers use the same key.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      new_before[j] = harq_pkg::earlier(cut_rd_cutoff, cutoff_q[j])
                   || (cut_rd_cutoff == cutoff_q[j] && in_token.charge < token_q[j].charge);
      new_same[j] = cut_rd_cutoff == cutoff_q[j] && in_token.charge == token_q[j].charge;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    assign precedes[i][i] = 1'b0;
    assign same_key[i][i] = 1'b1;

    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      logic order_q;
      logic same_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          order_q <= 1'b0;
          same_q <= 1'b0;
        end else if (insert[i]) begin
          order_q <= new_before[j];
          same_q <= new_same[j];
        end else if (insert[j]) begin
          order_q <= !new_before[i];
          same_q <= new_same[i];
        end
      end

      assign precedes[i][j] = order_q;
      assign precedes[j][i] = !order_q;
      assign same_key[i][j] = same_q;
      assign same_key[j][i] = same_q;
    end
  end

  logic [DEPTH-1:0] done_hit;
  logic [DEPTH-1:0] evict_hit;

  // candidates
  logic [DEPTH-1:0] reached;
  logic [DEPTH-1:0] offer_candidate;
  logic [DEPTH-1:0] expire_candidate;
  logic [DEPTH-1:0] ahead_of_sent;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      reached[i] = harq_pkg::reached(now, cutoff_q[i]);
      offer_candidate[i] = valid_q[i] && !sent_q[i] && !reached[i];
      expire_candidate[i] = valid_q[i] && !sent_q[i] && reached[i];
    end
  end

  // An equal key never overtakes, because the top would evict the new job
  // again and the same pair would trade places every cycle.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead_of_sent[i] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (sent_q[j] && precedes[i][j] && !same_key[i][j])
          ahead_of_sent[i] = 1'b1;
      end
    end
  end

  // Earliest of each candidate set. An expiry waits while the top reports a
  // drop, so that the open-CBG table takes one drop a cycle.
  logic [DEPTH-1:0] offer_pick;
  logic [DEPTH-1:0] expire_pick;
  logic             top_drop;

  assign top_drop = job_done && !job_dispatched;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      offer_pick[i] = offer_candidate[i];
      expire_pick[i] = expire_candidate[i] && !top_drop;
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && offer_candidate[j] && !precedes[i][j])
          offer_pick[i] = 1'b0;
        if (j != i && expire_candidate[j] && !precedes[i][j])
          expire_pick[i] = 1'b0;
      end
    end
  end

  // Rotation through the job queue. While the list is full, the queue's head
  // takes the place of the latest unsent entry if it goes first, and that
  // entry goes back to the queue's tail; otherwise the head itself goes back.
  // Without it a job that fits waits behind a full list of jobs that do not.
  // One pass over the queue is made after each change that can open a place.
  // The choice is registered and carried out in the next cycle, so the
  // compare does not reach the queue's write port.
  logic [DEPTH-1:0] latest_unsent;
  logic [DEPTH-1:0] unsent;
  logic [DEPTH-1:0] target;
  logic [DEPTH-1:0] chosen_q;
  logic             choose;
  logic             chosen_valid_q;
  logic             swap;
  logic             rotate;
  logic [6:0]       rotations_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      unsent[i] = valid_q[i] && !sent_q[i];
    for (int i = 0; i < DEPTH; i++) begin
      latest_unsent[i] = unsent[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j != i && unsent[j] && !precedes[j][i])
          latest_unsent[i] = 1'b0;
      end
      target[i] = latest_unsent[i] && !reached[i] && new_before[i];
    end
  end

  assign choose = in_valid && full && back_ready && !chosen_valid_q && rotations_q < queue_depth;

  always_ff @(posedge clk) begin
    if (rst)
      chosen_valid_q <= 1'b0;
    else
      chosen_valid_q <= choose;
  end

  always_ff @(posedge clk) begin
    if (choose)
      chosen_q <= target;
  end

  // A chosen entry that was sent or reached its cut-off meanwhile stays. A
  // full list has at least three unsent entries and sends one a cycle, so
  // the chosen entry is never the one offered in the cycle of the swap.
  assign swap = |(chosen_q & unsent & ~reached);
  assign rotate = chosen_valid_q && in_valid && full && back_ready && (swap || !(|chosen_q));

  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      replace[i] = rotate && chosen_q[i];
  end

  assign in_ready = !full || rotate;
  assign back_valid = rotate;

  harq_pkg::token_t chosen_token;

  always_comb begin
    chosen_token = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (chosen_q[i])
        chosen_token = chosen_token | token_q[i];
    end
  end

  assign back_token = swap ? chosen_token : in_token;

  always_ff @(posedge clk) begin
    if (rst)
      rotations_q <= 7'd0;
    else if ((rotate && swap) || queue_filled || |done_hit || |evict_hit || !full)
      rotations_q <= 7'd0;
    else if (rotate)
      rotations_q <= rotations_q + 7'd1;
  end

  // offer
  logic             send;
  harq_pkg::token_t offer_token;
  logic [15:0]      offer_cutoff;

  assign send = (|offer_candidate)
             && (sent_count_q < 3'd4 || (sent_count_q == 3'd4 && |(offer_pick & ahead_of_sent)));

  always_comb begin
    offer_token = '0;
    offer_cutoff = 16'd0;
    for (int i = 0; i < DEPTH; i++) begin
      if (offer_pick[i]) begin
        offer_token = offer_token | token_q[i];
        offer_cutoff = offer_cutoff | cutoff_q[i];
      end
    end
  end

  assign job_rd_slot = offer_token.slot;

  // head register, rebuilt from the token and the slot's shared fields
  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      job_data <= '0;
    end else begin
      job_valid <= send;
      if (send) begin
        job_data.slot <= offer_token.slot;
        job_data.filler <= job_rd_filler;
        job_data.max_iter <= job_rd_max_iter;
        job_data.zc <= job_rd_zc;
        job_data.bg <= job_rd_bg;
        job_data.charge <= offer_token.charge;
        job_data.deadline <= offer_cutoff;
        job_data.sb_addr <= offer_token.sb_addr;
        job_data.rv <= job_rd_rv;
        job_data.combine <= offer_token.combine;
        job_data.gen <= offer_token.gen;
        job_data.cb <= offer_token.cb;
        job_data.cbg <= offer_token.cbg;
        job_data.tb <= job_rd_tb;
        job_data.process <= job_rd_process;
      end
    end
  end

  // reports from the top
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      done_hit[i] = job_done && sent_q[i]
                 && job_done_tag == {token_q[i].slot, token_q[i].cbg, token_q[i].cb};
      evict_hit[i] = job_evict && sent_q[i] && !done_hit[i]
                  && job_evict_tag == {token_q[i].slot, token_q[i].cbg, token_q[i].cb};
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      sent_q <= '0;
      sent_count_q <= 3'd0;
    end else begin
      valid_q <= (valid_q & ~done_hit & ~expire_pick) | insert;
      sent_q <= (sent_q & ~done_hit & ~evict_hit) | (offer_pick & {DEPTH{send}});
      sent_count_q <= sent_count_q + {2'd0, send} - {2'd0, |done_hit} - {2'd0, |evict_hit};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert[i]) begin
        token_q[i] <= in_token;
        cutoff_q[i] <= cut_rd_cutoff;
      end
    end
  end

  // drops for the open-CBG table, at the top or by expiry
  harq_pkg::job_tag_t expire_tag;
  logic             expire_held;
  logic             done_held;
  logic             expire_valid;

  always_comb begin
    expire_tag = '0;
    expire_held = 1'b0;
    done_held = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (expire_pick[i]) begin
        expire_tag = expire_tag | {token_q[i].slot, token_q[i].cbg, token_q[i].cb};
        expire_held = expire_held | token_q[i].held;
      end
      if (done_hit[i]) begin
        done_held = done_held | token_q[i].held;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_valid <= 1'b0;
      expire_valid <= 1'b0;
    end else begin
      drop_valid <= (|done_hit && !job_dispatched) || |expire_pick;
      expire_valid <= |expire_pick;
    end
  end

  always_ff @(posedge clk) begin
    drop_tag <= top_drop ? job_done_tag : expire_tag;
    drop_held <= top_drop ? done_held : expire_held;
  end

  assign expired_drop = expire_valid;

  assign empty = !(|valid_q);

endmodule
