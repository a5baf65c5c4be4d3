`timescale 1ns/1ps

module four_state_tb;

  localparam int PARTS = 8;
  // cycles of a clock from the assertion of a reset to low control outputs
  localparam int RESET_REACH = 8;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 1400;
  localparam int TOP_OUTPUTS = 8;
  localparam int PART_OUTPUTS = 10;

  // The register clock runs 0.04% slow, so that its edges sweep the whole
  // core period in the course of a run.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  int cycle = 0;
  int reg_cycle = 0;

  always #0.625 clk = ~clk;

  initial begin
    #0.37;
    forever #2.501 reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge reg_clk)
    reg_cycle <= reg_cycle + 1;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  `include "top_ports.svh"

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

  int failures = 0;
  bit [TOP_OUTPUTS-1:0] top_reported = '0;
  bit [PARTS-1:0][PART_OUTPUTS-1:0] part_reported = '0;
  bit reg_reported = 1'b0;
  int ready_cycle = -1;
  int settled = 0;
  int part_settled = 0;

  // A control output must be low from the reach of the reset until the
  // reset ends, and known from then on. Each output is reported once.
  // last cycle of the reset with an output still unknown or high
  always @(negedge clk) begin
    if (!rst_n && top_outputs !== '0)
      settled = cycle;
    if (!rst_n && $isunknown(part_outputs))
      part_settled = cycle;
  end

  always @(negedge clk) begin
    if (cycle >= RESET_REACH) begin
      for (int index = 0; index < TOP_OUTPUTS; index++) begin
        if (!top_reported[index] && ($isunknown(top_outputs[index]) || (!rst_n && top_outputs[index]))) begin
          $display("FAIL %s: %b at core cycle %0d, reset %s", top_names[index], top_outputs[index], cycle,
                   rst_n ? "released" : "asserted");
          top_reported[index] = 1'b1;
          failures++;
        end
      end
      for (int part = 0; part < PARTS; part++) begin
        for (int index = 0; index < PART_OUTPUTS; index++) begin
          if (!part_reported[part][index] && $isunknown(part_outputs[part][index])) begin
            $display("FAIL u_part%0d.%s: %b at core cycle %0d, reset %s", part, part_names[index],
                     part_outputs[part][index], cycle, rst_n ? "released" : "asserted");
            part_reported[part][index] = 1'b1;
            failures++;
          end
        end
      end
    end
    if (ready_cycle < 0 && grant_ready === 1'b1)
      ready_cycle = cycle;
  end

  always @(negedge reg_clk) begin
    if (reg_cycle >= RESET_REACH && !reg_reported
        && ($isunknown({reg_ack, reg_rdata}) || (!reg_rst_n && {reg_ack, reg_rdata} != '0))) begin
      $display("FAIL reg_ack: ack %b, read data %h at register cycle %0d, reset %s", reg_ack, reg_rdata,
               reg_cycle, reg_rst_n ? "released" : "asserted");
      reg_reported = 1'b1;
      failures++;
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);

    $display("resets held %0d core cycles from an unknown start, control outputs checked from cycle %0d",
             RESET_CYCLES, RESET_REACH);
    $display("top control outputs low from core cycle %0d, partition ones known from cycle %0d", settled + 1,
             part_settled + 1);
    $display("grant_ready rose %0d cycles after the release", ready_cycle < 0 ? -1 : ready_cycle - RESET_CYCLES);
    if (failures == 0)
      $display("FOUR STATE PASS: %0d top and %0d partition control outputs known through %0d cycles",
               TOP_OUTPUTS + 1, PARTS * PART_OUTPUTS, RESET_CYCLES + RUN_CYCLES);
    else
      $error("FOUR STATE FAIL: %0d outputs", failures);
    $finish;
  end

endmodule
