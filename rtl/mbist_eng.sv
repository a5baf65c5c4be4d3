module mbist_eng (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_start,

  output logic        bist_sel,
  output logic        init_done,
  output logic        bist_done,
  output logic [2:0]  bist_fail,
  output logic        mem_clear,

  output logic        d_ce,
  output logic        d_we,
  output logic [7:0]  d_addr,
  output logic [63:0] d_wdata,
  input  logic [63:0] d_rdata,

  output logic        r_ce,
  output logic        r_we,
  output logic [7:0]  r_addr,
  output logic [31:0] r_wdata,
  input  logic [31:0] r_rdata,

  output logic        q_wen,
  output logic [5:0]  q_waddr,
  output logic [63:0] q_wdata,
  output logic        q_ren,
  output logic [5:0]  q_raddr,
  input  logic [63:0] q_rdata
);

  // March C- elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1,
  // 4 down r1 w0, 5 down r0. The bank clear after reset is element 0 alone.
  logic       running_q;
  logic       march_q;
  logic [2:0] element_q;
  logic [7:0] address_q;
  logic       phase_q;
  logic       stop_q;

  logic read_op;
  logic two_ops;
  logic down;
  logic write_value;
  logic last_op;
  logic element_end;
  logic final_element;

  assign read_op = element_q != 3'd0 && !phase_q;
  assign two_ops = element_q != 3'd0 && element_q != 3'd5;
  assign down = element_q >= 3'd3;
  assign write_value = element_q[0];
  assign last_op = !two_ops || phase_q;
  assign element_end = last_op && (down ? address_q == 8'd0 : address_q == 8'hff);
  assign final_element = march_q ? element_q == 3'd5 : element_q == 3'd0;

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b1;
      march_q <= 1'b0;
      element_q <= 3'd0;
      address_q <= 8'd0;
      phase_q <= 1'b0;
    end else if (running_q) begin
      if (!last_op) begin
        phase_q <= 1'b1;
      end else begin
        phase_q <= 1'b0;
        if (!element_end)
          address_q <= down ? address_q - 8'd1 : address_q + 8'd1;
        else if (final_element)
          running_q <= 1'b0;
        else begin
          element_q <= element_q + 3'd1;
          address_q <= element_q >= 3'd2 ? 8'hff : 8'd0;
        end
      end
    end else if (bist_start && !bist_sel) begin
      running_q <= 1'b1;
      march_q <= 1'b1;
      element_q <= 3'd0;
      address_q <= 8'd0;
      phase_q <= 1'b0;
    end
  end

  // macro ports; the 64-word queue takes the operations on addresses 0 to 63
  logic queue_op;

  assign queue_op = running_q && address_q[7:6] == 2'd0;

  assign d_ce = running_q;
  assign d_we = !read_op;
  assign d_addr = address_q;
  assign d_wdata = {64{write_value}};

  assign r_ce = running_q;
  assign r_we = !read_op;
  assign r_addr = address_q;
  assign r_wdata = {32{write_value}};

  assign q_wen = queue_op && !read_op;
  assign q_waddr = address_q[5:0];
  assign q_wdata = {64{write_value}};
  assign q_ren = queue_op && read_op;
  assign q_raddr = address_q[5:0];

  // compare one cycle after each read
  logic check_bank_q;
  logic check_queue_q;
  logic expect_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_bank_q <= 1'b0;
      check_queue_q <= 1'b0;
      expect_q <= 1'b0;
    end else begin
      check_bank_q <= running_q && read_op;
      check_queue_q <= queue_op && read_op;
      expect_q <= !element_q[0];
    end
  end

  logic [2:0] mismatch;

  assign mismatch[0] = check_bank_q && d_rdata != {64{expect_q}};
  assign mismatch[1] = check_bank_q && r_rdata != {32{expect_q}};
  assign mismatch[2] = check_queue_q && q_rdata != {64{expect_q}};

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      stop_q <= 1'b0;
      bist_sel <= 1'b1;
      init_done <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 3'd0;
      mem_clear <= 1'b0;
    end else begin
      stop_q <= running_q && last_op && element_end && final_element;
      mem_clear <= stop_q;
      if (stop_q) begin
        bist_sel <= 1'b0;
        init_done <= 1'b1;
        bist_done <= march_q;
      end else if (bist_start && !bist_sel) begin
        bist_sel <= 1'b1;
        bist_done <= 1'b0;
      end
      if (bist_start && !bist_sel)
        bist_fail <= 3'd0;
      else
        bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
