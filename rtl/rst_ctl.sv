module rst_ctl
  import harq_pkg::*;
(
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,
  input  logic test_mode,

  output logic [NUM_PARTS-1:0] part_rst,
  output logic rst_west,
  output logic rst_west_next,
  output logic rst_centre,
  output logic rst_east,
  output logic reg_rst,
  output logic reg_rst_core,

  input  logic [NUM_PARTS-1:0] init_done,
  input  logic [15:0] drain_cycles,
  output logic ready
);

  // synchronizers, the only loads of the reset pins apart from the test bypass
  logic core_released;
  logic reg_released;
  logic reg_core_released;

  sync_2ff u_core_sync (
    .clk(clk),
    .d(rst_n),
    .q(core_released)
  );

  sync_2ff u_reg_sync (
    .clk(reg_clk),
    .d(reg_rst_n),
    .q(reg_released)
  );

  sync_2ff u_reg_core_sync (
    .clk(clk),
    .d(reg_rst_n),
    .q(reg_core_released)
  );

  // core reset pipeline
  // The top leaves reset two cycles after the partitions, so that its first
  // register access or grant never meets a partition still in reset.
  logic core_rst;
  logic [NUM_PARTS-1:0] part_rst_q;
  logic [1:0] top_delay;
  logic [2:0] top_rst_q;

  always_ff @(posedge clk) begin
    core_rst <= !core_released;
    part_rst_q <= {NUM_PARTS{core_rst}};
    top_delay <= {top_delay[0], core_rst};
    top_rst_q <= {3{top_delay[1]}};
  end

  // scan controls the resets from the pins
  assign part_rst = test_mode ? {NUM_PARTS{!rst_n}} : part_rst_q;
  assign rst_west = test_mode ? !rst_n : top_rst_q[0];
  assign rst_west_next = test_mode ? !rst_n : top_delay[1];
  assign rst_centre = test_mode ? !rst_n : top_rst_q[1];
  assign rst_east = test_mode ? !rst_n : top_rst_q[2];
  assign reg_rst = test_mode ? !reg_rst_n : !reg_released;
  assign reg_rst_core = test_mode ? !reg_rst_n : !reg_core_released;

  // banks cleared, then the drain time
  logic [NUM_PARTS-1:0] init_q;
  logic draining;
  logic [15:0] drain_left;

  always_ff @(posedge clk) begin
    if (rst_centre) begin
      init_q <= '0;
      draining <= 1'b0;
      drain_left <= 16'd0;
      ready <= 1'b0;
    end else begin
      init_q <= init_done;
      if (!ready && !draining && &init_q) begin
        draining <= 1'b1;
        drain_left <= drain_cycles;
      end else if (draining && drain_left == 16'd0) begin
        draining <= 1'b0;
        ready <= 1'b1;
      end else if (draining) begin
        drain_left <= drain_left - 16'd1;
      end
    end
  end

endmodule
