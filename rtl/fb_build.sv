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

  // merged results
  input  logic [NUM_DEC-1:0]         iter_valid,
  input  logic [NUM_DEC-1:0][3:0]    iter_slot,
  input  logic [NUM_DEC-1:0][4:0]    iter_value,

  // undispatched tokens
  input  logic                       tok_add,
  input  logic [3:0]                 tok_add_slot,
  input  logic                       del0_valid,
  input  logic [3:0]                 del0_slot,
  input  logic                       del1_valid,
  input  logic [3:0]                 del1_slot,
  input  logic [NUM_SLOTS-1:0]       slot_hold,

  // grant fields and CBG state
  input  logic [NUM_SLOTS-1:0][4:0]  slot_pt,
  output logic [3:0]                 fb_rd_slot,
  input  logic                       fb_rd_ndi,
  input  logic [2:0]                 fb_rd_cbg_count_m1,
  input  logic [15:0]                fb_rd_deadline,
  input  logic [255:0]               all_passed,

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
  // at most the 64 queue words, the queue's read buffer, the token register
  // and a ready list of up to 24 entries are alive at once, fewer than 128
  logic [NUM_SLOTS-1:0][6:0]  slot_tokens;

  // slots in the order in which their last CBG closed; a grant without work
  // and a close can complete in the same cycle
  logic [NUM_SLOTS-1:0][3:0] order;
  logic [3:0]                order_head;
  logic [3:0]                order_tail;
  logic [4:0]                order_count;
  logic                      done_close;
  logic                      done_start;
  logic [3:0]                pick;
  logic [1:0]                credit;
  logic                      send;

  assign done_close = rep_valid && slot_pending[rep_slot] == 4'd1;
  assign done_start = start && start_work == 8'd0;

  assign pick = order[order_head];
  assign send = order_count != 5'd0 && credit != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_head <= 4'd0;
      order_tail <= 4'd0;
      order_count <= 5'd0;
    end else begin
      order_head <= order_head + {3'd0, send};
      order_tail <= order_tail + {3'd0, done_close} + {3'd0, done_start};
      order_count <= order_count + {4'd0, done_close} + {4'd0, done_start} - {4'd0, send};
    end
  end

  always_ff @(posedge clk) begin
    if (done_close) begin
      order[order_tail] <= rep_slot;
    end
    if (done_start) begin
      order[order_tail + {3'd0, done_close}] <= start_slot;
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

  // feedback word
  logic [4:0] pick_pt;
  logic [7:0] count_mask;

  assign fb_rd_slot = pick;
  assign pick_pt = slot_pt[pick];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      count_mask[i] = 3'(i) <= fb_rd_cbg_count_m1;
    end
  end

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
      fb_data.ndi <= fb_rd_ndi;
      fb_data.ack <= all_passed[pick_pt*8 +: 8] & count_mask;
      fb_data.timeout <= slot_timeout[pick];
      fb_data.cbg_count_m1 <= fb_rd_cbg_count_m1;
      fb_data.deadline <= fb_rd_deadline;
      fb_data.max_iter <= slot_max_iter[pick];
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_used <= '0;
      slot_sent <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        if (slot_used[s] && slot_sent[s] && slot_tokens[s] == 7'd0 && !slot_hold[s]) begin
          slot_used[s] <= 1'b0;
        end
        if (send && pick == 4'(s)) begin
          slot_sent[s] <= 1'b1;
        end
        if (start && start_slot == 4'(s)) begin
          slot_used[s] <= 1'b1;
          slot_sent[s] <= 1'b0;
        end
      end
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

  // tokens are counted from creation until dispatch, drop or expiry
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_tokens <= '0;
    end else begin
      for (int s = 0; s < NUM_SLOTS; s++) begin
        slot_tokens[s] <= slot_tokens[s]
                          + {6'd0, tok_add && tok_add_slot == 4'(s)}
                          - {6'd0, del0_valid && del0_slot == 4'(s)}
                          - {6'd0, del1_valid && del1_slot == 4'(s)};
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

  assign empty = !(|slot_used);

endmodule
