module job_queue (
  input  logic             clk,
  input  logic             rst,
  input  logic             mem_clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  harq_pkg::token_t in_token,

  input  logic             back_valid,
  output logic             back_ready,
  input  harq_pkg::token_t back_token,
  output logic [6:0]       depth,

  output logic             out_valid,
  input  logic             out_ready,
  output harq_pkg::token_t out_token,

  output logic             empty,

  output logic             wen,
  output logic [5:0]       waddr,
  output logic [63:0]      wdata,
  output logic             ren,
  output logic [5:0]       raddr,
  // bits above the token are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int TOKEN_WIDTH = 50;

  // Words leave the macro through a two-entry output buffer, so the macro's
  // read data never reaches the ready list's insertion logic in one cycle.
  logic [5:0]       write_ptr_q;
  logic [5:0]       read_ptr_q;
  logic [6:0]       stored_q;
  logic             read_pending_q;
  logic [1:0]       buffer_count_q;
  harq_pkg::token_t buffer0_q;
  harq_pkg::token_t buffer1_q;

  logic buffer_empty;
  logic queue_empty;

  assign buffer_empty = buffer_count_q == 2'd0;
  assign queue_empty = buffer_empty && !read_pending_q && stored_q == 7'd0;

  // output, bypassed while the queue is empty
  assign out_valid = !buffer_empty || (queue_empty && in_valid);
  assign out_token = buffer_empty ? in_token : buffer0_q;
  assign empty = queue_empty;
  assign depth = stored_q + {5'd0, buffer_count_q} + {6'd0, read_pending_q};

  // A token that the ready list sends back takes the write port in a cycle
  // in which the expander has none to write or no room. New tokens leave one
  // word free for it, so a write never meets a read of the same word.
  logic             push;
  harq_pkg::token_t push_token;

  assign in_ready = stored_q < 7'd63;
  assign back_ready = !in_valid || !in_ready;
  assign push = (in_valid && in_ready) || back_valid;
  assign push_token = back_valid ? back_token : in_token;

  logic       pop_buffer;
  logic       bypass;
  logic [1:0] kept;
  logic       to_buffer;
  logic       to_memory;
  logic       issue_read;

  assign pop_buffer = !buffer_empty && out_ready;
  assign bypass = queue_empty && in_valid && out_ready;
  assign kept = buffer_count_q - {1'b0, pop_buffer};
  assign to_buffer = push && !bypass && stored_q == 7'd0 && !read_pending_q && kept != 2'd2;
  assign to_memory = push && !bypass && !to_buffer;
  assign issue_read = stored_q != 7'd0 && (kept + {1'b0, read_pending_q}) < 2'd2;

  // macro ports
  assign wen = to_memory;
  assign waddr = write_ptr_q;
  assign wdata = {{(64 - TOKEN_WIDTH){1'b0}}, push_token};
  assign ren = issue_read;
  assign raddr = read_ptr_q;

  // pointers
  always_ff @(posedge clk) begin
    if (rst || mem_clear) begin
      write_ptr_q <= 6'd0;
      read_ptr_q <= 6'd0;
      stored_q <= 7'd0;
      read_pending_q <= 1'b0;
    end else begin
      if (to_memory)
        write_ptr_q <= write_ptr_q + 6'd1;
      if (issue_read)
        read_ptr_q <= read_ptr_q + 6'd1;
      stored_q <= stored_q + {6'd0, to_memory} - {6'd0, issue_read};
      read_pending_q <= issue_read;
    end
  end

  // output buffer, read data ahead of a new token because it is older
  logic             append;
  harq_pkg::token_t append_token;

  assign append = read_pending_q || to_buffer;
  assign append_token = read_pending_q ? rdata[TOKEN_WIDTH-1:0] : push_token;

  always_ff @(posedge clk) begin
    if (rst || mem_clear)
      buffer_count_q <= 2'd0;
    else
      buffer_count_q <= kept + {1'b0, append};
  end

  always_ff @(posedge clk) begin
    if (pop_buffer)
      buffer0_q <= buffer1_q;
    if (append && kept == 2'd0)
      buffer0_q <= append_token;
    if (append && kept == 2'd1)
      buffer1_q <= append_token;
  end

endmodule
