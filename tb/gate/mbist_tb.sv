`timescale 1ns/1ps

module mbist_tb;

  localparam int PARTS = 8;
  localparam int MACROS = 3 * PARTS;
  localparam int BIST_LIMIT = 4000;
  localparam int RESET_CYCLES = 24;

  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] BIST_CTRL = 16'h0024;
  localparam logic [15:0] BIST_FAIL = 16'h0028;
  localparam logic [15:0] BIST_CYCLES = 16'h002C;

  `include "clocks.svh"

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  `include "top_ports.svh"

  `include "reg_port.svh"

  function automatic string macro_name(int index);
    string banks [3] = '{"descriptor bank", "result bank", "job queue"};
    return $sformatf("macro %0d (partition %0d %s)", index, index / 3, banks[index % 3]);
  endfunction

  initial begin
    logic [31:0] value;
    logic [31:0] fail_bits;
    logic [31:0] expected_fail;
    longint start_request;
    longint done_seen;

    expected_fail = '0;
    void'($value$plusargs("expect_fail=%h", expected_fail));

    // both resets over six register cycles, released together
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    bring_up(4000);

    // start, then poll for done
    start_request = cycle;
    access(1'b1, BIST_CTRL, 32'd1, value);
    value = '0;
    while (value[3] !== 1'b1) begin
      access(1'b0, STATUS, '0, value);
      if (value[2] === 1'b1) begin
        fail("STATUS", "start refused");
        $finish;
      end
      if (cycle - start_request > 2 * BIST_LIMIT) begin
        fail("STATUS", $sformatf("no done bit %0d cycles after the start, 0x%08h", 2 * BIST_LIMIT, value));
        $finish;
      end
    end
    done_seen = cycle;
    if (value[1] !== 1'b0)
      fail("STATUS", $sformatf("busy with done set, 0x%08h", value));

    access(1'b0, BIST_FAIL, '0, fail_bits);
    access(1'b0, BIST_CYCLES, '0, value);

    $display("BIST_CYCLES %0d, start request to done read %0d core cycles", value, done_seen - start_request);
    if ($isunknown(value) || value == 0 || value >= BIST_LIMIT)
      fail("BIST_CYCLES", $sformatf("%0d, limit %0d", value, BIST_LIMIT));
    if (done_seen - start_request >= BIST_LIMIT)
      fail("run time", $sformatf("done read %0d cycles after the start request, limit %0d",
                                 done_seen - start_request, BIST_LIMIT));
    if ($isunknown(fail_bits) || fail_bits[31:MACROS] != 0)
      fail("BIST_FAIL", $sformatf("reads 0x%08h", fail_bits));

    for (int index = 0; index < MACROS; index++) begin
      if (fail_bits[index] !== expected_fail[index])
        fail(macro_name(index), $sformatf("reads %s, expected %s", fail_bits[index] ? "fail" : "pass",
                                          expected_fail[index] ? "fail" : "pass"));
      else
        $display("%s: %s", macro_name(index), fail_bits[index] ? "fail, as expected" : "pass");
    end

    if (failures == 0)
      $display("GATE MBIST PASS: BIST_FAIL 0x%06h as expected, %0d cycles, %s", fail_bits, value, delays);
    else
      $error("GATE MBIST FAIL: %0d findings", failures);
    $finish;
  end

endmodule
