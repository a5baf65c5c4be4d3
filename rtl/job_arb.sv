module job_arb
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [15:0] now,

  input  logic [NUM_PARTS-1:0] part_job_valid,
  input  part_job_t [NUM_PARTS-1:0] part_job_data,
  output logic [NUM_PARTS-1:0] part_job_done,
  output job_tag_t [NUM_PARTS-1:0] part_job_done_tag,
  output logic [NUM_PARTS-1:0] part_job_done_dispatched,
  output logic [NUM_PARTS-1:0] part_job_evict,
  output job_tag_t [NUM_PARTS-1:0] part_job_evict_tag,

  input  logic [NUM_PARTS-1:0][15:0] carrier_free,
  input  logic [15:0] global_free,
  output logic charge_valid,
  output logic [2:0] charge_carrier,
  output logic [9:0] charge_units,

  output logic disp_valid,
  output logic [1:0] disp_port,
  output job_t disp_job,
  input  logic [NUM_DEC-1:0] port_credit_return,

  output logic [NUM_PARTS-1:0] expired_drop,
  output logic empty
);

  // head buffers
  // Jobs stay in the slot they arrive in, and a list of slot numbers keeps
  // the deadline order, so a pop or an insertion moves two-bit numbers only.
  // The fifth place keeps only a tag, because an entry that lands there is
  // always evicted in the next cycle.
  part_job_t [NUM_PARTS-1:0][HEAD_DEPTH-1:0] slot;
  logic [NUM_PARTS-1:0][HEAD_DEPTH-1:0][1:0] order;
  logic [NUM_PARTS-1:0][HEAD_DEPTH-1:0] order_valid;
  job_tag_t [NUM_PARTS-1:0] spare_tag;
  logic [NUM_PARTS-1:0] spare_valid;

  // The head's deadline and charge are kept in registers of their own, so
  // that the pick and budget loop starts at a flop and not at a slot mux.
  logic [NUM_PARTS-1:0][HEAD_DEPTH-1:0] head_select;
  logic [NUM_PARTS-1:0][15:0] head_deadline;
  logic [NUM_PARTS-1:0][9:0] head_charge;
  part_job_t [NUM_PARTS-1:0] head;
  part_job_t [NUM_PARTS-1:0] second;
  logic [NUM_PARTS-1:0] expired;
  logic [NUM_PARTS-1:0] fits;
  logic [NUM_PARTS-1:0][NUM_PARTS-1:0] ahead;
  logic [NUM_PARTS-1:0] pick;
  logic [NUM_PARTS-1:0] pop;
  part_job_t picked;
  job_t dispatch_job;

  logic [NUM_DEC-1:0][1:0] credit;
  logic [NUM_DEC-1:0] has_credit;
  logic credit_any;
  logic [1:0] last_port;
  logic [1:0] port_next;

  logic [NUM_PARTS-1:0][HEAD_DEPTH-1:0] slot_busy;
  logic [NUM_PARTS-1:0][1:0] free_slot;
  logic [NUM_PARTS-1:0][HEAD_DEPTH-1:0] slot_behind;
  logic [NUM_PARTS-1:0][HEAD_DEPTH-1:0] behind;
  logic [NUM_PARTS-1:0][1:0][1:0] arrival_slot;
  logic [NUM_PARTS-1:0][1:0][HEAD_DEPTH-1:0][1:0] kept;
  logic [NUM_PARTS-1:0][1:0][HEAD_DEPTH-1:0] kept_valid;
  logic [NUM_PARTS-1:0][1:0][HEAD_DEPTH-1:0] kept_behind;
  logic [NUM_PARTS-1:0][1:0][HEAD_DEPTH-1:0] stay;
  logic [NUM_PARTS-1:0][1:0][HEAD_DEPTH-1:0][1:0] next_order;
  logic [NUM_PARTS-1:0][1:0][HEAD_DEPTH-1:0] next_valid;
  logic [NUM_PARTS-1:0][1:0] arrival_spare;
  job_tag_t [NUM_PARTS-1:0] latest_tag;
  logic [NUM_PARTS-1:0][HEAD_DEPTH-1:0] slot_load;
  logic [NUM_PARTS-1:0][1:0][15:0] next_head_deadline;
  logic [NUM_PARTS-1:0][1:0][9:0] next_head_charge;
  logic [NUM_PARTS-1:0][1:0][HEAD_DEPTH-1:0] next_head_select;

  // heads and the entries behind them
  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      head[p] = '0;
      second[p] = '0;
      for (int s = 0; s < HEAD_DEPTH; s++) begin
        head[p] = head[p] | ({$bits(part_job_t){head_select[p][s]}} & slot[p][s]);
        if (order[p][1] == 2'(s)) begin
          second[p] = slot[p][s];
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      expired[p] = order_valid[p][0] && reached(now, head_deadline[p]);
      fits[p] = order_valid[p][0] && !expired[p] && {6'd0, head_charge[p]} <= carrier_free[p] && {6'd0, head_charge[p]} <= global_free;
    end
  end

  // deadline order of the heads, lower partition first among equals
  always_comb begin
    ahead = '0;
    for (int p = 0; p < NUM_PARTS; p++) begin
      for (int q = p + 1; q < NUM_PARTS; q++) begin
        ahead[p][q] = !earlier(head_deadline[q], head_deadline[p]);
        ahead[q][p] = !ahead[p][q];
      end
    end
  end

  // pick
  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      pick[p] = credit_any && fits[p];
      for (int q = 0; q < NUM_PARTS; q++) begin
        if (q != p) begin
          pick[p] = pick[p] && (ahead[p][q] || !fits[q]);
        end
      end
    end
  end

  assign pop = pick | expired;

  // charge, taken by the budgets at the same edge
  always_comb begin
    charge_units = '0;
    charge_carrier = '0;
    picked = '0;
    for (int p = 0; p < NUM_PARTS; p++) begin
      charge_units = charge_units | ({10{pick[p]}} & head_charge[p]);
      charge_carrier = charge_carrier | ({3{pick[p]}} & 3'(p));
      picked = picked | ({$bits(part_job_t){pick[p]}} & head[p]);
    end
  end

  assign charge_valid = |pick;

  // decoder port, round-robin among ports with a credit
  always_comb begin
    for (int k = 0; k < NUM_DEC; k++) begin
      has_credit[k] = credit[k] != 2'd0;
    end
  end

  assign credit_any = |has_credit;

  always_comb begin
    port_next = last_port;
    for (int step = NUM_DEC; step >= 1; step--) begin
      if (has_credit[2'(last_port + 2'(step))]) begin
        port_next = 2'(last_port + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < NUM_DEC; k++) begin
        credit[k] <= 2'd2;
      end
      last_port <= 2'(NUM_DEC - 1);
    end else begin
      for (int k = 0; k < NUM_DEC; k++) begin
        credit[k] <= credit[k] - 2'(charge_valid && port_next == 2'(k)) + 2'(port_credit_return[k]);
      end
      if (charge_valid) begin
        last_port <= port_next;
      end
    end
  end

  // dispatch register
  always_comb begin
    dispatch_job.filler = picked.filler;
    dispatch_job.max_iter = picked.max_iter;
    dispatch_job.zc = picked.zc;
    dispatch_job.bg = picked.bg;
    dispatch_job.charge = picked.charge;
    dispatch_job.deadline = picked.deadline;
    dispatch_job.sb_addr = picked.sb_addr;
    dispatch_job.rv = picked.rv;
    dispatch_job.combine = picked.combine;
    dispatch_job.gen = picked.gen;
    dispatch_job.cb = picked.cb;
    dispatch_job.cbg = picked.cbg;
    dispatch_job.tb = picked.tb;
    dispatch_job.process = picked.process;
    dispatch_job.carrier = charge_carrier;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= charge_valid;
    end
  end

  always_ff @(posedge clk) begin
    disp_port <= port_next;
    disp_job <= dispatch_job;
  end

  // arrival against the buffer: deadline, then charge, and behind equal keys
  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      for (int s = 0; s < HEAD_DEPTH; s++) begin
        slot_behind[p][s] = !(earlier(part_job_data[p].deadline, slot[p][s].deadline)
                              || (part_job_data[p].deadline == slot[p][s].deadline
                                  && part_job_data[p].charge < slot[p][s].charge));
        slot_busy[p][s] = 1'b0;
        for (int i = 0; i < HEAD_DEPTH; i++) begin
          slot_busy[p][s] = slot_busy[p][s] || (order_valid[p][i] && order[p][i] == 2'(s));
        end
      end
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        behind[p][i] = slot_behind[p][order[p][i]];
      end
      free_slot[p] = 2'd0;
      for (int s = HEAD_DEPTH - 1; s >= 0; s--) begin
        if (!slot_busy[p][s]) begin
          free_slot[p] = 2'(s);
        end
      end
    end
  end

  // order lists left after the head stays (0) or goes (1)
  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        kept[p][0][i] = order[p][i];
        kept_valid[p][0][i] = order_valid[p][i];
        kept_behind[p][0][i] = behind[p][i];
      end
      for (int i = 0; i < HEAD_DEPTH - 1; i++) begin
        kept[p][1][i] = order[p][i + 1];
        kept_valid[p][1][i] = order_valid[p][i + 1];
        kept_behind[p][1][i] = behind[p][i + 1];
      end
      kept[p][1][HEAD_DEPTH - 1] = order[p][HEAD_DEPTH - 1];
      kept_valid[p][1][HEAD_DEPTH - 1] = 1'b0;
      kept_behind[p][1][HEAD_DEPTH - 1] = 1'b0;

      // a full buffer takes the arrival into the slot of the entry that leaves
      if (!order_valid[p][HEAD_DEPTH - 1]) begin
        arrival_slot[p][0] = free_slot[p];
        arrival_slot[p][1] = free_slot[p];
      end else begin
        arrival_slot[p][0] = order[p][HEAD_DEPTH - 1];
        arrival_slot[p][1] = order[p][0];
      end
    end
  end

  // insertion into both lists
  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      for (int m = 0; m < 2; m++) begin
        for (int i = 0; i < HEAD_DEPTH; i++) begin
          stay[p][m][i] = kept_valid[p][m][i] && (!part_job_valid[p] || kept_behind[p][m][i]);
        end

        for (int i = 0; i < HEAD_DEPTH; i++) begin
          if (stay[p][m][i]) begin
            next_order[p][m][i] = kept[p][m][i];
            next_valid[p][m][i] = 1'b1;
          end else if (i == 0) begin
            next_order[p][m][i] = arrival_slot[p][m];
            next_valid[p][m][i] = part_job_valid[p];
          end else if (stay[p][m][i - 1]) begin
            next_order[p][m][i] = arrival_slot[p][m];
            next_valid[p][m][i] = part_job_valid[p];
          end else begin
            next_order[p][m][i] = kept[p][m][i - 1];
            next_valid[p][m][i] = kept_valid[p][m][i - 1];
          end
        end

        arrival_spare[p][m] = stay[p][m][HEAD_DEPTH - 1];
      end
    end
  end

  // fifth place: the arrival itself, or the entry it pushes out
  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      latest_tag[p] = '0;
      for (int s = 0; s < HEAD_DEPTH; s++) begin
        if (order[p][HEAD_DEPTH - 1] == 2'(s)) begin
          latest_tag[p] = {slot[p][s].slot, slot[p][s].cbg, slot[p][s].cb};
        end
      end
    end
  end

  // next head for both lists
  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      for (int m = 0; m < 2; m++) begin
        for (int s = 0; s < HEAD_DEPTH; s++) begin
          next_head_select[p][m][s] = next_valid[p][m][0] && next_order[p][m][0] == 2'(s);
        end
      end

      if (stay[p][0][0]) begin
        next_head_deadline[p][0] = head_deadline[p];
        next_head_charge[p][0] = head_charge[p];
      end else begin
        next_head_deadline[p][0] = part_job_data[p].deadline;
        next_head_charge[p][0] = part_job_data[p].charge;
      end

      if (stay[p][1][0]) begin
        next_head_deadline[p][1] = second[p].deadline;
        next_head_charge[p][1] = second[p].charge;
      end else begin
        next_head_deadline[p][1] = part_job_data[p].deadline;
        next_head_charge[p][1] = part_job_data[p].charge;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      for (int s = 0; s < HEAD_DEPTH; s++) begin
        slot_load[p][s] = part_job_valid[p] && !arrival_spare[p][pop[p]] && arrival_slot[p][pop[p]] == 2'(s);
      end
    end
  end

  // head buffer registers, the pop selects last
  always_ff @(posedge clk) begin
    if (rst) begin
      order_valid <= '0;
      head_select <= '0;
      spare_valid <= '0;
    end else begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        order_valid[p] <= next_valid[p][pop[p]];
        head_select[p] <= next_head_select[p][pop[p]];
        spare_valid[p] <= !pop[p] && order_valid[p][HEAD_DEPTH - 1] && part_job_valid[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      order[p] <= next_order[p][pop[p]];
      head_deadline[p] <= next_head_deadline[p][pop[p]];
      head_charge[p] <= next_head_charge[p][pop[p]];
      if (arrival_spare[p][0]) begin
        spare_tag[p] <= {part_job_data[p].slot, part_job_data[p].cbg, part_job_data[p].cb};
      end else begin
        spare_tag[p] <= latest_tag[p];
      end
      for (int s = 0; s < HEAD_DEPTH; s++) begin
        if (slot_load[p][s]) begin
          slot[p][s] <= part_job_data[p];
        end
      end
    end
  end

  // reports to the partitions
  assign part_job_evict = spare_valid;
  assign part_job_evict_tag = spare_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_job_done <= '0;
      expired_drop <= '0;
    end else begin
      part_job_done <= pop;
      expired_drop <= expired;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      part_job_done_tag[p] <= {head[p].slot, head[p].cbg, head[p].cb};
    end
    part_job_done_dispatched <= ~expired;
  end

  assign empty = !(|order_valid) && !(|spare_valid) && !disp_valid;

endmodule
