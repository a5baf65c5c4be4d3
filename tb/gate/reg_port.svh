  localparam int ACCESS_LIMIT = 2000;

  int failures = 0;

  task automatic fail(string item, string text);
    $display("FAIL %s: %s", item, text);
    failures++;
  endtask

  // four-phase access, driven on the falling edge of reg_clk and read just
  // before its rising edge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    longint start;
    start = cycle;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    @(posedge register_sample);
    while (reg_ack !== 1'b1) begin
      if (cycle - start > ACCESS_LIMIT) begin
        fail("register port", $sformatf("no acknowledge for 0x%04h", address));
        $finish;
      end
      @(posedge register_sample);
    end
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(posedge register_sample);
    while (reg_ack !== 1'b0) begin
      if (cycle - start > ACCESS_LIMIT) begin
        fail("register port", $sformatf("acknowledge for 0x%04h stays high", address));
        $finish;
      end
      @(posedge register_sample);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
  endtask

  // a short drain time while the banks clear, then wait for ready and idle
  task automatic bring_up(input longint limit);
    logic [31:0] status;
    write_register(16'h0010, 32'd16);
    status = '0;
    while (!(status[0] === 1'b1 && status[4] === 1'b1)) begin
      access(1'b0, 16'h0004, '0, status);
      if (cycle > limit) begin
        fail("STATUS", $sformatf("not ready and idle by cycle %0d, 0x%08h", limit, status));
        $finish;
      end
    end
    $display("ready and idle at cycle %0d", cycle);
  endtask
