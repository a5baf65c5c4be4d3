module fb_merge
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [NUM_PARTS-1:0] part_fb_valid,
  input  part_fb_t [NUM_PARTS-1:0] part_fb_data,
  output logic [NUM_PARTS-1:0] part_fb_ready,

  output logic fb_valid,
  input  logic fb_ready,
  output fb_t fb_data,

  output logic empty
);

  localparam int HALF = NUM_PARTS / 2;
  localparam int OUT_DEPTH = 4;
  localparam int WORD = $bits(part_fb_t) + 3;

  // two-word buffer of each partition, head in entry 0
  logic [NUM_PARTS-1:0][1:0] count;
  part_fb_t [NUM_PARTS-1:0] head;
  part_fb_t [NUM_PARTS-1:0] spare;
  logic [NUM_PARTS-1:0] take;

  // data registers load without fb_valid, which reaches only the count
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      if (count[p] == 2'd2) begin
        if (take[p]) begin
          head[p] <= spare[p];
        end
      end else if (count[p] == 2'd0 || take[p]) begin
        head[p] <= part_fb_data[p];
      end

      if (count[p] != 2'd2 || take[p]) begin
        spare[p] <= part_fb_data[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      part_fb_ready <= '0;
    end else begin
      for (int p = 0; p < NUM_PARTS; p++) begin
        count[p] <= count[p] + {1'b0, part_fb_valid[p]} - {1'b0, take[p]};
      end
      part_fb_ready <= take;
    end
  end

  // round-robin pick at the centre, paced by the output credit
  localparam int OUT_CREDIT_BITS = $clog2(OUT_DEPTH + 1);

  logic [NUM_PARTS-1:0] request;
  logic [NUM_PARTS-1:0] above_last;
  logic [NUM_PARTS-1:0] candidates;
  logic [NUM_PARTS-1:0] pick;
  logic [2:0] pick_index;
  logic [2:0] last;
  logic [2:0] take_index;
  logic [OUT_CREDIT_BITS-1:0] out_credit;
  logic out_return;
  logic space;

  always_comb begin
    for (int p = 0; p < NUM_PARTS; p++) begin
      request[p] = count[p] == 2'd2 || (count[p] == 2'd1 && !take[p]);
      above_last[p] = 3'(p) > last;
    end
  end

  assign space = out_credit != '0 || out_return;
  assign candidates = |(request & above_last) ? request & above_last : request;

  always_comb begin
    pick = '0;
    pick_index = 3'd0;
    for (int p = NUM_PARTS - 1; p >= 0; p--) begin
      if (candidates[p]) begin
        pick = '0;
        pick[p] = space;
        pick_index = 3'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      take <= '0;
      last <= 3'(NUM_PARTS - 1);
      out_credit <= OUT_CREDIT_BITS'(OUT_DEPTH);
    end else begin
      take <= pick;
      if (|pick) begin
        last <= pick_index;
      end
      out_credit <= out_credit - OUT_CREDIT_BITS'(|pick) + OUT_CREDIT_BITS'(out_return);
    end
  end

  always_ff @(posedge clk) begin
    take_index <= pick_index;
  end

  // chain along the strip, west and east halves meet at the centre
  part_fb_t [NUM_PARTS-1:0] chain;

  always_comb begin
    for (int p = 0; p < HALF; p++) begin
      chain[p] = take[p] ? head[p] : '0;
      if (p > 0) begin
        chain[p] = chain[p] | chain[p-1];
      end
    end
    for (int p = NUM_PARTS - 1; p >= HALF; p--) begin
      chain[p] = take[p] ? head[p] : '0;
      if (p < NUM_PARTS - 1) begin
        chain[p] = chain[p] | chain[p+1];
      end
    end
  end

  logic centre_valid;
  logic [WORD-1:0] centre_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= |take;
    end
  end

  always_ff @(posedge clk) begin
    centre_word <= {chain[HALF-1] | chain[HALF], take_index};
  end

  // output register at the north end of the centre channel, three words behind it
  localparam int QUEUE_DEPTH = OUT_DEPTH - 1;

  logic out_valid;
  logic [WORD-1:0] out_word;
  logic [QUEUE_DEPTH-1:0][WORD-1:0] queue;
  logic [QUEUE_DEPTH-1:0] read_ptr;
  logic [QUEUE_DEPTH-1:0] write_ptr;
  logic [1:0] queued;
  logic [WORD-1:0] queue_head;
  logic next_valid;
  logic [WORD-1:0] next_word;
  logic out_pop;
  logic out_load;
  logic into_queue;
  logic from_queue;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (read_ptr[i]) begin
        queue_head = queue_head | queue[i];
      end
    end
  end

  // The next word is prepared without fb_ready, which only chooses between
  // holding the output and loading it, to keep the input path short.
  assign next_valid = queued != 2'd0 || centre_valid;
  assign next_word = queued != 2'd0 ? queue_head : centre_word;
  assign out_pop = out_valid && fb_ready;
  assign out_load = out_pop || !out_valid;
  assign from_queue = out_load && queued != 2'd0;
  assign into_queue = centre_valid && !(out_load && queued == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_return <= 1'b0;
      read_ptr <= QUEUE_DEPTH'(1);
      write_ptr <= QUEUE_DEPTH'(1);
      queued <= 2'd0;
    end else begin
      if (out_load) begin
        out_valid <= next_valid;
      end
      out_return <= out_pop;
      if (from_queue) begin
        read_ptr <= {read_ptr[QUEUE_DEPTH-2:0], read_ptr[QUEUE_DEPTH-1]};
      end
      if (into_queue) begin
        write_ptr <= {write_ptr[QUEUE_DEPTH-2:0], write_ptr[QUEUE_DEPTH-1]};
      end
      queued <= queued + {1'b0, into_queue} - {1'b0, from_queue};
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_word <= next_word;
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (centre_valid && write_ptr[i]) begin
        queue[i] <= centre_word;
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

  // the output credit keeps the queue from overflowing
  always_ff @(posedge clk) begin
    if (reset_run == 4'd8 && !rst) begin
      assert (!(into_queue && !from_queue && queued == 2'(QUEUE_DEPTH)));
    end
  end

  assign fb_valid = out_valid;
  assign fb_data = {15'd0, out_word};

  always_ff @(posedge clk) begin
    if (rst) begin
      empty <= 1'b1;
    end else begin
      empty <= count == '0 && !(|part_fb_valid) && !(|take) && !centre_valid && !out_valid && queued == 2'd0;
    end
  end

endmodule
