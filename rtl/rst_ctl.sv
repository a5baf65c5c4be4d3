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
  output logic core_rst_pending,
  output logic core_rst_reg,

  input  logic [NUM_PARTS-1:0] init_done,
  input  logic [15:0] drain_cycles,
  output logic ready
);

  // synchronizers, the only loads of the reset pins apart from the test bypass
  logic core_released;
  logic reg_released;
  logic reg_core_released;
  logic core_reg_released;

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

  sync_2ff u_core_reg_sync (
    .clk(reg_clk),
    .d(rst_n),
    .q(core_reg_released)
  );

  assign core_rst_reg = !core_reg_released;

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

  // a core reset on its way to the top, for the register port acknowledge
  assign core_rst_pending = !core_released || core_rst || |top_delay;

  // scan controls the resets from the pins
  for (genvar part = 0; part < NUM_PARTS; part++) begin : g_part_bypass
    rst_bypass u_bypass (
      .test_mode(test_mode),
      .pin_rst_n(rst_n),
      .pipe_rst(part_rst_q[part]),
      .rst(part_rst[part])
    );
  end

  rst_bypass u_west_bypass (
    .test_mode(test_mode),
    .pin_rst_n(rst_n),
    .pipe_rst(top_rst_q[0]),
    .rst(rst_west)
  );

  rst_bypass u_west_next_bypass (
    .test_mode(test_mode),
    .pin_rst_n(rst_n),
    .pipe_rst(top_delay[1]),
    .rst(rst_west_next)
  );

  rst_bypass u_centre_bypass (
    .test_mode(test_mode),
    .pin_rst_n(rst_n),
    .pipe_rst(top_rst_q[1]),
    .rst(rst_centre)
  );

  rst_bypass u_east_bypass (
    .test_mode(test_mode),
    .pin_rst_n(rst_n),
    .pipe_rst(top_rst_q[2]),
    .rst(rst_east)
  );

  rst_bypass u_reg_bypass (
    .test_mode(test_mode),
    .pin_rst_n(reg_rst_n),
    .pipe_rst(!reg_released),
    .rst(reg_rst)
  );

  rst_bypass u_reg_core_bypass (
    .test_mode(test_mode),
    .pin_rst_n(reg_rst_n),
    .pipe_rst(!reg_core_released),
    .rst(reg_rst_core)
  );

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
