`timescale 1ns/1ps

module latency_tb;

  localparam int PARTS = 8;
  localparam int GRANT_TO_JOB_LIMIT = 12;
  localparam int LLR_STAGES = 3;
  localparam int JOB_WAIT = 200;
  localparam int RESET_CYCLES = 24;

  `include "clocks.svh"

  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  `include "top_ports.svh"

  `include "reg_port.svh"

  logic [3:0] job_valid;
  logic [3:0][95:0] job_data;
  assign job_valid = {job3_valid, job2_valid, job1_valid, job0_valid};
  assign job_data = {job3_data, job2_data, job1_data, job0_data};

  // one code block in CBG 0, due 40 ticks ahead
  function automatic logic [79:0] grant_word(int carrier);
    logic [79:0] word;
    word = '0;
    word[2:0] = 3'(carrier);
    word[6:3] = 4'(carrier);
    word[8] = 1'b1;
    word[18:11] = 8'h01;
    word[43:28] = 16'd40;
    word[53:44] = 10'd16;
    word[63:55] = 9'd384;
    word[68:64] = 5'd8;
    return word;
  endfunction

  // Cycles are counted between rising edges. A handshake or a valid word
  // read before a rising edge is taken at that edge.
  task automatic measure_grant(input int carrier, output int latency);
    longint taken;
    int port;
    @(negedge clk);
    grant_data = grant_word(carrier);
    grant_valid = 1'b1;
    @(posedge core_sample);
    while (grant_ready !== 1'b1)
      @(posedge core_sample);
    taken = cycle;
    @(negedge clk);
    grant_valid = 1'b0;
    latency = -1;
    while (latency < 0 && cycle - taken < JOB_WAIT) begin
      @(posedge core_sample);
      for (port = 0; port < 4; port++) begin
        if (job_valid[port] === 1'b1 && latency < 0) begin
          latency = int'(cycle - taken);
          if (job_data[port][2:0] !== 3'(carrier) || job_data[port][6:3] !== 4'(carrier))
            fail($sformatf("job of carrier %0d", carrier), $sformatf("carries 0x%024h", job_data[port]));
        end
      end
    end
  endtask

  initial begin
    int latency;
    int worst;
    longint presented;
    logic [271:0] word;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    bring_up(4000);

    // budgets far above one footprint
    for (int carrier = 0; carrier < PARTS; carrier++)
      write_register(16'h0040 + 16'(4 * carrier), 32'd60000);
    write_register(16'h0014, 32'd65000);

    // one grant at a time, each on its own carrier
    worst = 0;
    for (int carrier = 0; carrier < PARTS; carrier++) begin
      measure_grant(carrier, latency);
      $display("carrier %0d: first job %0d cycles after the grant", carrier, latency);
      if (latency < 0 || latency > GRANT_TO_JOB_LIMIT)
        fail($sformatf("grant to job on carrier %0d", carrier),
             $sformatf("%0d cycles, bound %0d", latency, GRANT_TO_JOB_LIMIT));
      if (latency > worst)
        worst = latency;
      repeat (50) @(negedge clk);
    end

    // one LLR word between idle cycles
    for (int index = 0; index < 272; index += 32)
      word[index +: 32] = $urandom;
    @(negedge clk);
    llr_in = word;
    llr_in_valid = 1'b1;
    presented = cycle;
    @(negedge clk);
    llr_in = ~word;
    llr_in_valid = 1'b0;
    @(posedge core_sample);
    while (llr_out_valid !== 1'b1 && cycle - presented < 20)
      @(posedge core_sample);
    latency = int'(cycle - presented);
    if (llr_out !== word)
      fail("llr_out", "differs from the word sent");
    @(posedge core_sample);
    if (llr_out_valid !== 1'b0 || llr_out !== word)
      fail("llr_out", "does not hold the word after it with valid low");
    $display("LLR word out %0d cycles after it was presented", latency);
    if (latency != LLR_STAGES)
      fail("LLR latency", $sformatf("%0d cycles, expected %0d", latency, LLR_STAGES));

    if (failures == 0)
      $display("GATE LATENCY PASS: grant to job at most %0d cycles, LLR %0d cycles, %s", worst, latency, delays);
    else
      $error("GATE LATENCY FAIL: %0d findings", failures);
    $finish;
  end

endmodule
