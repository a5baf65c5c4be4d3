`timescale 1ns/1ps

module four_state_tb;

  localparam int PARTS = 8;
  localparam int TOP_OUTPUTS = 8;
  localparam int PART_OUTPUTS = 10;
  // cycles of a clock from the assertion of a reset to low control outputs
  localparam int RESET_REACH = 8;
  // twelve register cycles, so that both reaches fall inside the reset
  localparam int RESET_CYCLES = 48;
  localparam int BANK_CLEAR = 256;
  localparam int DRAIN_CYCLES = 1024;
  // core cycles from the release of rst_n before an access that waited for
  // the core may be acknowledged
  localparam int ACCESS_SETTLE = 31;
  // how long the other domain stays in reset when one is released alone
  localparam int CORE_HOLD = 200;
  localparam int REGISTER_HOLD = BANK_CLEAR + DRAIN_CYCLES + 120;
  localparam int RUN_LIMIT = 3000;
  localparam logic [31:0] ID = 32'h48415251;

  `include "clocks.svh"

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  `include "top_ports.svh"

  `include "reg_port.svh"

  // both, core (rst_n first) or register (reg_rst_n first)
  string release_order = "both";
  longint core_release = -1;
  longint register_release = -1;

  // core control outputs of the top
  string top_names [TOP_OUTPUTS] = '{"grant_ready", "occ_ready", "llr_out_valid", "job0_valid",
                                     "job1_valid", "job2_valid", "job3_valid", "fb_valid"};
  logic [TOP_OUTPUTS-1:0] top_outputs;
  assign top_outputs = {fb_valid, job3_valid, job2_valid, job1_valid, job0_valid, llr_out_valid, occ_ready,
                        grant_ready};

  // control outputs of each partition, seen at its pins
  string part_names [PART_OUTPUTS] = '{"grant_ready", "job_valid", "fb_valid", "cfg_ack", "bist_done",
                                       "bist_fail[0]", "bist_fail[1]", "bist_fail[2]", "init_done", "idle"};
  logic [PARTS-1:0][PART_OUTPUTS-1:0] part_outputs;
  assign part_outputs[0] = {dut.u_part0.idle, dut.u_part0.init_done, dut.u_part0.bist_fail, dut.u_part0.bist_done,
                            dut.u_part0.cfg_ack, dut.u_part0.fb_valid, dut.u_part0.job_valid, dut.u_part0.grant_ready};
  assign part_outputs[1] = {dut.u_part1.idle, dut.u_part1.init_done, dut.u_part1.bist_fail, dut.u_part1.bist_done,
                            dut.u_part1.cfg_ack, dut.u_part1.fb_valid, dut.u_part1.job_valid, dut.u_part1.grant_ready};
  assign part_outputs[2] = {dut.u_part2.idle, dut.u_part2.init_done, dut.u_part2.bist_fail, dut.u_part2.bist_done,
                            dut.u_part2.cfg_ack, dut.u_part2.fb_valid, dut.u_part2.job_valid, dut.u_part2.grant_ready};
  assign part_outputs[3] = {dut.u_part3.idle, dut.u_part3.init_done, dut.u_part3.bist_fail, dut.u_part3.bist_done,
                            dut.u_part3.cfg_ack, dut.u_part3.fb_valid, dut.u_part3.job_valid, dut.u_part3.grant_ready};
  assign part_outputs[4] = {dut.u_part4.idle, dut.u_part4.init_done, dut.u_part4.bist_fail, dut.u_part4.bist_done,
                            dut.u_part4.cfg_ack, dut.u_part4.fb_valid, dut.u_part4.job_valid, dut.u_part4.grant_ready};
  assign part_outputs[5] = {dut.u_part5.idle, dut.u_part5.init_done, dut.u_part5.bist_fail, dut.u_part5.bist_done,
                            dut.u_part5.cfg_ack, dut.u_part5.fb_valid, dut.u_part5.job_valid, dut.u_part5.grant_ready};
  assign part_outputs[6] = {dut.u_part6.idle, dut.u_part6.init_done, dut.u_part6.bist_fail, dut.u_part6.bist_done,
                            dut.u_part6.cfg_ack, dut.u_part6.fb_valid, dut.u_part6.job_valid, dut.u_part6.grant_ready};
  assign part_outputs[7] = {dut.u_part7.idle, dut.u_part7.init_done, dut.u_part7.bist_fail, dut.u_part7.bist_done,
                            dut.u_part7.cfg_ack, dut.u_part7.fb_valid, dut.u_part7.job_valid, dut.u_part7.grant_ready};

  // one code block in CBG 0 of carrier 0, due 40 ticks ahead
  function automatic logic [79:0] grant_word();
    logic [79:0] word;
    word = '0;
    word[8] = 1'b1;
    word[18:11] = 8'h01;
    word[43:28] = 16'd40;
    word[53:44] = 10'd16;
    word[63:55] = 9'd384;
    word[68:64] = 5'd8;
    return word;
  endfunction

  bit [TOP_OUTPUTS-1:0] top_reported = '0;
  bit [PARTS-1:0][PART_OUTPUTS-1:0] part_reported = '0;
  bit register_reported = 1'b0;
  longint top_settled = 0;
  longint part_settled = 0;
  longint grant_ready_rise = -1;
  longint occ_ready_rise = -1;
  longint grant_taken = -1;
  longint occ_taken = -1;
  longint request_cycle = -1;
  longint ack_cycle = -1;
  logic [31:0] read_data;
  bit access_done = 1'b0;

  task automatic report_top(int index, string text);
    if (!top_reported[index]) begin
      fail(top_names[index], $sformatf("%s at core cycle %0d", text, cycle));
      top_reported[index] = 1'b1;
    end
  endtask

  task automatic report_register(string text);
    if (!register_reported) begin
      fail("reg_ack", $sformatf("%s at register cycle %0d, core cycle %0d", text, reg_cycle, cycle));
      register_reported = 1'b1;
    end
  endtask

  // A control output must be low from the reach of rst_n until its
  // release, and known from the reach on. grant_ready and occ_ready stay
  // low through the bank clear and the drain time after the release.
  always @(posedge core_sample) begin
    if (!rst_n && top_outputs !== '0)
      top_settled = cycle;
    if (!rst_n && $isunknown(part_outputs))
      part_settled = cycle;

    if (cycle >= RESET_REACH) begin
      for (int index = 0; index < TOP_OUTPUTS; index++) begin
        if ($isunknown(top_outputs[index]))
          report_top(index, "unknown");
        else if (!rst_n && top_outputs[index])
          report_top(index, "high while rst_n is asserted");
        else if (index < 2 && top_outputs[index] && cycle - core_release < BANK_CLEAR + DRAIN_CYCLES)
          report_top(index, $sformatf("high %0d cycles after the rst_n release", cycle - core_release));
      end
      for (int part = 0; part < PARTS; part++) begin
        for (int index = 0; index < PART_OUTPUTS; index++) begin
          if (!part_reported[part][index] && $isunknown(part_outputs[part][index])) begin
            fail($sformatf("u_part%0d.%s", part, part_names[index]),
                 $sformatf("%b at core cycle %0d", part_outputs[part][index], cycle));
            part_reported[part][index] = 1'b1;
          end
        end
      end
    end

    if (grant_ready_rise < 0 && grant_ready === 1'b1)
      grant_ready_rise = cycle;
    if (occ_ready_rise < 0 && occ_ready === 1'b1)
      occ_ready_rise = cycle;
    if (grant_taken < 0 && grant_valid && grant_ready === 1'b1)
      grant_taken = cycle;
    if (occ_taken < 0 && occ_valid && occ_ready === 1'b1)
      occ_taken = cycle;
  end

  // reg_ack and reg_rdata are low while reg_rst_n is asserted, and an
  // access waits while the core is in reset
  always @(posedge register_sample) begin
    if (reg_cycle >= RESET_REACH) begin
      if ($isunknown({reg_ack, reg_rdata}))
        report_register($sformatf("ack %b, read data %h", reg_ack, reg_rdata));
      else if (!reg_rst_n && {reg_ack, reg_rdata} != '0)
        report_register($sformatf("ack %b, read data %h while reg_rst_n is asserted", reg_ack, reg_rdata));
      else if (reg_ack && !rst_n)
        report_register("high while rst_n is asserted");
      else if (reg_ack && cycle - core_release < ACCESS_SETTLE)
        report_register($sformatf("high %0d cycles after the rst_n release", cycle - core_release));
    end
  end

  // each transfer is offered until the port takes it
  always @(negedge clk) begin
    if (grant_taken >= 0)
      grant_valid = 1'b0;
    if (occ_taken >= 0)
      occ_valid = 1'b0;
  end

  // a grant and a release of no units, offered through the reset and the
  // first cycle after it
  initial begin
    repeat (RESET_REACH) @(posedge clk);
    @(negedge clk);
    grant_data = grant_word();
    grant_valid = 1'b1;
    occ_data = '0;
    occ_valid = 1'b1;
  end

  // a read of ID, requested while the register side is in reset
  initial begin
    repeat (RESET_REACH) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = 16'h0000;
    reg_req = 1'b1;
    request_cycle = cycle;
    @(posedge register_sample);
    while (reg_ack !== 1'b1)
      @(posedge register_sample);
    ack_cycle = cycle;
    read_data = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    @(posedge register_sample);
    while (reg_ack !== 1'b0)
      @(posedge register_sample);
    access_done = 1'b1;
  end

  initial begin
    longint last_release;

    void'($value$plusargs("release=%s", release_order));
    if (release_order != "both" && release_order != "core" && release_order != "register") begin
      $error("unknown release order %s", release_order);
      $finish;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    if (release_order == "register") begin
      @(negedge reg_clk);
      reg_rst_n = 1'b1;
      register_release = cycle;
      repeat (CORE_HOLD) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      core_release = cycle;
    end else begin
      @(negedge clk);
      rst_n = 1'b1;
      core_release = cycle;
      if (release_order == "both") begin
        reg_rst_n = 1'b1;
        register_release = cycle;
      end else begin
        repeat (REGISTER_HOLD) @(posedge clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
        register_release = cycle;
      end
    end
    last_release = core_release > register_release ? core_release : register_release;

    while (!(grant_taken >= 0 && occ_taken >= 0 && access_done) && cycle - last_release < RUN_LIMIT)
      @(posedge core_sample);
    repeat (64) @(posedge core_sample);

    $display("release order %s: rst_n released at core cycle %0d, reg_rst_n at core cycle %0d", release_order,
             core_release, register_release);
    $display("top control outputs low from core cycle %0d, partition ones known from cycle %0d", top_settled + 1,
             part_settled + 1);
    if (grant_ready_rise < 0 || occ_ready_rise < 0 || grant_taken < 0 || occ_taken < 0) begin
      fail("grant_ready", $sformatf("rose at %0d, occ_ready at %0d, grant taken at %0d, release taken at %0d",
                                    grant_ready_rise, occ_ready_rise, grant_taken, occ_taken));
    end else begin
      $display("grant_ready rose %0d and occ_ready %0d cycles after the rst_n release (at least %0d)",
               grant_ready_rise - core_release, occ_ready_rise - core_release, BANK_CLEAR + DRAIN_CYCLES);
      $display("grant and release offered from edge %0d, taken at edges %0d and %0d", RESET_REACH + 1, grant_taken + 1,
               occ_taken + 1);
    end
    if (!access_done) begin
      fail("register read", $sformatf("requested at core cycle %0d, no complete handshake", request_cycle));
    end else begin
      $display("ID read requested at core cycle %0d, acknowledged at %0d (%0d after the rst_n release, %0d after reg_rst_n)",
               request_cycle, ack_cycle, ack_cycle - core_release, ack_cycle - register_release);
      if (read_data !== ID)
        fail("register read", $sformatf("ID reads 0x%08h, expected 0x%08h", read_data, ID));
    end

    if (failures == 0)
      $display("FOUR STATE PASS: release order %s, %0d top and %0d partition control outputs known through %0d cycles, %s",
               release_order, TOP_OUTPUTS + 1, PARTS * PART_OUTPUTS, cycle, delays);
    else
      $error("FOUR STATE FAIL: release order %s, %0d findings", release_order, failures);
    $finish;
  end

endmodule
