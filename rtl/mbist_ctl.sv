module mbist_ctl
  import harq_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic ctrl_write,
  input  logic ctrl_start,
  input  logic ready,
  input  logic [NUM_PARTS-1:0] part_idle,
  input  logic [4:0] unit_empty,

  output logic bist_start,
  input  logic [NUM_PARTS-1:0] part_bist_done,
  input  logic [NUM_PARTS-1:0][2:0] part_bist_fail,

  output logic busy,
  output logic refused,
  output logic done,
  output logic [3*NUM_PARTS-1:0] fail,
  output logic [15:0] cycles,
  output logic idle,
  output logic accept,
  output logic ports_open
);

  // Idle must hold for four cycles in a row. The idle outputs of the units
  // are registered at different depths, so a word handed from one unit to
  // the next can leave a one-cycle gap in which every unit looks empty.
  localparam int IDLE_RUN = 4;

  logic all_idle;
  logic [2:0] idle_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      all_idle <= 1'b0;
      idle_run <= 3'd0;
      idle <= 1'b0;
    end else begin
      all_idle <= &part_idle && &unit_empty;
      if (!all_idle) begin
        idle_run <= 3'd0;
        idle <= 1'b0;
      end else if (idle_run != 3'(IDLE_RUN - 1)) begin
        idle_run <= idle_run + 3'd1;
      end else begin
        idle <= 1'b1;
      end
    end
  end

  // A start request closes the grant and occupancy ports and is decided
  // later. The ports' ready flops follow ports_open, so a transfer can still
  // land at the edge after the request. It shows in the routes' empty flags,
  // in all_idle and in idle at the next three edges, so the decision reads
  // idle five edges after the request.
  localparam int CHECK_WAIT = 5;

  logic request;
  logic checking;
  logic [2:0] check_count;
  logic decide;
  logic start_ok;
  logic finishing;
  logic busy_next;

  assign request = ctrl_write && ctrl_start && !busy && !checking;
  assign decide = checking && check_count == 3'(CHECK_WAIT - 1);
  assign start_ok = decide && ready && idle;
  assign busy_next = start_ok || (busy && !finishing);

  always_ff @(posedge clk) begin
    if (rst) begin
      checking <= 1'b0;
      check_count <= 3'd0;
    end else if (request) begin
      checking <= 1'b1;
      check_count <= 3'd0;
    end else if (decide) begin
      checking <= 1'b0;
    end else if (checking) begin
      check_count <= check_count + 3'd1;
    end
  end

  // completion of each partition, seen as its done bit falling and rising again
  logic [NUM_PARTS-1:0] done_q;
  logic [NUM_PARTS-1:0][2:0] fail_q;
  logic [NUM_PARTS-1:0] armed;
  logic [NUM_PARTS-1:0] finished;
  logic [NUM_PARTS-1:0] finish_now;

  assign finish_now = armed & done_q & ~finished;
  assign finishing = &(finished | finish_now);

  always_ff @(posedge clk) begin
    done_q <= part_bist_done;
    fail_q <= part_bist_fail;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      refused <= 1'b0;
      done <= 1'b0;
      fail <= '0;
      cycles <= 16'd0;
      armed <= '0;
      finished <= '0;
      bist_start <= 1'b0;
      accept <= 1'b0;
      ports_open <= 1'b0;
    end else begin
      busy <= busy_next;
      bist_start <= start_ok;
      accept <= ready && !busy_next;
      ports_open <= ready && !busy_next && !request && !(checking && !decide);

      if (ctrl_write && !ctrl_start) begin
        refused <= 1'b0;
      end else if (ctrl_write && ctrl_start && !request) begin
        refused <= 1'b1;
      end else if (decide) begin
        refused <= !start_ok;
      end

      if (start_ok) begin
        done <= 1'b0;
        fail <= '0;
        cycles <= 16'd0;
        armed <= '0;
        finished <= '0;
      end else if (busy) begin
        if (cycles != 16'hffff) begin
          cycles <= cycles + 16'd1;
        end
        armed <= armed | ~done_q;
        finished <= finished | finish_now;
        for (int p = 0; p < NUM_PARTS; p++) begin
          if (finish_now[p]) begin
            fail[3*p +: 3] <= fail_q[p];
          end
        end
        if (finishing) begin
          done <= 1'b1;
        end
      end
    end
  end

endmodule
